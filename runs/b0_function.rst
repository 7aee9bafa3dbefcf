..
   ----------------------------------------------------------------------------
   b0_function.rst  B0 function on RTL and its testbench
   ----------------------------------------------------------------------------

==============================
B0 function on RTL
==============================

1 Design
========

B0 is A0's RTL with the two changes of the specification (section 9) written
in. ``make b0-rtl`` copies ``rtl/`` and ``tb/`` to ``build/b0/`` and applies
``eco/b0_rtl.patch`` and ``eco/b0_tb.patch`` with fuzz 0, after a dry run
that stops the target on any reject. A0's own files are not changed.

The RTL patch touches the three files below and adds no register.

======================== =====================================================
File                     Change
======================== =====================================================
``tbr_arbiter_bank.v``   Input ``fetch_priority``, and the term
                         ``| fetch_priority`` in ``grant_fetch``
``tbr_arbiter.v``        ``fetch_priority_q`` declared ahead of the banks and
                         connected to both, its comment updated
``tbr_dpcch.v``          ``dual_format`` loads
                         ``secondary_enable & head_secondary_active``
======================== =====================================================

Both changes give the functions that ``flow/b0_trial.tcl`` maps onto spare
cells. The trial drops ``comb_req_q`` while ``fetch_req_q`` and the priority
are high, so that the unchanged grant gives the slot to the fetch, and it puts
a MUX with a tie-low in front of the ``dual_format`` D pin.

The reference model needs no patch. It has no bank timing, and the B0 grant
changes only the cycle in which a read is taken. It changes neither the
words read nor their values, because a fetch job is queued only after every
write of its subframe has left stage 4 (specification, section 5.3). The B0
codeword was already in the model, and every case carries
``expect_fb_b0.hex``.

2 Testbench
===========

``eco/b0_tb.patch`` adds a grant monitor and one run, ``b0_edges``. The
monitor rebuilds each bank's fetch request from the ports, from the first
read of a fetch job on. A grant shows as ``sbN_rd_en`` in the next cycle, the
word enters the fetch buffer four cycles after its grant, and the buffer's
occupancy follows from those arrivals and from ``fetch_valid`` and
``fetch_ready``. Every rebuilt request must be answered by a read on its bank
in the next cycle and every fetch read must have had a request, which holds
the rebuild to the RTL. With ``+b0`` a combining read that answers a fetch
request at an occupancy below four is an error. At the end of the run each
bank must have granted a fetch request at three and at four entries and have
given one to combining at four.

``b0_edges`` runs two cases with ``fetch_ready`` high 70 % of the time and a
decoder delay of 150 to 200 cycles. ``workload`` carries the peak-size
retransmission of both carriers over the fetch of the previous TTI, and the
slow fetch holds the buffer near four entries. ``activation`` is a new case
of ``model/gen_cases.py`` for design review finding S2. Its deactivation and
activation orders, one of them from both carriers at once, each come in the
record after a block whose feedback is still due, and the run fails when an
order comes after that feedback. Its feedback words under the two rules are
listed below (``d`` dual, ``s`` single, ``x`` DTX).

====== ============== ========= ======= ===========
Record Order          Snapshot  A0      B0
====== ============== ========= ======= ===========
0                     active    d A/A   d A/A
1      deactivate     active    d A/N   d A/N
2                     off       d A/A   s A
3      activate (c1)  off       d N/x   s N
4                     active    d N/A   d N/A
5      both, c1 off   active    d x/x   d x/x
6                     off       d A/x   s A
7      other type     off       d x/A   s x
8      activate       off       d A/N   s A
9                     active    d A/A   d A/A
====== ============== ========= ======= ===========

3 Results
=========

Run a0-bench is ``signoff run signoff/erbach_tbr.toml --only
lock,design,bench`` on commit 375eb06. Run b0-bench is the same command on a
configuration in ``build/`` that includes the locked B0 limits and names
``design_b0.json``, on commit 343dd7d after ``make b0-rtl``, and it gave the
same result on commit 685c163. Both ran on 2 cores.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
         pass bench/runs: 12 runs (at most 12)
   PASS  bench        16 of 16 items passed, 36 s
         pass run/test=b0_edges,b0: BENCH PASS
   figures: bench_deseg_cycles=1319 bench_combine_cycles=25939
            bench_positions_per_cycle=5 bench_feedback_latency=6
            rtl_simulation_s=5.053

Every one of the twelve B0 runs passes. The B0 figures are those of A0, and
the table below compares them with the goals of the B0 limits.

============================== ======== ======== ===========================
Figure                         A0       B0       B0 goal
============================== ======== ======== ===========================
``bench_combine_cycles``       25,939   25,939   at most 32,400
``combine_rate_ratio``         1.0007   1.0007   at most 1.02
``bench_deseg_cycles``         1,319    1,319    at most 1,319
``bench_positions_per_cycle``  5        5        4 to 12
``bench_feedback_latency``     6        6        at most 8, in the testbench
============================== ======== ======== ===========================

Combining is paced by the demapper at P = 5, and its 0.625 reads per cycle
with a full-rate fetch leave the two banks below their 2.0, so the grant rule
does not move ``combine_cycles``. It moves the fetch. With the grant monitor
switched on in a local build of the ``workload`` run, the fetch of the
previous TTI took the times below.

================================== ============= =============
Figure (local build, workload)     A0 RTL        B0 RTL
================================== ============= =============
Fetch of 8,100 words, carrier 0    8,269 cycles  8,100 cycles
Fetch of 8,100 words, carrier 1    8,272 cycles  8,100 cycles
Combining reads over a fetch       170 and 171   0
request (bank 0, bank 1)
================================== ============= =============

The grant monitor of ``b0_edges`` counted the requests below by occupancy.
The same run on A0's RTL without ``+b0`` shows the contests that B0 gives to
the fetch.

============================== ===================================== =====================================
Bank, RTL                      Fetch granted at occupancy 0 to 8     Combining granted at occupancy 0 to 8
============================== ===================================== =====================================
0, B0                          14 66 2847 5778 4871 2166 444 27 0    0 0 0 0 129 73 12 0 0
1, B0                          14 64 2835 5792 4877 2112 482 41 0    0 0 0 0 120 68 7 2 0
0, A0                          14 174 2936 5666 4850 2110 437 26 0   0 3 68 149 123 71 12 0 0
1, A0                          14 186 2917 5672 4859 2060 473 36 0   0 1 59 156 115 64 7 2 0
============================== ===================================== =====================================

4 Checks seen to fail
=====================

Each check of the patch was run once on a bad input, in local builds from
``build/``. The table lists the input and the first error.

=================================== ===========================================================
Bad input                           First error
=================================== ===========================================================
A0 RTL, ``b0_edges`` with ``+b0``   B0 grant: bank 1 read for combining over a fetch request at
                                    occupancy 3
Fetch always first                  bank 0 saw 5708 fetch grants at three entries, 5015 at four
                                    and 0 combining grants at four
Priority below 5                    bank 0 saw 5710 fetch grants at three entries, 5025 at four
                                    and 0 combining grants at four
Priority below 3                    B0 grant: bank 1 read for combining over a fetch request at
                                    occupancy 3
Format from the current state, not  feedback record 0 of case activation: expected dtx 0 dual 1
the snapshot                        ack 1010101010, got dtx 0 dual 0 ack 1111111111
A0 RTL, ``feedback`` with ``+b0``   feedback record 11 of case feedback: expected dtx 0 dual 0,
                                    got dtx 0 dual 1
Decoder delay 0                     case activation: the order of record 1 came after the
                                    feedback of record 0
``activation`` with retransmissions grant monitor: 24 fetch jobs followed, the cases hold 21 fetch
on records 8 and 9                  blocks (a combining read of word 0 taken for a job start)
A changed context line in           Hunk #2 FAILED at 194, and ``make b0-rtl`` stops with
``tbr_dpcch.v``                     ``eco/b0_rtl.patch does not apply to rtl/``
=================================== ===========================================================

5 Murphi models
===============

``make model`` ran its twelve runs on 2 cores (``taskset -c 0,1``, rumur
2025.02.02) in 17 min 35 s, and every run passed. The B0 runs are listed
below.

========================== ============ =========
Run                        States       Time (s)
========================== ============ =========
messages-b0                1,723,924    42
pipeline-b0-carrier0       2,140,616    128
pipeline-b0-carrier1       2,140,616    125
pipeline-b0-drain          2,913,120    129
pipeline-b0-load-carrier0  826,522      46
pipeline-b0-load-fetch     370,876      22
========================== ============ =========

The messages model reaches exactly the states and rules of its A0 run
(1,723,924 states, 7,747,896 rules), so it does not show the B0 term taking
a grant. The pipeline model's B0 runs differ from A0's.

6 Sign-off configuration
========================

``design_b0.json`` is ``design.json`` with the RTL and testbench paths under
``build/b0/`` and ``+b0`` on every run, plus ``+test=b0_edges +b0``. The B0
configuration names it with ``design = "design_b0.json"`` and must be run
after ``make b0-rtl``, because ``design`` fails on missing files. The run of
section 3 used a configuration in ``build/`` that includes the locked B0
limits, the power file, both modes and both macros.

``lock`` failed in that run, because this checkout holds no
``signoff/erbach_tbr_b0.limits.toml`` and its
``signoff/erbach_tbr.limits.toml`` differs from the locked one. With
``goals`` added, five of the six goals passed and ``die_area_um2`` was not
measured, as no layout was judged.

Run b0-cm added coverage and mutants on the same configuration and commit
343dd7d, on 2 cores, and both passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 144 s
         lines 99.47 % (1501 of 1509), branches 97.759 % (698 of 714)
   PASS  mutants      2 of 2 items passed, 577 s
         all 90 % (27 of 30 caught, 2 others proved equivalent)
         control 95 % (19 of 20 caught)

No mutant of this draw fell on a line that the RTL patch changes. The
faults of section 4 cover those lines.

7 Open points
=============

- The grant monitor follows the RTL's sequencer timing (four cycles from
  grant to buffer, one read request at a time), which the specification
  does not give cycle by cycle.
- A contest lost by combining at three entries cannot be seen at the ports
  under B0, because the combining request is internal. The A0 run of the
  same stimulus (section 3) shows that such contests occur in ``b0_edges``.
- The monitor finds a job's start from word 0 after the record's last
  demapper beat. A case that reads word 0 for combining after that beat
  fails the job count, so the monitor runs in ``b0_edges`` alone.
- The ``activation`` case runs only in the B0 testbench. A0's bench has
  eleven runs and would need a run of its own for it.
- No B0 netlist exists, so gate simulation and the equivalence of the
  patched RTL with the spare-cell edit were not run.
