.. ==========================================================================
.. m1-04.rst -- trial global route of the placed design
.. ==========================================================================

=====================================================
Run m1-04: trial global route (failed)
=====================================================

The placed database of run m1-03 was given a trial global route outside the
flow, with clock nets and nets of more than 500 pins left out, to judge the
floorplan before any routing stage is written.

1. Results
==========

The router derated the lower layers heavily and did not remove its overflow
in 39 of 50 extra iterations, when the run was stopped at its 40-minute limit.

::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical      1386932        454919          67.20%
    Metal3     Horizontal    1683005        804221          52.22%
    Metal4     Vertical      1402661       1127257          19.63%
    Metal5     Horizontal    1627730       1335946          17.93%

    [WARNING GRT-0281] Net pad_clk_in has a large fanout of 7649 terminals.
    [INFO GRT-0102] Start extra iteration 39/50

The placer's own estimate at the end of global placement already showed the
problem.

::

    [INFO GPL-1005] Routability final weighted congestion: 1.1305
    [INFO GPL-0042] Number of overflowed tiles: 84877 (36.93%)

2. Diagnosis
============

Metal2 and Metal3 lose over half of their tracks to the twelve SRAM
obstructions, the Metal5 straps over them and the layer adjustments. The
overflowed tiles lie in the logic bands beside the macro columns, where the
placer reverted to its least congested result without reaching its target.
The pin channels between facing macros, the layer adjustments and the strap
pitch over the rows are to be examined first, before any routing stage is
added.

3. Not done
===========

No global route converged, so overflow and detailed-routing DRC are not
measured, and the placed figures of run m1-03 carry this risk.
