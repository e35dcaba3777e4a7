.. ==========================================================================
.. specification.rst -- architecture, clocking and budgets of brambling
.. ==========================================================================

=======================
Brambling specification
=======================

.. |E| replace:: 1,536
.. |W| replace:: 48
.. |2W| replace:: 96
.. |G| replace:: 384
.. |2E| replace:: 3,072
.. |PERIOD| replace:: 49,152

Brambling is the pixel controller of a matrix LED headlamp, built as one flat
IHP SG13G2 chip. A ring of 73 pads surrounds an L-shaped core with twelve
single-port SRAMs and about 53,000 placed standard cells, clocked at 100 MHz.
Beam images from the lamp ECU are turned into a 10-bit duty for each of |E|
emitters through per-emitter footprint lists and gains. A scheduler then
places the PWM edges of all emitters under a cap on the edges in each phase
window, and playback streams the emitter states to the LED driver ICs at 32
bits a cycle.

What is seen at the ports and registers is defined in Brambling interface.
The outline rules, pad ring, macro placement and power grid are given in
Brambling floorplan. The runs named in this document are recorded in
``runs/``, and the bench runs are those of the sign-off bench.

1. Design
=========

1.1 Sizing
----------

The number of emitters ``E`` is the parameter ``EMITTERS`` in
``rtl/brambling_pkg.sv``, which accepts 1,536 to 2,048 in steps of 32. It was
set to |E| after the first synthesis. At 2,048 emitters the logic alone came to
45,579 cells (run m1-01), well above the estimate of about 32,000 instances.
Every accepted value lies above that estimate, and the lowest comes nearest to
it. The playback registers scale with ``E``, at ``2E`` flip-flops. From 2,048
to 1,536 emitters the logic cells fell by 2,610 and the flip-flops by 1,016,
nearly all of them the 1,024 flip-flops of playback (runs m1-01 and m1-02).

The quantities that follow from ``E`` are listed below. The rest of this
document gives figures for ``E`` = |E|.

=============================  =====================  ==============================
Quantity                       Formula                Value
=============================  =====================  ==============================
Emitters                       ``E``                  |E|
Driver-link words in a slot    ``W = E/32``           |W|
Emitter groups                 ``G = E/4``            |G|
Cap range                      ``W`` to ``2W``        |W| to |2W|
Slot                           ``W`` cycles           |W| cycles (480 ns)
Phase window                   ``32 W`` cycles        1,536 cycles (15.36 us)
PWM period                     ``1,024 W`` cycles     |PERIOD| cycles (2.03 kHz)
Beam frames in a period        ``1,024 W / 16,384``   3 at full link rate
Playback state flops           ``2E``                 |2E|
Gain table words               ``E/2``                768 of 1,024
Events of each kind a window   at most ``2W``         |2W|
Words of an event list         ``32 x 2W / 4``        768 of 1,024
Mean list length per emitter   ``12,288/E``           8 entries
=============================  =====================  ==============================

1.2 Units
---------

The top module ``brambling`` holds the pad cells, the clock multiplexers for
test and the forwarding of ``clk`` to ``drv_clk``. Its core ``u_core``
(``brambling_core``) holds the pixel path ``u_pixel``, the edge path
``u_edge``, the SPI slave ``u_spi``, the register file ``u_regs``, the reset
controller ``u_resets`` and the twelve SRAM wrappers. The units are listed in
the table below.

=============  ===========  ==========  ==================================================
Unit           Parent       Clock       Function
=============  ===========  ==========  ==================================================
``beam_rx``    ``u_pixel``  beam_clk    pad capture, frame sync, pixel count, word
                                        packing, write side of ``beam_fifo``
``fb_ctrl``    ``u_pixel``  clk         read side of ``beam_fifo``, frame-buffer writes,
                                        half select, frame-complete pulse
``lanes``      ``u_pixel``  clk         list reader, four lanes, bank crossbar with
                                        conflict stalls, result queue
``gain``       ``u_pixel``  clk         gain-table reads, zone snapshot, pipelined
                                        multiply, saturation to a 10-bit duty
``scheduler``  ``u_edge``   clk         placement loop, event writes, per-window counts,
                                        ready flags
``playback``   ``u_edge``   clk         event scan, next-state and output registers,
                                        driver-link stream, frame switch
``spi_slave``  ``u_core``   spi_sclk    mode-0 shift register, command decode,
                                        request and read-data handshake
``regs``       ``u_core``   clk         register map, table port, event and activity
                                        counters, ``TIME``
wrappers       ``u_core``   all         SRAM wrappers, ``reset_ctrl``, clock gates,
                                        clock multiplexers, synchronizers
=============  ===========  ==========  ==================================================

The synthesized netlist is flat, so its cells are counted for the chip as a
whole (section 3.3).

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
4. ``gain`` reads one gain word for each pair of emitters, applies the aging
   gain and the thermal factor of the zone temperatures sampled at the start
   of the walk, and saturates the result to the 10-bit duty ``D``.
5. ``scheduler`` places one emitter a cycle. A stage ahead of the loop
   computes the rise slot, the preferred window, the window offset of the fall
   and the fall slot. The loop picks the first free window, updates the rise
   and fall counts in the same cycle and writes one rise and one fall event
   into the event frame that is not playing. While no frame is playing, a walk
   writes frame B if frame A is ready and frame A otherwise.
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

A frame is ready at most 4,071 cycles after its last pixel (section 3.1),
which is under a quarter of the 16,384-cycle frame interval. A walk is
therefore over before the next frame is complete, and the receiver does not
write the half that the lanes read. Playback reads one word of four events of
each kind every other cycle, and a window holds at most ``2W`` events of each
kind, so a full window is scanned within one slot of ``W`` cycles. This sets
the upper end of the cap range. The lower end makes room for the falls. Each
of the ``E`` emitters writes one fall event, and 32 windows of ``W`` falls hold
all of them.

A frame plays at least one whole period before playback changes to the other
frame, and the other frame is taken only if it has become ready since the
playing frame was taken (Brambling interface, section 6.2). The display
therefore takes at most one new frame a period, and a frame that playback has
left is not played again until a walk has rewritten it. With the beam link
stopped, the last frame taken keeps playing.

At full link rate three frames arrive in each period, and each walk rewrites
the frame that is not playing. The first walk after a switch is ready within
16,384 + 4,071 = 20,455 cycles of it, so the frame that playback left has
become ready again long before the 49,152 cycles of the new frame's period
are over. A walk keeps its frame not ready for at most 4,071 - 12 = 4,059
cycles, which is less than three windows of 1,536 cycles. At most three
decisions in a row can find the other frame not ready, and the change happens
no later than three windows after the period of the playing frame has ended.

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
word, so its 1,024 words serve up to 2,048 emitters, and 768 of them are used.
An event list gives each of the 32 windows 32 words, room for 128 events of 16
bits. At ``E`` = |E| a window holds at most |2W| events, so 24 words of each
window and 768 words of the list are used. The macro sizes serve the whole
range of ``E``.

The wrapper registers the macro output in 64 flops with no logic in between.
These flops are clocked through a clock gate only in the cycle after a read,
so read data is available two cycles after the request and holds until the
next read. The wrapper ties the BIST port off and ``A_DLY`` high, and its
``hold`` input keeps ``A_MEN`` low in scan shift.

A host access to a list or gain memory takes one cycle of that memory, during
which the lanes or the gain stage stall. The table ports belong to the pixel
pipeline, so while ``CTRL.CORE_RESET`` holds that pipeline in reset, SPI
accesses to the tables are dropped and table reads return 0. The port
multiplexers of the event memories are in ``edge_path``. The scheduler writes
the frame that is not playing through 16-bit lane masks, and playback reads
the playing frame.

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
included, and a skew of at most 0.6 ns between its registers. The pad is on
the south edge at the x of the inner corner of the L, so the trunk reaches the
three arms over about the same distance. The tree is built by the flow's tree
builder with leaf clusters of at most 8 sinks (the library's fanout limit)
and ``sg13g2_buf_16`` on the trunk, routed on Metal4 and Metal5 only. The
builder places some branch points over the SRAMs, so after the tree every
tree buffer is moved to the centre of its loads, each clock gate beside the
root buffer of its branch, every buffer that drives only an adjacent tree
buffer is removed, and every clock net with more than 8 loads or with
registers over 200 um apart is split. The builder balances the gated
branches apart from the trunk, so a balancing step then inserts
``sg13g2_buf_4`` stages at the inputs of early subtrees and ahead of
registers hung on trunk nets, once after the tree and once on the global
routes. A ``sg13g2_buf_16`` at the core edge in front of the clock pad
drives the trunk (Brambling floorplan, section 10).

Each SRAM clock pin is driven by its own buffer on a trunk net three levels
above the leaf buffer nearest to the macro, so the SRAMs are clocked ahead of
their registers. This adds hold margin at their inputs, which need up to
1.05 ns at the slow corner, and time to the read, and takes it from the
address and data, which have 5 ns to spare. ``drv_clk`` is taken from the
trunk behind the first buffer after the clock pad, through a buffer of its
own, so that the forwarded clock leaves the pad ring ahead of the data: its
pad rises about 0.7 ns slower than a data pad falls.

The design has 57 clock gates (run m1-02). Each is a ``clock_gate``, which
synthesis maps to ``sg13g2_slgcp_1``. The 43 gates of the register file and
the 2 of the SPI slave clock registers that change rarely, and their test
enable is ``test_mode``. The register-file gates are also held open during
reset. The 12 gates of the SRAM wrappers clock the read registers, and their
test enable is the shift condition (``test_mode`` and ``scan_en``). Playback
changes its state in each cycle and is not gated.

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

The reset controller derives the unit resets in the table below.

===============  ==========  ===========================================  ================================================
Reset            Domain      Asserted by                                  Clears
===============  ==========  ===========================================  ================================================
``core_rst_n``   clk         ``rst_n``                                    ``regs``, playback, playing frame, per-frame
                                                                          counts and ready flags, ``TIME``
``pipe_rst_n``   clk         ``rst_n``, ``CORE_RESET``                    ``lanes``, ``gain``, scheduler walk state,
                                                                          frame half select
``fb_rst_n``     clk         ``rst_n``, ``CORE_RESET``, ``RX_RESET``      FIFO read side, ``fb_ctrl`` write state
``beam_rst_n``   beam_clk    ``rst_n``, ``CORE_RESET``, ``RX_RESET``      ``beam_rx``, FIFO write side
===============  ==========  ===========================================  ================================================

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``
in ``clk``. ``pipe_rst_n`` and ``fb_rst_n`` leave flops in ``clk`` that follow
the ``CTRL`` bits one cycle late and are cleared with ``core_rst_n``, so no
reset net can glitch when one write changes both bits. ``beam_rst_n`` is
``fb_rst_n`` through a ``reset_sync`` in ``beam_clk``. The FIFO read side is
therefore released first and the write side two to three ``beam_clk`` edges
later.

``RX_RESET`` leaves the half select alone, so the next frame is written into
the half that the receiver was writing, and the half that a walk reads is not
overwritten. ``CORE_RESET`` clears the half select, and the next frame is
written into half 0. ``CORE_RESET`` leaves playback, the playing frame and the
ready flags alone, so the driver link keeps playing the current frame while
the pipeline restarts. While it is set, SPI accesses to the tables are dropped
(section 1.4), and register accesses are served as usual.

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
capture    1            0          ``clk`` in all domains, 25 MHz        flip-flops capture their functional inputs,
                                                                         unit resets follow ``rst_n``, ``CTRL``
                                                                         reset bits masked
shift      1            1          ``clk`` in all domains, 25 MHz        all clock gates open, SRAMs disabled, eight
                                                                         chains from ``beam_data[i]`` to
                                                                         ``drv_data[i]``
=========  ===========  =========  ====================================  ===========================================

Timing is signed off in the modes ``func`` and ``shift``. The shift
constraints set ``test_mode``, hold ``rst_n`` released and leave ``scan_en``
free, so they time the capture paths between the domains as well as the
shift paths.

The eight chains are stitched after global placement along a Hilbert curve
over the die, so that neighbours in a chain are neighbours on the die (mean
hop 20 um). Chain 0 starts with the ``beam_clk`` flip-flops and chain 1 with
the ``spi_sclk`` ones, each from its scan-in pad, and every chain ends on the
output register of its ``drv_data`` bit. A lockup latch
(``sg13g2_dllrq_1``, open while its launching clock is low) sits where a
chain passes from the beam or SPI tree to the ``clk`` tree. The chains are
listed in the table below.

=====  ==================  ==================  ============  ==============
Chain  Scan in             Scan out            Shift cycles  Lockup latches
=====  ==================  ==================  ============  ==============
0      ``beam_data[0]``    ``drv_data[0]``     1,147         1
1      ``beam_data[1]``    ``drv_data[1]``     1,147         1
2-4    ``beam_data[i]``    ``drv_data[i]``     1,147         0
5-7    ``beam_data[i]``    ``drv_data[i]``     1,146         0
=====  ==================  ==================  ============  ==============

The falling-edge ``spi_miso`` register is left off the chains, with its scan
enable tied low. As a chain member its scan enable would have to settle at
the falling edge, 20 ns after the rising edge, which is when the tester may
still be driving ``scan_en``. Its function is tested by the bench, and the
scan flush (``make scan-flush``) shifts a pattern through every chain of the
routed netlist.

3. Budgets and results
======================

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

The fixed parts are 12 cycles from the last pixel to the last frame-buffer
write, 6 cycles from frame complete to the first list read, 16 cycles of the
result queue and gain pipeline, and 8 cycles from the scheduler's placement to
frame-ready. They take 42 cycles and leave 4,054 for the walk with its
stalls, so ``N`` may reach ``(15 x 4,054 - 16)/16 = 3,799``. The layout rule
limits ``N`` to 3,776, which leaves the margin shown in the table below.

============================================  ==========
Part                                          Cycles
============================================  ==========
last pixel to the last frame-buffer write     12
frame complete to the first list read         6
walk without receiver stalls (layout rule)    3,776
receiver write stalls, 3,776/15 + 1           253
result queue and gain pipeline                16
scheduler placement to frame-ready            8
total                                         4,071
margin to 4,096                               25
============================================  ==========

The walk time is a property of the list table and is computed by the cycle
model of ``tools/list_layout.py``. Each list word takes its bank-read cycles.
Before the first read of a group's last word the walk waits until at most four
results are queued, the group's four results join the queue in the cycle of
that word's last read, and one result leaves the queue each cycle. No walk is
therefore shorter than ``E`` cycles, whatever the number of list words. A
table of 128 groups of 22 words followed by 256 groups of one word fills the
3,072 words, but its results leave the queue only after 3,844 cycles, and the
generator rejects it. A table of 3,072 words in groups of eight, which does
not wait on the queue, walks in 3,076 cycles and leaves 700 cycles for
bank-conflict stalls that the layout could not avoid.

The latency figure ends at frame-ready. The frame reaches the driver link at
the next switch decision that the minimum-period rule allows (section 1.3).

The latencies measured by the bench are listed in the table below. The test
tables walk in far fewer cycles than the layout rule allows. In the
``workload`` run the beam link runs at full rate, so the receiver write stalls
are included.

===========  ============  ======  ===============  ============  ===============
Bench run    Table         Words   Conflict stalls  Walk (model)  Latency
===========  ============  ======  ===============  ============  ===============
workload     virus         1,536   0                1,540         1,672
realistic    realistic     2,044   36               2,098         2,129
conflicts    conflicts     480     615              1,640         1,671
===========  ============  ======  ===============  ============  ===============

The ``realistic`` table has footprints of 3 to 9 pixels, and its 36 conflict
stall cycles a walk match the generator's figure. The 1,672 cycles of the
``workload`` run are the figure ``frame_latency_cycles`` that sign-off holds
to 4,096.

3.2 Timing at the slow corner
-----------------------------

Setup is checked at the slow corner and hold at the slow and fast corners, as
listed in the table below. The flop figures used in this section are those of
the scan flop ``sg13g2_sdfrbpq_1`` at the slow corner, about 0.5 ns from clock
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

**SPI.** A mode-0 host changes ``spi_mosi`` after the falling edge of
``spi_sclk``, and ``spi_cs_n`` falls half a period ahead of the first rising
edge, so both inputs are timed from the falling edge. At 10 MHz they have
100 - 50 - 40 - 3 = 7 ns of setup room, of which the input pad takes up to
about 1 ns, and the insertion of ``spi_sclk`` adds to it. At the rising-edge
registers hold has the half period, so these inputs need no hold delay. The
release of ``spi_cs_n`` also clears the falling-edge register of
``spi_miso`` on that register's own edge, and one delay cell ahead of its
clear gives the removal check its margin. Release 1.3 meets setup with
0.59 ns to spare at the slow corner, after the 2.2 mm from the north pads to
the SPI slave and the address incrementer (section 6; run m6-06).

``spi_miso`` is launched on the falling edge of ``spi_sclk`` and must be
valid 35 ns before the next rising edge, which leaves 50 - 3 - 35 = 12 ns.
The ``sg13g2_IOPadOut16mA`` pad takes 4.48 ns into 10 pF and the flop 0.53 ns,
both derated, so about 7 ns remain for the insertion of ``spi_sclk`` and the
routes.

A read also has a turnaround through the two crossings. At 10 MHz the dummy
byte gives 800 ns from the request to the first data bit. The core completes
a table read within 32 ``clk`` cycles of the request (Brambling interface,
section 8.1), which is 320 ns. About 480 ns thus remain for the acknowledge,
which needs two ``spi_sclk`` edges (200 ns) to cross and one more to load the
read-data register.

**Scan shift.** At 25 MHz the tester drives the scan inputs 5 ns to 20 ns
after the ``clk`` edge and samples the outputs 10 ns before the next one. An
input has 40 - 0.3 - 20 = 19.7 ns to reach the first flop of its chain. An
output has 40 - 0.3 - 10 = 29.7 ns, of which the clock insertion (3.68 ns
derated), the flop (0.53 ns) and the output pad (4.32 ns) take about 8.5 ns.
The 5 ns minimum input delay exceeds the derated insertion by about 1.3 ns,
so the shift inputs need no hold delay. The capture paths between domains
meet setup easily at 40 ns and get their hold repair after the clock tree is
built.

**Results at placement.** At 1,536 emitters the placed design meets setup at
the slow corner, as listed in the table below. The clocks are still ideal, and hold is
informative only, because the clock tree and hold repair are not built yet.

============================================  ==============  ==============  ==============
Figure                                        m1-01           m1-02           m1-03
============================================  ==============  ==============  ==============
emitters                                      2,048           1,536           1,536
setup WNS, slow corner (ns)                   -0.240          +0.070          +0.119
setup TNS, slow corner (ns)                   -0.240          0.000           0.000
hold WNS, fast corner, before repair (ns)     -0.218          -0.264          -0.236
============================================  ==============  ==============  ==============

In run m1-03 the worst setup paths are the driver-link outputs, from the
output register of ``playback`` through two cells to ``drv_data``. With ideal
clocks the data pad delay of 4.52 ns is counted in full, while the delay of
the ``drv_clk`` pad, which the budget above cancels against it, is not yet
counted. These paths are timed again with the propagated clock once the tree
is built. In run m1-02 the worst path was a 32-bit activity counter of the
register file, 31 cells deep. The port timing with the clock tree, the hold
repair and the timing after routing have not been run.

3.3 Area and outline
--------------------

The outline is fixed at RTL freeze by the 52% rule. The standard cells at
sign-off, taken as the placed cells plus 10% for the clock tree and the hold
buffers, fill 52% of the free area, which is the core L less the SRAMs with
their halos. The synthesis and placement figures at both emitter counts are
given in the table below.

==============================================  ==============  ==============
Figure                                          m1-01           m1-02
==============================================  ==============  ==============
emitters                                        2,048           1,536
logic cells, without buffers and ties           45,579          42,969
flip-flops                                      10,190          9,174
clock gates                                     57              57
all cells after synthesis                       99,511          93,179
placed cells                                    not recorded    52,892
placed standard-cell area (mm2)                 not recorded    1.026
==============================================  ==============  ==============

The cell counts after synthesis include the pads, the macros and about
50,000 buffers that the flow's synthesis leaves. Placement removes these
buffers and inserts new ones. Run m1-03 placed the netlist of run m1-02 on the
outline derived below, with 52,877 cells and 1.026 mm2 of standard cells. The
placed area includes the scan flip-flops (``sg13g2_sdfrbpq_1``) and the
repair buffers of placement.

The estimate before synthesis was about 32,000 instances with about 6,100
flip-flops. The flip-flops of run m1-02 fall into the groups below, which
explain most of the difference.

==================================================  ==============
Group                                               Flip-flops
==================================================  ==============
playback state and output registers, ``2E``         3,072
SRAM read registers, 12 wrappers x 64               768
per-frame window counts, 2 x 32 windows x 2 x 8     1,024
beam FIFO, 8 words of 64 bits and 2 flags           528
register file with its 16 activity counters         about 1,000
receiver, lanes, gain, scheduler, SPI and resets    about 2,780
total                                               9,174
==================================================  ==============

The hold cells at the SRAM inputs (section 3.2) take about 1,700 x 16.3 um2,
or 0.03 mm2, which is within the 10% allowance of 0.10 mm2.

The outline of run m1-03 follows from the placed area in the steps below. The
core height is set by the west macro column, and the core width by the rule.
The column heights, halos and rounding are derived in Brambling floorplan.

==============================================  ========================
Step                                            Value
==============================================  ========================
placed standard-cell area (run m1-02)           1.026 mm2
with 10% for the clock tree and hold buffers    1.129 mm2
free area at 52%                                2.170 mm2
SRAMs with 20 um halos                          3.246 mm2
core L                                          5.416 mm2
core bounding box                               2296.32 x 3144.96 um
notch, the north-west quarter                   1.805 mm2
die                                             3056.64 x 3908.52 um
==============================================  ========================

The floorplan check of run m1-03 finds the placed cells at 47.3% of the free
area, which is 52% with the 10% allowance. Less the corner cells of 180 um, the
north and south sides have room for 33 pads of 80 um each and the east and
west sides for 44, so 154 in all. The 73 pads take less than half of that,
and the die size is set by the core and not by the pads.


At RTL freeze the outline is derived again from the cell area after the
clock tree, hold repair and global route of run m2-04, which fills 55.02% of
the free area of the current floorplan. The 10% allowance was too small. A
tie cell for each SRAM pin and the scan-enable buffers took the placed area
from 1.026 mm2 to 1.072 mm2, and the clock tree with its balancing buffers
and the hold buffers of both modes then added another 11%. The steps are given below. The core height stays at 3144.96 um, which
the west column and the south band set.

==============================================  ========================
Step                                            Value
==============================================  ========================
cell area at global route (run m2-04)           1.194 mm2
free area at 52%                                2.297 mm2
SRAMs with 20 um halos                          3.246 mm2
core L                                          5.543 mm2
core width, 5.543 mm2 / (0.75 x 3144.96 um)     2349.8 um, 2350.08 um on the 0.48 um grid
core bounding box                               2350.08 x 3144.96 um
die                                             3110.40 x 3908.52 um
==============================================  ========================

This outline is the one that the 52% rule fixes at RTL freeze. Runs m2-01 to
m2-05 were made on the outline of run m1-03; run m2-06 and later use the wider
one, which adds 26.88 um to each side band, since the macro columns stand
either side of the core's centre line.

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
buffers and appears as skew. The project script holds the VDD drop and the
VSS rise at each clock cell, added together, to this limit, which is stricter
than holding each rail to it. Hot spots are cleared with added straps and
vias, and by spreading clock buffers, after which timing must still close.
The drop is analysed on the routed design at the power of the virus
(Brambling power notes, section 5).

3.5 Power virus
---------------

The power virus is the bench run ``workload``. Its power sets the IR-drop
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

The virus table has |G| groups of four words, 1,536 list words in all, and
walks in 1,540 cycles. The four entries of each list word read four different
banks, so no conflict stall occurs. The lanes read nothing only in the
receiver write cycles, one in 16, which the full-rate beam link causes, and
the scheduler loses the same cycles. A walk reads all of ``u_lst0`` and half
of ``u_lst1``, and does not read ``u_lst2``.

The power is measured over a window of 1,728 cycles (36 slots) around the
fifth walk of the run, from just before the last pixel of a beam frame to the
first slot boundary after its frame-ready that falls between receiver
writes. The run marks it with the figures ``virus_from_ns`` and
``virus_to_ns``, and prints the access count of each memory and the busy
cycles of each unit over exactly that window, from the activity registers
(Brambling interface, section 9) read on either side of it. The counts are in
Brambling power, section 2. ``BUSY_PLAYBACK`` counts the event words that
playback reads, ``ceil(n/4)`` for a list of ``n`` events in each slot.

The function reads the list, gain and played event memories less often than
each cycle, and the Liberty energy of an idle cycle is near zero. For each
macro type, the power configuration therefore adds to each instance the
access power of the missed cycles of its least accessed instance, as follows.

::

    P_added = E_access x 100 MHz x (1 - A_min / N)

Here ``N`` is the number of cycles in the window, ``A_min`` the smallest access
count of the instances of that type, and ``E_access`` the write energy at the
typical corner, the larger of the two. The additions from bench run
``workload`` are given in the table below.

==========  ========================================  ==============  ============  ===========
Type        Least accessed instance                   Missed cycles   Each (mW)     All (mW)
==========  ========================================  ==============  ============  ===========
1024x64     ``u_lst2``, not read by a walk of         1,728 of 1,728  11.092        88.74
            1,536 list words
512x64      ``u_fb2`` and ``u_fb3``                   167 of 1,728    0.773         3.09
==========  ========================================  ==============  ============  ===========

No power figure has been measured yet. The power analysis needs the routed
design, and the additions above are replaced by those from the access counts
of the run. The power figures that are handed off include the addition and
state it.

4. Release 1.1: frame CRC
=========================

Release 1.1 adds the register ``FRAME_CRC`` (Brambling interface, sections 2.3
and 10.5) as an ECO on the routed database of release 1.0. The RTL of release
1.0 and the flow that built it stay as they are, and the change is a set of
patches that the build applies to a copy of the RTL, the reference model and
the bench.

4.1 Logic
---------

The parts of the change are listed in the table below.

======================  ==========  =====  ==========================================================
Register                Clock       Bits   Function
======================  ==========  =====  ==========================================================
``u_rx.crc_sum``        beam_clk    32     CRC of the frame so far, restarted at every pixel 0,
                                           cleared by ``beam_rst_n``
``u_rx.crc_held``       beam_clk    32     final CRC, loaded with pixel 8,191, no reset
``u_regs.crc_value``    clk         32     ``FRAME_CRC``, on the gated clock of the ``FRAMES``
                                           counter, cleared by ``core_rst_n``
``u_regs.spi_rdata``    clk         32     read data: one more decoded address (0x0C)
======================  ==========  =====  ==========================================================

The sum takes one byte a ``beam_clk`` cycle, as eight steps of the reflected
polynomial in one cycle of 20 ns. ``crc_value`` shares the clock gate of
``FRAMES``, so both registers load on the same edge and no new clock gate is
needed.

``crc_held`` has no reset. ``RX_RESET`` and ``CORE_RESET`` assert
``beam_rst_n`` asynchronously, and a ``CTRL`` write can land in the cycle in
which ``crc_value`` takes a completion that ``fb_ctrl`` has already passed to
the counters. A reset of ``crc_held`` would then load a cleared CRC with a
counted frame.

4.2 Crossing
------------

``crc_held`` crosses into ``clk`` as held data. It is written on the
``beam_clk`` edge that pushes the frame's last word into the beam FIFO, and
the frame is counted in ``clk`` only after that word has passed the FIFO's
synchronized write pointer, at least two ``clk`` edges later. The next write
of ``crc_held`` is at least 8,192 ``beam_clk`` periods away, while the count
follows the push within the frame-latency part "last pixel to the last
frame-buffer write" (section 3.1) and three cycles more. The path falls under
the constraints' maximum delay of 10 ns from ``beam_clk`` to ``clk``, which
ignores clock latency. The sign-off configuration of release 1.1 lists it as a
qualified crossing.

4.3 Netlist patch
-----------------

The patched RTL is synthesized by the flow's own synthesis. The fan-in cones
of the new registers are copied from that netlist into the routed database,
down to the registers, ports and clock nets that the database already has,
since register names match between the two netlists and gate names do not.
The read-data register is not copied. Its cone is the whole register read
multiplexer (about 1,000 cells in release 1.0), and its only change is one
more address, at which release 1.0 reads 0. Each of its 32 low data inputs
therefore gets one AND-OR term, ``D = D_old | (sel & crc_value[i])``, where
``sel`` decodes register space, address 0x000C and no table read completing.
The equivalence check of sign-off proves the result against the resynthesized
netlist. Gates that the patch leaves with no load are then removed.

New cells are placed in free sites near their connections with every cell of
release 1.0 locked. A placement blockage keeps them away from the supply grid
of the ``clk`` tree's upper buffers. The clock-cell drop of release 1.0 is
within 0.04 mV of its 1.2% limit at ``clkbuf_2_3_0_pad_clk_in``, a buffer of
the tree's second level, and within 0.4 mV at the next ones. The power of the
change in the virus run and the drop are taken again on the ECO's layout. Each new flip-flop joins its clock tree at the
nearest leaf buffer with spare fanout, and a new leaf buffer is added only
where none has room. In release 1.0, 84 of the 86 leaf nets of the
``beam_clk`` tree carry 8 sinks, the library's fanout limit, so the 64 new
``beam_clk`` flip-flops need new leaves. The setup and hold of both modes are
then repaired on the new nets alone, and the clock tree check is run again.

The nets of new and changed pins are routed around release 1.0's wiring,
which is held (``ECO_ROUTE=held``, the default): in a scratch session every
other routed net becomes a special net whose shapes the router treats as
fixed, and the routes are encoded back into the database and read back to
compare. A held clock net keeps its non-default spacing from the new wires,
since its shapes grow there by the rule's extra spacing. The router reaches a
pin at the access point that it chose for the cell's master and orientation,
without regard to wires. Before routing, each new cell whose access points
lie under held Metal2, or have no exit (a via to clear Metal3, or a micron of
clear Metal2), therefore moves to the nearest free place where they are
clear: within 30 um and six rows, then within 80 um and 20 rows, and a
combinational cell then within 120 um and 30 rows (a flip-flop stays within
80 um of the clock leaf that it joined). The supply grid's via stacks count
as held, with a margin of 1 um. A cell with no such place goes where the
fewest held nets cover its pins. After each pass the nets named by the
router's markers are freed, with their wires, for the next pass (ten passes
at most): a net of the change at once, a held net of release 1.0 only when a
marker names it a second time or no other net is left to free, since each
held net freed counts against the ``nets_rerouted`` goal. When a pass leaves
no marker, the router's checker runs on the whole die in a session of its
own, as sign-off's routing check runs it. The release 1.0 nets so freed are
counted (runs m5-06 to m5-10). Antennas are repaired, and each pin over its
slew or load limit on the routed patch's extraction is repaired once, and
routed in the same passes. A stage of its own (``crc_fix``) then extracts
the routed database again: an SRAM input still over its limit gets one more
buffer half way, routed in the same passes, and the stage fails if any pin
off the pads is then over its limit (run m5-09: the repair's buffer for
``u_core.u_lst1.u_macro/A_DIN[29]`` was legalized 188 um from its place,
and the pin read 0.6375 ns against 0.5952 ns). Fill and the seal ring are
added as in release 1.0.

The blockage was not enough for the clock-cell drop. The change adds 0.6 mW
over the whole die. Against release 1.0, the drop at the clock cells rose by
0.03 mV (median of 3,214 cells) and by up to 0.45 mV at leaf cells beside new
cells, by 0.11 mV at ``clkbuf_3_1_0_pad_clk_in_regs`` (14.16 mV) and by
0.04 mV at ``clkbuf_2_3_0_pad_clk_in``, where no new cell stands within
80 um. That buffer read 14.40 mV, over the 1.2% limit (run m5-10). Most of that drop
is the cell's own current along its Metal1 rails, since the rails' via
stacks stand 75.6 um apart under the 2.2 um TopMetal1 straps and the
``buf_16`` sits half way between two of them. A last stage on the routed
database (``crc_grid``) therefore adds one via stack, Metal1 to TopMetal1,
the grid stage's own, on each rail of the three clock cells that release 1.0
left within 0.4 mV of the limit (``clkbuf_2_3_0_pad_clk_in``,
``clkbuf_3_1_0_pad_clk_in_regs`` and ``clkbal_grt_18732926``: 14.36, 14.05
and 14.04 mV). Each stack goes under the widened TopMetal1 strap of its
rail's net, within 40 um of the cell, as near as the start wiring allows:
no shape of another net may lie within the technology LEF's spacing of it
on Metal2 to Metal5, nor any cut within 0.30 um. A stack already placed on
the same rail within reach serves the next cell, and a rail with no room
keeps its grid. The router's checker then judges a box round each stack,
and the stage fails on any marker. No cell or signal wire changes. On run
m5-10's routed database it placed three stacks (the VSS rail that the
second and third cells share had no room) and the worst clock-cell drop fell
to 13.76 mV (sign-off ``power`` and ``ir`` items on the stage's database,
then ``check_clock_ir``). The supply nets' wiring changes, so sign-off counts
``VDD`` and ``VSS`` among the nets rerouted (section 4.6).

The incremental mode (``ECO_ROUTE=incremental``, built into
``build/eco/flow_incremental`` and not signed off by ``make signoff-crc``)
runs the detailed router on the whole database, as release 1.1's first
record did (run m5-04); it also rewires neighbouring nets of release 1.0
(section 4.6).

4.4 Scan
--------

The new flip-flops are scan flip-flops of the kind used in release 1.0. The
``beam_clk`` ones are inserted into the ``beam_clk`` part of chain 0 and the
``clk`` ones into a ``clk`` part of a chain, each beside placed neighbours of
the same clock, so that no lockup latch is added. The chain report and the
scan flush of release 1.1 use the new lengths. In the ECO stage of run m5-02
the 64 ``beam_clk`` flip-flops went into chain 0 between two beam FIFO
entries (1,147 to 1,211 flip-flops) and the 32 of ``FRAME_CRC`` into chain 2
beside the ``FRAMES`` counter (1,147 to 1,179).

4.5 Spare cells
---------------

Spare gates and flip-flops are placed in the base layers in the same stage,
so that a later fix can be made in metal only. Their pitch and mix are
derived in Brambling floorplan, section 11.

4.6 Size of the change
----------------------

The committed ECO stages (record run m5-12, held route; runs m5-10 and
m5-11 gave the same cells) added the cells listed in the table below and removed, moved and
resized none; the counts are read from the names of the cells that are in
the ECO's DEF and not in release 1.0's, fill left out. Run m5-02's first
version of the ECO stage added 1,098.

===========================================  =====  =====================================
Cells                                        Count  Kind
===========================================  =====  =====================================
registers                                    96     ``sg13g2_sdfrbpq_1``
fan-in cones of the new registers            245    from the resynthesized netlist
read select decode and its buffers           11     four ``nor4``, three gates, four
                                                    ``buf_2``
read-data terms                              32     ``sg13g2_a21o_1``
reset ties of the held CRC                   32     ``sg13g2_tiehi``
tap buffers on release 1.0 nets              16     one at the driver of each net that
                                                    new cells read from afar
clock leaf buffers                           11     ``sg13g2_buf_8``: 8 on the ``beam_clk``
                                                    tree, 3 on the ``FRAMES`` gated clock
reset and scan-enable buffers                3      ``sg13g2_buf_2``
repair buffers on the new nets               136    new wires cut at 400 um
spare cells and their ties                   616    56 clusters (Brambling floorplan,
                                                    section 11)
routing stage: antenna diodes                16     ``sg13g2_antennanp``
routing and ``crc_fix`` stages: repair       10     5 load, 3 wire and 2 SRAM slew buffers
===========================================  =====  =====================================

These are 1,224 cells. The sign-off command counts 1,208 cells added against
the goal of 1,320, that total less the 16 diodes. It counts 1,000 nets
rerouted against the goal of 1,000, with none to spare. They are 760 new
nets, 148 release 1.0 nets whose pins changed, 90 release 1.0 nets whose pins
did not change but whose wiring did, among the 94 held nets freed for router
markers (runs m5-10 and m5-11, ``eco/crc_net_diff.py``), and the supply nets
``VDD`` and ``VSS``, to which the ``crc_grid`` stage adds via stacks and no
cell (run m5-10, before that stage, counted 998). The incremental route of
run m5-04 added 1,207 cells in the command's count and rerouted 2,275 nets,
1,387 of them release 1.0 nets whose pins did not change (runs m5-03 and
m5-04; Brambling design review, row E10).

5. Release 1.2: saturating counters
===================================

Release 1.2 makes ``SYNC_RESTARTS`` and ``LIST_ERRORS`` saturate at 65,535
(Brambling interface, section 9.1). It is a metal-only ECO on the routed
database of release 1.1: every cell, its place and orientation, and the
cell-level, Activ and GatPoly fill of release 1.1 are kept as fixed masks,
and the change is made by rewiring spare cells and existing nets in Metal1
to Metal5 and Via1 to Via4. The supply grid's layers above Metal5 stay as
they are. The RTL, the reference model and the bench change by one patch
each, applied after those of release 1.1.

5.1 Logic
---------

Each event counter in ``regs`` counts on a clock gate whose enable is the
counter's retimed event strobe. For the two saturating counters (event
counters 1 and 4) the enable becomes

    ``enable = strobe & ~(count == 0xFFFF)``

so the gate stays closed once the count is all ones, and only ``rst_n``
(``core_rst_n``) opens it again by clearing the count. The counter
registers, the incrementer and the read multiplexer do not change. In test
mode the gate's test enable opens it, as for every register-file gate.

5.2 Netlist plan
----------------

The incrementer of each counter already holds ``NAND(count[14:0])``, its
carry into bit 15, as the second input of the XNOR that gives bit 15 its
next value. The stage taps that net and bit 15, so one counter needs three
spare gates, one of each kind that a cluster holds once:

==============  ==========================================  ==========================
Spare           Inputs                                      Output net
==============  ==========================================  ==========================
``inv``         carry, ``NAND(count[14:0])``                ``low_ones``
``nand2``       ``low_ones``, ``count[15]``                 ``not_full``
``mux2``        ``S`` strobe, ``A1`` ``not_full``,          ``enable``, to the gate's
                ``A0`` left on its tie net                  ``GATE`` pin
==============  ==========================================  ==========================

The nets of the change are listed in the table below. Each spare input that
now reads a signal leaves its tie net, so the tie net loses its wire and is
routed again. The plan has 16 nets, and the ``nets_rerouted`` goal allows
four held nets more that router markers may free.

========================  =====  ===========================================================
Nets                      Count  Change
========================  =====  ===========================================================
new                       6      ``counters_restarts_*`` and ``counters_errors_*``:
                                 ``low_ones``, ``not_full``, ``enable``
cut                       2      the strobe net loses the gate's ``GATE`` pin and reaches
                                 the mux's ``S`` (``u_core.u_regs.event_strobe[1]``, and
                                 ``net32023`` behind the long-wire buffer of strobe 4)
tapped                    4      the carry nets (``_015448_``, ``_046546_``) and bit 15 of
                                 each counter gain one load
spare tie nets            4      two ``tielo`` nets in each cluster
========================  =====  ===========================================================

The stage finds the nets by their structure, not by a list: the gate
instance and bit 15 by name, the carry as the XNOR's other input, and the
strobe through buffers back to its register. It proves the carry to be
``NAND(count[14:0])`` over all 2^15 values and the rewired enable to be the
formula of section 5.1 over all 2^17 values of strobe and count, before
routing. The equivalence check of sign-off then proves the routed netlist
against the resynthesized patched RTL.

Of the 56 clusters, the stage takes the pair with the least new wire, each
wire being within the unbuffered reach of 500 um (Brambling floorplan,
section 11). A wire longer than that would need a buffer, which is a new
cell, and the stage stops there with its length. The distances are given
below, from each new pin to the nearest pin of the net that it joins.

=================  ========  ===========  ==========  ============  =========  =========
Counter            Cluster   Carry (um)   Bit 15      Strobe        Enable     Inside
=================  ========  ===========  ==========  ============  =========  =========
``SYNC_RESTARTS``  15        216.6        196.8       281.9         157.8      15.8, 42.5
``LIST_ERRORS``    14        166.8        203.5       26.5          265.8      31.7, 51.1
=================  ========  ===========  ==========  ============  =========  =========

5.3 Routing and masks
---------------------

Only the changed nets are routed, around release 1.1's wiring, which is
held, by the procedures of release 1.1's routing stage (section 4.3). A
held net that a router marker names twice is freed and routed again, and is
counted. The stage fails if a cell is added, removed, moved, turned or
resized, and if ``check_antennas`` finds any net over its ratio after
routing, since a diode would change the base layers. The stage also
measures each net that it routed and fails on one over the 500 um reach.

The stream of release 1.0 then adds the seal ring and the fill from the new
DEF. It keeps the Activ and GatPoly fill 1.2 um from every via as well as
from the cells, and the enable of ``SYNC_RESTARTS`` leaves the rows beside
the SRAM by a via outside every cell, which moved one small fill unit (run
m6-02). The stream of release 1.2 therefore takes release 1.1's Activ and
GatPoly fill units in place of its own (``eco/counters_fill.py``), and its
metal fill is the stream's, redone around the new wires. The own check
``check_base_layers`` compares the GDS of both releases flat, layer by
layer: every layer but Metal1 to Metal5 and Via1 to Via4 must be equal, and
those may differ only within 10 um of the wires of the changed nets, old or
new.

5.4 Timing
----------

The enable of each saturating counter now comes through the incrementer's
carry chain, three spare gates and up to 323 um of new wire, where it came
straight from the strobe register. The setup slack into the gates' enable
pins at the slow corner falls from 7.35 to 3.52 ns, and the fast-corner hold
slack rises from 0.17 to 0.31 ns (``eco/counters_timing.tcl`` on the
databases of both releases, run m6-05). The worst slacks of the core clock
do not change.

5.5 Test
--------

In test mode the counters' gates are held open by their test enable, so
the scan chains never capture through the new enable logic, and a fault
there is found only by the bench. The chains themselves do not change.

6. Release 1.3: SPI input timing
================================

Release 1.3 repairs the timing of ``spi_mosi`` and ``spi_cs_n`` on the routed
database of release 1.2. The RTL, the model and the bench are release 1.2's
patched copy, unchanged. Outline, pads, ports, pins and the clock tree stay;
two cells are removed, one is added and two are resized, so the change
reaches the base layers, and the stream of release 1.0 makes the seal ring
and the fill again from the new DEF.

6.1 SPI inputs of releases 1.0 to 1.2
--------------------------------------

The layout stages of releases 1.0 to 1.2 time ``spi_mosi`` and ``spi_cs_n``
from the rising edge of ``spi_sclk``, the edge that samples them, with 40 ns
maximum and 0 ns minimum (``flow/brambling_func_layout.sdc``). That gives the
inputs 57 ns of setup, and a hold check against the insertion of
``spi_sclk``, which hold repair meets with two delay cells on ``spi_mosi``
(``hold32168`` and ``hold32169``, 0.68 and 1.15 ns at the slow corner). A
mode-0 host launches both inputs from the falling edge (section 3.2), as the
sign-off constraints take them, and on those the routed database of release
1.2 gives the port slacks below (``make port-timing``, run m6-05; extracted parasitics, 5%
derates, each corner in a session of its own).

==============================================  ==========  ==========
Check                                           slow (ns)   fast (ns)
==============================================  ==========  ==========
``spi_mosi`` to ``u_spi.next_address``, setup   -2.47       +3.62
``spi_cs_n`` to the ``spi_miso`` register,      +0.33       -0.13
removal
==============================================  ==========  ==========

The SPI pads stand on the north edge and the SPI slave about 2.2 mm to the
south, so ``spi_mosi`` crosses about 2 ns of buffered wire before the
16-bit address incrementer (``issue_address + 1``), and the two delay cells
come on top. ``spi_cs_n`` also clears the falling-edge register of
``spi_miso``. Launched on the falling edge with 0 ns minimum, its release
meets that register's own clock edge, and the removal check has less than
the insertion of ``spi_sclk``. Every other port group keeps the slacks that
it had on the layout constraints (run m6-05).

6.2 Change
----------

The stage ``eco/spi_eco.tcl`` works on the routed database of release 1.2
with the sign-off constraints and the procedures of release 1.1's routing
stage (section 4.3):

- It follows the buffer chain from the ``spi_mosi`` pad and removes each
  delay cell on it, moving the cell's loads to its input net.
- ``repair_timing -setup`` on the placement estimate, with a margin of
  1 ns for the difference from the routed extraction (0.51 ns on this path),
  resizes two gates of the path: ``_092631_`` (``sg13g2_nor3_1`` to
  ``sg13g2_nor3_2``) and ``place20042`` (``sg13g2_buf_1`` to
  ``sg13g2_buf_2``).
- One ``sg13g2_dlygate4sd3_1`` goes ahead of the clear pin of the
  ``spi_miso`` register (``spi_miso_clear_delay33922``).
- Detailed placement legalizes the three new and resized cells, by 6.7 um
  at most, with every other cell locked; sign-off counts no start cell
  moved (run m6-07).
- The changed nets are routed around the held wiring of release 1.2 in four
  passes, and four held nets named in router markers are freed and routed
  again: 14 nets in all. The router's checker then finds no marker on the
  whole die, and ``check_antennas`` no violation.

The stage fails if no delay cell is found on ``spi_mosi``, if no register
drives the ``spi_miso`` pad through buffers, or if a pin off the pads is
over its slew or capacitance limit after routing.

6.3 Result
----------

On the routed database of release 1.3 the SPI ports give the slacks below
(``make spi-ports``, run m6-06), and ``make spi-ports`` fails on a negative
port slack at either corner. Run m6-05 shows it failing on release 1.2.

==============================================  ==========  ==========
Check                                           slow (ns)   fast (ns)
==============================================  ==========  ==========
SPI inputs, setup                               +0.59       +4.70
SPI inputs, hold and removal                    +0.89       +0.11
``spi_miso``, setup                             +0.80       +7.18
every other port group, setup                   +2.22       +3.92
every other port group, hold                    +0.26       +0.30
==============================================  ==========  ==========

Sign-off of release 1.3 (run m6-07) passes the slack check at every corner
of both modes. Its worst setup slack, +0.129 ns at the slow corner, is
again on a path of ``clk``, and its worst hold slack is +0.092 ns.
