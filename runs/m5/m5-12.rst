.. ==========================================================================
.. m5-12.rst -- release 1.1 record from an empty build folder
.. ==========================================================================

=========================================================
Run m5-12: release 1.1 record from an empty build folder
=========================================================

This run is the record of release 1.1: one ``make signoff-crc`` from a
clean clone with an empty build folder, every stage run, release 1.0's
stages first. Its layout equals that of run m5-11, whose make took release
1.0's stages from an earlier run and whose sign-off ran in a second make.

1. Build
========

The run used the checkout, command and threads listed in the table below.

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``, once
commit                         ``3e9185a``
checkout                       a clean clone beside the project's folder, so that the
                               ``lock`` check compared the locked limits, with an empty
                               build folder
threads                        release 1.0's stages 4, ECO stages 8, sign-off ``-j 8``
time                           20:50 to 02:14 (19,374 s), exit status 0
sign-off command               ``signoff`` 1.6d
beside it                      the release run of run m5-13 (20:50 to 22:49), during release
                               1.0's stages only
=============================  ==================================================================

2. Stages
=========

The stages ended at the times below.

=============================  ========  ==========================================================
Stage                          End       Note
=============================  ========  ==========================================================
release 1.0 synthesis          20:52
release 1.0 global route       21:15
release 1.0 detailed route     22:09     56 min at 4 threads
release 1.0 ``eco`` to final   23:29     ``eco``, ``eco_clock``, ``eco_shift`` and ``final``
patched copy, synthesis        23:30
``crc_eco``                    23:33
``crc_route``                  00:22     held route, 49 min
``crc_fix``, ``crc_grid``      00:29     three via stacks, as in run m5-11
``crc_final``, stream           00:35     and the picture
sign-off and own checks        02:14
=============================  ========  ==========================================================

Release 1.0's ``final.def`` and the ECO's ``final.def``, routed netlist and
``crc_grid`` report equal run m5-11's byte for byte. The synthesized netlist
of the patched copy differs from run m5-11's only in the folder paths of its
``src`` attributes.

3. Verdict
==========

The sign-off run printed, besides the passing items:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  routing      5 of 6 items passed
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, ...
   PASS  lvs          26 of 26 items passed, 3047 s
   PASS  mutants      2 of 2 items passed, 3107 s
   PASS  drc          3 of 3 items passed, 5831 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brambling_crc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The routing item is release 1.0's ``tool:`` row (``top_layer``), the one
row of ``signoff/pending`` for ``brambling_crc``. Every goal is met. The
record check wrote 16 figures to ``runs/signoff.csv``, and they equal run
m5-11's rows, so the committed file is unchanged. The make ended with exit
status 0. Only ``SIGNOFF PASS`` is signed off.

4. Figures
==========

Sign-off figures: setup +0.131091 ns (``func``, slow), hold +0.065768 ns
(``func``) and +0.091698 ns (``shift``, fast), clock latency 3.559 ns from
the port, 489.81 mW, static drop 7.451 mV, 1,208 cells added, none moved or
removed, and 1,000 nets rerouted against the goal of 1,000. Each equals run
m5-11's.

.. image:: m5-12.png

The picture shows the ECO's layout, new cells in red and spare cells in
blue (``eco/crc_map.py``).

5. Own checks
=============

Beside the command ``gds_check``, ``scan_flush``, both ``reset_x`` runs,
``gate_sims_selftest``, ``check_tm2_spacing`` (5.00 um),
``check_utilization`` (52.79%, limit 52.9%), ``check_signal_layers`` (63,282
nets on Metal1 to Metal5), ``check_pad_straps`` and the pinout passed. After
it:

.. code-block:: text

   PASS check_clock_tree: clk insertion 3.480 ns (limit 3.5), skew 0.456 ns (limit 0.6) at the slow corner
   PASS check_clock_ir: worst 13.76 mV (1.15%) at clkbuf_3_1_0_pad_clk_in_regs, limit 1.2%
   PASS layout-checks-selftest: all six checks fail on their bad inputs

6. Not run
==========

No release run was made on this build (run m5-13 is the release run on run
m5-11's build, whose layout is the same). The hand-off views and the ECO's
timing report were built on run m5-11's build (run m5-13). The stricter
antenna deck was not run.
