.. ==========================================================================
.. m6-05.rst -- port timing of releases 1.0 to 1.2 on both constraints
.. ==========================================================================

==========================================================
Run m6-05: port timing of releases 1.0 to 1.2, SPI edge
==========================================================

This run timed every port group of the routed databases of releases 1.0,
1.1 and 1.2 at the slow and fast corners, under the corrected functional
constraints (``flow/brambling_func.sdc``, ``func`` below), which take
``spi_mosi`` and ``spi_cs_n`` from the falling edge of ``spi_sclk``, and
under the constraints that laid the databases out
(``flow/brambling_func_layout.sdc``, ``func_layout``), which take them from
the rising edge. It is the check that shows the fault before the repair of
release 1.3 (run m6-06).

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
databases                      ``final.odb`` of releases 1.0, 1.1 and 1.2 from run m6-04
                               (``build/flow``, ``build/eco/flow``, ``build/counters/flow``)
command                        ``make port-timing PORT_ODB=<database>
                               PORT_DIR=build/port_timing/r10`` (``r11``, ``r12``); each corner
                               and constraint file in an OpenROAD session of its own (4
                               threads), with extracted parasitics and the 5% derates
sign-off command               ``signoff run signoff/brambling_counters.toml --only
                               goals,frozen,slack,power,ir --out build/signoff/cnt_part -j 4``
                               with ``signoff`` 1.6d, on release 1.2
strict port check              ``scripts/port_timing.tcl`` with ``PORT_STRICT=1`` on release
                               1.2's database, slow corner, ``func``
=============================  ==================================================================

2. Port slacks
==============

Worst slack of each port group in ns. The rows that differ between the two
constraint files are the SPI inputs alone.

=====================  ============  ============  ============  ==================
Group and check        1.0 ``func``  1.1 ``func``  1.2 ``func``  1.2 ``func_layout``
=====================  ============  ============  ============  ==================
spi_in setup, slow     -2.520        -2.470        -2.470        +5.700
spi_in hold, slow      +0.350        +0.330        +0.330        +0.740
spi_in setup, fast     +3.610        +3.620        +3.620        +6.690
spi_in hold, fast      -0.120        -0.130        -0.130        +0.070
spi_out setup, slow    +0.880        +0.860        +0.850        +0.850
beam_in setup, slow    +9.390        +9.400        +9.400        +9.400
beam_in hold, slow     +0.270        +0.260        +0.260        +0.260
beam_in hold, fast     +0.650        +0.650        +0.650        +0.650
drv_out setup, slow    +2.220        +2.220        +2.220        +2.220
drv_out hold, fast     +0.300        +0.300        +0.300        +0.300
reset_in setup, slow   +3.370        +3.370        +3.370        +3.370
reset_in hold          untimed       untimed       untimed       untimed
=====================  ============  ============  ============  ==================

The lines for release 1.2 under ``func``:

.. code-block:: text

   ports func     slow  spi_in   setup worst slack   -2.470 ns
   ports func     slow  spi_in   hold  worst slack    0.330 ns
   ports func     slow  spi_out  setup worst slack    0.850 ns
   ports func     fast  spi_in   setup worst slack    3.620 ns
   ports func     fast  spi_in   hold  worst slack   -0.130 ns
   ports func     fast  drv_out  hold  worst slack    0.300 ns
   ports func     fast  reset_in hold  untimed (false path)

The worst setup path runs from ``spi_mosi`` through the pad (0.14 ns), the
delay cells ``hold32168`` (0.68 ns) and ``hold32169`` (1.15 ns), about
2 ns of buffered wire over the 2.2 mm from the north pads to the SPI slave,
and the 16-bit incrementer of ``issue_address`` to
``u_core.u_spi.next_address[15]``. The worst hold check is the removal of
``spi_cs_n`` at the clear of the falling-edge register
``u_core.u_spi.spi_miso$_DFF_NN0_``, launched and captured on the same
falling edge.

3. Sign-off command on release 1.2
==================================

The slack check of the sign-off command, reading ``flow/brambling_func.sdc``,
fails on the same two paths and on the removal at the typical corner:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 154 s
           fail setup/func/slow_1p08V_125C: -2.4739 ns (at least 0), spi_mosi to u_core.u_spi.next_address[15]$_DFF_PN0_/D; 6 of 10548 endpoints miss, by 10.9 ns in all
           fail removal/func/typ_1p20V_25C: -0.002611 ns (at least 0), spi_cs_n to u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B; 1 of 8201 endpoints miss, by 0.002611 ns in all
           fail removal/func/fast_1p32V_m40C: -0.12827 ns (at least 0), spi_cs_n to u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B; 1 of 8201 endpoints miss, by 0.1283 ns in all
   PASS  frozen       11 of 11 items passed, 109 s


The figures that this partial run measured on release 1.2 are below. The
``goals`` item also read two figures that only the bench and the placement
check give, and failed on those two for want of them, as ``--only`` leaves
those checks out.

.. code-block:: text

   PASS  power        5 of 5 items passed, 1267 s
           pass total: 489.8 mW on the run test=workload +load_clk_ns=10, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 1533 s
           pass drop/VDD: 0.62092 % (at most 1.6), 7.45 mV at clkbuf_8_37__f_pad_clk_in_regs (1401.36, 1534.17)
           pass drop/VSS: 0.5555 % (at most 1.6), 6.67 mV at clkbuf_3_1_0_pad_clk_in_regs (1447.44, 1417.11)
   ERROR goals        5 of 7 items passed, 0 s
           error bench_frame_latency_cycles: this run measured no figure bench_frame_latency_cycles; ...
           error die_area_um2: this run measured no figure die_area_um2; ...
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass nets_rerouted: 17 (at most 20)
   SIGNOFF FAIL brambling_counters (not signed off): 3 passed; failed: slack, goals; not run: ...

The worst setup path of the core clock ``clk`` in the same run has +0.131
ns at the slow corner, from ``u_core.u_pixel.u_lanes.u_queue.read_ptr[0]``
(``timing/func/slow_1p08V_125C/setup.rpt``), and the worst hold check of a
data pin +0.092 ns at the fast corner.

4. Rewired enables
==================

``eco/counters_timing.tcl`` (``make counters-timing`` on release 1.2, and the
same script by hand on release 1.1's database) timed the paths into the two
clock-gate enables that release 1.2 rewires. It then failed on the worst
slack of the whole design, which is the SPI setup above:

=====================  ===============  ===============
Check                  release 1.1      release 1.2
=====================  ===============  ===============
enable setup, slow     +7.35 ns         +3.52 ns
enable hold, fast      +0.17 ns         +0.31 ns
enable hold, slow      +0.65 ns         +1.04 ns
=====================  ===============  ===============

The own checks that read the layout and this run's parasitics and IR drop
(``make check-utilization check-signal-layers check-clock-tree
check-clock-ir`` with ``LAYOUT_SIGNOFF=build/signoff/cnt_part`` and release
1.2's views) passed:

.. code-block:: text

   PASS check_utilization: 52.79% of the free area, limit 52.9%
   PASS check_signal_layers: 63288 nets, 1232091 routed statements, all on Metal1 to Metal5
   PASS check_clock_tree: clk insertion 3.481 ns (limit 3.5), skew 0.456 ns (limit 0.6) at the slow corner
   PASS check_clock_ir: worst 13.76 mV (1.15%) at clkbuf_3_1_0_pad_clk_in_regs, limit 1.2%

5. Strict port check on a bad input
===================================

With ``PORT_STRICT=1``, as ``make spi-ports`` runs it, the port timing of
release 1.2 fails:

.. code-block:: text

   [ERROR FLW-0231] negative port slack at the slow corner: spi_in setup -2.47
   Error: port_timing.tcl, 65 FLW-0231

6. Edges of the other port constraints
======================================

Each port constraint of both modes was read against the edge that launches
or captures it at the far end (Brambling interface, sections 2.1, 7 and 8.1):

- ``beam_sync`` and ``beam_data``: launched by the ECU on the rising edge of
  ``beam_clk`` and sampled on the rising edge; constrained on the rising
  edge. Correct.
- ``drv_sync``, ``drv_latch`` and ``drv_data``: changed after the rising
  edge of ``drv_clk`` and taken by the driver ICs on the next rising edge;
  constrained on the rising edge. Correct.
- ``spi_miso``: launched on the falling edge of ``spi_sclk`` and taken by the
  host on the rising edge; output delay against the rising edge. Correct.
- ``spi_mosi`` and ``spi_cs_n``: launched by the host on the falling edge,
  constrained on the rising edge. Wrong; corrected with ``-clock_fall``.
- ``rst_n``: a 10 ns maximum delay, and its release is timed by the reset
  synchronizers, so its hold is a false path. Unchanged.
- Shift mode: the tester's scan inputs and outputs against the rising edge
  of ``clk``, and ``spi_miso`` against the falling edge of ``spi_sclk``.
  Correct.
