.. ==========================================================================
.. m7-02.rst -- slack of release 1.0 on the sign-off constraints, recorded
.. ==========================================================================

=====================================================================
Run m7-02: slack of release 1.0 on the sign-off constraints, recorded
=====================================================================

This run timed release 1.0 (run m7-01) with the sign-off command's slack
check alone and renewed that check's figures in ``runs/signoff.csv``. The
sign-off constraints (``flow/brambling_func.sdc``) take ``spi_mosi`` and
``spi_cs_n`` from the falling edge of ``spi_sclk``; the layout of release 1.0
was made on ``flow/brambling_func_layout.sdc``, which takes them from the
rising edge.

1. Build
========

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
layout                         ``build/flow/final.odb`` of run m7-01
commit                         ``01ad83c`` with the two pending rows of commit ``c50ca0e``
command                        ``signoff run signoff/brambling.toml --only slack --record
                               --out build/signoff/m7-02 -j 8``, ``signoff`` 1.6d, 99 s
=============================  ==================================================================

2. Result
=========

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 99 s
           fail setup/func/slow_1p08V_125C: -2.5194 ns (at least 0), spi_mosi to u_core.u_spi.next_address[15]$_DFF_PN0_/D; 6 of 10452 endpoints miss, by 11.17 ns in all [open: ...]
           fail removal/func/fast_1p32V_m40C: -0.11753 ns (at least 0), spi_cs_n to u_core.u_spi.spi_miso$_DFF_NN0_/RESET_B; 1 of 8137 endpoints miss, by 0.1175 ns in all [open: ...]
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: period_ns=10 setup_slack_ns=-2.5194 hold_slack_ns=-0.11753
   SIGNOFF PARTIAL brambling (not signed off): 0 passed; open: slack; not applicable: record; not run: lock, design, ...

The two items that miss are the SPI paths of Brambling specification,
section 6.1: ``spi_mosi`` through the two delay cells of release 1.0's hold
repair into the address incrementer, and the release of ``spi_cs_n`` at
the clear of the falling-edge ``spi_miso`` register. The other 34 items
pass; the removal of ``spi_cs_n`` at the typical corner passes by 0.011 ns.
In the setup report of ``func`` at the slow corner, the worst path between
registers of ``clk`` has +0.132 ns, as in run m3-04. The two figures agree
with the port timing of the same layout in run m6-05 (-2.52 ns, -0.12 ns).

The renewed figures are ``setup_slack_ns`` -2.51939 (was 0.131926, run
m3-04) and ``hold_slack_ns`` -0.117531 (was 0.062599), the worst hold figure
being the removal item. ``period_ns`` is unchanged. Both missing items are
rows of ``signoff/pending`` with these figures.
