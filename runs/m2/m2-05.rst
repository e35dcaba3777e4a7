.. ==========================================================================
.. m2-05.rst -- first full sign-off run, on the routed m2-04 design
.. ==========================================================================

==================================================
Run m2-05: first full sign-off run
==================================================

The global-route database of run m2-04 was routed again by the committed
flow (commit 19cdb2c) and taken to the final views and the GDS with seal ring
and fill. ``make signoff`` then ran ``signoff run signoff/brambling.toml`` in
full: both modes, all three corners, power and IR on the virus workload, DRC
and LVS. This is the first run of every check on a routed design.

The picture shows the routed layout of this run.

.. image:: m2-05.png

1. Route and final views
========================

Detailed routing repeated run m2-04 exactly at 8 threads: 54,872, 28,273,
1,816 and 360 router markers after its four iterations (62 minutes), and 48
nets with antenna violations. The final stage's own timing, on OpenROAD's
extraction with both corners in one session, read a setup WNS of -0.34 ns
and a TNS of -5.91 ns.

2. Sign-off results
===================

The verdict of each check group is given below. Figures are from the
command's report (``build/signoff/brambling``).

==============  =======  ===============================================================
Check           Result   Figure or first failing item
==============  =======  ===============================================================
lock, design    pass
size            pass
structure       pass     two listed lockup latches
crossings       pass     10 of 10
equiv, rtl      pass
bench           pass     14 of 14
coverage        pass
placement       pass
macros          pass
parasitics      pass
corners         pass
constrained     pass
exceptions      pass
sdc             pass
gatesim         fail     runs spi and resets, synthesized and final netlists, every start
antenna         fail     48 nets (ratio up to 362.5 on Metal4, limit 200)
electrical      fail     slew 248 pins over (worst 6.67 ns), capacitance 95 pins over
                         (worst 484 fF), fanout 16 at 7 clock root buffers
slack           fail     setup -3.99 ns (func, slow), output hold -0.37 ns at
                         ``drv_data`` (func, fast), shift hold -0.60 ns (42 endpoints)
clocks          fail     clock-pin slew 303 ps at the typical corner (165 pins over 150 ps)
grid            fail     VDD: 2,000 pins and shapes at the west core edge cut off
power           fail     the workload ran ``clk`` at 100 ns during its table loads
ir              error    no power figure
routing         fail     Metal2 short 161, spacing 129; 58 shorts; 53 ports on TopMetal2
drc             fail     13 of 16 rule groups: Metal2 space 56, fill to Metal2 32, TopVia2
                         width 70 and space 25, TopMetal1/2 slits 8, others under 7
lvs             fail     VDD in two pieces; 21 shorts, one of them VDD to VSS
record          error    no row in ``runs/signoff.csv`` yet
==============  =======  ===============================================================

3. Causes and fixes
===================

Gatesim. The bench expected table words it had never written to read zero.
The gate-level runs start the SRAMs with random contents. The bench now
checks only words written since power-up, and the checks of dropped and cut
writes first read their words as they stand.

Power. The bench runs ``clk`` at 100 ns while it loads tables, to cut
simulated cycles, and the power check takes that as the workload's clock
period. The power run now passes ``+load_clk_ns=10``, so that the whole run
keeps the signed-off period.

Electrical and setup. Cells that legalization had moved far from their nets
after the tree and the repairs drove long wires. One ``a221oi_1`` sat 490 um
from both its driver and its load, and the worst setup path ran through two
such gates (1.97 ns and 3.92 ns). The global-route stage now repairs slew and
capacitance on the routes. The clock root buffers with 16 loads are split by
the tree stage.

Output hold. The forwarded ``drv_clk`` pad hung on a leaf of the tree beside
a clock gate. Its pad rises 0.7 ns slower than a data pad falls, so the
clock reached the port after the data changed. The clock is now taken from
the trunk behind the first buffer after the clock pad, with 3.1 ns of output
setup to spend.

Clock slew. The tree builder placed branch points of the SRAM read-data
branches over the SRAMs, and legalization moved them past the macro column,
up to 1 mm from their loads. The tree stage now moves every tree buffer to
the centre of its loads.

Routing. The markers are those of run m2-04, in three clusters packed to
full density. Run m2-06 pads the logic placement. The 53 ports on TopMetal2
are the bond pads (section 4).

Grid. The VDD rails of the westmost row ends, from the core ring to the
first cell, are reported cut off, with the cells there, while VSS, built the
same way, passes. The cause has not been found.

DRC. Besides the router's markers, the kit deck found the own fill within
0.42 um of Metal2 to Metal5 wires (39) and 0.8 um of poly (3), TopMetal1 and
TopMetal2 pad straps wider than 30 um without slits (8), and TopVia2 arrays
of the wrong cut width (70, at the north pads) and spacing (25, at the ring
corners). The run took 2 hours 9 minutes, most of it in one part of the deck.

LVS. The smaller VDD piece holds the bond pads of ``vdd_3`` and ``vdd_4`` and
401 more pins, which matches the grid check. The VDD-to-VSS short is
reported at a cell beside ``u_evr1`` (2387.76, 2954.07 um) together with a
signal net, and was not traced further.

4. Own checks
=============

``make signoff`` went on to the project's own checks on the same database,
with the results below.

==========================  =======  ==============================================
Check                       Result   Figure
==========================  =======  ==============================================
scan-flush                  pass     8 of 8 chains
reset-x, reset-x-rtl        pass     no control output unknown after reset
gate-sims-selftest          pass
check-clock-tree            fail     insertion 4.391 ns, register skew 0.905 ns on the
                                     sign-off extraction (slow corner)
check-clock-ir              fail     no IR output to read
check-tm2                   pass     smallest spacing 5.00 um
check-utilization           fail     55.02%
layout-checks-selftest      pass
ir-maps                     fail     no IR output to read
==========================  =======  ==============================================

5. Open after this run
======================

The top-layer rule of the routing check counts each signal port, which sits
on its bond pad in TopMetal2, so a chip with a pad ring cannot meet it. Every
routed signal and clock wire of the DEF is on Metal1 to Metal5
(``check_signal_layers``), and the item stands as a tool row in
``signoff/pending``. The shift-mode hold misses are capture paths from the
beam FIFO into the frame-buffer writer, timed after the global-route stage
had added clock balancing that the shift hold repair before it had not seen.
