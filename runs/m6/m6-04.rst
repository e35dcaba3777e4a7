.. ==========================================================================
.. m6-04.rst -- releases 1.0 to 1.2 made again from a clean clone
.. ==========================================================================

=========================================================
Run m6-04: releases 1.0 to 1.2 from a clean clone
=========================================================

This run made the layouts of releases 1.0, 1.1 and 1.2 again, from a clean
clone of commit ``9859f68`` with an empty build folder, by one make. It is
the first layout of release 1.2 built by make from committed files alone,
and the start of release 1.3's stage (run m6-06). The sign-off command did
not run inside this make; the parts of it that ran on release 1.2 are in
run m6-05.

.. image:: m6-04.png
   :alt: Release 1.2 of this run: the rewired spare cells green, the other spares blue, the changed wires red, with the area around them at 1 um a pixel

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make -j2 eco-final counters-final``, from 20:08 to 00:05
                               (237 min wall, 1,135 min user, exit status 0)
threads                        release 1.0's stages 4, the ECO stages 8
release 1.0 stages             floorplan 20:09, placement 20:15, clock tree 20:17, global
                               route 20:30, detailed route 21:25, ``final.odb`` 22:47
release 1.1 stages             ``crc_eco`` 22:51, ``crc_route`` 23:45, ``crc_fix`` 23:50,
                               ``crc_grid`` 23:52, ``final.odb`` 23:53
release 1.2 stage              ``counters_eco`` 00:00, ``final.odb`` 00:00, GDS with release
                               1.1's Activ and GatPoly fill 00:04
=============================  ==================================================================

2. Views
========

The SHA-256 of the DEF and netlist of each release, for later builds to
compare against:

.. code-block:: text

   2b4b9514ed908f25ff9bcff113da9a9537fdc40f7ec27a1d313dfa770a4eafd6  flow/final.def
   f88ea7ed50813477ccd0b081ae1a39aab2036b20a907501e98390f85376dcb1e  flow/final.v
   c5696b2db33043ee73fbcc621e44cece767cbc5ca82b826533ca6761fb131b3c  eco/flow/final.def
   b4c38f454cdbf9ff5358ed3fa04d868b345e83d6828fdbfd3fee811fe826b4f3  eco/flow/final.v
   0c949f3323865972a3443494421e5780210a6f7b65064f36e1d3237b0cc1caee  counters/flow/final.def
   fe9334f17d4bdc1ec4b5c3db6b2f6e2b0a5a3f83daebccc59a20850db90e1fcb  counters/flow/final.v

No earlier build of these commits kept its hashes, so they are compared
with nothing here.

3. Release 1.2 stage
====================

The stage ``eco/counters_eco.tcl`` printed the lines below. They agree with
the figures that run m6-02 read on its development build: the same spare
clusters, 18 nets rerouted, three held-route passes and the longest new net
327.0 um.

.. code-block:: text

   restarts: spare cluster 15 rewired, enable proved over 2^17 values
   errors: spare cluster 14 rewired, enable proved over 2^17 values
   counters_route_1: 16 nets to route around the held wiring, 0 of them routed
   counters_route_1: 16 nets routed around the held wiring, 3 markers left
   counters_route_2: 2 nets routed around the held wiring, 3 markers left
   counters_route_3: 4 nets routed around the held wiring, 0 markers left
   counters_route_3: the router's checker finds 0 markers on the whole die
   counters_errors_enable                              327.0 um
   nets rerouted by kind: new 6 tie 4 tapped 4 cut 2 freed 2, 18 in all

The stream took release 1.1's fill units:

.. code-block:: text

   counters_fill: brambling_fill_active: 1125 placements of the stream dropped, 1125 of the start copied
   counters_fill: brambling_fill_active_small: 2476 placements of the stream dropped, 2475 of the start copied

The report of ``eco/counters_final.tcl`` reads the layout constraints and
times both corners in one session, which gives the driver link's forwarded
clock the latency of the other corner. Its worst slacks, -0.90 ns setup
into ``drv_data[23]`` and -3.10 ns hold into ``drv_data[19]``, are the
driver-link outputs in that session and not sign-off figures: timed one
corner to a session, the same outputs have +2.22 ns setup at the slow corner
and +0.30 ns hold at the fast one (run m6-05). The sign-off command's timing
of this database is in run m6-05.
