..
   ----------------------------------------------------------------------------
   clock_skew.rst  Skew of the clk tree and the trim trial
   ----------------------------------------------------------------------------

=====================================
Skew of the clk tree and a trim trial
=====================================

1 Run and measure
=================

The databases are those of run route-a3, a ``make signoff`` on a clean
checkout of commit 6bd6718 with an empty build folder. It reproduces
route-a2 exactly: ``7_place`` reads setup -0.74 ns, ``8_cts`` buffers 182
clock pins and splits 19 nets, and the flow's extraction of ``10_route``
gives the route-a2 clock report (registers 2.702 to 3.727 ns). The study
read copies of ``7_place.odb``, ``8_cts.odb`` and ``10_route.odb`` and the
ECO stage's extraction of ``10_route`` (``10_eco_input.spef``, read through
``read_extraction`` with the 1.12 and 0.88 capacitance scale). Nothing was
written to the run's folders.

Every figure is for clock ``clk`` at the slow corner in ns unless marked,
by the measure of ``report_clock_trees``: the midpoint of early and late
arrival (0.95 and 1.05 derates) at each register clock pin, with the SRAM ``A_CLK`` pins counted
apart. Skew is the latest less the earliest arrival. The tree was measured
at three stages of the run:

================================ ===== ===== ===== ===== ===================
Stage and parasitics             Mean  Min   Max   Skew  SRAM pins (skew)
================================ ===== ===== ===== ===== ===================
``8_cts``, placement estimate    3.361 3.010 3.735 0.726 3.071-3.698 (0.627)
``9_grt``, global-route estimate 3.406 2.990 4.229 1.238 3.299-4.035 (0.737)
``10_route``, extracted          3.122 2.702 3.727 1.025 2.932-3.808 (0.877)
================================ ===== ===== ===== ===== ===================

At the fast corner the register skew is 0.493 at ``8_cts`` (1.452 to
1.945) and 0.532 routed (1.173 to 1.705).

2 Distribution of arrival
=========================

2.1 Percentiles
---------------

The 12,402 register pins are all scan flops (``sg13g2_sdfrbpq_*``). Their
arrivals spread as follows:

============ ===== ===== ===== ===== ===== ===== =====
Stage        Min   p1    p5    p50   p95   p99   Max
============ ===== ===== ===== ===== ===== ===== =====
``8_cts``    3.010 3.039 3.174 3.353 3.526 3.631 3.735
``10_route`` 2.702 2.758 2.838 3.110 3.322 3.585 3.727
============ ===== ===== ===== ===== ===== ===== =====

At ``8_cts`` the body (p5 to p95) spans 0.35 ns and the skew is set by two
small groups. The 351 pins below 3.10 lie, all but two, in six gated
branches (``param1.job_gate``, ``param1.access_gate``,
``param0.access_gate``, ``derm0.u_walker.u_w2_gate`` and the
``g_stream[1]`` and ``[2]`` walk gates). Of the 362 pins above 3.55, 197 are
ungated pins behind far leaf buffers, 128 are the capture flops of
``blkbuf1.g_macro[0]`` and ``[2]``, and the rest hang on long wires in
other branches. Routed, the mean falls by 0.24 ns but the body widens to
0.48 ns, and 256 pins form a separate late group at 3.50 to 3.73.

2.2 Gated branches
------------------

The tree has one ungated part of 4,811 registers and 109 gated branches
(``tbr_clock_gate``, ``sg13g2_slgcp_1``) of 7,591 registers in all. The two
parts compare as follows:

============ =================== ===================
Stage        Ungated (mean)      Gated (mean)
============ =================== ===================
``8_cts``    3.085-3.735 (3.350) 3.010-3.717 (3.368)
``10_route`` 2.879-3.727 (3.102) 2.702-3.608 (3.135)
============ =================== ===================

The branch means lie -0.311 to +0.275 ns from the ungated mean at
``8_cts`` (standard deviation 0.124) and -0.389 to +0.496 ns routed
(0.175), with the same order at both stages (correlation 0.88). Inside a
branch the median spread is 0.023 ns. The earliest and latest branches,
with their offsets from the ungated mean:

================================================ ==== ========== ========= ===========
Branch (gate cell)                               Regs Delay bufs ``8_cts`` Routed
================================================ ==== ========== ========= ===========
``derm0.u_walker.u_w2_gate.icg``                 117  0          -0.262    -0.389
``derm0.u_walker.g_stream[1].u_walk_gate.icg``   38   1          -0.296    -0.319
``derm0.u_walker.g_stream[2].u_walk_gate.icg``   38   1          -0.309    -0.316
``param1.job_gate.icg``                          128  1          -0.311    -0.286
``derm0.u_setup.g_stream[2].u_step_gate.icg``    48   3          -0.183    -0.290
``derm0.u_walker.g_stream[0..2].u_pattern_gate`` 3x18 8          +0.17     +0.25..0.27
``blkbuf1.g_macro[0].u_gate_capture.icg``        64   6          +0.275    +0.483
``blkbuf1.g_macro[2].u_gate_capture.icg``        64   6          +0.274    +0.476
``blkbuf0.g_macro[0].u_gate_capture.icg``        64   5          +0.192    +0.496
================================================ ==== ========== ========= ===========

Delay bufs counts the balancer's ``delaybuf_*`` cells above the gate.

2.3 Tree depth
--------------

Every ungated pin has 17 or 18 cells between the ``clk`` port and the pin,
and the gated pins 13 to 21. The cell count explains the routed arrival
almost alone (correlation of arrival with the sum of cell delays 0.96
routed, 0.84 estimated):

===== ==== ====================== ===================
Cells Pins ``8_cts`` mean (range) Routed mean (range)
===== ==== ====================== ===================
13    396  3.290 (3.265-3.324)    2.842 (2.822-2.863)
14    526  3.167 (3.010-3.432)    2.836 (2.702-2.970)
15    515  3.230 (3.036-3.430)    2.935 (2.803-3.069)
16    430  3.261 (3.142-3.361)    3.047 (2.835-3.168)
17    1444 3.289 (3.085-3.409)    3.063 (2.879-3.227)
18    5700 3.357 (3.195-3.735)    3.117 (2.989-3.727)
19    2423 3.458 (3.390-3.640)    3.251 (3.183-3.595)
20    914  3.496 (3.452-3.717)    3.320 (3.289-3.476)
21    54   3.523 (3.513-3.532)    3.359 (3.344-3.374)
===== ==== ====================== ===================

2.4 Location
------------

The mean per 400 um tile of the 2,660 x 2,045 um die varies little (3.24 to
3.56 at ``8_cts``), but the extremes cluster. The latest pins lie in the
west half north of the macro rows (x below 800 um, y 1,200 to 2,000 um, up
to 3.74) and in the south band (x 800 to 1,600 um, up to 3.66). The
earliest lie in the north band at x 400 to 1,600 um, which holds the
``derm0`` walker and ``param1`` branches. Routed, the late spot is the west
macro column (x below 800 um, y 400 to 1,600 um, tile means 3.12 to 3.47)
and the east edge runs early (x above 2,400 um, y below 1,200 um, means
2.89 to 2.94).

2.5 Spares, sink buffers and split buffers
------------------------------------------

Neither the spare flops nor the buffers that ``common.tcl`` adds after the
tree set the extremes:

================================================= ===== ===== ===========
Group at ``8_cts``                                Pins  Mean  Range
================================================= ===== ===== ===========
Spare flops (``spare_N_flop``)                    424   3.320 3.101-3.735
Behind ``clock_sink_*`` (buffer_slow_clock_sinks) 131   3.432 3.203-3.717
Behind ``clock_split_*`` (split_clock_nets)       1322  3.318 3.241-3.481
All registers                                     12402 3.361 3.010-3.735
================================================= ===== ===== ===========

A sink buffer (``sg13g2_buf_2`` beside the pin) adds 0.16 to 0.27 ns,
because it stands at the far end of a long wire. A tree built without both
passes has the same extremes (3.003 to 3.731, skew 0.728).

2.6 SRAM clock pins
-------------------

The SRAM pins sit behind chains of 8 to 13 ``sg13g2_buf_16`` delay buffers.
Routed they arrive from 2.932 (``blkbuf0.g_macro[3]``) to 3.808
(``blkbuf0.g_macro[0]``). Against its own capture flops a block-buffer
macro leads by -0.210 to +0.315 ns routed (-0.156 to +0.213 at ``8_cts``):
``blkbuf0.g_macro[0]`` and ``[2]`` lag their capture flops and
``blkbuf1.g_macro[0]`` and ``[2]`` lead by 0.31. The useful skew that the
architecture allows on the read paths is therefore present for some
macros and reversed for others.

3 Latest and earliest paths
===========================

At ``8_cts`` the latest pin is ``derm0.u_walker.hold[0]$_DFFE_PN0P_/CLK``
at (610, 1661) um, 3.735 (late 3.922), 18 cells. Its path runs through the
ungated trunk to the H-tree tap ``clkbuf_8_29__f_clk_regs`` at y 550 um,
whose leaf buffer stands 1,128 um north. Late arrivals (ns) of the last
stages:

.. code-block:: text

   cell                        x     y      in     out    cell   wire   fanout
   clkbuf_7_14_0_clk_regs      636   482    2.987  3.118  0.131  0.025  2
   clkbuf_8_29__f_clk_regs     631   550    3.126  3.253  0.128  0.008  4
   clkbuf_leaf_233_clk_regs    630  1676    3.609  3.921  0.311  0.356  4
   pin                                      3.922                0.001

The leaf wire takes 0.356 ns and the input slew slows the leaf cell to
0.311 ns, against 0.02 and 0.12 ns for a nearby leaf. The earliest pin is
``derm0.u_walker.g_stream[2].left_q[6]$_DFF_PN0_/CLK``, 3.010, 14 cells:
through the gate tree, one delay buffer (``delaybuf_91_clk``), the gate and
three levels of its subtree. An ungated register passes 18 cells, among
them ``delaybuf_128``, ``delaybuf_129`` and ``clkbuf_regs_0``.

Routed, the latest pins are the ``param0`` and ``param1`` read-data and
address registers on ``clkbuf_leaf_111_clk_regs`` and
``clkbuf_leaf_114_clk_regs`` (3.727), whose leaf wires of 960 to 985 um
cross the west macro column, where Metal1 to Metal4 are blocked:

.. code-block:: text

   clkbuf_8_21__f_clk_regs     409   512    2.964  3.152  0.188  0.018  4
   clkbuf_leaf_111_clk_regs    403  1472    3.574  3.911  0.337  0.422  8
   pin                                      3.913                0.002

These pins read 3.631 at ``8_cts``, and routed they are 0.10 ns later
while the average pin is 0.24 ns earlier. The earliest routed pin is
``derm0.u_walker.w2_window[14]$_DFF_PN0_/CLK`` (2.702, 14 cells), behind
``derm0.u_walker.u_w2_gate`` with no delay buffer above the gate.

4 Causes
========

``clock_tree_synthesis`` builds every tree cell from ``sg13g2_buf_16``
(3,536 cells and 959 dummy loads). Under ``clk`` it builds a macro tree for
the 109 gates and 10 SRAMs, clustered at size 4 with a diameter of
1,569 um (CTS-0204), and a register tree for the 4,811 ungated pins, an
H-tree of depth 13 to 14. The latency balancer lines the two up with 130
delay buffers. The causes below are given largest first once routed.

4.1 Gated branches against the ungated tree. The balancer pads each gate's
input with whole ``sg13g2_buf_16`` stages of 0.10 to 0.17 ns and may
overshoot by a stage. The offsets of section 2.2 follow the cell count
(correlation of branch offset with wire delay -0.20). With every branch
mean moved onto the ungated mean, the skew at ``8_cts`` would fall from
0.728 to 0.646. Estimating parasitics before ``clock_tree_synthesis`` gave
an identical tree.

4.2 Long wires from H-tree taps to leaf buffers. Of 2,515 leaf drivers, 222
are fed over more than 300 um, 57 over 600 um and the worst over 1,128 um.
The 668 pins behind leaf buffers more than 400 um from their tap arrive up
to 0.5 ns late. The taps lie on a grid, and where sinks are sparse (macro
rows, the south band, the spare flops' 110 um grid) a tap takes clusters
far away. Routing detours these wires round the macros. The same happens
inside gated subtrees, where ``buffer_slow_clock_sinks`` then adds a buffer
beside the far pin. Without the pins behind leaf wires over 300 um the skew
at ``8_cts`` would be 0.629, and with 4.1 removed as well 0.434.

4.3 Unequal trunk wires. All 256 taps of the register tree are 17 cells
from the port, yet they arrive from 3.225 to 3.441, following the trunk
wire from the port (3.05 to 3.85 mm, correlation 0.97). The H-tree
branches bend round the macros.

4.4 Estimate against route. The placement estimate charges clock wire at
the platform's clock RC (2.49 ohm/um, like Metal2), and the tree is
balanced on it. Routed, the clock lies 38 % on Metal2, 53 % on Metal3,
6 % on Metal4 and 4 % on Metal5 (593 mm, 48,855 vias), and the extracted
wire delay of a path is on average 0.56 of the estimate (0.234 against
0.418 ns), while cell delays agree (2.648 against 2.622 ns). Deep branches
therefore come out late and wire-heavy ones early: routed less estimated
arrival is -0.45 ns for 13-cell pins and -0.16 ns for 21-cell pins. This
turns 0.726 at ``8_cts`` into 1.025 routed. A clock RC with half the
platform's resistance predicts the routed arrivals better (correlation
0.925 against 0.854) but misses the detours of 4.2.

Not causes: the sink and split buffers (section 2.5), the spare flops,
``-balance_levels`` (identical tree) and the dummy loads
(``-dont_use_dummy_load``, skew 0.727). Without latency balancing
(``-no_insertion_delay``) the skew is 1.318, so the balancer does most of
the work, only coarsely.

5 Trials
========

5.1 Trim after the tree
-----------------------

Every trial starts from a copy of ``7_place.odb`` and builds the tree as
``cts.tcl`` does up to its tree matching, which touches only
``s_axi_aclk``. Rebuilt this way the tree reads 0.728 (0.726 after
detailed placement), the figure of the run. The trim
(``flow/trials/clock_trim.tcl``) then runs in two steps:

- Every leaf buffer fed over more than 300 um moves to the nearest
  buffer-driven net with the same gates above it, fewer than 8 loads and a
  driver arrival from 0.25 ns earlier to 0.02 ns later, if that net is less
  than half as far.
- Up to 7 rounds balance on the STA's arrivals, root first and one change
  per path per round. A ``delaybuf_*`` whose whole subtree is late by half
  a step of 0.12 ns is removed, and a cell whose whole subtree is early by
  half a step gets one ``sg13g2_buf_16`` on its output, while no pin may
  pass the 0.5 % or 99.5 % quantile. Early pins on a net with later loads
  get one pad for the group. Each round is legalised before the next.

All figures of this section are at placement estimates unless marked:

============================================= ===== ===== ===== ===== ========= =========
Trial                                         Mean  Min   Max   Skew  Fast skew SRAM pins
============================================= ===== ===== ===== ===== ========= =========
Baseline (tree of the run)                    3.361 3.010 3.735 0.726 0.493     0.627
x_trim10: trim, 300 um, legalised each round  3.278 3.209 3.518 0.309 0.272     0.106
x_trim5: as x_trim10, not legalised           3.266 3.199 3.528 0.329 0.288     0.143
x_mactrim: as x_trim5 on the tree of 5.3      3.144 3.085 3.416 0.331 0.239     0.097
x_trim12: as x_trim10 with 200 um             3.252 3.174 3.552 0.378 0.231     0.078
============================================= ===== ===== ===== ===== ========= =========

x_trim10 moved 158 leaf buffers, removed 34 delay buffers and added 198
``sg13g2_buf_16`` pads, 164 cells more, about 5 % of the tree. Its log
(``reports/clock_trim.txt`` of the trial) shows the rounds:

.. code-block:: text

   as built               sinks 12412 mean 3.361 min 3.010 max 3.735 skew 0.726 p1 3.040 p99 3.631
   after reassignment     sinks 12412 mean 3.254 min 2.756 max 3.732 skew 0.975 p1 2.926 p99 3.514
   after round 1          sinks 12412 mean 3.267 min 2.853 max 3.645 skew 0.792 p1 3.022 p99 3.439
   after round 3          sinks 12412 mean 3.276 min 3.041 max 3.518 skew 0.477 p1 3.207 p99 3.415
   after round 6          sinks 12412 mean 3.278 min 3.209 max 3.518 skew 0.309 p1 3.211 p99 3.415

The latest pins left are single registers of gated branches that hang 540
to 710 um from their subtree's buffer behind a sink buffer
(``derm0.u_walker.u_w3_gate``, ``derm1.u_input.u_stage1_gate``). The
reassignment moves only buffers, and these subtrees offer no nearer net.
A 200 um limit moved 173 buffers but needed 658 pads and ended worse. A
trim must be judged after legalising: x_mactrim read 0.331 unlegalised and
0.526 once legalised, because its pads stood on their node's site.

5.2 Global-route check
----------------------

No trimmed tree was detail-routed, extracted or signed off. The trees were
only global-routed with the settings of ``grt.tcl`` and estimated on the
global routes:

================== ========= ========================== =====
Tree               Placement Global route, slow (range) Fast
================== ========= ========================== =====
Baseline           0.726     1.304 (3.055-4.359)        0.834
x_trim10           0.309     0.700 (3.019-3.719)        0.427
x_mactrim          0.526     0.627 (2.868-3.494)        0.377
x_trim11 (half RC) 0.460     0.765 (3.186-3.951)        0.627
================== ========= ========================== =====

For the baseline the global-route estimate (1.304) lies above its
extraction (1.025). Measured with the half-resistance clock RC, which
tracks the extraction best, the baseline reads 0.719 and x_trim10 0.409
(fast 0.180). A routed skew between 0.41 and 0.70 for x_trim10, against
1.025 today, is the expectation, and it has not been measured. On the
global routes the earliest pins left are the eight ``mac_if.g_entry``
branches (13 cells), which the trim balanced against wire delay that the
route does not have.

5.3 Other trials
----------------

Clustering the macro tree tightly helps the SRAM pins most and lowers the
insertion delay. Arguments added to ``clock_tree_synthesis``, at placement
estimates:

============================================== ===== ===== =========
Arguments                                      Mean  Skew  SRAM pins
============================================== ===== ===== =========
none (baseline)                                3.350 0.728 0.619
``-macro_clustering_max_diameter 300``, size 4 3.259 0.653 0.262
``-macro_clustering_max_diameter 300``, size 8 3.186 0.646 0.187
``-macro_clustering_max_diameter 200``, size 8 3.342 0.646 0.417
``-macro_clustering_max_diameter 500``, size 8 3.334 0.737 0.414
``-macro_clustering_max_diameter 150``, size 4 3.293 0.744 0.445
============================================== ===== ===== =========

The result does not move steadily with the setting, so only 300 um at size
8 is worth taking. A half-resistance clock RC applied during the trim
(x_trim11) did worse on the global route than the platform's RC.

Tried without benefit: ``-balance_levels`` and ``estimate_parasitics``
before the tree (identical trees), ``-distance_between_buffers 400``
(0.853), ``sg13g2_buf_4`` pads (x_trim8, stalls at 0.41 to 0.43 with the
mean 0.2 ns higher), reassigning register pins as well as leaf buffers
(x_trim7, 0.390), and midway ``sg13g2_buf_16`` repeaters on every leaf wire
over 300 um (x_trim2, 1.015).

5.4 Timing after the trim
-------------------------

The rest of ``cts.tcl`` (bus-clock stages, the SDC read again, setup and
hold repair and detailed placement) was run once on x_trim10, on 3
threads, at placement estimates:

=================================== ================ ==================
Figure                              ``8_cts`` of run x_trim10, repaired
=================================== ================ ==================
clk register skew, slow             0.726            0.309
Bus tree gap after matching, slow   -0.006           -0.094
s_axi_aclk / clk mean at the end    3.328 / 3.361    3.434 / 3.278
Setup WNS / TNS before repair, slow -1.265 / -26.15  -1.346 / -25.23
Hold WNS / TNS before repair, fast  -0.471 / -134.16 -0.371 / -80.41
Hold endpoints / buffers added      2,424 / 1,276    1,699 / 1,546
Setup WNS / TNS after repair, slow  -0.088 / -0.499  -0.320 / -3.837
Hold WNS after repair, slow / fast  +0.068 / +0.050  +0.115 / +0.050
=================================== ================ ==================

Hold starts better, yet repair added more hold buffers, which was not
looked into. The setup miss after repair is the ``s_axi_aclk`` to ``clk``
path ``axil.scramble_seed[14]`` to ``deseg1.record_entry[3][38]``
(-0.320, +0.07 in the run). Its launch clock is 0.11 ns later, because the
bus tree matching stopped with ``s_axi_aclk`` 0.094 ns late, its capture
clock 0.05 ns earlier, and its data path 0.23 ns longer after repair. The
trim lowers the ``clk`` mean by 0.08 ns, so the bus tree matching and the
``s_axi_aclk`` crossings must be checked with it.

5.5 Proposed next steps
-----------------------

The trim of 5.1 is the change proposed for ``cts.tcl``, with the macro
clustering of 5.3 as an option, once a trimmed tree has been routed and
extracted. Two further changes were proposed and not tried: a pads-only
trim in the ECO stage on the extracted database, one or two rounds with a
reroute and an extraction in between, to correct what no estimate
predicts; and a fixed lead of each 512x64 macro's capture branch after its
macro once the branches are balanced (after x_trim10 the leads are -0.05
to +0.04 ns).

6 Reproduction
==============

The trial target ``make flow-clock-trim-trial`` and its two scripts
(``clock_trim_tree.tcl`` and ``clock_trim_trial.tcl``) ran the trim with
the x_trim10 settings on a copy of ``7_place``. Run once in a build folder
holding the stages 1 to 7 of route-a3, on 3 threads, they gave the
figures of x_trim10 in every digit (register skew 0.309 slow, 0.272 fast)
in 9 minutes. The trim now runs inside the tree stage (``cts.tcl`` with
``flow/clock_trim.tcl``, section 8), so the trial target and its scripts
were removed. They stand in the history before commit c60b08a.

``make flow-clock-arrival-dump`` writes the table of every ``clk`` sink with
its arrivals and the chain of tree cells above it, and the table of every
tree cell, with placement, global-route or extracted parasitics
(``DUMP_PARASITICS``).

The study ran its own versions of these scripts from a scratch folder. The
committed ones are cleaned forms with fewer options, and the table gives
what each figure came from:

==================================== ==============================================
Figures                              Script
==================================== ==============================================
Trees rebuilt from ``7_place``       ``flow/trials/clock_trim_tree.tcl``. The trees
                                     of 2.5, 4 and 5.3 took extra tree arguments or
                                     left out passes, which it does not offer.
x_trim10 (5.1)                       ``flow/trials/clock_trim_trial.tcl``. The other
                                     trims took settings it does not offer.
Per-pin and per-cell tables (2, 3)   ``flow/trials/clock_arrival_dump.tcl``
Global routes of 5.2                 a study script with the commands of the dump's
                                     ``global_route`` mode, not in the repository
Percentiles, groups, tiles, paths,   Python analysis of the dump tables, not in the
correlations and delay sums (2 to 4) repository
Half-resistance clock RC (4.4, 5.2)  ``set_wire_rc -clock`` with half the platform's
                                     resistance, not in the repository
Routed wire by layer (4.4)           not in the repository
Timing after the trim (5.4)          a copy of ``cts.tcl`` after
                                     ``split_clock_nets``, not in the repository
==================================== ==============================================

The committed dump was run once, on the trimmed database with placement
parasitics, and its tables equal the study's tables of x_trim10 apart
from the names of the pads. Its ``global_route`` and SPEF modes have not
been run in this form.

7 Not checked
=============

- No trimmed tree was detail-routed, extracted or signed off. The routed
  benefit rests on the global-route and half-resistance estimates.
- Timing after the trim was measured once, at placement estimates. The
  trim adds about 160 clock cells, and their power was not estimated.
- The ``s_axi_aclk`` tree and its match to ``clk`` were not examined
  beyond 5.4.
- The trim's thresholds (300 um, 0.25 ns window, 0.12 ns step, 0.5 % and
  99.5 % bounds) were set once and not swept.

8 The trim in the tree stage
============================

8.1 Changes
-----------

Commit c60b08a puts the trim of section 5.1 into ``cts.tcl`` and changes
how the tree is built and estimated:

- The macro tree is clustered at 8 within 300 um (section 5.3).
- Clock nets are routed on Metal4 and Metal5, and the tree is built and
  trimmed on the wire RC of those layers (``set_flow_routing_layers``).
- Every stage reads the wire and via RC calibrated on route-a3's
  extraction (``flow/wire_rc.tcl``, ``runs/rc_calibration.rst``). The
  platform's resistance was 1.4 to 5.8 times the extracted one, which is
  the estimate error of section 4.4.
- A ``sg13g2_buf_16`` beside the ``s_axi_aclk`` pin drives the wire to the
  bus tree. The port's driver had read 0.6 ns on that wire at placement and
  1.3 ns on global routes, and the delay stages had been matched on the
  placement figure.

8.2 Trials on global routes
---------------------------

Each trial built the tree stage on one copy of a ``7_place`` of the RTL
before the register clean-up and was global-routed with the settings of
``grt.tcl``, without the global-route repair. All were read on the
calibrated RC. Figures are register skew in ns (slow / fast) and the mean
``s_axi_aclk`` arrival less the ``clk`` one at slow:

=========================================== =============== =============== ========
Trial                                       ``8_cts``       Global route    Bus gap
=========================================== =============== =============== ========
route-a3 (platform RC, no trim; 5.2)        0.726 / 0.493   1.238 / 0.795   +0.93
trim and macro clusters, platform RC (B)    0.322 / 0.226   0.468 / 0.179   +0.87
as B, clock nets on Metal4 and Metal5 (A)   0.351 / 0.200   0.414 / 0.185   +0.52
as A, calibrated RC (C)                     0.276 / 0.116   0.304 / 0.139   +1.02
as C, buffer at the bus pin (D)             0.276 / 0.116   0.304 / 0.146   +0.40
=========================================== =============== =============== ========

The ``8_cts`` figures of A and B are on the RC that each trial was built
on, the others on the calibrated RC. Trial D is the flow of commit
c60b08a. The trial scripts were scratch copies of the global-route stage
and are not in the repository. The remaining bus gap on global routes is
taken out by the ECO stage, which removes delay stages on the routed
extraction (``eco.tcl``).

9 Pin buffer, leaf relocation and far-sink buffers
==================================================

This is the third attempt at the 0.40 ns target. Route-a4 (section 8,
``runs/fourth_route.rst`` section 4) had left the latest pins behind
single sink buffers on gated branches whose leaf buffers stood far from
their flip-flops, and the ``clk`` pin drove the 1 mm root wire itself.
Three changes went into ``cts.tcl`` (commits e35b73c and 243b770):

- A ``sg13g2_buf_16`` beside the ``clk`` pin drives the root wire, as one
  already did for ``s_axi_aclk``.
- Each ``clk`` leaf buffer further than 80 um from its sinks moves onto the
  sink nearest their centroid before legalisation. The tree builder places
  a leaf on its topology's node, and where that node falls on a macro,
  legalisation had put it at the nearest free row, up to 1,060 um away.
- Each ``clk`` sink further than 250 um from its leaf buffer gets a
  buffer of its own.

The trim of section 8 runs after them, unchanged apart from its fanout
check. The figures are register skew in ns at slow, with the fast corner
after the slash where it was read:

=============================== =============== =============== ===============
Stage                           route-a4        route-a5        route-a6
=============================== =============== =============== ===============
Tree stage, trimmed (estimate)  0.274           0.301           0.302
Global route (estimate)         0.438 / 0.269   0.461 / 0.225   0.486 / 0.238
Routed, before the ECO          0.570 / 0.252   0.744 / 0.265   0.739 / 0.330
Final extraction                0.559 / 0.250   0.742 / 0.274   0.731 / 0.330
=============================== =============== =============== ===============

The target is missed a third time. The body of the distribution narrowed:
1 % to 99 % of the routed pins lie within 0.301 ns in route-a6 (2.633 to
2.934 ns), against 0.359 ns in route-a4, and the mean insertion delay fell
from 3.287 to 2.739 ns. The spread of all pins grew instead, from 0.559 to
0.731 ns, and it comes from about a dozen pins (routed arrivals of
route-a6's final extraction, slow corner):

- The latest are the read capture flops of ``param1`` and ``param0``
  (3.04 to 3.35 ns). Their gated branches reach the leaves 0.8 to 0.9 ns
  after their clock gates, against about 0.6 ns for the other gated
  branches, because the capture flops of each branch stand on both sides
  of the macros (most in the row along the north pin edge, a few in the
  channel south of the ``blkbuf0`` macros) and the branch's wires go round
  or over the macros.
- Four of them (``param1.access_read_data[2]`` and ``[11]``,
  ``param0.access_read_data[8]`` and ``[9]``) hang on far-sink buffers,
  which mend their slew (section 4.1 of ``runs/fifth_route.rst``) and add
  0.16 to 0.30 ns.
- The earliest pins (2.618 ns) are spare flip-flops and ordinary registers
  under the ungated ``clk_regs`` tree, 0.10 ns before the median.

The row ``clk_tree_skew`` of ``signoff/pending`` therefore stays, with
route-a6's figure. What would address the late group is placing each
``param`` macro's capture flops on one side of it, so that its branch can
be built as a compact cluster, or trimming after routing on the
extraction, which was proposed in section 5.5 and not tried.
