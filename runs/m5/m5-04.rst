.. ==========================================================================
.. m5-04.rst -- release 1.1 record from a clean clone
.. ==========================================================================

==================================================================
Run m5-04: ``make signoff-crc`` from a clean clone (release 1.1)
==================================================================

This run is the record of release 1.1. It built release 1.0's stages, the
patched copy and its synthesis, the ECO stages, the stream with seal ring
and fill, the sign-off run of ``signoff/brambling_crc.toml`` and every own
check on the ECO's database, in one ``make`` from an empty build folder.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``
clone                          clean clone of main at ``31c6be2``, build folder empty; before
                               the sign-off stage began the clone was moved to ``db84238``,
                               whose changes to it are ``signoff/pending`` and the new
                               ``eco/crc_net_diff.py``, which no stage reads
threads                        flow stages 4, ECO stages 8, sign-off ``-j 8``
time                           5 h 20 min (17:05 to 22:25), largest resident set 19.1 GB
sign-off command               ``signoff`` 1.6d
=============================  ==================================================================

Release 1.0's ``final.def`` and ``final.v`` from this build equal those of
the development build of runs m5-03 and m5-05 byte for byte, and so do the
ECO's ``final.def``, ``final.v`` and scan chain report (``cmp``). The ECO
stage's report equals run m5-03's line for line.

2. Verdict
==========

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... [open: tool: ...]
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 2275 (at most 1000) [open: 2,275 nets rerouted against the goal of 1,000, ...]
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brambling_crc (not signed off): 27 passed; open: routing, goals; not applicable: lock, rebuilt, levels, faults, record

Both open items stand in ``signoff/pending``. The routing item is release
1.0's ``tool:`` row; the goals item is not a ``tool:`` row but a missed own
target (Brambling design review, row E10), so the run does not meet the
bar of SIGNOFF OPEN with only ``tool:`` rows. The lock check compares with a
folder beside the checkout, which the clean clone, made outside it, lacks;
it passed in runs m5-03 and m5-05. The record check wrote the 16 figures of
``brambling_crc`` into ``runs/signoff.csv``, which is committed from this
run.

Every other check passed: design, size, structure, frozen (7 of 7, with 163
listed clock-tree changes), crossings (11 of 11), placement, equiv (6 of 6),
antenna, bench (14 of 14), grid, parasitics, coverage (956 of 956 lines, 341
of 341 branches), electrical (19 of 19), slack (36 of 36), corners,
constrained, sdc, exceptions, clocks, macros, power, gatesim (18 of 18), ir,
rtl, mutants (29 of 30 and 18 of 20), lvs (26 of 26), and drc (3 of 3: 863
KLayout rules and density, no marker outside the black boxes).

3. Figures
==========

The figures equal run m5-03's to the printed digit: setup
+0.12958 ns and hold +0.074288 ns (``func``), +0.091936 ns (``shift``),
insertion 3.488 ns from the pad cell's input and 3.565 ns from the port,
skew 0.458 ns, 489.82 mW (269.24 mW in the pads), static drop 7.72 mV
(0.643%, VDD) and 6.68 mV (0.557%, VSS), clock-cell drop 14.40 mV,
utilization 52.78%, 43,492 logic cells, 1,207 cells added, 0 moved, removed
or resized, and 2,275 nets rerouted.

.. image:: m5-04.png

The picture shows the ECO's layout, new cells in red and spare cells in blue
(``eco/crc_map.py``).

4. Own checks
=============

Beside the command: ``gds_check``, ``scan_flush`` (chains of 1,211 and 1,179
flip-flops), both ``reset_x`` runs, ``gate_sims_selftest``,
``check_tm2_spacing`` (5.00 um), ``check_utilization`` (52.78%, limit
52.9%), ``check_signal_layers`` (63,281 nets, every routed wire on Metal1 to
Metal5) and ``check_pad_straps`` passed, and the pinout listed 73 pads.
After it: ``check_clock_tree`` (3.488 ns, skew 0.458 ns), ``check_clock_ir``
(14.40 mV at ``clkbuf_2_3_0_pad_clk_in``, at the limit) and
``layout-checks-selftest`` passed. ``make`` ended with exit status 0.

5. Not run
==========

No ``--release`` run was made on this build: the release run of run m5-03 was
made on a database equal to this one, before the record rows existed. The
hand-off views were built by ``make eco-handoff`` on this build after the
run, from a checkout of the commit that added that target.
