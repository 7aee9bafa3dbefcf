..
   ----------------------------------------------------------------------------
   function_checks.rst  Testbench, coverage and mutant runs
   ----------------------------------------------------------------------------

=========================================
Testbench, coverage and mutant runs
=========================================

1 First run
===========

``signoff run signoff/erbach_tbr.toml --only
lock,design,bench,coverage,mutants`` on commit addd44e (P = 8) passed lock,
design, bench (eleven runs) and coverage, and failed mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 377 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 18 (all): rtl/tbr_arbiter_drain.v:60: 'outstanding_q == 5'd0'
               inverted in 'pending_q && outstanding_q == 5'd0', in the logic of
               arbiter.u_drain1.job_request

2 Cause and fix
===============

Survivor 18 queues a fetch job while words of the subframe are still being
written, and never queues one when the drain is already complete at the
subframe's end. In every case the last demapper beat closed the subframe
while its last words were in flight, so the mutant always saw outstanding
words and the fetch reached those words after their writes. The saturation
case now sends 200 and 300 values beyond the pattern on the two carriers.
The design drops them, and the last beat arrives after every write of the
subframe, so the mutant never starts the fetch and the run stops on its
watchdog. A first version put the surplus on carrier 0 only, which caught
the mutant in a local build (both drain trackers mutated) but not in the
sign-off draw, which mutates ``u_drain1`` alone.

The AXI master of the testbench now drives noise on the address and data
buses once a handshake is done. This catches control survivor 99 (the read
address captured outside its handshake) in the ``reset_axi`` run, seen in a
local build with the mutant written in.

3 Result
========

On commit 58986eb (P = 5):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 312 s
   figures: bench_deseg_cycles=1319 bench_deseg_crc_beat=1320
            bench_combine_cycles=25939 bench_positions_per_cycle=5
            bench_feedback_latency=6

Four survivors of the 30 remain, and two of the 20 control mutants:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Survivor
     - Mutant
     - Why no test catches it yet
   * - 5
     - ``tbr_derm_assembly``: bit 1 of ``step_positions`` inverted in the
       slot write
     - The extra lanes carry zero sums, so they write zeros into slots that
       a later step fills or that must be zero
   * - 27
     - ``tbr_derm_walker``: ``need_q`` of stream 2 not reset
     - The register is loaded at every job start before it is read
   * - 29
     - ``tbr_axil``: bit 15 of the DISCARD1 saturation test stuck at 1
     - Shows only after 32,768 discarded blocks
   * - 30
     - ``tbr_param``: SRAM enable stuck at 1
     - Adds reads of the parameter SRAM while idle, whose data nothing uses
   * - 104 (control)
     - ``tbr_mac_if``: one bit of the completion-order write enable stuck
     - Not analysed yet

The run above predates the AXI noise, so survivor 99 is still listed in
its report. The CI run of ``.ci/run`` on a clean clone of commit 14bdadb
gives the same bench figures and the same survivors less 99:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 295 s

4 Word requests that meet full bank queues
==========================================

4.1 The skid register before the case
-------------------------------------

``tbr_derm_assembly`` loads its skid register when a step closes a word
while the word request register holds a word that the bank queue of that
word cannot take (``to_skid``, line 173). Until then the one-line fault
``else if (load_word)`` to ``else if (!(load_word))`` at line 175 changes
nothing, since ``skid_full`` stays 0 either way.

The tests of commit fd21d5c never load it. These runs were made on
fd21d5c's tree, outside the committed checks:

- ``signoff run signoff/erbach_tbr.toml --only coverage`` (run cov-base)
  passed and listed lines 165 (``to_word`` with the skid full), 173
  (``to_skid``) and 189 (the skid register's load) of
  ``tbr_derm_assembly.v`` among its 16 points not reached.
- A copy of ``rtl/`` with a ``$display`` on ``to_skid`` counted no load in
  the eleven runs of the released bench and in the parity-order run. The
  busiest run, ``workload``, has 16,203 words closed per carrier, and its
  request register waits at most two cycles on a full queue, while a
  carrier's words close at most three in a row and then at least seven
  cycles apart.
- The released bench built on a copy of ``rtl/`` with the fault planted
  passed all eleven runs.

4.2 What loads it
-----------------

Random cases of new data on both carriers, run on scratch variants of the
parity-order bench, loaded the skid register about once in several
thousand closed words. The four loads that were examined had the same
form: both carriers send a systematic word to one bank in the same cycle,
the carrier that loses the turn also waits for the fetch's grant in the
next cycle (specification section 5.1), and meanwhile its parity 1 word
fills its bank queue of two, its parity 2 word waits in the request
register and its next systematic word closes.

``tests/queue_full.py`` builds this on purpose. Both carriers receive
64QAM subframes with three systematic rows and no rate matching, of 488
columns (ceil(n_par / 16) is 46, so both parity words of a column range
share a bank). With ``+even_beats`` both demappers send P values a cycle,
and with ``+pace=writes`` each record follows as soon as the previous
record's bank writes are seen, so both ``tbr_derm`` units start it in the
same cycle while the previous record's fetch streams. The loser of a turn
is the carrier granted last at that bank, and in step the carriers keep
that order. Record 0 therefore has 552 columns on carrier 0 and record 2
has 552 columns on carrier 1: each ends with grants of one carrier alone,
and the records after it load that carrier's skid register.

A copy of ``rtl/`` with a ``$display`` on ``to_skid`` counted 10 loads in
this case: carrier 0 three in record 1 and four in record 2, carrier 1
three in record 3. With all four records of 488 columns, an earlier
version of the case loaded carrier 1's register alone, 12 times. Two more
copies of ``rtl/`` planted the fault in one carrier's instance only
(``CARRIER == 0`` or ``CARRIER == 1`` in the condition). The case failed
on each, with 8 errors, first at cycle 1964 (carrier 0, systematic word 4
of record 1 written twice) and at cycle 3555 (carrier 1, systematic word
4 of record 3).

4.3 Result
----------

On the tree of commit 0ad5dbd, ``make queue-full-bench queue-full-fault``:

.. code-block:: text

   NOTE clock period 8.695 ns, case tests/cases/queue_full, even beats, paced by bank writes
   NOTE systematic words 760 written, 0 wrong
   NOTE parity 1   words 380 written, 0 wrong
   NOTE parity 2   words 380 written, 0 wrong
   NOTE 1520 fetch words checked
   BENCH PASS
   (fault planted in tbr_derm_assembly.v, both instances)
   BENCH FAIL 16 errors, first at cycle 1964: carrier 0 process 1 offset 4 (systematic word 4, record 1) written twice

``signoff run ... --only lock,design,bench,coverage,mutants`` on the same
tree, with the case as the second run of the extra bench (runs qf2-a0 on
``signoff/erbach_tbr.toml`` and qf2-b0 on ``signoff/erbach_tbr_b0.toml``):

.. code-block:: text

   qf2-a0  PASS  bench     15 of 15 items passed, 35 s
           PASS  coverage   3 of 3 items passed, 38 s
           PASS  mutants    2 of 2 items passed, 223 s
   qf2-b0  PASS  bench     16 of 16 items passed, 40 s
           PASS  coverage   3 of 3 items passed, 40 s
           PASS  mutants    2 of 2 items passed, 240 s

Both coverage reports list 13 points not reached, none of them in
``tbr_derm_assembly``. The mutant draws are unchanged: 27 of 30 and 19 of
20 caught in each revision, with the survivors of the README's open items
(``tbr_derm_assembly`` line 79, ``tbr_derm_walker`` line 145, ``tbr_axil``
line 74 and ``tbr_mac_if`` line 81). The drawn mutants do not include the
fault above, which ``queue-full-fault`` plants.

4.4 What stays open
-------------------

- The case reaches the skid register through exact cycle timing. A change
  of the walker, the grant or the fetch can take the loads away; the
  planted-fault run then passes the bench, and CI fails on it. CI plants
  the fault in both instances at once; the runs with one instance only
  (section 4.2) were made once, outside CI.
- No run stalls the walker: the two ``!stall`` branches of
  ``tbr_derm_walker`` (lines 223 and 332) stay in the coverage report. A
  stall needs a step that completes a word while the skid register is
  full, which the case does not reach.
- The sign-off checks count the case for coverage and mutants but not at a
  release, where the design's own bench alone binds.
