.. ==========================================================================
.. m5-08.rst -- make signoff-crc with held routing as the default (stopped)
.. ==========================================================================

==============================================================================
Run m5-08: ``make signoff-crc`` with the held routing as default (stopped)
==============================================================================

This run built commit ``a1453b0`` in the clean clone of runs m5-04 and
m5-07. At that commit the routing that holds release 1.0's wiring is the
default mode of the ECO's routing stage, a held net is freed only when a
marker names it a second time, and combinational cells get a third search
for a clear place (Brambling specification, section 4.3). The routing stage
was stopped by hand after its checker's figures were found stale (section
4), so the run made no layout, no sign-off run and no own check.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``
clone                          the clean clone of run m5-04 (release 1.0 stages and the
                               patched copy's synthesis built there from an empty folder),
                               moved to ``a1453b0``; make ran the ECO stage and the routing
                               stage again, as their scripts had changed
threads                        ECO stages 8, each scratch session 8
time                           05:02 to 06:14, stopped in the routing stage's fifth repair pass
=============================  ==================================================================

2. ECO stage
============

The stage's database equals that of the same stage built alone beforehand
in a development folder byte for byte (``cmp``). The third search moved
seven more cells than run m5-07:

.. code-block:: text

   pins clear of held Metal2 within 30 um: 570 new cells moved in all, 9.7 um on average; 156 left
   pins clear of held Metal2 within 80 um: 676 new cells moved in all, 17.9 um on average; 50 left
   pins clear of held Metal2 within 120 um: 683 new cells moved in all, 18.8 um on average; 43 left
   cells with covered pins: 43, covered by 60 held nets; 3 within the supply grid's margin

3. Routing stage
================

=================  ===========  =======  ==============================================
Pass               Nets routed  Markers  Freed for the next pass
=================  ===========  =======  ==============================================
1                  897          152      69 nets of this stage; 81 held nets named for
                                         the first time stay held
2                  69           146      75, of them 70 held nets named again
3                  144          15       2 held; 9 named for the first time stay held
4                  146          12       9 held
5                  155          1        none left to free: 3 held nets within 1 um
6                  158          1        1 held
7                  159          0        whole-die check: 0 markers
antenna 1, pass 1  15           6        4 of this stage; 3 held stay held
antenna 1, pass 2  4            5        3 held
antenna 1, pass 3  7            3        1 held
antenna 1, pass 4  8            0        whole-die check: 0 markers
repair, pass 1     18           19       15 of this stage; 5 held stay held
repair, pass 2     15           12       5 held
repair, pass 3     21           0        whole-die check: 183 markers (stale, section 4)
repair, pass 4     31           0        whole-die check: 183 markers (stale); no net
                                         left to free, so 787 held nets within 1 um
repair, pass 5     818          -        stopped
=================  ===========  =======  ==============================================

The marker of passes 4 to 6 beside the ``VSS`` via stack at about (2590,
2627) um (a short of the spare tie net ``spare_53_low_0`` and then a
spacing marker of ``_050315_`` and ``net26877``) is the one on which run
m5-07 stopped; three neighbours freed in pass 5 and one more in pass 6
cleared it. The antenna round placed 16 diodes, and the extraction after it
found three pins over their slew or load limit, for which repair added 9
cells. The antenna and repair rounds freed 9 held nets.

A scratch route of pass 5's nets with the guides of ``spare_53_low_0``
widened by one global route cell on every side still left its short with
``VSS`` (a development try, not committed).

4. The stale checker
====================

After repair pass 3 the whole-die check, the router's checker run in the
routing stage's own session, reported 183 markers: shorts between the
repair's new nets and the nets that they were split from (for example
``net33911`` and ``crc_net_94`` at the D pin of
``u_core.u_pixel.u_rx.frame_crc[23]``, and ``net33914`` and ``crc_net_318``
along 18 um of Metal5), as if the split nets still had their wires from
before the repair. The DEF written at the start of repair pass 5, after
those nets had been routed again in pass 4, has no such wire, and the same
checker run on that DEF in a fresh session found no marker on the whole die
(``drt::check_drc``, 99 s). Pass 4's check gave the same 183 markers as pass
3's. The router's checker therefore keeps the design that it read at its
first call in a session (the whole-die check after pass 7 here), and every
later check in the same session judged stale wiring; the antenna round's
check too, though it found none.

The run was stopped, since the 787 held nets freed for stale markers would
by themselves have broken the ``nets_rerouted`` goal. Commit ``a77867a``
runs each whole-die check in a session of its own on a copy of the database
(``eco/crc_check.tcl``), and run m5-09 is the build with it.

5. Estimate from the clean state
================================

``eco/crc_net_diff.py`` on release 1.0's DEF and the DEF of the start of
repair pass 5, the state that the fresh check found clean:

.. code-block:: text

   nets in start 62522, in ECO 63281
   added 759, removed 0
   start nets with changed connections 148
   start nets with the same connections and changed routing 90

That is 997 nets whose wiring differs from release 1.0, against the goal of
1,000, if the sign-off command counts as this script does (it did in run
m5-04). Of the 94 held nets freed, 90 came back with other wiring. The
figure is from a DEF of a stopped run, not from a sign-off run.
