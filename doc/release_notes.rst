.. ==========================================================================
.. release_notes.rst -- releases 1.1 and 1.0 of brambling
.. ==========================================================================

=======================
Brambling release notes
=======================

These notes give, for each release of Brambling, the commit, the verdicts,
every open item, the figures and what was not run. Release 1.1 (section 1)
adds the frame CRC to release 1.0 (section 2) as an ECO on its routed
database. Each figure names the run that gave it; the runs are recorded in
the repository's run records.

1. Release 1.1
==============

Release 1.1 adds the read-only register ``FRAME_CRC`` (0x0C), the CRC-32 of
each completed beam frame (Brambling interface, sections 2.3 and 10.5), to
the layout of release 1.0, as an ECO on release 1.0's routed database with
56 clusters of spare cells for later metal-only fixes (Brambling
specification, section 4; Brambling floorplan, section 11). Outline, pads,
ports and every cell of release 1.0 are kept in place.

The latest record is run m5-10 (commit ``176ccf5``), built with the routing
that holds release 1.0's wiring (``ECO_ROUTE=held``, now the default of
``make signoff-crc``; Brambling specification, section 4.3). Its sign-off
run (``signoff run signoff/brambling_crc.toml --record -j 8``) printed:

.. code-block:: text

   SIGNOFF FAIL brambling_crc (not signed off): 27 passed; failed: goals; open: routing; not applicable: lock, rebuilt, levels, faults, record

Every goal was met: 998 nets rerouted (goal 1,000), 1,208 cells added (goal
1,320), none moved or removed. The goals item failed only because
``signoff/pending`` still held the ``nets_rerouted`` row, which the record's
commit removes; the one open row left is release 1.0's ``tool:`` row
``routing:top_layer``. No sign-off run and no ``--release`` run were made
after the removal. Figures: setup +0.131 ns, hold +0.066 ns (``func``) and
+0.092 ns (``shift``), insertion 3.480 ns and skew 0.456 ns
(``check_clock_tree``), 489.81 mW, static drop 7.72 mV, utilization 52.79%
(``check_utilization``). Every own check passed but ``check_clock_ir``:
14.40 mV at ``clkbuf_2_3_0_pad_clk_in``, over the 1.2% limit below the
printed digit, a miss of this release (Brambling design review, row E4).
The record's stages ran in three makes in one clean clone (run m5-10,
section 1). Sections 1.1 to 1.6 below describe the earlier record, run
m5-04, made with the incremental route.

1.1 Commit and build
--------------------

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
commit                         ``db84238``, whose stages are those of ``31c6be2`` (section
                               1.2)
build                          ``make signoff-crc`` from a clean clone of main at ``31c6be2``
                               with an empty build folder, every stage run (run m5-04); the
                               clone was brought to ``db84238`` before the sign-off stage
                               began, a change of ``signoff/pending`` and of the new
                               ``eco/crc_net_diff.py``, which no stage reads
sign-off command               ``signoff`` 1.6d, ``signoff run signoff/brambling_crc.toml
                               --record -j 8`` inside ``make signoff-crc``
frozen sources                 the RTL of release 1.0 (commit ``77091d0``) and its flow
                               scripts; the change is in the patches of ``eco/``, which
                               make applies to a copy
hand-off views                 ``make eco-handoff`` on the same build (section 1.5)
=============================  ==================================================================

1.2 Verdicts
------------

``make signoff-crc`` from the clean clone ended with the sign-off
command's line below (``signoff run signoff/brambling_crc.toml --record -j
8``, run m5-04), in 5 h 20 min, and with every own check passing:

.. code-block:: text

   SIGNOFF OPEN brambling_crc (not signed off): 27 passed; open: routing, goals; not applicable: lock, rebuilt, levels, faults, record

The two open items are the rows of section 1.3. The ``lock`` check had
nothing to compare in a clone made outside the project's folder, and passed
in runs m5-03 and m5-05. The ``record`` check wrote the 16 figures of
``brambling_crc`` to ``runs/signoff.csv``, committed from this run.

The release run, ``signoff run signoff/brambling_crc.toml --release --out
build/signoff/release_crc -j 8``, was made at commit ``312c7e8`` on the
development build, with no other sign-off run beside it (run m5-03). Its
database equals run m5-04's byte for byte (``final.def``, ``final.v`` and the
scan chains compared with ``cmp``), but ``runs/signoff.csv`` had no row for
``brambling_crc`` yet. It printed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1719 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... and 48 more [open: tool: ...]
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 2275 (at most 1000)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brambling_crc: run once with --record, and commit it
   SIGNOFF FAIL brambling_crc (not signed off): 28 passed; failed: routing, goals, record; not applicable: rebuilt, levels, faults

No release run was made after the record rows were committed. Release 1.1 is
not signed off: only ``SIGNOFF PASS`` is, and besides the ``tool:`` row of
release 1.0 one of its own goals is missed.

1.3 Open items
--------------

``signoff/pending`` holds two rows for release 1.1:

=======================================  ========================================================
Row                                      Figure and cause
=======================================  ========================================================
``brambling_crc:routing:top_layer``      ``tool:`` row, as in release 1.0 (section 2.3): the 53
                                         signal ports stand on their TopMetal2 bond pads, and
                                         ``check_signal_layers`` finds every routed wire of
                                         release 1.1 on Metal1 to Metal5.
``brambling_crc:goals:nets_rerouted``    2,275 nets rerouted against the goal of 1,000. The goal
                                         was set from the 802 nets that the first ECO routing
                                         stage destroyed and routed again (run m5-02); sign-off
                                         counts every net whose wiring differs from release
                                         1.0: 759 new nets, 149 release 1.0 nets whose pins
                                         changed, and 1,387 release 1.0 nets with unchanged
                                         pins, 105 of them clock nets, that the incremental
                                         detailed route rewired (run m5-03). The goal was not
                                         raised (Brambling design review, row E10).
=======================================  ========================================================

The second row is not a ``tool:`` row, so release 1.1 is not signed off even
in the sense of release 1.0. Known weaknesses that no check fails on:

- The clock-cell drop is 14.40 mV at ``clkbuf_2_3_0_pad_clk_in``, at its
  1.2% limit to the check's 1 uV resolution (release 1.0: 14.36 mV). It
  passes as not above the limit, with no margin (Brambling design review,
  row E4).
- The mutation check's default draw catches 29 of 30 mutants and 18 of 20 in
  control logic, as for release 1.0; the draw of seed 1 catches 25 of 30, all
  survivors in release 1.0's register file (run m5-01).
- The weaknesses of release 1.0 (section 2.3) stand.

1.4 Figures before and after
----------------------------

The figures below are those of run m3-04 for release 1.0 and of run m5-04 for
release 1.1, each on the sign-off extraction or from the own check named.

========================================  ==================================  ===================  ===================
Target                                    Specification                       Release 1.0 (m3-04)  Release 1.1 (m5-04)
========================================  ==================================  ===================  ===================
core clock, slow corner, OCV              10 ns                               setup +0.132 ns      setup +0.130 ns
hold, ``func``                            50 ps at every corner               +0.063 ns            +0.074 ns
hold, ``shift``                           50 ps at every corner               +0.095 ns            +0.092 ns
clock insertion from the pad cell's       at most 3.5 ns                      3.453 ns             3.488 ns
input (``check_clock_tree``)
clock insertion from the port             (reported)                          3.538 ns             3.565 ns
(command's ``clock_latency_ns``)
register skew                             at most 0.6 ns                      0.445 ns             0.458 ns
frame latency                             at most 4,096 cycles                1,672 cycles         1,672 cycles
utilization on the frozen outline         52% at RTL freeze; 52.9% for the    51.85%               52.78%
                                          ECO (Brambling floorplan, 11)
static IR drop at the virus power, VDD    1.6%                                0.64% (7.70 mV)      0.64% (7.72 mV)
static IR drop at the virus power, VSS    1.6%                                0.56% (6.66 mV)      0.56% (6.68 mV)
drop at every clock cell                  1.2%, 14.4 mV (own check)           14.36 mV             14.40 mV
power, virus workload                     reported                            489.2 mW             489.8 mW
logic cells, placed cells                 reported                            42,867; 63,424       43,492; 64,641
cells added, moved, removed               goals: 1,320, 0, 0                  -                    1,207, 0, 0
nets rerouted                             goal: 1,000                         -                    2,275 (missed)
DRC, kit deck                             clean                               no marker outside    no marker outside
                                                                              the black boxes      the black boxes
LVS                                       clean                               26 of 26 items       26 of 26 items
========================================  ==================================  ===================  ===================

The project's own checks passed on the build of run m5-04: the scan flush of
the eight chains with the new lengths (1,211 and 1,179 flip-flops in chains 0
and 2), both four-state reset runs, ``check_clock_tree``,
``check_clock_ir``, ``check_tm2_spacing``, ``check_utilization``,
``check_signal_layers``, ``check_pad_straps``, the pinout, and the selftests
that show each check failing on a bad input.

1.5 Not run
-----------

===================================  ==============================================================
Item                                 Status
===================================  ==============================================================
hand-off views of release 1.1        built by ``make eco-handoff`` on the build of run m5-04 (LEF,
                                     netlist, SDC, and a timing model and SPEF for each corner,
                                     each corner in a session of its own); not committed
``signoff run --release``            run once, before the record rows existed (run m5-03, section
                                     1.2); not run again after them
stricter antenna deck                not run on release 1.1's GDS
metal-only use of the spare cells    not tried: no fix has yet been made with them
routing that holds release 1.0's     not signed off: its routing stage has not yet finished a clean
wiring (``ECO_ROUTE=held``)          route (section 1.6)
ATPG, IDDQ, at-speed capture,        not run, as for release 1.0 (section 2.5); the chains of
gate-level timing simulation,        release 1.1 are flushed on its routed netlist only
dynamic IR drop
silicon, package, board              none
===================================  ==============================================================


1.6 Routing that holds release 1.0's wiring (in development)
------------------------------------------------------------

The goal on ``nets_rerouted`` is missed because the incremental detailed
route rewires release 1.0's nets beside the new ones (section 1.3).
``ECO_ROUTE=held`` selects a routing stage that holds them: the ECO stage
first moves new cells whose router access points lie under held wiring
(``eco/crc_pins.tcl``), and the routing stage routes only the open nets in a
scratch session where every other net is fixed, freeing the nets of markers
left after each pass (``eco/crc_held.tcl``, ``eco/crc_wires.tcl``; Brambling
specification, section 4.3). Its outputs go to ``build/eco/flow_held``,
which the sign-off configuration does not read.

=============================  ==================================================================
Run                            Result
=============================  ==================================================================
m5-06 (development)            held routing without the cell moves stalled at 2,576 markers;
                               the access point, non-default spacing, supply grid and pin
                               access findings of Brambling design review, rows E11 to E14
m5-07 (clean clone, commit     ECO stage: 676 new cells moved (17.9 um on average), 50 left
``9041df1``)                   covered by 66 held nets; routing passes left 170, 24, 4, 2 and
                               1 markers, freeing 88, 18, 1, 0 and 10 held nets; the stage
                               stopped on the last marker (FLW 127), so no layout and no
                               sign-off came of it
=============================  ==================================================================

The default mode's ECO stage gives the DEF of run m5-04's development build
byte for byte, and so does its routing stage's, with run m5-04's figures
line for line (run m5-07, section 5).

No sign-off run has been made on the held routing, and its figure of
``nets_rerouted`` is not known: the held nets freed so far (117) come on top
of the 897 open nets, and only those whose wiring the router changes are
counted.
2. Release 1.0
==============

Release 1.0 of Brambling is the layout of run m3-04 on IHP SG13G2: a flat
chip of 1,536 emitters with twelve single-port SRAMs inside a ring of 73
pads, on a die of 3110.40 x 3908.52 um, with the core clock at 100 MHz.

These sections give its commit, verdicts, open items, figures and what was
not run. The run is recorded under run m3-04 in the repository's run
records. Its verdict at the release 1.1 commits is that of run m5-05.

2.1 Commit and build
--------------------

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
commit                         ``e4a283f`` (flow stages of commit ``11445ae``)
build                          ``make signoff`` from a clean clone of main at that commit, with
                               the stage outputs of run m3-03 up to the ``eco`` stage, whose
                               scripts that commit keeps but for a comment in
                               ``clock_balance.tcl``, and the ``eco_clock``, ``eco_shift``,
                               ``final`` and stream stages of run m3-04
sign-off command               ``signoff`` 1.6d, ``signoff run signoff/brambling.toml --record``
hand-off views                 ``make handoff`` at commit ``2546a48`` on the same build (run
                               m4-01), whose flow stages are those of commit ``e4a283f``
=============================  ==================================================================

2.2 Verdicts
------------

``make signoff`` from a clean clone of main at commit ``e4a283f`` ended
with the sign-off command's line below (``signoff run
signoff/brambling.toml --record``, run m3-04):

.. code-block:: text

   SIGNOFF OPEN brambling (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The release run, ``signoff run signoff/brambling.toml --release --out
build/signoff/release -j 8``, was then made on the same build from the
same clone, with no other sign-off run beside it (run m4-01). A release allows no open item, so the pending
row fails it. It printed the item and verdict below.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2577 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, beam_data[1] on TopMetal2 at 105.000 612.000 um, beam_data[2] on TopMetal2 at 105.000 729.000 um, beam_data[3] on TopMetal2 at 105.000 962.000 um and 48 more [open: tool: the top-layer rule counts each signal port, ...]
   SIGNOFF FAIL brambling (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every other check of the release run passed, the ``record`` check among
them (18 of 18 figures within their bounds of ``runs/signoff.csv``). Its
DRC check ran the kit's main rules only, as the command does at a release
of over 10,000 cells. The design is therefore not signed off: only
``SIGNOFF PASS`` is. The one open item is the ``tool:`` row of section 2.3.
The project's own checks all passed on the same build (section 2.4).

2.3 Open items
--------------

``signoff/pending`` holds one row at this release:

=================================  ==============================================================
Row                                Figure and cause
=================================  ==============================================================
``brambling:routing:top_layer``    ``tool:`` row. The routing check's top-layer rule counts each
                                   signal port, and the 53 signal ports stand on their 70 um bond
                                   pads in TopMetal2, as a chip with a pad ring must have:
                                   ``beam_clk``, ``beam_sync``, ``beam_data[0..7]``, ``clk``,
                                   ``rst_n``, ``test_mode``, ``scan_en``, ``spi_sclk``,
                                   ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``drv_clk``,
                                   ``drv_sync``, ``drv_latch`` and ``drv_data[0..31]``. No routed
                                   signal or clock wire is above Metal5: the own check
                                   ``check_signal_layers`` passes on the same database and stands
                                   in for the rule.
=================================  ==============================================================

Known weaknesses that no check fails on:

- Four mutants of the mutation check survive (``gain_fetch`` ``stored``
  never reset, the ``walk_start`` condition in ``lanes_issue`` stuck at 0,
  ``group_close`` never reset, and ``~hold`` stuck at 1 in ``sram_512x64``),
  as listed with their reasoning in run m1-05; none was proved equivalent.
  The check's bars pass. The bench of commit ``13ca73c``, later than this
  release's commit, catches the ``group_close`` mutant with resets at a
  held ``clk`` in test mode (run m4-02).
- A stricter copy of the kit's antenna deck, without the diode credit, marks
  one net of two gates at a cumulative ratio of 200.007 against 200 on this
  release's GDS, as on that of run m3-03 (run m4-01).
- The clock-cell drop passes its 1.2% with little to spare (section 2.4).

2.4 Figures
-----------

The figures below are those of run m3-04 on the sign-off extraction. The
full list is in the run record.

========================================  ==================================  ===========================
Target                                    Specification                       Run m3-04
========================================  ==================================  ===========================
core clock, slow corner, OCV              10 ns                               setup +0.132 ns
hold                                      50 ps at every corner, both modes   +0.063 ns (``func``),
                                                                              +0.095 ns (``shift``)
clock insertion from the pad              at most 3.5 ns                      3.453 ns
register skew                             at most 0.6 ns                      0.445 ns
frame latency                             at most 4,096 cycles                1,672 cycles
utilization                               52% of the free area                51.85%
static IR drop at the virus power         1.6% a rail                         VDD 0.64%, VSS 0.56%
drop at every clock cell                  1.2% (own check)                    14.36 mV, 1.20%
power, virus workload                     reported                            489.2 mW, 220.0 mW without
                                                                              the pads
DRC, kit deck                             clean                               no marker outside the
                                                                              black boxes
LVS                                       clean                               26 of 26 items
========================================  ==================================  ===========================

The project's own checks passed on the same build: the scan flush of the
eight chains, both four-state reset runs, ``check_clock_tree``,
``check_clock_ir``, ``check_tm2_spacing``, ``check_utilization``,
``check_signal_layers``, ``check_pad_straps``, the pinout, and the
selftests that show each check failing on a bad input.

2.5 Not run
-----------

The items in the table below were not run for this release, or only in
part, as stated.

===================================  ==============================================================
Item                                 Status
===================================  ==============================================================
``signoff run --release``            run in part (run m4-01): its DRC check ran the kit's main
                                     rules only, as at every release of this size; the extra
                                     rules passed in ``make signoff`` (run m3-04)
ATPG, IDDQ, at-speed capture         not run: no pattern set and no fault coverage figure; the
                                     eight chains are flushed on the routed netlist only
                                     (Brambling test notes, section 7)
gate-level timing simulation         not run: the gate-level runs use the kit's models without
                                     delays (0.1 ns on flip-flop outputs for the flush)
dynamic IR drop                      not run: the drop is static, at the virus power
stricter antenna deck                run outside ``make signoff``, on this release's GDS (run
                                     m4-01, section 3)
silicon, package, board              none
===================================  ==============================================================

2.6 Hand-off views
------------------

The hand-off views are built by ``make`` from the final database of run
m3-04 and are not committed. Brambling integration notes, section 6, lists
each with the target that builds it. In the run of ``make signoff`` the
GDS (``make gds``), the pinout (``make pinout``) and the virus activity
(``make virus-activity``) were built. ``make handoff`` at commit ``2546a48``
then built, on the same build, the LEF, the gate-level netlist, the SDC of
both modes, and the timing model and SPEF of the slow, typical and fast
corners, each corner in a session of its own (run m4-01).

Each corner's SPEF carries the capacitance scale that the sign-off command
applies to the extraction (1.12 at the slow corner, 1 at the typical one and
0.88 at the fast one) in its ``*C_UNIT`` line. The timing models are written
from those SPEFs, with no on-chip variation derate and no input driving
cell. The views built in run m3-04 had the nominal capacitance at every
corner and a slow model 0.73 ns early from ``clk`` to ``drv_latch`` at
2 pF, and are replaced (Brambling design review, row C25).
