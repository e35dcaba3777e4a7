.. ==========================================================================
.. m3-03.rst -- widened top straps and the tree fixes, to sign-off
.. ==========================================================================

=============================================================
Run m3-03: widened top straps and the tree fixes, to sign-off
=============================================================

The flow was run from the grid stage to the GDS with the tree fixes of run
m3-02 (commit cb54550) and the grid of commit 5ef8a46, and the final and
stream stages of commits 6a816a8, 959fcb4 and c027a75, which were committed
before those stages started; no stage script changed after its stage had
run. Placement, the tree, global and detailed routing came out as in run
m3-02, figure for figure, since the widened straps touch only TopMetal1 and
TopMetal2.

1. Measurements before the run
==============================

1.1 Drop at the clock cells
---------------------------

The drop maps of run m3-01 are red over most of the core and blue only near
the west pads: the drop spreads over the whole grid from the five pads of
each net rather than sitting in a spot. The sign-off command's own IR script
of run m3-01 was run again on copies of that run's database whose TopMetal1
and TopMetal2 straps were widened about their centres (the instance powers,
sources and resistances unchanged):

==============================  ==========  ==========  ==================================
Straps (ring 10 um)             VDD drop    VSS rise    Worst clock cell, both rails
==============================  ==========  ==========  ==================================
2.2 um, run m3-01               15.39 mV    16.42 mV    31.81 mV, 2.65%
6 um                            10.95 mV    11.73 mV    22.68 mV, 1.89%
10 um                           9.03 mV     9.84 mV     18.80 mV, 1.57%
20 um                           7.26 mV     8.09 mV     15.19 mV, 1.27%
30 um                           6.34 mV     6.95 mV     13.13 mV, 1.09%
20 um, ring 25 um               6.19 mV     6.67 mV     12.70 mV, 1.06%
==============================  ==========  ==========  ==================================

These copies let the straps overlap the other net's shapes, which the
analysis of one net does not see, so they only bound what the straps can
give. pdngen's own straps drawn at 21 um (TopMetal1) and 17.4 um
(TopMetal2), with the ring at 18 um and again at 10 um, stopped the grid
stage with FLW-0062 (``pad_vss_0``: every strap piece to the ring is
blocked), since they reach the ring across the pad straps' way. The ring
was left at 10 um: it fills 30 of the 60 um between the core and the pads,
where the pad straps run.

1.2 Grid stage on the placed database
-------------------------------------

The grid stage of commit 5ef8a46 (straps widened after the pad straps, over
the core only, by ``strap_widen.tcl``) was run on run m3-01's database with
its grid taken off, and the IR script again on the result:

==============================  ==========  ==========  ==================================
Grid                            VDD drop    VSS rise    Worst clock cell, both rails
==============================  ==========  ==========  ==================================
widened to at most 20 um        7.97 mV     7.51 mV     15.33 mV, 1.28%
widened to at most 28 um        7.58 mV     7.00 mV     14.47 mV, 1.21%
==============================  ==========  ==========  ==================================

167 straps were widened and 2,781 TopVia2 arrays added. The worst clock
cells sit at the middle of the L, (1,440 to 1,840, 1,400), farthest from the
pads, and 88 of 2,863 clock cells were over 14.4 mV at 20 um. The clock
buffers drew 39.6 mW of the 225.8 mW of run m3-01, the leaves 20.0 mW; the
``buf_8`` leaves of run m3-02 lower that.

1.3 Top-metal rules
-------------------

The kit's deck rules for TopMetal1, TopMetal2 and their vias (a reduced copy
of the deck) found 50 TV2.a and 55 TV2.b markers on the stream of that grid
stage, all at the pad straps, and none once the final stage's split of the
pad arrays was applied to it. That split had also taken the new arrays for
pad arrays, compared every cut with every other and not finished in 8
minutes; it now leaves the core out and takes 13 s (commit 6a816a8). The
straps draw 51.7% of the die on TopMetal1 and 46.4% on TopMetal2, so fill in
every free place would have come near the kit's global maximum of 70%; a top
layer drawn over 35% now gets no fill (commit 959fcb4). The sign-off DRC
group, run with ``--only drc`` on that stream with the seal ring and fill,
found no density marker.

2. Fixes in this run
====================

============================  ===================================================================
Class                         Fix
============================  ===================================================================
clock tree (run m3-02)        buffer beside each clock mux, branch starts moved up the tree,
                              leaves as ``buf_8``, split leaves and balanced registers looked up
                              pin by pin (commit cb54550)
grid                          TopMetal1 and TopMetal2 straps widened over the core to at most
                              28 um, TopVia2 arrays where widened straps of a net meet (commit
                              5ef8a46; Brambling floorplan, section 6.1.1)
pad strap vias                only arrays outside the core split, each against the cuts near it
                              (commit 6a816a8)
top-metal fill                none on a top layer drawn over 35% of the die; ``gds_check``
                              holds both top layers to 25% to 70% (commit 959fcb4)
clock insertion check         counted from the pad cell's input (commit 9ff93a0)
============================  ===================================================================

3. Results
==========

3.1 Flow
--------

Detailed routing ended with no marker after its iterations (route.odb at
16:59, started 15:48, at 8 threads while other work ran beside it), and the
eco stage's reroute and two antenna rounds with no marker and no antenna
violation. The table gives the flow's own figures by stage.

=============================  ===============  ===============  ==========================================
Stage                          Setup, ns        Hold, ns         Note
=============================  ===============  ===============  ==========================================
global route, ``func``         +0.06            +0.03            251 balancing buffers; latest sink 4.445 ns
eco, before repair             +0.77            -0.02            on the extraction, both corners
eco, after repair              +0.75            +0.05            74 pins over slew or capacitance, the
                                                                 pads' 10 pF board load among them
eco_shift                      --               -0.11 to +0.10   292 hold buffers, 286 nets routed again
=============================  ===============  ===============  ==========================================

The final stage split 10 pad arrays into 450 single cuts. The stream stage
left both top layers without fill (TopMetal1 51.7%, TopMetal2 46.4% of the
die) and ``gds_check`` passed.

3.2 Sign-off
------------

Sign-off was run from the project's root on this run's database as two
runs side by side: ``signoff run signoff/brambling.toml --record --only``
every group but ``drc``, ``bench``, ``coverage`` and ``mutants`` (the
RTL-only checks, which CI runs), and ``--only drc`` with its own ``--out``.
The first ended ``SIGNOFF FAIL`` and wrote the figures of
``runs/signoff.csv``; its failures are the two electrical pins below and
pending rows that nothing fails under any more, which are removed. Its
``goals`` group stopped with an error on the frame-latency goal, which only
the bench, left out of this run, measures; the die-area goal passed.

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
lock, design    pass
size            pass    42,867 of the 86,000 cells planned
structure       pass
crossings       pass
antenna         pass
placement       pass
parasitics      pass
electrical      open    2 slew pins, both SRAM inputs: ``u_lst1.u_macro/A_DIN[42]`` 0.635
                        ns and ``u_fb1.u_macro/A_ADDR[7]`` 0.622 ns against 0.5952 ns
                        (slow); capacitance passes
equiv           pass
slack           pass    setup +0.074 ns (slow, ``func``); hold +0.075 ns worst (fast,
                        ``func``), shift hold +0.082 ns (fast)
corners         pass
constrained     pass
exceptions      pass
clocks          pass    clock-pin slew 71 ps (typical); port skew 1.194 ns in shift
sdc             pass
grid            pass
macros          pass
routing         open    no short; top-layer rule on the 53 signal bond pads (tool row)
rtl             pass
gatesim         pass    18 of 18 runs
power           pass    489.2 mW with the SRAM addition, 220.0 mW without the pads,
                        clock 34.0 mW
ir              pass    VDD 7.70 mV (0.64%), VSS 6.67 mV (0.56%) against 1.6%
lvs             pass    26 of 26 items
goals           error   frame latency not measured without the bench; die area passes
drc             pass    no marker outside the black boxes (run of its own, 7,750 s);
                        1,047 Pad.fR markers inside them, not counted
==============  ======  ==================================================================

The ``--only drc`` run on this run's GDS ended ``SIGNOFF PARTIAL`` with the
drc group passed: no marker outside the black boxes; its 1,047 Pad.fR
markers lie inside them, where a bond pad meets its I/O cell, and are not
counted. The same deck on run m3-01's routed layout with this grid and fill
(section 1.3) had found the same.

The own checks ran on the same database and sign-off outputs.

=======================  ======  ======================================================
Check                    Result  Figure
=======================  ======  ======================================================
scan flush               pass    8 chains, gate netlist
reset-x, gate and RTL    pass
gate-sims selftest       pass
check_clock_tree         fail    insertion 3.568 ns from the pad (limit 3.5), skew
                                 0.568 ns (0.6)
check_clock_ir           pass    14.36 mV (1.20%) at ``clkbuf_2_3_0_pad_clk_in``
check_tm2_spacing        pass    smallest spacing 5.00 um beside wide lines
check_utilization        pass    51.85% (limit 52%)
check_signal_layers      pass    62,526 nets on Metal1 to Metal5
check_pad_straps         pass    10 supply pads
layout selftest          pass    all six checks fail on their bad inputs
pinout, pinout-bad       pass    73 pads; four bad databases refused
=======================  ======  ======================================================

The routing check's top-layer items are again the 53 signal ports on their
bond pads in TopMetal2 (``beam_clk``, ``beam_sync``, ``beam_data[0]`` to
``beam_data[7]``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``drv_clk``,
``drv_sync``, ``drv_latch`` and ``drv_data[0]`` to ``drv_data[31]``), and
no routed wire is on TopMetal1 or TopMetal2; the ``tool:`` row stays.

The worst setup path at the slow corner (``func``, sign-off extraction),
shortened:

.. code-block:: text

   Startpoint: u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_
   Endpoint: u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_
      3.8263 ^ u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_/CLK (launch)
      4.4058 v u_core.u_pixel.u_lanes.u_queue.read_ptr[0]$_DFF_PN0_/Q
     12.8577 v u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_/D
     13.3740 ^ u_core.u_pixel.u_gain.take_temperature[0]$_DFF_PN0_/CLK (capture)
     12.9312   data required time
      0.0736   slack (MET)

3.3 Clock insertion
-------------------

The latest sink is ``u_core.u_fb0.rdata[9]``, behind the read-data clock
gate of ``u_fb0`` that the tree stage moved up to a level-2 net. On the
sign-off extraction (slow corner) that net drives 0.623 pF and the gate,
which stayed beside its branch root, takes 0.624 ns:

.. code-block:: text

     0.172  11.951 ^ clkbuf_1_0_0_pad_clk_in/X (sg13g2_buf_16)
     0.623  12.170 ^ clkbuf_2_0_0_pad_clk_in/X (sg13g2_buf_16)   8 loads
     0.017  12.794 ^ u_core.u_fb0.u_rdata_gate/GCLK (sg13g2_slgcp_1)
     0.130  12.961 ^ clkbuf_0_u_core.u_fb0.rdata_clk/X (sg13g2_buf_16)
     ...
            13.607 ^ u_core.u_fb0.rdata[9]$_DFF_P_/CLK

The move chose the net by arrival only, not by distance, so the gate's new
wire runs from the level-2 buffer to the branch root and slows the net's
other loads too; the balancing then delayed the rest of the tree towards
it. The next attempt keeps a moved gate within reach of its new net (or
moves the gate to it, with a buffer at the branch root), and takes back
the balancing buffers in front of late gated branches by an ECO on the
routed database.

3.4 IR maps
-----------

The maps show the drop of VDD and the rise of VSS at the virus power, and
the drop of both together at each clock cell, each from none (blue) to its
largest value (red) on the scale at its right: 7.70 mV, 6.67 mV and
14.36 mV. Against run m3-01 (15.39, 16.42 and 31.81 mV on the same
scales' terms) the drop is about halved everywhere, and the worst clock
cells still sit in the middle of the L, farthest from the pads.

.. image:: m3-03_ir_vdd.png
.. image:: m3-03_ir_vss.png
.. image:: m3-03_ir_clock.png

==========================================  ===============  ===============
Figure                                      Run m3-01        Run m3-03
==========================================  ===============  ===============
VDD drop                                    15.39 mV, 1.28%  7.70 mV, 0.64%
VSS rise                                    16.42 mV, 1.37%  6.67 mV, 0.56%
worst clock cell, both rails                31.81 mV, 2.65%  14.36 mV, 1.20%
clock cells over 14.4 mV                    2,798 of 2,867   0 of 3,227
core power, pads left out                   225.8 mW         220.0 mW
setup, slow corner                          +0.206 ns        +0.074 ns
hold, worst mode and corner                 -0.111 ns        +0.075 ns
clock insertion from the pad                3.245 ns         3.568 ns
register skew                               0.576 ns         0.568 ns
utilization                                 52.50%           51.85%
==========================================  ===============  ===============

The clock insertion of run m3-01 is given as ``check_clock_tree`` now counts
it, from the pad cell's input (3.528 ns with the board driver's delay).

4. Open and next
================

Two SRAM input pins are 0.03 to 0.04 ns over their slew limit: each is
driven by one ``buf_8`` over 400 to 480 um, which the repair on the
extraction did not split; the next ECO round repairs them with the SRAM
pins' limit from the constraints. The clock insertion needs the moved
gates kept near their new nets (section 3.3). Setup kept +0.074 ns of its
+0.206 ns at the slow corner. The drop at the clock cells passes with
0.04 mV to spare, so a larger tree or more clock power would break it: the
straps cannot grow further without slits, and the ring is fixed by the pad
ring's gap. The full ``make signoff`` from a clean checkout, with the bench
in the same run, is the next sign-off run.
