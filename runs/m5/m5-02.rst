.. ==========================================================================
.. m5-02.rst -- first ECO stage of release 1.1, sign-off probe
.. ==========================================================================

==================================================================
Run m5-02: first ECO stage of release 1.1 and a sign-off probe
==================================================================

A first version of the ECO stages of release 1.1 ran on release 1.0's
routed database (the build of run m3-04), and the sign-off command and the
own checks were run on its routed result as a probe. The version is not the
committed one: its placement and repair were changed after this run (section
4), and the database was read with two name faults mended in a copy (section
2). Its figures show what the committed stage must fix. ``make signoff-crc``
has not yet run.

1. ECO stage
============

The stage synthesized the patched RTL with the flow's synthesis, copied the
fan-in cones of the 96 new registers from that netlist, put one AND-OR term
at each of the 32 low data inputs of the read register, and swept no gate.
It added 1,098 cells and removed and moved none (Brambling specification,
section 4.6), hung the new flip-flops on 11 new leaf buffers and 8 leaves
with room, put the 64 ``beam_clk`` flip-flops into chain 0 (1,147 to 1,211)
and the 32 of ``FRAME_CRC`` into chain 2 (1,147 to 1,179), and placed 56
spare clusters (Brambling floorplan, section 11). The routing stage routed
802 nets again in 57 minutes at 8 threads, with two rounds of antenna repair
and no router marker left. The picture shows the new cells in red and the
spares in blue.

.. image:: m5-02.png

2. Probe of the placed database
===============================

``signoff run --only frozen,structure,crossings`` on the placed database
stopped in Yosys, because the stage gave a cell and its output net one name:

.. code-block:: text

   ERROR: Cannot add cell `\crc_select' because a signal with the same name was already created

The committed stage gives such nets a name of their own and stops with an
error where a cell and a net share a name. With the 43 cells renamed in a
copy, structure and crossings passed (the held CRC's entry as a qualified
crossing included), and frozen listed 163 clock-tree changes: the 11 leaf
buffers, the 96 new sinks and the 56 spare flip-flops, which
``[frozen] except`` now allows with its reason.

3. Sign-off probe of the routed database
========================================

The routed database, with the names mended in a copy and streamed by release
1.0's stream rule, was run through ``signoff run`` with
``signoff/brambling_crc.toml`` pointed at it (one run, 8 jobs), and through
the own checks. The results are listed in the table below.

==============================  ============================================================
Check                           Result
==============================  ============================================================
design, size, structure         pass
equiv                           pass, 6 of 6: the ECO's netlist equals the resynthesized
                                patched RTL with ``scan_en`` at 0
frozen                          pass, 7 of 7: ports, pins, pin order, outline, placement
                                kept; clock tree changed by the listed cells only
bench, coverage, mutants        pass (14 of 14, 3 of 3, 2 of 2)
gatesim, rtl                    pass (18 of 18, 6 of 6)
crossings                       pass, 11 of 11
placement, antenna, grid        pass
macros, parasitics, corners     pass
clocks, sdc, constrained        pass
exceptions                      pass
power, ir                       pass
routing, drc                    not finished: the probe's run had not ended these two
                                checks after two hours, when the work was landed
electrical                      fail, 5 of 19: ``u_lst1`` ``A_DIN[29]`` slew 0.612 ns
                                (0.595), ``host_addr[15]`` Q 317.7 fF (300), ``u_rx.active``
                                Q fanout 11 (8)
slack                           fail, 35 of 36: setup -1.810 ns at the slow corner in
                                ``func``, 32 endpoints, TNS -26.5 ns; hold met
scan-flush, reset-x             pass (chains of 1,211 and 1,179 flip-flops seen)
check-clock-tree                pass: insertion 3.483 ns, skew 0.452 ns
check-clock-ir                  fail: 14.40 mV at ``clkbuf_2_3_0_pad_clk_in`` against
                                14.4 mV
check-utilization               pass: 52.71% against the ECO's limit of 52.9%
check-signal-layers             pass
check-pad-straps                pass
==============================  ============================================================

The worst setup path runs from ``host_addr[15]`` through release 1.0's read
multiplexer into the new AND-OR term:

.. code-block:: text

     3    0.32    1.64    1.43    5.19 v u_core.u_regs.host_addr[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     1    0.20    1.27    1.06   14.38 ^ crc_rdata_or_14/X (sg13g2_a21o_1)
                                 14.48   data arrival time
                                 12.67   data required time

Two loads of the change cost it: the select decode, placed at the mean of
its pins, hung a long wire on ``host_addr[15]`` (1.64 ns of slew), and the
AND-OR cell, drawn the same way, drove 0.20 pF back to the read register.
The repair of the stage held release 1.0's nets, so neither load was
buffered, and the same holds for the 11 loads on ``u_rx.active``. The
placement estimate had shown +0.82 ns on these paths.

The clock-cell drop rose by 0.04 mV at the cell that had 0.04 mV to spare in
release 1.0 (14.36 to 14.40 mV; VDD 7.70 to 7.72 mV, VSS 6.66 to 6.69 mV
worst), although the stage kept new cells one strap pitch away from it. The
drop there follows the whole core's current, and the CRC logic switches at 50
MHz in the virus run.

4. Changes that followed
========================

The committed ECO stage places a cell that is cut into a path of release 1.0
on that path (the drivers of release 1.0's nets pull it, with four times the
weight), puts a buffer at each tap of a release 1.0 net that feeds new loads
(21 in all), and buffers the new reset and scan-enable loads, 1,099 cells in
all. Its placement estimate gives +1.89 ns on the new paths. The committed
stages (commit b9e36fc) were run once more in the development build, where
the routing stage routed 794 nets in 49 minutes with two antenna rounds. On
the flow's own extraction at sign-off's corner scales (``eco/crc_timing.tcl``,
not the sign-off command) that result reads as in the table below.

=================================  ==============  ==============  ==========
Slack at its corner                Release 1.0     Committed ECO   New logic
=================================  ==============  ==============  ==========
setup, ``func``, slow              +0.13 ns        +0.13 ns        +0.55 ns
hold, ``func``, fast               +0.06 ns        +0.06 ns        +0.18 ns
setup, ``shift``, slow             +10.12 ns       +10.18 ns       +14.73 ns
hold, ``shift``, fast              +0.09 ns        +0.09 ns        +0.18 ns
=================================  ==============  ==============  ==========

The driver-link ports are left out there, as in the flow's stages. The
sign-off command's slack and electrical checks alone (``--only
electrical,slack``) on that database gave:

.. code-block:: text

   FAIL  electrical   5 of 19 items passed, 220 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst crc_155306/A1 3.592 ns (at most 2.507), u_core.u_regs.crc_value[7]$_DFF_PN0_/D 3.564 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 29 pins over; worst u_core.u_pixel.u_rx.frame_crc[7]$_DFFE_PP_/Q 559.8 fF (at most 300), u_core.u_regs.crc_value[14]$_DFF_PN0_/Q 454.2 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_pixel.u_rx.active$_DFFE_PN0P_/Q 10 (at most 8)
   PASS  slack        36 of 36 items passed, 220 s
   figures: period_ns=10 setup_slack_ns=0.1284 hold_slack_ns=0.059491

Setup and hold are met at every corner and mode. The new wires of the held
CRC's crossing and of the ``FRAME_CRC`` register's outputs are long, because
the placement estimate took no detour round the SRAMs that the router then
made, and the repair of the stage held every net of release 1.0, the tap of
``u_rx.active`` included. The next version of the stage cuts new wires at
400 um and repairs the release 1.0 nets that reach new cells. Its routed
result, the clock-cell drop and the sign-off run of ``make signoff-crc`` are
the next runs.

A third version of the stages, committed after this run, cuts
new wires at 400 um, repairs the release 1.0 nets that reach new cells, and
adds one repair round on the extraction after routing. In the development
build it added 1,217 cells (52.78% of the free area) and routed in 27
minutes with no router marker or antenna, and on the flow's extraction it
reads setup +0.13 ns and hold +0.07 ns in ``func`` (new logic +0.61 and
+0.18 ns), +10.20 and +0.09 ns in ``shift``, with no slew or capacitance
violator off the pads. The sign-off command has not judged it.

5. Not run
==========

The committed ECO stages have not yet run through ``make signoff-crc``, so
their DRC, LVS, IR, clock-cell drop, frozen and function checks on the
layout are not judged. No ``--release`` run of release 1.1 was made, and its
hand-off views were not built. The routing check and the kit's DRC deck did
not finish on the first version's database.
