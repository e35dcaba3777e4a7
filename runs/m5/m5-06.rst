.. ==========================================================================
.. m5-06.rst -- ECO routing that holds release 1.0's wiring (development)
.. ==========================================================================

==========================================================================
Run m5-06: ECO routing that holds release 1.0's wiring (development)
==========================================================================

Runs m5-03 and m5-04 missed the ``nets_rerouted`` goal (2,275 against
1,000): the incremental detailed route rewired 1,387 nets of release 1.0
whose pins did not change. This run developed a routing stage that holds
those wires. It ran the routing stage's versions on copies of the ECO
stage's database of the development build (the build of run m5-03, equal to
run m5-04's), at 8 threads, each in a folder of its own, and then the first
committed versions in the clean clone of run m5-04 (sections 4 to 7); none
went on to sign-off. Their results decided the
committed ``eco/crc_held.tcl``, ``eco/crc_route.tcl`` and the placement
section "Pins clear of the held wiring" of ``eco/crc_eco.tcl`` (commits
459de47, db81e0f, e2e1696, 17f2d9a, 6297537, 0a34d67, 67f2361 and 9041df1). The run of the
committed stages is run m5-07.

1. Method
=========

The routing stage writes the database as a DEF and starts a scratch
session, which reads it with the kit's LEFs, makes every routed net a
special net whose shapes (segments with their end extensions, vias and
patches) are special wires, and routes only the nets without wires (the 759
new nets and the 138 start nets whose pins changed: 897 nets). The router
treats special wires as fixed. The routes come back as the opcodes of each
net's wire and are encoded in the ECO's database.

2. Versions and results
=======================

Router markers after each detailed-route iteration (iteration 0 first):

====  ===========================================  ==================================================
Ver.  Change                                       Markers
====  ===========================================  ==================================================
A     global route in the scratch session          17,932 8,139 6,904 3,781 3,288 3,096 3,012; stopped
B     guides of the ECO stage's incremental        4,854 3,748 3,530 2,984 2,845 2,768 2,714 2,677
      global route (written from the database)     2,657 2,615 2,599 2,576; stopped
C     B, and new cells moved where a via place     3,440 1,742 1,649 1,128 1,061 992 963 947 917 910
      on each pin's box is clear of held Metal2    907 899 892 (pass 1 of 12 iterations)
D     B, and new cells moved where the router's    pass 1: 2,496 996 870 362 293 275 262 255 250 244
      access points are clear of held Metal2       241 237 237; pass 2 (marker nets unrouted):
                                                   1,872 559 467 65 35 35 26 25 25 25 24 24 24;
                                                   pass 3: 333 104 76 28 28 10 10; stopped
====  ===========================================  ==================================================

- A: the scratch global route did not count the held wires, which are
  special nets there. Its resources were those of the flow's global route
  (Metal2 1,101,212 of 1,372,056 after blockages), and it put the 897 nets
  wherever that was shortest.
- B: after three iterations, 2,984 markers: 2,407 shorts and 572 spacing
  markers, 2,865 of them on Metal2. 2,767 markers named one new net and one
  held net, and 935 held nets were named. 1,139 pins of 660 cells (643 of
  them new) lay under a Metal2 marker. The router chooses a pin's access
  point once for each master and orientation (255 unique instances of
  375,446), without the wires: a new cell placed where release 1.0 had
  filler often has a held Metal2 wire over that point, and only moving the
  wire clears it.
- C: 465 new cells moved (9.9 um on average) and 135 found no clear place
  within 30 um and six rows. After 12 iterations 892 markers were left,
  naming 331 held nets; 398 pins of 233 cells lay under a marker.
- D: the router keeps the access points that it chose for the start cells
  with their masters; a new cell of the same master and orientation gets the
  same points, since the site and the row height are whole Metal2 and Metal3
  pitches. 648 new cells moved (17.3 um on average; within 30 um and six rows
  first, then 80 um and 20 rows), and 45 (mostly new flip-flops with five
  pins) found no clear place. Pass 1 left 237 markers, naming 117 held nets;
  pass 2 routed the 216 nets in them again from nothing and left 24 markers,
  naming 19 more held nets; pass 3 held at 10 markers. Routing a freed net
  again from nothing moved it onto other held wires.

3. Decisions
============

- The scratch session takes the guides of the ECO stage's incremental global
  route (version B).
- The ECO stage moves a new cell whose access points are under held Metal2
  to the nearest clear place (version D), and a cell with no clear place to
  the place where the fewest held nets cover its pins (sections 4 to 6 for
  the committed stage's figures).
- A net named by a marker left after a pass is freed for the next pass with
  its wire: the router may change it, but starts from it. Freed start nets
  are counted in ``crc_route_released.rpt``.
- The held clock nets' non-default spacing is kept by growing their
  special wires (section 4).

4. The committed version of db81e0f
===================================

``make signoff-crc`` in the clean clone of run m5-04, moved to ``db81e0f``,
ran the ECO stage and the routing stage of that commit and stopped in the
routing stage (FLW 127, 34 minutes):

- ECO stage: 648 new cells moved, 45 left with covered pins, covered by 66
  held nets.
- Pass 1 (897 nets, 12 iterations): 2,335 862 830 269 219 197 195 193 188
  184 180 177 177 markers; 180 nets in the markers freed, 92 of them held
  until then.
- Pass 2 (178 nets): 1,037 1,037 1,037 88 47 47 29 28 28 28 28 ... 26
  markers; 44 nets freed, 20 of them held until then.
- Pass 3 (202 nets, 30 iterations): from 109 down to 9 markers and no
  further: eight Metal2 spacing markers between freed and held nets, and a
  short between ``VSS`` and ``spare_53_low_2`` at the Metal2 pad of a supply
  via stack on the rail above the tie cell ``spare_53_tie_2``.

The tie cells of the spares have no start cell of their master, so their
access points were not known and their pins' boxes were judged instead; the
supply grid's via stacks were not counted as held. Commit ``e2e1696`` runs
the router's pin access on every cell in the ECO stage, counts the supply
grid's Metal2 and Metal3, asks for an exit from each access point (a via to
clear Metal3 or a micron of clear Metal2), and routes in five passes.

The three passes' wires were then encoded in a copy of the ECO stage's
database and a detailed route was run on it in one session, as a last pass
that holds nothing: its first three iterations each left 1,353 spacing
markers (Metal1 348, Metal2 137, Metal3 141, Metal4 628, Metal5 98), which
it did not reduce, and it was stopped. The held clock nets carry the
clock tree's non-default rule (spacing 0.42 um on Metal2 to Metal5 and
0.36 um on Metal1, against 0.21 and 0.18), which the scratch session's
special wires do not, and sign-off's routing check reads the rule from the
nets. Commit ``17f2d9a`` grows each held net with a non-default rule by
the rule's extra spacing in the scratch session (338 nets, 6,386 grown via
pads), so that new wires keep the rule's spacing from them, and the ECO
stage's access point check grows them alike.

5. Pin access in the ECO's database
===================================

The clean clone at ``6297537`` ran the ECO stage with the router's pin
access in the ECO's own session. The routing stage then found 63,271 nets
to route: the pin access had written its state back to the database and
cleared every wire. The run was stopped in its first pass. Commit
``0a34d67`` runs the pin access in a scratch session on a copy of the
database (``eco/crc_access.tcl``), and the ECO stage prints the nets left
without wires (897, as before).

6. The supply grid's via stacks
===============================

The clean clone at ``0a34d67`` ran the ECO stage (649 new cells moved, 45
left, covered by 66 held nets) and the routing stage's passes: pass 1 left
171 markers (88 held nets freed), pass 2 26 (20 freed), pass 3 11 (6
freed), and pass 4 one, a Metal2 spacing marker of 0.02 um between
``VSS`` and ``spare_53_low_2``. The tie cell ``spare_53_tie_2`` stood under
a ``VSS`` via stack on its upper rail (Metal2 pad 2,589.08 to 2,590.92 um
across, 2,626.955 to 2,627.245 um up), with its access point 0.55 um below
the pad, which the pad and exit rules passed; the router's wire from it ran
up beside the pad in pass 3 and again in pass 4. The run was stopped in
pass 5. Commit ``67f2361`` counts the supply grid's shapes a micron wider
in the ECO stage, so that new cells keep off the via stacks: 676 cells
moved, 50 left, covered by 66 held nets, 4 of them within the grid's
margin (development build).

7. Markers at the supply grid's via stacks
==========================================

The clean clone at ``67f2361`` ran the ECO stage (676 cells moved, 50 left,
4 of them within the supply grid's margin) and the routing stage's passes:
pass 1 left 170 markers (88 held nets freed), pass 2 freed 41 nets (18 held
until then), pass 3 left 4 markers (one more held net freed), and pass 4
two shorts, each a freed net's Metal2 wire across a supply via stack's pad
on a rail: ``VSS`` and ``spare_53_low_0`` at 2,589.86 um across and
2,626.955 um up, and ``VDD`` and ``_070949_`` at 1,656.86 and 922.175 um.
Neither marker named a net left to free, so pass 5 would have met them as
pass 4 had; the run was stopped. Commit ``9041df1`` frees, for such
markers, the held nets within 1 um of them, so that the router has room to
go round the stack.
