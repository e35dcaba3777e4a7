.. ==========================================================================
.. m6-01.rst -- top-layer rule retried, stricter antenna deck on 1.1
.. ==========================================================================

===========================================================
Run m6-01: top-layer rule and stricter antenna deck on 1.1
===========================================================

This run judged release 1.1's layout of run m5-12 twice more: the routing
check alone with ``signoff`` 1.6d, to see whether the ``tool:`` row of the
top-layer rule still holds, and the stricter copy of the kit's antenna deck
from the sign-off notes, which release 1.1 had not run.

1. Build
========

The run read a copy of run m5-12's build folder (commit ``3e9185a``'s
stages), as the table below lists.

=============================  ==================================================================
Item                           Value
=============================  ==================================================================
routing check                  ``signoff run signoff/brambling_crc.toml --only routing -j 4
                               --out build/signoff/routing_try`` at commit ``5c5ff22``
antenna deck                   the kit's ``antenna.drc`` with the diode credit taken out, as the
                               sign-off notes give it, ``klayout -b`` on release 1.1's
                               ``final.gds``; 1 h 3 min, 4.8 GB
=============================  ==================================================================

2. Top-layer rule
=================

The routing check gave the same line as in runs m5-12 and m5-13:

.. code-block:: text

   fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, beam_data[0] on TopMetal2 at 105.000 495.000 um, ...
   SIGNOFF PARTIAL brambling_crc (not signed off): 0 passed; open: routing; ...

The rule still counts each signal port on its TopMetal2 bond pad, so the
rows of ``signoff/pending`` stay ``tool:`` rows, and ``check_signal_layers``
stands in for them.

3. Stricter antenna deck
========================

The deck marked two gates, both inputs of one flip-flop of release 1.0,
read by ``eco/antenna_strict.py`` with release 1.1's DEF:

.. code-block:: text

   note gate at (1397.51, 1465.42) um in u_core.u_pixel.u_lanes.u_accumulate.pixel_q\[23\]$_DFF_PN0_: ratio 200.0, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   note gate at (1397.78, 1463.82) um in u_core.u_pixel.u_lanes.u_accumulate.pixel_q\[23\]$_DFF_PN0_: ratio 200.0, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

The cumulative ratio up to Metal4 is 200.007 against the deck's 200, within
the 220 that the sign-off notes allow to stand. Every later layer repeats
the same gates. No other gate was marked. The marks are release 1.0's
wiring and are left as they are.
