.. ==========================================================================
.. m7-03.rst -- sign-off of release 1.0 on the sign-off constraints
.. ==========================================================================

===================================================================
Run m7-03: sign-off of release 1.0 on the sign-off constraints
===================================================================

This run judged release 1.0 (run m7-01) by ``make signoff``, the
command that a user of the repository runs, on commit ``c50ca0e``: the two
SPI misses of run m7-02 listed as pending rows with their figures, and the
recorded slack figures renewed by that run.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
layout                         ``build/flow`` of run m7-01, GDS with seal ring and fill
command                        ``make signoff`` in a clean clone of ``c50ca0e``, from 00:53;
                               the sign-off command ended at 02:47
sign-off command               ``signoff`` 1.6d, ``signoff run signoff/brambling.toml -j 8``,
                               without ``--record``
beside it                      run m7-02 had ended; the continuous-integration run of commit
                               ``4a13304`` (16 min 44 s, exit status 0) ran beside it
=============================  ==================================================================

2. Sign-off
===========

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 394 s
           fail setup/func/slow_1p08V_125C: -2.5194 ns (at least 0), spi_mosi to u_core.u_spi.next_address[15]$_DFF_PN0_/D; 6 of 10452 endpoints miss, by 11.17 ns in all [open: ...]
           fail removal/func/fast_1p32V_m40C: -0.11753 ns (at least 0), spi_cs_n to u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B; 1 of 8137 endpoints miss, by 0.1175 ns in all [open: ...]
   OPEN  routing      5 of 6 items passed, 1273 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, ... and 48 more [open: tool: ...]
   PASS  lvs          26 of 26 items passed, 3808 s
   PASS  drc          3 of 3 items passed, 6859 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=489.21 period_ns=10 setup_slack_ns=-2.5194 hold_slack_ns=-0.11753 ...
   SIGNOFF OPEN brambling (not signed off): 27 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: design, size, structure, equiv, crossings,
antenna, placement, parasitics, electrical, corners, coverage, bench,
constrained, clocks, exceptions, sdc, grid, macros, power (489.2 mW on the
virus workload), gatesim, ir (VDD 0.64%, VSS 0.56%), rtl, mutants (29 of 30 and 18 of 20
caught; the survivors are ``stored`` never reset in ``gain_fetch``,
``walk_start`` stuck at 0 in ``lanes_issue`` and ``~hold`` stuck at 1 in
``sram_512x64``, three of the four of run m1-05) and goals. DRC ran the kit's 863 rules and density
and found no marker outside the black boxes. The record check compared all
18 figures, the slack figures with those of run m7-02 and the others with
those of run m3-04, each within its bound.

``lock`` was not applicable: the clone stood in a folder with no locked
limits beside it, so nothing was compared. The routing check's top-layer
rule was tried again with ``signoff`` 1.6d and counts the same 53 signal
ports on their TopMetal2 bond pads; its ``tool:`` row stays.

3. Own checks
=============

The own checks ran after the sign-off command in the same make, which
ended at 02:57 (123 min wall, exit status 0). Each passed:

.. code-block:: text

   PASS scan_flush
   PASS reset_x
   PASS reset_x
   PASS gate_sims_selftest
   PASS check_clock_tree: clk insertion 3.453 ns (limit 3.5), skew 0.445 ns (limit 0.6) at the slow corner
   PASS check_clock_ir: worst 14.36 mV (1.20%) at clkbuf_2_3_0_pad_clk_in, limit 1.2%
   PASS check_tm2_spacing: smallest spacing 5.00 um beside lines wider than 5 um
   PASS check_utilization: 51.85% of the free area, limit 52%
   PASS check_signal_layers: 62522 nets, 1203078 routed statements, all on Metal1 to Metal5
   PASS check_pad_straps: 10 supply pads, each joined to its own net only
   PASS layout-checks-selftest: all six checks fail on their bad inputs
   write_pinout: 73 pads (north 9, east 35, south 15, west 14) to build/flow/handoff/brambling_pinout.csv
   PASS pinout_bad: four bad databases refused

The IR drop maps and the virus workload's activity were written. The
stricter antenna deck, the hand-off views and a release run
(``--release``) were not run.
