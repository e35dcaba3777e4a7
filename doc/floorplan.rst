.. ==========================================================================
.. floorplan.rst -- die, macro packing, regions, pads and power grid
.. ==========================================================================

==========================
Brambling floorplan
==========================

Brambling is a flat IHP SG13G2 chip with an L-shaped core. The north-west
quarter of the core's bounding box, the notch, holds no rows, cells, macros or
signal wires. The twelve SRAMs stand in two columns that hug the
notch, and the logic fills the bands between the columns and the core edges.
A ring of 73 pads surrounds the core.

1. Outline
==========

The outline is given in the table below. The core height follows from the
macro columns (section 2) and the core width from the 52% rule (section 3).

============================  ====================  ==========================
Item                          Size                  Note
============================  ====================  ==========================
core bounding box             2350.08 x 3144.96 um  ``W`` x ``H``
notch                         1175.04 x 1572.48 um  north-west quarter
core L                        5.543 mm2             0.75 ``W`` ``H``
margin, core to die edge      380.16 um (x),        70 bond pad, 70 seal ring
                              381.78 um (y)         offset, 180 pad, 60 gap
die                           3110.40 x 3908.52 um
============================  ====================  ==========================

``W`` is a multiple of 0.96 um, so that the notch edge falls on the 0.48 um
site grid, and ``H`` is a whole number of 3.78 um rows, 832, so that the
notch's south edge falls on a row boundary. The 60 um gap between the pad
ring and the core holds the core ring.

2. Macro packing
================

2.1 Macro sizes
---------------

Every SRAM is 784.48 um along its pin edge, which carries all of its signal
pins. The sizes from the LEF are listed below.

==================================  ======  ===================  ===========
Macro                               Count   Size                 Area
==================================  ======  ===================  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist     4       784.48 x 191.34 um   0.600 mm2
RM_IHPSG13_1P_1024x64_c2_bm_bist    8       784.48 x 336.46 um   2.112 mm2
==================================  ======  ===================  ===========

2.2 Spacing rules
-----------------

All macros keep their pin edge horizontal (orientation R0 puts the pins on the
south edge, MX on the north edge), and no macro is turned by 90 degrees. An R0
macro above an MX macro shares one pin channel with it. The spacing rules are
given below.

=========================  ========  =============================================
Space                      Width     Use
=========================  ========  =============================================
halo                       20 um     keep-out on every side of every macro
pin channel                100 um    two halos and 60 um of rows for the wrappers
back-to-back gap           40 um     two halos, between macro edges without pins
spine                      160 um    rows between the two columns, south of the
                                     notch, 200 um between the macros
south band                 150 um    rows under both columns, along the south edge
=========================  ========  =============================================

2.3 Columns
-----------

The west column hangs from the notch's south edge, with the spine between it
and the east column. The east column stands on the south band, flush against
the notch's east edge and its line south of the notch. The stacking order is
given below, from the notch down for the west column and from the south band
up for the east column.

======  ========  ===========  ========  ================================
Column  Instance  Orientation  Pins      Space to the next macro
======  ========  ===========  ========  ================================
west    u_fb0     R0           south     pin channel
west    u_fb1     MX           north     back-to-back gap
west    u_fb2     R0           south     pin channel
west    u_fb3     MX           north     back-to-back gap
west    u_lst0    R0           south     south band below
east    u_lst1    MX           north     pin channel
east    u_lst2    R0           south     pin channel, facing the gain macro
east    u_gain    R0           south     back-to-back gap
east    u_evr0    MX           north     pin channel
east    u_evf0    R0           south     back-to-back gap
east    u_evr1    MX           north     pin channel
east    u_evf1    R0           south     SPI band above
======  ========  ===========  ========  ================================

The west column is 4 x 191.34 + 336.46 + 2 x 100 + 2 x 40 = 1381.82 um tall,
and 1421.82 um with its top and bottom halos. With the 150 um south band below
it, the south arm needs at least 1571.82 um, so ``H`` / 2 is 416 rows or
1572.48 um and ``H`` is 3144.96 um.

The east column is 7 x 336.46 + 4 x 100 + 2 x 40 = 2835.22 um tall. Standing on
the south band with its halos, it ends 3025.22 um above the core's south edge,
which leaves a band of 119.74 um along the north edge for the SPI slave and the
registers.

The macro positions are derived by the floorplan script from these rules, the
LEF sizes and the notch corner. Each position is moved by at most 0.48 um onto
the site and track grid, always away from the previous macro.

3. Core width from the 52% rule
===============================

The core is sized so that the standard cells fill 52% of the free area, which
is the core L less the SRAMs with their halos. The notch is not part of the L.
The outline was first derived from the placed area with 10% for the clock tree
and the hold buffers (run m1-03: 2296.32 um wide). At RTL freeze it was
derived again from the cell area after the clock tree, hold repair and global
route (run m2-04), where the 10% allowance had proved too small. The figures
are given below.

=================================================  ================
Figure                                             Value
=================================================  ================
SRAM area                                          2.712 mm2
halos (20 um round each macro)                     0.534 mm2
SRAMs with halos                                   3.246 mm2
cell area at global route (run m2-04)              1.194 mm2
free area needed at 52%                            2.297 mm2
core L                                             5.543 mm2
=================================================  ================

The L is 0.75 ``W`` ``H``, so ``W`` = (2.297 + 3.246) mm2 / (0.75 x 3144.96 um)
= 2349.8 um, rounded up to 2350.08 um on the 0.96 um grid. The macro columns
stand either side of the core's centre line, so the extra 53.76 um is shared:
the west band between the core edge and the west column's halo is 190.66 um wide and
the east band 349.98 um (run m2-06). The spine was widened from 60 um to 160 um of rows
after the first global route, which found the north-south tracks between the
columns full (run m2-02). The area figures are those of the design with 1,536
emitters.

The floorplan check accepts 40% to 52% of the free area after placement. Above
52% the outline has to be derived again, because the clock tree and the hold
buffers would push the cells past the rule, and below 40% it wastes area.

4. Regions
==========

The logic regions follow the data flow from the beam link on the west side to
the driver link on the east side. They are listed below.

========================  ============================================  ======================================
Region                    Extent                                        Contents
========================  ============================================  ======================================
west band                 between the west core edge and the west       ``beam_rx`` at the beam pads,
                          column, south of the notch                    ``fb_ctrl``, ``lanes``
frame buffer channels     pin channels of u_fb0 and u_fb1, u_fb2 and    frame buffer wrappers, lane reads
                          u_fb3
spine                     between the columns, south of the notch       lanes to list memories, clock trunk
south band                along the south edge                          ``lanes`` and ``gain`` in the west,
                                                                        ``playback`` in the east half
list and gain channels    pin channels of the east column's lower       list and gain wrappers, ``gain``
                          three macros
event channels            pin channels of u_evr0 and u_evf0, u_evr1     event wrappers, ``scheduler``
                          and u_evf1
east band                 between the east column and the east core     ``playback`` along the driver pads,
                          edge                                          ``scheduler`` in the north
SPI band                  along the north edge, above the east          ``spi_slave``, ``regs``
                          column
========================  ============================================  ======================================

No macro stands between ``playback`` and the driver pads, because none comes
within 150 um of the east core edge, or of the south core edge east of the
notch corner.

A soft placement blockage covers the last 50 um at each open end of every pin
channel, so that the placer leaves room where the channel's wires come out.
The west ends of the event channels are closed by the notch and carry none.

5. Pad ring
===========

The pads stand on I/O rows 140 um inside the die edge, which leaves room for
the 70 um bond pads and the seal ring offset. Each pad is 80 um wide and 180 um
deep. Pads are spread evenly over their stretch of a side, and the gaps between
neighbours take I/O fillers, so that no supply pad abuts another pad. Corners
are ``sg13g2_Corner`` cells. The sides are given below.

=======  ==============================  ==============================================
Side     Stretch                         Pads, in order
=======  ==============================  ==============================================
west     south end to the notch level    ``vss_0``, ``beam_data_0`` to ``_2``,
                                         ``vdd_0``, ``beam_data_3``, ``beam_clk``,
                                         ``beam_sync``, ``beam_data_4``, ``vss_1``,
                                         ``beam_data_5`` to ``_7``, ``vdd_1``
north    east of the notch, 110 um a     ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
         pad                             ``spi_miso``, ``rst_n``, ``test_mode``,
                                         ``scan_en``
north    rest of the north side          ``vdd_2``, ``vss_2``
south    west end to 300 um short of     ``vdd_3``, ``vss_3``
         the notch corner
south    centred on the notch corner     ``clk``
south    east of the notch corner        driver link, first part
east     whole side                      driver link, second part
=======  ==============================  ==============================================

The driver link runs ``drv_data_0`` to ``_15``, ``drv_sync``, ``drv_clk``,
``drv_latch`` and ``drv_data_16`` to ``_31`` from the notch corner along the
south side and up the east side. The ten I/O supply pads are spread evenly
among these 35 signals, and ``vdd_4`` and ``vss_4`` stand half way. The split
between the two sides follows their lengths. No core supply pad faces the
notch.

6. Power grid
=============

6.1 Core grid
-------------

The core grid is listed below. Straps run as power and ground pairs at a
75.6 um pitch.

===========  ==========  ========  ============================================
Layer        Direction   Width     Use
===========  ==========  ========  ============================================
TopMetal1    vertical    10 um     core ring, 5 um spacing, 5 um off the core
TopMetal2    horizontal  10 um     core ring, 5 um spacing, 5 um off the core
TopMetal1    vertical    2.2 um    straps, pairs 12.2 um apart, each widened
                                   over the core to at most 28 um (6.1.1)
TopMetal2    horizontal  2.2 um    straps, pairs 12.2 um apart, each widened
                                   over the core to at most 28 um (6.1.1)
Metal5       horizontal  2.0 um    straps inside rows, pairs 11.34 um apart
Metal1       horizontal  0.44 um   follow-pins on every row
===========  ==========  ========  ============================================

The ring follows the L. Along the notch's south and east edges it runs as two
10 um straps of each layer, 5 um to 30 um inside the notch. The TopMetal1 pair
continues down the spine and feeds its rows. The other straps stay at least
18 um away from these legs.

Both supply pad cells carry the core rails across their inner end on
TopMetal1, ``vss`` 2 to 20 um from the core-side edge and ``vdd`` 22 to 40 um
from it, and a VDD pad also carries its ``vdd`` pin on TopMetal2 over the
``vdd`` rail. The straps to the ring are drawn from the pad master's pins in
each pad's orientation, as the table shows.

==========  ============  ===================================================
Pad         Sides         Strap
==========  ============  ===================================================
VSS         west, east    TopMetal2 from over the ``vss`` rail, TopVia2
                          arrays onto the rail and onto the TopMetal1 leg
VSS         south, north  TopMetal1 from over the ``vss`` rail, TopVia2
                          arrays onto the TopMetal2 leg
VDD         west, east    TopMetal2 from over the ``vdd`` pin across the
                          ``vss`` rail, TopVia2 arrays onto the leg
VDD         south, north  TopMetal2 from over the ``vdd`` pin to 12 um
                          outside the pad, TopVia2 arrays down to TopMetal1
                          5 to 12 um outside it, TopMetal1 on to the leg
==========  ============  ===================================================

A strap is cut into pieces of at most 24 um across, 5 um apart, because top
metal wider than 30 um needs slits and TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side over 50 um (six pieces 3 um apart
failed ``check_tm2_spacing`` in run m3-01). Pieces keep 5 um from every
other shape on their layer but their leg, and either take in a 2.2 um strap
of their own net or keep 5 um from it. The TopVia2 arrays use the
kit's cut of 0.9 um, spacing of 1.06 um and enclosure of 0.5 um. The grid
check does not join a pad pin to a strap, so ``check_pad_straps`` lays every
strap and via over the pad pins and stops the grid stage on a strap over
another net's pin or a pad with no strap on its own. In run m2-07 every VDD
strap began 3 um inside its pad on the ``vss`` rail, and the check finds ten
faults in that database. The pad ring's own supply rails are the nets
``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``.

The 10 um ring lines keep 5 um apart, as TopMetal2 requires for lines wider
than 5 um that run side by side over more than 50 um. Metal5 pairs lie inside
rows, clear of the Metal1 rails, so that the rails' via stacks to TopMetal1
pass beside them. Each rail joins TopMetal1 through five cuts a strap, under
the 10 um legs as under the 2.2 um straps, because full-width stacks under the
legs took 40% of the spine's Metal2 and Metal4 tracks (run m1-06).

``playback`` gets a second set of TopMetal1 pairs over the last 300 um of the
core's width and a second set of TopMetal2 pairs over the first 300 um of its
height, which halves the strap pitch there.

6.1.1 Widened top straps
^^^^^^^^^^^^^^^^^^^^^^^^

With 2.2 um straps the grid of run m3-01 dropped 15.4 mV on VDD and rose
16.4 mV on VSS at the virus power, and 31.8 mV (2.65%) with both rails at the
worst clock cell, against 1.2%. The drop spread over the whole core from the
five pads of each net, so the straps' own resistance, not a local spot, set
it: the same database with every 2.2 um strap made 10 um wide read 1.57% at
the clock cells, 20 um 1.27% and 30 um 1.09%.

Once the pad straps are drawn, the grid stage widens each 2.2 um strap over
the core, away from its pair (VSS towards lower and VDD towards higher
coordinates), to at most 28 um and by as much as keeps 5 um from every other
shape on its layer. Two straps of the two nets that grow towards each other
share the room between them, and no strap comes within 5 um of a wide shape
of its own net, so that no merged line reaches 30 um. Where a widened
TopMetal1 strap meets a widened TopMetal2 strap of its net, a TopVia2 array
to the kit's rules joins them 0.5 um clear of the crossing's own cut. The
via stacks down to the rows stay under the 2.2 um straps, where pdngen put
them, so the signal layers see no new blockage. Neither top layer carries a
signal. On run m3-01's placed database with its instance powers this grid
reads 7.58 mV on VDD, 7.00 mV on VSS and 14.47 mV (1.21%) at the worst
clock cell, with 167 straps widened and 2,781 arrays added.

6.2 SRAM grid
-------------

Each SRAM brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up as vertical Metal4
lines. Metal5 straps of 3 um every 30 um cross each macro, join these lines and
reach the TopMetal1 straps above. The macro grid's halo is 19 um, 1 um inside
the keep-out, so that a row rail ending at the keep-out keeps its via
stacks. ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``.

6.3 Signal layers
-----------------

Signals are routed on Metal2 to Metal5 and clocks on Metal4 and Metal5. Metal1
carries cell pins and rails only, and TopMetal1 and TopMetal2 carry the grid
only.

7. Blockages
============

The blockages are listed below.

=========================  ===================================================
Blockage                   Extent
=========================  ===================================================
notch, placement           the whole notch, hard
notch, routing             Metal1 to Metal5 over the notch from 1 um above its
                           south edge, which carries the top rail of the rows
                           below
macro keep-out             20 um round each macro, hard, with the rows cut
channel mouths             last 50 um of each open pin channel end, soft
=========================  ===================================================

8. Floorplan check
==================

The placed design is held to this floorplan by ``scripts/check_floorplan.tcl``
in CI. Its items are listed below.

==============  ==============================================================
Item            Rule
==============  ==============================================================
outline         the core is the bounding box less exactly its north-west
                quarter
notch           no rows, cells or signal wires in it, a hard placement
                blockage and Metal1 to Metal5 obstructions over it
macro_count     12 SRAMs
orientation     each SRAM in the orientation of section 2.3
macro_place     no SRAM in the notch, none within 150 um of the driver pad
                sides, halos inside the core and apart, all fixed
keep_out        no standard cell within 20 um of an SRAM, and a hard
                blockage over each keep-out
utilization     placed standard cells fill 40% to 52% of the free area
pad_sides       all 73 pads on the sides of section 5, the clock pad within
                100 um of the notch corner's x
layers          signal and clock routing ends at Metal5
scan_flops      every flip-flop is a scan flip-flop, every clock gate has its
                test enable connected
scan_chains     eight chains, each followed from ``beam_data[i]`` through every
                scan flip-flop's ``SCD`` and ``Q`` (and lockup latches, buffers
                and pads) to the output register of ``drv_data[i]``; fails on an
                open or tied ``SCD`` or ``SCE``, an ``SCE`` not driven by
                ``scan_en``, a chain that ends elsewhere, branches or loops,
                and any flip-flop off the chains but the ``spi_miso``
                register, whose ``SCD`` and ``SCE`` must be tied low
==============  ==============================================================

``make ci-flow-bad`` (in CI) damages ten copies of the stitched database
(``tests/cases/floorplan/break_chains.tcl``) and requires ``scan_chains`` to
fail on each for the reason listed in ``tests/cases/floorplan/expected.txt``.
The trace follows connections only: it does not check the clocks of the
lockup latches, the order of the chains across clock domains or the
polarity of the data path, and ``scan_flops`` requires a net on each clock
gate's test enable without tracing it.

9. Seal ring and fill
=====================

The stream is made from the final DEF by KLayout, with the layouts of the
standard cells, I/O cells, bond pads and SRAMs merged in. The kit's seal ring
and the fill are then added to the top cell.

The seal ring is the kit's ``sealring`` cell drawn to the full die, so its
boundary is the die outline. Its positions from the die edge are listed below.

=====================  ========  ==========================================
Item                   Distance  Note
=====================  ========  ==========================================
seal ring passivation  25.0 um   4.2 um wide
seal ring metal        32.2 um   4.2 um wide, reaching 53.2 um at the corners
bond pad               70.0 um   opening 2.1 um further in
I/O cell               140.0 um
=====================  ========  ==========================================

The bond pads keep 33.6 um from the seal ring, more than the 25 um that the kit
recommends for wire bonding.

Fill is drawn on datatype 22 of each layer, inside the seal ring. The I/O ring
and the bond pads get none on any layer, and the SRAMs none below Metal5.
Activ and GatPoly fill keeps 1.2 um from every cell outline and 12 um from the
bond pad openings, so it lies in the notch, the macro halos and the bands
inside and outside the pad ring. The patterns are listed below.

=============  ===============================================  ========  ========
Layer          Shapes                                           Space     Keep-out
=============  ===============================================  ========  ========
Activ          4.6 x 5.0 um, then 2.0 x 2.4 um                  1.4 um    1.2 um
GatPoly        5.0 x 3.4 um bar across each Activ box           1.0 um    1.2 um
Metal1         3.5 um squares, then 1.0 um                      1.5 um    0.5 um
Metal2         4.5 um squares, then 1.0 um                      1.0 um    0.5 um
Metal3 to 5    4.0 um squares, then 1.0 um                      2.0 um    1.0 um
TopMetal1, 2   5 x 10 um                                        3.1 um    3.1 um
=============  ===============================================  ========  ========

On the placed design with filler cells, the fill brings Activ to 42.9%,
GatPoly to 22.0%, Metal1 to Metal5 to 41.7% to 50.1% and TopMetal1 and
TopMetal2 to 47.8% and 39.5%, and the kit's density rules pass. The routed
figures come from the sign-off DRC run (run m2-04). All units of one pass
lie on one grid from the die corner: with a grid for each piece of the fill
region, units of neighbouring pieces came closer than the fill spacing
rules allow (42 markers of M2Fil.b to M5Fil.b and GFil.c in run m2-05), and
the fill stage checks the spacing of each layer's fill against the kit's
rule values before it writes the stream.

Each bond pad opening lies 8.14 um from the Activ of its own I/O cell, below
the 11.2 um of the kit's recommended rule Pad.d1R. Moving the bond pads out
by about 3.1 um would clear it.

10. Clock tree
==============

The ``clk`` tree is built by the flow's tree builder as an H-tree of
``sg13g2_buf_16`` with leaf clusters of at most 8 registers, then corrected
by the flow in the steps listed below, each for the reason given.

====  ==========================================  =================================================
Step  Action                                      Reason
====  ==========================================  =================================================
1     SRAM clock pins and the forwarded clock     the builder would give the SRAMs a macro tree
      pad taken off before the tree               whose arrival nothing balances
1a    a ``sg13g2_buf_16`` beside each clock mux   the SPI clock mux (``mux2_2``) drove 400 um
      drives its tree roots                       itself: 0.73 ns and 560 ps of slew, which put
                                                  the SPI registers 1.3 ns after the clk mean in
                                                  shift mode (run m3-01)
2     tree buffers moved to the centre of their   the builder places branch points over the SRAMs,
      loads, clock gates beside their branch      and legalization moved them up to 1 mm away
      root
3     buffers that drive one adjacent tree        each cost 0.21 to 0.23 ns at the slow corner on
      buffer removed                              the way to every sink
4     ``drv_clk`` from the trunk behind the       the forwarded clock must leave ahead of the data
      first buffer, through its own buffer        that it strobes
5     SRAM clock pins on their own taps, three    the SRAMs are clocked early on purpose, for hold
      levels above their registers' leaf          at their inputs and time for the read
6     nets over 8 loads, and leaves with          the library's fanout limit of 8, and clock-pin
      registers over 200 um apart, split          slew at the typical corner; until run m3-02 a
                                                  list of pin names with bus indices matched
                                                  nothing (102 buffers without loads in the tree
                                                  stage of run m3-01), and 50 leaves of that run
                                                  kept registers over 200 um apart
6a    leaves that drive only registers made       a leaf of at most 8 registers within 200 um
      ``sg13g2_buf_8``                            needs no ``buf_16``: 1,210 leaves, about
                                                  26,000 um2 less (utilization 52.50% in run m3-01)
6b    each clock gate and clock mux moved up its  the builder hangs them on the tree like a
      path to the first tree net that arrives by  register, so the registers behind them arrived
      the register mean less the branch's own     one gate and up to three buffers late: the
      delay, with room under the fanout limit     gated SRAM read-data registers set the insertion
                                                  and the SPI registers the port skew in shift
                                                  mode (run m3-01); 10 moved
7     ``sg13g2_buf_4`` stages at the inputs of    the builder balances gated branches apart from
      early subtrees and ahead of early           the trunk, and by levels rather than delay
      registers, after the tree and on the
      global routes
8     ``sg13g2_buf_16`` at the core edge in       the pad cannot drive the trunk wire to the
      front of the clock pad, on the routed       root itself (1.39 ns of slew at the slow corner)
      database
9     balance buffers inside chains taken off     step 7 balances on the global-route estimate,
      the late branches on the routed database,   and on the extraction the gated branches that
      measured on the extraction at sign-off's    it padded came last (3.568 ns from the pad in
      slow-corner capacitance, while no register  run m3-03); a buffer hung on a branch root is
      comes earlier than the earliest one         kept, since taking it off reroutes the root's
                                                  whole net (3.785 ns in a first try, run m3-04)
====  ==========================================  =================================================

The insertion target of 3.5 ns is taken from the input of the clock pad cell,
where the chip's own tree begins. The sign-off command measures the latency
from the ``clk`` port, through the driving cell that the constraints place
there (``sg13g2_buf_4``), which models the board's clock source and not the
chip. In run m3-04 the command's ``clock_latency_ns`` reads 3.538 ns at the
slow corner, and the own check ``check_clock_tree`` reads 3.453 ns from the
pad cell's input. The difference is the driving cell's own delay and the
slower edge that it gives the pad cell.

The wire estimate of the tree uses the layer capacitance fitted to the
sign-off extraction, so that the balancing sees the delays that sign-off
reads. The stages on the routed database read the extraction with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner,
as sign-off's parasitics of each corner are.

11. Release 1.1: spare cells and utilization
============================================

Release 1.1 places spare cells in the base layers with its ECO (Brambling
specification, section 4), so that a later fix can be made in the metal layers
alone. A fix reaches a spare gate through new wires, and a net of up to 500 um
is left unbuffered by the flow's repair. The clusters therefore stand at a
pitch of 300 um: the core is cut into 300 um tiles, and each tile that holds
logic gets one cluster at the centre of its logic cells. Over the 59,475
placed cells of the ECO stage of run m5-02, ties and spares aside, the nearest
cluster is within 112.5 um for half of them, 254.0 um for 99% and 341.3 um for
the farthest.

Each cluster holds the cells in the table below, chosen so that a small
change of a few gates and one register can be made from one cluster.

======================  =====  ====================================================
Cell                    Count  Use
======================  =====  ====================================================
``sg13g2_inv_2``        1      inversion, or a buffer with a second gate
``sg13g2_nand2_1``      1      any two-input function with the inverter
``sg13g2_nor2_1``       1      any two-input function with the inverter
``sg13g2_xnor2_1``      1      compare and parity
``sg13g2_a21oi_1``      1      an enable or an added term
``sg13g2_o21ai_1``      1      the dual of the above
``sg13g2_mux2_1``       1      a select
``sg13g2_sdfrbpq_1``    1      one register, a scan flip-flop like every other
``sg13g2_tielo``        3      input ties, at most eight pins each
======================  =====  ====================================================

Every input is tied low through the cluster's tie cells, the flip-flop's
clock and reset included, and the outputs are left open. The cells are
``dont_touch`` and named ``spare_N_KIND``. The 56 clusters hold 448 spare
cells and 168 tie cells, 8,840 um2 in all (157.9 um2 a cluster). They are
drawn in blue in the layout picture of release 1.1 in the run records.

The 52% rule fixed the outline at RTL freeze, and release 1.1 keeps that
outline. Its utilization rises by the cells that the ECO adds alone: the patch
of 482 cells (10,721 um2, of which 96 scan flip-flops take 6,096 um2) and the
spares, 19,561 um2 together, which take release 1.0's 51.85% of the free area
to 52.70% in the ECO stage of run m5-02. The own utilization check of release
1.1 allows the additions of the plan and a fifth more for the routing stage's
antenna diodes and repair: (1,191,152 + 1.2 x 19,561) / 2,297,170 = 52.88%, so
its limit is 52.9%. The ECO's ``cells_added`` goal bounds the count in the
same way. The committed ECO stages, which also put tap buffers on release 1.0
nets and cut new wires at 400 um, reach 52.78% with 1,207 cells added (run
m5-03).

Release 1.2 uses six of these cells, rewired in metal alone (Brambling
specification, section 5): the inverter, the NAND and the mux of cluster 15
for ``SYNC_RESTARTS`` and of cluster 14 for ``LIST_ERRORS``. The inventory
after release 1.2 is given in the table below.

==========================  ===========  ====================================================
Cells                       Count        State after release 1.2
==========================  ===========  ====================================================
complete clusters           54           every cell spare, inputs tied
clusters 14 and 15          2 x 5 cells  ``nor2``, ``xnor2``, ``a21oi``, ``o21ai`` and the
                                         flip-flop spare; the mux's ``A0`` stays on its tie
spare cells in all          442 of 448   54 inverters, NANDs and muxes, 56 of each other kind
tie cells                   168          each cluster's three, two of them in clusters 14
                                         and 15 with five inputs fewer
==========================  ===========  ====================================================

A later change of this kind has 54 clusters with every kind of gate, and
the two used clusters can still give one register and four gates.
