.. ==========================================================================
.. power.rst -- power virus, activity and SRAM access power
.. ==========================================================================

==========================
Brambling power
==========================

The power and IR-drop figures of Brambling are taken from the power virus,
the testbench run ``workload``, simulated on the routed netlist over a window
of one walk. The virus keeps the lanes, the gain stage and the scheduler busy,
streams beam frames back to back and toggles the driver link at the cap.
Because several SRAMs are accessed less often than in every cycle, the
power configuration adds the access power of their missed cycles.

1. Power virus
==============

1.1 Stimulus
------------

The settings of the run are listed below. It sets ``CTRL.RX_EN`` after the
table loads and sends beam frames until two periods of the driver link have
been checked.

==========================  =================================================================
Item                        Setting
==========================  =================================================================
list table                  ``virus``, one group of four entries for every four emitters,
                            1,536 words, each word reading four different banks
gain table                  gain 65,535 for the emitters of even link words, 32 for the
                            odd words, coefficient 0
``CAP``                     ``W`` = 48, the reset value
beam link                   frames back to back at 50 MHz (``beam_clk`` 20.002 ns), random
                            pixels of 130 to 255
``clk``                     10 ns, table loads included (``+load_clk_ns=10``)
``spi_sclk``                100 ns, register reads only, outside the window
==========================  =================================================================

With these tables every walk takes 1,540 list reads and no conflict stall,
each emitter of an even word gets a duty near 1,023 and each emitter of an
odd word a duty of 1. Every window of every frame therefore holds exactly 48
rises and 48 falls, and the driver words alternate between nearly all ones
and nearly all zeros. The testbench fails the run if a walk places an emitter
dark or leaves a window below the cap.

1.2 Window
----------

The power is taken over the window of walk 5, from shortly before the last
pixel of beam frame 5 until shortly after its frame-ready. The window edges
are placed as follows.

* The start is 10 cycles before the last pixel. The receiver completes its
  frame-buffer words in pairs every 32 cycles and writes each within 12
  cycles, so no write falls near this point.
* The end is the first point after frame-ready that closes a whole number of
  48-cycle slots and lies between two such writes.

Whole slots make playback's event reads in the window a fixed figure, and the
quiet edges leave no doubt about which receiver writes fall inside. Walk 5 is
used because playback switches frames about 3,000 cycles after the last
pixels of walks 3 and 6, and one frame must play through the whole
measurement. The window of the run is given in the table below.

========================================  ==========================
Figure                                    Value
========================================  ==========================
last pixel of frame 5 (``TIME``)          249,374
window start (``TIME``)                   249,364
frame-ready of walk 5 (``TIME``)          251,046
window end (``TIME``)                     251,092
window length                             1,728 cycles, 17.28 us
``virus_from_ns``                         15,775,621
``virus_to_ns``                           15,792,901
========================================  ==========================

The run prints the window as the figures ``virus_from_ns`` and
``virus_to_ns``, each half a clock period after the edge that starts the
first or ends the last cycle of the window. The power check reads the window
from these figures, so the simulated power and the counts of section 2
cover the same 1,728 cycles.

1.3 Counting
------------

The run reads the sixteen activity registers (Brambling interface,
section 9) in one SPI burst between the previous frame-ready and the window,
and in a second burst after the window. The two bursts are a whole number of
slots apart, and the frame-buffer registers are read between receiver writes.
From the difference the run takes off the receiver writes that the beam link
completed outside the window, word by word, and playback's reads of the
slots outside the window, at 12 words a slot for each event list. It fails
when a burst overlaps the window or another walk, when a frame switch falls
between the bursts, or when playback's reads over the bursts' span differ
from 12 words a slot.

2. Activity
===========

The figures of this section come from the run bench workload on RTL, which is
the ``test=workload`` run of ``signoff run signoff/brambling.toml --only
bench``. Outside the window, that run took off 933 receiver writes and 310
slots of playback reads.

2.1 Units
---------

The activity of the units over the window is listed below.

==================================  ============  ======================================
Unit                                Count         Note
==================================  ============  ======================================
lanes, ``BUSY_LANES``               1,662         96.2% of the window
gain stage, ``BUSY_GAIN``           1,536         one duty for every emitter
scheduler, ``BUSY_SCHEDULER``       1,536         one fall event for every emitter
playback, ``BUSY_PLAYBACK``         864           24 event words a slot, 36 slots
``drv_data``                        32.0          bits toggling a cycle, of 32
==================================  ============  ======================================

The lanes read nothing in 192 cycles of the window: the 108 receiver write
cycles, one in 16, and 84 cycles before the first and after the last list
read.

2.2 Memories
------------

The access count of each SRAM over the window is listed below. An access is
a cycle in which the macro is enabled for a read or a write.

===========  =======  =========================================  ==========  ==========
Instance     Type     Use in the window                          Accesses    Missed
===========  =======  =========================================  ==========  ==========
``u_fb0``    512x64   1,536 lane reads, 29 receiver writes       1,565       163
``u_fb1``    512x64   1,536 lane reads, 29 receiver writes       1,565       163
``u_fb2``    512x64   1,536 lane reads, 25 receiver writes       1,561       167
``u_fb3``    512x64   1,536 lane reads, 25 receiver writes       1,561       167
``u_lst0``   1024x64  list reads                                 1,024       704
``u_lst1``   1024x64  list reads                                 516         1,212
``u_lst2``   1024x64  not read by a table of 1,536 words         0           1,728
``u_gain``   1024x64  one read for two emitters                  768         960
``u_evr0``   1024x64  rise events written by walk 5              1,536       192
``u_evf0``   1024x64  fall events written by walk 5              1,536       192
``u_evr1``   1024x64  rise events read by playback               432         1,296
``u_evf1``   1024x64  fall events read by playback               432         1,296
===========  =======  =========================================  ==========  ==========

3. SRAM access power
====================

3.1 Access energies
-------------------

The Liberty views of the SRAMs give the internal power of ``A_CLK`` for each
state of ``A_MEN``, ``A_WEN`` and ``A_REN``. The figures at the typical corner
(1.20 V, 25 C), the corner of the power check, are listed below in pJ a
rising edge.

==========================================  ========  =========  ============================
Macro                                       Read      Write      Disabled
==========================================  ========  =========  ============================
``RM_IHPSG13_1P_1024x64_c2_bm_bist``        91.83     110.92     0, or 0.50 with ``A_WEN`` high
``RM_IHPSG13_1P_512x64_c2_bm_bist``         68.90     80.02      0, or 0.55 with ``A_WEN`` high
==========================================  ========  =========  ============================

A disabled cycle costs almost nothing, so the simulated power of a macro
that the function leaves idle is far below that of a macro accessed in every
cycle. The larger of the read and write energies is taken as the access
energy ``E``.

3.2 Addition
------------

For each macro type, the access power of the missed cycles of its least
accessed instance is added to every instance of that type.

::

    P_added = E x (N - A_min) / (N x 10 ns)

Here ``N`` is 1,728, the cycles of the window, and ``A_min`` is the smallest
access count of the type in section 2.2. The additions are given below.

===========  ======================  =======  ========  ========  =========  ===========
Type         Least accessed          A_min    Missed    E (pJ)    Each (mW)  All (mW)
===========  ======================  =======  ========  ========  =========  ===========
1024x64      ``u_lst2``              0        1,728     110.92    11.092     88.74 (8)
512x64       ``u_fb2``, ``u_fb3``    1,561    167       80.02     0.773      3.09 (4)
total                                                                        91.83
===========  ======================  =======  ========  ========  =========  ===========

The addition is conservative. The power configuration takes one value for
each macro type, and the value of the least accessed instance is used for
all. For the 1024x64 type the simulated accesses of the other seven
instances, about 36.6 mW at the energies above, then come on top of a full
access in every cycle.

4. Power configuration
======================

The power check uses the settings below.

=========================  ============================================================
Setting                    Value
=========================  ============================================================
workload                   ``test=workload +load_clk_ns=10``
window                     ``virus_from_ns`` to ``virus_to_ns``
mode                       ``func``
corner                     ``typ_1p20V_25C``
added macro power          11.092 mW each 1024x64, 0.773 mW each 512x64
=========================  ============================================================

The core nets ``VDD`` and ``VSS`` have no block pins. The IR check therefore
feeds each of them at one source for each of its five pads, on the pad's
strap over the pad's own pin: TopMetal2 over the ``vdd`` pin of a VDD pad,
and over the ``vss`` rail of a VSS pad on the west and east sides,
TopMetal1 over it on the south and north. The points are those of the
power-grid stage's report of the pad straps (``pad_connections.rpt``), as
listed below; the straps widened over the core (Brambling floorplan,
section 6.1.1) leave the pad straps as they were.

======  ============  ===========  ==================
Net     Pad           Layer        Point (um)
======  ============  ===========  ==================
VDD     ``vdd_0``     TopMetal2    289.00, 824.50
VDD     ``vdd_1``     TopMetal2    289.00, 1882.56
VDD     ``vdd_2``     TopMetal2    2421.50, 3619.00
VDD     ``vdd_3``     TopMetal2    533.50, 289.00
VDD     ``vdd_4``     TopMetal2    2821.00, 1840.50
VSS     ``vss_0``     TopMetal2    309.00, 393.78
VSS     ``vss_1``     TopMetal2    309.00, 1428.96
VSS     ``vss_2``     TopMetal1    2658.10, 3599.00
VSS     ``vss_3``     TopMetal1    1028.15, 309.00
VSS     ``vss_4``     TopMetal2    2801.00, 1926.48
======  ============  ===========  ==================

5. Results
==========

The power and IR figures that are handed off carry the addition of
section 3.2, 91.83 mW in all, and are stated with it. The figures below are
those of the sign-off command on the routed design of run m3-04, at the
typical corner over the virus window (17,280 ns), with the figures of runs
m3-01 (2.2 um top straps, ``buf_16`` clock leaves) and m3-03 (widened
straps, before the clock trim of run m3-04) beside them. The grid is that
of run m3-03 in both later runs. The power
figures are summed from the power check's table of instances, with the
addition.

========================================  ==================  ==================  ==================
Figure                                    Run m3-01           Run m3-03           Run m3-04
========================================  ==================  ==================  ==================
total power                               495.07 mW           489.24 mW           489.21 mW
macro power, addition included            139.65 mW           139.65 mW           139.65 mW
pad power                                 269.24 mW           269.24 mW           269.24 mW
core power, pads left out                 225.84 mW           220.01 mW           219.97 mW
clock power                               (not recorded)      33.97 mW            33.93 mW
addition included                         91.83 mW            91.83 mW            91.83 mW
IR drop, ``VDD``                          15.4 mV, 1.28%      7.70 mV, 0.64%      7.69 mV, 0.64%
IR rise, ``VSS``                          16.4 mV, 1.37%      6.67 mV, 0.56%      6.66 mV, 0.56%
drop at the clock cells, both rails       31.8 mV, 2.65%      14.36 mV, 1.20%     14.36 mV, 1.20%
========================================  ==================  ==================  ==================

Both rails are analysed from the five supply pads of each net, on the straps
over the pads' own pins (Brambling floorplan, section 6.1). The drop at the
clock cells adds the VDD drop and the VSS rise at each cell, so it reaches
about twice each rail's figure; the own check's limit is 1.2% (14.4 mV).
In run m3-03 no clock-tree cell of the 3,227 is over it, with 0.04 mV to
spare at ``clkbuf_2_3_0_pad_clk_in``, in the middle of the L. The widened
top straps (Brambling floorplan, section 6.1.1) halved the drop. The maps
of both rails and of the clock cells are in the records of runs m3-01 and
m3-03.

Release 1.1 adds the frame CRC as an ECO (Brambling specification,
section 4). On its record, run m5-12 (the layout of run m5-11), the
command gave 489.81 mW in all, 220.57 mW without the pads and 34.11 mW of
clock power, a drop of 7.45 mV (0.62%) on ``VDD`` and a rise of 6.67 mV
(0.56%) on ``VSS``. The worst clock cell reads 13.76 mV, at
``clkbuf_3_1_0_pad_clk_in_regs``. Run m5-10,
the same layout without the via stacks of the ``crc_grid`` stage, read
14.40 mV at ``clkbuf_2_3_0_pad_clk_in``, over the limit, and 7.72 mV on
``VDD``, whose worst point was that buffer's rail.
