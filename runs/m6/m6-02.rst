.. ==========================================================================
.. m6-02.rst -- first layout of release 1.2 on release 1.1
.. ==========================================================================

====================================================
Run m6-02: first layout of release 1.2 (development)
====================================================

This run made the metal-only change of release 1.2 on a copy of run m5-12's
build folder, that is on release 1.1's routed database, and judged it with
parts of the sign-off command and with the own checks. It was a development
run: it did not start from an empty build folder, the sign-off command ran
in parts, and several parts did not finish before the machine was replaced.
Its build folder and logs were lost with the machine, so this record keeps
the figures as they were read during the run, without report lines. Run
m6-04 rebuilds the same layout from a clean checkout and keeps the lines.

1. Stage
========

The stage ``eco/counters_eco.tcl`` (commit ``3780925``) found the nets and
spares listed in the table below, and a second run of the committed script
gave a byte-identical database.

===============================  ==============================================================
Item                             Value
===============================  ==============================================================
spare clusters                   15 for ``SYNC_RESTARTS``, 14 for ``LIST_ERRORS``, one
                                 inverter, NAND and mux of each
carry nets tapped                ``_015448_`` and ``_046546_`` (NAND of count bits 14 to 0)
strobe nets                      ``event_strobe[1]`` and ``net32023``
nets rerouted                    18: the plan's 16 and two held nets freed by the router
                                 (``_017535_``, ``g_event[4].count[14]``)
held-route passes                3, then 0 router markers and 0 antenna violations
longest new net                  ``counters_errors_enable``, 327.0 um (reach 500 um)
stage time                       about 14 minutes at 8 threads
===============================  ==============================================================

2. Checks
=========

The checks that ran are listed in the table below. The sign-off items ran as
``signoff run signoff/brambling_counters.toml --only ...`` with ``signoff``
1.6d.

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
sign-off items                 pass: lock, design, size, structure, placement, antenna,
                               crossings, grid, parasitics, electrical, slack, corners, equiv,
                               macros, exceptions, constrained, clocks, sdc, rtl, power, and
                               frozen (11 of 11 keeps, in two runs); routing open on the
                               top-layer rule alone
``counters-timing``            ``func``: setup +0.13 ns, hold +0.07 ns, 0 slew or capacitance
                               violators; rewired enables setup +3.52 ns (release 1.1: +7.35),
                               hold +0.31 ns fast (+0.17) and +1.04 ns slow (+0.65);
                               ``shift``: hold +0.09 ns
own checks                     pass: scan flush, both four-state runs, TM2 spacing, signal
                               layers, pad straps, pin-out, utilization 52.79%, clock tree
                               3.481 ns and 0.456 ns
``check_base_layers``          fail on the plain stream: one of 22 compared layers differed,
                               two GatPoly fill polygons at (1571, 1462) to (1573, 1467.8) um
                               moved by one new via; pass on the stream with release 1.1's
                               Activ and GatPoly fill (55 layers, 47 minutes, 11 GB)
=============================  ==================================================================

The failing mask check led to ``eco/counters_fill.py``: release 1.0's
stream keeps the Activ and GatPoly fill 1.2 um from every via, so a new via
beside a row moves it. The 1.2 stream now takes release 1.1's fill units
(1,125 of 1,125 and 2,475 of 2,476 placements copied).

3. Not run
==========

The goals item (and with it the count of rerouted nets), the IR drop, the
power figure, LVS, DRC, the stricter antenna deck on release 1.2's GDS and
``check_clock_ir`` were started and did not finish before the machine was
replaced. No figure of them exists for release 1.2.
