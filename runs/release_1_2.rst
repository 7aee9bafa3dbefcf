..
   ----------------------------------------------------------------------------
   release_1_2.rst  Release runs of release 1.2
   ----------------------------------------------------------------------------

===========================
Release runs of release 1.2
===========================

1 Starts
========

Each start is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
beside the lock, with ``build/`` linked to an empty folder under
``/var/cache``, on 2026-12-24 (UTC), on the machine of run rel11d (AMD
EPYC family 25 model 1, 15 cores under KVM) up to rel12e, and from rel12f
on a new machine of the same kind, after the first one stopped.

======  ========  =======  =====================================================
Run     Start     Commit   Result
======  ========  =======  =====================================================
rel12   02:17     4d7fd7b  Release 1.1's tree (``clock_distribution`` htree).
                           Stopped by hand in placement when trial t15c,
                           read again, came out better than that tree
                           (distribution record section 3).
rel12   02:27     ea2097e  The regions tree. Synthesis to detailed route
                           passed; the ECO stopped on DRT-0352 at 03:45
                           (section 3).
rel12b  04:20     2a4934f  Flow passed to the GDS; the machine stopped
                           during sign-off (section 4).
rel12c  06:58     ecee862  The release run: the port-register step
                           triggered at 0.45 ns. SIGNOFF PASS A0 and B0
                           (section 5).
rel12d  before    99f9fb0  Stopped by hand in its first stages when commit
        09:25              5efd3a8 changed the ECO's matching.
rel12e  09:25     5efd3a8  Reached detailed route; the machine stopped at
                           about 10:52, which ended it, and its build folder
                           was lost.
rel12f  14:21     5efd3a8  The code of trial t18v from an empty build folder,
                           on a new machine of the same kind (section 6).
rel12g  14:51     05dbe23  rel12f's flow with the ECO's subtree pads
                           (section 7).
======  ========  =======  =====================================================

Stage seconds of the second start: synthesis 70, floorplan to spares 82,
placement 305, tree 583, global route 838, detailed route 2,107.

2 Tree before the ECO
=====================

The tree stage of the second start built the same tree as trials t16 and
t17 (``reports/clock_regions.txt``): region means 0.554 ns apart at fast
and 1.29 ns at slow as built, 0.089 and 0.243 ns once matched, with the
``clk`` registers at 2.751 ns mean and 0.599 ns of skew at slow on the
estimate. The flow's reports of the ``clk`` and ``s_axi_aclk`` registers,
in ns:

==========================  ======================  ======================
Reading, slow               ``clk`` mean / skew     ``s_axi_aclk`` mean
==========================  ======================  ======================
Tree stage (estimate)       2.751 / 0.586           2.800
Global route                2.820 / 0.567           3.610
Routed, before the ECO      2.567 / 0.767           3.351
==========================  ======================  ======================

The routed row comes from ``flow/trials/routed_tree.tcl`` on a copy of the
start's ``10_route.odb`` (the same script read rel11d's routed database at
2.616 / 0.970 ns). On that extraction the region means spread over 0.511 ns
at slow and 0.175 ns at fast: ``channel_a``, which the tree stage had left
0.16 ns past the target at slow, stood at 2.929 ns, and the regions with
the long lines 0.2 ns under their estimate (2.418 to 2.648 ns). The
``clk`` port skew read 0.394 ns at slow (``mac_if.release1_valid``) and
0.111 ns at fast, ``s_axi_aclk`` 0.174 and 0.091 ns. The worst tree level
read 0.198 ns of slew at slow (level 2, 57 ``buf_8``), the leaves 0.166 ns
and the trunk levels 0.187 ns at most, over the 0.16 ns rule. Setup read
-0.095 ns at slow and hold -0.021 ns at fast before the ECO, and the clock
network power 19.70 mW at default activity (rel11d 20.50 mW).

3 ECO stop of the second start
==============================

The ECO's first reroute (1,212 nets) left global-route congestion
(GRT-0115), which rel11d's did not, and its detailed route ended with 0
violations. The antenna check then found 11 nets, ``repair_antennas``
added 36 diodes and routed them without ``-allow_congestion``, the global
router flagged the guides of the congested region, and the detailed router
refused them:

.. code-block:: text

   ECO: detailed route left 0 violations
   [INFO GRT-0012] Found 11 antenna violations.
   [INFO GRT-0015] Inserted 36 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Commit 2a4934f routes the diodes with ``-allow_congestion``, as the
reroute before them; the router's violation count after the detailed route
still decides. Where the congestion lies was not read. The column gap
holds the hub, where the root line's last cell, the two hub buffers and the
13 line heads (16 ``buf_16``) stand at one point, which makes it the first
place to look.

A copy of the second start's databases up to ``10_route`` ran the changed
ECO beside the release run (``rel12v``, 8 threads). It passed: the 36
diodes routed with 0 violations, one more antenna round added one diode,
and two repair passes ended clean. The bus trim removed five bus clock
stages, from 0.784 ns of tree gap at slow (0.380 at fast) to 0.065 ns
(0.045 ns):

.. code-block:: text

   ECO from setup -0.095 hold -0.044 ns, 12 pins within 5 % of a slew or
       capacitance limit or the data slew target
   ECO pass 2 starts from setup 0.076 hold 0.084 ns, 9 pins within 5 % ...
   ECO pass 3 starts from setup 0.013 hold 0.099 ns, 0 pins within 5 % ...
   ECO: clean after 2 repair passes
   ECO: the last detailed route left 0 violations

The ECO's setup margin at slow is 0.013 ns on the flow's extraction,
against 0.207 ns in rel11d. The final stage on that copy then found no
port register further than 0.40 ns from the mean, so the port-register
step changed nothing, and read (``reports/port_clock_final.txt``,
``final_timing.txt``, ``clock_trees_final.txt``):

.. code-block:: text

   clk        slow port skew 0.399 ns at blkbuf0.full_size\[0\]$_DFF_PN0_, mean 2.565 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.173 ns at axil.write_data\[23\]$_DFFE_PP_, mean 2.548 ns, within 0.45 ns
   slow  setup WNS    0.013 TNS      0.000   hold WNS    0.252 TNS      0.000
   fast  setup WNS    2.526 TNS      0.000   hold WNS    0.099 TNS      0.000
   data nets   data slew worst  0.932 ns at blkbuf0.read_data[22]$_DFF_PN0_/D, 0 nets over 1.00 ns
   clk         slow  registers  12405    2.565    2.255    3.031    0.775

4 Third start, rel12b
=====================

The start of commit 2a4934f at 04:20 UTC from an empty build folder passed
every flow stage: the ECO ended clean after two repair passes with 0
router violations, and the final stage wrote the GDS. The machine stopped
at about 06:50 UTC while the project's checks and the sign-off runs were
going, which ended the run, so it has no sign-off verdict and its build
folder was lost. Its flow figures, read from its reports before the stop:

- Final setup +0.136 ns at slow and hold +0.100 ns at fast (+0.242 ns at
  slow) on the flow's extraction; worst data slew 0.942 ns, no net over
  1.0 ns.
- The port-register step, then triggered at 0.40 ns, found
  ``blkbuf0.full_size[0]`` 0.419 ns from the ``clk`` mean at slow on the
  routed tree alone and sized one trunk buffer
  (``clkbuf_4_3__f_clock_tap_channel_a_net``, ``buf_8`` to ``buf_16``):
  port skew 0.380 ns at slow and 0.129 ns at fast for ``clk``, 0.169 and
  0.087 ns for ``s_axi_aclk``.
- ``clk`` registers 2.564 ns mean at slow, 2.254 to 3.038 ns (0.784 ns),
  SRAM clock pins 2.720 ns; ``s_axi_aclk`` 2.558 ns. Before the ECO the
  bus tree stood at 3.360 ns, and the ECO's bus trim took out five stages.
- Stage seconds: synthesis 60, placement 325, tree 636, global route 816,
  detailed route 2,299, ECO 2,249, final 751.

Commit ecee862 then let the port-register step act only beyond 0.45 ns,
the port skew target of release 1.2 (the sign-off limit of 0.50 ns less
the 0.05 ns margin), and size an outlier to within 0.40 ns, so that a
tree that holds the port skew alone is left as routed.

5 Earlier release run rel12c
============================

Run rel12c is the fourth start: commit ecee862 from an empty build folder
beside the lock, 06:58 to 09:49 UTC, exit status 0 after 2 h 51 min, on
the machine of section 1:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks passed on its final database (``FLOORPLAN CHECK
PASS``, ``SCAN SHIFT PASS``, ``RESET X PASS`` on the RTL and the final
netlist), ``make views`` built and checked the views of both levels, and
the base-layer comparison read ``IDENTICAL: 56 layers (51 base, 5
other)``. ``runs/signoff.csv`` is the one that the run wrote. Stage
seconds: synthesis 69, placement 297, tree 588, global route 787, detailed
route 2,236, ECO 2,260, final 348.

5.1 Against release 1.1
-----------------------

Sign-off figures at slow unless named otherwise; the flow's figures are
its own extraction of the final database. Rel11d is release 1.1's run.

=============================================  ==================  ==================
Figure                                         rel11d              rel12c
=============================================  ==================  ==================
Setup at slow, hold at fast (ns)               +0.217, +0.083      +0.273, +0.100
Output hold at fast (ns)                       +0.107              +0.112
``clk`` skew, slow (ns)                        1.032               0.816
``clk`` skew, fast, flow (ns)                  0.529               0.322
Port skew ``clk``, slow (ns)                   0.494               0.387
Port skew ``s_axi_aclk``, slow (ns)            0.322               0.202
Port-register step                             sized two buffers   idle (0.387 ns)
Mean ``clk``, ``s_axi_aclk``, slow (ns)        2.601, 2.585        2.561, 2.556
Mean ``clk``, ``s_axi_aclk``, fast (ns)        1.136, 1.058        1.118, 1.137
Region means apart, slow / fast, final (ns)    not built           0.508 / 0.178
Worst tree-level slew, final, slow (ns)        not read            0.199 (level 1)
Clock slew at the pins, typical (ps)           94.6                87.3
Clock-tree cells' power (mW)                   23.70               23.04
Power on the workload (mW)                     69.34               68.59
Worst data slew, flow (ns)                     1.004               0.950
Static IR drop, worst rail                     0.113 %             0.135 %
B0 edit path, trial / sign-off (ns)            +0.936 / +0.9365    +0.899 / +0.8993
Cells, cell area (um2)                         72,345, 1,405,516   71,403, 1,391,335
=============================================  ==================  ==================

The worst rail's drop now lies at ``clock_hub_1``, where the root line's
last cell, the hub buffers and the 13 line heads stand together
(1.62 mV).

5.2 Regions
-----------

The tree stage's table (``reports/clock_regions.txt``) read the region
means 1.283 ns apart at slow and 0.554 ns at fast as built, 0.243 and
0.089 ns once matched. ``flow/trials/routed_tree.tcl`` on a copy of the
final database (``TRIAL_STAGE=11_final``, a fresh extraction) read them
0.508 and 0.178 ns apart; its skew and port skews equal sign-off's
(0.816 ns, 0.387 ns). The extremes, in ns:

.. code-block:: text

   region          sinks  fast mean   spread   p1-p99  slow mean   spread   p1-p99
   channel_a         407     1.226    0.054    0.038     2.926    0.146    0.127
   channel_a_gates   485     1.199    0.225    0.157     2.846    0.504    0.347
   north_1           845     1.057    0.082    0.044     2.442    0.207    0.120
   south_1            95     1.048    0.084    0.083     2.418    0.198    0.196
   all             12415     1.118    0.322    0.217     2.561    0.816    0.570

``channel_a``, padded 0.16 ns past the target at slow by the tree stage,
is the late region, and the regions with long trunk lines came out 0.1 to
0.3 ns earlier than their estimate. By tree level on the same extraction,
levels 1 and 2 of the region trees (728 and 55 ``buf_8``) read 0.199 and
0.198 ns of slew at slow, the leaves 0.170 ns, and mixed levels of pad and
gate-level stages up to 0.190 ns, against the 0.16 ns rule. Clock network
power at slow with every clock net toggling was 20.70 mW.

5.3 Clock-tree power
--------------------

``make flow-clock-power`` on rel12c's final database with its A0 sign-off
folder (workload ``test=workload``, typical corner, 1.2 V;
``reports/clock_power.txt``), mW. Level 1 is the ``clk`` pin buffer,
levels 2 to 6 the root line, hub and lines, and the region trees and pads
follow:

.. code-block:: text

   kind              cells   area_um2  internal      wire tree_pins  reg_pins     total
   root and trunk      158     3536.3     1.223     1.167     0.709     0.000     3.100
   branch              746    17088.0     2.395     1.226     1.092     0.000     4.713
   leaf               2333    38071.6     4.848     2.535     0.008     2.918    10.315
   trim pad             43     1950.5     0.357     0.054     0.030     0.008     0.450
   clock gate          507    15638.3     1.160     0.021     0.100     0.000     1.282
   all                4181    83711.0    12.150     5.608     2.271     2.999    23.037

The trunk (levels 2 to 6, 32 ``buf_16``) takes 1.01 mW; the region trees'
levels 14 to 17 take 16.0 mW.

6 Start rel12f
==============

Run rel12f is commit 5efd3a8 (the code of trial t18v) from an empty
build folder, 14:21 UTC, on the new machine. Its flow passed every stage:
the ECO's region matching took one pad stage out of five regions and
added one short stage to three, the ECO ended clean after two repair
passes with 0 router violations, and the port-register step did not act.
A0's sign-off passed:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B0's sign-off did not end: at 17:17 UTC the kernel's out-of-memory killer
stopped its ``signoff run`` (12.9 GB resident) while the sign-off and B0
stages of start rel12g and the ECO of a trial (t19v, 8.5 GB) ran beside
it on the 47 GB machine, so the run ended with exit status 2 and is no
release run. The trial was stopped at once, and it ran again after
rel12g's sign-off (section 7). Before the stop the B0 trial read the edit
paths at +0.844 ns of setup at slow, the base-layer comparison read
``IDENTICAL: 56 layers (51 base, 5 other)``, the B0 views were checked,
and B0's checks up to ``rtl`` had passed.

A0's sign-off figures (``report.json``) and the flow's own, in ns unless
named:

=============================================  ==================
Figure                                         rel12f
=============================================  ==================
Setup at slow, hold at fast (sign-off)         +0.136, +0.097
``clk`` skew at slow (sign-off)                0.488
Port skew, worst clock, slow (sign-off)        0.270 (``s_axi_aclk``)
Port skew ``clk``, slow / fast (flow)          0.113 / 0.056
``clk`` mean latency, slow (sign-off)          2.482
Region means apart, slow / fast (flow)         0.122 / 0.054
Worst tree-level slew, slow (flow)             0.184 (level 7, pad stages);
                                               every other level 0.152 at most
Clock slew at the pins, typical (ps)           93.1
Clock-tree cells' power (mW)                   22.32 of 67.86
Worst data slew (flow)                         0.949, no net over 1.0
Static IR drop, worst rail                     0.129 % (1.54 mV)
=============================================  ==================

Against rel12c (section 5) the sign-off ``clk`` skew falls from 0.816 to
0.488 ns and the region means from 0.508 / 0.178 to 0.122 / 0.054 ns
apart, at 0.7 mW less tree power. On the ECO's input, the routed
extraction before any change, the ``clk`` sinks spread over 0.543 ns at
slow and the region means over 0.277 ns (``reports/eco_clock_regions.txt``),
against the 0.35 ns acceptance.

7 Release run rel12g
====================

Run rel12g is commit 05dbe23, rel12f's flow with the ECO's subtree pads
(distribution record section 5), from an empty build folder beside the
lock, 14:51 to 17:59 UTC, exit status 0 after 3 h 08 min with rel12f and
later trial t19v beside it:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks passed on its final database (``FLOORPLAN CHECK
PASS``, ``SCAN SHIFT PASS``, ``RESET X PASS`` on the RTL and the final
netlist), ``make views`` built and checked the views of both levels, and
the base-layer comparison read ``IDENTICAL: 56 layers (51 base, 5
other)``. ``runs/signoff.csv`` is the one that the run wrote. Stage
seconds: synthesis 69, placement 314, tree 598, global route 663,
detailed route 2,379, ECO 3,173, final 474.

On the ECO's input the ``clk`` sinks spread over 0.543 ns at slow and
the region means over 0.288 ns, as in rel12f. The region matching took a
pad stage out of five regions and added a short stage to three, and the
subtree pads then planned a spread of 0.28 ns with 32 stages at 27 places
(``reports/eco_clock_sizes.txt``). Three of them went to the two halves
of ``channel_a``'s tree: after the matching had taken one of its pad
stages out, the region read about 0.25 ns earlier than the matching
expected, most likely because the timer no longer read the merged net
with its extracted wire. ``channel_a`` ended 0.15 ns after the next
region, and the region means 0.265 ns apart at slow
(``reports/clock_regions_final.txt``). The ECO ended clean after two
repair passes with 0 router violations.
``make flow-clock-arrival-dump`` on the final database with its
extraction puts the ends of the 0.439 ns in ``channel_a``: the latest
sinks (2.816 ns at slow) are its registers behind the two pads above
``clkbuf_1_1_0_clock_tap_channel_a_net``, and the earliest (2.378 ns)
the registers of ``blkbuf1.u_gate_read_data.icg_copy2`` and other small
gate copies in ``channel_a_gates``. In t19v (section 8) the latest sinks
are again ``channel_a``'s, behind the one pad above its tree, and the
earliest those of ``derm1.u_walker.u_w2_gate.icg_copy1`` in
``north_3_gates`` (2.392 ns).

7.1 Against release 1.1 and rel12c
----------------------------------

Sign-off figures at slow unless named otherwise; the flow's figures are
its own extraction of the final database.

=============================================  ==================  ==================  ==================
Figure                                         rel11d              rel12c              rel12g
=============================================  ==================  ==================  ==================
Setup at slow, hold at fast (ns)               +0.217, +0.083      +0.273, +0.100      +0.102, +0.099
Output hold at fast (ns)                       +0.107              +0.112              +0.113
``clk`` skew, slow (ns)                        1.032               0.816               0.439
``clk`` skew, fast, flow (ns)                  0.529               0.322               0.210
Port skew ``clk``, slow (ns)                   0.494               0.387               0.142
Port skew ``s_axi_aclk``, slow (ns)            0.322               0.202               0.287
Mean ``clk``, ``s_axi_aclk``, slow (ns)        2.601, 2.585        2.561, 2.556        2.523, 2.538
Mean ``clk``, ``s_axi_aclk``, fast (ns)        1.136, 1.058        1.118, 1.137        1.104, 1.137
Region means apart, slow / fast, final (ns)    not built           0.508 / 0.178       0.265 / 0.113
Worst tree-level slew, final, slow (ns)        not read            0.199 (level 1)     0.171 (level 8)
Clock slew at the pins, typical (ps)           94.6                87.3                91.2
Clock-tree cells' power (mW)                   23.70               23.04               22.49
Power on the workload (mW)                     69.34               68.59               68.12
Worst data slew, flow (ns)                     1.004               0.950               0.948
Static IR drop, worst rail                     0.113 %             0.135 %             0.128 %
B0 edit path, trial / sign-off (ns)            +0.936 / +0.9365    +0.899 / +0.8993    +0.894 / +0.8936
Cells, cell area (um2)                         72,345, 1,405,516   71,403, 1,391,335   71,615, 1,390,164
=============================================  ==================  ==================  ==================

Setup at slow fell from +0.273 to +0.102 ns. The worst path
(``deseg0.tail_pending`` to ``deseg0.write_data[2]``) is a data path
that the ECO's repair left at +0.102 ns on the flow's extraction as well;
it was not traced to the pads. The only tree level over the 0.16 ns rule
is level 8 (16 ``buf_4`` pad stages and one ``buf_16``).

8 Trial t19v
============

Commit c99be75 plans the subtree pads on the arrivals read before the
region matching, shifted by the matching's expected region shifts. Its
ECO and final stage ran on a copy of rel12g's ``10_route.odb`` (t19v,
8 threads), so the two differ only in that change.

The pads planned a spread of 0.28 ns with 28 stages at 25 places; one
still went above the whole of ``channel_a``'s tree
(``clkbuf_0_clock_tap_channel_a_net``), none at its halves. The ECO ended
clean after two repair passes with 0 router violations, and the final
stage read, on the flow's extraction (``reports/final_timing.txt``,
``clock_trees_final.txt``, ``port_clock_final.txt``,
``clock_regions_final.txt``):

.. code-block:: text

   slow  setup WNS    0.284 TNS      0.000   hold WNS    0.243 TNS      0.000
   fast  setup WNS    2.586 TNS      0.000   hold WNS    0.096 TNS      0.000
   clk         slow  registers  12405    2.538    2.392    2.790    0.398
   clk        slow port skew 0.171 ns at mac_if.release1_valid$_DFF_PN0_, mean 2.538 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.285 ns at axil.write_data\[24\]$_DFFE_PP_, mean 2.539 ns, within 0.45 ns
   region means at fast: 1.059 to 1.147 ns, 0.088 apart
   region means at slow: 2.451 to 2.663 ns, 0.212 apart
   clk             8      16     0.182  buf_16 1, buf_4 15

Against rel12g the ``clk`` skew falls from 0.439 to 0.398 ns and the
region means from 0.265 / 0.113 to 0.212 / 0.088 ns apart, and setup
reads +0.284 against +0.102 ns. These are the flow's figures on a trial;
in rel12f and rel12g the flow's final skew equalled sign-off's to the
picosecond, but no sign-off ran on t19v, and 0.398 ns leaves no room for
the spread between two routes of one commit. ``channel_a`` is still the
latest region: padding a whole region's tree lowers the skew but undoes
the region matching, and the pads do not yet leave that to it. The level
of pad stages reads 0.182 ns, over the 0.16 ns rule.

9 Trial t20v
============

Commit 413cae6 leaves the root of each region's tree to the region
matching, so that no pad lifts a whole region. Its ECO and final stage
ran on another copy of rel12g's ``10_route.odb`` (8 threads). The pads
planned a spread of 0.28 ns with 31 stages at 28 places, the ECO ended
clean after two repair passes with 0 router violations, and the final
stage read, on the flow's extraction:

.. code-block:: text

   slow  setup WNS    0.102 TNS      0.000   hold WNS    0.240 TNS      0.000
   fast  setup WNS    2.586 TNS      0.000   hold WNS    0.095 TNS      0.000
   clk         slow  registers  12405    2.520    2.365    2.757    0.392
   clk         fast  registers  12405    1.103    1.011    1.192    0.181
   clk        slow port skew 0.157 ns at mac_if.release1_valid$_DFF_PN0_, mean 2.520 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.283 ns at axil.write_data\[24\]$_DFFE_PP_, mean 2.538 ns, within 0.45 ns
   region means at fast: 1.059 to 1.145 ns, 0.086 apart
   region means at slow: 2.452 to 2.648 ns, 0.196 apart
   clk             3      26     0.186  buf_16 12, buf_4 5, buf_8 9
   clk             8      16     0.172  buf_16 1, buf_4 15

Against t19v the ``clk`` skew falls from 0.398 to 0.392 ns and the
region means from 0.212 to 0.196 ns apart at slow; ``channel_a`` is still
the latest region (2.648 ns), 0.074 ns after the next, without a pad
above its tree, so its distance is the region matching's own residual,
not the pads'. Two tree levels now stand over the 0.16 ns rule (level 3
at 0.186 ns and the level of pad stages at 0.172 ns); which cell of level
3 reads it was not looked at. No sign-off ran on t20v, and 0.392 ns
leaves 8 ps for the spread between two routes.

10 Not done
===========

- Where the ECO's reroute leaves congestion was not read. The IR drop's
  worst point at the hub shows the same crowding.
- The 0.35 ns acceptance before the ECO (0.543 ns in rel12g) and the
  0.40 ns skew target (0.439 ns) are missed; the region means are not
  within 0.10 ns (0.265 ns at slow); one tree level stands over the
  0.16 ns slew rule (0.171 ns).
- No release run of commits c99be75 or 413cae6 has been made; trials
  t19v and t20v are the flow's figures only.
- The ECO's leaf sizes for skew and for slew read the tree after the
  region matching, whose removed stages leave merged nets that the timer
  may read without their extracted wire; this was not checked.
- The setup loss from rel12c to rel12g (+0.273 to +0.102 ns) was not
  traced to its cause.
- rel12f's B0 sign-off was stopped by the out-of-memory killer; two
  sign-off runs and a trial ECO side by side need more than the 47 GB of
  the machine.
