.. ==========================================================================
.. m2-06.rst -- 52% outline, padded placement and clock-tree fixes
.. ==========================================================================

==================================================
Run m2-06: 52% outline and clock-tree fixes
==================================================

The design was placed again on the outline that the 52% rule gives at RTL
freeze (core 2350.08 x 3144.96 um, die 3110.40 x 3908.52 um), and the flow
was changed for the faults that runs m2-04 and m2-05 had shown. Each change
was judged at global route before detailed routing started. The steps are
listed in the order in which they were made.

1. Causes
=========

The router's markers of run m2-04 lay in three spots of about 20 x 20 um,
one with 558 cell pins in 35 x 30 um, packed by legalization to full density
(spine beside ``u_fb2``, the ``u_fb2``/``u_fb3`` pin channel, and the west end
of the ``u_lst1``/``u_lst2`` channel). Sixty more iterations had left 103.

The latest ``clk`` sinks before balancing were the read-data registers of
six SRAMs. Their clock gates drove the root buffers of their branches over
up to 520 um of wire, and the tree builder had put those branches' buffers
over the SRAMs, from where legalization moved them past the macro column, up
to 1 mm from their loads. A clock gate's ``GCLK`` took 0.94 ns at the fast
corner on the global routes, because the forwarded ``drv_clk`` pad hung on
the same leaf net 650 um away.

2. Trials at global route
=========================

The table gives the flow's own figures on the global routes for each step.
Every route converged with no overflow, after five to eight extra
iterations. Setup is at the slow corner and hold at the fast corner, both
without the driver-link ports, and the latest ``clk`` sink is the balancing
step's figure on the routing estimate.

=====  =============================================  ========  ========  ============  ===========
Step   Change                                         Setup     Hold      Latest clk    Utilization
=====  =============================================  ========  ========  ============  ===========
m2-04  (run m2-04, 2296.32 um core)                   -0.03 ns  +0.03 ns  4.25 ns       55.02%
a      52% outline, one site of padding at every      -0.84 ns  -0.58 ns  4.15 ns
       legalization
b      padding only while the logic is placed,        -0.00 ns  -0.03 ns  3.47 ns       51.63%
       clock gates beside their branch roots,
       own buffer for the ``drv_clk`` pad
c      ``drv_clk`` from the trunk, clock fanout       +0.07 ns  -0.01 ns  3.46 ns
       split, slew and capacitance repaired on
       the routes
d      tree buffers moved to the centre of their      +0.06 ns  -0.05 ns  3.54 ns       51.69%
       loads
=====  =============================================  ========  ========  ============  ===========

In step a the pin channels filled, and legalization moved logic and tree
buffers by up to 500 um into other channels: one ``a221oi_1`` drove 0.28 pF
with a 2.7 ns slew, and the read-data gate of ``u_regs`` clocked its
registers 0.58 ns late. Step b keeps the padding for the logic only, so that
later cells take the gaps near their nets.

Global-route layer adjustments of 0.30, 0.25, 0.10 and 0.10 on Metal2 to
Metal5 were also tried in step a, and then 0.45, 0.35, 0.15 and 0.15. The first
converged in 3 minutes without the SRAM diodes, but with them was still in
its third round of 30 congestion iterations after 20 minutes; the second had
not converged after 10. Both were stopped, and the adjustments stay at 0.15,
0.15, 0.05 and 0.05.

3. Clock tree
=============

The own clock-tree check on the global-route estimate gave the figures
below (slow corner, no derate).

=====  ====================  ===============  ================================
Step   clk insertion         Register skew    Clock-pin slew (placement est.)
=====  ====================  ===============  ================================
m2-04  4.14 ns               0.545 ns
c      3.371 ns              0.552 ns         0.53 ns worst, 239 pins over 0.15
d      3.615 ns              0.769 ns         0.29 ns worst, 2 pins over 0.15
=====  ====================  ===============  ================================

Moving the tree buffers to their loads lowered the balancing target at the
tree from 3.05 to 2.91 ns, but the global routes added more to it than in
step c, so step d misses the insertion and skew limits on that estimate.
The figures after extraction are those of run m2-07. Step d was routed, since
it cures the clock slew that step c would have kept.

4. Not run
==========

Steps a to c were not routed. Step b's detailed route was stopped in its
first iteration, at 50,272 markers after iteration 0 against 54,872 in run
m2-04.
