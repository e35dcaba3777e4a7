.. ==========================================================================
.. release_notes.rst -- release 1.0 of brambling
.. ==========================================================================

===========================
Brambling release 1.0 notes
===========================

Release 1.0 of Brambling is the layout of run m3-04 on IHP SG13G2: a flat
chip of 1,536 emitters with twelve single-port SRAMs inside a ring of 73
pads, on a die of 3110.40 x 3908.52 um, with the core clock at 100 MHz.
These notes give the commit, the verdicts, every open item, the figures and
what was not run. The run is recorded under run m3-04 in the
repository's run records.

1. Commit and build
===================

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

2. Verdicts
===========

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
``SIGNOFF PASS`` is. The one open item is the ``tool:`` row of section 3.
The project's own checks all passed on the same build (section 4).

3. Open items
=============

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
- The clock-cell drop passes its 1.2% with little to spare (section 4).

4. Figures
==========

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

5. Not run
==========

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

6. Hand-off views
=================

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
