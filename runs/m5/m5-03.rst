.. ==========================================================================
.. m5-03.rst -- release run of the third ECO version
.. ==========================================================================

================================================================
Run m5-03: release run of the third ECO version of release 1.1
================================================================

The third version of the ECO stages (``eco/crc_eco.tcl``,
``eco/crc_route.tcl`` and ``eco/crc_final.tcl`` as committed in 724eaf6)
ran in the development build on release 1.0's routed database, which that
build holds from an earlier clean build of release 1.0. Its routed result was
streamed by ``make`` and judged by ``signoff run
signoff/brambling_crc.toml --release --out build/signoff/release_crc -j 8``
at commit 312c7e8, with no other sign-off run beside it, and by the own
checks of ``make signoff-crc``. This run decided the open items of release
1.1. ``make signoff-crc`` from a clean clone is run m5-04.

1. The ECO
==========

The ECO stage took 1 min 20 s and the routing stage 26 min 34 s at 8
threads; the routing stage routed 897 nets, repaired antennas, and made one
repair round on its own extraction, after which no pin was over its slew or
capacitance limit off the pads. The routing check of sign-off finds no
marker, open or short.

==========================================  ================================
Figure                                      Value
==========================================  ================================
cells added (sign-off's ``cells_added``)    1,207
cells moved, removed, resized               0, 0, 0
start nets whose wiring changed             2,275 (sign-off's
                                            ``nets_rerouted``)
new nets                                    759
release 1.0 nets whose pins changed         149
release 1.0 nets rewired, pins unchanged    1,387, of which 105 are
                                            clock nets
signal wire length                          5,030,503 um (release 1.0:
                                            4,851,130 um)
scan chains                                 chain 0: 1,211 flip-flops,
                                            chain 2: 1,179, the others as
                                            in release 1.0
==========================================  ================================

The counts of new and rewired nets are from ``python3
eco/crc_net_diff.py build/flow/final.def build/eco/flow/final.def``, which
compares the two DEFs' ``NETS`` sections; their sum, 2,295, is 20 more than
sign-off's figure, which counts by its own rules.

The ECO stage's report lists its cells: 96 registers, 245 cells of their
fan-in cones, 11 cells of the read-select decode, 32 ``a21o`` read-data
terms, 32 tie cells at the held CRC's reset pins, 16 tap buffers on release
1.0 nets read from afar, 11 clock leaf buffers, 3 reset and scan-enable
buffers, 136 repair buffers, and 448 spare cells with 168 tie cells in 56
clusters. The routing stage adds its repair buffers and antenna diodes.

The picture shows the layout with the new cells in red and the spare cells in
blue (``eco/crc_map.py``).

.. image:: m5-03.png

2. Verdict
==========

The release run ended as follows:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1719 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... and 48 more [open: tool: ...]
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 2275 (at most 1000)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brambling_crc: run once with --record, and commit it
   SIGNOFF FAIL brambling_crc (not signed off): 28 passed; failed: routing, goals, record; not applicable: rebuilt, levels, faults

Every other check passed: lock, design, size, structure, equiv (6 of 6),
placement, crossings (11 of 11), antenna, coverage (956 of 956 lines, 341
of 341 branches), grid, bench (14 of 14), frozen (7 of 7), parasitics,
electrical (19 of 19), slack (36 of 36), corners, constrained, clocks,
exceptions, sdc, rtl, macros, gatesim (18 of 18), power, ir, mutants (29 of
30 and 18 of 20), drc (the kit's main rules, as at every release run of this
size) and lvs (26 of 26).

- ``routing:top_layer`` is the ``tool:`` row of release 1.0: the 53 signal
  ports on their TopMetal2 bond pads.
- ``goals:nets_rerouted`` is missed: 2,275 against 1,000. The goal was set
  from the 802 nets that the first ECO routing stage destroyed and routed
  again (run m5-02). Sign-off counts every net whose wiring differs from
  release 1.0, and the incremental detailed route rewired 1,387 release 1.0
  nets whose pins did not change, 105 clock nets among them, beside the 759
  new nets and the 149 whose pins changed. The figure stands in
  ``signoff/pending`` as a miss; the goal was not raised.
- ``record`` had no row for ``brambling_crc``. ``make signoff-crc`` of run
  m5-04 runs the command with ``--record``.

3. Figures before and after
===========================

Release 1.0's figures are those of run m3-04; release 1.1's are this run's.
Insertion and skew are ``check_clock_tree``'s from the pad cell's input, the
insertion from the port is the command's ``clock_latency_ns``, the drop at
the clock cells is ``check_clock_ir``'s and the utilization
``check_utilization``'s.

==========================================  ================  ================
Figure                                      Release 1.0       This run
==========================================  ================  ================
setup, ``func``, slow corner                +0.1319 ns        +0.1296 ns
hold, ``func``, worst corner                +0.0626 ns        +0.0743 ns
hold, ``shift``, worst corner               +0.0946 ns        +0.0919 ns
setup, ``shift``, slow corner               not recorded      +10.204 ns
clk insertion from the pad cell's input     3.453 ns          3.488 ns
clk insertion from the port                 3.538 ns          3.565 ns
register skew                               0.445 ns          0.458 ns
clock-cell drop (limit 14.4 mV)             14.36 mV          14.40 mV
static IR, VDD                              7.70 mV, 0.64%    7.72 mV, 0.643%
static IR, VSS                              6.66 mV, 0.56%    6.68 mV, 0.557%
power, virus workload                       489.21 mW         489.82 mW
utilization (limit 52.9%)                   51.85%            52.78%
logic cells (command's ``size``)            42,867            43,492
==========================================  ================  ================

The clock-cell drop is 0.014400 V at ``clkbuf_2_3_0_pad_clk_in`` in the
check's CSV, written to 1 uV; the check passes it as not above the limit. It
has no margin left at that resolution.

4. Worst paths through the new logic
====================================

Sign-off's path reports list the five worst paths of each group. In the
``clk`` group all five are release 1.0 paths (worst +0.1296 ns, into
``u_accumulate.pixel_q[12]``). In the ``beam_clk`` group the new sum register
comes third:

.. code-block:: text

   9.3970 beam_data[7]                          -> u_core.u_pixel.u_rx.data_q[7]
   9.5504 beam_sync                             -> u_core.u_pixel.u_rx.sync_q
   9.6288 u_core.u_pixel.u_rx.u_rx_en_sync.q    -> u_core.u_pixel.u_rx.crc_sum[18]

The ECO's own timing report (``make eco-timing``: the flow's extraction at
sign-off's corner scales, paths through new cells only) gives for ``func``:

.. code-block:: text

   clk          0.61  u_core.u_regs.host_addr[13]        -> u_core.u_regs.spi_rdata[14] (through crc_rdata_or_14)
   path delay   7.83  u_core.u_pixel.u_rx.frame_crc[19]  -> u_core.u_regs.crc_value[19] (10 ns maximum delay)
   beam_clk     9.63  u_core.u_pixel.u_rx.u_rx_en_sync.q -> u_core.u_pixel.u_rx.crc_sum[18]
   asynchronous 4.04  u_core.u_resets.u_core_sync.stages[1] -> u_core.u_regs.crc_value[12] (recovery)
   new logic setup: worst slack 0.61
   new logic hold: worst slack 0.18

and for ``shift`` setup +14.76 ns and hold +0.18 ns on the new logic.

5. Own checks
=============

On the same database, the own checks of ``make signoff-crc`` passed:
``scan-flush`` (chains of 1,211 and 1,179 flip-flops), ``reset-x`` and
``reset-x-rtl``, ``gate-sims-selftest``, ``check-tm2`` (5.00 um),
``check-utilization`` (52.78%, limit 52.9%), ``check-signal-layers`` (every
routed wire on Metal1 to Metal5), ``check-pad-straps``, the pinout (73
pads), ``check-clock-tree`` (3.488 ns, 0.458 ns), ``check-clock-ir``
(14.40 mV) and ``layout-checks-selftest``. The last three read the IR and
extraction of this release run.

6. Not run
==========

This run is not the record of release 1.1: its ECO stages ran outside
``make``, from a shell script in the development build that calls OpenROAD
on the same stage files as the make rules do, and the own checks ran beside the command's run in one ``make`` that
was stopped when the machine ran out of memory with a second sign-off run
beside it; the checks that read the command's output were run again on this
release run's output. The kit's DRC ran its main rules only.
