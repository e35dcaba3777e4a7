.. ==========================================================================
.. m4-02.rst -- test-mode bench steps against the mutation survivors
.. ==========================================================================

=========================================================
Run m4-02: test-mode bench steps and mutation survivors
=========================================================

Four mutants survived the bench in runs m1-05 to m4-01. The ``test_mode``
run of the bench gained two steps (commit 13ca73c), and the function checks
were run again on the build of run m3-04 with ``signoff run
signoff/brambling.toml --only lock,design,bench,coverage,mutants,gatesim
--record -j 12`` from a clean clone of that commit. The design and the
layout are unchanged.

1. Survivors and new steps
==========================

The survivors of run m4-01 and what the run does about each are listed in
the table below.

=====  =============================================  ====================================================
No.    Mutant                                         Step or reasoning
=====  =============================================  ====================================================
100    ``lanes_issue`` ``group_close`` never reset    four resets with ``clk`` held low through the
                                                      ``rst_n`` pulse in test mode, 700 to 703 cycles into
                                                      a walk; the next frame must be ready in time and play
                                                      as the model gives it
101    ``sram_512x64`` ``~hold`` stuck at 1 in        a scan shift of 1,200 cycles, then ``rst_n`` and a
       ``u_fb1``                                      read-back of list and gain words; this checks the
                                                      hold of those SRAMs but cannot reach ``u_fb1``
2      ``gain_fetch`` ``stored`` never reset          none: reasoning below
91     ``lanes_issue`` ``walk_start`` condition       none: reasoning below
       stuck at 0
=====  =============================================  ====================================================

In test mode the unit resets follow ``rst_n`` directly, so with ``clk``
held the pipeline sees no clock edge in reset, and a register without reset
keeps its value. The ``basic_half`` walk closes a group every four cycles,
so one of the four offsets falls on a close. Offset 703 caught mutant 100
in the mutation check:

.. code-block:: text

   ERROR 7706276.3 ns: walk 8 (after held-clock reset 3): not ready 4673 cycles after its last pixel (READY_TIME 0x8)
   BENCH FAIL 1 errors

Mutant 101 changes the frame buffer only during shift, and a shift is
followed by ``rst_n``. After a reset no frame plays and the ready flags are
clear, a walk starts only when a whole frame of 1,024 words has been written
into the half that it reads, and a lane with no read takes pixel 0. Nothing
after a reset therefore depends on what the frame buffer held before it.

Mutant 2 is read only through the queue head and its claim. After any
reset the lanes queue stays empty and ``walk_busy`` low until a walk
starts, and that cycle blocks gain reads and clears ``stored``. Mutant 91
acts only in a walk-start cycle, where ``running`` is always 0: it is set
only by a walk start and clears at the last group close, before
``walk_end``. With ``running`` at 0 nothing is issued or popped, and the
mutant acts as the design does. Both need an invariant over the walk
(``running`` only while ``walk_busy``, an empty queue before a walk) that
the command's proof did not reach in its time.

The first version of the scan-shift step left test mode right after the
``rst_n`` pulse and failed with a link framing error at ``TIME`` 3: the
reset synchronizers had not filled, so the core was reset for one more
cycle. The step waits eight cycles, and Brambling test notes, section 6,
gives the minimum of two rising ``clk`` edges.

2. Results
==========

The figures of the checks before and after the change are given in the
table below.

=====================  ==========================  ==========================
Check                  Run m4-01                   This run
=====================  ==========================  ==========================
bench                  14 of 14 items              14 of 14 items
coverage               3 of 3 items                3 of 3 items
mutants, all modules   29 of 30 (one equivalent)   29 of 30 (one equivalent)
mutants, control       17 of 20                    18 of 20
gatesim                18 of 18 runs               18 of 18 runs
=====================  ==========================  ==========================

The run ended ``SIGNOFF PARTIAL brambling (not signed off): 6 passed``,
with the other checks not run, as ``--only`` leaves them. It took 16
minutes: bench 255 s, coverage 267 s, mutants 927 s and gatesim 977 s,
side by side. The three survivors are 2, 91 and 101. The ``--record``
option left ``runs/signoff.csv`` unchanged, since the bench's recorded
figures (frame latency and the virus window of the ``workload`` run) did
not move.

The checks of the layout were not run again: the change is in the bench
alone, and the netlists that gatesim read are those of run m3-04.
