.. ==========================================================================
.. m2-03.rst -- core supply pads and the core ring
.. ==========================================================================

==================================================
Run m2-03: supply pads not joined to the core ring
==================================================

While the power configuration was prepared, the core supply pads were found
unconnected to the core grid.

1. Results
==========

The pads' ``vdd`` and ``vss`` pins were on nets named after a corner cell
(``IO_CORNER_NORTH_WEST_INST.vdd_RING``), which abutment had created, and not
on ``VDD`` and ``VSS``. Once the rails were renamed, pdngen's pad connection
(``-connect_to_pads``) still reached only two of the ten supply pads, and one
of its straps landed on a power pad's ground rail.

::

    pad_vdd_0 VDD shapes 0
    pad_vss_1 VSS shapes 1 {TopMetal2 300.0,1428.99-375.16,1442.32}
    pad_vss_4 VSS shapes 1 {TopMetal2 2681.48,1953.99-2756.0,1967.32}

2. Diagnosis and fix
====================

The ends of the core straps over the ring lie in the paths that pdngen
needs from the pads to the ring. The floorplan now moves the ring rails to
the chip supplies after abutment, and the power-grid stage draws a strap
from each supply pad's core-side pin to its net's ring leg on the crossing
layer, with TopVia2 arrays onto the leg. Pieces that would touch the other
net's shapes are cut out with 5 um spacing.

The grid checker then reported the whole grid unconnected. It takes the
pad ring's pins and the bond pads' ports as sources and cannot pass through a
pad cell, and it joins no shapes that only overlap on one layer. The flow's
check now runs with the pad ring taken off the core nets and proves that the
core grid is one piece, and the straps to the pads are checked where they are
drawn.

3. Figures
==========

The strap report of the flow is shown below.

::

    pad_vdd_0    VDD  west   TopMetal2  pieces 1 vias  17  feed 318.50 845.00
    pad_vss_1    VSS  west   TopMetal2  pieces 2 vias  14  feed 318.50 1440.48
    pad_vss_2    VSS  north  TopMetal1  pieces 2 vias  10  feed 2632.02 3589.50

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
supply pads joined to the ring     2 of 10         10 of 10
grid check                         not run         one piece
=================================  ==============  ==============

The feed points for the IR analysis are the strap points listed in the
report. A row rail that ended 0.06 um inside an SRAM keep-out had lost its
via stacks over 845 um, which a development IR run showed at about 92 mV on
VSS. The SRAM grid's halo is now 19 um, 1 um inside the keep-out.
