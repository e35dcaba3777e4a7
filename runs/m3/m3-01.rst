.. ==========================================================================
.. m3-01.rst -- closure run on the frozen design, causes and fixes
.. ==========================================================================

==================================================
Run m3-01: closure of the frozen design
==================================================

The flow was run again from the power grid with the fixes listed below, each
taken from a measurement on the database and the sign-off reports of run
m2-07, and the result went through ``make signoff``. The RTL and the outline
are those of run m2-07.

1. Measurements on run m2-07
============================

1.1 Supply pad straps
---------------------

A query of the pad masters' pins in each pad's orientation gives both pad
cells the ``vss`` rail on TopMetal1 2 to 20 um inside the core-side edge and
the ``vdd`` rail 22 to 40 um inside it, and the VDD pad a TopMetal2 ``vdd``
pin over its rail. Every strap of run m2-07 began 3 um inside its pad, so
the VDD straps lay on ``vss`` and the straps on the west and east sides
touched no pin of their own net. ``check_pad_straps``, written for this run,
reports ten faults on that database:

.. code-block:: text

     pad_vdd_2: VDD on TopMetal1 at (2407.00 3546.74 2477.00 3591.00) over the pad's vss pin
     pad_vdd_3: VDD on TopMetal1 at (519.00 317.00 589.00 361.78) over the pad's vss pin
     pad_vdd_0: no VDD strap over the pad's vdd pin
     pad_vss_0: no VSS strap over the pad's vss pin
   FAIL check_pad_straps: 10 faults at 10 supply pads

1.2 Setup, slew and capacitance
-------------------------------

For the 30 worst nets of the sign-off reports (the nets of the five worst
setup paths, the worst capacitance and slew pins), the routed length was
compared with the global-route length and the half-perimeter, and the
flow's estimate with the sign-off extraction. The routed length is 0.97
times the global-route length (median), so the router made no detour of its
own. Both are 2.2 to 2.4 times the half-perimeter, because each of these
nets links two channels across one or two SRAMs, where Metal2 and Metal4 are
blocked, and runs up the bands or the spine. The extracted capacitance is
1.93 times the flow's estimate (median), and the resistance 0.94 times.

A least-squares fit over the 35,262 routed nets of 20 um or more (R squared
0.967) gives the layer capacitance in the table below, against the
platform's values that every stage used.

=======  ====================  ===================  =================
Layer    Platform, fF/um       Extraction, fF/um    Slow corner, x1.12
=======  ====================  ===================  =================
Metal2   0.169                 0.180                0.202
Metal3   0.183                 0.199                0.223
Metal4   0.166                 0.178                0.199
Metal5   0.086                 0.199                0.222
=======  ====================  ===================  =================

With the fitted values the global-route estimate of run m2-07 reads setup
-3.00 ns where it had read +0.06 ns, against -3.58 ns at sign-off. The cells
coloured by unit (below) show the lane accumulators in the spine and the
fetch and issue logic 1 mm to the south, below ``u_lst0`` and ``u_lst1``,
and the worst nets crossing ``u_fb1`` and ``u_fb2`` between the SRAM
channels.

.. image:: m3-01_units.png

1.3 Clock tree
--------------

On the sign-off extraction the clk registers arrived between 2.825 and
3.529 ns, with the first and last percentiles at 3.044 and 3.497 ns. The
early tail was registers hung directly on trunk nets, which the balancing
did not reach, and the late tail the SRAM read-data branches. Buffers that
drove a single adjacent tree buffer cost 0.21 to 0.23 ns each on the way to
every sink. One leaf of the SPI read-data registers spanned 440 um and gave
180 ps of clock slew at the typical corner.

2. Fixes
========

Each fix below is committed in the flow, and the run used exactly these
scripts.

============================  ===================================================================
Class                         Fix
============================  ===================================================================
supply pad straps             drawn from each pad master's pins in the pad's orientation; VDD
                              crosses the ``vss`` rail on TopMetal2, pieces of at most 24 um
                              across, TopVia2 arrays to the kit's cut, spacing and enclosure;
                              ``check_pad_straps`` stops the grid stage on a fault; sources of
                              the IR check moved onto the pads' own pins
pad strap vias                pad arrays that overlap the grid's own TopVia2 arrays at a strap
                              end are redrawn as single cuts clear of them (final stage)
wire capacitance              layer capacitance of section 1.2 in every stage, x1.12 at the
                              slow and x0.88 at the fast corner, 20 ohm a cut for Via1 to Via4
repair margins                20% capacitance margin at the tree and on the global routes
hold                          on the global routes after the balancing: shift mode in a stage
                              of its own, then the functional mode again with setup guarded
eco stage                     sign-off extraction read back, repair of slew, capacitance, setup
                              and hold on it, new and resized cells placed with all others
                              locked, their nets routed again, antennas, extraction again
clock tree                    buffers driving one adjacent tree buffer removed, leaves with
                              registers over 200 um apart split, registers on trunk nets
                              balanced, an entry buffer in front of the clock pad (eco stage)
fill                          every unit of a pass on one grid from the die corner, and a
                              spacing check of each fill layer against the kit's rule values
============================  ===================================================================

The first eco attempt extracted the parasitics in the eco session itself.
The extraction rewrote the routed wires for its own use, and the router then
stopped on non-orthogonal wires (DRT-1010) on nets all over the die. The
extraction now runs in a session of its own on a copy of the database, and
the eco stage was run again from the routed database.

A reduced copy of the kit's deck (the rules of Metal5 to TopMetal2, their
vias and slits) on the grid stage's layout found 45 TV2.a and 45 TV2.b
markers at seven supply pads, where a pad strap's array overlapped the
grid's own array at the end of a 2.2 um strap, and none of the earlier
TM2.b and Slt.c markers. After the vias were split it found none. The same
kind of reduced deck on the fill of run m2-07's stream found the 42 fill
markers of run m2-05 at the same places with the old fill script and none
with the new one, and the kit's density rules still pass (Metal2 38.5%).

3. Results
==========

3.1 Flow
--------

The flow ran from the power grid to the GDS with the scripts of commit
7c48855 (the eco stage once more after the failed attempt above). Detailed
routing cleared every marker in seven iterations (51 minutes at 8 threads),
and the eco stage's reroute and three antenna rounds ended with no marker
and no antenna violation. The table gives the flow's own figures by stage.

=============================  ===============  ===============  ==========================================
Stage                          Setup, ns        Hold, ns         Note
=============================  ===============  ===============  ==========================================
global route, ``func``         +0.05            +0.05            321 repair buffers, 156 hold buffers
global route, ``shift``        11.91            -0.20 to +0.03   216 hold buffers, no RSZ-0064
global route, ``func`` again   +0.13            +0.05            2 hold buffers, 72 diodes
eco, before repair             +0.76            -0.07            142 pins over slew or capacitance
eco, after repair              +0.78            +0.05            37 buffers, 15 hold buffers, entry buffer
=============================  ===============  ===============  ==========================================

The eco figures come from the extraction with the kit's rules in both
corners at once; the 72 pad pins among the pins over their limits face the
10 pF board load and are listed for the sign-off run. On the global routes
the fitted capacitance read the clk tree at 4.34 ns, and the extraction then
read 3.53 ns with the entry buffer in place.

3.2 Sign-off
------------

The full sign-off run of this database was started by ``make -n signoff``,
whose recipe line holds ``$(MAKE)`` and so is run even in a dry run, with
the own checks' make in dry-run mode behind it. It printed only its first
line and ended without a report just after the kit's deck had finished on
the run's GDS, with exit status 0; the cause was not found. Every other check was then run again with ``signoff run
signoff/brambling.toml --record`` and ``--only`` all groups but ``drc``,
``bench``, ``coverage`` and ``mutants`` (the RTL-only checks, which CI
runs); it wrote the 13 figures of ``runs/signoff.csv`` and ended ``SIGNOFF
FAIL`` on the stale pending rows of run m2-07 (grid, routing shorts, IR,
LVS, func slack, record), which are removed. The deck's own results from the first run are given for DRC. The
results are listed below.

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
lock, design    pass
size            pass    42,867 of the 86,000 cells planned
structure       pass
crossings       pass
antenna         pass
placement       pass
parasitics      pass
electrical      open    1 slew pin (``u_lst1.u_macro/A_DIN[30]``, 0.6035 against 0.5952
                        ns, slow) and 1 capacitance pin (``place21698/X``, 302.6 fF)
equiv           pass
slack           fail    setup +0.206 ns (slow, ``func``) and ``func`` hold met; shift hold
                        -0.111 / -0.099 / -0.088 ns (3, 7, 16 endpoints); two rows to remove
corners         pass
constrained     pass
exceptions      pass
clocks          fail    clock-pin slew 206.8 ps at ``u_regs.spi_rdata[32]`` (typical);
                        port skew in shift 1.32 ns against 1.2 ns (``spi_miso`` register)
sdc             pass
grid            pass    VDD and VSS each in one piece; the old VDD row to remove
macros          pass
routing         open    no short; top-layer rule on the 53 signal bond pads (tool row)
rtl             pass
gatesim         pass    18 of 18 runs
power           pass    495.1 mW with the SRAM addition, 225.8 mW without the pads
ir              pass    VDD 1.28%, VSS 1.37% against 1.6%; the old VDD row to remove
lvs             pass    every item passes; the two old rows to remove
drc             open    no verdict: the deck finished on this GDS in the full run with no
                        marker outside the black boxes, and that run wrote no report
==============  ======  ==================================================================

The own checks ran on the same database and the same sign-off outputs.

=======================  ======  ======================================================
Check                    Result  Figure
=======================  ======  ======================================================
scan flush               pass    8 chains, gate netlist
reset-x, gate and RTL    pass
gate-sims selftest       pass
check_clock_tree         fail    insertion 3.528 ns (limit 3.5), skew 0.576 ns (0.6)
check_clock_ir           fail    2.65% at clkbuf_2_3_0_pad_clk_in, 2,798 of 2,867 cells
                                 over 1.2%
check_tm2_spacing        fail    6 places, 3 um between pad strap pieces over 63 to 75 um
check_utilization        fail    52.50% (limit 52%)
check_signal_layers      pass    61,881 nets on Metal1 to Metal5
check_pad_straps         pass    10 supply pads
pinout, pinout-bad       pass    73 pads; four bad databases refused
=======================  ======  ======================================================

The maps show the drop of VDD and the rise of VSS at the virus power, and the
drop of both together at each clock cell, each from none (blue) to its
largest value (red) on the scale at its right: 15.4 mV, 16.4 mV and 31.8 mV.

.. image:: m3-01_ir_vdd.png
.. image:: m3-01_ir_vss.png
.. image:: m3-01_ir_clock.png

The routing check's top-layer items are the 53 signal ports on their bond
pads in TopMetal2: ``beam_clk``, ``beam_sync``, ``beam_data[0]`` to
``beam_data[7]``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``drv_clk``,
``drv_sync``, ``drv_latch`` and ``drv_data[0]`` to ``drv_data[31]``. No
routed wire is on TopMetal1 or TopMetal2.

The worst shift-mode hold path is given below (fast corner).

.. code-block:: text

   Startpoint: u_core.u_pixel.u_fb_ctrl.word[12]$_DFFE_PN0P_
   Endpoint: u_core.u_fb0.rdata[0]$_DFF_P_
     1.3433 ^ u_core.u_pixel.u_fb_ctrl.word[12]$_DFFE_PN0P_/CLK (launch, register tree)
     1.4773 v u_core.u_fb0.rdata[0]$_DFF_P_/SCD
     1.6527 ^ u_core.u_fb0.rdata[0]$_DFF_P_/CLK (capture, gated read-data branch)
     1.5657   data required time
    -0.0884   slack (VIOLATED)

4. Open and next
================

Shift hold, the two electrical pins and the clock slew at one SPI read-data
register are each a few tens of picoseconds or femtofarads from their
limits. The ``eco_shift`` stage, written after this run, repairs shift hold
and the last slew and capacitance pins on the extraction; on this run's
database it took shift hold from -0.10 to +0.10 ns with 199 buffers and
routed clean, which adds to the utilization. The utilization (52.50%) and
the clock insertion (3.528 ns) need area back: hold repair with delay cells
in place of buffer chains, smaller split buffers, and fewer balancing stages
on a tree whose entry is driven from the start. The clock-cell IR needs the
drop of both rails about halved at the clock cells, which the grid of this
run does not give. The pad strap pieces now keep 5 um apart on TopMetal2.
