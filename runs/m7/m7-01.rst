.. ==========================================================================
.. m7-01.rst -- release 1.0 made again from a clean clone
.. ==========================================================================

==================================================
Run m7-01: release 1.0 from a clean clone
==================================================

This run made the layout of release 1.0 again, from a clean clone of
commit ``01ad83c`` with an empty build folder on a machine with no earlier
build, as the base of runs m7-02 and m7-03. The make was started for
releases 1.0 to 1.2 and stopped once release 1.0 was written, in the first
seconds of release 1.1's ``crc_eco`` stage, whose outputs no later run
reads.

.. image:: m7-01.png
   :alt: Release 1.0 of this run, the flow's picture of the routed die

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
command                        ``make -j2 eco-final counters-final``, from 21:41 to 00:48
                               (stopped by hand after release 1.0's ``final`` stage)
threads                        release 1.0's stages 4
release 1.0 stages             floorplan 21:44, placement 21:52, clock tree 21:54, global route
                               22:11, detailed route 23:15, ``eco`` 23:57, ``eco_clock`` 00:28,
                               ``eco_shift`` 00:46, ``final.odb`` 00:47 (3 h 6 min)
stream                         ``make build/flow/final.gds``, 00:48 to 00:53, ``PASS gds_check``
=============================  ==================================================================

2. Views
========

The DEF and netlist are byte for byte those of run m6-04, whose SHA-256
they match:

.. code-block:: text

   2b4b9514ed908f25ff9bcff113da9a9537fdc40f7ec27a1d313dfa770a4eafd6  flow/final.def
   f88ea7ed50813477ccd0b081ae1a39aab2036b20a907501e98390f85376dcb1e  flow/final.v

Releases 1.1 and 1.2 were not made in this run.
