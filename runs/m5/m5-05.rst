.. ==========================================================================
.. m5-05.rst -- release 1.0 sign-off at the release 1.1 commits
.. ==========================================================================

================================================================
Run m5-05: ``make signoff`` of release 1.0 beside release 1.1
================================================================

Release 1.1 moved the settings that both sign-off configurations share into
``signoff/brambling_common.toml``, which ``signoff/brambling.toml`` now
includes, and added ``eco/`` and its make rules. This run checks that
``make signoff`` still builds and judges release 1.0 as before.

1. Build
========

``make signoff`` ran at commit 312c7e8 in the development build, whose
release 1.0 stages come from an earlier clean build of release 1.0. The
release 1.0 stages that ``make signoff-crc`` rebuilt from a clean clone in
run m5-04 give a ``final.def`` and a ``final.v`` byte for byte equal to this
build's (``cmp``), so the run judges the database that a clean checkout
builds. Only the sign-off stage and the own checks ran here; the flow stages
were up to date. The run took 1 h 44 min, with a largest resident set of
18.4 GB.

2. Verdict
==========

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail top_layer: 53 nets above Metal5: beam_clk on TopMetal2 at 105.000 1079.000 um, ... and 48 more [open: tool: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN brambling (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

This is the verdict of release 1.0's ``make signoff`` from a clean checkout
(29 passed, routing open on its ``tool:`` row alone), and its figures are
those of run m3-04: setup +0.13193 ns, hold +0.062599 ns, 489.21 mW and
``wire_length_um=4.8511e+06`` as printed, and the 18 recorded figures
within their bounds. The
top-layer item was tried again with ``signoff`` 1.6d and still counts the 53
signal ports on their TopMetal2 bond pads.

3. Own checks
=============

Every own check of ``make signoff`` passed: ``scan_flush``, both
``reset_x`` runs, ``gate_sims_selftest``, ``check_clock_tree`` (3.453 ns,
skew 0.445 ns), ``check_clock_ir`` (14.36 mV at ``clkbuf_2_3_0_pad_clk_in``),
``check_tm2_spacing`` (5.00 um), ``check_utilization`` (51.85%, limit 52%),
``check_signal_layers``, ``check_pad_straps``, ``layout-checks-selftest``,
the pinout (73 pads) and ``pinout-bad``, with the IR maps and the virus
activity written. The target ended with exit status 0.
