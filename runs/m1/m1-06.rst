.. ==========================================================================
.. m1-06.rst -- congestion diagnosis and the placement fixes
.. ==========================================================================

=====================================================
Run m1-06: congestion diagnosis and placement fixes
=====================================================

Run m1-04 left two alarms: the placer's 36.9% of overflowed tiles and a trial
global route that did not converge. This run reads both from the congestion
maps of the placed database of m1-03 and tests the fixes that follow, judged
at global placement and global route.

1. Diagnosis
============

The placer's figure is its wire-density estimate, not logic congestion. A
dump of that estimate on the placed database counts 84,038 of 229,808 tiles
over 100% (36.57%), against the placer's own 36.93%. Of those tiles, 60.3% lie
over the SRAMs and 39.0% in the notch, where the router has no tracks at all
(``capacity:0`` in its report). The logic bands peak at 88% (east) and 72%
(west), and only 86 logic tiles exceed 100%. Another placement gives the same
36.48%, so the routability mode could not reach its target and only slowed
placement (GPL-0089).

The trial global route failed on its layer adjustments (Metal2 0.65, Metal3
0.50, 0.15 above), which GRT-0053 reported as the 67% and 52% derating that
run m1-04 took for SRAM blockage. Without adjustments the same placement
routes globally with no overflow after 6 extra iterations in 15 s. The
corridors that the floorplan leaves are busy at full capacity, as the table
below shows.

=====================================  ======  ================
Corridor, no adjustment                Mean    90th percentile
=====================================  ======  ================
spine between the columns, vertical    78%     97%
pin channel ``u_fb3``/``u_fb2``        48%     79%
pin channel ``u_lst1``/``u_lst2``      53%     77%
east band                              40%     70%
west band                              20%     40%
=====================================  ======  ================

The power grid made the spine worse. Full-width via stacks from Metal1 to
TopMetal1 under the two 10 um ring legs that run down the spine, 24 cuts on
every rail, blocked 40% of its Metal2 and Metal4 tracks, against 6.5% in the
west band and 12.7% in the east band.

2. Fixes
========

Two fixes were made together. Global placement runs without the routability
mode, and the Metal1 to TopMetal1 connection takes five cuts a rail, as under
the 2.2 um straps, which leaves 13% of the spine's Metal2 and Metal4 tracks
blocked. The layer adjustments for the routing stage are derived from the
corridor table: Metal2 0.30, Metal3 0.25, Metal4 0.10 and Metal5 0.15.

===========================================  ====================  ====================
Figure                                       m1-03                 m1-06
===========================================  ====================  ====================
global placement iterations                  990                   413
legalized wire length                        3.626 m               3.580 m
global route, no adjustment                  converged, 15 s       converged, 15 s
global route, trial adjustments              3,563 overflow after  3,619 overflow after
                                             15 iterations         15 iterations
global route, derived adjustments            converged, 172 s      converged, 86 s
setup WNS, slow, at placement                +0.119 ns             +0.111 ns
utilization after placement                  47.3%                 47.2%
===========================================  ====================  ====================

The global routes above were run outside the flow with nets of more than 500
pins left out (the clock before its tree and two tie nets that drive 1,713 and
525 SRAM pins). Splitting those tie nets per SRAM was not tested.

3. Not checked
==============

The via change leaves five cuts a rail at the ring legs and the core ring in
place of 24. ``check_power_grid`` passes, but IR drop was not analysed. No
global-route stage is in the flow yet.

.. image:: congestion.png
