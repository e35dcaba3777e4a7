.. ==========================================================================
.. m6-03.rst -- bench, mutants and a wrapping RTL for release 1.2
.. ==========================================================================

======================================================
Run m6-03: bench and mutants of release 1.2's sources
======================================================

This run checked the patched copy of release 1.2 (release 1.1's patches,
then ``eco/counters_rtl.patch``, ``eco/counters_model.patch`` and
``eco/counters_bench.patch``; the patch files of commit ``3780925``) with
the sign-off command's function checks, and ran the same bench once on
release 1.1's RTL, whose counters wrap.

1. Runs
=======

The runs are listed in the table below, each with ``signoff`` 1.6d.

=============================  ==================================================================
Run                            Command and result
=============================  ==================================================================
before the change              ``make counters-function`` with release 1.1's bench: bench pass,
                               14 items, 259.8 s, ``rtl_simulation_s`` 36.9
function                       ``make counters-function``: bench pass, 15 items, 353.9 s,
                               ``rtl_simulation_s`` 49.5; the run ``test=counters`` took
                               10.9 s for 41.8 ms simulated
mutants                        ``make counters-mutants`` (-j 8, 635 s): 29 of 30 caught over
                               all modules (one more proved equivalent), 18 of 20 in control
                               logic
wrapping RTL                   the same bench with ``regs.sv`` of release 1.1 in the copy:
                               ``SIGNOFF FAIL``, the run ``test=counters`` failing with 11
                               errors and every other run passing
=============================  ==================================================================

2. Bench time
=============

The new run adds 12.6 s to the runs' simulation, to 49.5 s, over the
sign-off command's aim of 40 s for all runs together (Brambling design
review, row E21). Most of it is the 171 error walks that bring
``LIST_ERRORS`` to the top, one a frame. The walks already run with ``clk``
at 40 ns. The gate-level runs were not made here.

3. Mutants
==========

The three survivors are those of release 1.1's draws: the reset of
``u_gain.u_fetch.stored``, ``walk_start`` stuck at 0 in
``lanes_issue.sv`` line 196, and the hold term of an SRAM enable in
``sram_512x64.sv``. The default draw placed no mutant in the new enable
logic of ``regs.sv``. The run on the wrapping RTL stands in for one there,
and its errors are the lines below:

.. code-block:: text

   ERROR 8942906.3 ns: SYNC_RESTARTS four restarts past the top (65539 restarts): read 0x3, expected 0xffff
   ERROR 40761321.3 ns: LIST_ERRORS after CORE_RESET (65539 errors): read 0x7, expected 0xffff
   ERROR 41354526.3 ns: SYNC_RESTARTS after test mode: read 0x3ec, expected 0x3e7
   BENCH FAIL 11 errors

Coverage of the patched copy (``make counters-coverage``) passed: 3 of 3
items, 956 of 956 lines and 341 of 341 branches.
