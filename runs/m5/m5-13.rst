.. ==========================================================================
.. m5-13.rst -- release run and hand-off views on run m5-11
.. ==========================================================================

=====================================================
Run m5-13: release run and hand-off views on m5-11
=====================================================

This run is the release run of release 1.1 on the build of its record run
m5-11, with that run's record rows committed, and the hand-off views and the
ECO's own timing report on the same build. The database equals that of run
m5-12, the make from an empty build folder (section 4).

1. Build
========

The run used the checkout and build listed in the table below.

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
commit                         ``3e9185a`` (run m5-11's record rows in ``runs/signoff.csv``)
checkout                       a clean clone beside the project's folder, so that the
                               ``lock`` check compared the locked limits; its build folder
                               was run m5-11's
command                        ``signoff run signoff/brambling_crc.toml --release -j 2
                               --out build/signoff/release_m511``
time                           20:50 to 22:49 (1 h 59 min), beside the release 1.0 stages of
                               run m5-12 and nothing else
sign-off command               ``signoff`` 1.6d
=============================  ==================================================================

2. Verdict
==========

The release run printed, besides 29 other passing items:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 3965 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, ...
   PASS  drc          3 of 3 items passed, 4919 s
   PASS  mutants      2 of 2 items passed, 7113 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL brambling_crc (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The one failing item is the ``tool:`` row of release 1.0
(``routing:top_layer``), which a release run does not allow open. The
record check found each of the 16 figures equal, to its printed digits, to
run m5-11's row. Its figures are those of run m5-11: setup +0.131091 ns, hold +0.065768 ns (``func``) and
+0.091698 ns (``shift``), 489.81 mW, ``ir_drop_mv`` 7.451, 1,208 cells
added, 1,000 nets rerouted, no DRC marker, mutants 96.7% (90.0% in control
logic), lines and branches 100%.

3. Hand-off views and the new logic's paths
===========================================

``make -o build/eco/flow/final.odb eco-handoff`` wrote the abstract, the
netlist, both modes' constraints, and a timing model and SPEF for each of the
slow, typical and fast corners in 3 min. The views are not committed.

``make -o build/eco/flow/final.odb eco-timing`` (2 min 32 s) repeats run
m5-10's figures on the new logic:

.. code-block:: text

   func:  worst slack max 0.13, min 0.07; new logic setup: worst slack 0.46, hold: worst slack 0.20
   shift: worst slack max 10.18, min 0.09; new logic setup: worst slack 14.87, hold: worst slack 0.19

4. Same database as run m5-12
=============================

Run m5-12's ``final.def`` and the routed netlist ``final.v`` equal run
m5-11's byte for byte, as do the ECO's 1.0 start ``final.def`` and the
``crc_grid`` report. The synthesized netlist differs only in the paths of
the build folder and the checkout, which its ``src`` attributes carry. The
databases and the GDS differ byte-wise and were compared through their DEF
only.

5. Not run
==========

No release run was made on run m5-12's own build: its sign-off took the
machine's memory, and a second release run would not have ended in the
session. The stricter antenna deck was not run.
