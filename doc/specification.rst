.. ==========================================================================
.. specification.rst -- architecture, clocking and budgets of brambling
.. ==========================================================================

=======================
Brambling specification
=======================

.. |E| replace:: 2,048
.. |W| replace:: 64
.. |2W| replace:: 128
.. |G| replace:: 512
.. |2E| replace:: 4,096
.. |PERIOD| replace:: 65,536

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
IHP SG13G2 chip. A ring of 73 pads surrounds an L-shaped core with twelve
single-port SRAMs and about 32,000 standard cells, clocked at 100 MHz. Beam
images from the lamp ECU are turned into a 10-bit duty for each emitter
through per-emitter footprint lists and gains. A scheduler then places the PWM
edges of all emitters under a cap on the edges in each phase window, and
playback streams the emitter states to the LED driver ICs at 32 bits a cycle.

What is seen at the ports and registers is defined in Brambling interface.
The outline, pad ring, macro placement and power grid are given in Brambling
floorplan.

1. Design
=========

1.1 Sizing
----------

The number of emitters ``E`` is the parameter ``EMITTERS`` in
``rtl/brambling_pkg.sv``. It is planned at |E| and is fixed after the first
synthesis, within the accepted range of 1,536 to 2,048 in steps of 32.
Playback holds most of the cells and scales with ``E``, so ``E`` is the means
of meeting the area target. The quantities that follow from ``E`` are listed
below, and the rest of this document gives figures for ``E`` = |E|.

=============================  =================  ===========================
Quantity                       Formula            Value
=============================  =================  ===========================
Emitters                       ``E``              |E|
Driver-link words in a slot    ``W = E/32``       |W|
Emitter groups                 ``G = E/4``        |G|
Cap range                      ``W`` to ``2W``    |W| to |2W|
PWM period                     ``1,024 W``        |PERIOD| cycles (1.53 kHz)
Playback state flops           ``2E``             |2E|
Gain table words               ``E/2``            1,024
Mean list length per emitter   ``12,288/E``       6 entries
=============================  =================  ===========================

1.2 Units
---------

The top module ``brambling`` holds the pad cells, the clock multiplexers for
test and the forwarding of ``clk`` to ``drv_clk``. Its core ``u_core``
(``brambling_core``) holds the pixel path ``u_pixel``, the edge path
``u_edge``, the SPI slave ``u_spi``, the register file ``u_regs``, the reset
controller ``u_resets`` and the twelve SRAM wrappers. The units and their
estimated sizes are listed in the table below.

=============  ===========  ==========  ==================================================  ======
Unit           Parent       Clock       Function                                             Cells
=============  ===========  ==========  ==================================================  ======
``beam_rx``    ``u_pixel``  beam_clk    pad capture, frame sync, pixel count, word             900
                                        packing, write side of ``beam_fifo``
``fb_ctrl``    ``u_pixel``  clk         read side of ``beam_fifo``, frame-buffer writes,       500
                                        half select, frame-complete pulse
``lanes``      ``u_pixel``  clk         list reader, four lanes, bank crossbar with          3,000
                                        conflict stalls, result queue
``gain``       ``u_pixel``  clk         gain-table reads, zone snapshot, pipelined           2,500
                                        multiply, saturation to a 10-bit duty
``scheduler``  ``u_edge``   clk         placement loop, event writes, per-window counts,     3,000
                                        ready flags
``playback``   ``u_edge``   clk         event scan, next-state and output registers,        20,000
                                        driver-link stream, frame switch
``spi_slave``  ``u_core``   spi_sclk    mode-0 shift register, command decode,                 500
                                        request and read-data handshake
``regs``       ``u_core``   clk         register map, table port, counters, ``TIME``         1,000
wrappers       ``u_core``   all         SRAM wrappers, ``reset_ctrl``, clock gates,            600
                                        clock multiplexers, synchronizers
=============  ===========  ==========  ==================================================  ======

The cell counts are estimates made before synthesis and add up to 32,000.
They are replaced by the synthesized figures once the RTL is complete.

1.3 Pipeline
------------

The data flow runs from the beam pads on the west edge to the driver pads on
the east edge. Its stages are the following.

1. ``beam_rx`` samples the beam link at the pads, counts pixels and packs the
   even and odd pixels of each run of 16 into two 64-bit words. The words
   cross to ``clk`` through ``beam_fifo``, a Gray-pointer FIFO of eight words
   that carry first and last flags with the data.
2. ``fb_ctrl`` writes each word into its frame-buffer bank (Brambling
   interface, section 2.2). After the last word of a frame it swaps the frame
   halves and starts a walk.
3. ``lanes`` reads one list word a cycle. Each of the four entries is routed
   to the bank that holds its pixel, reads of one word are merged, and the
   remaining conflicts stall the four lanes together. The layout rule makes
   the four lists of a group equal in length, so the lanes stay in lock step
   and the four sums of a group close in the same cycle. They enter a queue of
   eight results that releases one emitter a cycle in order.
4. ``gain`` reads one gain word for each pair of emitters, applies the aging gain
   and the thermal factor of the zone temperatures sampled at the start of the
   walk, and saturates the result to the 10-bit duty ``D``.
5. ``scheduler`` places one emitter a cycle. A stage ahead of the loop
   computes the rise slot, the preferred window, the window offset of the fall
   and the fall slot. The loop picks the first free window, updates the rise
   and fall counts in the same cycle and writes one rise and one fall event
   into the event frame that is not playing.
6. ``playback`` works one slot ahead. During slot ``s`` it scans the event
   lists of the window that holds slot ``s+1``, in the frame that will play
   that slot, and applies the events to the next-state register. At the slot
   boundary the next-state register is copied to the output register, which
   is sent as ``W`` words of 32 bits.

The rate of each stage is given in the table below.

========================  ==================================  ==============================
Stage                     Rate                                At full rate
========================  ==================================  ==============================
Beam link                 one pixel a ``beam_clk`` edge       one frame in 16,384 cycles
Frame-buffer writes       one word in 16 cycles               1,024 words a frame
List walk                 one list word a cycle               ``E`` to 3,776 cycles a walk
Queue, gain, scheduler    one emitter a cycle                 ``E`` cycles a walk
Playback scan             two events of each kind a cycle     ``2W`` events in ``W`` cycles
Driver link               one 32-bit word a cycle             ``W`` cycles a slot
========================  ==================================  ==============================

A walk ends at most 4,065 cycles after the last pixel of its frame (section
3.1), which is under a quarter of the 16,384-cycle frame interval. A walk is
therefore over before the next frame is complete, and the receiver does not
write the half that the lanes read. Playback reads at most four events a cycle
and a window holds at most ``2W`` events of each kind, so a full window is
scanned within one slot. This sets the upper end of the cap range. The lower
end makes room for the falls. Each of the ``E`` emitters writes one fall
event, and 32 windows of ``W`` falls hold all of them.

A frame plays at least one whole period before playback changes to the other
frame (Brambling interface, section 6.2), so the display takes at most one new
frame a period. At full link rate four frames arrive in each period, and each
walk rewrites the frame that is not playing. A walk keeps that frame not ready
for at most about 4,050 cycles, which is less than two windows of 2,048 cycles.
At most two decisions in a row can find it not ready, and the change happens
no later than two windows after the period of the playing frame has ended.

1.4 Memories
------------

All memories are single-port macros from the kit, on ``clk``, behind the
wrappers ``sram_1024x64`` and ``sram_512x64``. Their roles are given in the
table below. The instance names are fixed because the floorplan scripts find
the macros by name.

=================  =======  ========================  ================  =====================================
Instance           Size     Content                   Written by        Read by
=================  =======  ========================  ================  =====================================
``u_fb0..3``       512x64   frame-buffer banks        ``fb_ctrl``       ``lanes``, in each walk cycle
``u_lst0..2``      1024x64  footprint lists           SPI               ``lanes``, one of three a cycle
``u_gain``         1024x64  gain table                SPI               ``gain``, once per two emitters
``u_evr0``         1024x64  frame A rise events       ``scheduler``     ``playback``
``u_evf0``         1024x64  frame A fall events       ``scheduler``     ``playback``
``u_evr1``         1024x64  frame B rise events       ``scheduler``     ``playback``
``u_evf1``         1024x64  frame B fall events       ``scheduler``     ``playback``
=================  =======  ========================  ================  =====================================

Each size follows from the function. Two frames of 128 x 64 pixels of 8 bits
are 131,072 bits, which is four banks of 512 words of 64 bits. The three list
memories hold 12,288 entries of 16 bits. The gain table holds two emitters a
word, so 1,024 words serve up to 2,048 emitters. An event list holds 32
windows of ``2W`` events of 16 bits, which is 65,536 bits at ``E`` = |E| and
fills one 1024x64 macro.

The wrapper registers the macro output in 64 flops with no logic in between,
so read data is available two cycles after the request and holds until the
next read. The wrapper ties the BIST port off and ``A_DLY`` high, and its
``hold`` input keeps ``A_MEN`` low in scan shift. A host access to a list or
gain memory takes one cycle of that memory, during which the lanes or the gain
stage stall. The port multiplexers of the event memories are in ``edge_path``.
The scheduler writes the frame that is not playing through 16-bit lane masks,
and playback reads the playing frame.

The figures of the two macros are given in the table below. The sizes are
those of the LEF, the access times those of the slow-corner Liberty, and the
access energies those of the typical-corner Liberty.

======================================  ================  ========  =========  ==========  =============
Macro                                   Size (um)         Count     Access     Read        Write
======================================  ================  ========  =========  ==========  =============
``RM_IHPSG13_1P_1024x64_c2_bm_bist``    784.48 x 336.46   8         7.41 ns    91.83 pJ    110.92 pJ
``RM_IHPSG13_1P_512x64_c2_bm_bist``     784.48 x 191.34   4         6.56 ns    68.90 pJ    80.02 pJ
======================================  ================  ========  =========  ==========  =============

The twelve macros cover 8 x 0.2639 + 4 x 0.1501 = 2.712 mm2.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The chip has three source clocks, asynchronous to each other, and one
forwarded clock. They are listed in the table below.

============  ===================  ===================  ==========  =========  ==============================
Clock         Source               Period               Setup unc.  Hold unc.  Domain
============  ===================  ===================  ==========  =========  ==============================
``clk``       pad ``clk``          10 ns (40 ns shift)  0.3 ns      0.05 ns    core, all SRAMs, scan
``beam_clk``  pad ``beam_clk``     20 ns                0.6 ns      0.05 ns    ``beam_rx``, FIFO write side
``spi_sclk``  pad ``spi_sclk``     100 ns               3.0 ns      0.05 ns    ``spi_slave``
``drv_clk``   ``clk`` at the port  10 ns                0.3 ns      0.05 ns    driver ICs
============  ===================  ===================  ==========  =========  ==============================

The ``clk`` tree has an insertion delay of 3.5 ns from the pad, the pad
included, and a skew of at most 0.6 ns. The SRAM clock pins are sinks of the
register tree. The pad is on the south edge at the x of the inner corner of the
L, so the trunk reaches the three arms over about the same distance.
``drv_clk`` is taken from the tree at the latency of the driver-link flops.

Register banks that are written rarely, such as the writable registers, are
clocked through ``clock_gate``, which synthesis maps to ``sg13g2_slgcp_1``.
Its test enable is ``test_mode``. Playback changes its state in each cycle and
is not gated.

2.2 Clock-domain crossings
--------------------------

The signals that cross between the source clocks pass the structures in the
table below.

=========================  ======================  ==================================================
Signal                     Crossing                Structure
=========================  ======================  ==================================================
pixel words                beam_clk to clk         ``beam_fifo``, Gray pointers through two flops
``beam_sync`` restarts     beam_clk to clk         toggle through ``sync_2ff``, pulse in clk
``CTRL.RX_EN``             clk to beam_clk         ``sync_2ff``
receiver and core resets   clk to beam_clk         ``reset_sync`` on ``beam_rst_n``
SPI command and data       spi_sclk to clk         request toggle through ``sync_2ff``, held fields
SPI read data              clk to spi_sclk         acknowledge toggle through ``sync_2ff``, held data
``rst_n`` release          pad to clk, beam_clk    ``reset_sync`` in each domain
=========================  ======================  ==================================================

Paths through a crossing are constrained by a maximum delay that ignores clock
latency, and are not checked for hold. The frame switch and the frame-ready
flags are both in ``clk`` and need no crossing.

2.3 Resets
----------

The reset controller derives the unit resets in the table below. Each is
asserted asynchronously and released through ``reset_sync`` in its domain.

===============  ==========  ===========================================  ================================================
Reset            Domain      Asserted by                                  Clears
===============  ==========  ===========================================  ================================================
``core_rst_n``   clk         ``rst_n``                                    ``regs``, playback, playing frame, per-frame
                                                                          counts and ready flags, ``TIME``
``pipe_rst_n``   clk         ``rst_n``, ``CORE_RESET``                    ``lanes``, ``gain``, scheduler walk state
``fb_rst_n``     clk         ``rst_n``, ``CORE_RESET``, ``RX_RESET``      FIFO read side, ``fb_ctrl``
``beam_rst_n``   beam_clk    ``rst_n``, ``CORE_RESET``, ``RX_RESET``      ``beam_rx``, FIFO write side
===============  ==========  ===========================================  ================================================

The register bits reach ``beam_rst_n`` through its reset synchronizer, so the
FIFO read side is released first and the write side two to three ``beam_clk``
edges later. ``CORE_RESET`` leaves playback, the playing frame and its ready
flags alone, so the driver link keeps playing the current frame while the
pipeline restarts.

In the SPI slave, ``rst_n`` alone clears the request and acknowledge toggles,
the held command, address and data, and the read-data register. ``spi_cs_n``
high clears only the bit counter and the shift register. After ``rst_n`` the
slave ignores ``spi_sclk`` until a transfer starts with a cleared counter, so
the rest of a transfer cut by the reset cannot be taken as a command. The
``spi_cs_n`` clear is blocked in test mode, so the SPI flops shift like any
others. The lengths and effects of all resets at the ports are given in
Brambling interface, section 10.

2.4 Modes
---------

The chip has the functional mode and two test conditions, listed in the table
below.

=========  ===========  =========  ====================================  ===========================================
Mode       test_mode    scan_en    Clocks                                Conditions
=========  ===========  =========  ====================================  ===========================================
func       0            0          ``clk``, ``beam_clk``, ``spi_sclk``   SRAMs enabled, reset synchronizers active
capture    1            0          ``clk`` in all domains, 25 MHz        clock gates open, SRAMs disabled,
                                                                         unit resets follow ``rst_n``
shift      1            1          ``clk`` in all domains, 25 MHz        eight chains from ``beam_data[i]`` to
                                                                         ``drv_data[i]``
=========  ===========  =========  ====================================  ===========================================

Timing is signed off in the modes ``func`` and ``shift``. The shift
constraints set ``test_mode`` and leave ``scan_en`` free, so they time the
capture paths between the domains as well as the shift paths. The eight chains
are balanced and ordered by placement, with lockup latches where a chain
crosses between branches of the tree. With about 6,100 flops a chain holds
about 760 flops.

3. Budgets
==========

3.1 Frame latency
-----------------

A drive frame must be ready within 4,096 cycles of the last pixel of its beam
frame at the pad. The parts of that time are given in Brambling interface,
section 7.1, and are derived here.

At full rate a beam frame of 8,192 pixels takes 163.84 us, which is 16,384
core cycles, and the receiver writes one frame-buffer word in 16 cycles. The
next frame streams in while a walk runs, and the lanes issue no read in a write
cycle. A walk of ``N`` cycles without stalls therefore takes ``N + s`` cycles,
with ``s <= (N + s)/16 + 1``, that is ``s <= (N + 16)/15``, about
``N/15 + 1``.

The fixed parts are the 12 cycles from the last pixel to the last
frame-buffer write and the 24 cycles of the gain and scheduler pipeline. This
leaves 4,060 cycles for the walk with its stalls, so ``N`` may reach
``(15 x 4,060 - 16)/16 = 3,805``. The layout rule limits ``N`` to 3,776,
which leaves the margin shown in the table below.

============================================  ==========
Part                                          Cycles
============================================  ==========
last pixel to the last frame-buffer write     12
walk without receiver stalls (layout rule)    3,776
receiver write stalls, 3,776/15 + 1           253
gain and scheduler pipeline                   24
total                                         4,065
margin to 4,096                               31
============================================  ==========

The walk time is a property of the list table and is computed by the cycle
model of ``tools/list_layout.py``. Each list word takes its bank-read cycles,
and the last word of a group waits until the result queue has room for four
results. The queue releases one result a cycle, so no walk is shorter than
``E`` cycles, whatever the number of list words. A table of 128 groups of 21
words followed by 384 groups of one word fills the 3,072 words, but its
results leave the queue after about 2,688 + 1,536 = 4,224 cycles. The
generator rejects such a table. A table of 3,072 words in groups of six, which
does not wait on the queue, leaves 704 cycles for bank-conflict stalls that
the layout could not avoid.

The latency figure ends at frame-ready. The frame reaches the driver link at
the next switch decision that the minimum-period rule allows (section 1.3).

3.2 Timing at the slow corner
-----------------------------

Setup is checked at the slow corner and hold at the slow and fast corners, as
listed in the table below. The flop figures used in this section are those of
the scan flop ``sg13g2_sdfrbp_1`` at the slow corner, about 0.5 ns from clock
to output and 0.4 ns of setup.

=========  ================  ====================  =====================================
Corner     Conditions        Checks                Derate
=========  ================  ====================  =====================================
slow       1.08 V, 125 C     setup, hold           5% early and late, cells and nets
fast       1.32 V, -40 C     hold                  5% early and late, cells and nets
typical    1.20 V, 25 C      power, IR drop        none
=========  ================  ====================  =====================================

**Register paths and the scheduler loop.** A path between two flops in
``clk`` has the budget below. The scheduler loop cannot be pipelined, because
each placement depends on the counts left by the one before. It is held to 7 ns
of cell delay at synthesis, which leaves about 0.8 ns for the wires after
placement.

==========================================  ==========
Item                                        ns
==========================================  ==========
clock period                                10.00
setup uncertainty                           -0.30
skew                                        -0.60
clock to output, 0.50 x 1.05                -0.53
flop setup                                  -0.40
logic and wires, derated                    8.17
logic and wires before the derate, /1.05    7.78
==========================================  ==========

**SRAM reads.** The read data goes from the macro into the wrapper flops with
no logic, because little time is left after the access. The table below gives
the room for the wire to the flop and for the skew between the macro and the
flop.

==========================================  ==========  ==========
Item                                        1024x64     512x64
==========================================  ==========  ==========
clock period                                10.00       10.00
setup uncertainty                           -0.30       -0.30
access time x 1.05                          -7.78       -6.89
flop setup                                  -0.40       -0.40
room                                        1.52        2.41
==========================================  ==========  ==========

The macro inputs need up to about 1 ns of hold at the slow corner and about
0.6 ns at the fast corner. Hold delay is therefore planned on up to 141 inputs
of each macro, about 1,700 pins in all, and the paths into the macros must
leave about 1 ns of setup room for it. The area of these cells is counted in
section 3.3.

**Driver link.** ``drv_data``, ``drv_sync`` and ``drv_latch`` leave through
the same pad type (``sg13g2_IOPadOut30mA``) and into the same 10 pF as
``drv_clk``. The pad delay at the slow corner is 4.11 ns. The drivers take the
data on the next rising edge of ``drv_clk`` with a 4.5 ns setup budget, which
leaves the setup room below.

==========================================  ==========
Item                                        ns
==========================================  ==========
clock period                                10.00
setup uncertainty                           -0.30
output delay at the drivers                 -4.50
pad delays, 4.11 x (1.05 - 0.95)            -0.41
clock to output, 0.50 x 1.05                -0.53
room for the route to the pad and skew      4.26
==========================================  ==========

Hold is left to the difference between the clock-to-output delays of the two
pads, because the output budget allows the data to change at the clock edge.
The pad rises more slowly than it falls, and a late clock pad against an early
data pad leaves the shortfall in the table below.

==============================================  ==========  ==========
Item                                            slow (ns)   fast (ns)
==============================================  ==========  ==========
``drv_clk`` pad rise, late                      4.32        1.92
data pad fall, early                            -3.71       -1.38
hold uncertainty                                0.05        0.05
clock to output, early                          -0.36       -0.17
delay needed on each data output                0.30        0.42
==============================================  ==========  ==========

A delay of about 0.4 ns at the fast corner is planned on each of the 34 data
outputs. It is about 0.9 ns at the slow corner and leaves about 3.4 ns of the
setup room.

**Beam link.** The ECU drives ``beam_sync`` and ``beam_data`` between 1 ns
and 9 ns after the ``beam_clk`` edge at the pins. Setup has
20.00 - 0.60 - 9.00 = 10.40 ns, less 0.83 ns for the input pad, before the
insertion delay of the capture clock is counted. For hold, a data path of
delay ``d`` and a clock insertion ``L`` behind the ``beam_clk`` pad must meet
``1.0 + 0.95 d >= 1.05 L + 0.05`` after the pad delays cancel, that is
``d >= 1.1 L - 1.0``. With about 1.5 ns of insertion through the test clock
multiplexer and the tree, the nine beam inputs need about 0.7 ns of delay at
the slow corner. At the fast corner the insertion is shorter than 1 ns and no
delay is needed. The setup room covers the added delay many times over.

**SPI.** ``spi_mosi`` and ``spi_cs_n`` have 100 - 3 - 40 = 57 ns of setup
room. ``spi_miso`` is launched on the falling edge of ``spi_sclk`` and must be
valid 35 ns before the next rising edge, which leaves 50 - 3 - 35 = 12 ns.
The ``sg13g2_IOPadOut16mA`` pad takes 4.48 ns into 10 pF and the flop 0.53 ns,
both derated, so about 7 ns remain for the insertion of ``spi_sclk`` and the
routes.

A read also has a turnaround through the two crossings. At 10 MHz the dummy
byte gives 800 ns from the request to the first data bit. The request
crossing takes at most three ``clk`` cycles and the register or table read
about five more. About 720 ns thus remain for the acknowledge, which needs
two ``spi_sclk`` edges (200 ns) to cross and one more to load the read-data
register.

**Scan shift.** At 25 MHz the tester drives the scan inputs 5 ns to 20 ns
after the ``clk`` edge and samples the outputs 10 ns before the next one. An
input has 40 - 0.3 - 20 = 19.7 ns to reach the first flop of its chain. An
output has 40 - 0.3 - 10 = 29.7 ns, of which the clock insertion (3.68 ns
derated), the flop (0.53 ns) and the output pad (4.32 ns) take about 8.5 ns.
The 5 ns minimum input delay exceeds the derated insertion by about 1.3 ns,
so the shift inputs need no hold delay. The capture paths between domains
meet setup easily at 40 ns and get their hold repair after the clock tree is
built.

3.3 Area and outline
--------------------

The outline is fixed at RTL freeze by the 52% rule. The standard-cell area is
52% of the core area that is left after the SRAMs, their halos and channels,
and the notch. The cell area is estimated in the table below. The estimate is
replaced by the synthesized figure after the first synthesis.

==============================================  ==========  ============  ===============
Item                                            Count       Each (um2)    Area (mm2)
==============================================  ==========  ============  ===============
scan flops (``sg13g2_sdfrbp_1``)                6,100       68.95         0.421
other cells                                     26,000      11            0.286
subtotal                                                                  0.707
clock tree, repair and hold buffers             15 to 20%                 0.106 to 0.141
total                                                                     about 0.83
==============================================  ==========  ============  ===============

Playback holds |2E| of the flops. The hold cells at the SRAM inputs
(section 3.2) take about 1,700 x 16.3 um2, or 0.03 mm2, which is within the
allowance. The flop count is the least certain term. Each further 1,000 flops
add about 0.08 mm2 of cells and 0.16 mm2 of free area.

The outline follows from the cell area in the steps below.

==============================================  ===================
Step                                            Value
==============================================  ===================
free area, 0.83/0.52                            1.60 mm2
SRAM area (section 1.4)                         2.71 mm2
halos and channels                              0.3 to 0.5 mm2
L-shaped core                                   4.6 to 4.8 mm2
bounding box, 4/3 of the L                      6.1 to 6.4 mm2
bounding box side                               about 2.5 mm
die side, with pads, seal ring and gap          about 3.25 mm
==============================================  ===================

The halo and channel widths, and the placement of the macros in the L, are
derived in Brambling floorplan. Along a die side of 3.25 mm, less two corner
cells of 180 um, there is room for 36 pads of 80 um, so 144 in all. The 73
pads take half of that, and the die size is set by the core and not by the
pads.

3.4 IR drop
-----------

The static IR drop on each rail may reach 2% of the supply at 1.25 times the
power of the power virus, and 1.5% at the clock buffers. Drop scales with
current, so the limits are held at the simulated power of the virus, as in the
table below. The remaining fifth of each limit is the margin for activity
beyond the virus. The chip is flat, so the whole limit belongs to this one
level.

==========================  ================  ================  =================================
Location                    At 1.25 x virus   At virus power    Checked by
==========================  ================  ================  =================================
all cells, per rail         2.0% (24.0 mV)    1.6% (19.2 mV)    sign-off IR check
clock buffers, per rail     1.5% (18.0 mV)    1.2% (14.4 mV)    project script on the IR map
==========================  ================  ================  =================================

The tighter limit at the clock buffers applies because a drop there slows the
buffers and appears as skew. Hot spots are cleared with added straps and vias,
and by spreading clock buffers, after which timing must still close.

3.5 Power virus
---------------

The power virus is the testbench run ``workload``. Its power sets the IR-drop
and supply figures that are handed off. It meets the four conditions in the
table below.

===================================  ===============================================================
Condition                            How the virus meets it
===================================  ===============================================================
each SRAM accessed in each cycle     frame-buffer banks read in each walk cycle, event frames
                                     written and played, missing cycles added as below
lanes and scheduler never idle       a list table of four-entry footprints, one group in four
                                     cycles, so one emitter a cycle leaves the queue
beam link at full rate               beam frames back to back at 50 MHz
driver link toggling at the cap      ``CAP`` = ``W`` and duties set through the gain table so that
                                     each window gets ``W`` rises and ``W`` falls, with driver words
                                     alternating between all ones and all zeros where the schedule
                                     allows
===================================  ===============================================================

The four entries of each list word read four different banks, so no conflict
stall occurs. The lanes read nothing only in the receiver write cycles, one in
16, which the full-rate beam link causes, and the scheduler loses the same
cycles. The power is measured over the window in which the lanes and the
scheduler are busy, from the start of a walk to its frame-ready, about
``E + E/15`` cycles. The run prints the busy cycles of each unit and the
access count of each memory from the activity registers (Brambling interface,
section 9).

The function reads the list, gain and played event memories less often than
each cycle, and the Liberty energy of an idle cycle is near zero. For each
macro type, the power configuration therefore adds to each instance the
power of the missed cycles of its least accessed instance, as follows.

::

    P_added = E_access x 100 MHz x (1 - A_min / N)

Here ``N`` is the number of cycles in the window, ``A_min`` the smallest access
count of the instances of that type, and ``E_access`` the larger of the read
and write energies in section 1.4. The expected additions are given in the
table below. The access counts of the run replace them.

==========  ========================================  ==============  ============  ===========
Type        Least accessed instance                   Missed cycles   Each (mW)     All (mW)
==========  ========================================  ==============  ============  ===========
1024x64     ``u_lst2``, not reached by a walk of      all             11.09         88.7
            2,048 list words
512x64      any bank, idle in three of four           3/64            0.38          1.5
            receiver write cycles
==========  ========================================  ==============  ============  ===========

The power figures that are handed off include the addition and state it.
