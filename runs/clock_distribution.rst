..
   ----------------------------------------------------------------------------
   clock_distribution.rst  clk distribution round the macros, release 1.2
   ----------------------------------------------------------------------------

=========================================
clk distribution round the macros
=========================================

1 Design
========

The tree stage (``flow/cts.tcl`` with ``flow/clock_regions.tcl``) no
longer lets the builder build one H-tree over the core. It groups the
``clk`` sinks by the floorplan and builds only inside each group:

- **Regions.** The placed block-buffer macros give the south band (below
  row 1), the north band (above row 4), the east column (east of the
  macros) and the channels between facing rows (``channel_a`` and
  ``channel_b``, any space of at least 50 um). Each sink goes to the
  region that holds it, and a sink in the column gap or beside a macro row
  goes to the nearest channel. A band or the east column splits at the
  median of its longer side until no part spreads over 900 um
  (``region_span``), which gives four parts of the north band, two of the
  east column and five of the south band. Every spare flip-flop falls in
  the region that holds it.
- **Taps.** Each region has a tap (``clock_tap_<region>``, ``buf_16``) at
  the centroid of its registers and SRAM clock pins, a channel's in the
  column gap level with it. The region's clock gates hang on a second tap
  beside it (``clock_tap_<region>_gates``), so that the gated registers,
  a gate and a small tree further down, are matched as a region of their
  own.
- **Trunk.** The ``clk`` pin buffer drives a root line up the column gap
  to a hub level with the space between the two channels, and the hub
  drives one line to each region: up or down the gap, then along the band
  or channel, and for the east column along the nearest channel and then
  up or down the column. The lines are ``buf_16`` repeaters at most 900 um
  apart in release 1.2 and 700 um from commit b5cac5c (``trunk_segment``), placed by the script outside the macros, and
  are routed on Metal4 and Metal5 as every clock net.
- **Region trees.** The builder runs with ``-clk_nets`` on the tap nets,
  the gated nets and ``s_axi_aclk``, and with ``-no_insertion_delay``, so
  that gates and SRAM clock pins are sinks of their region's tree like the
  registers. The taps are locked while it runs: given nets, it clones a
  driver whose sinks spread far apart.
- **Gated branches.** A gate that drives its registers directly gets one
  ``buf_4`` level beneath it, the level that the builder gives a larger
  gated branch.
- **Matching.** The mean register arrival of each region is matched to the
  latest region's as built, at slow and at fast, by delay stages above the
  early region's tap: long stages (``buf_16`` driving 300 um of wire) and
  short ones (``buf_4`` driving the next cell), in the mix that leaves the
  smallest gap at the worse corner. Two thirds of each plan go in the first
  round, and the stage delays are scaled by what each round's stages did.

The tree stage writes the region means and spreads at both corners as
built and as matched to ``reports/clock_regions.txt``.

2 Trials
========

Each trial runs the tree stage on 4 threads on a copy of the flow's
``7_place`` database, which the release 1.2 flow leaves as release 1.1's
(run rel11d, commit 7cf05c3). Figures are placement estimates of the tree
stage over the 12,415 ``clk`` register clock pins, in ns.

- **t15a**: regions and trunk, gates on the registers' taps with a step
  that moved late gates one tree level up, and matching that chases the
  latest region round by round.
- **t15b**: gates on taps of their own.
- **t15c**: the matching target held at the tree as built (routed, section
  3).
- **t16**: t15c with the buffer level under gates that drove their
  registers directly.
- **t17**: t16 with a region more than the tolerance past the target
  losing its last stage. It came out as t16, since no region was past it
  at both corners.

========  ===========  ===========  ===========  ===========  =============
Trial     Mean, slow   Skew, slow   p1 to p99    Skew, fast   Region means
========  ===========  ===========  ===========  ===========  =============
t15a      2.981        1.028        0.858        0.412        0.243 / 0.089
t15b      3.203        0.767        0.431        0.287        0.360 / 0.120
t15c      2.753        0.709        0.242        0.289        0.128 / 0.078
t16, t17  2.751        0.599        0.308        0.236        0.243 / 0.089
========  ===========  ===========  ===========  ===========  =============

Region means gives the spread of the region means at slow and at fast
after matching. As built, before any stage, the region means of t15c
spread over 1.29 ns at slow (1.485 ns in ``south_2``, which holds 99
registers 744 um from the hub, to 2.775 ns in ``north_4_gates``, 2,620
gated registers at the end of the 2,454 um line to the north-east).

In t15a the gated registers stood 0.4 to 0.6 ns after their ungated
neighbours, a gate and a small tree below the region's leaves. A step
that moved each such gate one tree level up made the spread worse, since
the upper nets lie far from the gates, and was dropped for the gate taps
of t15b. With the gates on taps of their own, every region's registers
spread over less than 0.25 ns from 1 % to 99 % at slow. The 13 registers
further than 0.2 ns from their region's mean in t15c were all early, each
behind a gate that drove it directly; t16 gives those gates a buffer
level.

In t15b the matching chased its own overshoot: a region padded past the
latest one became the target of the next round, and the mean rose to
3.20 ns. t15c holds the target. In t16 and t17 ``channel_a`` ended
0.16 ns past the target at slow but not at fast, since its stages scale
by more from fast to slow than its tree, and no mix of the two kinds can
take delay out: this is the 0.243 ns of region means at slow.

3 Routed trial t15c
===================

Trial t15c ran on through the flow's global-route and route stages (4 and
8 threads) in its own build folder, and ``flow/trials/routed_tree.tcl``
read its routed database on a fresh OpenRCX extraction with sign-off's
capacitance scales. The same script read run rel11d's ``10_route.odb``
(release 1.1, before its ECO) as the reference. Clock network power is
OpenROAD's ``report_power`` at slow with every clock net toggling at its
rate, the gating not counted, so it compares trees only.

The first reading of t15c was wrong. The trunk and tap nets had taken the
names of their buffers, as the spare cells' tie nets do, and the trial
script read the routed database without the ECO's renaming of such nets
(``rename_nets_of_instances``). The SPEF reader then took a net's nodes
(``clock_tap_north_4_gates:30``) for pins of the cell of that name and
dropped them (STA-1652, 904 nets), so the long lines lost most of their
wire. That reading gave 1.006 ns of skew and region means 0.60 ns apart,
and release 1.2's run was first started on release 1.1's tree on it. The
trunk nets now take a ``_net`` suffix (``clock_regions::buffer``), the
trial script renames as the ECO does, and the figures below are read from
the copy ``10_routen`` of t15c's routed database with the nets renamed.

=====================================  ================  ================
Routed extraction, before the ECO      rel11d            t15c
=====================================  ================  ================
``clk`` mean, slow / fast (ns)         2.616 / 1.144     2.553 / 1.111
``clk`` skew, slow / fast (ns)         0.970 / 0.440     0.777 / 0.283
``clk`` 1 % to 99 %, slow (ns)         0.636             0.414
Region means, slow / fast (ns apart)   not built         0.364 / 0.113
``s_axi_aclk`` mean, slow (ns)         3.187             3.427
Port skew ``clk``, slow / fast (ns)    0.534 / 0.265     0.219 / 0.092
Port skew ``s_axi_aclk``, slow (ns)    0.334             0.135
Worst tree-level slew, slow (ns)       0.584 (level 2)   0.205 (level 2)
Setup at slow, hold at fast (ns)       +0.088 / -0.025   -0.140 / +0.033
Clock network power (mW)               20.50             17.80
=====================================  ================  ================

The trial is better than release 1.1's tree in skew, in both port skews
and in clock network power, so release 1.2 carries it
(``clock_distribution`` set to ``regions`` in ``flow/route_settings.tcl``).
It misses the 0.35 ns acceptance, and the ``clk_tree_skew`` row stays
pending.

What limits it: the region means, matched to 0.128 ns at slow on the tree
stage's estimate, spread over 0.364 ns once routed. The estimate read
every region later than the route, by 0.03 to 0.12 ns for the channel
regions, whose lines from the hub are about 270 um long, and by 0.15 to
0.31 ns for the others (1.2 to 2.5 mm):

.. code-block:: text

   region            estimate   routed   (mean at slow, ns)
   channel_a           2.749     2.695
   channel_a_gates     2.789     2.758
   channel_b           2.759     2.641
   north_4_gates       2.766     2.530
   south_5             2.704     2.394

A probe on the first, wrong reading scaled the estimate's clock wire
resistance by 0.25 to 1.0 and its capacitance by 0.85, and the spread of
those differences stayed within 0.1 ns of where it was; it was not
repeated on the renamed copy. Inside the regions the registers spread
over 0.05 to 0.23 ns from 1 % to 99 % at slow, and the gated regions'
extremes (0.43 to 0.53 ns from earliest to latest) set the rest of the
0.777 ns. The leaf levels of the region trees stood at 0.19 to 0.21 ns of
slew at slow, over the 0.16 ns rule, where the tree stage sizes only 90 %
of the leaves to it; the trunk's levels stood at 0.164 ns at most.

The bus tree, matched to the ``clk`` estimate at the tree stage and padded
again at global route, stood 0.87 ns after ``clk`` on the route; the ECO's
bus trim, which takes the bus tree back in release 1.1 (0.60 ns in
rel11d), was not run on the trial. Setup and hold are those before the
ECO. Trial t17 (the flow's code, t16's tree) was stopped in detailed
route to give its cores to the release run, which builds the same tree.

4 Trial t18: slew sizing, shorter trunk segments, routed matching
=================================================================

Trial t18 ran commit b5cac5c from an empty build folder (flow stages on
4 threads, detailed route and ECO on 8) beside the fourth release start,
and changed three things against that start's commit:

- every level of the builder's region trees, not only the leaves, takes
  its size for 0.15 ns of slew at slow on the estimate
  (``region_tree_slew``), from the top level down; the designed trunk
  keeps its ``buf_16``. The release start's tree stage had read its
  levels one and two at 0.188 and 0.211 ns on its own estimate;
- trunk repeaters at most 700 um apart (``trunk_segment``, 900 before);
- the ECO matches the region means again on its extraction
  (``clock_regions::match_routed``): one round in which each region may
  lose pad stages or gain long and short ones, by the delays that the tree
  stage's stages of each kind show on the extraction.

The tree stage gave 54 level-two buffers ``buf_16`` and 7 level-one ones
``buf_16``, and downsized 155 leaves to ``buf_2``. In ns, from the flow's
reports and from ``flow/trials/routed_tree.tcl`` on its routed database:

=====================================  ================  ================
Reading                                Fourth start      t18
=====================================  ================  ================
Tree stage: ``clk`` skew slow          0.599             0.496
Tree stage: region means slow / fast   0.243 / 0.089     0.132 / 0.080
Tree stage: worst level slew, slow     0.211 (level 2)   0.166 (level 3)
Global route: setup at slow            -0.345            -0.059
Global route: ``clk`` skew slow        0.567             0.519
Routed: ``clk`` skew slow / fast       not read          0.543 / 0.205
Routed: region means slow / fast       not read          0.288 / 0.104
Routed: port skew ``clk`` slow         not read          0.183
Routed: worst level slew, slow         not read          0.184 (level 3)
Routed: clock network power (mW)       not read          19.90
=====================================  ================  ================

The first start's routed reading of the same tree as the fourth start's
(section 3 of the release record) was 0.767 ns of skew, 0.511 / 0.175 ns
of region means and 0.198 ns of worst level slew at 19.70 mW.

The ECO's matching took the region means from 0.288 to 0.146 ns apart at
slow and left them 0.103 ns apart at fast (``reports/eco_clock_regions.txt``).
It planned on a long stage of 0.118 ns at slow (5 such stages measured)
and a short one of 0.134 ns (100 measured). The short stages added what
was planned (0.125 to 0.140 ns at slow), but a first long stage above a
tap added about 0.20 ns, since a long stage's own delay leaves out the
wire out to it from the cell before: ``east_1`` went from 2.537 to
2.740 ns for one long stage. The final stage on t18 read (flow's
extraction, ``reports/final_timing.txt``, ``clock_trees_final.txt``,
``port_clock_final.txt``, ``clock_regions_final.txt``):

.. code-block:: text

   slow  setup WNS    0.186 TNS      0.000   hold WNS    0.233 TNS      0.000
   fast  setup WNS    2.511 TNS      0.000   hold WNS    0.098 TNS      0.000
   clk         slow  registers  12405    2.682    2.321    2.829    0.508
   clk         fast  registers  12405    1.171    0.994    1.264    0.270
   s_axi_aclk  slow  registers    124    2.692    2.570    2.957    0.387
   clk        slow port skew 0.133 ns at arbiter.u_buffer.output_q\[40\]$_DFF_P_, mean 2.682 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.265 ns at axil.write_data\[24\]$_DFFE_PP_, mean 2.692 ns, within 0.45 ns
   region means at slow: 2.611 to 2.757 ns, 0.146 apart
   clk             3      24     0.182  buf_16 9, buf_4 1, buf_8 14
   clk             7      20     0.176  buf_4 20

The port-register step did not act. Two clock cells stood over the 0.16 ns
rule, both in ``channel_a`` (a probe listed every tree buffer over
0.155 ns on the ECO's last extraction): the builder's
``clkbuf_1_1_0_clock_tap_channel_a_net`` (``buf_8``, 0.182 ns), sized for
0.15 ns on the estimate, and one short pad stage (``buf_4``, 0.176 ns),
which the tree stage adds after its sizing. Stage seconds: tree 575,
global route 685, detailed route 2,208, ECO 2,893, final 457.

Commit 5efd3a8 then matches in the ECO with short stages only and sizes
up, once, every tree buffer whose loads read over 0.16 ns on the ECO's
extraction (``clock_trim::size_for_slew``). Its ECO and final stage ran
on a copy of t18's routed database (t18v, 8 threads). The ECO took one pad
stage out of five regions and added one short stage to three
(``reports/eco_clock_regions.txt``, target ``south_5``, 0.067 ns of worst
residual expected), sized one buffer for the slew rule
(``clkbuf_1_1_0_clock_tap_channel_a_net``, 0.184 ns) and ended clean after
two repair passes. The final stage read:

.. code-block:: text

   slow  setup WNS    0.208 TNS      0.000   hold WNS    0.242 TNS      0.000
   fast  setup WNS    2.574 TNS      0.000   hold WNS    0.100 TNS      0.000
   clk         slow  registers  12405    2.498    2.187    2.675    0.487
   clk         fast  registers  12405    1.093    0.938    1.191    0.254
   s_axi_aclk  slow  registers    124    2.553    2.429    2.844    0.415
   clk        slow port skew 0.135 ns at arbiter.u_bank1.rd_data_q\[65\]$_DFF_P_, mean 2.498 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.291 ns at axil.write_data\[24\]$_DFFE_PP_, mean 2.553 ns, within 0.45 ns
   region means at fast: 1.058 to 1.144 ns, 0.086 apart
   region means at slow: 2.438 to 2.560 ns, 0.122 apart
   clk             7      17     0.183  buf_16 1, buf_4 16

Every tree level but one stood within 0.16 ns at slow; level 7, of pad
stages, read 0.183 ns. Against the fourth release start's final database
(rel12c, release record section 5) the ``clk`` skew falls from 0.816 to
0.487 ns and the region means from 0.508 / 0.178 to 0.122 / 0.086 ns
apart; both miss their targets (0.40 and 0.10 ns). These are the flow's
figures on a trial, not sign-off's. The fast-corner skew rose in the ECO
from 0.205 to 0.254 ns, where the leaf sizing for skew took five
gate-level buffers of early gated groups down to ``buf_2``. Release run
rel12e of commit 5efd3a8 started at 09:25 UTC.

5 Subtree pads in the ECO
=========================

With the region means matched, the ``clk`` skew is set by the sinks at
either end of the block. ``make flow-clock-arrival-dump`` on the tree
stage's database of release start rel12f (commit 5efd3a8, placement
estimates) read 0.485 ns of skew at slow, 2.325 to 2.810 ns, and
``flow/trials/gate_branches.py`` on its tables showed where the ends lie:

- the earliest sinks are the single registers of clock-gate copies
  (``blkbuf0.u_gate_read_data.icg_copy2`` and ``copy13`` in
  ``channel_a_gates``): the gate's buffer level (``clock_gate_level_*``)
  is one level, where the builder gives a gate copy with four registers
  two, so they stand about 0.14 ns before their neighbours, and 0.25 ns
  before their region's mean, at slow;
- gates fed at the same level of their gate tap's tree reach their clock
  pins 2.11 to 2.33 ns, since some hang under a far-sink buffer
  (``clock_far_*``, ``buf_2``) or a level more;
- in the ungated regions a few leaf nets hang one builder level higher
  than the rest (``north_1``, ``north_4`` and ``east_2``, 0.13 to 0.19 ns
  early);
- the latest sinks are the 64 registers of ``deseg0.u_gate_crc.icg`` in
  ``east_2_gates``, behind a far-sink ``buf_2`` and a split level.

Commit 05dbe23 adds a step to the ECO after the leaf sizes
(``clock_regions::pad_early_subtrees``): on the extraction, each early
subtree, taken from the top of its tree, gets short pad stages (the
``buf_4`` of the region pads) at its clock input until its earliest sink
stands within a spread of the latest sink of the block, where its own
latest sink then stays at or below the block's latest at both corners;
otherwise its children are tried, and below the last cell its sinks. The
smallest spread, in steps of 0.02 ns from 0.24 ns, whose plan needs at
most 40 stages (``skew_pad_limit``) is taken. Late subtrees are left as
they are.

``make flow-subtree-pads`` runs the step on a copy in memory of a tree
stage's database with placement estimates. On rel12f's ``8_cts.odb`` it
chose a spread of 0.30 ns and put 28 stages at 25 places (14 builder
buffers, 4 of them the roots of a region tree, 10 clock gates and one far-sink buffer),
with a short stage read at 0.136 ns at slow and 0.057 ns at fast:

.. code-block:: text

   clk        before the pads        sinks 12415 mean 2.628 min 2.325 max 2.810 skew 0.485 p1 2.508 p99 2.758
   clk        after the pads         sinks 12415 mean 2.659 min 2.500 max 2.810 skew 0.310 p1 2.541 p99 2.776
   region means at slow: 2.572 to 2.705 ns, 0.133 apart   (after; 2.566 to 2.701 before)

This is an estimate before routing, the reading that section 3 found
0.2 to 0.3 ns better than the route; in the ECO the step works on the
extraction. In rel12c the 43 region pad stages of the tree took 0.450 mW
on the workload (release record section 5.3), about 10 uW each.

In the ECO of release run rel12g the step took the sign-off ``clk`` skew
to 0.439 ns from 0.488 ns in start rel12f, whose route it shares up to
the ECO's input (0.543 ns there in both), at 22.49 mW of tree power
against 22.32. It planned on the arrivals after the region matching, and
three of its stages went above ``channel_a``'s tree, whose registers then
ended the latest; trial t19v of commit c99be75, which plans before the
matching, read 0.398 ns on the flow's final extraction (release record
sections 7 and 8).

6 Not done
==========

- The tree stage's estimate of the bus tree is 0.62 ns below its global
  route (as in rel11d), so the global-route stage pads ``s_axi_aclk``
  back up; the bus tree was not matched again for the regions.
- No trial ran the ECO, the final stage or sign-off, so no trial has a
  workload power figure; the clock network power of section 3 is
  OpenROAD's ``report_power`` with every clock net toggling at its rate.
  The release run gives the workload figure.
- The region trees' own skew (0.2 to 0.5 ns at slow in the gated regions,
  max to min) is worked on by the ECO's subtree pads, from the early end
  only. Late subtrees (on the tree stage's estimate, gates behind
  far-sink buffers and split levels) are not: the tree stage still adds
  those buffers, and the ECO's leaf sizes move a late leaf by one size
  step at most. The pads may lift a whole region's tree, which the region
  matching then does not see.
- The gate branches of one region are not built with equal levels at the
  tree stage; a single-register gate copy keeps one buffer level where a
  larger copy has two, and the ECO pads it afterwards.
