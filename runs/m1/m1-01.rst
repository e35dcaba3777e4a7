.. ==========================================================================
.. m1-01.rst -- first synthesis and placement at 2,048 emitters
.. ==========================================================================

=====================================================
Run m1-01: first synthesis and placement, E = 2,048
=====================================================

The full design was synthesized with ``EMITTERS`` at 2,048 and taken through
the floorplan, scan replacement, power grid, global and detailed placement.

1. Cell count
=============

The synthesis report (``build/flow/reports/synth_cells.rpt``) gave the counts
below.

::

    group                                       cells     area um2
    logic cells, no buffers or ties             45579       861354
      of which flip-flops                       10190       499196
      of which clock gates                         57         1758
    buffers                                     53845       420039
    all cells                                   99511      5044586

The estimate of the specification is about 32,000 instances. The logic alone
is 42% above it. The flip-flops (10,190 against about 6,100 planned) explain
most of the gap: 4,096 in playback, 768 SRAM read registers, 1,024 per-frame
window counts, 528 in the beam FIFO and about 1,000 in the register file with
its activity counters. A generic Yosys mapping of the same RTL to the slow
library, without the flow's buffering, counted 37,246 cells at 2,048 emitters
and 34,580 at 1,536.

2. Timing at placement
======================

The first placement missed the slow corner on two endpoints.

::

    slow   max   worst   -0.568 ns  total     -0.852 ns  failing endpoints      2
    fast   min   worst   -0.236 ns  total     -8.412 ns  failing endpoints    150

After the placement settings were reworked the worst slack was -0.240 ns on
one endpoint, within the -0.5 ns allowed at this stage. Fast-corner hold is
informative only, since hold is repaired after the clock tree.

3. Decision
===========

Every accepted setting of ``EMITTERS`` lies above the estimate, so the lowest,
1,536, comes nearest to it. The design is not padded and no function is cut.
Run m1-02 repeats the flow at 1,536.

The cell area and the utilization of this run were not recorded.
