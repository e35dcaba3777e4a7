.. ==========================================================================
.. m1-05.rst -- mutation runs of the testbench
.. ==========================================================================

=====================================================
Run m1-05: mutants against the testbench
=====================================================

``signoff run signoff/brambling.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and runs every bench run against
each. The first run took 448 s at 12 cores and the second 393 s.

1. Results
==========

The figures of the two runs are given below.

==============================  ==============  ==============
Draw                            first run       second run
==============================  ==============  ==============
all modules (at least 85%)      23 of 30        29 of 30
control logic (at least 70%)    15 of 20        17 of 20
==============================  ==============  ==============

The first run's survivors were answered with tests of specified behaviour:
luminance saturation in every lane (all-255 frame), gains tuned to the steps
of the final shift of the duty product, an exact check of ``BUSY_PLAYBACK``
and the event-memory ``ACCESS`` counters over one period, burst reads timed
against ``TIME``, ``SYNC_RESTARTS`` run past bit 14, a walk past word 3,071
and a frame run in test mode (``+test=test_mode``).

2. Survivors
============

Four mutants still survive. They are listed with the reasoning behind each;
none was proved equivalent by a tool.

=====  ====================================================  ==================================================
No.    Mutant                                                Reasoning
=====  ====================================================  ==================================================
2      ``gain_fetch`` ``stored`` never reset                 read only while a walk is busy, and loaded at
                                                             the walk's start before any result exists
91     ``lanes_issue`` ``walk_start`` condition stuck at 0   in a walk-start cycle the issue stage is not
                                                             running, so the later branches hold it anyway
100    ``lanes_issue`` ``group_close`` never reset           shows only when ``clk`` stops for a whole
                                                             ``rst_n`` pulse in test mode, at a cycle with
                                                             ``group_close`` set; no run stops ``clk``
101    ``sram_512x64`` ``~hold`` stuck at 1                  differs only in scan shift, which the RTL bench
                                                             cannot drive without the chains
=====  ====================================================  ==================================================

Mutant 100 is a weakness of the bench: a run that stops ``clk`` during a
test-mode reset would catch it. Mutant 101 is to be covered by the scan shift
simulation of the netlist.
