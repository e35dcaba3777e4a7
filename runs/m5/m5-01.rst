.. ==========================================================================
.. m5-01.rst -- function checks of the release 1.1 patched copy
.. ==========================================================================

==================================================
Run m5-01: function checks of the patched copy
==================================================

Release 1.1 adds ``FRAME_CRC`` (Brambling interface, sections 2.3 and 10.5)
as patches to a copy of the frozen RTL, model and bench (``eco/``). The
function checks of sign-off were run on that copy: ``signoff run
signoff/brambling_crc.toml --only lock,design,bench`` (``make eco-function``,
commit b44a4d6 with the bench patch of commit 07ee29f), and ``--only
coverage`` and ``--only mutants`` of the same sources through the
configuration of release 1.0 in a scratch copy with the patches applied. The
layout is not part of this run.

1. Results
==========

The results are given in the table below, beside those of release 1.0 in
run m4-02.

===========================  =============================  =============================
Check                        Release 1.0 (m4-02)            Release 1.1 patched copy
===========================  =============================  =============================
design                       14 of 14                       14 of 14
bench                        14 of 14                       14 of 14 (317 s at 4 jobs)
coverage, lines              100%                           956 of 956
coverage, branches           100%                           341 of 341
mutants, all modules         29 of 30 (one equivalent)      29 of 30 (one equivalent)
mutants, control logic       18 of 20                       18 of 20
frame latency (workload)     1,672 cycles                   1,672 cycles
virus window (workload)      15,775,621 to 15,792,901 ns    15,775,621 to 15,792,901 ns
===========================  =============================  =============================

The bench of release 1.1 first failed its ``spi`` run on the RTL patch,
because release 1.0's bench reads 0x0C as an undefined register:

.. code-block:: text

   ERROR 7089716.3 ns: undefined register word 0xc: read 0xd27d14a8, expected 0x0

The bench patch moves the undefined range to 0x0D to 0x0F and checks
``FRAME_CRC`` instead (Brambling test notes, section 8). The survivors of the
default draw are the three of run m4-02 (mutants 2, 91 and 101), whose
reasoning that record gives.

2. Mutants in the new logic
===========================

The default draw and the draws of seeds 1 and 2 hold no mutant of the new
logic. Four further draws from a scratch configuration that keeps the
modules without new logic out of the draw gave nine mutants of it: seven
were caught (``crc_value`` never reset, the ``FRAME_CRC`` address constant,
the hold register's load condition stuck at 0, bits of ``LAST_PIXEL`` and of
the CRC update) and two were proved equivalent (an inverter of the CRC update
stuck, and ``accept`` stuck at 1 as the enable of ``crc_sum``, since the sum
restarts at every pixel 0). No draw hit the load enable of ``FRAME_CRC``; the
read in the completion cycle of the ``conflicts`` run is aimed at it.

3. Weaknesses found
===================

The draw of seed 1 catches 25 of 30 mutants over all modules, under the bar
of 26. Its survivors are in release 1.0's register file (``cap``, ``ctrl``
and ``activity_strobe`` never reset), whose reset values no bench run reads
before the first write or the first event overwrites them. The default draw
is the one that sign-off runs, and it passes. The weakness is left to a later
bench change, with the draw that shows it named here.

A read in the first ``clk`` cycle after a reset cannot be made over SPI: the
command and address bits and the request synchronizer come first. The bench
requests the read at ``TIME`` 233 after ``rst_n`` and 245 cycles after the
write that clears a ``CTRL`` reset bit, as early as SPI allows.

4. CTRL resets at the count
===========================

The ``conflicts`` run gained a sweep: a ``CTRL`` write that sets
``RX_RESET``, and then one that sets ``CORE_RESET``, is aimed at each
``clk`` cycle from 6 cycles before to 10 cycles after the cycle in which
``FRAMES`` counts a frame (7 cycles after its last pixel), and each is
checked as both or neither: ``FRAMES`` unchanged with the previous CRC, or
``FRAMES`` one higher with the model's CRC of that frame. A frame may be lost
only for writes earlier than every write that counts it, and never for a
write in or after the counting cycle, and the next full frame after a
``beam_sync`` must be counted with its own CRC. Both resets count the frame
from 2 cycles before the count and lose it from 3 cycles before:

.. code-block:: text

   NOTE  14133726.3 ns: RX_RESET aimed from -6 to 10 cycles around the count finds the frame counted from -2 cycles
   NOTE  18141526.3 ns: CORE_RESET aimed from -6 to 10 cycles around the count finds the frame counted from -2 cycles
   BENCH conflicts: 1102562 link words checked, 653 windows with a frame playing, 0 splits, 18.225 ms simulated

A first version of the sweep failed in the driver-link check after a lost
frame:

.. code-block:: text

   ERROR 13635551.3 ns: drv_data mismatch at TIME 643610, slot 96 word 25: read 0xf0000007, expected 0xf0000003; emitter 802 (walk 21 after RX_RESET aimed at the count: sum 306 duty 7 rise slot 89 fall slot 96) is on;

The bench's model took the lost frame as a walk and wrote its event frame
over the ready frame of walk 23, so it kept walk 21 playing where the design
switched to walk 23 after 32 windows, as Brambling interface, section 6.2
requires. The bench now marks a lost frame, and its model writes no event
frame for it (design review row E9). The same sweep shows the half-select
case of row E6 at walk 20, with no effect on the frames that follow. The 9
runs took 45 s together on the loaded machine, against the 40 s that
sign-off asks of all runs together (its note: over 40 s makes gatesim and
mutants slow).
