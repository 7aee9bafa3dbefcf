..
   ----------------------------------------------------------------------------
   first_route.rst  Floorplan repair and the first routed database
   ----------------------------------------------------------------------------

===================================
Floorplan repair and first routing
===================================

1 Runs
======

Four runs took the P = 5 netlist of commit 66dc414 (the RTL is unchanged
since) from the floorplan to global route. Each changed what the run before
it showed to be wrong. Runs route-w1 and route-w2 share the flow of commit
dbd5810 with the floorplan settings below. Run route-w3 adds the stage-wise
tree matching and the second hold round of commit 2e871ca, and run route-w4
is commit 2e871ca itself, with the first reset-synchronizer stages placed
beside their pins. All runs use 4 threads up to global route, and detailed
routing uses 8.

The table lists the floorplan and the global-route figures of each run.
Slack is at the slow corner on global-route parasitics after repair.

========= ======= ========== ============= ========= ============ ===========
Run       Channel Column gap Cells in gap  Overflow  Setup WNS    Hold WNS
                                                     (ns)         fast (ns)
========= ======= ========== ============= ========= ============ ===========
route-w1  140 um  200 um     allowed       193       not repaired not repaired
route-w2  140 um  200 um     soft blockage 0         -1.043       -0.121
route-w3  140 um  200 um     soft blockage 0         -0.953       -0.111
route-w4  140 um  200 um     soft blockage 0         -0.369       -0.149
========= ======= ========== ============= ========= ============ ===========

2 Floorplan
===========

The plan's channels of 100 um and column gap of 90 um overflowed 185 edges
in the clock-tree trial (runs/clock_tree_trial.rst). Wider channels and gap
alone (route-w1) still overflowed 193 edges on Metal3 and Metal5 (79 and 94),
because global placement filled the gap with block-buffer logic, whose pins
took the tracks that the north-south nets need. A soft placement blockage
over the gap keeps it for routing, and the block-buffer logic then lies in
the channels and at their east ends. Global route of route-w2 finished with
no overflow in 88 s.

The rows stand at y = 241.9, 574.6, 778.7 and 1111.3 um, the columns at
x = 10.1 and 994.6 um. The outline is unchanged (2,568.00 x 1,976.94 um),
and the east column is 779 um wide. The floorplan check passes on the
placed database of route-w4: 51.26 % utilization by the plan's definition,
396 spare groups at 4.17 % of the cell area and at most 106.1 um apart.

3 Reset synchronizers
=====================

In route-w2 the worst setup paths after global-route repair ran from the
reset pins to the first synchronizer stages (-1.04 ns for
``s_axi_aresetn``, -0.16 ns for ``rst_n``), against the bound of one core
period. Placement had put both stages among the 12,000 loads of the second
stage. Route-w4 places each first stage on the third row beside its pin
before the final global placement. The bound then reads +3.44 ns after
placement and is no longer among the worst paths at global route.

4 Clock trees
=============

The tree stage of route-w1 and route-w2 measured one delay stage of each
kind and chose a mix from those figures. In route-w1 the first long stage
measured 0.005 ns at slow, because it also moved the root's wire, and the
mix left the ``s_axi_aclk`` tree 0.38 ns behind the ``clk`` tree at slow.
From route-w3 on, each stage is planned from the gap that is left and the
delays that the stages so far have shown.

The second round of hold repair after legalisation took the hold slack at
the tree stage from -0.128 ns (slow) and -0.078 ns (fast) in route-w1 to
+0.070 and +0.050 ns in route-w3.

The table gives the trees of route-w4 at the tree stage (placement
estimates) and at global route (ns, mean register arrival and spread).

============= ====== ================ ================
Tree          Corner After the tree   Global route
============= ====== ================ ================
clk           slow   3.279, 0.657     3.183, 1.032
clk           fast   1.676, 0.473     1.515, 0.778
s_axi_aclk    slow   3.263, 0.253     3.829, 0.479
s_axi_aclk    fast   1.598, 0.170     1.823, 0.421
============= ====== ================ ================

On global-route wires the ``s_axi_aclk`` tree is 0.65 ns (slow) and
0.31 ns (fast) later than ``clk``. Most of it is the net from the
``s_axi_aclk`` pin to the first delay stage (0.151 pF placed, 0.266 pF
routed globally, 0.25 ns more at slow) and the leaf nets of the tree. The
ECO stage therefore measures the trees again on extracted parasitics and
removes delay stages of the chain. On the global-route database of
route-w4 it chose six stages, for an expected gap of +0.05 ns (slow) and
-0.002 ns (fast).

5 Detailed route
================

Route-w4 was routed from its global-route database on 8 threads in 5,145 s.
The router reached 0 violations at its eighth pass. The antenna check then
found 93 nets over the ratio. Diodes were inserted after the fill had been
taken out around them (the first attempt, with the fill in place, stopped in
detailed placement with DPL-0036), and a second routing pass left 7 nets
over the ratio.

The table gives the routed wire length by layer.

========= =============
Layer     Length (um)
========= =============
Metal2    1,615,803
Metal3    2,457,025
Metal4    447,522
Metal5    801,793
Total     5,322,144
========= =============

There are 554,844 vias. The final stage renames 792 tie nets of the spare
groups that share a name with a tie cell (``spare_0_high``), because Yosys
stops on such a netlist.

6 Timing after routing
======================

Sign-off's extraction reads the routed database much slower than the
flow's estimates did. The table compares the worst slow-corner setup slack
and the mean ``clk`` register arrival.

=============================== =========== ===============
Parasitics                      Setup (ns)  clk mean, slow
=============================== =========== ===============
Placement estimate, tree stage  +0.003      3.279
Global route, after repair      -0.369      3.183
Sign-off extraction (SPEF)      -1.817      3.332
=============================== =========== ===============

The worst setup paths run from ``param0.job_word3`` to
``deseg0.record_entry`` (-1.82 ns) and on the reset fan-out of
``core_reset_sync``, which repair built from ``buf_1`` and ``buf_2`` cells
in series (recovery -0.51 ns, one ``buf_2`` driving 0.48 pF with 1.5 ns of
slew). On sign-off's parasitics the ``s_axi_aclk`` tree reaches its
registers 0.51 ns (slow) and 0.12 ns (fast) after the ``clk`` tree.

7 Timing ECO
============

The first ECO stage extracted the routed database with the flow's own rules
and timed it with both timing corners loaded. The extracted corner was
neither of them, so the timing used no wire parasitics at all: slow setup
read +0.87 ns and the clock trees about 1 ns faster than sign-off's. Its
hold repair then stopped in detailed placement (DPL-0036) with every other
cell locked. The stage was removed from the flow, and the final stage now
passes its extraction to both corners through a SPEF file.

A second ECO script, not part of the flow, read sign-off's SPEF files for
the routed database. Its timing matched sign-off's (-1.817 ns), and setup
repair took the worst slack to -0.43 ns by resizing 80 cells, with 240
hold buffers. Removing two delay stages of the ``s_axi_aclk`` chain, which
would bring the tree gap to -0.02 ns (slow) and +0.05 ns (fast), stopped
the incremental global route with GRT-0703, whether or not the stages'
wires were destroyed first.

A third trial matched the trees the other way, by buffers added at the
root of the ``clk`` tree (``sg13g2_buf_16``, placed at its first buffer),
one at a time while the gap at the worse corner shrank. The table gives the
gap after each stage on sign-off's parasitics (ns, ``clk`` less
``s_axi_aclk``).

====== ======= =======
Stages Slow    Fast
====== ======= =======
0      -0.507  -0.124
2      -0.385  -0.093
4      -0.198  -0.010
6      -0.012  +0.072
====== ======= =======

Repair then resized 74 cells, reached -0.46 ns of setup with 4 endpoints
left, and inserted 258 hold buffers. The worst endpoint is now the bound
from ``rst_n`` to the first synchronizer stage: its input delay counts from
the mean ``clk`` arrival, which the six stages made 0.5 ns later. These
trials are not flow stages, and no database of them was signed off.

8 Sign-off run
==============

``signoff run signoff/erbach_tbr.toml`` ran every check on the final
database and GDS of route-w4, in both modes at the slow, typical and fast
corners, on 8 cores. The table gives each check's result. Checks marked
pending failed and are listed in ``signoff/pending``.

=========== ========= ======================================================
Check       Result    Figure or cause
=========== ========= ======================================================
lock        pass
design      pass
size        pass
bench       pass      15 of 15
coverage    pass
mutants     pass      survivors 5, 27, 29 of the draw (function_checks.rst)
structure   pass      14 unread inputs and 2 constant outputs listed
equiv       pass
rtl         pending   116 registers, 3 outputs, 24 macro inputs unproved
crossings   pending   s_axi_aresetn first stage feeds the AXI readies
gatesim     fail      testbench check before the first reset (section 9)
placement   pass
macros      pass
grid        pass
routing     pass      0 violations, no open or short
antenna     pending   7 nets
power       pass
ir          pass      0.12 % on VDD, 0.18 % on VSS
lvs         pass      SRAMs as black boxes
drc         pending   101 M1.b, 3 NW.b1 (section 8)
corners     pass
parasitics  pass
slack       pending   setup -1.82 ns, recovery -0.51 ns, hold -0.065 ns
clocks      pending   104 spare flip-flop clock pins over 150 ps of slew
electrical  pending   589 slew, 120 capacitance, 22 fanout misses at slow
sdc         pass
constrained pass
exceptions  pass
=========== ========= ======================================================

The kit's DRC deck ran in parts. The main part (back end of line) found
101 markers of M1.b (Metal1 spacing), the wells part 3 of NW.b1, and the
front-end part none, in 833, 1,234 and 1,278 s. Three further parts were
still running after 80 minutes when this record was written, so the run's
verdict line and its goals, record, levels and faults checks are not in it.
Rebuilt and frozen have nothing to judge.

9 Gate-level runs
=================

All 22 gate-level runs of the sign-off run failed from the all-ones start
at cycle 1: the pin ``s_axi_aresetn`` starts high, and the testbench judged
``s_axi_bvalid`` before the first reset had acted. The check now waits for
the first reset, as the other port checks do. A gatesim run with the
corrected testbench passed all 22 runs on the synthesised and the final
netlist of route-w4, from three random starts and from all ones.

10 Floorplan check on the final database
========================================

``make flow-check-final`` passes the outline, keep-out (cells, blockages,
and 0 of 1,783,687 routed Metal1 to Metal4 points inside it), pins, macros,
spare groups (3.54 % of the cell area, at most 106.1 um apart) and the
scan replacement. Two items fail:

- Utilization is 55.73 % by the plan's definition (window 50 to 54 %). The
  standard cells grew from 1,241,195 um2 placed to 1,462,419 um2 final, by
  the clock trees, hold buffers, repair and diodes.
- The chain check cannot pair the first ``s_axi_aresetn`` synchronizer
  stage with its second, because that stage also feeds the AXI readies.

The measured cell area (spares in, fill aside) and the macros give, at the
plan's 52 %, a die of 2,656.40 x 2,043.38 um (5,428,048 um2) with the
floorplan's aspect, margin and keep-out. The scan shift simulation passes
through all eight chains of the final netlist, and the four-state reset
simulation passes on it.

11 Clock report
===============

The project's clock report (``report_clock_trees`` of ``flow/reports.tcl``)
was run on the routed database of route-w4 with sign-off's SPEF files read
for the slow and fast corners. It gives the mean register arrival and the
spread over all sinks, with the SRAM clock pins apart (ns):

============= ====== ======= ====== ====== ====== ======
Tree          Corner Sinks   Mean   Min    Max    Spread
============= ====== ======= ====== ====== ====== ======
clk registers slow   12,373  3.332  2.934  3.631  0.696
clk registers fast   12,373  1.424  1.236  1.567  0.332
clk SRAM pins slow   10      3.371  3.265  3.526  0.261
clk SRAM pins fast   10      1.443  1.385  1.493  0.108
s_axi_aclk    slow   123     3.839  3.709  4.000  0.291
s_axi_aclk    fast   123     1.548  1.471  1.636  0.165
============= ====== ======= ====== ====== ====== ======

The ``s_axi_aclk`` mean is 0.51 ns (slow) and 0.12 ns (fast) after the
``clk`` mean, so design review R12 (200 ps at every corner) is missed at the
slow corner. The final stage writes the same report on the flow's own
extraction with the kit's rules (``reports/clock_trees_final.txt``, rerun
after the fix of section 7, before which that report used no wire
parasitics). It reads the ``s_axi_aclk`` mean 0.46 ns (slow, 3.677 against
3.215) and 0.14 ns (fast, 1.617 against 1.477) after ``clk``, and its
timing report reads slow setup -1.14 ns, against sign-off's -1.82 ns, which
also sets the kit's via resistances.

12 Continuous integration
=========================

``.ci/run`` passed on a clean clone of commit c183a4c (the RTL with the
three-stage bus synchronizer) with an empty home folder, in about
18 minutes while other runs shared the machine. It printed
``CI: 9 passed, 0 failed``, with the sign-off function checks (lock,
design, bench, coverage, mutants) passing on the new RTL.
