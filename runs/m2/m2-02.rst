.. ==========================================================================
.. m2-02.rst -- global route with clock tree and scan chains
.. ==========================================================================

==================================================
Run m2-02: global route did not converge
==================================================

The first global route with the clock tree, the scan chains, the hold
buffers, the SRAM antenna diodes and a tie cell for each SRAM pin did not
converge. It was stopped after 30 extra iterations and a second round with
non-default rules dropped.

1. Results
==========

A short route of the same database (three extra iterations) gave the
overflow below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          889919        223223           25.08%             0 /  5 / 4567
    Metal3         1134186        245186           21.62%             4 /  1 / 522
    Metal4         1162500        146878           12.63%             0 /  5 / 11307
    Metal5         1263731         83591            6.61%             5 /  1 / 204
    Total          4450336        698878           15.70%             9 / 12 / 16600

.. image:: congestion_before.png
   :width: 320

2. Diagnosis
============

Usage is low on average and the overflow is vertical. Of 8,359 overflow
markers with the layer adjustments removed, 8,033 lie on tiles of zero
capacity along the edges of the SRAMs beside the spine, and they belong to
only 177 nets, mostly repeater chains, each running some 45 tiles there. The
SRAMs block Metal2 and Metal4, so every north-south wire shares the spine
and the two side bands, and the 100 um spine was full. In the run of m1-06
the spine had already run at 78% mean use without the clock, the chains and
the SRAM tie nets.

The spine was widened to 200 um by moving the west column 100 um west into
the west band, which ran at 20% use, and the layer adjustments were lowered
to 0.15, 0.15, 0.05 and 0.05 on Metal2 to Metal5. SRAM antenna diodes are now
placed only on nets of 100 um or more (1,021 of 1,944).

3. Figures
==========

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
spine between the macros          100 um                200 um
overflow after 3 iterations       16,600                0
global route                      not converged         converged in 41 s
Metal2 / Metal4 use               25.1% / 12.6%         22.9% / 9.4%
setup WNS at global route         not recorded          -0.56 ns
================================  ====================  ====================

.. image:: congestion_after.png
   :width: 320

The setup misses at global route (a 32-bit time counter in the register
file and two lane registers) were then repaired in the global-route stage,
which reaches +0.08 ns. Re-cutting long wires there added 1,420 buffers and
congested the incremental route, so it is not done.
