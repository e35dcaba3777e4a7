.. ==========================================================================
.. m5-10.rst -- release 1.1 record with the held routing
.. ==========================================================================

==========================================================================
Run m5-10: ``make signoff-crc`` with the held routing (release 1.1 record)
==========================================================================

This run is the record of release 1.1. Its ECO stages route the change
around release 1.0's wiring, which they hold (``ECO_ROUTE=held``; Brambling
specification, section 4.3). It was made in the clean clone of runs m5-04 to
m5-09, where release 1.0's stages and the patched copy's synthesis were
built from an empty folder in run m5-04, and it continued the build of run
m5-09 (section 1).

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``
commit                         ``176ccf5``
clone                          the clean clone of run m5-04. The ECO stage and the routing
                               stage ran in run m5-09 (commit ``a77867a``, ECO folder emptied
                               first); this run's make at ``0bc420b`` ran the new stage
                               ``crc_fix``, ``crc_final`` and the picture, and was stopped
                               when its stream step was seen to have kept run m5-09's GDS
                               (section 2); its make at ``176ccf5`` ran the stream, the
                               sign-off run and every own check. ``eco/crc_eco.tcl``,
                               ``eco/crc_pins.tcl``, ``eco/crc_access.tcl``,
                               ``eco/crc_route.tcl``, ``eco/crc_held.tcl``,
                               ``eco/crc_check.tcl`` and ``eco/crc_wires.tcl`` are the same
                               at all three commits, so every stage output was made by the
                               scripts of ``176ccf5``
threads                        ECO stages 8, each scratch session 8, sign-off ``-j 8``
time                           routing stages 06:17 to 07:39 (run m5-09); ``crc_fix`` and
                               ``crc_final`` 07:51 to 07:59; stream, sign-off and own checks
                               from 08:02 to 10:26 (make exit status 2, 8,627 s for this make)
sign-off command               ``signoff`` 1.6d
=============================  ==================================================================

2. Stages
=========

ECO and routing stages: as in run m5-09 (sections 2 and 3 there): 683 new
cells moved clear of held Metal2, 43 left covered by 60 held nets; ten held
passes at most, seven used, then one antenna round (16 diodes) and one
repair round (9 cells), each ending with no marker and a whole-die check in
its own session with no marker; 94 held nets of release 1.0 freed in all.

``crc_fix`` found the SRAM input that run m5-09's sign-off failed on, split
it once more and left no pin off the pads over its limit:

.. code-block:: text

   crc_fix_check: 1 slew and capacitance violators off the pads
   sram slew: u_core.u_lst1.u_macro/A_DIN[29] 0.420 ns fast, 0.640 ns slow (111% of the limit), buf_8 at (1910.9, 703.9) drives 3 loads
   crc_fix: 1 new or resized cells, 1 nets to route again
   crc_fix_1: 2 nets routed around the held wiring, 0 markers left
   crc_fix_1: the router's checker finds 0 markers on the whole die
   crc_fix_repaired: 0 slew and capacitance violators off the pads

Its database equals byte for byte (``cmp``) that of the same stage run on
run m5-09's routing stage in a development folder (run m5-09, section 4).

The first start of this run's sign-off, at ``0bc420b``, read a GDS from
07:38, written by run m5-09 before ``crc_fix`` existed: the stream rule runs
release 1.0's stream make with the ECO's DEF taken as old (``-o``), which
then judged the existing GDS up to date. It was stopped after 3 minutes;
commit ``176ccf5`` removes the GDS before that make (Brambling design review,
row E17), and the stream of this run wrote ``final.gds`` at 08:05, after the
DEF (07:58).

Netlist difference from release 1.0 (``eco/crc_net_diff.py`` on release 1.0's
``final.def`` and this run's):

.. code-block:: text

   nets in start 62522, in ECO 63282
   added 760, removed 0
   start nets with changed connections 148
   start nets with the same connections and changed routing 90

that is 998 nets whose wiring differs from release 1.0.

3. Verdict
==========

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row brambling_crc:goals:nets_rerouted: remove the row
   SIGNOFF FAIL brambling_crc (not signed off): 27 passed; failed: goals; open: routing; not applicable: lock, rebuilt, levels, faults, record

Every goal was met; the goals item failed only because ``signoff/pending``
still held the ``nets_rerouted`` row of run m5-04, which the commit of this
record removes. The routing item is release 1.0's ``tool:`` row
(``top_layer``, tried again with ``signoff`` 1.6d). With the row removed the
same figures leave only that ``tool:`` row open; no sign-off run was made
after the removal.

4. Figures
==========

Sign-off figures: setup +0.131 ns (``func``, slow), hold +0.066 ns
(``func``, fast) and +0.092 ns (``shift``, fast), clock latency 3.559 ns
from the port, 489.81 mW, static drop 7.72 mV, 43,492 logic cells, 64,648
placed cells, 1,208 cells added, none moved or removed, and 998 nets
rerouted against the goal of 1,000.

.. image:: m5-10.png

The picture shows the ECO's layout, new cells in red and spare cells in blue
(``eco/crc_map.py``).

The worst paths through the new logic (``make eco-timing`` on this build,
flow extraction):

.. code-block:: text

   func:  worst slack max 0.13, min 0.07; new logic setup: worst slack 0.46, hold: worst slack 0.20
   shift: worst slack max 10.18, min 0.09; new logic setup: worst slack 14.87, hold: worst slack 0.19

The worst new-logic setup path in ``func`` runs from
``u_core.u_regs.host_addr[13]`` to ``u_core.u_regs.spi_rdata[14]`` through
the read-data term of ``FRAME_CRC``.

5. Own checks
=============

Beside the command ``gds_check``, ``scan_flush`` (chains of 1,211 and 1,179
flip-flops), both ``reset_x`` runs, ``gate_sims_selftest``,
``check_tm2_spacing`` (5.00 um), ``check_utilization`` (52.79%, limit
52.9%), ``check_signal_layers`` (63,282 nets on Metal1 to Metal5),
``check_pad_straps`` and the pinout (73 pads) passed. After it
``check_clock_tree`` passed (3.480 ns, skew 0.456 ns) and
``layout-checks-selftest`` passed, but ``check_clock_ir`` failed:

.. code-block:: text

   FAIL check_clock_ir: 1 of 3225 clock-tree cells over 14.4 mV, worst 14.40 mV (1.20%) at clkbuf_2_3_0_pad_clk_in

The clock-cell drop at the tree's second-level buffer is over its 1.2%
limit below the printed digit (run m5-04: 14.40 mV, passing). It is a miss
of release 1.1 (Brambling design review, row E4); no fix was made in this
run. The ``crc_grid`` stage of run m5-11 followed (row E18).

6. Not run
==========

No ``--release`` run was made on this build: it needs the record rows that
this run wrote, committed first, and a sign-off run takes about two hours.
The hand-off views (``make eco-handoff``) were not built on it.
