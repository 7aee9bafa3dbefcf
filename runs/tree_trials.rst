..
   ----------------------------------------------------------------------------
   tree_trials.rst  Clock-tree trials of release 1.1
   ----------------------------------------------------------------------------

=================================
Clock-tree trials of release 1.1
=================================

1 Runs
======

The trials rebuild the clock tree of release 1.0's placement. Each takes a
copy of the flow's ``7_place`` database of commit 4d48a23 (the release 1.0
flow, which this job leaves unchanged up to placement) and runs the tree
stage ``8_cts`` with the changed ``flow/cts.tcl``, ``flow/clock_trim.tcl``
and ``flow/route_settings.tcl`` of that trial, on 4 threads. Run base-a7 is
the release 1.0 flow rebuilt on this machine from commit 4d48a23, as the
reference. Its global route repeated route-a7's to the picosecond (setup
-0.304 ns at slow, hold +0.046 ns at fast), so its figures stand for
route-a7's tree.

The figures are placement estimates of the tree stage at the slow corner
(1.08 V, 125 C). Skew is over the 12,415 ``clk`` register clock pins.
Power is OpenROAD's ``report_power`` of the tree cells at the slow corner
on placement parasitics with the default activity, in which every clock
net toggles at its clock's rate. It serves only to compare trials: it is
not the sign-off workload, and it counts the gated branches as ungated.

2 Changes tried
===============

The changes follow the cause that release 1.0's record names. The tree
builder, left to choose, used ``sg13g2_buf_16`` for 3,687 of 3,809 tree
buffers and balanced with 978 dummy loads. The late pins hung on gated
branches that wrapped round the parameter macros.

- Gate copies. Every ``clk`` clock gate stands at the centroid of its
  registers, and a gate whose registers span more than 300 um (half
  perimeter) is copied once for each further group, split at the median of
  the longer side. The 109 gates became 506 (``clock_trim::place_gates``).
- Buffer list. The builder gets ``sg13g2_buf_2``, ``_4`` and ``_8``
  (t1, t2), ``sg13g2_buf_16`` alone (t3, t6, t7, t9) or ``sg13g2_buf_8``
  alone (t4, t5, t8, t10, t11), with ``-dont_use_dummy_load``.
- Buffer distance. 200 um as in release 1.0, or 300 um with ``buf_8``.
- Sizes. After the build, the buffers of the lowest one or two levels take
  the smallest size whose loads stay within 0.16 ns of slew at slow, either
  each for its own load (t1 to t4) or one size for each level with larger
  sizes only where that size misses the slew (t5 to t11).
- Trim. Release 1.0's trim rounds, which pad early subtrees and remove
  late delay buffers, with ``sg13g2_buf_4`` pads (t3 to t8), or none
  (t9 to t11).

3 Results
=========

The table below lists each trial's tree as built and after the trim
rounds where they ran.

====== ============== ======= ============= ============== ============== ==========
Trial  Trunk          Sizes   Trim          As built mean  Skew built     Power
                                            (ns)           / trimmed (ns) (mW)
====== ============== ======= ============= ============== ============== ==========
base   buf_16, 200 um none    7 rounds      2.716          0.810 / 0.302  42.4
t1     buf_2 to 8     each    stopped       5.592          1.390          not read
t2     as t1, no copy each    stopped       5.722          1.940          not read
t3     buf_16, 200 um leaf    7 rounds      2.785          0.498 / 0.407  not read
t4     buf_8, 300 um  2 level 7 rounds      2.786          1.004 / 0.362  20.6
t5     buf_8, 300 um  2 level stopped       2.860          1.024          not read
t6     buf_16, 200 um 2 level stopped       2.918          0.980          not read
t7     buf_16, 200 um leaf    5 rounds      2.778          0.475 / 0.416  not read
t8     buf_8, 300 um  leaf    4 rounds      2.726          0.548 / 0.371  not read
t9     buf_16, 200 um leaf    none          2.778          0.464          28.3
t10    buf_8, 300 um  leaf    none          2.726          0.549          24.8
t11    as t10, buf_8  leaf    none          2.724          0.591          21.8
       at gate roots
====== ============== ======= ============= ============== ============== ==========

Base is run base-a7. The skew of t9 and t10 is read after the stage's
timing repair, and the others' as built, before the bus tree was matched.
Base-a7 and t1 to t4 also ran release 1.0's reassignment of leaf buffers
fed over 300 um, which raised t3's skew from 0.498 to 0.732 ns before its
rounds; t5 to t11 leave it out.

- A tree of small buffers throughout (t1, t2) doubles the insertion delay:
  18 levels of ``buf_2`` reach the registers at 5.6 ns.
- The gate copies halve the skew of the tree as built: 0.498 ns in t3
  against 0.810 ns in base-a7 with the same trunk, and 1.390 against
  1.940 ns between t1 and t2, which differ only in the copies.
- A size chosen for each load alone, or for the level above the leaves,
  spreads the registers over 1.0 ns (t4 to t6), because the builder
  balanced each level for one size.
- The trim rounds no longer help. On t7 they raised the 99th percentile
  from 2.98 to 3.11 ns and the mean by 0.04 ns, and the spread from 1 %
  to 99 % stayed at 0.37 ns. Each pad or removal also moves its
  neighbours' arrivals, which the release 1.0 tree of ``buf_16`` cells
  hid. The tree stage therefore keeps the tree as built.
- Leaf buffers of one size and a ``buf_8`` trunk at 300 um (t10) take
  the tree cells' estimated power from 42.4 to 24.8 mW, 42 % less, at the
  same mean insertion delay as base-a7 (2.726 against 2.716 ns).
- With ``buf_8`` also at the root of each gated branch (t11), where the
  builder had put 752 ``sg13g2_buf_16``, the estimate falls to 21.8 mW,
  49 % below base-a7's tree. This is the tree of the release 1.1 flow.

4 Global route
==============

Trials t10 and t11 were taken through the global-route stage of commit
4d48a23, and trial t13 through that of the release 1.1 flow as committed
in e3093d5, with its data slew target (its placement differs from the
others). Trial t14 is t13 with the B0 margin of commit 44680ee and sink
buffers only for pins over 0.16 ns after the leaves were sized. The figures are the stage's ``clock_trees_grt.txt`` at slow:

========== ====== ====== ======= ====== ============ ============
Run        clk    clk    clk     Setup  s_axi_aclk   Mean gap
           mean   skew   p1-p99  (ns)   mean         bus - clk
========== ====== ====== ======= ====== ============ ============
base-a7    2.844  0.486  n/a     -0.304 3.194        0.350
t10        2.866  0.808  0.465   -0.404 3.082        0.216
t11        2.830  0.866  n/a     -0.115 3.292        0.462
t13        2.848  0.823  0.503   -0.235 3.472        0.624
t14        2.840  1.075  n/a     -0.177 3.453        0.613
========== ====== ====== ======= ====== ============ ============

The new tree's skew on global routes is 0.82 to 0.87 ns, against 0.486 ns
for release 1.0's trimmed tree, so the 0.40 ns target is not in reach of
this tree as built. A dump of every sink's arrival on t13's global routes
(``make flow-clock-arrival-dump``) shows where the spread comes from:

- The latest pins are spare flip-flops behind a sink buffer of their own
  (``clock_far_*`` or ``clock_sink_*``), at 3.32 to 3.48 ns against a
  median of 2.81 ns. The lone-register step moved 146 of 236 of them
  onto leaf nets; the rest had no leaf within 120 um. The slow-sink
  step then buffered 138 pins whose slew exceeded 0.075 ns before the
  leaves were sized. Trial t14 buffered only the 24 pins over the tree's
  own 0.16 ns once the leaves were sized, and its registers spread over
  1.075 ns on global routes (maximum 3.628 ns), so the tree stage keeps
  the 0.075 ns rule of t13.
- The earliest are the copies of the parameter macros' gates
  (``param1.job_gate`` and ``access_gate``), 0.26 to 0.27 ns before the
  median: their branches, now compact, reach the registers sooner than
  the other gated branches. Release 1.0's late group is thus gone, and
  that branch is now early.
- Between those, 98 % of the pins lie within 0.50 ns (0.42 ns for the
  ungated tree).

The bus tree, matched to the ``clk`` tree on placement estimates, reads
0.22 to 0.62 ns later than ``clk`` on global routes. The ECO removes bus
delay stages on the routed extraction to close that gap, as in release
1.0, where it started from 0.35 ns.

5 Routed
========

Trial t11 was routed in full (``flow/route.tcl`` of commit 4d48a23, 8
threads) and its routed database extracted by the release 1.1 ECO
(``flow/eco.tcl`` of commit 6ac642e, trial t11e). The ECO's first
extraction read, at slow (``reports/clock_trees_routed.txt``):

.. code-block:: text

   clock       corner sinks      count     mean      min      max     skew
   clk         fast  registers  12405    1.147    1.026    1.432    0.406
   clk         slow  macros        10    2.915    2.639    3.106    0.467
   clk         slow  registers  12405    2.640    2.337    3.241    0.904
   s_axi_aclk  slow  registers    124    2.971    2.861    3.335    0.473

with the 1 % to 99 % of the ``clk`` registers at 2.369 to 2.989 ns
(0.620 ns). Route-a7's routed tree spread over 0.700 ns, so this tree as
built is 0.20 ns worse in skew, at a mean insertion delay 0.07 ns lower
(2.640 against 2.708 ns). The ECO's leaf sizing for skew then resized
1,840 leaf buffers on that extraction, 950 up and 890 down, about a
median of 2.622 ns (``reports/eco_clock_sizes.txt``).

The rest of that ECO trial is recorded here because it bears on the next
run. t11 was built without the data slew target, so the ECO's electrical
repair found 1,129 data nets over 1.0 ns (worst 2.558 ns) and left 75
(worst 2.395 ns). Its first two attempts stopped: the repair resized read
capture flops, which are FIRM at their macro pins, and legalisation left
50 overlaps with their tie cells (DPL-0033); holding them dont_touch then
stopped the repair from buffering their reset pins (RSZ-3006). The ECO now
places the FIRM cells during the repair and fixes them again before it
saves (commit 3b0c57d). The third attempt repaired to setup +0.241 ns
and hold +0.074 ns at fast on estimates, removed two bus delay stages, and
then spent over an hour in the incremental global route of the 8,381 nets
that the repair and the 1,840 leaf resizes had touched. It was stopped
there, so the routed skew after the leaf sizing was not read.

Two more trials of the ECO on t11's routed database followed, both on 4
threads with the ECO's own 8 for repair and routing, beside the release
run:

- t11f (commit 13bfd7f) sized only the drivers whose registers stand more
  than 0.20 ns from the median: 277 up and 77 down, 354 in all. With the
  same electrical repair, 6,709 nets were to be routed again, and the
  incremental global route stood for 55 minutes in the maze router
  (``GlobalRouter::updateDirtyRoutes``, read from the running process)
  before it was stopped. ``global_route -end_incremental`` had been given
  neither ``-allow_congestion`` nor ``-congestion_iterations``, so it
  routed with 50 rip-up iterations (global_route sets them on every call)
  and went on while overflow was left.
- t11g (commit 9056c45) routes the ECO's changes with
  ``-allow_congestion`` and the repair's 3 iterations, as the flow's other
  incremental routes do. The same 6,709 nets were globally routed with
  congestion left (GRT-0115), and the detailed route had reached 60 % of
  its first iteration 20 minutes after the repair's last report. It was
  stopped there to leave the cores to the release run, so its routed
  result was not read.

6 Trial t14: trunk nodes between their driver and their loads
=============================================================

On release 1.1's tree (rel11d, commit 7cf05c3) the four level-8 trunk
nodes of the south-west corner are the latest of their level, fed from
``clkbuf_6_0_0_clk_regs`` in the column gap at (467, 989) um, 925 to
1,049 um from each of them (``runs/release_1_1.rst`` section 5.4; the
median distance from a level-6 node to its level-8 loads is 153 um).
Trial t14 (``flow/trials/trunk_median.tcl``) takes a copy of rel11d's
``8_cts.odb`` and moves each trunk node ``clkbuf_<level>_<i>_<n>_clk_regs``
to the median in x and in y of its driver and its loads, the place of
least Manhattan wire to all of them, where the move is at least 100 um
and saves at least 30 % of that wire, root first; it then legalises,
reads the tree on placement estimates and on a global route of the copy
(``global_route -allow_congestion`` with the flow's layer adjustments and
no repair). A run of the same script with no move gives the reference on
the same basis. Four threads, on the machine of run rel11d.

It moved 20 of 100 trunk nodes, among them ``clkbuf_6_0_0_clk_regs`` to
(318, 198) um, which cut the Manhattan wire to its driver and loads from
4,144 to 1,625 um (``move_moves.txt``). ``clk`` registers at slow, mean /
earliest / latest / skew in ns:

============================  ==============================  ==============================
Reading                       no move                         t14
============================  ==============================  ==============================
Placement estimate            2.720 / 2.449 / 3.041 / 0.592   2.729 / 2.449 / 3.085 / 0.636
Global route, no repair       2.848 / 2.557 / 3.379 / 0.822   2.862 / 2.553 / 3.708 / 1.155
============================  ==============================  ==============================

The moves made the skew worse. ``make flow-clock-arrival-dump`` of both
copies on the global route shows why: the 60 latest registers of t14 are
all below ``clkbuf_4_0_0_clk_regs``, whose output net now carries the
1,100 um wire down to the moved node. That wire loads the node's three
siblings as well: the output of ``clkbuf_6_1_0_clk_regs`` moved from
2.623 to 2.861 ns and its latest register from 3.289 to 3.708 ns
(``spare_182_flop``), while ``spare_0_flop`` in the south-west corner
gained only 0.08 ns (3.274 to 3.196 ns). The long wire must stay on a net
of its own: moving the node only hands it to the shared parent net. A
next attempt on this cause would drive the south-west branch through its
own repeater from ``clkbuf_4_0_0`` (or from an earlier trunk net with its
delay matched), so that no sibling shares the wire.

Trial t14b tried the first of these: only ``clkbuf_6_0_0_clk_regs`` moved
(moves of at least 500 um), with a repeater beside ``clkbuf_4_0_0`` on its
input (``TRIAL_REPEATER``), ``sg13g2_buf_8`` or ``sg13g2_buf_16``:

============================  ==============================  ==============================
Reading                       t14b, ``buf_8`` repeater        t14b, ``buf_16`` repeater
============================  ==============================  ==============================
Placement estimate            2.721 / 2.449 / 3.167 / 0.718   2.721 / 2.449 / 3.086 / 0.637
Global route, no repair       2.837 / 2.549 / 3.458 / 0.909   2.837 / 2.549 / 3.468 / 0.918
============================  ==============================  ==============================

Both are worse than no move (0.592 and 0.822 ns). On the global route of
the ``buf_16`` copy the latest register under ``clkbuf_6_0_0`` gained only
0.05 ns (3.379 to 3.328 ns), since the repeater adds a stage where the
wire saved, while the latest registers are now under its sibling
``clkbuf_6_1_0`` (up from 3.365 to 3.468 ns, ``spare_182_flop`` behind
the far-sink buffer ``clock_far_2116569``, whose routed wire read
0.19 ns slower than in the reference). The west side of the trunk holds
more than one long branch (``clkbuf_6_1_0`` to ``clkbuf_8_4__f`` is
709 um, and far-sink buffers hang on both), so moving one node does not
balance it: the branches that cross the macro columns need a tree built
round the macros, not a post-build move. The trials ran on estimates only
and are not a tree that the flow uses.

7 Not done
==========

- The tree of release 1.1 has no workload power yet: that needs a final
  database and its sign-off run.
- The leaf sizing for skew in the ECO was not read after a reroute in
  these trials; the release run reads it.
- Trial t12 (t11 with the lone-register step) was stopped at the tree
  stage, since t13 carries the same step; its tree as built read as
  t11's.

