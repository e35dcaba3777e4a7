.. ==========================================================================
.. integration.rst -- pinout, supplies, start-up and hand-off of brambling
.. ==========================================================================

===========================
Brambling integration notes
===========================

Brambling sits between the lamp ECU and the LED driver ICs of a matrix
headlamp. The ECU sends beam images on the beam link, a host loads the tables
and registers over SPI, and the chip drives the states of its 1,536 emitters
to the driver ICs on a 32-bit link with a forwarded clock. A slot of the link
is 48 words, and a PWM period of 1,024 slots is 49,152 cycles (2.03 kHz).
Port functions, link protocols and registers are defined in Brambling
interface. Pad positions are given in Brambling floorplan.

1. Pinout
=========

The 73 pads are grouped by interface as listed in the table below. Each
signal pad instance is named ``pad_<port>`` or ``pad_<port>_<bit>``, and the
supply pads ``pad_vdd_0`` to ``pad_vdd_4``, ``pad_vss_0`` to ``pad_vss_4``,
``pad_iovdd_0`` to ``pad_iovdd_4`` and ``pad_iovss_0`` to ``pad_iovss_4``.

==============  ============================================  ====  ================================  ==============================
Interface       Ports                                         Pads  Pad cell                          Side
==============  ============================================  ====  ================================  ==============================
Beam link       ``beam_clk``, ``beam_sync``, ``beam_data``    10    ``sg13g2_IOPadIn``                west, south half
Driver link     ``drv_clk``, ``drv_sync``, ``drv_latch``,     35    ``sg13g2_IOPadOut30mA``           east, and east half of south
                ``drv_data``
SPI             ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``      3     ``sg13g2_IOPadIn``                north, east of the notch
SPI             ``spi_miso``                                  1     ``sg13g2_IOPadOut16mA``           north, east of the notch
Reset, test     ``rst_n``, ``test_mode``, ``scan_en``         3     ``sg13g2_IOPadIn``                north, beside SPI
Core clock      ``clk``                                       1     ``sg13g2_IOPadIn``                south, below the inner corner
Core supply     VDD, VSS                                      10    ``sg13g2_IOPadVdd``,              away from the notch
                                                                    ``sg13g2_IOPadVss``
IO supply       IOVDD, IOVSS                                  10    ``sg13g2_IOPadIOVdd``,            among the driver-link pads
                                                                    ``sg13g2_IOPadIOVss``
==============  ============================================  ====  ================================  ==============================

All inputs are 3.3 V CMOS. The driver-link outputs and ``spi_miso`` are
specified into 10 pF.

2. Supplies
===========

The chip has a core supply and an IO supply, each on five pads of each
polarity, as listed in the table below. The voltage ranges are those of the
library corners.

==============  =========  ===========  ===============  ==================================================
Supply          Pads       Nominal      Range            Feeds
==============  =========  ===========  ===============  ==================================================
VDD, VSS        5 + 5      1.20 V       1.08 to 1.32 V   core ring, standard cells, SRAM periphery and array
IOVDD, IOVSS    5 + 5      3.3 V        3.0 to 3.6 V     pad drivers and input buffers
==============  =========  ===========  ===============  ==================================================

The core ring runs round the L-shaped core and is fed from the core supply
pads. The static drop inside the die is limited to 1.6% of VDD at the power of
the power virus (Brambling specification, section 3.4). The core current
follows from the virus power of the routed design.

The IO supply carries the driver link. Each output charges 10 pF through
3.3 V, which is 33 pC a rising edge. With the words alternating between all
ones and all zeros, each of the 34 data outputs rises every other cycle, and
``drv_clk`` rises in each cycle. The derived IO figures are given in the table
below.

==============================================  ================
Item                                            Value
==============================================  ================
energy of a rising edge, 10 pF x (3.3 V)^2      109 pJ
one data output, rising every other cycle       5.4 mW
34 data outputs and ``drv_clk``                 about 0.2 W
mean IOVDD current                              about 60 mA
charge of 34 outputs rising on one edge         1.1 nC
==============================================  ================

The bench run ``workload`` toggles 30.9 of the 32 data bits a cycle, close
to this case. The IO supply pads sit among the driver-link pads for this
reason, and the board should decouple IOVDD close to them.

3. Reset and power-up
=====================

The chip is started in the steps below.

1. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n``
   high while the supplies come up. ``spi_cs_n`` must stay high whenever the
   chip is powered and no transfer is in progress.
2. Start ``clk`` and ``beam_clk``. ``rst_n`` clears the chip asynchronously,
   but its release is synchronized in both clocks, so both must run when it
   rises.
3. Release ``rst_n`` at least 100 ns after the supplies and clocks are
   stable. The core leaves reset on the second rising ``clk`` edge after the
   release, where ``TIME`` starts from 0 (Brambling interface, section 7.2).
4. The driver link starts within 16 cycles with word 0 of slot 0 and all
   emitters off. It stays dark until the first frame plays, and the driver ICs
   should take no data before the first ``drv_sync``.
5. Load the tables and registers over SPI (section 4). The core accepts a
   request from the first ``clk`` cycle after its reset ends.
6. Set ``CTRL.RX_EN``. The receiver then takes the next frame that starts
   with ``beam_sync``.

The first complete frame is ready within 4,096 cycles of its last pixel.
Playback takes it at the next switch decision, which comes once a window of
1,536 cycles, and its first window reaches ``drv_data`` 56 cycles after that
decision. ``SWITCHES`` then reads 1, because it counts the first frame taken
after reset.

A reset during an SPI transfer cuts the transfer. After ``rst_n`` the slave
ignores ``spi_sclk`` until a transfer starts with ``spi_cs_n`` high first, so
the host raises ``spi_cs_n`` for at least 100 ns and repeats the transfer
(Brambling interface, section 10.3).

4. Host programming
===================

4.1 Transfers
-------------

A transfer is a command byte, a 16-bit address and, for reads, a dummy byte,
followed by one or more 64-bit data words (Brambling interface, section 8.1).
The command bytes are listed in the table below.

=============  ==========  ============================================
Command        Byte        Space
=============  ==========  ============================================
write          0x00        registers
write          0x01        list table, words 0 to 3,071
write          0x02        gain table, words 0 to 767 in use
read           0x80        registers
read           0x81        list table
read           0x82        gain table
=============  ==========  ============================================

The address increments after each data word, so a table is loaded in one
burst. The time of the main transfers at 10 MHz is given in the table below.
``spi_cs_n`` must then stay high for at least 100 ns.

=======================================  ==============  ==============
Transfer                                 Bits            At 10 MHz
=======================================  ==============  ==============
register write                           88              8.8 us
register read                            96              9.6 us
list table, 3,072 words                  196,632         19.7 ms
gain table, 768 words                    49,176          4.9 ms
=======================================  ==============  ==============

The gain table holds two emitters a word, so 768 of its 1,024 words are used.
The remaining words can be written and read back, and the chip does not use
them.

4.2 Start-up sequence
---------------------

After reset the host sets up the chip with the transfers below, in this
order.

====  ==================================  ==========================================================
Step  Transfer                            Content
====  ==================================  ==========================================================
1     read ``ID`` (0x00)                  check 0x42520600, the emitter count 1,536 in bits 15:0
2     write ``CTRL`` (0x01) = 0           receiver off
3     write list table from word 0        footprint lists that meet the layout rule
4     write gain table from word 0        gain, thermal coefficient and zone of each emitter
5     write ``ZONE_TEMP`` (0x10 to 0x1F)  present zone temperatures
6     write ``CAP`` (0x02)                edge cap per window, 48 to 96
7     read back tables and registers      optional check
8     write ``CTRL`` (0x01) = 1           receiver on
====  ==================================  ==========================================================

A list table must meet the layout rule of Brambling interface, section 3.4.
``tools/list_layout.py`` checks a table and computes its walk time. A table
that it rejects must not be loaded, because its frames can miss the latency
limit or be counted in ``LIST_ERRORS``.

4.3 Updates in operation
------------------------

Zone temperatures and the cap may be written at any time. They are sampled
when a walk starts, so a write applies from the next frame. The tables are
changed with the receiver held in reset, in the steps below.

1. Write ``CTRL`` = 2 (``RX_RESET`` set, ``RX_EN`` clear), which drops a
   frame in progress, and wait until ``STATUS`` bit 4 (walk busy) reads 0.
2. Write the changed words of the list or gain table.
3. Write ``CTRL`` = 1.

A frame that completed by the ``clk`` edge on which ``CTRL`` took the write
in step 1 is still walked, and the wait in step 1 covers that walk. After it
no frame is walked while ``RX_RESET`` is set. Playback takes a frame only
if it has become ready since the playing frame was taken, so the last frame
taken keeps playing until new beam frames arrive.

``CTRL.RX_RESET`` restarts the receiver after a fault on the beam link.
``CTRL.CORE_RESET`` restarts the pipeline from the receiver to the scheduler
while the current frame keeps playing, and the next frame is written into
half 0 of the frame buffer. While ``CORE_RESET`` is set, SPI accesses to the
list and gain tables are dropped and table reads return 0, so the tables are
written only with the bit clear. Register accesses are served as usual. Each
bit is set by one write and cleared by a second one.

The host watches ``STATUS`` and the event counters ``FRAMES``,
``SYNC_RESTARTS``, ``CONFLICT_STALLS``, ``DARK``, ``LIST_ERRORS`` and
``SWITCHES``. A count that rises in ``LIST_ERRORS`` or ``DARK`` points to a
table or a cap that does not suit the footprints. ``SWITCHES`` stops rising
when the beam link stops.

From release 1.1 the register ``FRAME_CRC`` (0x0C) holds the CRC-32 of the
frame whose completion last incremented ``FRAMES``. The host compares it with
the CRC that the ECU computed over the frame it sent, and pairs the two
registers by reading ``FRAMES``, ``FRAME_CRC`` and ``FRAMES`` again until the
two counts agree, or, below the SPI rate given there, with ``RX_EN`` cleared
(Brambling interface, section 2.3).

4.4 Activity counters
---------------------

The 32-bit activity counters at 0x20 to 0x2F measure throughput and memory
activity (Brambling interface, section 9). They wrap and trail their events
by one cycle, so the host takes the difference of two readings over a known
number of cycles of ``TIME``. Their growth in normal operation is given in
the table below.

=====================  ==================================================================
Counter                Growth
=====================  ==================================================================
``ACCESS[m]``          one for each cycle in which memory ``m`` is read or written
``BUSY_LANES``         one for each cycle with a walk in progress
``BUSY_GAIN``          1,536 for each walk, one a duty
``BUSY_SCHEDULER``     1,536 for each walk, one a fall event
``BUSY_PLAYBACK``      in each slot, ``ceil(n/4)`` for each of the rise and fall lists of
                       the window that playback prepares, with ``n`` events in the list
=====================  ==================================================================

``ACCESS`` of an event memory grows by the playback reads of that memory and
by the writes of the scheduler.

5. Test mode
============

With ``test_mode`` high, ``clk`` clocks all flip-flops, the unit resets follow
``rst_n`` directly, and ``CTRL.RX_RESET`` and ``CTRL.CORE_RESET`` have no
effect, and the 45 clock gates of the register file and the SPI slave are
open. With ``scan_en`` high as well, the 12 clock gates of the SRAM read-data
registers are open too, the SRAMs are disabled and the eight scan chains
shift (Brambling test notes, section 5). With ``scan_en`` low the flip-flops
capture their functional inputs. The pin roles are given in the table below.

=======================  ===========================================================
Pin                      Role in test mode
=======================  ===========================================================
``test_mode``            1
``scan_en``              1 to shift, 0 to capture
``clk``                  scan clock, 25 MHz at most
``rst_n``                held high, except to reset the chip between patterns
``beam_data[7:0]``       scan inputs of chains 0 to 7
``drv_data[7:0]``        scan outputs of chains 0 to 7
``spi_cs_n``             any level, its clear of the SPI flops is blocked
other inputs             held at a known level by the tester
=======================  ===========================================================

The tester drives the scan inputs 5 ns to 20 ns after the rising ``clk`` edge
at the pin and samples the scan outputs 10 ns before the next rising edge. The
chains of the placed design hold 1,146 or 1,147 flip-flops (run m1-03), so a
load takes about 46 us at 25 MHz.

The SRAMs are outside the scan chains, and their BIST ports are tied off. The
list and gain memories can be tested over SPI by writing and reading back
patterns. The frame buffer and the event memories are tested through the
function, with a known frame checked at the driver link.

In the application ``test_mode`` and ``scan_en`` are tied low.

6. Hand-off views
=================

The views in the table below are built by ``make`` from the final routed
database. The status gives the run that they were last built from. They carry
the open items of that run (``signoff/pending``), and are not signed off.
The table gives release 1.0's views. Release 1.1's are built by the same
rules on the ECO's database in ``build/eco/flow``: the GDS and the pinout in
``make signoff-crc``, the LEF, Liberty, netlist, SPEF and SDC by ``make
eco-handoff``; its virus activity is the power check's of the release 1.1
sign-off run, not kept as a view. Their status is given in Brambling release
notes, section 1.5.

===============  ==============================================================  ======================
View             Content                                                         Status
===============  ==============================================================  ======================
GDS              layout with seal ring and fill (``make gds``)                   built, run m3-04
LEF              outline, pins and obstructions (``make handoff``)               built, run m4-01
Liberty          timing model at the slow, typical and fast corners, one         built, run m4-01
                 session each (``make handoff``)
netlist          Verilog gate-level netlist with pad cells                       built, run m4-01
SPEF             parasitics extracted from the routed layout, one file a corner  built, run m4-01
                 at sign-off's capacitance scale
SDC              constraints of the modes ``func`` and ``shift``                 built, run m4-01
pinout           pad names, nets, sides, order and bond-pad centres              built from the routed
                 (``make pinout``, Brambling pinout)                             database
virus activity   switching activity of every pin over the window of the          built, run m3-04
                 ``workload`` run, as the power check read it (toggle rate and   (``make
                 duty, OpenSTA form), with the added SRAM access power stated    virus-activity``)
===============  ==============================================================  ======================

Figures in the hand-off that rest on estimates, such as the SRAM access power
added for missed cycles, are stated as such in the view that carries them.
Each corner's SPEF is the extraction that the sign-off command reads, with
its capacitance scaled in the ``*C_UNIT`` line as that command scales it:
1.12 pF at the slow corner, 1 pF at the typical one and 0.88 pF at the fast
one. The timing model of each corner is written from that corner's SPEF in
a session with no other corner loaded. It carries no on-chip variation
derate and no input driving cell, so the user's own derates and drivers
apply on top. At the slow corner the model gives 6.978 ns from ``clk`` to
``drv_latch`` rising at 2 pF, and OpenSTA gives 7.326 ns on the same SPEF
with the 5% late derate, which is 6.977 ns without it (run m4-01).

The virus activity (``brambling_virus_activity.tcl.gz``) is the switching
activity that the power check of ``signoff run`` read, kept as written. It
is a Tcl file with one line for every net and pin of the routed netlist,
each giving a toggle rate in toggles a second and a duty between 0 and 1. It
comes from the gate-level run ``workload`` with ``clk`` at 10 ns, over the
window of walk 5, 1,728 cycles or 17.28 us (Brambling power, section 1.2). It
covers the standard cells and the pad cells. The SRAMs' access power is not
in it: the power check adds it from the typical-corner access energies, and
the power of the access cycles that the run misses is added per SRAM type
as Brambling power, section 3.2, states.
