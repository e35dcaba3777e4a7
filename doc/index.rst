.. ==========================================================================
.. index.rst -- list of the brambling documents
.. ==========================================================================

=======================
Brambling documentation
=======================

Brambling is the pixel controller of a matrix LED headlamp on IHP SG13G2. It
turns beam images from the lamp ECU into PWM schedules for its 1,536
emitters, caps the edges in each phase window and streams the emitter states
to the LED driver ICs.

1. Documents
============

The design is described in the documents listed below. The runs that they
cite are recorded in ``runs/`` of the repository.

======================================  ==========================================================================
Document                                Content
======================================  ==========================================================================
`Brambling specification`_              units, pipeline, memories, clocks, resets, modes, budgets and results
`Brambling floorplan`_                  outline, pad ring, macro packing, regions and power grid
`Brambling interface`_                  ports, link protocols, tables, registers, resets and test modes
`Brambling design review`_              failing cases of the architecture, their fixes, runs and status
`Brambling integration notes`_          pinout, supplies, start-up, host programming, counters, test and hand-off
`Brambling power`_                      power virus, its window and counts, SRAM access power, power and IR results
`Brambling pinout`_                     pad names, nets, sides, order and bond-pad centres, from the routed database
`Brambling test notes`_                 scan chains, test modes, lockup latches, reset and test status
`Brambling release notes`_              commit, verdicts, open items, figures and what was not run, releases 1.1 and 1.0
======================================  ==========================================================================

.. _Brambling specification: specification.html
.. _Brambling floorplan: floorplan.html
.. _Brambling interface: interface.html
.. _Brambling design review: design_review.html
.. _Brambling integration notes: integration.html
.. _Brambling power: power.html
.. _Brambling pinout: pinout.html
.. _Brambling test notes: test.html
.. _Brambling release notes: release_notes.html
