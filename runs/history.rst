..
   ----------------------------------------------------------------------------
   history.rst  Releases of Erbach-TBR and their runs
   ----------------------------------------------------------------------------

=====================================
Release history
=====================================

1 Release 1.0
=============

Run route-a7 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit a30445f with an empty build folder
(``runs/sixth_route.rst``). Its stages took the RTL to A0's final database
in 1 h 44 min, and A0's and B0's sign-off had ended 2 h 29 min after the
start, with exit status 0:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 28 passed; not applicable: lock, frozen,
       rebuilt, levels, faults, record
   SIGNOFF PASS erbach_tbr_b0: 29 passed; not applicable: lock, rebuilt,
       levels, faults, record

The ``clk`` skew target of 0.40 ns at slow is missed (0.700 ns in
route-a7) after three recorded attempts. It is the one row of
``signoff/pending``, which is the project's own list and not a sign-off
check. Release 1.0's target table is in the README of commit a30445f, and
its floorplan picture (route-a7) is in the history at that commit.

Release 1.0 stays buildable: ``git checkout a30445f`` and ``make signoff``
rebuild its A0 and its B0 with the B0 scripts of that commit. A chip that
takes A0 from release 1.0 must take B0 from release 1.0 as well.

2 Release 1.1
=============

2.1 Scope
---------

Release 1.1 recovers the clock tree's power without a change of function
(RTL, testbench, cases, models and ``eco/`` are release 1.0's), aims again
at the ``clk`` skew, bounds the data slew and makes the B0 trial time the
edit as sign-off does. It changes the clock tree and the repair of A0, and
so its base layers. It is therefore a new hand-off of both revisions, and
its B0 is metal-only against release 1.1's A0 only.

2.2 Release run rel11d
----------------------

Run rel11d (``runs/release_1_1.rst`` section 5) is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 7cf05c3 beside the
lock, with ``build/`` linked to an empty folder, in one start. It ran from
19:03 UTC on 2026-12-23 to exit status 0 after 2 h 44 min, and both levels
passed sign-off:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record
   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels,
       faults, record

Release 1.1 is commit 7cf05c3 in run rel11d. The B0 edit paths read
+0.936 ns at slow in the B0 trial and +0.9365 ns in B0's sign-off.

The table below compares release 1.1 with release 1.0. The figures are
from rel11d's A0 sign-off unless named, the clock-tree cells' power is
from ``make flow-clock-report``, and the bus tree is that of
``s_axi_aclk``. B0's sign-off read setup +0.217 ns, hold +0.083 ns and
the same power to within 0.01 mW.

====================================  =======================  ===============================================
Figure                                Release 1.0 (route-a7)   Release 1.1 (rel11d)
====================================  =======================  ===============================================
Design power on the workload          92.73 mW                 69.34 mW (sequential 35.44, combinational
                                                               10.09, macros 0.11)
Clock-tree cells' power               47.63 mW (51 %)          23.70 mW (34.2 %), 3,641 buffers 22.42 mW,
                                                               507 clock gates 1.28 mW
Tree cells and area                   3,815 buffers, 978       3,641 buffers, no dummy loads, 507 gates
                                      dummy loads, 110 gates,  (gate copies), 80,986 um2
                                      181,500 um2
``clk`` skew at slow                  0.700 ns                 1.032 ns (target 0.40 ns, missed; fast
                                                               0.53 ns on the flow's final report)
Mean ``clk`` / bus at slow            2.708 / 2.683 ns         2.601 / 2.585 ns (typical 1.670 / 1.604,
                                                               fast 1.136 / 1.058)
Port skew ``clk`` / ``s_axi_aclk``    0.276 / 0.417 ns         0.494 / 0.322 ns at slow (limits 0.50 / 0.52)
Setup at slow / hold at fast          +0.191 / +0.081 ns       +0.217 / +0.083 ns, output hold +0.107 ns
                                                               at fast
Clock slew at typical                 93 ps                    94.6 ps
Static IR drop                        0.148 %                  0.113 % VDD, 0.108 % VSS
Worst data slew (flow, slow)          1.75 ns (rel1-check)     1.004 ns (``blkbuf0.read_data[26]``), one
                                                               net over the 1.0 ns target
Cells, area, utilization              49,634 logic cells,      49,634 logic cells, 72,345 placed,
                                      51.74 % (route-a6)       1,405,516 um2, 50.69 %
Base layers A0 against B0             identical on 51          identical on 51 (56 layers compared)
====================================  =======================  ===============================================

The ``clk`` port skew of 0.494 ns passes its 0.50 ns limit by 6 ps. The
port-register step of the final stage (``flow/port_clock.tcl``, commit
7cf05c3) exists because rel11's seventh start failed sign-off's port skew
at 0.556 ns on ``spare_0_flop``, the head of scan chain 0, clocked from a
late trunk branch. In rel11d it sized the same two trunk buffers up to
``buf_16`` as in rel11c and moved that register from 0.556 ns to
0.390 ns from the mean on the unchanged wires, and the reroute of the two
nets left it at 0.494 ns. The ``clk`` skew is worse than release 1.0's,
and the data-path recovery takes back nothing (it keeps the ECO's
database when it gains under 0.5 mW).

2.3 Run rel11c
--------------

Run rel11c (``runs/release_1_1.rst`` sections 3.7 and 3.8), the earlier
release run of 7cf05c3, was one start of commit 12d6149 from an empty
folder up to the recovery and a second start on 7cf05c3 from the final
stage. It also passed both sign-offs (setup +0.181 ns, hold +0.086 ns,
port skew 0.453 ns, ``clk`` skew 1.096 ns, 69.38 mW, clock tree
23.72 mW) and was named the release until rel11d had run in one start.

2.4 Run rel11
-------------

Release run rel11 (``runs/release_1_1.rst``) was started from an empty
build folder at 02:28 UTC and restarted six times as fixes landed (stage
keys kept every earlier stage). It reached sign-off in its seventh start
(commit 12d6149) and failed it on one check:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr (not signed off): 28 passed; failed: clocks;
       not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL erbach_tbr_b0 (not signed off): 29 passed; failed: clocks;
       not applicable: rebuilt, levels, faults, record
   fail port_skew/func/slow_1p08V_125C/clk: 0.55634 ns (at most 0.5),
       spare_0_flop/CLK at 3.158, mean 2.602

``lock`` passed on both levels. ``spare_0_flop``, the head of scan chain
0, hangs on a far-sink buffer of the late trunk branch in the south-west
corner. The seventh start's sign-off figures, none of them signed off,
are listed below against release 1.0.

====================================  =======================  ===============================================
Figure                                Release 1.0 (route-a7)   Rel11, seventh start
====================================  =======================  ===============================================
Design power on the workload          92.73 mW                 69.33 mW
Clock-tree cells' power               47.63 mW (51 %)          23.69 mW (34.2 %), 3,641 buffers 22.41 mW,
                                                               507 gates 1.28 mW
Tree cells and area                   3,815 buffers, 978       3,641 buffers, no dummy loads, 507 gates
                                      dummy loads, 110 gates,  (gate copies), 80,942 um2
                                      181,500 um2
``clk`` skew at slow                  0.700 ns                 1.032 ns (target 0.40 ns, missed)
Mean ``clk`` / bus at slow            2.708 / 2.683 ns         2.602 / 2.585 ns (fast 1.136 / 1.058 ns)
Setup at slow / hold at fast          +0.191 / +0.081 ns       +0.207 / +0.100 ns (B0 the same)
Clock slew at typical                 93 ps                    94.6 ps
IR drop                               0.148 %                  0.123 %
Worst data slew (flow, slow)          1.75 ns (rel1-check)     1.004 ns, one net over the 1.0 ns target
Base layers A0 against B0             identical on 51          identical on 51
B0 trial                              5 spares                 5 spares from 3 groups, routed clean, edit
                                                               paths +0.936 ns at slow on the trial's
                                                               extraction, +0.9365 ns in B0's sign-off
====================================  =======================  ===============================================

Commit 7cf05c3 adds a step to the final stage (``flow/port_clock.tcl``).
A port register more than 0.40 ns from the mean ``clk`` arrival on the
routed extraction gets the buffers of its clock path sized up to
``buf_16``, nearest first, and the changed nets are routed again. On the
seventh start's database it sized two trunk buffers and moved
``spare_0_flop`` to 0.390 ns from the mean on the unchanged wires. A clean
run of commit 12d6149 from an empty build folder (rel11c) repeated rel11
to the picosecond through global route and differed after detailed route
(final setup +0.170 against +0.207 ns, skew 1.096 against 1.032 ns). Its
second start, on commit 7cf05c3, ran the final stage with the new step
and passed both sign-offs (section 2.3).

The data-path recovery stage takes back nothing. In the fifth start it
resized 245 cells for 0.041 mW and left a data net at 1.292 ns and one
antenna violation, so it now keeps the ECO's database unless it gains at
least 0.5 mW without either.

2.5 Open after release 1.1
--------------------------

These items were open when release 1.1 was handed off:

- The ``clk`` skew. Its late registers sit under two branches of the
  ``buf_8`` trunk 0.5 to 0.7 ns after others, and its early ones sit
  behind short gated branches (``runs/release_1_1.rst`` sections 3.2 and
  5.4). Release 1.1 made one attempt, the fourth in all. Trials t14 and
  t14b on estimates moved trunk nodes of the west side and read the skew
  worse (``runs/tree_trials.rst`` section 6).
- The port-register step's routed result, 0.10 ns worse than its estimate
  and 6 ps inside the port-skew limit.
- Trunk clock slew of up to 0.37 ns at slow on placement estimates, over
  the block's own 0.16 ns rule (specification section 3.7).
- The ECO does not report or fail on detailed-route violations.

The clock-power breakdown by tree level is in section 5.3 of the release
1.1 record, and the record's own list of what was not done is in its
sections 4 and 5.5.

3 Detailed route between runs of one commit
===========================================

Detailed route does not repeat exactly between runs of one commit, even
with the router pinned at 8 threads. Two runs of the release 1.0 flow,
route-a7 (commit a30445f) and rel1-check (commit 4d48a23, which adds only
records), both ``make signoff`` from an empty build folder, agreed through
global route to the picosecond and then differed as the table below
shows. Each routed figure of the README therefore carries a spread of
this size.

===================================  ==================  ==================
Figure                               route-a7            rel1-check
===================================  ==================  ==================
ECO input setup at slow              +0.137 ns           -0.045 ns
ECO passes                           4 (3,006 s)         3 (1,850 s)
A0 setup / hold at sign-off          +0.191 / +0.081 ns  +0.227 / +0.067 ns
Output hold at fast                  +0.114 ns           +0.102 ns
``clk`` skew at slow                 0.700 ns            0.726 ns
B0 setup at sign-off                 +0.191 ns           +0.093 ns
Power (clock tree)                   92.73 (47.63) mW    92.72 (47.62) mW
===================================  ==================  ==================

The router's thread count is not the cause. A second detailed route of
base-a7's global-route database on the same machine, at the same 8
threads, wrote the same routed database as the first, antenna repair
included, identical byte for byte in DEF (``runs/route_repeat.rst``).
Which machine each of route-a7 and rel1-check ran on is not recorded, and
a different processor is the remaining candidate.

Release 1.1's runs show the same. Rel11 and its clean repeat rel11c (both
of commit 12d6149's stages, at 8 router threads) agreed through global
route and then read final setup +0.207 and +0.170 ns and ``clk`` skew
1.032 and 1.096 ns (``runs/release_1_1.rst`` section 3.7). Rel11d repeated
rel11, not rel11c, to the picosecond through the ECO. A second route of
rel11d's global-route database, run beside rel11d's own route on the same
machine, wrote an identical routed database byte for byte
(``runs/route_repeat.rst`` section 4), so load is not the cause. Rel11's
first start and rel11c ran in different sessions, which need not have had
the same machine. A different machine remains the candidate, not shown,
and nothing in the flow pins it.

4 Before release 1.0
====================

4.1 Route-a6
------------

Route-a6 (commit da3db98): A0 and B0 passed 26 and 27 checks and failed
slack and clocks on the ``s_axi_aclk`` tree (``runs/fifth_route.rst``).

4.2 Settled since route-a4
--------------------------

The runs from route-a4 to route-a7 settled the following:

- Three of route-a4's four A0 misses are gone: the reset-pin setup (now
  +0.53 and +0.57 ns at the synchronizer inputs), the clock slew of the
  ``param0`` read capture flops and the clock-tree fanout. The fourth,
  output hold on ``s_axi_rdata``, failed again in route-a6. A buffer at
  the ``clk`` pin lowered the mean ``clk`` insertion delay from 3.29 to
  2.74 ns at slow, and with sharp edges at both pins the two trees now
  arrive within 0.03 ns of each other (the ``clock_pin_load`` row is
  gone).
- The flow's final slack equals sign-off's: setup +0.303 ns in both in
  route-a6, and setup and hold to the picosecond in route-a5. The
  exception is output hold on the bus ports, whose port budgets the flow
  reads with one reference register for both corners
  (``runs/fifth_route.rst`` section 6).
- B0's equivalence check passes. Its netlist for equivalence is A0's
  synthesis with the cones of the 80 register bits that B0 changes taken
  from the synthesis of the B0 RTL (``runs/b0_eco.rst`` section 7).
- The ``clk`` skew target of 0.40 ns was missed a third time (0.731 ns at
  slow, 0.330 ns at fast). 98 % of the registers lie within 0.301 ns,
  and the spread comes from about a dozen read capture flops of the two
  parameter macros (``runs/clock_skew.rst`` section 9).
- The B0 trial, the B0 stage, the base-layer comparison (identical on all
  51 base layers) and B0's sign-off ran inside one ``make signoff`` from
  an empty folder for the first time.
- The hand-off views of both levels were written and checked. A0's views
  failed once within route-a6, because an analysis session outside the
  run rewrote A0's corner SPEFs while the fast model read them, and
  passed when ``make views VIEWS_LEVEL=a0`` was run again on the run's
  database (``runs/fifth_route.rst`` section 8).

4.3 Earlier results that stand
------------------------------

The RTL holds each state bit in one register, and the rtl check passes on
the final netlist (``runs/rtl_registers.rst``). The wire RC is calibrated
(``runs/rc_calibration.rst``). The SRAM read capture flops and the B0
spare groups stand at their pins and taps (``runs/b0_readiness.rst``).
The arbiter's unit testbench repeats the Murphi counterexamples in CI
(``runs/arbiter_bench.rst``), and B0's function is checked on the patched
RTL (``runs/b0_function.rst``).

5 Sizing
========

``POSITIONS_PER_CYCLE`` was set after the first synthesis. No value from 4
to 8 brings the design near the 32,000 cells first planned (40,258 at
P = 4 and 44,921 at P = 8 in a flat Yosys count, 53,850 logic cells at
P = 8 in the flow's synthesis of run trial-p8), and at P = 4 the workload
cannot meet the throughput goal of 32,400 cycles once the pipeline latency
is counted. P = 5 is the nearest value that meets it, and the planned size
is corrected to about 50,000 logic cells: 49,708 in run trial-p5 and
49,572 on the frozen RTL in run route-a3 (``runs/first_synthesis.rst``).

6 Continuous integration
========================

``bash .ci/run`` passed on clean clones of these commits, each with an
empty home folder:

========  ==========  ===========================================
Commit    Time        Note
========  ==========  ===========================================
0fb9696   877 s       beside no other run, ``CI: 10 passed, 0 failed``
5136c24   968 s
243ddcf   35 min      on the machine of an earlier session
51d6c1a   989 s       ``CI: 11 passed, 0 failed``
5e16090   1,472 s     beside release run rel13f, ``CI: 11 passed, 0 failed``
0ad5dbd   1,340 s     ``CI: 12 passed, 0 failed``
6cd76e9   1,308 s     ``CI: 12 passed, 0 failed``
========  ==========  ===========================================

Commit c8a7114, which follows 0fb9696, changes only the README.
