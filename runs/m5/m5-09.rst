.. ==========================================================================
.. m5-09.rst -- make signoff-crc at a77867a (stopped in sign-off)
.. ==========================================================================

=====================================================================
Run m5-09: ``make signoff-crc`` at ``a77867a`` (stopped in sign-off)
=====================================================================

This run built commit ``a77867a`` in the clean clone of runs m5-04 to m5-08,
with the ECO folder emptied first, so that the ECO stage, the routing
stage, ``crc_final`` and the stream ran again on release 1.0's stages and
the patched copy's synthesis that the clone built from an empty folder in
run m5-04. At that commit the routing stage runs each whole-die check of the
router's checker in a session of its own (run m5-08, section 4). The stages
ran to the GDS; the sign-off run was stopped after 11 minutes, when a
separate run of its electrical check on the same database failed (section
4). No own check ran.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``
clone                          the clean clone of run m5-04 at ``a77867a``, its
                               ``build/eco/flow`` removed
threads                        ECO stages 8, each scratch session 8
time                           06:17 to 07:39 to the GDS (ECO stage 5 min, routing stage
                               69 min, ``crc_final`` 2 min, stream 4 min); sign-off stopped at
                               07:50
=============================  ==================================================================

2. ECO and routing stages
=========================

The ECO stage's database equals run m5-08's byte for byte (``cmp``), and
the routing stage printed run m5-08's lines, pass for pass, up to the check
after repair pass 3 (``diff`` of the two logs), where the check in its own
session found no marker:

.. code-block:: text

   crc_route_7: 159 nets routed around the held wiring, 0 markers left
   crc_route_7: the router's checker finds 0 markers on the whole die
   crc_route_antenna_1_4: the router's checker finds 0 markers on the whole die
   crc_route antenna round 1: 0 nets left
   crc_route_check: 3 slew and capacitance violators off the pads
   crc_route_repair: 9 new or resized cells, 9 nets to route again
   crc_route_repair_3: 21 nets routed around the held wiring, 0 markers left
   crc_route_repair_3: the router's checker finds 0 markers on the whole die
   crc_route_repaired: 1 slew and capacitance violators off the pads
   nets routed by this stage: 1001; start nets released from the hold: 94

``eco/crc_net_diff.py`` on release 1.0's ``final.def`` and this run's:

.. code-block:: text

   nets in start 62522, in ECO 63281
   added 759, removed 0
   start nets with changed connections 148
   start nets with the same connections and changed routing 90

that is 997 nets whose wiring differs, against the goal of 1,000.

3. The pin left over its limit
==============================

The repair after the routing stage's extraction split
``u_core.u_lst1.u_macro/A_DIN[29]`` (0.390 ns fast, 0.610 ns slow, 103% of
its limit) with a ``buf_8`` meant for half way between driver and pin; the
legalizer moved it 188.3 um from that place (the largest displacement of
the round), and after routing the pin read 0.640 ns at the slow corner on
the stage's extraction. The routing stage counts such a pin but does not
stop on it.

4. Sign-off electrical check
============================

``signoff run signoff/brambling_crc.toml --only electrical --out
build/signoff/quick_el``, run beside the stopped sign-off run on the same
database (141 s):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 141 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_lst1.u_macro/A_DIN[29] 0.6375 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_lst1.u_macro/A_DIN[29] 0.5116 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_lst1.u_macro/A_DIN[29] 0.4207 ns (at most 0.38)

and the same three in ``shift``; capacitance, fanout and port buffers
passed. The full run would therefore have failed; it was stopped.

Commit ``0bc420b`` adds the stage ``crc_fix`` on the routed database
(Brambling specification, section 4.3), which splits an SRAM input still
over its limit once more and routes it with the routing stage's held
passes. Run on this run's routed database in a development folder, it
added one ``buf_8`` (``sram slew: u_core.u_lst1.u_macro/A_DIN[29] 0.420 ns
fast, 0.640 ns slow (111% of the limit)``), routed its two nets with no
marker, found no marker on the whole die, and left no pin off the pads
over its limit on its extraction. Run m5-10 is the build with it.
