.. ==========================================================================
.. m5-07.rst -- make signoff-crc with the routing that holds release 1.0
.. ==========================================================================

=======================================================================
Run m5-07: ``make signoff-crc`` with the routing that holds release 1.0
=======================================================================

This run built the committed ECO stages of commit ``9041df1``, whose routing
stage holds release 1.0's wiring (Brambling specification, section 4.3; run
m5-06), in the clean clone of run m5-04. It stopped in the routing stage,
so it made no layout, no sign-off run and no own check. What was run after
it in this session is in section 4.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``
clone                          the clean clone of run m5-04, whose release 1.0 stages and
                               patched-copy synthesis were built there from an empty folder,
                               moved to ``9041df1``; make ran the ECO stage and the routing
                               stage again, as their scripts had changed
threads                        ECO stages 8, each scratch session 8
time                           44 min (03:09 to 03:53), largest resident set 8.8 GB
=============================  ==================================================================

2. ECO stage
============

The stage copied the patch and placed the new cells as in run m5-04, then
ran the router's pin access on a copy of the database (access points of 104
masters and orientations; 897 nets left without wires) and moved the new
cells whose access points were covered by held Metal2 or had no exit:

.. code-block:: text

   held Metal2 and Metal3 shapes: 1394526 of signal nets, 52752 of the supply grid
   access points of 104 masters and orientations; nets without wires: 897
   pins clear of held Metal2 within 30 um: 570 new cells moved in all, 9.7 um on average; 156 left
   pins clear of held Metal2 within 80 um: 676 new cells moved in all, 17.9 um on average; 50 left
   cells with covered pins: 50, covered by 66 held nets; 4 within the supply grid's margin

3. Routing stage
================

Each pass wrote the database as a DEF, routed the open and freed nets in a
scratch session that held the 62,374 other routed nets (338 of them, with
the clock tree's non-default rule, grown by its extra spacing), and encoded
the routes back, each read back equal:

=====  ===========  ==================================  ===================================
Pass   Nets routed  Markers after each iteration        Freed for the next pass
=====  ===========  ==================================  ===================================
1      897          from 2,861 to 170                   166 nets in the markers, 88 of them
                                                        held until then
2      165          from 998 to 24                      41 nets, 18 held until then
3      187          from 114 to 4                       8 nets, 1 held until then
4      189          from 21 to 2                        none left to free: the 10 held nets
                                                        within 1 um of the two markers
5      199          from 101 to 1 (30 iterations)       last pass: the stage stopped
=====  ===========  ==================================  ===================================

The marker of pass 5 was a Metal2 spacing marker between ``_050315_`` and
``net26877``, two of the nets freed beside a supply via stack in pass 4. The
stage stopped with FLW 127 (a marker left after the last pass), before the
whole-die run of the router's checker, the antenna rounds and the repair
on the extraction. 117 held nets had been freed by then.

4. After the run
================

Three runs followed on copies, in this session:

- The routing stage with eight passes (``ECO_ROUTE=held``) on this run's
  ECO-stage database. Its first pass went from 2,861 to 171 markers in 12
  iterations; it was stopped there to free the machine for the runs below,
  so the eight passes have not been tried to the end.
- The ECO stage in held mode after ``eco/crc_pins.tcl`` took one procedure
  for both of its place searches (commit ``650a1de``): its database's DEF
  equals this run's byte for byte.
- The default ``ECO_ROUTE=incremental``: its ECO stage's DEF equals that of
  the development build of runs m5-03 and m5-04 byte for byte (the ``.odb``
  files differ in 532 bytes), and its routing stage started with the 7,909
  markers of run m5-04's first iteration. Its result is in section 5.

5. The default route rebuilds the record
========================================

With ``ECO_ROUTE=incremental`` at commit ``65c9c2c``, the routing stage on
the ECO stage's database above gave the figures of the development build
of runs m5-03 and m5-04 line for line:
router markers 7,909, 4,040, 4,120, 330, 35 and 0 in the first route and
389 in the first antenna round, no antenna left after one round, three pins
over their slew or load limit on the extraction, nine repair cells and none
over a limit after them. The DEF of its routed database equals that of the
development build's routing stage byte for byte (``cmp``). ``crc_final``,
the stream and the sign-off were not run on it in this session.
