.. ==========================================================================
.. m6-07.rst -- sign-off of release 1.3
.. ==========================================================================

==================================
Run m6-07: sign-off of release 1.3
==================================

This run judged release 1.3 (run m6-06) with the sign-off command and the
own checks, by ``make signoff-spi``, twice on the same build: a first run
whose ``frozen`` and ``record`` items failed, and, after the configuration
was corrected, a second run with ``--record``.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
layout                         ``build/spi/flow`` of run m6-06, on release 1.2 of run m6-04
first run                      ``make signoff-spi`` with the stage and configuration of commit
                               ``503efd3``, 111 min; the stricter antenna deck beside it by
                               hand as ``make spi-antenna`` (63 min), since the make had
                               started before that rule joined it
second run                     ``make signoff-spi "SPI_SIGNOFF=signoff run
                               signoff/brambling_spi.toml --record"`` at commit ``88f0d29``,
                               124 min wall (06:25 to 08:30), exit status 0
sign-off command               ``signoff`` 1.6d, ``-j 8``
=============================  ==================================================================

2. First run
============

Every check but three passed, DRC with 863 rules and density among them:

.. code-block:: text

   FAIL  frozen       11 of 12 items passed, 354 s
           fail listed: 3 frozen.except names that match no change: spi_miso_clear_delay33922, _092631_, place20042
   OPEN  routing      5 of 6 items passed, 1284 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brambling_spi: run once with --record, and commit it
   SIGNOFF FAIL brambling_spi (not signed off): 28 passed; failed: frozen, record; open: routing; not applicable: rebuilt, levels, faults

The added cell and the two gates resized in place are no change to the
frozen placement, so the configuration listed three names that the check
could not match. ``[frozen] except`` now names only the two removed delay
cells, and the ``cells_moved`` goal is 0, the count of this run.

3. Second run
=============

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  slack        36 of 36 items passed, 1205 s
   PASS  bench        15 of 15 items passed, 1229 s
   PASS  frozen       12 of 12 items passed, 1336 s
   OPEN  routing      5 of 6 items passed, 2363 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... [open: tool: ...]
   PASS  power        5 of 5 items passed, 2958 s
   PASS  ir           2 of 2 items passed, 3288 s
   PASS  lvs          26 of 26 items passed, 3565 s
   PASS  mutants      2 of 2 items passed, 3935 s
   PASS  drc          3 of 3 items passed, 7328 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brambling_spi (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The other passing checks are design, size, structure, antenna, parasitics,
electrical, corners, placement, coverage, crossings, exceptions,
constrained, clocks, sdc, grid, rtl, macros and gatesim. The main figures:

=============================  ==================================================================
Figure                         Value
=============================  ==================================================================
setup, worst                   +0.129 ns, ``func``, slow corner, a path of ``clk``
hold, worst                    +0.092 ns, fast corner (``func`` +0.092, ``shift`` +0.092)
power, virus workload          489.8 mW
static IR drop                 VDD 0.62% (7.45 mV), VSS 0.56% (6.67 mV)
DRC                            863 KLayout rules and density, 0 markers outside the black
                               boxes; 1,047 markers inside them, where a bond pad meets its
                               I/O cell, as in the earlier releases
goals                          2 removed, 1 added, 2 resized, 0 moved (goals 2, 1, 2, 0);
                               16 nets rerouted (goal 18); frame latency 1,672 cycles
placed cells                   64,647
=============================  ==================================================================

The top-layer rule still counts the 53 signal ports on their TopMetal2 bond
pads with ``signoff`` 1.6d, so the ``tool:`` row stays.

4. Own checks
=============

Every own check of ``make signoff-spi`` passed in both runs:

.. code-block:: text

   PASS reset_x
   PASS scan_flush
   PASS check_tm2_spacing: smallest spacing 5.00 um beside lines wider than 5 um
   PASS check_utilization: 52.79% of the free area, limit 52.9%
   PASS check_signal_layers: 63287 nets, 1232191 routed statements, all on Metal1 to Metal5
   PASS check_pad_straps: 10 supply pads, each joined to its own net only
   PASS gate_sims_selftest
   PASS antenna_strict: 2 marked gates, none over 220 and none on the 39 cells of the changed nets
   PASS check_clock_tree: clk insertion 3.481 ns (limit 3.5), skew 0.456 ns (limit 0.6) at the slow corner
   PASS check_clock_ir: worst 13.76 mV (1.15%) at clkbuf_3_1_0_pad_clk_in_regs, limit 1.2%
   PASS layout-checks-selftest: all six checks fail on their bad inputs

``make spi-ports`` printed the lines of run m6-06 again, the SPI inputs
with +0.59 ns setup at the slow corner and +0.11 ns removal at the fast one.
The stricter antenna deck marked the two gates of release 1.0 at ratio
200.0 (runs m4-01 and m6-01).
