.. ==========================================================================
.. release_notes.rst -- releases 1.3 to 1.0 of brambling
.. ==========================================================================

=======================
Brambling release notes
=======================

Brambling is the pixel controller of a matrix LED headlamp, one flat chip on
IHP SG13G2. Release 1.3 (section 1), the latest, repairs the SPI input
timing of release 1.2 (section 2) on its routed database. Release 1.2 makes
two error counters saturate by a metal-only change to release 1.1 (section
3), which adds the frame CRC to release 1.0 (section 4) as an ECO on its
routed database. None of them is signed off. Each figure names the run that
gave it, and each run is recorded in the repository's run records.

1. Release 1.3
==============

Release 1.3 repairs the timing of the SPI inputs ``spi_mosi`` and
``spi_cs_n`` for a mode-0 host, which launches them on the falling edge of
``spi_sclk`` (Brambling interface, section 8.1), as the sign-off
constraints take them. The layout stages of the earlier releases take them
from the rising edge, and on the sign-off constraints releases 1.0 to 1.2
miss the SPI setup by about 2.5 ns at the
slow corner and the removal of ``spi_cs_n`` by about 0.13 ns at the fast
one (run m6-05). Release 1.3 is release 1.2's routed database with two
delay cells removed from ``spi_mosi``, two gates of the address
incrementer resized and one delay cell ahead of the clear of the
``spi_miso`` register (Brambling specification, section 6). The RTL, model
and bench are release 1.2's.

1.1 Commit and build
--------------------

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
commit                         ``503efd3`` (the stage and its make rules) and ``88f0d29``
                               (the sign-off configuration as run); later commits change
                               documents, records and the pending rows
start                          release 1.2's ``final.odb`` of run m6-04, a make of releases 1.0
                               to 1.2 from a clean clone of commit ``9859f68``
stage                          ``make spi-final`` (run m6-06): 10 min 46 s at 8 threads; run
                               twice, with ``final.def`` and ``final.v`` equal byte for byte
sign-off                       ``make signoff-spi`` with ``--record`` (run m6-07), ``signoff``
                               1.6d at ``-j 8``, the own checks, ``make spi-ports`` and the
                               stricter antenna deck, 2 h 4 min
=============================  ==================================================================

1.2 Verdicts
------------

``make signoff-spi "SPI_SIGNOFF=signoff run signoff/brambling_spi.toml
--record"`` (run m6-07) ended with the sign-off command's line below, with
every own check passing:

.. code-block:: text

   SIGNOFF OPEN brambling_spi (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every check but the routing check's top-layer rule passed: slack at every
corner of both modes, frozen (12 of 12 items against release 1.2), the
goals, equivalence with release 1.2's synthesized netlist, power, IR drop,
DRC with 863 rules and density, LVS, the bench, mutants and coverage. The
``record`` check wrote the run's 16 main figures to ``runs/signoff.csv``.
A first run on the same build failed ``frozen``, whose configuration listed
the added and the resized cells as exceptions although they are no change
to the frozen placement, and ``record``, for want of rows (run m6-07).
Release 1.3 is not signed off: only ``SIGNOFF PASS`` is.

1.3 Open items
--------------

``signoff/pending`` holds one row for release 1.3:

=======================================  ========================================================
Row                                      Figure and cause
=======================================  ========================================================
``brambling_spi:routing:top_layer``      ``tool:`` row, as in the earlier releases (section
                                         4.3): the 53 signal ports stand on their TopMetal2
                                         bond pads, and ``check_signal_layers`` finds every
                                         routed wire of release 1.3 on Metal1 to Metal5 (run
                                         m6-07).
=======================================  ========================================================

Known weaknesses that no check fails on:

- The SPI setup slack at the slow corner is +0.59 ns of the 7 ns that a
  mode-0 host leaves; most of the rest is the 2.2 mm from the north pads to
  the SPI slave, which a layout from the start could shorten.
- The stricter antenna deck marks the two gates of release 1.0 at ratio
  200.0, as in releases 1.0 and 1.1 (runs m4-01 and m6-01), none on a net
  that the stage routed.
- The weaknesses of releases 1.0 and 1.1 (sections 3.3 and 4.3) stand.

1.4 Figures before and after
----------------------------

The figures below are those of the sign-off command and the own checks on
release 1.2's layout of run m6-04 (runs m6-05) and on release 1.3 (run
m6-07), both on the sign-off constraints.

========================================  ==============================  ===================  ===================
Target                                    Specification                   Release 1.2 (m6-05)  Release 1.3 (m6-07)
========================================  ==============================  ===================  ===================
setup, slow corner, worst                 not negative                    -2.474 ns            +0.129 ns
                                                                          (``spi_mosi``)       (``clk``)
setup of ``clk`` paths, slow corner       10 ns                           +0.131 ns            +0.129 ns
hold and removal, worst                   not negative                    -0.128 ns            +0.092 ns
                                                                          (``spi_cs_n``)
SPI inputs, setup (``make spi-ports``)    not negative                    -2.47 ns             +0.59 ns
SPI inputs, hold and removal, fast        not negative                    -0.13 ns             +0.11 ns
insertion and skew of ``clk``             3.5 ns, 0.6 ns (own check)      3.481, 0.456 ns      3.481, 0.456 ns
drop at every clock cell                  1.2%, 14.4 mV (own check)       13.76 mV             13.76 mV
static IR drop, VDD and VSS               1.6%                            0.62%, 0.56%         0.62%, 0.56%
power, virus workload                     reported                        489.8 mW             489.8 mW
utilization on the frozen outline         52.9% for the ECOs              52.79%               52.79%
cells removed, added, resized, moved      goals 2, 1, 2, 0                0, 0, 0, 0           2, 1, 2, 0
nets rerouted                             goal 18 (release 1.2: 20)       17                   16
stricter antenna deck                     ratio 220 at most               not run              200.0, no mark on
                                                                                               a changed net
DRC (kit deck, 863 rules and density)     clean                           not run              no marker outside
                                                                                               the black boxes
LVS                                       clean                           not run              26 of 26 items
frame latency                             at most 4,096 cycles            1,672 (run m6-03)    1,672 cycles
========================================  ==============================  ===================  ===================

The own checks of ``make signoff-spi`` passed on release 1.3: the scan flush
of the eight chains, both four-state reset runs, ``check_tm2_spacing``,
``check_utilization``, ``check_signal_layers``, ``check_pad_straps``, the
pinout, ``make spi-ports``, the stricter antenna deck, ``check_clock_tree``,
``check_clock_ir`` and the selftests that show each check failing on a bad
input.

1.5 Not run
-----------

===================================  ==============================================================
Item                                 Status
===================================  ==============================================================
make from a clean clone              not run for release 1.3: its stage ran in a working checkout
                                     on the database of run m6-04, which was made from a clean
                                     clone; make rebuilds it from committed files with ``make
                                     signoff-spi``
``signoff run --release``            not run; the ``tool:`` row would fail it, as it fails the
                                     earlier releases
hand-off views of release 1.3        not built
ATPG, IDDQ, at-speed capture         not run, as for release 1.0 (section 4.5)
gate-level timing simulation         not run, as for release 1.0
dynamic IR drop                      not run, as for release 1.0
silicon, package, board              none
===================================  ==============================================================

2. Release 1.2
==============

Release 1.2 makes ``SYNC_RESTARTS`` and ``LIST_ERRORS`` saturate at 65,535
(Brambling interface, section 9.1) by a metal-only ECO on the routed database
of release 1.1: six spare cells rewired in Metal1 to Metal5 (Brambling
specification, section 5). It is superseded by release 1.3, which keeps its
logic. It is not signed off, and its full sign-off has not been run.

2.1 What has been run
---------------------

=====================================  ==============================================================
Run                                    What it ran and gave
=====================================  ==============================================================
m6-02 (development)                    the stage on a copy of release 1.1's build, and the sign-off
                                       command in parts: lock to frozen passed, routing open on the
                                       top-layer rule alone; ``check_base_layers`` led to the
                                       stream's fill copy. Its build and logs were lost
m6-03                                  bench (15 items), mutants (29 of 30 caught) and coverage
                                       (956 of 956 lines) of the patched copy, and the bench on
                                       release 1.1's wrapping counters failing with 11 errors
m6-04                                  ``make -j2 eco-final counters-final`` from a clean clone of
                                       commit ``9859f68``: releases 1.0, 1.1 and 1.2 from an empty
                                       build folder in 237 minutes; 18 nets rerouted, 0 router
                                       markers
m6-05                                  ``signoff run signoff/brambling_counters.toml --only
                                       goals,frozen,slack,power,ir`` on run m6-04's database:
                                       frozen (11 of 11), power (489.8 mW), IR drop (VDD 0.62%,
                                       VSS 0.56%) and the goals (no cell changed, 17 nets rerouted
                                       against 20) passed; slack failed on the SPI inputs under the
                                       sign-off constraints (setup -2.474 ns at the slow corner,
                                       removal -0.128 ns at the fast one and -0.003 ns at the
                                       typical one); ``counters-timing`` gave the rewired enables
                                       +3.52 ns setup and +0.31 ns hold; ``check_utilization``
                                       (52.79%), ``check_signal_layers``, ``check_clock_tree``
                                       (3.481 ns, 0.456 ns) and ``check_clock_ir`` (13.76 mV)
                                       passed
=====================================  ==============================================================

2.2 Not run
-----------

The items below have not been run on a layout of release 1.2 built by make
from committed files: ``make signoff-counters`` as a whole, the sign-off
checks lock, design, bench, structure, placement, routing, antenna, DRC, LVS,
equivalence, the crossing and constraint checks and the record, the own
checks scan flush, reset runs, ``check_tm2_spacing``, ``check_pad_straps``,
``check_base_layers`` and the stricter antenna deck, the release run and the
hand-off views. Run m6-02 ran most of the sign-off checks on its
development build, but not DRC, LVS, the goals, power or IR drop. Release
1.3 has been judged in their place (section 1).

3. Release 1.1
==============

Release 1.1 adds the read-only register ``FRAME_CRC`` (0x0C), the CRC-32 of
each completed beam frame (Brambling interface, sections 2.3 and 10.5), to
the layout of release 1.0, as an ECO on release 1.0's routed database with
56 clusters of spare cells for later metal-only fixes (Brambling
specification, section 4; Brambling floorplan, section 11). Outline, pads,
ports and every cell of release 1.0 are kept in place. Its record is run
m5-12, one make from an empty build folder. The earlier records, runs m5-04
(incremental route), m5-10 (held route, before the ``crc_grid`` stage) and
m5-11 (the same layout as run m5-12), are summarized in section 3.6.

3.1 Commit and build
--------------------

The record was built as the table below lists.

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
commit                         ``3e9185a``; later commits change documents, comments and
                               the sign-off configuration's comments and pending reason only
build                          ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"`` in a clean clone with an
                               empty build folder, once: release 1.0's stages (4 threads), the
                               patched copy and its synthesis, every ECO stage (8 threads),
                               the stream, the sign-off run and every own check, from 20:50
                               to 02:14 (19,374 s, exit status 0; run m5-12)
ECO route                      ``ECO_ROUTE=held`` (the default): release 1.0's wiring is held
                               and the change is routed around it (Brambling specification,
                               section 4.3)
sign-off command               ``signoff`` 1.6d, ``signoff run signoff/brambling_crc.toml
                               --record -j 8`` inside ``make signoff-crc``
frozen sources                 the RTL of release 1.0 (commit ``77091d0``) and its flow
                               scripts; the change is in the patches of ``eco/``, which
                               make applies to a copy
=============================  ==================================================================

3.2 Verdicts
------------

``make signoff-crc`` (run m5-12) ended with the sign-off command's line
below, with every own check passing:

.. code-block:: text

   SIGNOFF OPEN brambling_crc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item is the row of section 3.3. The ``record`` check wrote the
figures of ``brambling_crc`` to ``runs/signoff.csv``, where they equal run
m5-11's rows. Every goal is met: 1,208 cells added (goal 1,320), none moved
or removed, and 1,000 nets rerouted, at the goal of 1,000 with none to
spare, since the two supply nets that the ``crc_grid`` stage's via stacks
change are counted beside the 998 signal nets.

The release run, ``signoff run signoff/brambling_crc.toml --release -j 2``,
was made on the build of run m5-11, whose ``final.def`` and routed netlist
equal run m5-12's byte for byte, with run m5-11's record rows committed
(run m5-13). It printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 3965 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL brambling_crc (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Every other check passed, DRC (the kit's main rules, as at every release of
this size), LVS, the goals, mutants and the record among them. A release
allows no open item, so the ``tool:`` row fails it, as it fails release
1.0's (section 4.2). Release 1.1 is therefore not signed off: only
``SIGNOFF PASS`` is.

These verdicts are on constraints that took ``spi_mosi`` and ``spi_cs_n``
from the rising edge of ``spi_sclk``. On the sign-off constraints the SPI
setup of release 1.1 misses by 2.47 ns at the slow corner and the removal
of ``spi_cs_n`` by 0.13 ns at the fast one (port timing, run m6-05, on
release 1.1's layout of run m6-04). ``make signoff-crc`` has not been run
on these constraints; its configuration lists no pending row for either
miss, and its recorded slack figures are those of run m5-12, so it fails
outside the pending list. Release 1.3 repairs both paths (section 1).

3.3 Open items
--------------

``signoff/pending`` holds one row for release 1.1:

=======================================  ========================================================
Row                                      Figure and cause
=======================================  ========================================================
``brambling_crc:routing:top_layer``      ``tool:`` row, as in release 1.0 (section 4.3): the 53
                                         signal ports stand on their TopMetal2 bond pads, and
                                         ``check_signal_layers`` finds every routed wire of
                                         release 1.1 on Metal1 to Metal5.
=======================================  ========================================================

Known weaknesses that no check fails on:

- The ``crc_grid`` stage found no room for a via stack on the VSS rail of
  ``clkbuf_3_1_0_pad_clk_in_regs`` and ``clkbal_grt_18732926`` within
  40 um: at each place under a VSS strap there, release 1.0's Metal2
  signal wiring or the grid's own Via1 cuts lie within the stack's spacing.
  Their drop is lowered by the VDD stack alone (Brambling specification, section 4.3).
- The mutation check's default draw catches 29 of 30 mutants and 18 of 20 in
  control logic, as for release 1.0; the draw of seed 1 catches 25 of 30, all
  survivors in release 1.0's register file (run m5-01).
- The weaknesses of release 1.0 (section 4.3) stand.

3.4 Figures before and after
----------------------------

The figures below are those of run m3-04 for release 1.0 and of run m5-12 for
release 1.1, each on the sign-off extraction or from the own check named.

========================================  ==================================  ===================  ===================
Target                                    Specification                       Release 1.0 (m3-04)  Release 1.1 (m5-12)
========================================  ==================================  ===================  ===================
core clock, slow corner, OCV              10 ns                               setup +0.132 ns      setup +0.131 ns
hold, ``func``                            50 ps at every corner               +0.063 ns            +0.066 ns
hold, ``shift``                           50 ps at every corner               +0.095 ns            +0.092 ns
insertion at the pad cell's input         at most 3.5 ns (own check)          3.453 ns             3.480 ns
insertion from the port                   reported (``clock_latency_ns``)     3.538 ns             3.559 ns
register skew                             at most 0.6 ns                      0.445 ns             0.456 ns
frame latency                             at most 4,096 cycles                1,672 cycles         1,672 cycles
utilization on the frozen outline         52% at RTL freeze; 52.9% for the    51.85%               52.79%
                                          ECO (Brambling floorplan, section
                                          11)
static IR drop at the virus power, VDD    1.6%                                0.64% (7.69 mV)      0.62% (7.45 mV)
static IR drop at the virus power, VSS    1.6%                                0.56% (6.66 mV)      0.56% (6.67 mV)
drop at every clock cell                  1.2%, 14.4 mV (own check)           14.36 mV             13.76 mV
power, virus workload                     reported                            489.2 mW             489.8 mW
logic cells, placed cells                 reported                            42,867; 63,424       43,492; 64,648
cells added, moved, removed               goals: 1,320, 0, 0                  -                    1,208, 0, 0
nets rerouted                             goal: 1,000                         -                    1,000 (998 signal
                                                                                                   nets, ``VDD`` and
                                                                                                   ``VSS``)
DRC, kit deck                             clean                               no marker outside    no marker outside
                                                                              the black boxes      the black boxes
LVS                                       clean                               26 of 26 items       26 of 26 items
========================================  ==================================  ===================  ===================

The project's own checks passed on the build of run m5-12: the scan flush of
the eight chains with the new lengths (1,211 and 1,179 flip-flops in chains 0
and 2), both four-state reset runs, ``check_clock_tree``,
``check_clock_ir``, ``check_tm2_spacing``, ``check_utilization``,
``check_signal_layers``, ``check_pad_straps``, the pinout, and the selftests
that show each check failing on a bad input.

3.5 Not run
-----------

The items below were not run on release 1.1.

===================================  ==============================================================
Item                                 Status
===================================  ==============================================================
``signoff run --release``            not run on run m5-12's own build; run on run m5-11's, whose
                                     layout is the same, with its record rows (section 3.2)
hand-off views of release 1.1        built by ``make eco-handoff`` on run m5-11's build (run
                                     m5-13; LEF, netlist, SDC, and a timing model and SPEF for each
                                     corner, each corner in a session of its own), not on run
                                     m5-12's; not committed
stricter antenna deck                not run on release 1.1's GDS
metal-only use of the spare cells    not tried: no fix has yet been made with them
ATPG, IDDQ, at-speed capture         not run, as for release 1.0 (section 4.5); the chains of
                                     release 1.1 are flushed on its routed netlist only
gate-level timing simulation         not run, as for release 1.0
dynamic IR drop                      not run, as for release 1.0
silicon, package, board              none
===================================  ==============================================================

3.6 Earlier records
-------------------

==============  ===========  ============  ====================================================
Run             Commit       Route         Result
==============  ===========  ============  ====================================================
m5-04           ``db84238``  incremental   ``make signoff-crc`` from a clean clone with an
                                           empty build folder: ``SIGNOFF OPEN
                                           brambling_crc``, open on ``routing`` (``tool:``
                                           row) and ``goals``. The incremental detailed route
                                           rewired 1,387 release 1.0 nets whose pins did not
                                           change, and 2,275 nets were rerouted against the
                                           goal of 1,000 (Brambling design review, row E10).
                                           Clock-cell drop 14.40 mV, passing as not above the
                                           limit. Its release run (run m5-03) failed on
                                           ``routing``, ``goals`` and ``record``
m5-06 to m5-09  -            held          development of the held route: access points,
                                           non-default spacing, supply grid, pin access, a
                                           stale checker and an SRAM input's slew (Brambling
                                           design review, rows E11 to E16)
m5-10           ``176ccf5``  held          ``SIGNOFF FAIL brambling_crc`` with every goal met
                                           (998 nets rerouted, 1,208 cells added), the goals
                                           item failing only on a stale pending row, which
                                           was then removed. ``check_clock_ir`` failed at
                                           14.40 mV, over the limit below the printed digit
                                           (row E4), which led to the ``crc_grid`` stage (row
                                           E18). Its stages ran in three makes in one clone
m5-11           ``1521772``  held          ``SIGNOFF OPEN brambling_crc``, open only on the
                                           ``tool:`` row, with the ``crc_grid`` stage and every
                                           own check passing: the layout of run m5-12. Release
                                           1.0's stages came from run m5-04's make, and the
                                           sign-off ran in a second make after the kernel
                                           killed the first for want of memory
==============  ===========  ============  ====================================================

The incremental route (``ECO_ROUTE=incremental``) is still built by
``make eco-final ECO_ROUTE=incremental`` into ``build/eco/flow_incremental``,
and ``make signoff-crc`` refuses it.

4. Release 1.0
==============

Release 1.0 of Brambling is the layout of run m3-04 on IHP SG13G2: a flat
chip of 1,536 emitters with twelve single-port SRAMs inside a ring of 73
pads, on a die of 3110.40 x 3908.52 um, with the core clock at 100 MHz.

The run is recorded under run m3-04 in the repository's run records. Its
verdict on the sign-off constraints is that of run m7-03 (section 4.2).

4.1 Commit and build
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
build again                    ``make`` from a clean clone of commit ``01ad83c`` with an empty
                               build folder (run m7-01): the same DEF and netlist, by SHA-256
sign-off again                 ``make signoff`` at commit ``c50ca0e`` on that build (run m7-03),
                               after ``signoff run signoff/brambling.toml --only slack
                               --record`` (run m7-02)
=============================  ==================================================================

4.2 Verdicts
------------

On the sign-off constraints, which take ``spi_mosi`` and ``spi_cs_n`` from
the falling edge of ``spi_sclk``, ``make signoff`` from a clean clone of
main at commit ``c50ca0e``, on the layout of run m7-01 (byte for byte that
of run m6-04), ended with the line below (run m7-03):

.. code-block:: text

   SIGNOFF OPEN brambling (not signed off): 27 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

The open items are the ``tool:`` row and the two SPI misses of section
4.3. The record check passed on all 18 figures, the slack figures against
run m7-02 and the others against run m3-04; DRC (863 rules and density)
and LVS (26 of 26) passed. ``lock`` was not applicable, as the clone had no
locked limits beside it. The project's own checks, run by the
same make, all passed (run m7-03); the stricter antenna deck, the hand-off
views and a release run were not run on these constraints.

The verdicts below were given on the constraints of commit ``e4a283f``,
which took ``spi_mosi`` and ``spi_cs_n`` from the rising edge of
``spi_sclk``. ``make signoff`` from a clean clone of main at that commit
ended with the sign-off command's line below (``signoff run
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
``SIGNOFF PASS`` is. The one open item is the ``tool:`` row of section 4.3.
The project's own checks all passed on the same build (section 4.4).

4.3 Open items
--------------

``signoff/pending`` holds three rows for this release:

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
``brambling:slack:setup/func/``    -2.519 ns at the slow corner (run m7-02): six paths from
``slow_1p08V_125C``                ``spi_mosi`` into ``u_spi.next_address``, 11.17 ns in all. The
                                   layout was made on constraints that take ``spi_mosi`` from
                                   the rising edge, and its hold repair put two delay cells on
                                   it (Brambling specification, section 6.1). Release 1.3 meets
                                   the item.
``brambling:slack:removal/func/``  -0.118 ns at the fast corner (run m7-02): the release of
``fast_1p32V_m40C``                ``spi_cs_n`` at the clear of the falling-edge ``spi_miso``
                                   register. Release 1.3 meets the item.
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
- The clock-cell drop passes its 1.2% with little to spare (section 4.4).
- The removal of ``spi_cs_n`` at the ``spi_miso`` register passes at the
  typical corner by 0.011 ns (run m7-02).

4.4 Figures
-----------

The figures below are those of run m3-04 on the sign-off extraction, but
for the three timing rows, which are those of run m7-02 on the sign-off
constraints. The full lists are in the run records.

========================================  ==================================  ===========================
Target                                    Specification                       Run m3-04 or m7-02
========================================  ==================================  ===========================
core clock, slow corner, OCV              10 ns                               setup +0.132 ns between
                                                                              registers of ``clk``
SPI inputs from the falling edge          met                                 setup -2.519 ns (slow),
                                                                              removal -0.118 ns (fast)
hold                                      50 ps at every corner, both modes   +0.095 ns (``func``),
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

4.5 Not run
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

4.6 Hand-off views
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
