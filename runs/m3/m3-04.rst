.. ==========================================================================
.. m3-04.rst -- clock trim and SRAM input slew, to sign-off
.. ==========================================================================

=====================================================================
Run m3-04: clock trim and SRAM input slew on the extraction, sign-off
=====================================================================

The flow was run from the new ``eco_clock`` stage to the GDS on the routed
and repaired database of run m3-03 (its ``eco`` stage output), with the
stages of commit 11445ae. Every stage up to ``eco`` is that of run m3-03;
its scripts are unchanged but for a comment in ``clock_balance.tcl``
(the counts of run m3-01's lost insertions), so those stages were not run
again. The sign-off run is ``make signoff`` from a clean clone of main at
commit e4a283f.

1. Measurements before the run
==============================

1.1 Corner parasitics
---------------------

The sign-off command extracts the layout once and writes one SPEF for each
corner. The three files of run m3-03 differ from the flow's own extraction
of the same database only in their header: ``*C_UNIT 1.12 PF`` at the slow
corner, ``0.88 PF`` at the fast corner and ``1 PF`` at the typical corner,
with the resistances unchanged. The flow's ``eco`` and ``eco_shift`` stages
read their extraction at ``1 PF`` for both corners, so they saw 12% less
capacitance at the slow corner and 12% more at the fast corner than sign-off
does. On the two SRAM inputs that sign-off failed:

===================================  ============  =================  =================
Pin (run m3-03, slow corner)         Wire, flow    Wire, sign-off     Slew, flow / sign-off
===================================  ============  =================  =================
``u_lst1.u_macro/A_DIN[42]``         0.221 pF      0.248 pF           0.570 / 0.635 ns
``u_fb1.u_macro/A_ADDR[7]``          0.296 pF      0.332 pF           0.559 / 0.622 ns
===================================  ============  =================  =================

The flow read both under the limit of 0.5952 ns, and ``repair_design``,
which rebuffers a routed net on its own wire estimate, did not split them.
At the fast corner, whose SRAM view limits input slew to 0.38 ns, the data
input read 0.43 ns at sign-off.

1.2 Clock insertion on the extraction
-------------------------------------

With the slow corner's scaling, the flow's measure of insertion (from the
pad cell's input, derates taken off, as ``check_clock_tree`` counts it)
read 3.010 to 3.578 ns at the registers of run m3-03's ``eco`` database,
against 3.000 to 3.568 ns at sign-off on the final database. Of 8,315 sinks,
the latest 300 or so lie behind the clock gates of the SRAM read-data,
event, activity and zone registers, each with one to four ``buf_4``
balance buffers that the ``grt`` stage added on the global-route estimate.

1.3 Antenna ratio, stricter deck
--------------------------------

The kit's antenna deck passes a gate whose net has a diode, and counts a
driver that only a higher metal joins. A copy of that deck with the diode
credit taken off (made at run time in a scratch folder from the kit's deck,
not committed) was run on run m3-03's GDS for 68 minutes: it marked one net
of two gates at (1,397.7, 1,463.5 to 1,465.9), with a cumulative ratio of
200.0 from Metal1 to Metal4 (182.9 on Metal4), at the limit of 200. No other
gate was marked. This probe is not part of ``make signoff``.

2. Changes
==========

=============================  ===================================================================
Class                          Change
=============================  ===================================================================
corner parasitics              the ``eco_clock`` and ``eco_shift`` stages read their extraction
                               with sign-off's capacitance scale at each corner
                               (``eco_common.tcl``)
SRAM input slew                every SRAM input over 80% of its slew limit at either corner gets
                               a ``buf_8`` half way from its driver (``eco_common.tcl``)
clock insertion                balance buffers inside chains taken off the late branches on the
                               routed database, measured on the extraction, as long as no
                               register comes earlier than the earliest (``clock_trim.tcl``,
                               ``eco_clock`` stage)
functional repair              setup and hold repaired in ``func`` on the new tree, then hold in
                               ``shift`` (``eco_shift`` stage, after ``eco_clock``)
=============================  ===================================================================

3. Results
==========

3.1 Flow
--------

A first ``eco_clock`` took off 134 balance buffers, also those hung on a
branch root beside other loads, and estimated the latest sink at 3.399 ns.
Each such root's net was then routed again as a whole and came back longer:
at the read-data gate of ``u_regs`` its wire went from 0.152 to 0.378 pF on
the nominal extraction, and every other branch of that root came 0.15 to
0.42 ns later. The latest sink read 3.785 ns (``u_regs.spi_rdata[4]``), and
the stage was stopped before its second round:

.. code-block:: text

     8    0.465    0.108    0.184   12.862 ^ clkbuf_0_u_core.u_regs.rdata_clk/X (sg13g2_buf_16)
     1    0.004    0.063    0.567   13.429 ^ clkbal_grt_5032789/X (sg13g2_buf_4)
     ...
                   0.069    0.006   13.813 ^ u_core.u_regs.spi_rdata[4]$_DFF_PN0_/CLK

(before the stage the same root drove 0.200 pF and ``clkbal_grt_5032789``
took 0.200 ns). Only buffers inside a chain are now taken off: their input
net is driven by another buffer and has no other load, so only the few
microns between two buffers of one spot are routed again. That leaves 157
of 659 balance buffers as candidates; 13 were taken off.

=============================  ===============  ===============  ==========================================
Step (flow's extraction,       Setup, ns        Hold, ns         Note
sign-off's corner scaling)
=============================  ===============  ===============  ==========================================
``eco_clock``, before          +0.08            +0.06            clk insertion 3.010 to 3.578 ns
``eco_clock``, round 1         +0.20            +0.01            13 balance buffers off, 16 SRAM inputs
                                                                 split, 12 buffers of ``repair_design``;
                                                                 insertion 3.004 to 3.448 ns
``eco_clock``, round 2         +0.20            +0.06            1 hold buffer
``eco_shift``                  --               -0.07 to +0.09   270 hold buffers (shift), 1 SRAM input
                                                                 split, 266 nets routed again
=============================  ===============  ===============  ==========================================

The 72 pins over slew or capacitance after ``eco_clock`` are all pads,
listed under ``[[timing.macro_pin]]`` for the 10 pF board load.

The final stage and the stream ran as in run m3-03; ``gds_check`` passed.

3.2 Sign-off
------------

A first sign-off of this build ran ``make signoff`` (``--record``) and the
release run (``--release``, its own ``--out``) side by side from 22:31. At
23:11 the kernel's out-of-memory killer stopped the first: each run's Python
process held about 15 GB, beside both runs' DRC decks, on a machine of
47 GB. The checks that it had finished (lock to ``sdc``, 22 groups) all
passed. Both were stopped, the release run too, and ``make signoff`` was run
again alone from 23:14 on a fresh clone of the same commit, with the
sign-off and own-check outputs of the first cleared. The release run was not
made again in this session.

``make signoff`` ran from 23:14 to 01:55 (the DRC group 9,486 s of it)
and ended ``SIGNOFF OPEN brambling (not signed off): 28 passed; open:
routing; not applicable: frozen, rebuilt, levels, faults, record``; it
wrote the figures of ``runs/signoff.csv`` (``--record``).

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
lock, design    pass
bench           pass    14 of 14 items; frame latency 1,672 cycles
coverage        pass    3 of 3 items
mutants         pass    29 of 30 caught over all modules (one more equivalent), 17 of 20
                        in control logic; the four survivors of run m1-05
gatesim         pass    18 of 18 runs
size            pass    42,867 of the 86,000 cells planned
equiv, rtl      pass
structure       pass
crossings       pass
placement       pass
macros          pass
grid            pass
routing         open    no short, no router marker; top-layer rule on the 53 signal
                        bond pads (``tool:`` row)
antenna         pass
power           pass    489.21 mW with the SRAM addition, 219.97 mW without the pads,
                        clock 33.93 mW
ir              pass    VDD 7.69 mV (0.64%), VSS 6.66 mV (0.56%) against 1.6%
drc             pass    no marker outside the black boxes; 1,047 Pad.fR markers inside
                        them, where a bond pad meets its I/O cell, not counted
lvs             pass    26 of 26 items
corners         pass
parasitics      pass
slack           pass    setup +0.132 ns (slow, ``func``); hold +0.063 ns worst (fast,
                        ``func``), shift hold +0.095 ns (fast)
clocks          pass    clock-pin slew 71.7 ps (typical); port skew 1.134 ns in shift
electrical      pass    19 of 19 items; no pin over its slew or capacitance limit
constrained     pass
exceptions      pass
sdc             pass
goals           pass    frame latency and die area
==============  ======  ==================================================================

The own checks ran in the same ``make signoff``, on the same database and
sign-off outputs.

=======================  ======  ======================================================
Check                    Result  Figure
=======================  ======  ======================================================
scan flush               pass    8 chains, gate netlist, no mismatch
reset-x, gate and RTL    pass
gate-sims selftest       pass
check_clock_tree         pass    insertion 3.453 ns from the pad (limit 3.5), skew
                                 0.445 ns (0.6); latest ``u_pixel.host_list_pipe[1]``
check_clock_ir           pass    14.36 mV (1.20%) at ``clkbuf_2_3_0_pad_clk_in``
check_tm2_spacing        pass    smallest spacing 5.00 um beside wide lines
check_utilization        pass    51.85% (limit 52%)
check_signal_layers      pass    62,522 nets on Metal1 to Metal5
check_pad_straps         pass    10 supply pads
layout selftest          pass    all six checks fail on their bad inputs
pinout, pinout-bad       pass    73 pads (north 9, east 35, south 15, west 14); four
                                 bad databases refused
IR maps, virus activity  built   section 3.3
=======================  ======  ======================================================

The routing check's top-layer items are again the 53 signal ports on their
bond pads in TopMetal2 (``beam_clk``, ``beam_sync``, ``beam_data[0]`` to
``beam_data[7]``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``drv_clk``,
``drv_sync``, ``drv_latch`` and ``drv_data[0]`` to ``drv_data[31]``), and
no routed wire is on TopMetal1 or TopMetal2 (``check_signal_layers``); the
``tool:`` row stays. The sign-off command is 1.6d, the version that the
row was last tried with.

The worst setup path at the slow corner (``func``, sign-off extraction),
shortened; it is the path of run m3-03, 58 ps better:

.. code-block:: text

   Startpoint: u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_
   Endpoint: u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_
      3.7088 ^ u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_/CLK (launch)
      4.2880 v u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_/Q
     12.8075 v u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_/D
     13.3815 ^ u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_/CLK (capture)
     12.9394   data required time
      0.1319   slack (MET)

3.3 IR maps
-----------

The maps show the drop of VDD and the rise of VSS at the virus power, and
the drop of both together at each clock cell, each from none (blue) to its
largest value (red) on the scale at its right: 7.70 mV, 6.66 mV and
14.36 mV. The grid is that of run m3-03, and the maps match its own.

.. image:: m3-04_ir_vdd.png
.. image:: m3-04_ir_vss.png
.. image:: m3-04_ir_clock.png

3.4 Figures against run m3-03
-----------------------------

==========================================  ===============  ===============
Figure (sign-off extraction)                Run m3-03        Run m3-04
==========================================  ===============  ===============
setup, slow corner, ``func``                +0.074 ns        +0.132 ns
hold, fast corner, ``func``                 +0.075 ns        +0.063 ns
hold, fast corner, ``shift``                +0.082 ns        +0.095 ns
clk insertion from the pad, slow            3.568 ns         3.453 ns
register skew, slow                         0.568 ns         0.445 ns
pins over slew or capacitance limits        2                0
clock-pin slew, typical                     71.1 ps          71.7 ps
port skew, ``shift``                        1.194 ns         1.134 ns
VDD drop                                    7.70 mV, 0.64%   7.69 mV, 0.64%
VSS rise                                    6.67 mV, 0.56%   6.66 mV, 0.56%
worst clock cell, both rails                14.36 mV, 1.20%  14.36 mV, 1.20%
power, virus workload                       489.24 mW        489.21 mW
utilization                                 51.85%           51.85%
==========================================  ===============  ===============

4. Open and next
================

The sign-off command's verdict is ``SIGNOFF OPEN`` with the routing
check's top-layer rule alone open, a ``tool:`` row whose items are exactly
the 53 signal bond pads on TopMetal2 and no routed wire; every own check
passed on the same build. The release run (``--release``) was not made on
this build: run beside ``make signoff`` it ran the machine out of memory
(section 3.2), and it needs a session of its own of about 2.7 hours. The
stricter antenna probe (section 1.3) was stopped with the first sign-off
and was not run to the end on this run's GDS. The insertion has 47 ps to
spare: the latest registers (``u_pixel.host_list_pipe`` and
``host_gain_pipe``) hang below the trunk of the register tree, whose
balance buffers cannot go without bringing the earliest register earlier;
a buffer hung on a branch root is kept (section 3.1). The hand-off SPEF of
each corner is the nominal extraction, not scaled as sign-off's is; the
next change to ``handoff.tcl`` writes it with the corner's scale.
