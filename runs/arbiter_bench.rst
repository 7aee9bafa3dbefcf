..
   ----------------------------------------------------------------------------
   arbiter_bench.rst  Arbiter unit testbench on clean and faulty RTL
   ----------------------------------------------------------------------------

==============================
Arbiter unit testbench runs
==============================

1 Run
=====

Run arbiter-bench-1 is ``make arbiter-bench`` on commit f47fdd1, with
Verilator 5.046 on two threads. The target builds ``tb/tbr_arbiter_tb.sv``
with the arbiter's files of ``rtl/``, runs its eleven cases, then builds ten
faulty copies of the arbiter in ``build/arbiter`` and runs every case on each
of them. The two fetch-job faults share one copy. The run took 187 s, of which
the eleven Verilator builds take about 16 s each and the 121 simulations
under a second together.

.. code-block:: text

   ARBITER BENCH PASS: 11 cases on clean RTL, 11 planted faults caught, 187 s

2 Clean RTL
===========

Every case passes on ``rtl/``. The figures below come from each case's
closing line. The word wait runs from the cycle in which a word is accepted
to its write at stage 4, and the fetch pause counts cycles without a fetch
word while a fetch job is queued, the first word of each job included.

======================= ======= ============ ============== ========== ===========
Case                    Cycles  Fetch words  Offers         Longest    Longest
                                             refused        word wait  fetch pause
======================= ======= ============ ============== ========== ===========
``pipeline-same-cycle`` 54      8            7              13         7
``pipeline-drop-write`` 35      4            0              7          7
``pipeline-early-job``  42      4            0              10         7
``pipeline-comb-first`` 1,005   664          338            12         7
``pipeline-credit``     56      32           0              0          7
``messages-hold``       49      4            0              17         7
``messages-early-job``  88      36           12             14         7
``messages-flush``      65      6            0              0          8
``messages-credit``     52      10           7              13         7
``messages-stuck``      46      8            0              13         7
``messages-add``        34      2            0              7          7
======================= ======= ============ ============== ========== ===========

The bounds of the testbench (40 cycles of word wait, 24 of fetch pause and 8
from the last write to ``startN_enable``) are its own and not figures of the
specification. They leave at least twice the longest value seen.

3 Planted faults
================

Each fault is a textual patch of one file of the copy, and the script stops
if the patched text does not occur exactly once. The table gives, for each
case, the first error that it printed on its own fault, and how many of the
other ten cases also failed on that copy.

======================= ======================= ============================================= =======
Case                    Patched file            First error on its own fault                  Others
======================= ======================= ============================================= =======
``pipeline-same-cycle`` ``tbr_arbiter_bank.v``  ownership, word a002 in stage 0 in cycle 9    3
                                                while a combine holds it from 10 to 14
``pipeline-drop-write`` ``tbr_arbiter_bank.v``  liveness, word 1001 not written within 40     7
                                                cycles
``pipeline-early-job``  ``tbr_arbiter_drain.v`` ``start1_enable`` high with 1 word not        8
                                                written
``pipeline-comb-first`` ``tbr_arbiter_bank.v``  starvation, no fetch word for 24 cycles       0
``pipeline-credit``     ``tbr_arbiter_fetch.v`` starvation, no fetch word for 24 cycles       2
``messages-hold``       ``tbr_arbiter_bank.v``  ownership, word c001 in stage 0 in cycle 13   5
                                                while a combine holds it from 9 to 13
``messages-early-job``  ``tbr_arbiter_drain.v`` ``start1_enable`` high with 3 words not       8
                                                written
``messages-flush``      ``tbr_arbiter_fetch.v`` ``fetch_valid`` while ``fetch_flush`` is high 0
``messages-credit``     ``tbr_arbiter.v``       data, word 9003 written with no combine of    3
                                                it pending
``messages-stuck``      ``tbr_arbiter_bank.v``  liveness, ``start0_enable`` low 8 cycles      7
                                                after the last write
``messages-add``        ``tbr_arbiter_bank.v``  data, word 2000 written with the stored       7
                                                value, expected the sum
======================= ======================= ============================================= =======

The fetch-job cases also print the order error that the models found, a fetch
read of W with one combine of W still queued:

.. code-block:: text

   ERROR cycle 13: carrier 1: start_enable high with 1 words of the subframe not written
   ERROR cycle 20: order: fetch read of bank 0 word b000 in cycle 16 with 1 combines of it queued or in flight

Only ``pipeline-comb-first`` catches the grant fault and only
``messages-flush`` the flush fault. The other faults are caught by three or
more cases.

4 First attempt
===============

The first version of the cases missed three faults, and the script failed:

.. code-block:: text

   MISS fault pipeline-comb-first (combining always wins the read grant): case pass
   MISS fault messages-credit (carrier 1 word_ready high with its queue full): case broken exit code 0, 4 verdict lines
   MISS fault messages-stuck (the stage 4 write register stays in the hold-back after its write): case pass
   ARBITER BENCH FAIL: 3 misses in 194 s

``pipeline-comb-first`` sent fresh words from carrier 1 alone. A carrier's
queue of two accepts a word only after a pop has reached its count, so the
combining request fell in every third cycle and the fetch took it, fault or
not. Carrier 0 now loads bank 0 as well, and the fetch waits 319 cycles with
the fault planted.

``messages-credit`` was caught, but the testbench printed its verdict once
for each error after the twelfth, and the script takes a run with more than
one verdict line as broken. The verdict is now printed once.

``messages-stuck`` first planted the fault by holding the stage 4 term of the
hold-back valid. ``sbB_wr_addr`` reloads in every cycle, so the address moved
on and no slot was kept. The RTL frees its pipeline stages every cycle and
has no slot table. The fault is now planted in the nearest slot that a write
returns, the drain count, and the testbench checks that ``startN_enable``
rises within 8 cycles of the subframe's last write.

5 Checks seen to fail
=====================

The checks that no planted fault reaches were each seen to fail once on a
copy with the patch below, run by hand with the script's functions and not
part of the make target.

=============================== ======================================== ============================
Patch                           Error                                    Cases failing
=============================== ======================================== ============================
``start_enable_q`` loaded from  ``start_enable`` still high in the       11
``pending_q``                   cycle after ``done_valid``
``flushing_q`` reset to 0       ``fetch_flush`` low in the first cycle   11
                                after reset
``flushing_q`` never falls      ``fetch_flush`` still high two cycles    11
                                after ``fetch_idle`` high
``flushing`` tied low           ``flushing`` differs from                11
                                ``fetch_flush``
``fetch_carrier`` inverted      fetch word with no fetch expected        11
``QUEUE_DEPTH`` 4               no word offered to a full queue          ``messages-credit`` only
=============================== ======================================== ============================

6 Not checked
=============

- The B0 grant rule is not in the RTL, so every case runs under the A0 grant.
- ``fetch_ready`` is high in every case, so the fetch buffer never fills and
  its credit is reached only through the planted credit fault.
- No case resets the arbiter in mid-traffic or sends both carriers' words to
  one bank word, where the order between carriers is free.
- ``messages-credit`` needs queues of two and fails with ``QUEUE_DEPTH`` 4.
- The unit testbench is not a run of the sign-off bench, so its cases count
  toward neither coverage nor mutants.
