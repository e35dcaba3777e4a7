.. ==========================================================================
.. interface.rst -- ports, registers, tables and link protocols
.. ==========================================================================

==========================
Brambling interface
==========================

Brambling drives the emitters of a matrix LED headlamp. It receives 128 x 64
beam images of 8-bit pixels from the lamp ECU, turns each emitter's footprint
into a 10-bit duty, schedules the PWM edges of every emitter under a cap on the
edges per phase window, and streams the emitter states to the LED driver ICs.
The host loads the footprint and gain tables and the registers over SPI.

In this document ``E`` is the number of emitters (the package parameter
``EMITTERS``, 1,536 to 2,048 in steps of 32), ``W = E/32`` is the number of
driver-link words in a slot and ``G = E/4`` is the number of emitter groups.
All figures for ``E = 2,048`` are given in parentheses.

1. Ports
========

The chip has 53 signal pads, listed in the table below. All inputs are
3.3 V CMOS through ``sg13g2_IOPadIn`` cells. The driver link uses
``sg13g2_IOPadOut30mA`` cells and ``spi_miso`` uses ``sg13g2_IOPadOut16mA``.

==================  =====  =====  ===============================================
Port                Dir    Width  Function
==================  =====  =====  ===============================================
``clk``             in     1      core clock, 100 MHz; scan clock in shift
``rst_n``           in     1      chip reset, active low
``test_mode``       in     1      1 selects ``clk`` for every domain
``scan_en``         in     1      1 shifts the scan chains (with ``test_mode``)
``beam_clk``        in     1      beam link clock, 50 MHz, within 100 ppm
``beam_sync``       in     1      high with pixel 0 of a beam frame
``beam_data``       in     8      pixel; scan inputs of chains 0 to 7 in shift
``spi_sclk``        in     1      SPI clock, mode 0, at most 10 MHz
``spi_cs_n``        in     1      SPI chip select, active low
``spi_mosi``        in     1      SPI data in, most significant bit first
``spi_miso``        out    1      SPI data out, most significant bit first
``drv_clk``         out    1      forwarded driver-link clock (``clk``)
``drv_sync``        out    1      high with word 0 of slot 0
``drv_latch``       out    1      high with the last word of every slot
``drv_data``        out    32     emitter states; scan outputs 0 to 7 in shift
==================  =====  =====  ===============================================

Twenty supply pads complete the ring of 73: five each of core VDD, core VSS,
IOVDD and IOVSS.

2. Beam link
============

2.1 Frame format
----------------

``beam_sync`` and ``beam_data`` are sampled on the rising edge of
``beam_clk``. A frame starts with ``beam_sync`` high and pixel 0, and
continues with pixels 1 to 8,191 on the following 8,191 edges, in raster
order. Pixel ``p`` is at ``x = p mod 128`` and ``y = p div 128``. After
pixel 8,191 the receiver ignores ``beam_data`` until the next ``beam_sync``.

``beam_clk`` may pause between any two edges, but after a frame's last pixel
it must give one more rising edge, because the receiver acts on each pixel at
the edge after the one that samples it. The frame completes with that edge.
Until it comes the frame is neither counted nor walked, and the 4,096 cycles
of section 7.1 hold only with it.

A ``beam_sync`` during a frame ends that frame without completing it and
starts a new one with the pixel sampled on the same edge. Each such restart
increments ``SYNC_RESTARTS``. ``beam_sync`` is ignored while ``CTRL.RX_EN`` is
0 (after its synchronizer), while the receiver is in reset, and from its
reset until a first ``beam_sync`` has been seen with ``RX_EN`` set.
A frame in progress when ``RX_EN`` is cleared continues to its last pixel.

2.2 Frame buffer
----------------

The frame buffer holds two frames in four banks of 512 words of 64 bits. A
pixel at ``(x, y)`` is stored in bank ``b = 2*y[0] + x[0]``, word
``{half, y[5:1], x[6:4]}``, byte ``x[3:1]`` (byte ``k`` is bits
``8k+7:8k``). Every 2 x 2 neighbourhood therefore spans the four banks.

The receiver packs each row's even and odd pixels into separate words and
passes the words through an 8-deep asynchronous FIFO. Word ``n`` of a frame
(0 to 1,023) holds row ``y = n div 16``, column block ``c = (n div 2) mod 8``
and parity ``x[0] = n mod 2``. A frame is complete when its word 1,023 has
been written. Its half then becomes the frame that the lanes read, and the
receiver writes the next frame into the other half. A frame that is restarted
is written again into the same half from word 0. Words that arrive before a
first word are discarded, and a frame whose last word is not word 1,023 is
not completed and not counted.

2.3 Frame CRC
-------------

From release 1.1 the chip keeps a CRC of every beam frame, so that the lamp
ECU can confirm that the image it sent is the image that the chip took. The
CRC is the CRC-32 of IEEE 802.3, listed below with its check value.

=====================  ==============================================
Parameter              Value
=====================  ==============================================
polynomial             0x04C11DB7, taken reflected (0xEDB88320)
initial value          0xFFFFFFFF
input and output       reflected (least significant bit first)
final XOR              0xFFFFFFFF
check value            0xCBF43926 over the ASCII string "123456789"
=====================  ==============================================

The CRC runs over the 8,192 pixel bytes of a frame in link order, pixel 0
first, as the receiver samples them on ``beam_clk``. It starts again at the
pixel of every ``beam_sync`` that the receiver takes, so a frame that is
restarted is summed from its restarting pixel. When pixel 8,191 is taken the
receiver holds the result until the last pixel of the next frame, and
``FRAME_CRC`` takes the held result in the ``clk`` cycle in which ``FRAMES``
increments for that frame. The two registers are therefore loaded on the same
``clk`` edge, and ``FRAME_CRC`` holds the CRC of the frame whose completion
last incremented ``FRAMES``. A frame that is not completed (restarted, cut by a
reset, or short of a word after a full FIFO) never changes ``FRAME_CRC``.

A read that the core performs in the cycle in which a completion changes the
two registers returns the old value of either (section 9). Completions are
at least 8,192 ``beam_clk`` periods (163.84 us) apart, so a host pairs the
two registers by reading ``FRAMES``, ``FRAME_CRC`` and ``FRAMES`` again.
When both ``FRAMES`` reads agree, the ``FRAME_CRC`` read belongs to the
frame that they count. The three reads take 288 ``spi_sclk`` cycles and two
gaps between transfers, 29.0 us at 10 MHz. Above 3 MHz five such reads fit
into one completion interval, so one repeat always suffices. At lower rates
frames that follow each other without a gap can complete inside every such
window, and a host reads the pair after clearing ``RX_EN``, once the frame in
progress has completed.

3. Footprint lists
==================

3.1 Entry format
----------------

The list table is 3,072 words of 64 bits in one address space (``u_lst0``
holds words 0 to 1,023, ``u_lst1`` 1,024 to 2,047 and ``u_lst2`` 2,048 to
3,071). Bits ``16k+15:16k`` of a word are the entry of lane ``k``. The
entry fields are given below.

=====  ========  ===========================================================
Bits   Field     Meaning
=====  ========  ===========================================================
15     end       last entry of this emitter's list
14:8   weight    unsigned, in units of 1/128; 0 is padding and reads nothing
7:4    dy        signed pixel offset in y from the emitter's base pixel
3:0    dx        signed pixel offset in x from the emitter's base pixel
=====  ========  ===========================================================

Emitter ``e`` sits in emitter column ``e mod 64`` and row ``e div 64``. Its
base pixel is ``(2*(e mod 64), 2*(e div 64))``. An entry addresses pixel
``x = (2*(e mod 64) + dx) mod 128``, ``y = (2*(e div 64) + dy) mod 64``.

3.2 Lanes and groups
--------------------

Lane ``k`` (0 to 3) serves emitters ``4g+k`` for group ``g = 0`` to
``G-1`` in order. The walk reads list words from address 0 upwards, one a
cycle when no stall applies. A walk can read up to four list words beyond the
last word that it uses, below word 3,072, and ``ACCESS`` counts these reads. Each lane adds ``pixel * weight`` for each of its
entries to its sum, which saturates at 2^24 - 1. A group ends on the first
word in which any of the four entries has its end bit set. All four lanes
then close their sums for the emitters of group ``g``, and the walk goes on to
group ``g+1`` with the next word. A word in which some but not all entries are
end entries is a format error and increments ``LIST_ERRORS``. The walk ends
when group ``G-1`` has ended. If word 3,071 is passed before that, the
group in progress and the remaining groups are closed with empty sums
(luminance 0), one group a cycle, without reading memory, and
``LIST_ERRORS`` is incremented once.

The luminance of an emitter is ``L = min(sum >> 7, 1023)``.

3.3 Bank reads and stalls
-------------------------

The entries of one list word with a non-zero weight each need one frame-buffer
word. Entries that need the same word of the same bank share one read. A
word needs as many cycles as the largest number of different words requested
from one bank, and at least one. Each cycle beyond the first is a conflict
stall and is added to ``CONFLICT_STALLS``. In every cycle in which the
receiver writes the frame buffer, the lanes issue no read.

The results of a group enter a queue of eight results, from which the gain
stage takes one emitter a cycle in emitter order. Before the first read of a
group's last word, the walk waits until at most four results are queued. The
group's four results join the queue in the cycle of that word's last read,
and one result leaves the queue every cycle.

3.4 Layout rule
---------------

A valid table meets three conditions, which the project's list-layout
generator checks for every table that it writes.

* The four lists of a group have the same length, with padding entries of
  weight 0 in the shorter ones, so the four end bits of a group are in one
  word.
* The table, counted without receiver stalls, finishes its last result by
  cycle 3,776 of the walk (section 7.1).
* No more than 3,072 words are used.

The generator orders the entries of each word so that the four lanes read
different banks where the footprints allow it, and reports the conflicts
that remain.

4. Gain and duty
================

The gain table is 1,024 words of 64 bits in ``u_gain``. Word ``e div 2`` holds
emitter ``e`` in bits 31:0 when ``e`` is even and in bits 63:32 when it is odd.
The fields of each half are given below.

=====  ============  =======================================================
Bits   Field         Meaning
=====  ============  =======================================================
31:16  gain          unsigned aging gain, 16,384 is 1.0
15:4   coefficient   signed thermal coefficient, in 1/4,096 per degree
3:0    zone          index of the zone temperature register
=====  ============  =======================================================

The sixteen zone temperatures ``T`` are signed 8-bit registers in degrees
relative to the calibration temperature. The duty is computed as follows.

::

    F = min(max(4096 + coefficient * T[zone], 0), 8191)
    D = min((L * gain * F) >> 26, 1023)

The zone temperatures and the cap are sampled when a walk starts, so a write
during a walk applies from the next frame.

5. Edge scheduler
=================

5.1 Placement
-------------

A PWM period has 1,024 slots in 32 windows of 32 slots. Emitter ``e`` with
duty ``D`` is on for ``D`` slots of each period, from its rise slot to its
fall slot. The scheduler takes the emitters in order, one a cycle, and places
each under the cap ``C`` sampled at the start of the walk. For emitter ``e``:

* the rise slot within its window is ``r = (e div 32) mod 32`` and the
  preferred window is ``pw = e mod 32``;
* ``k = (r + D) div 32`` and the fall slot within its window is
  ``(r + D) mod 32``;
* window ``w`` is free when its rise count is below ``C`` and the fall count of
  window ``(w + k) mod 32`` is below ``C``;
* the emitter takes the first free window in the order ``pw``, ``pw + 1``,
  and so on modulo 32, and both counts are incremented.

An emitter with ``D = 0`` is placed dark: it gets a fall event with slot ``r``
in the first window from ``pw`` whose fall count is below ``C``, and no rise
event. An emitter with ``D > 0`` that finds no free window is placed dark the
same way and increments ``DARK``. Because ``C`` is at least ``W`` and every
emitter writes exactly one fall event, a window with room for the fall always
exists.

5.2 Event lists
---------------

Each of the two event frames (A and B) has a rise memory and a fall memory of
1,024 words (``u_evr0``/``u_evf0`` for A, ``u_evr1``/``u_evf1`` for B). Event
``i`` of window ``w`` is at word ``32w + (i div 4)``, bits
``16(i mod 4)+15 : 16(i mod 4)``. An event holds the emitter number in bits
15:5 and the slot within the window in bits 4:0. A window holds at most
``2W`` events of each kind (128). The per-window rise and fall counts of each
frame are kept in registers beside the memories.

5.3 Frame-ready
---------------

A walk writes the event frame that playback is not playing. While no frame
is playing, it writes frame B if frame A is ready and frame A otherwise. The frame's ready
flag is cleared and its counts are zeroed when the walk starts, and the flag
is set when the last emitter has been placed. ``READY_TIME`` then records
``TIME``. If playback switches frames in the cycle in which a walk starts, the
switch is made first and the walk writes the frame that playback has left.

6. Playback and driver link
===========================

6.1 Slot stream
---------------

Playback keeps one state bit for each emitter. A slot lasts ``W`` cycles, in
which the state is sent as ``W`` words of 32 bits on ``drv_data``: word ``j``
carries emitters ``32j`` to ``32j+31``, emitter ``32j+i`` on bit ``i``.
``drv_latch`` is high with word ``W-1`` of every slot and ``drv_sync`` is
high with word 0 of slot 0. The words follow each other with no gap, so a
period is ``1,024 W`` cycles, 49,152 cycles (2.03 kHz) at 1,536 emitters
and 65,536 cycles (1.53 kHz) at 2,048. ``drv_data``, ``drv_sync`` and
``drv_latch`` change after the rising edge of ``drv_clk`` and are taken by the
drivers on its next rising edge.

The state sent in slot ``s`` is the state sent in slot ``s-1`` with the events
of slot ``s`` applied: each rise event of the playing frame's window
``s div 32`` with slot ``s mod 32`` sets its emitter, and each such fall event
clears it. A rise and a fall for one emitter in one slot cannot come from a
valid frame. After ``rst_n`` all states are 0, no frame is playing, and the
stream starts with word 0 of slot 0 within 16 cycles of the release of the
``clk`` reset.

6.2 Frame switch
----------------

The frame that plays window ``w+1`` is decided in one cycle, ``W + 8``
cycles before word 0 of slot ``32(w+1)`` is on ``drv_data``, from the ready
flags as they stand in that cycle. A frame counts as ready there when its
ready flag is set in that cycle. Playback changes
to the other frame when the other frame is ready, has become ready since the
playing frame was taken, and the playing frame has played at least 32 whole
windows, window ``w`` included. A frame that playback has left is therefore
never taken again until a walk has rewritten it. After reset no frame
is playing, and the first ready frame is taken at the next such decision. A switch adds no edge:
the emitter states carry over, and every window's edges come from one frame's
lists. Because a frame plays for at least one period, every edge of its lists
plays at least once, so an emitter's state agrees with the new schedule
within one period after a switch. In that first period an emitter can stay on
or off past the point that either schedule gives it, and the number of
transitions in any window stays within the cap of the frame that plays it.
``SWITCHES`` counts the switches, the first frame taken after reset
included. The frame select in ``STATUS`` changes in the decision cycle,
``W + 8`` cycles before the new frame's first window reaches ``drv_data``. A
frame that was already ready when the other frame was taken is not counted
as newly ready, and a ready flag that rises in the decision cycle itself
counts.

7. Timing and throughput
========================

7.1 Frame latency
-----------------

A drive frame is ready within 4,096 core cycles of its beam frame's last
pixel at the pad. The parts of that figure are listed below.

=================================================  ========================
Part                                               Cycles
=================================================  ========================
last pixel to the last frame-buffer write          at most 12
frame complete to the first list read              at most 6
walk, without receiver stalls (layout rule)        at most 3,776
receiver write stalls during the walk              at most walk / 15 + 1
result queue and gain pipeline                     at most 16
scheduler placement to frame-ready                 at most 8
=================================================  ========================

With the limit of the layout rule this gives at most
``12 + 6 + 3,776 + 253 + 16 + 8 = 4,071`` cycles. The walk time of a table is the
cycle model of section 3.3: each list word takes its bank-read cycles, and a
group's last word waits until the result queue has room for four results,
with the queue draining one result a cycle.

7.2 Time stamps
---------------

``TIME`` counts core cycles. It is 0 in the cycle that follows the release of
the ``clk`` reset after ``rst_n``, which is the second rising ``clk`` edge after ``rst_n`` rises,
and increases by one on every rising edge after that. ``READY_TIME`` holds the
value of ``TIME`` in the first cycle in which a frame-ready flag reads 1.

8. SPI
======

8.1 Transfers
-------------

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. Bits are sent most
significant first. A transfer starts with ``spi_cs_n`` falling and holds the
fields in the table below.

==========  ======  =======================================================
Field       Bits    Content
==========  ======  =======================================================
command     8       bit 7: 1 read, 0 write; bits 1:0: space; others 0
address     16      first word or register address
dummy       8       reads only
data        64 x n  one or more words; the 16-bit address increments after
                    each word and wraps from 0xFFFF to 0x0000
==========  ======  =======================================================

The spaces are 0 for registers, 1 for the list table and 2 for the gain table.
Space 3 and addresses beyond a table are ignored on writes and read as 0.
A list burst of four words from 0xFFFE therefore ignores its first two words
and writes list words 0 and 1. Register data is the low bits of the 64-bit
word, and the other bits read 0.

A write is performed when the last bit of each data word has been received.
The core completes a table read within 32 ``clk`` cycles of the request,
which the eight clocks of the dummy byte allow at 10 MHz.
A read of word ``n`` is requested after the address (for the first word) or
at the first bit of word ``n-1``, and its data is shifted out in the 64 clocks
of word ``n``. ``spi_miso`` is 0 outside the data words of a read. A transfer
cut short by ``spi_cs_n`` rising discards the word in progress. Between
transfers ``spi_cs_n`` must stay high for at least 100 ns.

The host changes ``spi_mosi`` after each falling edge of ``spi_sclk``, and
the new bit is valid within 40 ns. ``spi_miso`` is valid 35 ns before the
next rising edge. ``spi_cs_n`` falls at least 50 ns before the first rising
edge and rises after the last falling edge, with ``spi_sclk`` low. Each
phase of ``spi_sclk`` lasts at least 50 ns and may be longer.

The core performs a register access in the cycle that ends with the fourth
or fifth rising ``clk`` edge after the ``spi_sclk`` edge that requests it.

8.2 Table access and order
--------------------------

An SPI access to a table memory takes one cycle of that memory, and the lanes
or the gain stage stall for that cycle. The table data used by a walk that
runs during an SPI write is not defined word by word: each word read by the
walk is either the old or the new data. To load consistent tables, the host
writes them with ``CTRL.RX_RESET`` set and no walk busy (Brambling
integration notes, section 4.3).

9. Registers
============

The registers are 32 bits wide or less and are listed in the table below.
Event counters are 16 bits. ``SYNC_RESTARTS`` and ``LIST_ERRORS`` saturate
at 65,535 from release 1.2 (section 9.1); the other event counters wrap at
65,535 in every release. All counters are cleared only by ``rst_n``.

=======  ===================  ====  ==========  ===========================================
Address  Name                 Type  Reset       Function
=======  ===================  ====  ==========  ===========================================
0x00     ``ID``               R     0x4252xxxx  bits 15:0 hold ``E``
0x01     ``CTRL``             RW    0           bit 0 ``RX_EN``, bit 1 ``RX_RESET``,
                                                bit 2 ``CORE_RESET``
0x02     ``CAP``              RW    ``W``       edge cap per window; writes are clamped
                                                to ``W`` .. ``2W``
0x03     ``STATUS``           R     0           bit 0 frame A ready, bit 1 frame B ready,
                                                bit 2 frame B playing, bit 3 a frame
                                                playing, bit 4 walk busy
0x04     ``FRAMES``           R     0           beam frames completed
0x05     ``SYNC_RESTARTS``    R     0           frames restarted by ``beam_sync``;
                                                saturates at 65,535 (release 1.2)
0x06     ``CONFLICT_STALLS``  R     0           bank-conflict stall cycles, all walks
0x07     ``DARK``             R     0           emitters with ``D > 0`` placed dark
0x08     ``LIST_ERRORS``      R     0           list format errors; saturates at 65,535
                                                (release 1.2)
0x09     ``TIME``             R     0           core cycle count, 32 bits
0x0A     ``READY_TIME``       R     0           ``TIME`` at the last frame-ready, 32 bits
0x0B     ``SWITCHES``         R     0           frame switches of playback
0x0C     ``FRAME_CRC``        R     0           CRC-32 of the last completed beam frame,
                                                32 bits (section 2.3, release 1.1)
0x10+z   ``ZONE_TEMP[z]``     RW    0           signed zone temperature, 8 bits, z = 0..15
0x20+m   ``ACCESS[m]``        R     0           accesses of memory m, 32 bits, m = 0..11
0x2C     ``BUSY_LANES``       R     0           cycles with a walk in progress, 32 bits
0x2D     ``BUSY_GAIN``        R     0           duties issued by the gain stage, 32 bits
0x2E     ``BUSY_SCHEDULER``   R     0           fall events written (one an emitter), 32 bits
0x2F     ``BUSY_PLAYBACK``    R     0           event memory reads by playback, 32 bits
=======  ===================  ====  ==========  ===========================================

In every slot playback reads the rise and fall lists of the window that it
prepares, ``ceil(n/4)`` words of a list of ``n`` events, and no other event
words. ``BUSY_PLAYBACK`` therefore grows in each slot by the sum of these two
figures for the window of the next slot, and ``ACCESS`` of an event memory by
the same reads plus the scheduler's writes. While no frame is playing,
playback reads no event words.

The memory index ``m`` of ``ACCESS`` runs over ``u_fb0`` to ``u_fb3``
(0 to 3), ``u_lst0`` to ``u_lst2`` (4 to 6), ``u_gain`` (7), ``u_evr0``,
``u_evf0``, ``u_evr1`` and ``u_evf1`` (8 to 11). An access is a cycle in
which the memory is enabled for a read or a write. The 32-bit activity
counters wrap and serve throughput and power measurements. Counters take
their events through one register stage, so a read trails them by one cycle.
``CAP`` takes bits 31:0 of the written word as its value before clamping.

Release 1.0 has no ``FRAME_CRC``, and address 0x0C reads 0 there.
Reads of addresses that hold no register return 0, and writes to them or
to read-only registers are ignored. A register write and an internal update
of the same register cannot meet, because the writable registers have no
internal source. A read returns the
value of the register in the cycle in which the core performs it.

9.1 Saturating error counters
-----------------------------

The lamp ECU reads ``SYNC_RESTARTS`` and ``LIST_ERRORS`` seldom, for
diagnostics. From release 1.2 these two counters saturate, so that a count
that has passed 65,535 events cannot read low: each counts up to 65,535 and
then holds until ``rst_n`` clears it. ``FRAMES``, ``CONFLICT_STALLS``,
``DARK``, ``SWITCHES`` and the 32-bit activity counters keep wrapping.
``FRAMES`` must wrap, since a host pairs ``FRAME_CRC`` with a frame by two
reads of ``FRAMES`` (section 2.3), which a held count would make agree
across frames.

==========================  ==========================  ====================
Event counter               Releases 1.0 and 1.1        Release 1.2
==========================  ==========================  ====================
``SYNC_RESTARTS`` (0x05)    wraps                       saturates
``LIST_ERRORS`` (0x08)      wraps                       saturates
the other four              wrap                        wrap
==========================  ==========================  ====================

Each event of a unit reaches its counter through one register stage, and
the count takes it on the ``clk`` edge that ends the next cycle, so a read
trails the event by one cycle. The table gives the outcome of one event at
each count near the top.

=====================  ===========================  ==========================
Count at the event     Release 1.2                  Releases 1.0 and 1.1
=====================  ===========================  ==========================
65,533                 65,534                       65,534
65,534                 65,535                       65,535
65,535                 65,535: the event is not     0, and counting goes on
                       counted, and the count       from there
                       holds until ``rst_n``
=====================  ===========================  ==========================

The count takes 65,535 on a ``clk`` edge. A read that the core performs in
the cycle that ends with that edge returns 65,534, as for any other
increment, and every read after it returns 65,535 until ``rst_n`` is
applied. Reads do not clear a count, and writes to these addresses are
ignored. No register names the release, so a host that must tell a
saturated count from a wrapped one takes the release from elsewhere.

In test mode (section 11) the register file's clock gates are open and the
counters load on every ``clk`` edge. The saturation acts through the
counter's clock gate, so a saturating counter passes 65,535 and wraps
there, as in releases 1.0 and 1.1.

10. Resets
==========

10.1 Reset sources
------------------

The table below gives each reset, what it clears and its minimum length.

====================  ======================================================  ============
Reset                 Clears                                                  Minimum
====================  ======================================================  ============
``rst_n`` low         everything except the memory contents and the SPI bit   100 ns
                      counter and shift register, asynchronously; released
                      in ``clk`` and ``beam_clk`` through two-flop
                      synchronizers
``CTRL.RX_RESET``     receiver, both sides of the beam FIFO, frame-buffer     4 beam_clk
                      write state                                             and 4 clk
``CTRL.CORE_RESET``   receiver, both sides of the beam FIFO, frame-buffer     4 beam_clk
                      write state, lanes, gain, scheduler walk                and 4 clk
``spi_cs_n`` high     SPI bit counter and shift register                      100 ns
====================  ======================================================  ============

Registers that no read shows and that have no reset (the synchronizers, the
table-port pipeline and the SRAMs' read registers) settle while the clocks
run during ``rst_n``. Any write of a ``CTRL`` bit over SPI lasts far longer
than its minimum.

10.2 Single-domain resets
-------------------------

``RX_RESET`` and ``CORE_RESET`` hold both sides of the beam FIFO in reset.
The read side is released in the first ``clk`` cycle after the bit is
cleared and the write side two to three ``beam_clk`` edges later, so the read
side is always released first. The receiver then drops pixels until a
``beam_sync`` arrives. A frame that was partly written is lost. After ``RX_RESET`` the next frame
is written into the same half, so the half that a walk reads is never
overwritten. The one exception is a reset that takes effect in the cycle in
which a frame's last word completes it: the half select still changes, but
the frame is neither counted nor walked, and the next frame is written into
the other half. No walk is running then, because a walk ends within 4,096
cycles of its frame's completion and frames complete at least 163.84 us
apart. ``CORE_RESET`` also clears the half select, and the next frame
is written into half 0.

``CORE_RESET`` stops a walk. While it is set, SPI accesses to the list and
gain tables are dropped and reads of them return 0, because the table ports
belong to the pipeline that it holds; register accesses are served as usual. The event frame that the walk was writing stays
not ready. Playback, the playing frame, the per-frame counts and ready flags,
the registers and the SPI slave are not reset, so the driver link keeps
playing the current frame unchanged. A frame that has completed, but whose
walk has not started by the ``clk`` edge on which ``CTRL`` takes
``CORE_RESET``, is not walked, and the ready flags keep their values.

10.3 SPI after a reset
----------------------

The SPI request and acknowledge toggles, the held command, address and data,
and the read-data register are cleared by ``rst_n`` alone. The bit counter and
shift register are cleared only by ``spi_cs_n`` high, which is blocked in
test mode. After ``rst_n`` the slave ignores ``spi_sclk`` until a transfer
starts with the bit counter cleared, so the rest of a transfer that a reset
cut is ignored. ``spi_cs_n`` must be high while the chip is powered up.
The SPI slave takes ``rst_n`` without a reset synchronizer, so the host must
hold ``spi_sclk`` low from 10 ns before to 10 ns after ``rst_n`` rises.

10.4 First access after a reset
-------------------------------

The core accepts an SPI request from the first ``clk`` cycle after its reset
ends. The receiver's reset is released through its synchronizer two to three
``beam_clk`` edges after the frame-buffer side is released (the third ``clk``
edge after ``rst_n`` rises, or the first ``clk`` edge after a ``CTRL`` reset
bit is cleared). The receiver accepts a ``beam_sync`` from the first
``beam_clk`` edge after that release. A change of ``RX_EN`` reaches the
receiver on the second or third rising ``beam_clk`` edge after the ``clk``
edge on which ``CTRL`` takes it, and a ``beam_sync`` sampled on that edge is
the first that the new value governs.

10.5 Frame CRC and the resets
-----------------------------

``FRAME_CRC`` is cleared by ``rst_n`` alone, and reads 0 from the reset until
the first frame completes after it. The table below gives the outcome of each
reset, and of clearing ``RX_EN``, during a frame.

==========================  =================================================
Event during a frame        Outcome
==========================  =================================================
``rst_n`` low               ``FRAMES`` and ``FRAME_CRC`` read 0 until the
                            first completion after the reset
``RX_RESET`` set            the frame is lost and its partial CRC discarded;
                            ``FRAMES`` and ``FRAME_CRC`` keep their values,
                            and the next frame taken after a ``beam_sync``
                            gives its own CRC
``CORE_RESET`` set          as ``RX_RESET``
reset at the last pixel     ``RX_RESET`` or ``CORE_RESET`` set within a few
                            cycles after the last pixel: the frame is counted
                            with its CRC when its last word completed it in
                            ``fb_ctrl`` no later than the ``clk`` edge on which
                            ``CTRL`` took the write, and is lost otherwise;
                            ``FRAMES`` and ``FRAME_CRC`` are loaded together or
                            not at all
``RX_EN`` cleared           the frame completes and its CRC is taken as usual;
                            no frame starts until ``RX_EN`` is set again
==========================  =================================================

The receiver's held result is cleared by no reset, and no read shows it
before a completion loads it into ``FRAME_CRC``. A ``CTRL``
reset that starts after a frame's completion has been counted in ``clk``
therefore cannot change the CRC that ``FRAME_CRC`` takes with that count.

10.6 Saturated counters and the resets
--------------------------------------

Only ``rst_n`` clears ``SYNC_RESTARTS`` and ``LIST_ERRORS`` (section 10.1).
The table gives the outcome of each reset for a count that has saturated at
65,535 in release 1.2.

===================  =========================================================
Reset                Outcome for a saturated count
===================  =========================================================
``rst_n`` low        cleared to 0 asynchronously; after the reset the counter
                     counts from 0 again, so the first event reads 1
``CTRL.RX_RESET``    holds 65,535; the frame that the reset cuts is lost and
                     is not counted as a restart
``CTRL.CORE_RESET``  holds 65,535; the walk that the reset stops counts no
                     further errors, and later walks' errors are not counted
``spi_cs_n`` high    holds 65,535; only the SPI bit counter and shift register
                     are cleared, and a read that it cuts returns no data
===================  =========================================================

In releases 1.0 and 1.1 the same holds for any count: the three resets other
than ``rst_n`` leave the counters as they are. In every release, a restart
or list error that its unit signals in the last few cycles before
``RX_RESET`` or ``CORE_RESET`` takes effect is not counted, because the
reset clears the unit's event before the counter takes it.

11. Test modes
==============

With ``test_mode`` high, ``clk`` clocks every flip-flop through the clock
muxes, the reset synchronizers pass ``rst_n`` directly and the register
resets of ``CTRL`` are masked. The clock gates of the register file and the
SPI slave are open, so their registers load on every ``clk`` edge, while the
gates of the SRAM read registers keep their function. With ``scan_en`` high
as well, every clock gate is open, every SRAM is disabled, and eight scan
chains shift from ``beam_data[i]`` to ``drv_data[i]`` at up to 25 MHz. With
``scan_en`` low the flip-flops capture their functional inputs.
