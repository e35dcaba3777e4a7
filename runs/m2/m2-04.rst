.. ==========================================================================
.. m2-04.rst -- first detailed route of the whole chip
.. ==========================================================================

==================================================
Run m2-04: detailed route, database lost
==================================================

The design of runs m2-01 to m2-03 was taken through global route with
repair on the routes and then detailed routing, as the flow builds it from
the committed scripts.

1. Results to global route
==========================

The flow's own reports at each stage are listed below. The setup and hold
figures of the clock-tree and repair stages leave out the driver-link ports,
whose forwarded clock the multi-corner session times against the wrong
corner (section 3).

================================  ==================================
Figure                            Value
================================  ==================================
scan chains                       8, of 1,146 or 1,147 shift cycles
lockup latches                    2
clock balancing buffers           392 at the tree, 249 on the routes
hold buffers, functional          60 at repair, 167 on the routes
hold buffers, shift               501
SRAM antenna diodes               1,021
global route                      converged in 44 s, no overflow
setup WNS / TNS, global route     -0.03 ns / -0.03 ns
hold WNS, global route            +0.03 ns
antenna violations, global route  0
cell area, utilization            1.194 mm2, 55.02% of the free area
================================  ==================================

The ``clk`` tree's latest sink arrived at 3.55 ns at the tree and at
4.25 ns on the global routes, with the 5% derate of the constraints.

2. Detailed route
=================

Detailed routing with 8 threads took the markers down as shown below. A
first route with 64 iterations allowed went from 106 markers after its
fourth iteration to 103 after its seventh, at a minute and a half each, and
was stopped. The flow now stops after four iterations.

==========  ===============  =======================================
Iteration   Markers          Main kinds
==========  ===============  =======================================
0           54,872           Metal2 short and spacing
1           28,273           Metal2 short 15,399, spacing 10,332
2           26,648           Metal2 spacing 10,007
3           360              Metal2 short 181, spacing 132
==========  ===============  =======================================

After the route, ``check_antennas`` found 48 nets with violations on 49
pins. These wires had passed the antenna check on the global routes.

3. Failure
==========

The stage wrote its database and then stopped on a line that did not exist
in the script as committed: the script had been edited while OpenROAD was
still reading it, and OpenROAD reads a script as it runs. The make rule
removes the output of a failed stage, so the routed database was lost, and no
final database, DEF, GDS or sign-off run came from this run. The route is
being run again from the same global-route database.

Scripts of a running stage are not edited again. The driver-link timing in
the flow is judged with the ports' paths left out of repair, since the
flow's session loads both corners at once and gave the forwarded clock the
slow latency against fast data (false misses of up to 4.3 ns).

4. Not run
==========

Routing sign-off, antenna repair after detailed routing, the GDS of the
routed design, DRC, LVS, power, IR and timing on extracted parasitics. The
logic checks of the sign-off command were run on the global-route netlist,
which detailed routing does not change: ``size``, ``structure``,
``crossings``, ``equiv`` and ``rtl`` passed.
