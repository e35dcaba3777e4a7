.. ==========================================================================
.. m4-01.rst -- release run and hand-off views on run m3-04
.. ==========================================================================

===========================================================
Run m4-01: release run and hand-off views of run m3-04
===========================================================

This run judged the build of run m3-04 again, with no stage of the flow
run again. The release run is ``signoff run signoff/brambling.toml
--release --out build/signoff/release -j 8`` from the clean clone of
commit e4a283f that ``make signoff`` of run m3-04 used, with no other
sign-off run beside it (02:44 to 04:08). The hand-off views were then built by ``make
handoff`` from a clean clone of commit 2546a48 on the same build. The
stricter antenna deck was run on the GDS of run m3-04 beside the release
run.

1. Release run
==============

The release run allows nothing to stay open, so the one pending row of
``signoff/pending`` fails it. It ended with the lines below.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2577 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, beam_data[1] on TopMetal2 at 105.000 612.000 um, beam_data[2] on TopMetal2 at 105.000 729.000 um, beam_data[3] on TopMetal2 at 105.000 962.000 um and 48 more [open: tool: ...]
   SIGNOFF FAIL brambling (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed with the figures of run m3-04. The ``record``
check, which a ``make signoff`` with ``--record`` does not judge, passed
18 of 18 items against ``runs/signoff.csv``. At a release of over 10,000
cells the DRC check leaves out the kit's extra rules, and printed so. The
main checks are listed in the table below.

==============  ======  ===============  ==============================================
Check           Result  Time, s          Figure
==============  ======  ===============  ==============================================
bench           pass    799              14 of 14 items; frame latency 1,672 cycles
mutants         pass    2,982            96.7% over all modules, 85% in control logic
gatesim         pass    2,514            18 of 18 runs
routing         fail    2,577            top-layer rule on the 53 signal bond pads; no
                                         marker, wire on TopMetal1 and TopMetal2 0 um
slack           pass    801              setup +0.132 ns, hold +0.063 ns
ir              pass    3,146            0.64% (7.70 mV)
drc             pass    3,483            main rules only; no marker outside the black
                                         boxes
lvs             pass    5,024            26 of 26 items
record          pass    0                18 of 18 items
==============  ======  ===============  ==============================================

The items of the top-layer rule are the 53 signal ports on their bond
pads, as in run m3-04, and no routed wire: the check's own figures give
0 um of signal wire on TopMetal1 and TopMetal2 and 0 router markers.

2. Hand-off views
=================

The timing model of the slow corner built in run m3-04 was compared with
OpenSTA on the SPEF that the same session wrote, for the arc from ``clk``
to ``drv_latch`` at 2 pF:

=============================================  ===========================
Source (slow corner, ``drv_latch`` at 2 pF)    ``clk`` to output, rising
=============================================  ===========================
model of run m3-04                             6.250 ns
OpenSTA, SPEF of run m3-04, no derate          6.88 ns
model of this run                              6.978 ns
OpenSTA, SPEF of this run, 5% late derate      7.326 ns (6.977 ns without)
=============================================  ===========================

The old model followed neither its session's extraction nor the sign-off
scale, and it counted the input driving cell into every arc. ``make
handoff`` now extracts as sign-off does, writes each corner's SPEF with the
sign-off command's capacitance scale in its ``*C_UNIT`` line (1.12, 1 and
0.88 pF), reads it back, and writes the model from a copy of the SDC
without ``set_driving_cell``, in a session with that corner alone. A
typical-corner model and SPEF are added. The three corners took 4.6 minutes
together, and the models equal those of a first build in a scratch folder
byte for byte.

The ``typ`` entry added to the flow's corner table is read only when a
session loads that corner, which only ``make handoff`` does, so the stages
of the flow were not run again.

3. Stricter antenna deck
========================

The copy of the kit's antenna deck without the diode credit (made at run
time in a scratch folder, not committed) ran for 78 minutes on the GDS of
run m3-04. It marked the same net as on run m3-03: two gates at (1,397.7,
1,463.5 to 1,465.9), with a cumulative ratio of 200.007 from Metal1 to
Metal4 (182.9 on Metal4) against 200, repeated on each layer above. No
other gate was marked. The sign-off antenna check passes on the database
of this GDS.

4. Not run
==========

No stage of the flow was run again, so timing, IR, DRC and LVS are those of
run m3-04. The release run's DRC left out the kit's extra rules, which
``make signoff`` of run m3-04 ran and passed.
