.. ==========================================================================
.. m1-03.rst -- outline derived again at 1,536 emitters
.. ==========================================================================

=====================================================
Run m1-03: outline at the 52% rule for 1,536 emitters
=====================================================

The core width was derived again from the placed cell area of run m1-02. With
10% added for the clock tree and the hold buffers, the standard cells need
1.129 mm2, so the free area at 52% is 2.170 mm2. With 3.246 mm2 of SRAMs and
halos the L is 5.416 mm2, and ``W`` = 5.416 mm2 / (0.75 x 3144.96 um) =
2296.3 um, rounded to 2296.32 um on the 0.96 um grid. The height stays at
3144.96 um, which the west macro column sets.

1. Results
==========

The floorplan check and the placement report gave the lines below.

::

    PASS outline        core 2296.32 x 3144.96 um, L 5.416 mm2, notch 1.805 mm2
    PASS utilization    52877 cells, 1.026 mm2 over 2.170 mm2 free = 47.3% (40 to 52%)
    PASS scan_chains    8 chains from beam_data to drv_data, 1147 flip-flops in the longest

    slow   max   worst    0.119 ns  total      0.000 ns  failing endpoints      0
    fast   min   worst   -0.236 ns  total     -9.075 ns  failing endpoints    174

The worst setup paths are now the driver-link outputs (``stream[14]`` to
``drv_data[14]``, two cells), which the 4.5 ns output budget into 10 pF and
the 30 mA pad's delay bound. The die is 3056.64 x 3908.52 um.

============================  ============  ============
Figure                        m1-02         m1-03
============================  ============  ============
core width (um)               2408.64       2296.32
free area (mm2)               2.435         2.170
utilization after placement   42.1%         47.3%
setup WNS, slow (ns)          0.070         0.119
hold WNS, fast (ns)           -0.264        -0.236
============================  ============  ============

2. Not checked
==============

No clock tree, routing or hold repair was run, so hold, skew, insertion delay,
overflow and DRC are not measured. The shift mode was timed at placement only
by the flow's own report.
