.. ==========================================================================
.. m5-11.rst -- release 1.1 record with the crc_grid stage
.. ==========================================================================

================================================================================
Run m5-11: ``make signoff-crc`` with the ``crc_grid`` stage (release 1.1 record)
================================================================================

This run is the record of release 1.1. It adds the ``crc_grid`` stage to run
m5-10's held route: a via stack, Metal1 to TopMetal1, on the rails of the
clock cells that release 1.0 left nearest the clock-cell drop limit
(Brambling specification, section 4.3; Brambling design review, rows E4 and
E18). It was made in the clean clone of runs m5-04 to m5-10, with the
ECO's folder emptied first, in two makes at one commit (section 1).

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make signoff-crc "ECO_SIGNOFF=signoff run
                               signoff/brambling_crc.toml --record"``, twice
commit                         ``1521772``
clone                          the clean clone of run m5-04, brought to ``1521772``;
                               ``build/eco`` (moved aside) and ``build/signoff/brambling_crc``
                               were emptied first. Release 1.0's stages were up to date from
                               run m5-04's make from an empty folder (``make -n`` listed none
                               of them)
first make                     15:53 to 17:44: the patched copy and its synthesis, every ECO
                               stage (``crc_eco``, ``crc_route``, ``crc_fix``, ``crc_grid``,
                               ``crc_final``), the stream, the picture, the pinout and the own
                               checks that run beside the command, all passing. The sign-off
                               run was killed by the kernel for want of memory (``make:
                               crc-command Killed``) after its first 19 items had passed
                               (883 s), with the release run of section 6 (``-j 4``, 19 GB)
                               beside it; the own checks after it then failed on the missing
                               IR files, and the make ended with status 2 (6,664 s). Its DRC
                               process, left running, was killed before the second
                               make's sign-off reached its DRC
second make                    from 18:35, same command and commit, nothing else running: the
                               stage outputs were up to date, so it ran the sign-off run and
                               every own check again; it ran from 18:35 to 20:19 (6,212 s, exit status 0)
threads                        ECO stages 8, each scratch session 8, sign-off ``-j 8``
time                           ECO stage 15:58, routing stage to 16:59, ``crc_fix`` 17:04,
                               ``crc_grid`` 17:06, ``crc_final`` 17:08, stream 17:11
sign-off command               ``signoff`` 1.6d
=============================  ==================================================================

2. Stages
=========

The ECO stage's log, and the synthesized netlist of the patched copy, equal
run m5-10's (``diff`` of the log without its times, ``cmp`` of
``synth.v``), and ``crc_fix.odb`` equals run m5-10's byte for byte: the
route repeats exactly at 8 threads. As there, ten held passes at most, seven
used, one antenna round (16 diodes) and one repair round, each ending with
no marker and a whole-die check in its own session with no marker; 94 held
nets of release 1.0 freed; ``crc_fix`` split ``u_core.u_lst1.u_macro/A_DIN[29]``
once more and left no pin off the pads over its limit.

``crc_grid`` (``reports/crc_grid.rpt``):

.. code-block:: text

   cell                             net        x_um       y_um from_cell
   clkbuf_2_3_0_pad_clk_in          VDD    1829.450   1398.600     6.310
   clkbuf_2_3_0_pad_clk_in          VSS    1846.850   1402.380    11.090
   clkbuf_3_1_0_pad_clk_in_regs     VDD    1452.300   1413.720     4.860
   clkbuf_3_1_0_pad_clk_in_regs     VSS           -   1417.500         -  (no room within 40 um: 562 places, the nearest blocked by _015440_ on Metal2)
   clkbal_grt_18732926              VDD    1452.300   1413.720    12.780  (the stack of clkbuf_3_1_0_pad_clk_in_regs)
   clkbal_grt_18732926              VSS           -   1417.500         -  (no room within 40 um: 562 places, the nearest blocked by VSS on Via1)

   crc_grid: checker round the VDD stack of clkbuf_2_3_0_pad_clk_in: 0 markers
   crc_grid: checker round the VSS stack of clkbuf_2_3_0_pad_clk_in: 0 markers
   crc_grid: checker round the VDD stack of clkbuf_3_1_0_pad_clk_in_regs: 0 markers

Three stacks were placed. On the VSS rail that the second and third cells
share, every place under a VSS strap within 40 um has release 1.0's Metal2
signal wiring or the grid's own Via1 cuts within the stack's spacing (the
nearest places: the wire of ``_015440_``, and the grid's own stack under the
strap's 2.2 um core). ``final.def`` and
``final.odb`` equal byte for byte those of the same stages run on run
m5-10's ``crc_fix.odb`` in a development folder (section 6).

A development version of the stage, which took places under a strap up to
43 um from the cell, outside the window in which it gathered the wiring,
put two stacks on release 1.0's Metal2 wires; the checker round the stacks
gave 5 markers (4 shorts, 1 spacing) and the stage failed (FLW 155). Places are now kept within the
window, and ``make eco-grid-selftest`` shows the clearance and marker checks
failing on bad inputs.

Netlist difference from release 1.0 (``eco/crc_net_diff.py`` on release
1.0's ``final.def`` and this run's), as in run m5-10:

.. code-block:: text

   nets in start 62522, in ECO 63282
   added 760, removed 0
   start nets with changed connections 148
   start nets with the same connections and changed routing 90

3. Verdict
==========

The second make's sign-off run printed, besides 28 passing items:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... and 48 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 6102 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brambling_crc (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

The routing item is release 1.0's ``tool:`` row (``top_layer``, tried
again with ``signoff`` 1.6d), the one row of ``signoff/pending`` for
``brambling_crc``. Every goal is met, ``nets_rerouted`` at its bound. The
record check wrote this run's figures to ``runs/signoff.csv``, committed
with this record. Only ``SIGNOFF PASS`` is signed off.

4. Figures
==========

Sign-off figures: setup +0.131 ns (``func``, slow), hold +0.066 ns
(``func``, fast) and +0.092 ns (``shift``, fast), clock latency 3.559 ns
from the port, 489.81 mW, static drop 7.45 mV, 43,492 logic cells, 64,648
placed cells, 1,208 cells added, none moved or removed, and 1,000 nets
rerouted against the goal of 1,000: the 998 signal nets of run m5-10 and the
supply nets ``VDD`` and ``VSS``, whose wiring the stacks change.

The worst paths through the new logic (``make eco-timing``) were not taken
again: the stacks change no cell and no signal wire, and the sign-off slack
differs from run m5-10's by 0.00006 ns in setup and not at all in hold.

.. image:: m5-11.png

The picture shows the ECO's layout, new cells in red and spare cells in blue
(``eco/crc_map.py``).

5. Own checks
=============

Beside the command ``gds_check``, ``scan_flush`` (chains of 1,211 and 1,179
flip-flops), both ``reset_x`` runs, ``gate_sims_selftest``,
``check_tm2_spacing`` (5.00 um), ``check_utilization`` (52.79%, limit
52.9%), ``check_signal_layers`` (63,282 nets on Metal1 to Metal5),
``check_pad_straps`` and the pinout (73 pads) passed, in the first make and
again in the second. After the command: ``check_clock_tree`` passed (3.480 ns, skew 0.456 ns), ``check_clock_ir``
passed and ``layout-checks-selftest`` passed:

.. code-block:: text

   rank    drop mV   VDD mV   VSS mV  cell                 instance
   1         13.76     7.09     6.67  sg13g2_buf_16        clkbuf_3_1_0_pad_clk_in_regs
   2         13.76     7.42     6.34  sg13g2_buf_16        clkbuf_2_3_0_pad_clk_in
   3         13.75     7.09     6.66  sg13g2_buf_4         clkbal_grt_18732926
   4         13.64     7.45     6.19  sg13g2_buf_16        clkbuf_8_37__f_pad_clk_in_regs
   PASS check_clock_ir: worst 13.76 mV (1.15%) at clkbuf_3_1_0_pad_clk_in_regs, limit 1.2%

Against run m5-10, ``clkbuf_2_3_0_pad_clk_in`` fell from 14.40 to 13.76 mV
(VDD 7.72 to 7.42 mV, VSS 6.68 to 6.34 mV) and
``clkbuf_3_1_0_pad_clk_in_regs`` from 14.16 to 13.76 mV (VDD 7.49 to
7.09 mV; its VSS rail has no new stack). The limit is 14.4 mV; 0.64 mV is
left.

6. Release run on the same database
===================================

The release run, ``signoff run signoff/brambling_crc.toml --release --out
build/signoff/release_dev -j 4``, ran from 16:24 to 17:45 in a second
checkout at commit ``2a3220c`` (run m5-10's record rows; the sign-off
configuration and the stream scripts as at ``1521772``), on the stages
``crc_grid`` and ``crc_final`` run on run m5-10's ``crc_fix.odb`` in a
development folder, and its stream. That ``crc_fix.odb`` equals run
m5-11's, and the development ``final.odb`` and ``final.def`` equal run
m5-11's byte for byte (``cmp``). Its items:

.. code-block:: text

   PASS  design, size, structure, equiv, crossings, placement, antenna, bench,
         frozen, coverage, parasitics, electrical, corners, slack, power, grid,
         constrained, exceptions, clocks, sdc, ir, macros, drc, rtl, gatesim,
         lvs, mutants, goals
   FAIL  routing      5 of 6 items passed, 2541 s
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... and 48 more
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL brambling_crc (not signed off): 29 passed; failed: routing; not applicable: lock, rebuilt, levels, faults

The routing item fails only on release 1.0's ``tool:`` row, which a release
run does not allow open. The record check's 18 items are two list checks
and the 16 recorded figures, each within its tolerance of run m5-10's row
(2% of most figures, 0.2 ns for a time, 0.02 for the exception counts). The run's other figures include
``nets_rerouted`` 1,000 (run m5-10: 998; the two supply nets that the
stacks change are counted), ``cells_added`` 1,208 and ``ir_drop_mv`` 7.451
(run m5-10: 7.719), beside setup +0.131091 ns, hold +0.065768 ns and
489.81 mW.
``check_clock_ir`` on its IR files gave 13.76 mV at
``clkbuf_3_1_0_pad_clk_in_regs``. It ran beside run m5-11's first sign-off
start, which the kernel killed for want of memory (section 1): the two
together, with the record run's ``-j 8``, exceeded the machine's 47 GB.

7. Not run
==========

No ``--release`` run was made on run m5-11's own build with its record rows
committed (section 6 gives the release run on the same database). The
hand-off views (``make eco-handoff``) were not built on it. The make did not
start from an empty build folder: release 1.0's stages came from run
m5-04's make in the same clone, to leave time for the ECO and its sign-off
in the same session.
