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
first architecture, rows C1 to C7 on the revised design, rows C8 to C13 in
its layout, rows C14 to C24 in the closure runs, row C25 in the
hand-off views, rows E1 to E8 in the plan of the release 1.1 frame-CRC
change (Brambling specification, section 4), row E9 in its bench, row
E10 in its sign-off, rows E11 to E17 in the routing that holds release
1.0's wiring (runs m5-06 to m5-10), row E18 in the clock-cell drop of
that route's record (run m5-10) and row E19 in the SPI input constraints
of the routed releases (run m6-05).

+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| ID   | Failing case                         | Severity | Fix                                  | Covered by               | Status                 |
+======+======================================+==========+======================================+==========================+========================+
| DR1  | Every macro is 784.48 um along its   | high     | Two macro columns along the notch,   | Floorplan check          | passed (floorplan      |
|      | pin edge. In quarters of 1,400 x     |          | pin edges horizontal, packed from    |                          | check, run m1-03)      |
|      | 1,300 um, the south-west column      |          | the LEF sizes at the 52% outline     |                          |                        |
|      | (1,775 um) and the north-east column |          | (Brambling floorplan, sections 2 and |                          |                        |
|      | (1,346 um) overflow before halos.    |          | 3).                                  |                          |                        |
|      | That outline was also at 33% and not |          |                                      |                          |                        |
|      | 52%.                                 |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR2  | With bank = x/32, the four lanes of  | high     | Bank {y[0], x[0]}, so any 2 x 2      | ``realistic``,           | passed (bench runs     |
|      | a group read one bank, so each list  |          | neighbourhood spans the four banks   | ``conflicts`` and        | realistic, conflicts,  |
|      | word needs four reads of it. A table |          | (Brambling interface, section 2.2).  | ``workload`` runs        | workload)              |
|      | then takes 3,072 x 4 = 12,288 cycles |          | Reads of one word are shared, and    |                          |                        |
|      | against 4,096.                       |          | the generator orders entries across  |                          |                        |
|      |                                      |          | banks.                               |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR3  | With switches only at slot 0, a slot | high     | Switch at a window boundary once the | ``switch_sweep`` run     | passed (bench run      |
|      | 0 that falls while the scheduler     |          | other frame is ready. The ready flag |                          | switch_sweep)          |
|      | rewrites the idle frame keeps        |          | clears when a walk starts, and the   |                          |                        |
|      | falling there. At 100 ppm offset the |          | scheduler writes only the frame that |                          |                        |
|      | display froze for about 500 periods, |          | is not playing (Brambling interface, |                          |                        |
|      | and for good when the clocks share a |          | sections 5.3 and 6.2).               |                          |                        |
|      | reference.                           |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR4  | An emitter lit across a switch by a  | high     | States carry across the switch,      | ``duty`` and             | passed (bench runs     |
|      | wrapped interval got no fall in a    |          | which adds no edge. Duty 0, and an   | ``switch_sweep`` runs,   | duty, switch_sweep)    |
|      | new frame that leaves it dark.       |          | emitter that fits in no window, get  | and the cap check at the |                        |
|      | Loading a new state at the switch    |          | a fall event only, the latter        | driver link in all runs  |                        |
|      | made hundreds of uncounted edges.    |          | counted in ``DARK``. ``CAP`` runs    |                          |                        |
|      | Duty 0 put a rise and a fall in one  |          | from W to 2W.                        |                          |                        |
|      | slot.                                |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR5  | During slot 31 playback scanned      | high     | During slot s playback scans window  | Model comparison of each | passed (all eight      |
|      | window 0 for slot 32, so about 1/32  |          | ((s + 1) mod 1,024) div 32 of the    | driver-link word in all  | bench runs)            |
|      | of the edges were lost or applied    |          | frame that plays slot s + 1, decided | runs                     |                        |
|      | twice. At slot 1,023 it prepared     |          | before the window's last slot        |                          |                        |
|      | slot 0 from the old frame.           |          | (Brambling interface, section 6.2).  |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR6  | Raising ``spi_cs_n`` cleared the     | high     | ``spi_cs_n`` clears only the bit     | ``spi`` run, and the     | passed (bench run      |
|      | request toggle and the held fields,  |          | counter and the shift register. The  | scan shift simulation    | spi, scan flush after  |
|      | so the core ran a second command     |          | rest is reset by ``rst_n`` alone,    | through all chains       | an earlier tree)       |
|      | with reset values. In shift,         |          | and the clear is blocked in test     |                          |                        |
|      | ``spi_cs_n`` held the SPI flops      |          | mode (Brambling interface, section   |                          |                        |
|      | cleared.                             |          | 10.3).                               |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR7  | With both FIFO pointers at 5, a      | high     | Each single-domain reset holds both  | ``resets`` run, each     | passed (bench run      |
|      | receiver reset alone set the write   |          | sides of the beam FIFO. The read     | reset in mid-frame and   | resets)                |
|      | pointer to 0. The read side saw 11   |          | side is released first, and the      | around each FIFO word    |                        |
|      | words in an 8-deep FIFO and wrote    |          | receiver drops pixels until a new    |                          |                        |
|      | stale words into the frame buffer. A |          | ``beam_sync`` (Brambling interface,  |                          |                        |
|      | core reset alone did the same from   |          | section 10.2).                       |                          |                        |
|      | the other side.                      |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR8  | Six entries an emitter left the      | medium   | Lists end early with an end bit, and | ``workload`` run (busy   | passed (bench run      |
|      | scheduler idle a third of the time.  |          | the virus table of four-entry        | and access counts), and  | workload). Power not   |
|      | Eight of the twelve SRAMs were not   |          | footprints keeps the lanes and the   | the power report with    | yet run                |
|      | accessed each cycle, and the Liberty |          | scheduler busy. Each macro type gets | the addition             |                        |
|      | idle energy is near zero.            |          | the access power of the missed       |                          |                        |
|      |                                      |          | cycles of its least accessed         |                          |                        |
|      |                                      |          | instance (Brambling specification,   |                          |                        |
|      |                                      |          | section 3.5).                        |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| DR9  | Receiver write stalls were given as  | low      | Both budgets recomputed (Brambling   | Budgets, and port timing | budget figures in the  |
|      | 192 instead of about 3,072/15 = 205. |          | specification, sections 3.1 and      | after the clock tree     | specification. Port    |
|      | The driver-link setup room was given |          | 3.2). Both hold.                     |                          | timing not yet run     |
|      | as 5.2 ns instead of about 4.3 ns,   |          |                                      |                          |                        |
|      | once the 5% derate on two pad delays |          |                                      |                          |                        |
|      | is counted.                          |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C1   | Images P and Q alternated every 8    | high     | A frame plays at least 32 whole      | ``switch_sweep`` run     | passed (bench runs     |
|      | windows, with states carried across  |          | windows before a switch, so each     | (alternating images) and | switch_sweep, duty)    |
|      | switches. An emitter that rises at   |          | fall in its lists plays. The         | ``duty`` run             |                        |
|      | slot 192 and falls in window 14 in P |          | transient of at most one period      |                          |                        |
|      | and in window 18 in Q stayed on,     |          | after a switch is specified          |                          |                        |
|      | because neither fall played.         |          | (Brambling interface, section 6.2).  |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C2   | One long list against many short     | high     | The layout rule makes the four lists | Generator check, and the | passed (generator      |
|      | ones let the lanes drift apart until |          | of a group equal in length, padded   | ``realistic`` and        | check, bench runs      |
|      | the reorder buffer filled, and the   |          | with entries of weight 0. Results    | ``conflicts`` runs       | realistic, conflicts)  |
|      | lock-step lanes deadlocked.          |          | enter a queue of eight that releases |                          |                        |
|      |                                      |          | one emitter a cycle in order, and    |                          |                        |
|      |                                      |          | the generator rejects a table that   |                          |                        |
|      |                                      |          | breaks the rule.                     |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C3   | The core pipeline reset either       | high     | ``CORE_RESET`` clears the pipeline   | ``resets`` run           | passed (bench run      |
|      | stepped the LED supply or froze      |          | from the receiver to the scheduler   |                          | resets)                |
|      | emitters.                            |          | walk only, so the current frame      |                          |                        |
|      |                                      |          | keeps playing. Table accesses are    |                          |                        |
|      |                                      |          | dropped while it is set (Brambling   |                          |                        |
|      |                                      |          | interface, section 10.2).            |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C4   | After ``rst_n`` in mid-transfer, the | high     | After ``rst_n`` the slave ignores    | ``resets`` run           | passed (bench run      |
|      | SPI slave took the remaining data    |          | ``spi_sclk`` until a transfer starts | (``rst_n`` during an SPI | resets)                |
|      | bits as a command.                   |          | from a counter cleared by            | write, then reads)       |                        |
|      |                                      |          | ``spi_cs_n`` high (Brambling         |                          |                        |
|      |                                      |          | interface, section 10.3).            |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C5   | The latency budget left out the      | medium   | The walk time is a limit of the      | Generator check, and     | passed (generator      |
|      | release of one emitter a cycle after |          | layout rule, computed by the         | ``frame_latency_cycles`` | check, bench run       |
|      | the lanes, so a table of a few long  |          | generator's cycle model (Brambling   | of the ``workload`` run  | workload)              |
|      | groups and many short ones overran   |          | interface, sections 3.4 and 7.1).    |                          |                        |
|      | 4,096 cycles.                        |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C6   | Scan capture paths between clock     | medium   | The shift-mode constraints leave     | Shift-mode timing at     | failed (run m2-07:     |
|      | domains were timed in neither mode.  |          | ``scan_en`` free, so the capture     | sign-off                 | shift hold -0.23 ns at |
|      |                                      |          | paths between all domains are timed  |                          | 82 endpoints after the |
|      |                                      |          | at 25 MHz and get hold repair.       |                          | hold repair of the     |
|      |                                      |          |                                      |                          | flow)                  |
|      |                                      |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C7   | A frame that playback had left kept  | high     | A frame is taken only if it became   | ``switch_sweep`` run,    | passed (bench run      |
|      | its ready flag, so with beam frames  |          | ready after the playing frame was    | and the bench's check    | switch_sweep)          |
|      | stopped playback switched back to    |          | taken (Brambling interface, section  | that a left frame is     |                        |
|      | the older image every period and the |          | 6.2).                                | never taken again        |                        |
|      | display alternated between the last  |          |                                      |                          |                        |
|      | two images.                          |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C8   | The 100 um spine between the macro   | high     | The spine is 200 um between the      | Global route in the flow | passed (run m2-02,     |
|      | columns carried every north-south    |          | macros, taken from the west band     |                          | converged with no      |
|      | wire beside the side bands, because  |          | (Brambling floorplan, section 2.2).  |                          | overflow)              |
|      | the SRAMs block Metal2 and Metal4.   |          |                                      |                          |                        |
|      | With the clock tree and the chains   |          |                                      |                          |                        |
|      | the global route did not converge    |          |                                      |                          |                        |
|      | (16,600 overflow).                   |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C9   | The core supply pads were on the pad | high     | The ring rails are the chip          | Strap report of the      | failed (runs m2-05 and |
|      | ring's own rails and reached the     |          | supplies, and each supply pad gets a | power-grid stage, grid,  | m2-07: the VDD straps  |
|      | core ring at two of ten pads, so the |          | strap with vias to its ring leg      | IR and LVS at sign-off   | land on the pads' vss  |
|      | core grid was fed from no pad.       |          | (Brambling floorplan, section 6.1).  |                          | rail, so LVS finds VDD |
|      |                                      |          |                                      |                          | in two pieces; VSS     |
|      |                                      |          |                                      |                          | passes)                |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C10  | In shift, the falling-edge           | medium   | The register stays off the chains    | Shift-mode timing at     | passed (run m2-07: no  |
|      | ``spi_miso`` register on a chain     |          | with its scan enable tied low, and   | sign-off, scan flush     | shift-mode miss at     |
|      | needs ``scan_en`` at the falling     |          | the tester strobes ``spi_miso``      |                          | spi_miso; scan flush   |
|      | edge, 20 ns after the rising one,    |          | against the falling edge (Brambling  |                          | through all 8 chains)  |
|      | when the tester may still drive it   |          | specification, section 2.4).         |                          |                        |
|      | (1.39 ns short), and ``spi_miso``    |          |                                      |                          |                        |
|      | missed its 10 ns strobe by 2.05 ns.  |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C11  | The SPI slave takes ``rst_n``        | medium   | The host holds ``spi_sclk`` low from | Crossings check at       | passed (crossings on   |
|      | without a reset synchronizer, so a   |          | 10 ns before to 10 ns after          | sign-off, listed as a    | the final netlist, run |
|      | release next to an ``spi_sclk`` edge |          | ``rst_n`` rises (Brambling           | crossing of its own      | m2-07). Not tested in  |
|      | can leave its flops split.           |          | interface, section 10.3).            |                          | the bench              |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C12  | The gate-level runs start the SRAMs  | medium   | The bench checks only words written  | Sign-off gatesim         | passed (run m2-07, 18  |
|      | with random contents, and the bench  |          | since power-up, and the checks of    |                          | of 18)                 |
|      | expected words that it had never     |          | dropped or cut writes first read     |                          |                        |
|      | written to read zero, so spi and     |          | their words.                         |                          |                        |
|      | resets failed on both netlists.      |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C13  | The tree builder put branch points   | medium   | The tree stage moves each tree       | Clocks check at sign-off | failed (run m3-01: 207 |
|      | of the SRAM read-data branches over  |          | buffer to the centre of its loads    |                          | ps at 1 pin)           |
|      | the SRAMs, and legalization moved    |          | and each clock gate beside its       |                          |                        |
|      | them up to 1 mm from their loads     |          | branch root (run m2-06).             |                          |                        |
|      | (clock-pin slew 303 ps at the        |          |                                      |                          |                        |
|      | typical corner against 150 ps).      |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C14  | The VDD pad straps began 3 um inside | high     | Straps drawn from each pad master's  | Grid, routing shorts and | passed (run m3-01:     |
|      | their pads on the pad cells' vss     |          | own pins in the pad's orientation,   | LVS at sign-off;         | grid, routing shorts   |
|      | rail, so VDD was cut in two pieces   |          | VDD crossing the vss rail on         | check_pad_straps         | and LVS pass, VDD drop |
|      | and shorted to VSS at one pad (run   |          | TopMetal2; check_pad_straps in the   |                          | 1.28%;                 |
|      | m2-07); the grid check does not join |          | grid stage stops on a strap over     |                          | check_pad_straps       |
|      | pad pins to straps and passed the    |          | another net's pin (Brambling         |                          | passed at 10 pads)     |
|      | grid.                                |          | floorplan, section 6.1).             |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C15  | Shift-mode hold was repaired before  | high     | Hold repaired on the global routes   | Slack check, shift and   | failed (run m3-01:     |
|      | the balancing on the global routes,  |          | after the balancing, in shift and    | func, all corners        | -0.111 ns slow, -0.088 |
|      | which then delayed early subtrees:   |          | then in the functional mode, each in |                          | ns fast, 3 to 16       |
|      | -0.23 ns at 82 endpoints at sign-off |          | a stage of its own.                  |                          | endpoints into SRAM    |
|      | (run m2-07).                         |          |                                      |                          | read-data registers;   |
|      |                                      |          |                                      |                          | eco_shift stage        |
|      |                                      |          |                                      |                          | written, not yet run   |
|      |                                      |          |                                      |                          | in a sign-off)         |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C16  | The flow's wire capacitance was the  | high     | Layer capacitance fitted to the      | Slack and electrical     | setup passed (run      |
|      | platform's, 0.086 fF/um on Metal5    |          | sign-off extraction in every stage,  | checks                   | m3-01: +0.206 ns); 1   |
|      | against 0.199 in the sign-off        |          | margins of 20% in repair, and repair |                          | slew and 1 capacitance |
|      | extraction, so repair saw long       |          | on extracted parasitics in the eco   |                          | pin over, by 8 ps and  |
|      | accumulator wires as short: setup    |          | stage.                               |                          | 2.6 fF                 |
|      | -3.58 ns and 187 slew pins at sign-  |          |                                      |                          |                        |
|      | off (run m2-07).                     |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C17  | Registers on trunk nets arrived up   | medium   | Entry buffer in front of the pad,    | check_clock_tree; clocks | skew passed (run       |
|      | to 0.2 ns early and buffers drove a  |          | buffer pairs removed, early          | check                    | m3-01: 0.576 ns);      |
|      | single adjacent buffer (run m2-07:   |          | registers balanced, far leaves split |                          | insertion failed       |
|      | insertion 3.529 ns, skew 0.704 ns),  |          | (Brambling floorplan, section 10).   |                          | (3.528 ns)             |
|      | and the clock pad drove the trunk    |          |                                      |                          |                        |
|      | wire itself once placement left no   |          |                                      |                          |                        |
|      | buffer behind it (1.39 ns of slew on |          |                                      |                          |                        |
|      | the global routes of run m3-01).     |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C18  | The tree stage looked up the load    | medium   | Pins looked up one name at a time,   | Clocks check at sign-off | passed (run m3-03:     |
|      | pins of a split leaf, and the        |          | and the stage stops when a name      | (clock-pin slew)         | worst clock-pin slew   |
|      | balancing the registers of a trunk   |          | matches no pin (Brambling floorplan, |                          | 71 ps at the typical   |
|      | net, with get_pins on a Tcl list of  |          | section 10, step 6).                 |                          | corner; every split    |
|      | names; names with bus indices        |          |                                      |                          | leaf buffered)         |
|      | matched nothing there (STA-0363,     |          |                                      |                          |                        |
|      | RSZ-3015), so 102 of the tree        |          |                                      |                          |                        |
|      | stage's buffer insertions found no   |          |                                      |                          |                        |
|      | load and 50 leaves kept registers    |          |                                      |                          |                        |
|      | over 200 um apart, up to 530 um and  |          |                                      |                          |                        |
|      | those registers went unbalanced:     |          |                                      |                          |                        |
|      | clock-pin slew 206.8 ps at           |          |                                      |                          |                        |
|      | u_regs.spi_rdata[32] at the typical  |          |                                      |                          |                        |
|      | corner (run m3-01).                  |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C19  | The tree builder hung the clock      | medium   | A buffer beside each clock mux       | Clocks check at sign-off | passed (run m3-04:     |
|      | gates and the SPI clock mux on the   |          | drives its roots; each gate and mux  | (port skew, shift);      | port skew 1.134 ns in  |
|      | tree like registers, and the mux (a  |          | moves up its path to the tree net    | check_clock_tree         | shift against 1.2 ns;  |
|      | mux2_2) drove 400 um to its tree     |          | that arrives by the register mean    |                          | clk insertion 3.453 ns |
|      | roots itself: the SPI registers      |          | less its branch's delay (Brambling   |                          | from the pad, after    |
|      | arrived 1.3 ns after the clk         |          | floorplan, section 10, steps 1a and  |                          | the trim of row C24)   |
|      | register mean in shift mode (port    |          | 6b).                                 |                          |                        |
|      | skew 1.32 ns against 1.2 ns) and the |          |                                      |                          |                        |
|      | gated SRAM read-data registers last  |          |                                      |                          |                        |
|      | (run m3-01).                         |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C20  | The 2.2 um top straps set the drop   | high     | Every TopMetal1 and TopMetal2 strap  | check_clock_ir; IR, DRC  | passed (run m3-03:     |
|      | over the whole core: 31.8 mV (2.65%) |          | widened over the core to at most 28  | and LVS at sign-off      | 14.36 mV, 1.20% at the |
|      | at the worst clock cell with both    |          | um, 5 um from every other shape on   |                          | worst clock cell; VDD  |
|      | rails, against 1.2% (run m3-01).     |          | its layer, with TopVia2 arrays where |                          | 0.64%, VSS 0.56%; LVS  |
|      |                                      |          | widened straps of a net meet         |                          | clean; DRC: no marker  |
|      |                                      |          | (Brambling floorplan, section        |                          | outside the black      |
|      |                                      |          | 6.1.1).                              |                          | boxes)                 |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C21  | check_clock_tree counted the board   | low      | The arrival at the pad cell's input  | check_clock_tree on run  | passed on run m3-01    |
|      | driver's delay into the pad (the     |          | is taken off and printed.            | m3-01's database: 3.245  | (3.245 ns); failed on  |
|      | SDC's driving cell, 0.28 to 0.30 ns  |          |                                      | ns                       | run m3-03 (3.568 ns)   |
|      | at the slow corner) as insertion,    |          |                                      |                          |                        |
|      | which the requirement counts from    |          |                                      |                          |                        |
|      | the pad, the pad included (run       |          |                                      |                          |                        |
|      | m3-01: 3.528 ns).                    |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C22  | The tree builder made every leaf a   | medium   | Leaves that drive only registers are | check_utilization        | passed (run m3-03:     |
|      | buf_16, and with the long-wire and   |          | buf_8 (Brambling floorplan, section  |                          | 51.85%)                |
|      | hold buffers the cells reached       |          | 10, step 6a).                        |                          |                        |
|      | 52.50% of the free area against 52%  |          |                                      |                          |                        |
|      | (run m3-01).                         |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C23  | The flow's extraction was read at    | medium   | The eco_clock and eco_shift stages   | Electrical check at      | passed (run m3-04:     |
|      | the nominal capacitance at both      |          | read their extraction with           | sign-off (slew)          | electrical check 19 of |
|      | corners, while sign-off scales it by |          | sign-off's scale at each corner, and |                          | 19 items, no pin over  |
|      | 1.12 at the slow corner and 0.88 at  |          | split every SRAM input over 80% of   |                          | its slew or            |
|      | the fast one (the C_UNIT of its SPEF |          | its slew limit at either corner with |                          | capacitance limit; 16  |
|      | of each corner). The repair on the   |          | a buf_8 half way from its driver     |                          | SRAM inputs split in   |
|      | extraction read two SRAM inputs      |          | (Brambling floorplan, section 10,    |                          | eco_clock, 1 in        |
|      | under their limit that sign-off read |          | step 9).                             |                          | eco_shift)             |
|      | over it: 0.635 and 0.622 ns against  |          |                                      |                          |                        |
|      | 0.5952 ns at the slow corner, and    |          |                                      |                          |                        |
|      | 0.43 ns against 0.38 ns at the fast  |          |                                      |                          |                        |
|      | one (run m3-03).                     |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C24  | The grt stage balanced the tree on   | high     | On the routed database, balance      | check_clock_tree         | passed (run m3-04:     |
|      | the global-route estimate, and on    |          | buffers inside chains are taken off  |                          | 3.453 ns from the pad, |
|      | the extraction the gated branches    |          | the late branches, measured on the   |                          | limit 3.5 ns; register |
|      | that it had padded came last: clk    |          | extraction, as long as no register   |                          | skew 0.445 ns; 13      |
|      | insertion 3.568 ns from the pad      |          | comes earlier than the earliest one; |                          | buffers taken off)     |
|      | against 3.5 ns at u_fb0's read-data  |          | the nets routed again are the few    |                          |                        |
|      | registers, behind three balance      |          | microns between two buffers of one   |                          |                        |
|      | buffers (run m3-03). A first trim    |          | spot (Brambling floorplan, section   |                          |                        |
|      | that also took off buffers hung on a |          | 10, step 9).                         |                          |                        |
|      | branch root made the root's net be   |          |                                      |                          |                        |
|      | routed again as a whole, with 0.226  |          |                                      |                          |                        |
|      | pF more wire, and put the root's     |          |                                      |                          |                        |
|      | other branches 0.15 to 0.42 ns later |          |                                      |                          |                        |
|      | (3.785 ns, run m3-04, first          |          |                                      |                          |                        |
|      | eco_clock).                          |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| C25  | The hand-off timing model of run     | medium   | make handoff extracts as sign-off    | make handoff; model      | passed (run m4-01:     |
|      | m3-04 did not follow the extraction  |          | does, scales the capacitance of each | against OpenSTA on the   | 6.978 ns against       |
|      | of its own session: 6.250 ns from    |          | corner in the C_UNIT line as         | same SPEF                | OpenSTA's 7.326 ns     |
|      | clk to drv_latch at 2 pF at the slow |          | sign-off does, reads that SPEF and   |                          | with the 5% late       |
|      | corner, where OpenSTA on the SPEF    |          | writes the model from it in a        |                          | derate, 6.977 ns       |
|      | written in that session gives 6.88   |          | session of that corner alone, with a |                          | without)               |
|      | ns without derates or driving cell.  |          | copy of the SDC without              |                          |                        |
|      | It also counted the input driving    |          | set_driving_cell. The typical corner |                          |                        |
|      | cell into every arc, and the         |          | is added.                            |                          |                        |
|      | hand-off SPEF carried the nominal    |          |                                      |                          |                        |
|      | capacitance at every corner.         |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E1   | The 52% rule cannot hold after the   | high     | The 52% rule sized the outline at    | check_utilization on the | passed (run m5-02:     |
|      | change. Release 1.0 takes 1,191,150  |          | RTL freeze, and the ECO keeps that   | ECO database; goals      | 52.71%; runs m5-03 and |
|      | of 2,297,170 um2 (51.85%) and leaves |          | outline. The ECO's utilization is    | cells_added              | m5-04: 52.78%; run     |
|      | 3,378 um2 under 52%, room for 53     |          | held to release 1.0's cell area plus |                          | m5-11: 52.79%, limit   |
|      | scan flip-flops (sg13g2_sdfrbpq_1,   |          | the planned additions, bounded by    |                          | 52.9%)                 |
|      | 63.5 um2). The change adds 96 of     |          | its cells_added goal (Brambling      |                          |                        |
|      | them (6,096 um2), 274 cells of CRC   |          | floorplan, section 11), and reported |                          |                        |
|      | logic (3,398 um2), 32 a21o cells     |          | beside 51.85%.                       |                          |                        |
|      | (406 um2) and at least 10 clock      |          |                                      |                          |                        |
|      | leaves: about 10,140 um2, 52.29%     |          |                                      |                          |                        |
|      | before spares, against a utilization |          |                                      |                          |                        |
|      | check at 52%.                        |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E2   | The pairing read FRAMES, FRAME_CRC,  | medium   | The interface states the reads'      | Bench: pairing at 10 MHz | passed (bench, run     |
|      | FRAMES spans 192 spi_sclk cycles     |          | length, the 3 MHz rate above which   |                          | m5-01)                 |
|      | between the two FRAMES reads, 192.2  |          | one repeat suffices, and the way for |                          |                        |
|      | us at 1 MHz, longer than the 163.84  |          | slower hosts: clear RX_EN and read   |                          |                        |
|      | us between completions of frames     |          | once the frame in progress has       |                          |                        |
|      | without gaps, so at 1 MHz the two    |          | completed (Brambling interface,      |                          |                        |
|      | reads never agree. One repeat        |          | section 2.3).                        |                          |                        |
|      | suffices only above about 2.94 MHz.  |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E3   | A CTRL reset written about five clk  | medium   | A row of the outcome table gives the | Bench conflicts:         | passed (run m5-01):    |
|      | cycles after the last pixel can lose |          | rule: counted with its CRC when the  | RX_RESET and CORE_RESET  | counted from 2 cycles  |
|      | the frame or let it count, depending |          | last word completed the frame no     | aimed at each cycle from | before the count, lost |
|      | on the cycle: with fb_rst_n asserted |          | later than the edge on which CTRL    | 6 before to 10 after the | from 3 before          |
|      | on the edge where frame_done rises   |          | took the write, lost otherwise, and  | count                    |                        |
|      | the frame is lost, one cycle later   |          | FRAMES and FRAME_CRC loaded together |                          |                        |
|      | it is counted with its CRC. The      |          | or not at all (Brambling interface,  |                          |                        |
|      | outcome table did not give this      |          | section 10.5).                       |                          |                        |
|      | case.                                |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E4   | The blockage was planned around the  | medium   | The plan names the cells at the      | Sign-off power and ir of | failed in run m5-10    |
|      | clk tree's root buffers, but the     |          | limit, keeps new cells and spares    | release 1.1;             | (14.40 mV at a         |
|      | cell with 0.04 mV to spare is        |          | off their grid, and takes power, IR  | check_clock_ir           | second-level clk       |
|      | clkbuf_2_3_0_pad_clk_in, a           |          | and the clock-cell drop again on the |                          | buffer, over the limit |
|      | second-level buffer 420 um from the  |          | ECO's layout (Brambling              |                          | below the printed      |
|      | root, and the drop rises with        |          | specification, section 4.3). Where   |                          | digit); passed in runs |
|      | current drawn anywhere on the shared |          | that is not enough, the grid is      |                          | m5-11 and m5-12 with   |
|      | grid. 0.04 mV is about 0.6 mW of     |          | strengthened there (row E18).        |                          | the crc_grid stage of  |
|      | extra core power drawn like the      |          |                                      |                          | row E18 (13.76 mV      |
|      | rest, and the CRC toggles at 50 MHz  |          |                                      |                          | worst, 0.64 mV to      |
|      | in the virus run.                    |          |                                      |                          | spare)                 |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E5   | The spare cells had no pitch, mix or | medium   | Pitch, mix and area derived in       | Layout picture of        | passed (runs m5-02 to  |
|      | area, and their flip-flops would be  |          | Brambling floorplan, section 11;     | release 1.1;             | m5-04: 56 clusters,    |
|      | plain flops, which the floorplan     |          | spare flip-flops are scan            | check_utilization        | 52.78%; run m5-11: 56  |
|      | check rejects outside the scan       |          | flip-flops, off the chains, with     |                          | clusters, 52.79%)      |
|      | chains.                              |          | every input tied.                    |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E6   | When RX_RESET takes effect on the    | low      | The interface states the case        | Bench conflicts, reset   | passed (run m5-01:     |
|      | edge where a frame's last word       |          | (Brambling interface, section 10.2); | sweep from 6 cycles      | seen at walk 20, the   |
|      | completes it, the half select still  |          | the RTL of release 1.0 is frozen.    | before the count         | next frames play as    |
|      | toggles (pipe_rst_n is not asserted) |          |                                      |                          | the model gives them)  |
|      | while frame_done and the last write  |          |                                      |                          |                        |
|      | are cleared, so the next frame goes  |          |                                      |                          |                        |
|      | into the other half, against the     |          |                                      |                          |                        |
|      | statement that it goes into the same |          |                                      |                          |                        |
|      | half. Release 1.0 behaviour; no walk |          |                                      |                          |                        |
|      | runs then.                           |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E7   | Three statements were wrong: FRAMES  | low      | Worded as loaded on the same edge,   | Bench: frames checked on | passed (bench, run     |
|      | and FRAME_CRC 'always change         |          | 8,192 periods, and the held CRC      | every completion         | m5-01)                 |
|      | together' (two equal frames leave    |          | named as cleared by no reset         |                          |                        |
|      | FRAME_CRC unchanged); the next write |          | (Brambling interface, sections 2.3   |                          |                        |
|      | of the held CRC was 8,191 beam_clk   |          | and 10.5; Brambling specification,   |                          |                        |
|      | periods away (it is 8,192); the      |          | section 4.2).                        |                          |                        |
|      | reset table said rst_n clears        |          |                                      |                          |                        |
|      | everything, but the held CRC has no  |          |                                      |                          |                        |
|      | reset.                               |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E8   | 84 of the 86 leaf nets of the        | medium   | New leaves only where no leaf has    | Sign-off slack and       | passed (runs m5-03 and |
|      | beam_clk tree carry 8 sinks, so the  |          | room, then setup and hold repair in  | clocks of release 1.1;   | m5-04: setup +0.1296   |
|      | 64 new flip-flops need at least 8    |          | both modes on the new nets and       | check_clock_tree; scan   | ns, hold +0.0743 and   |
|      | new leaves on nets that also clock   |          | check_clock_tree on the ECO's layout | flush                    | +0.0919 ns, electrical |
|      | the pad capture flops, and the       |          | (Brambling specification, section    |                          | 19 of 19,              |
|      | FRAMES branch has room for 16 of 32. |          | 4.3).                                |                          | check_clock_tree 3.488 |
|      | The plan listed no timing repair in  |          |                                      |                          | ns, scan flush)        |
|      | either mode and no clock check, with |          |                                      |                          |                        |
|      | clk insertion 47 ps under its        |          |                                      |                          |                        |
|      | target.                              |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E9   | With the reset sweep extended to 6   | none in  | The bench marks a lost frame, and    | Bench conflicts, sweep   | passed (run m5-01)     |
|      | cycles before the count, the         | the      | its model writes no event frame for  | from 6 cycles before the |                        |
|      | driver-link check failed after a     | design   | it. The half-select case of row E6   | count                    |                        |
|      | lost frame: emitter 802 still on in  | (bench   | was seen at walk 20 and did no harm: |                          |                        |
|      | slot 96 (0xf0000007 read, 0xf0000003 | fault)   | the lanes take the half at the       |                          |                        |
|      | expected, TIME 643610). The bench's  |          | walk's start.                        |                          |                        |
|      | model took a frame lost before its   |          |                                      |                          |                        |
|      | walk as a walk, wrote its event      |          |                                      |                          |                        |
|      | frame over the ready frame of walk   |          |                                      |                          |                        |
|      | 23, and so kept walk 21 playing      |          |                                      |                          |                        |
|      | where the design switched, as        |          |                                      |                          |                        |
|      | Brambling interface, section 6.2     |          |                                      |                          |                        |
|      | requires.                            |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E10  | The goal on nets_rerouted (1,000)    | high     | The routing stage holds release      | Sign-off goals of        | passed (runs m5-11 and |
|      | was set from the 802 nets that the   |          | 1.0's wiring: in a scratch session   | release 1.1              | m5-12: 1,000 nets      |
|      | first routing stage destroyed and    |          | every other routed net is a special  | (nets_rerouted);         | rerouted against 1,000 |
|      | routed again. Sign-off counts every  |          | net of fixed shapes, only the open   | eco/crc_net_diff.py;     | with the held routing, |
|      | net whose wiring differs from        |          | nets are routed, and the routes are  | make eco-wires-selftest  | 998 signal nets and    |
|      | release 1.0, and the incremental     |          | encoded back and read back           |                          | VDD, VSS; run m5-04:   |
|      | detailed route rewired 1,387 nets of |          | (Brambling specification, section    |                          | 2,275 with the         |
|      | release 1.0, 105 of them clock nets, |          | 4.3). A held net is freed only when  |                          | incremental route)     |
|      | whose pins did not change (runs      |          | a marker names it a second time or   |                          |                        |
|      | m5-03 and m5-04: 2,275 nets).        |          | no other net is left to free. Start  |                          |                        |
|      |                                      |          | nets freed for a marker are counted  |                          |                        |
|      |                                      |          | in crc_route_released.rpt.           |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E11  | With release 1.0's wiring held, the  | high     | New cells move to the nearest place  | Routing stage markers    | passed (run m5-10: 683 |
|      | router reaches each pin at the       |          | where every access point is clear of | and its whole-die run of | cells moved, 43 left;  |
|      | access point that it chose for the   |          | held Metal2 and has an exit; a cell  | the router's checker;    | seven passes, no       |
|      | master and orientation, blind to     |          | with no such place goes where the    | sign-off routing check   | marker; sign-off       |
|      | wires: 1,139 pins of 660 new cells   |          | fewest held nets cover it, and the   |                          | routing check passed   |
|      | lay under held Metal2, and the route |          | nets of markers left after a pass    |                          | but for the top-layer  |
|      | stalled at 2,576 markers (run        |          | are freed for the next one (ten      |                          | tool row)              |
|      | m5-06).                              |          | passes at most): a net of the change |                          |                        |
|      |                                      |          | at once, a held net when a marker    |                          |                        |
|      |                                      |          | names it a second time or no other   |                          |                        |
|      |                                      |          | net is left to free.                 |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E12  | The scratch session's special wires  | medium   | In the scratch session a held net    | Routing stage's          | passed (run m5-10:     |
|      | carry no non-default rule, so new    |          | with a non-default rule grows by the | whole-die run of the     | whole-die checks in    |
|      | wires could pass the held clock nets |          | rule's extra spacing on each layer,  | router's checker;        | their own sessions     |
|      | at the default spacing: a route of   |          | and the ECO stage's access point     | sign-off routing check   | found no marker;       |
|      | the spliced result in one session    |          | check grows it alike.                |                          | sign-off routing check |
|      | left 1,353 spacing markers that it   |          |                                      |                          | as above)              |
|      | did not reduce (run m5-06).          |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E13  | The supply grid's via stacks on the  | medium   | The ECO stage counts the supply      | Routing stage markers;   | passed (run m5-10: the |
|      | rails are fixed: a tie cell under a  |          | grid's Metal2 and Metal3 a micron    | sign-off routing check   | marker beside the VSS  |
|      | stack passed the access point rules, |          | wider; markers that name no net left |                          | stack cleared after    |
|      | and freed nets' Metal2 wires crossed |          | to free free the held nets within 1  |                          | four neighbours were   |
|      | stack pads through the last passes   |          | um of them.                          |                          | freed in passes 5 and  |
|      | (run m5-06).                         |          |                                      |                          | 6)                     |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E14  | The router's pin access writes its   | high     | The pin access runs in a scratch     | ECO stage log (nets      | passed (run m5-10: 897 |
|      | state back to the database that it   |          | session on a copy of the database    | without wires: 897)      | nets without wires     |
|      | runs on and clears every wire: run   |          | (eco/crc_access.tcl); the ECO stage  |                          | after the ECO stage)   |
|      | in the ECO stage's session it left   |          | prints the nets left without wires.  |                          |                        |
|      | 63,271 nets to route (run m5-06).    |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E15  | The router's checker keeps the       | high     | Each whole-die check runs in a       | Routing stage log;       | passed (run m5-10:     |
|      | design that it read at its first     |          | session of its own on a copy of the  | sign-off routing check   | whole-die checks in    |
|      | call in a session. Run in the        |          | database (eco/crc_check.tcl); the    |                          | their own sessions;    |
|      | routing stage's own session after    |          | stage compares the report's markers  |                          | run m5-08 shows the    |
|      | the repair round, the whole-die      |          | with the count that the checker made |                          | stale count)           |
|      | check reported 183 markers on wires  |          | (FLW 140).                           |                          |                        |
|      | that the passes had already          |          |                                      |                          |                        |
|      | replaced, and the stage freed 787    |          |                                      |                          |                        |
|      | held nets for them; the same check   |          |                                      |                          |                        |
|      | in a fresh session found none (run   |          |                                      |                          |                        |
|      | m5-08).                              |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E16  | The routing stage's repair places    | high     | A stage of its own on the routed     | Sign-off electrical      | passed (run m5-10:     |
|      | its SRAM slew buffer half way        |          | database (crc_fix) splits each SRAM  | check; crc_fix stage log | sign-off electrical    |
|      | between driver and pin, and the      |          | input still over its limit once      |                          | check passed after     |
|      | legalizer moved it 188 um off; after |          | more, routes it in the held passes,  |                          | crc_fix)               |
|      | routing,                             |          | and fails if any pin off the pads    |                          |                        |
|      | u_core.u_lst1.u_macro/A_DIN[29] read |          | stays over its limit (Brambling      |                          |                        |
|      | 0.6375 ns against 0.5952 ns in       |          | specification, section 4.3).         |                          |                        |
|      | sign-off's electrical check, and the |          |                                      |                          |                        |
|      | stage only counts such a pin (run    |          |                                      |                          |                        |
|      | m5-09).                              |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E17  | The ECO's stream rule runs release   | medium   | The ECO's GDS is removed before the  | Record make of run m5-10 | passed (run m5-10: GDS |
|      | 1.0's stream make with the ECO's DEF |          | inner make (eco/eco.mk).             | (GDS written after the   | written at 08:05 after |
|      | taken as old, so that make judged an |          |                                      | DEF); sign-off lvs and   | the DEF at 07:58; lvs  |
|      | existing GDS up to date beside a     |          |                                      | drc                      | and drc passed)        |
|      | newer DEF, and a sign-off run        |          |                                      |                          |                        |
|      | started on the GDS of the build      |          |                                      |                          |                        |
|      | before (run m5-10, first start).     |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E18  | Keeping new cells off the clock      | high     | A stage on the routed database       | check_clock_ir; sign-off | passed (runs m5-11 and |
|      | cells' grid does not hold their      |          | (crc_grid) adds a Metal1 to          | ir, routing, drc and lvs | m5-12: three stacks,   |
|      | drop: the change's 0.6 mW raised the |          | TopMetal1 via stack, the grid        | of release 1.1; crc_grid | no marker round them;  |
|      | drop at the clock cells by 0.03 mV   |          | stage's own, on each rail of the     | stage log                | check_clock_ir 13.76   |
|      | (median), by up to 0.45 mV beside    |          | three clock cells within 0.4 mV of   |                          | mV, down from 14.40;   |
|      | new cells, and by 0.04 mV at         |          | the limit in release 1.0, under the  |                          | sign-off grid, ir, drc |
|      | clkbuf_2_3_0_pad_clk_in with no new  |          | widened strap of the rail's net and  |                          | and lvs passed,        |
|      | cell within 80 um of it (run m5-10:  |          | clear of other nets' shapes by the   |                          | routing open only on   |
|      | 14.40 mV). Most of that cell's drop  |          | LEF's spacing; the router's checker  |                          | its tool row)          |
|      | is its own current along Metal1      |          | judges a box round each stack, and   |                          |                        |
|      | rails whose via stacks stand 75.6 um |          | the stage fails on a marker          |                          |                        |
|      | apart.                               |          | (Brambling specification, section    |                          |                        |
|      |                                      |          | 4.3).                                |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+
| E19  | spi_mosi and spi_cs_n were timed     | high     | Both inputs are constrained on the   | make port-timing on      | passed (run m6-07:     |
|      | from the rising edge of spi_sclk,    |          | falling edge (-clock_fall). A stage  | releases 1.0 to 1.2;     | sign-off slack 36 of   |
|      | which samples them, with 40 ns       |          | on release 1.2's routed database     | make spi-ports and       | 36 items; make         |
|      | maximum and 0 ns minimum: 57 ns of   |          | (release 1.3) removes the two delay  | sign-off slack of        | spi-ports +0.59 ns     |
|      | setup where a mode-0 host, launching |          | cells, resizes two gates of the      | release 1.3              | setup and +0.11 ns     |
|      | on the falling edge, leaves 7 ns,    |          | address incrementer and puts a delay |                          | removal; run m6-05     |
|      | and a hold check that hold repair    |          | cell ahead of the spi_miso           |                          | shows the misses and   |
|      | met with two delay cells on          |          | register's clear (Brambling          |                          | the strict port check  |
|      | spi_mosi. On the sign-off            |          | specification, section 6). make      |                          | failing on release     |
|      | constraints release 1.2 misses setup |          | spi-ports fails on a negative port   |                          | 1.2)                   |
|      | by 2.47 ns at the slow corner and    |          | slack.                               |                          |                        |
|      | the removal of spi_cs_n at the       |          |                                      |                          |                        |
|      | spi_miso register by 0.13 ns at the  |          |                                      |                          |                        |
|      | fast one (run m6-05).                |          |                                      |                          |                        |
+------+--------------------------------------+----------+--------------------------------------+--------------------------+------------------------+

2. Status
=========

The bench runs named in the table passed in the sign-off bench at 1,536
emitters (``signoff run`` with ``--only lock,design,bench``). Its eight runs
are ``workload``, ``realistic``, ``spi``, ``resets``, ``duty``,
``conflicts``, ``sync`` and ``switch_sweep``, and each checks the
driver-link words against the reference model. The floorplan check is
``scripts/check_floorplan.tcl`` on the placed design of run m1-03.

The generator check runs ``tools/list_layout.py check`` on tables that break
the layout rule. The results are given in the table below.

==================================================  ==========  ================================
Table                                               Emitters    Result
==================================================  ==========  ================================
groups 0 to 127 with 21 entries, the rest with one  2,048       rejected, walk of 4,228 cycles
groups 0 to 127 with 22 entries, the rest with one  1,536       rejected, walk of 3,844 cycles
one group with its end bits on three lanes only     1,536       rejected, lists differ in length
==================================================  ==========  ================================

Both long-group tables fill the 3,072 list words, against a walk limit of
3,776 cycles. At 1,536 emitters the shape with 21 entries fills only 2,944
words and walks in 3,716 cycles, within the rule.

The full sign-off run was first made on the routes of run m2-04 (run m2-05),
and every check but the kit's DRC deck and the RTL-only checks was run on the
routed design of the 52% outline (run m2-07). The own scan flush and reset
checks passed on the final netlist of both. The statuses in the table are
those of run m2-07 where it ran the check, and of run m2-05 otherwise, except
rows C13 to C17, which give run m3-01, rows C18, C20 and C22, which give
run m3-03, rows C19, C23 and C24, which give run m3-04, row C25, which gives
run m4-01, and rows E1 to E19, which give the run named in each. Run m5-02
was made on a first version of the ECO stage, which the committed stage
changed after it (Brambling specification, section 4).
