.. ==========================================================================
.. m3-02.rst -- clock tree fixes judged at global route
.. ==========================================================================

===================================================
Run m3-02: clock tree fixes, judged at global route
===================================================

The flow was run from the clock tree stage on the placed database of the
power grid with 5 um between pad strap pieces (grid, placement and scan of
commit 8930213), with the tree stage of commit cb54550. It was stopped in
detailed routing once run m3-03 had started from the grid stage: the widened
top straps of run m3-03 touch no layer that placement, the tree or the
router use below TopMetal1, and run m3-03's tree stage printed the same
figures as this one, line for line.

1. Measurements on run m3-01
============================

1.1 Split leaves
----------------

The one clock-pin slew over 150 ps in run m3-01 was at
``u_core.u_regs.spi_rdata[32]``, on a leaf of four registers spanning
290 x 440 um, which the tree stage should have split at 200 um. The tree
stage's log of that run holds the reason:

.. code-block:: text

   [WARNING STA-0363] pin 'u_core.u_evf0.rdata\\[33\\]$_DFF_P_/CLK' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

``get_pins`` reads a Tcl list of names with its braces, so in a list of
several names a name with escaped bus indices matched nothing: 102 of the
stage's buffer insertions found no load. 50 leaves of the final database
kept registers over 200 um apart, up to 530 um, and the balancing's buffers
for registers on trunk nets were never inserted where the names had bus
indices. (The comment in ``clock_balance.tcl`` and the message of commit
cb54550 give 42 leaves, a count that was not measured.) The pins are now looked up one name at a time, and the stage stops
(FLW-0041) when a name matches no pin.

1.2 SPI clock mux and clock gates
---------------------------------

The worst shift-mode port register, ``u_core.u_spi.spi_miso``, was clocked
at 4.56 ns against a mean of 3.24 ns. Its clock path on the sign-off
extraction (slow corner) shows why:

.. code-block:: text

     0.258  2.486 ^ clkbuf_leaf_4_pad_clk_in/X (sg13g2_buf_16)
     0.174  3.214 ^ u_spi_clock_mux/X (sg13g2_mux2_2)         slew 0.559 ns
     0.233  3.607 ^ clkbuf_0_spi_sclk_muxed_regs/X (sg13g2_buf_16)
     0.232  3.888 ^ clkbuf_2_2_0_spi_sclk_muxed_regs/X (sg13g2_buf_16)
     0.187  4.149 ^ clkbuf_4_11__f_spi_sclk_muxed_regs/X (sg13g2_buf_16)

The tree builder hung the mux on a leaf, like a register, and the mux drove
400 um to the register tree's root itself (0.73 ns). The SRAM read-data
clock gates were hung the same way, so the gated registers arrived last
(3.528 ns at ``u_core.u_lst0.rdata[63]``).

1.3 Leaf buffers
----------------

All 1,027 leaf buffers were ``sg13g2_buf_16`` (45.4 um2), driving at most
eight register clock pins each; the cells stood at 52.50% of the free area
against 52%.

2. Fixes (commit cb54550)
=========================

=================================  ====================================================
Fix                                Effect on this run's tree stage
=================================  ====================================================
buffer beside each clock mux       2 buffers (SPI and beam clock muxes)
pins looked up one by one          78 split buffers, now all inserted
branch starts moved up the tree    10 moved (8 clock gates, the beam and SPI muxes), e.g.
                                   ``u_spi_clock_mux`` from 2.233 to 1.443 ns with a
                                   branch of 1.734 ns, against a register mean of
                                   3.104 ns
leaves as ``sg13g2_buf_8``         1,210 leaves
=================================  ====================================================

3. Results
==========

Balancing after the tree added 306, 92 and 10 buffers in three rounds
against a latest sink of 3.550 ns (run m3-01: 134, 47 and 34 against
3.541 ns); the register groups on trunk nets are now buffered. The table
compares the global-route stage with run m3-01's.

==========================================  ===============  ===============
Figure, global route                        Run m3-01        Run m3-02
==========================================  ===============  ===============
latest clk sink on the global routes        4.339 ns         4.445 ns
balancing buffers on the global routes      187              251
setup, slow corner (flow's estimate)        +0.05 ns         +0.06 ns
hold, fast corner (flow's estimate)         +0.05 ns         +0.03 ns
overflow                                    0                0
utilization after ``grt_func``              52.46%           51.58%
==========================================  ===============  ===============

The utilization is from ``check_utilization`` on each run's ``grt_func``
database (free area 2,297,170 um2; cells 1,205,028 and 1,184,981 um2). The
latest sink on the global routes reads later with ``buf_8`` leaves, on a wire
estimate that reads the clock nets high (run m3-01: 4.34 ns there, 3.53 ns on
the extraction).

The run was not routed to the end, so it has no sign-off figures; its tree
and placement are those of run m3-03.
