.. ==========================================================================
.. m2-07.rst -- routed 52% outline and its sign-off run
.. ==========================================================================

==================================================
Run m2-07: routed 52% outline, sign-off
==================================================

Step d of run m2-06 was routed by the committed flow and taken through the
new ``eco`` stage, the final views and the GDS. The sign-off command then ran
every check but ``drc`` and the RTL-only ones (``bench``, ``coverage``,
``mutants``, whose inputs this run did not change and which pass in CI):
the deck took 2 hours 9 minutes on run m2-05 and would not have finished in
the session. The picture shows the routed layout.

.. image:: m2-07.png

1. Route
========

Detailed routing cleared every marker in eight iterations (61 minutes at 8
threads), against 360 left after four in run m2-04. Two rounds of antenna
repair on the routed database followed.

============================  =============================  ==================
Step                          Router markers by iteration    Antenna nets after
============================  =============================  ==================
``drt`` (flow stage)          49,030 24,396 21,851 920 22    58
                              5 5 0
``eco`` round 1, 90 diodes    1,623 457 436 13 0             4
``eco`` round 2, 4 diodes     345 78 39 0                    0
============================  =============================  ==================

2. Sign-off results
===================

The results of the checks that ran are given below, against run m2-05.

==============  ======================================  ==========================================
Check           Run m2-05                               Run m2-07
==============  ======================================  ==========================================
antenna         48 nets                                 pass
electrical      slew 248, capacitance 95, fanout 7      slew 187, capacitance 72, fanout pass
                pins over                               (worst 4.63 ns, 465 fF)
setup (func)    -3.99 ns, 38 endpoints                  -3.58 ns, 23 endpoints
output hold     -0.37 ns at ``drv_data``                pass
hold (func)     -0.0015 ns, 1 endpoint                  -0.009 ns, 3 endpoints
hold (shift)    -0.60 ns, 147 endpoints                 -0.23 ns, 82 endpoints
clocks          clock-pin slew 303 ps, 165 pins         180 ps, 2 pins (limit 150 ps)
grid            VDD cut off at the west edge            unchanged
routing         327 markers, 58 shorts, top layer       no marker; 1 short, VDD to VSS at the
                                                        strap of pad ``vdd_3``; top layer
lvs             VDD in two pieces, 21 shorts            VDD in two pieces, 1 short (VDD to VSS)
gatesim         spi and resets fail                     pass, 18 of 18
power           period 100 ns                           pass, 494.8 mW (core 225.6 mW, pads
                                                        269.1 mW), SRAM addition included
ir              no power                                VSS 1.24% (limit 1.6%); VDD not in one
                                                        piece, so not analysed
==============  ======================================  ==========================================

Lock was not applicable in this checkout, and design, size, structure,
crossings, equiv, placement, macros, parasitics, corners, constrained,
exceptions and sdc passed.

3. Own checks
=============

The project's own checks on the same database gave the results below.

==========================  =======  ==============================================
Check                       Result   Figure
==========================  =======  ==============================================
scan-flush                  pass     8 of 8 chains
reset-x, reset-x-rtl        pass     no control output unknown after reset
gate-sims-selftest          pass
check-clock-tree            fail     insertion 3.529 ns, register skew 0.704 ns on the
                                     sign-off extraction (slow corner)
check-clock-ir              fail     no VDD voltages to read
check-tm2                   pass     smallest spacing 5.00 um
check-utilization           pass     51.71%
check-signal-layers         pass     61,261 nets on Metal1 to Metal5
layout-checks-selftest      pass
==========================  =======  ==============================================

The drop on VSS over the die is drawn below, blue at none and red at the
worst, 14.9 mV (``scripts/ir_map.py`` on the IR check's output).

.. image:: m2-07_ir_vss.png

4. Diagnosis
============

Setup and electrical. The worst path runs through ``buf_1``, ``o21ai_1`` and
``a21oi_2`` cells that each drive 250 to 320 fF of wire in the lane
accumulators, with slews up to 4.2 ns. The global-route estimate put the
same paths at +0.06 ns, so the repair on the routes did not see them. The
accumulator cells are spread along the spine and the pin channels.

Clock tree. Insertion is 29 ps over its limit and the register skew 104 ps.
The balancing adds whole ``buf_4`` steps of about 0.13 ns, on the routing
estimate, which the extraction then moves.

VDD grid. The south supply pads stand in R0, so the rail of their cell
nearest the core is ``vss`` (300 to 318 um) and the ``vdd`` rail lies below it
(280 to 298 um). The TopMetal1 strap of pad ``vdd_3`` starts 3 um inside the
pad and so lands on the ``vss`` rail: the routing check reports the short
there, and the pad's ``vdd`` rail is joined to nothing. The VSS pads, whose
own rail is the nearest, are joined as intended. This is the likely cause of the
VDD piece that LVS finds apart and of the grid check's cut-off VDD shapes,
but no run with the straps redrawn has tested it. The straps of VDD pads
have to cross the ``vss`` rail on TopMetal2 and come down onto the ``vdd``
rail.

Shift hold. The misses are scan paths into the SRAM read-data registers and
the activity counters, from registers on other branches of the tree.
