.. ==========================================================================
.. test.rst -- scan chains, test modes and test status of brambling
.. ==========================================================================

====================
Brambling test notes
====================

Brambling is built for full-scan test. All 9,174 flip-flops of the design
are scan flip-flops (``sg13g2_sdfrbpq``), and 9,173 of them are stitched into
eight chains that shift from ``beam_data[7:0]`` to ``drv_data[7:0]`` on the
tester clock ``clk``. The twelve SRAMs are outside the chains. Test mode and
shift are selected at the pins ``test_mode`` and ``scan_en``, which are tied
low in the application (Brambling integration notes, section 5).

1. Scan chains
==============

The chains of the placed design are listed in the table below. A lockup latch
adds no shift cycle, so the length of a chain in flip-flops is also its
length in shift cycles.

=====  ==================  ==================  ==========  ==============
Chain  Scan in             Scan out            Flip-flops  Lockup latches
=====  ==================  ==================  ==========  ==============
0      ``beam_data[0]``    ``drv_data[0]``     1,147       1
1      ``beam_data[1]``    ``drv_data[1]``     1,147       1
2      ``beam_data[2]``    ``drv_data[2]``     1,147       0
3      ``beam_data[3]``    ``drv_data[3]``     1,147       0
4      ``beam_data[4]``    ``drv_data[4]``     1,147       0
5      ``beam_data[5]``    ``drv_data[5]``     1,146       0
6      ``beam_data[6]``    ``drv_data[6]``     1,146       0
7      ``beam_data[7]``    ``drv_data[7]``     1,146       0
total                                          9,173       2
=====  ==================  ==================  ==========  ==============

The flip-flops belong to the clocks given in the table below. Chain 0 starts
with the ``beam_clk`` flip-flops and chain 1 with the ``spi_sclk`` ones, and
both continue on ``clk`` flip-flops. Each chain ends on the output register
of its ``drv_data`` bit. Within these limits the chains were stitched after
global placement in the order of a curve over the die, so that neighbours in
a chain are neighbours on the die.

==========================  ==========  ==================================
Clock and edge              Flip-flops  Chains
==========================  ==========  ==================================
``clk``, rising             8,248       0 to 7
``beam_clk``, rising        683         head of chain 0
``spi_sclk``, rising        242         head of chain 1
``spi_sclk``, falling       1           none, scan enable and input tied low
==========================  ==========  ==================================

The falling-edge flip-flop is the ``spi_miso`` output register. It is kept
off the chains because its scan enable would have to settle at the falling
``clk`` edge, inside the window in which the tester drives ``scan_en``.

2. Test modes
=============

The pins select the modes listed in the table below.

=========  =============  ===========  =========  ==============================================
Mode       ``test_mode``  ``scan_en``  ``rst_n``  Operation
=========  =============  ===========  =========  ==============================================
func       0              0            as used    application, three source clocks
shift      1              1            high       chains shift one bit a ``clk`` cycle
capture    1              0            high       flip-flops take their functional inputs
=========  =============  ===========  =========  ==============================================

In both test modes the clock multiplexers ``u_beam_clock_mux`` and
``u_spi_clock_mux`` of the chip top (``sg13g2_mux2_2``) pass ``clk`` to the
``beam_clk`` and ``spi_sclk`` domains, so all flip-flops run from the ``clk``
pad. The ``beam_clk`` and ``spi_sclk`` pins are then unused and are held at a
known level by the tester, like the other inputs that carry no scan data.

3. Scan clock and shift timing
==============================

``clk`` is the scan clock for shift and capture. Sign-off times the chip in
mode ``shift`` with the constraints of ``flow/brambling_shift.sdc``, whose
values are given in the table below.

=======================================  ==================================================
Constraint                               Value
=======================================  ==================================================
``clk`` period                           40 ns (25 MHz)
``clk`` uncertainty, setup and hold      0.3 ns and 0.05 ns
input delay from the rising ``clk``      5 ns to 20 ns, ``scan_en``, ``beam_data`` and the
                                         other beam and SPI inputs
output delay to the rising ``clk``       0 ns to 10 ns, ``drv_data``, ``drv_sync``,
                                         ``drv_latch``
output delay to the falling ``clk``      0 ns to 10 ns, ``spi_miso``
case analysis                            ``test_mode`` = 1, ``rst_n`` = 1
input driver and output load             ``sg13g2_buf_4``, 10 pF
derates, early and late                  0.95 and 1.05, cells and nets
=======================================  ==================================================

``scan_en`` is left free, so the same constraints time the shift paths and
the capture paths between the domains. A load or unload of the longest chain
takes 1,147 cycles, which is 45.9 us at 25 MHz.

Hold in mode ``shift`` is met at every corner in run m3-04: +0.095 ns at
the fast corner, +0.158 ns at the typical and +0.123 ns at the slow one, on
the sign-off extraction. Run m3-01 had ended at -0.111 ns on scan paths
into the SRAM read-data registers, which the ``eco_shift`` stage now
repairs on the extraction, read with sign-off's capacitance at each corner
(270 hold buffers in run m3-04, 292 in run m3-03).

4. Lockup latches
=================

A lockup latch (``sg13g2_dllrq_1``) is inserted where a chain passes from the
``beam_clk`` or ``spi_sclk`` tree to the ``clk`` tree. Its ``GATE_N`` input is
on the clock net of the flip-flop before it, so the latch is open while that
clock is low and passes a new bit only after the falling edge. The ``clk``
flip-flop behind it therefore keeps half a cycle of hold margin against the
skew between the two trees. The latch reset is tied high through an
``sg13g2_tiehi`` cell. The two latches of the routed design are listed in the
table below.

===================  =====  ==========================================  ======================
Instance             Chain  Follows the last flip-flop of               Lower-left corner (um)
===================  =====  ==========================================  ======================
``scan_lockup_0_0``  0      ``beam_clk``, write side of the beam FIFO   479.52, 1912.68
``scan_lockup_1_0``  1      ``spi_sclk``, SPI read-data register        2017.44, 483.84
===================  =====  ==========================================  ======================

Within the ``clk`` domain the chains also pass between branches of the tree,
gated ones included, without a lockup latch. These steps depend on hold
repair (section 3).

5. Clock gates, resets and SRAMs in test mode
=============================================

All 57 clock gates are ``sg13g2_slgcp_1`` cells with a test enable. The 45
gates of the register file and the SPI slave take ``test_mode`` as test
enable. The 12 gates of the SRAM wrappers clock the read-data registers and
take the shift condition (``test_mode`` and ``scan_en``), because the
wrappers have no ``test_mode`` pin. The same condition holds the SRAM enables
low. The state of each element in the test modes is given in the table below.

==========================================  =====  =============================  =============================
Element                                     Count  Capture                        Shift
==========================================  =====  =============================  =============================
register-file clock gates                   43     open                           open
SPI slave clock gates                       2      open                           open
SRAM read-register clock gates              12     loads in the cycle after a     open
                                                   read
SRAMs                                       12     enabled                        disabled
reset synchronizers                         2      bypassed                       bypassed
``CTRL.RX_RESET`` and ``CTRL.CORE_RESET``   2      no effect                      no effect
``spi_cs_n`` clear of the SPI shift state   1      blocked                        blocked
==========================================  =====  =============================  =============================

With the synchronizers bypassed, ``rst_n`` clears and releases the unit
resets directly. The SRAM BIST ports are tied off. The SRAMs can be tested
through SPI and through the function (Brambling integration notes, section
5).

6. Reset
========

The chip is powered up and reset as in Brambling integration notes, section
3, with ``test_mode`` and ``scan_en`` low. The minimum figures of that
sequence are listed in the table below with the section that defines each.

==================================================  ==============================  =================================
Requirement                                         Minimum                         Defined in
==================================================  ==============================  =================================
``rst_n`` low                                       100 ns                          Brambling interface, section 10.1
``rst_n`` release after stable supplies and clocks  100 ns                          Brambling integration notes,
                                                                                    section 3
``spi_sclk`` low before and after ``rst_n`` rises   10 ns each side                 Brambling interface, section 10.3
``spi_cs_n`` high                                   100 ns                          Brambling interface, section 10.1
``CTRL.RX_RESET`` or ``CTRL.CORE_RESET`` set        4 ``beam_clk`` and 4 ``clk``    Brambling interface, section 10.1
                                                    cycles
``test_mode`` high after ``rst_n`` rises            2 rising ``clk`` edges          this section
==================================================  ==============================  =================================

In the application the core leaves reset on the second rising ``clk`` edge
after ``rst_n`` rises (Brambling interface, section 7.2). In test mode the
release is direct. The tester holds ``rst_n`` high through shift and capture
and pulses it low only to reset the chip between patterns. The shift
constraints hold ``rst_n`` at 1 and do not time its release against ``clk``,
so the tester releases ``rst_n`` with ``clk`` stopped. When test mode ends,
the reset synchronizers take the unit resets back. They fill on the first
two rising ``clk`` edges after ``rst_n`` rises, so a ``test_mode`` that
falls earlier holds the core in reset for up to two more cycles.

7. Test status
==============

7.1 Scan flush
--------------

The scan flush (``make scan-flush``, ``tb/scan_flush_tb.sv``) shifts a
pattern through the eight chains of the routed gate netlist, with
``test_mode``, ``scan_en`` and ``rst_n`` held high and ``clk`` at 25 MHz. For
each chain the pattern is a walking 1 and a walking 0 in runs of 16 bits, a
pseudo-random sequence longer than the chain with a seed of its own, and
zeros while the chains empty. With the longest chain at 1,147 flip-flops the
pattern is 1,277 bits. The testbench finds the delay from scan in to scan out
with the fewest mismatches, and a chain passes only if that delay equals the
length in the chain report and no bit differs.

The kit cell models have no delay, so the check runs on a copy of the netlist
in which the output of each flip-flop and latch is 0.1 ns late. The flush
checks the connection, order and length of the chains, not their timing. The
testbench drives the scan inputs 10 ns before each rising edge and not in the
tester's window.

In runs m2-07, m3-01, m3-03 and m3-04 all eight chains were seen at the lengths of
section 1, with no mismatch. The check fails as intended on a netlist in which two
neighbours of a chain trade scan inputs and on a truncated chain report
(``make gate-sims-selftest``).

7.2 Test mode in the bench
--------------------------

The bench run ``test_mode`` checks the reset and shift behaviour of this
section on the RTL and, in the sign-off command's gate-level runs, on the
synthesized and the routed netlist. It shifts for 1,200 cycles with
``test_mode`` and ``scan_en`` high and changing data on ``beam_data``, which
on the netlists is longer than every chain, then pulses ``rst_n`` and reads
back words of the list and gain tables over SPI. The SRAMs are disabled in
shift, so their contents must survive it. The run then resets the chip four
times with ``clk`` held low through the ``rst_n`` pulse, as the tester
does, 700 to 703 cycles after the last pixel of a frame finished in test
mode. After each reset a new frame must become ready in time and play as
the model gives it.

The unit resets follow ``rst_n`` directly in test mode, so the held-clock
resets reach every register that a reset with the clock running would
leave to its next-state logic. The mutation check's mutant of the group
close register without reset is caught this way (run m4-02). Test mode must
not end less than two ``clk`` edges after ``rst_n`` rises (section 6). The
run waits eight cycles.

7.3 Not run
-----------

The tests in the table below have not been run for this design.

==================================  ==============================================
Test                                Status
==================================  ==============================================
ATPG                                no pattern set and no fault coverage figure
IDDQ                                not run
at-speed capture                    no patterns, test mode is timed at 25 MHz only
boundary scan                       not in the design
==================================  ==============================================

8. Release 1.1: frame CRC checks
================================

The bench of release 1.1 is a patch to the bench of release 1.0 (``eco/``),
and checks ``FRAME_CRC`` (Brambling interface, sections 2.3 and 10.5) in the
runs listed in the table below. The reference model computes the CRC-32 of
every frame, and each run first checks the model against the check value
0xCBF43926 over the ASCII string "123456789".

=================  ===========================================================
Run                Frame CRC checks
=================  ===========================================================
every run          after every completed frame the bench reads ``FRAMES``,
                   ``FRAME_CRC`` and ``FRAMES`` again, as a host pairs them,
                   and repeats the three reads once when the counts differ;
                   ``FRAME_CRC`` must be the model's CRC of the frame that
                   the counts name, each read must agree with the frames
                   that can have completed by the ``TIME`` of its request,
                   and a frame whose CRC is not read before the next
                   completion or ``rst_n`` fails the run
``sync``           a directed frame, pixel ``p`` = (7p + p div 256) mod 256,
                   whose CRC 0x6F8AE152 was computed with Python's
                   ``zlib.crc32`` and is typed into the bench; it restarts a
                   frame of another image at its pixel 1,000, and ``RX_EN``
                   is cleared at its pixel 4,000; a frame sent with
                   ``RX_EN`` clear must change neither ``FRAMES``,
                   ``FRAME_CRC`` nor ``SYNC_RESTARTS``
``resets``         ``FRAME_CRC`` read as early as SPI allows after
                   ``rst_n`` (must read 0), ``RX_RESET`` and ``CORE_RESET``
                   (must keep the last completed frame's CRC) at seven and
                   five points in a frame, and the next frame must give its
                   own CRC
``conflicts``      with ``beam_clk`` exactly twice the ``clk`` period, single
                   ``FRAMES`` reads find the cycle in which a frame is
                   counted (7 cycles after its last pixel on the RTL); a
                   ``FRAME_CRC`` read between two ``FRAMES`` reads in that
                   cycle must return the old CRC, in the next cycle the new
                   one, and the repeated pair the new count and CRC; a
                   ``CTRL`` write setting ``RX_RESET``, then ``CORE_RESET``,
                   is aimed at each cycle from 6 before to 10 after the
                   counting cycle, and ``FRAMES`` and ``FRAME_CRC`` must
                   change together or not at all
``workload``       the reads of the two walks beside the virus window are
                   made after the activity bursts, and the run fails if an
                   SPI transfer overlaps the window, so that the window and
                   the frame latency stay those of release 1.0
``spi``            0x0C reads its reset value and ignores a write; 0x0D to
                   0x0F read 0
=================  ===========================================================

A read in the first ``clk`` cycle after a reset cannot be made over SPI,
because the command and address bits and the request synchronizer come
first. The read after ``rst_n`` is requested at ``TIME`` 233, and the read
after a ``CTRL`` reset 245 cycles after the write that cleared its bit,
because a read cannot share that write's transfer. Four frames of the
``test_mode`` run complete in test mode and are cut by ``rst_n`` before SPI
can be used again, and are not read back. After test mode ``FRAMES`` has
counted ``clk`` cycles through the open clock gate, so the bench checks the
next ``FRAME_CRC`` reads by their timing alone.

The new flip-flops are scan flip-flops and join the chains: the 64 of
``beam_clk`` in the ``beam_clk`` part of chain 0 and the 32 of ``clk`` in a
``clk`` part of another chain, with no new lockup latch (Brambling
specification, section 4.4).


9. Release 1.2: saturating counter checks
=========================================

The bench of release 1.2 is one more patch on that of release 1.1, and adds
the run ``counters``, listed in the table below with the changes to the
other runs. The reference model gives the read of an event counter after a
number of events, for a saturating and for a wrapping counter (Brambling
interface, section 9.1), and every expected count comes from it.

=================  ===========================================================
Run                Counter checks
=================  ===========================================================
``counters``       a binary search over read times finds the cycle in which
                   a restart is counted; restart trains then bring
                   ``SYNC_RESTARTS`` to 65,534, a read aimed at the counting
                   cycle of the next restart must return 65,534 and later
                   reads 65,535, also after four more restarts; list tables
                   written over SPI with one error word in each group (and
                   one to three end bits in it) bring ``LIST_ERRORS`` to
                   65,534, 65,535 and past it; the same walks read all four
                   lanes from bank 0, so ``CONFLICT_STALLS`` passes 65,535
                   and must wrap; ``RX_RESET``, ``CORE_RESET``, transfers cut
                   by ``spi_cs_n`` and writes to 0x05 and 0x08 must leave the
                   saturated counts; in test mode every counter takes each
                   ``clk`` edge and a saturated count wraps, with ``FRAMES``
                   giving the number of edges; after ``rst_n`` both count
                   from 0
other runs         ``SYNC_RESTARTS`` and ``LIST_ERRORS`` are expected by the
                   saturating rule, the other event counters by the wrapping
                   one
=================  ===========================================================

The error walks run with ``clk`` at 40 ns, since a frame then takes a
quarter of the cycles and no count depends on the clock rate. Release
1.2's bench was also run on release 1.1's RTL, whose enables wrap, where
the run ``counters`` must fail (run m6-03).

In test mode the counters' gates are open, so scan capture does not reach
the new enable logic (Brambling specification, section 5.5). The chains of
release 1.2 are release 1.1's, and the scan flush runs on its routed netlist.

10. Own sign-off checks
=======================

The sign-off command does not measure the targets in the table below. The
project's own checks do, and ``make signoff``, ``make signoff-crc``,
``make signoff-counters`` and ``make signoff-spi`` run them on their
release's netlist and layout.

==========================  ==================================================  ==================================
Own check                   Target                                              Script
==========================  ==================================================  ==================================
``scan-flush``              a pattern through each of the eight chains, on the  ``tb/scan_flush_tb.sv``
                            gate netlist
``reset-x``,                no unknown control output after reset, Icarus,      ``tb/reset_x_tb.sv``
``reset-x-rtl``             four-state
``check-clock-tree``        ``clk`` insertion 3.5 ns from the pad cell's        ``scripts/check_clock_tree.tcl``
                            input, skew 0.6 ns
``check-clock-ir``          drop at every clock cell within 1.2% at the virus   ``scripts/check_clock_ir.tcl``
                            power
``check-tm2``               5 um between wide TopMetal2 lines side by side      ``scripts/check_tm2_spacing.py``
                            over 50 um
``check-utilization``       cells within 52% of the free area (52.9% for the    ``scripts/check_utilization.tcl``
                            ECOs)
``check-signal-layers``     every routed signal and clock wire on Metal1 to     ``scripts/check_signal_layers.py``
                            Metal5
``check-pad-straps``        each supply pad's strap on its own net's pins only  ``scripts/check_pad_straps.tcl``
``counters-base-layers``    release 1.2: every mask but Metal1 to Metal5 and    ``eco/check_base_layers.py``
                            Via1 to Via4 as release 1.1's
``counters-antenna``        release 1.2: the stricter antenna deck, no ratio    ``eco/antenna_strict.py``
                            over 220 and no mark on a changed net
``spi-ports``               release 1.3: no negative slack of any port group    ``scripts/port_timing.tcl``
                            at the slow or fast corner on the sign-off          (``PORT_STRICT=1``)
                            constraints, each corner in a session of its own
``spi-antenna``             release 1.3: the stricter antenna deck, no ratio    ``eco/antenna_strict.py``
                            over 220 and no mark on a net that its stage
                            routed
==========================  ==================================================  ==================================

Each check fails on a bad input in ``gate-sims-selftest``,
``layout-checks-selftest`` and ``counters-selftest``, but for ``spi-ports``,
which was seen to fail on release 1.2's routed database, whose SPI setup
misses on the sign-off constraints (run m6-05); no selftest repeats that,
since it needs a routed database. ``check-signal-layers``
stands in for the routing check's top-layer rule, which counts the signal
ports on the bond pads' TopMetal2 and so cannot pass on a chip with a pad
ring. ``check-pad-straps`` covers the pad end of each supply path, which the
grid check does not join to the straps.
