.. ==========================================================================
.. m6-06.rst -- release 1.3 stage: SPI input paths repaired
.. ==========================================================================

=========================================================
Run m6-06: release 1.3 stage, SPI input paths repaired
=========================================================

This run made release 1.3: the stage ``eco/spi_eco.tcl`` on the routed
database of release 1.2 from run m6-04, with the corrected constraints
(Brambling specification, section 6). It is the repair of the faults that
run m6-05 shows.

.. image:: m6-06.png
   :alt: Release 1.3: the die at 5 um a pixel and the changes at 4 um a pixel; changed cells green, spare cells blue, rerouted wires red

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
start                          ``build/counters/flow/final.odb`` of run m6-04
command                        ``make spi-final`` (the stage at 8 threads, the stream of release
                               1.0, the picture), in the working checkout with the stage's
                               files of commit 503efd3
stage time                     10 min 46 s wall, 31 min 42 s user
repeat                         the stage ran twice; ``final.def`` and ``final.v`` of both runs
                               are equal byte for byte (SHA-256 ``fea82d84...`` and
                               ``3f025ac8...``)
stream                         ``PASS gds_check``; seal ring and fill made again by the stream
=============================  ==================================================================

2. Stage
========

The stage printed:

.. code-block:: text

   spi_start slow setup -2.474 ns fast hold -0.128 ns
   delay cells removed from spi_mosi: hold32168 hold32169
   spi_repaired_estimate slow setup 1.101 ns fast hold 0.033 ns
   clear of u_core.u_spi.spi_miso$_DFF_NN0_ delayed by spi_miso_clear_delay
   spi_eco: 3 new or resized cells, 0 nets to route again
   spi_route_1: 10 nets routed around the held wiring, 7 markers left
   spi_route_2: 3 nets routed around the held wiring, 7 markers left
   spi_route_3: 6 nets routed around the held wiring, 1 markers left
   spi_route_4: 7 nets routed around the held wiring, 0 markers left
   spi_route_4: the router's checker finds 0 markers on the whole die
   [INFO ANT-0002] Found 0 net violations.
   spi_routed: 0 slew and capacitance violators off the pads
   spi_routed slow setup 0.588 ns fast hold 0.109 ns
   removed  hold32168
   removed  hold32169
   resized  _092631_ sg13g2_nor3_1 -> sg13g2_nor3_2
   added    spi_miso_clear_delay33922 sg13g2_dlygate4sd3_1
   resized  place20042 sg13g2_buf_1 -> sg13g2_buf_2
   nets routed by this stage: 14; start nets released from the hold: 4

Detailed placement legalized the three new and resized cells, by 6.7 um at
most; sign-off counts no start cell moved (run m6-07). The placement estimate read the setup path 0.51 ns better than the
routed extraction (1.101 against 0.588 ns), within the 1 ns margin that the
stage gives ``repair_timing``.

3. Paths after the stage
========================

The worst ``spi_mosi`` path at the slow corner now runs through the pad
(0.14 ns), 1.95 ns of buffered wire to the SPI slave and the incrementer,
whose resized gates take 0.69 and 0.63 ns, and arrives at 98.36 ns against
98.95 ns required: +0.59 ns. The removal of ``spi_cs_n`` at the
``spi_miso`` register at the fast corner arrives through the new delay cell
(0.25 ns) at 51.78 ns against 51.67 ns required: +0.11 ns.

``make spi-ports`` then timed every port group of the final database, each
corner in a session of its own:

.. code-block:: text

   ports func     slow  spi_in   setup worst slack    0.590 ns
   ports func     slow  spi_in   hold  worst slack    0.890 ns
   ports func     slow  spi_out  setup worst slack    0.800 ns
   ports func     slow  spi_out  hold  worst slack   59.620 ns
   ports func     slow  beam_in  setup worst slack    9.400 ns
   ports func     slow  beam_in  hold  worst slack    0.260 ns
   ports func     slow  drv_out  setup worst slack    2.220 ns
   ports func     slow  drv_out  hold  worst slack    1.380 ns
   ports func     slow  reset_in setup worst slack    3.370 ns
   ports func     slow  reset_in hold  untimed (false path)
   ports func     fast  spi_in   setup worst slack    4.700 ns
   ports func     fast  spi_in   hold  worst slack    0.110 ns
   ports func     fast  spi_out  setup worst slack    7.180 ns
   ports func     fast  spi_out  hold  worst slack   53.910 ns
   ports func     fast  beam_in  setup worst slack   10.010 ns
   ports func     fast  beam_in  hold  worst slack    0.650 ns
   ports func     fast  drv_out  setup worst slack    3.920 ns
   ports func     fast  drv_out  hold  worst slack    0.300 ns
   ports func     fast  reset_in setup worst slack    7.430 ns
   ports func     fast  reset_in hold  untimed (false path)
