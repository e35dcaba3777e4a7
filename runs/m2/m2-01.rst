.. ==========================================================================
.. m2-01.rst -- first clock tree and its latency balancing
.. ==========================================================================

==================================================
Run m2-01: first clock tree, trunk too slow
==================================================

The placed design was given its first clock tree with the tree builder's
defaults for this kit: a leaf cluster of 8 sinks, a buffer every 100 um and
the platform's clock wire.

1. Results
==========

The ``clk`` register tree came out 25 buffers deep, and the gated branches,
which the builder balances on their own, arrived more than 2 ns earlier.

::

    0.23    0.53 ^ pad_clk/p2c (sg13g2_IOPadIn)
    0.48    1.33 ^ clkbuf_regs_0_clk/X (sg13g2_buf_8)
    0.12    1.69 ^ clkbuf_1_0_0_pad_clk_in_regs/X (sg13g2_buf_8)
    ...
    0.21    4.65 ^ clkbuf_leaf_824_pad_clk_in_regs/X (sg13g2_buf_8)

    Clock clk
       4.81 source latency u_core.u_regs.request_start$_DFF_PN0_/CLK ^
      -2.09 target latency u_core.u_regs.g_zone[3].u_zone_gate/CLK ^

2. Diagnosis
============

The platform estimates clock wires at 2.49 ohm/um, about four times the
resistance of Metal4 or Metal5, so the builder put a buffer every 100 um of
the trunk from the south-edge pad to the far arm. With 400 um spacing alone
the trunk still needed 4.4 ns, because long wires between its levels were
repaired with extra buffers. Clock nets are now routed on Metal4 and Metal5
only and estimated with those layers' resistance, and the trunk uses
``sg13g2_buf_16``.

The builder does not balance gated branches against the trunk by delay. A
balancing step was added after the tree: each node whose latest sink is
early gets ``sg13g2_buf_4`` stages at its input, from the top down, towards
the latest sink of the first round. Three rounds are run, and the SRAM taps
are left early on purpose.

3. Figures
==========

The figures below are from the placement estimate at the slow corner, flops
of the ``clk`` domain only.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
latest flop clock arrival                   4.65 ns         3.37 ns
flop arrivals, 0.1% to 99.9%                not recorded    3.06 to 3.37 ns
flop arrivals, first to last                about 2.9 ns    2.72 to 3.37 ns
balancing buffers                           0               391
==========================================  ==============  ==============

The final flow, with the wider spine of run m2-02, gives a latest arrival of
3.55 ns at the tree, above the specification's 3.5 ns, and the routed figures
are in run m2-04.
