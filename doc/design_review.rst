.. ==========================================================================
.. design_review.rst -- failing cases of the architecture and their fixes
.. ==========================================================================

=======================
Brambling design review
=======================

Each row below is a case that made an earlier version of the design fail,
worked through the design step by step. The fix is part of the design as
specified in Brambling interface and Brambling specification, and the last
two columns name the test or run that covers the case and its state. Later
changes to the architecture are checked in the same way and added as rows.

A case is rated high when it gives wrong output at the ports, a lost or
frozen display, or a target that cannot be met. It is rated medium when a
budget or a check does not cover the design, and low when a figure was
understated without effect on the function. The status of a row is passed,
failed, not yet run or open.

1. Cases
========

The cases are listed in the table below. Rows DR1 to DR9 were found on the
first architecture, and rows C1 to C6 on the revised design.

+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| ID   | Failing case                         | Severity | Fix                                  | Covered by                       | Status      |
+======+======================================+==========+======================================+==================================+=============+
| DR1  | Every macro is 784.48 um along its   | high     | Regions rebuilt from the data flow.  | Floorplan check                  | not yet run |
|      | pin edge. In quarters of 1,400 x     |          | Macros may sit anywhere except in    | ``scripts/check_floorplan.tcl``, |             |
|      | 1,300 um, the south-west column (4 x |          | the notch and between playback and   | and the placed-run record in     |             |
|      | 191.34 + 3 x 336.46 = 1,775 um) and  |          | the driver pads, turned by 90        | ``runs/`` (utilization,          |             |
|      | the north-east column (4 x 336.46 =  |          | degrees where the packing needs it.  | overflow)                        |             |
|      | 1,346 um) overflow before halos.     |          | The packing is derived from the LEF  |                                  |             |
|      | That outline was also at 33% and not |          | sizes at the 52% outline (Brambling  |                                  |             |
|      | 52%.                                 |          | floorplan).                          |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR2  | With bank = x/32, emitters 4g to     | high     | Bank {y[0], x[0]}, so any 2 x 2      | ``tools/list_layout.py`` on the  | not yet run |
|      | 4g+3 read pixel columns 8c to 8c+7   |          | neighbourhood spans the four banks   | realistic table, and the         |             |
|      | of one bank, so each list word needs |          | (Brambling interface, section 2.2).  | ``realistic``, ``conflicts`` and |             |
|      | four reads of one bank. A table then |          | Reads of one word are shared. The    | ``workload`` runs                |             |
|      | takes 3,072 x 4 = 12,288 cycles      |          | generator orders entries across      | (``frame_latency_cycles`` at     |             |
|      | against 4,096.                       |          | banks and reports the conflicts      | most 4,096)                      |             |
|      |                                      |          | left, each costing m - 1 stall       |                                  |             |
|      |                                      |          | cycles.                              |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR3  | Back-to-back frames arrive every     | high     | Switch at a window boundary once the | ``switch_sweep`` run             | not yet run |
|      | 16,384 cycles, four to a period of   |          | other frame is ready. The ready flag |                                  |             |
|      | 65,536. With switches only at slot   |          | clears when a walk starts, and the   |                                  |             |
|      | 0, a slot 0 that falls while the     |          | scheduler writes only the frame that |                                  |             |
|      | scheduler rewrites the idle frame    |          | is not playing (Brambling interface, |                                  |             |
|      | keeps falling there. At 100 ppm      |          | sections 5.3 and 6.2).               |                                  |             |
|      | offset the display freezes for about |          |                                      |                                  |             |
|      | 500 periods (0.33 s), and for good   |          |                                      |                                  |             |
|      | when the clocks share a reference.   |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR4  | An emitter lit across a switch by a  | high     | States carry across the switch, so a | ``duty`` and ``switch_sweep``    | not yet run |
|      | wrapped interval (rise 1,000, duty   |          | switch adds no edge. Duty 0, and an  | runs, and the cap check at the   |             |
|      | 400) gets no fall in a new frame     |          | emitter that fits in no window, get  | driver link in all runs          |             |
|      | that leaves it dark, so it stays     |          | a fall event only, the latter        |                                  |             |
|      | lit. Loading a new state at the      |          | counted in ``DARK``. ``CAP`` runs    |                                  |             |
|      | switch instead makes hundreds of     |          | from W to 2W, so each fall has room, |                                  |             |
|      | uncounted edges. Duty 0 put a rise   |          | and is sampled when a walk starts.   |                                  |             |
|      | and a fall in one slot, and their    |          |                                      |                                  |             |
|      | order decided the result.            |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR5  | During slot 31 playback scanned      | high     | During slot s, playback scans window | Model comparison of each         | not yet run |
|      | window 0 for slot 32, whose events   |          | ((s + 1) mod 1,024) div 32 of the    | driver-link word over two        |             |
|      | are in window 1, so about 1/32 of    |          | frame that plays slot s + 1. The     | periods in all runs, with edges  |             |
|      | the edges were lost or applied       |          | switch is decided before the last    | in the first and last slot of    |             |
|      | twice. At slot 1,023 it prepared     |          | slot of the window (Brambling        | each window (``realistic``,      |             |
|      | slot 0 from the old frame.           |          | interface, section 6.2).             | ``duty``)                        |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR6  | Raising ``spi_cs_n`` cleared the     | high     | ``spi_cs_n`` clears only the bit     | ``spi`` run (back-to-back        | not yet run |
|      | request toggle and the held fields,  |          | counter and the shift register. The  | transfers, cuts at each bit and  |             |
|      | so the core ran a second command     |          | toggles, held fields and acknowledge | in the dummy byte, a read after  |             |
|      | with reset values. A core busy over  |          | synchronizer are reset by ``rst_n``  | each), and the scan shift        |             |
|      | both toggles lost the write, a       |          | alone, and the clear is blocked in   | simulation through all chains    |             |
|      | cleared acknowledge synchronizer     |          | test mode (Brambling interface,      |                                  |             |
|      | returned stale read data, and in     |          | section 10.3).                       |                                  |             |
|      | shift ``spi_cs_n`` held the SPI      |          |                                      |                                  |             |
|      | flops cleared.                       |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR7  | With both FIFO pointers at 5, a      | high     | Each single-domain reset holds both  | ``resets`` run (each reset alone | not yet run |
|      | receiver reset alone set the write   |          | sides of the beam FIFO. The read     | in mid-frame and in each cycle   |             |
|      | pointer to 0. The read side saw 11   |          | side is released first, and the      | of a word crossing the FIFO,     |             |
|      | words in an 8-deep FIFO and wrote    |          | receiver drops pixels until a new    | with a frame check after each)   |             |
|      | stale words, possibly with a last    |          | ``beam_sync`` arrives (Brambling     |                                  |             |
|      | flag, into the frame buffer. A core  |          | interface, section 10.2).            |                                  |             |
|      | reset alone did the same from the    |          |                                      |                                  |             |
|      | other side.                          |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR8  | Six entries an emitter gave four     | medium   | Lists end early with an end bit, and | ``workload`` run (busy and       | not yet run |
|      | emitters in six cycles, so the       |          | a table of four-entry footprints     | access counts), and the power    |             |
|      | scheduler idled a third of the time. |          | keeps the lanes and the scheduler    | report with the addition         |             |
|      | Eight of the twelve SRAMs were not   |          | busy. Each macro type gets the       |                                  |             |
|      | accessed each cycle, and the Liberty |          | access power of the missed cycles of |                                  |             |
|      | idle energy is near zero, so adding  |          | its least accessed instance, stated  |                                  |             |
|      | idle energy added nothing.           |          | in the handed-off figures (Brambling |                                  |             |
|      |                                      |          | specification, section 3.5).         |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| DR9  | Receiver write stalls were given as  | low      | Both budgets recomputed with these   | Port timing of the first routed  | not yet run |
|      | 192 instead of about 3,072/15 = 205, |          | effects (Brambling specification,    | run                              |             |
|      | because stalls lengthen the walk.    |          | sections 3.1 and 3.2). Both hold.    |                                  |             |
|      | The driver-link setup room was given |          |                                      |                                  |             |
|      | as 5.2 ns instead of about 4.3 ns,   |          |                                      |                                  |             |
|      | once the 5% derate on two pad delays |          |                                      |                                  |             |
|      | of 4.1 ns is counted.                |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C1   | Images P and Q alternate every 8     | high     | A frame plays at least 32 whole      | ``switch_sweep`` run             | not yet run |
|      | windows, and emitter states carry    |          | windows before a switch, so each     | (alternating images) and         |             |
|      | across switches at window            |          | fall in its lists plays. A transient | ``duty`` run                     |             |
|      | boundaries. An emitter rises at slot |          | of at most one period after a switch |                                  |             |
|      | 192 in both and falls in window 14   |          | remains and is specified (Brambling  |                                  |             |
|      | in P and in window 18 in Q. With P   |          | interface, section 6.2).             |                                  |             |
|      | playing windows 0 to 7 and Q windows |          |                                      |                                  |             |
|      | 8 to 15, neither fall plays and the  |          |                                      |                                  |             |
|      | emitter stays on.                    |          |                                      |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C2   | One long list against many short     | high     | The layout rule makes the four lists | Generator check (fails on a bad  | not yet run |
|      | ones lets the lanes drift apart      |          | of a group equal in length, with     | table), and the ``realistic``    |             |
|      | until the reorder buffer fills, and  |          | padding entries of weight 0 that     | and ``conflicts`` runs           |             |
|      | the lock-step lanes deadlock.        |          | read nothing, so the lanes do not    |                                  |             |
|      |                                      |          | drift. Results enter a queue of      |                                  |             |
|      |                                      |          | eight that releases one emitter a    |                                  |             |
|      |                                      |          | cycle in order. The generator        |                                  |             |
|      |                                      |          | rejects a table that breaks the      |                                  |             |
|      |                                      |          | rule.                                |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C3   | The core pipeline reset either steps | high     | ``CORE_RESET`` clears the beam FIFO, | ``resets`` run                   | not yet run |
|      | the LED supply or freezes emitters.  |          | the frame-buffer write state, the    |                                  |             |
|      |                                      |          | lanes, the gain stage and the        |                                  |             |
|      |                                      |          | scheduler walk only. Playback, the   |                                  |             |
|      |                                      |          | playing frame, the per-frame counts  |                                  |             |
|      |                                      |          | and the ready flags are reset by     |                                  |             |
|      |                                      |          | ``rst_n`` alone, so the current      |                                  |             |
|      |                                      |          | frame keeps playing (Brambling       |                                  |             |
|      |                                      |          | interface, section 10.2).            |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C4   | After ``rst_n`` in mid-transfer, the | high     | The bit counter and the shift        | ``resets`` run (``rst_n`` during | not yet run |
|      | SPI slave took the remaining data    |          | register are cleared only by         | an SPI write, then register and  |             |
|      | bits as a command.                   |          | ``spi_cs_n`` high. After ``rst_n``   | table reads)                     |             |
|      |                                      |          | the slave ignores ``spi_sclk`` until |                                  |             |
|      |                                      |          | a transfer starts from a cleared     |                                  |             |
|      |                                      |          | counter (Brambling interface,        |                                  |             |
|      |                                      |          | section 10.3).                       |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C5   | The latency budget left out the      | medium   | The latency figure counts the        | Generator check, and             | not yet run |
|      | release of one emitter a cycle after |          | release of one result a cycle. The   | ``frame_latency_cycles`` of the  |             |
|      | the lanes. Groups 0 to 127 with 21   |          | walk time is a limit of the layout   | ``workload`` run                 |             |
|      | entries an emitter and the rest with |          | rule (3,776 cycles), computed by the |                                  |             |
|      | one fill the 3,072 words and take    |          | cycle model of the generator, which  |                                  |             |
|      | over 4,096 cycles.                   |          | rejects that table (Brambling        |                                  |             |
|      |                                      |          | interface, sections 3.4 and 7.1).    |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
| C6   | Scan capture paths between clock     | medium   | The shift-mode constraints leave     | Shift-mode timing at sign-off    | not yet run |
|      | domains were timed in neither mode.  |          | ``scan_en`` free, so the capture     | (placed database now, hold       |             |
|      |                                      |          | paths between all domains, which run | repair after the clock tree)     |             |
|      |                                      |          | on ``clk`` in test mode, are timed   |                                  |             |
|      |                                      |          | at 25 MHz and get hold repair.       |                                  |             |
+------+--------------------------------------+----------+--------------------------------------+----------------------------------+-------------+
