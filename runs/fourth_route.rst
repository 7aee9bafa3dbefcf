..
   ----------------------------------------------------------------------------
   fourth_route.rst  Closing run route-a4 of A0, with B0 from its database
   ----------------------------------------------------------------------------

==========================================
Closing run route-a4 and the B0 stepping
==========================================

1 Run
=====

Run route-a4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 6378188, with ``build/`` linked to an empty folder. It
started at 21:06 UTC and built the A0 level from the RTL without the
duplicate registers (``runs/rtl_registers.rst``), with the calibrated
wire RC (``runs/rc_calibration.rst``), the clock-tree stage of
``runs/clock_skew.rst`` section 8, the read capture and B0 placement of
``runs/b0_readiness.rst``, and the removal of rebuffer chains. The run
then signed off A0 and wrote A0's views. The B0 trial and the B0 stage
stopped at their first check, so B0 was completed afterwards on the same
A0 stages, as section 8 describes.

The stages took the times below (seconds, 4 threads, detailed routing and
the ECO on 8):

=================== ========= ========= =====================================
Stage               route-a3  route-a4  Result in route-a4
=================== ========= ========= =====================================
1_synth             86        59        49,634 logic cells
2 to 6              73        58        427 spare groups, 3 at the B0 taps
7_place             227       162       setup -0.04 ns (ideal clocks)
8_cts               586       704       register skew 0.272 ns (estimate)
9_grt               1,340     292       0 overflow, setup -0.226 ns
10_route            3,122     1,868     0 router violations, 5,226,670 um
10_eco              2,958     1,986     three passes, 0 router violations
11_final            233       193       setup +0.013, hold +0.001 ns
=================== ========= ========= =====================================

2 Estimates against extraction
==============================

The flow's estimate of the worst 1,000 endpoints at global route was
compared with the extraction of ``10_route`` before the ECO
(``make flow-rc-correlation`` cases, slow corner, ``func`` with
``scan_en`` held). The difference is estimated less routed slack, in ns:

=========================== ========= ========= ========== ========== =========
Run and estimate            Estimated Routed    Mean       Standard   Endpoints
                            WNS       WNS       difference deviation
=========================== ========= ========= ========== ========== =========
route-a3, platform RC       -1.486    -1.330    -0.152     0.347      1,000
route-a4, calibrated RC     -0.226    -0.058    -0.254     0.212      1,000
route-a4, ideal clocks      +0.207    +0.242    -0.183     0.209      1,000
=========================== ========= ========= ========== ========== =========

The global-route WNS now lies 0.168 ns below the routed one, against the
aim of about 0.15 ns, and the spread between endpoints fell by 0.14 ns.
Both WNS endpoints of the estimate are the reset synchronizers' first
stages (``axi_reset_sync.stage1`` at -0.226 estimated, +0.001 routed). The
estimate stays pessimistic by about 0.2 ns on the clock arrivals and 0.25
ns on data, as the table's launch and capture columns read 0.208 and
0.195 ns.

The routed database before the ECO read setup -0.058 ns and hold +0.001 ns
(fast), against -1.330 ns and -0.082 ns in route-a3. Its first pass
buffered 16 nets with a pin over or within 5 % of a slew or capacitance
limit and routed 223 nets again, against 866 in route-a3. The ECO then
took three passes, not one. Each reroute moved a
different path by about 0.27 ns (pass 2 started at -0.278 ns on
``axil.access0_request``, pass 3 at -0.268 ns on a ``derm1`` FIFO entry),
and each was mended by sizing one or two cells:

.. code-block:: text

   ECO from setup -0.058 hold 0.001 ns
   ECO pass 2 starts from setup -0.278 hold -0.001 ns, 1 pins within 5 % of a slew or capacitance limit
   ECO pass 3 starts from setup -0.268 hold 0.000 ns, 0 pins within 5 % of a slew or capacitance limit
   ECO pass 4 starts from setup 0.013 hold 0.001 ns, 0 pins within 5 % of a slew or capacitance limit

The cause of the 0.27 ns steps has not been traced.

3 Rebuffer chains
=================

A first start of this run, stopped after global route, showed two paths
of ``deseg0`` at -0.63 ns on global routes. The setup repair of the tree
stage had strung 34 and 10 ``rebuffer`` cells in a row on them (4.3 ns of
buffer delay on one path), and could not mend them later. With the chains
removed, the same database read +0.121 ns at once. The flow now removes
chains of four or more single-load rebuffer cells after each setup repair
(``remove_rebuffer_chains``). In route-a4 it removed none at placement,
one of 34 at the tree stage and three (27, 25 and 6) at global route.

4 Clock trees
=============

The trees of the final stage's extraction compare with route-a3e as
follows (ns, registers unless marked):

==================================== ================ ================
Figure                               route-a3e        route-a4
==================================== ================ ================
``clk`` skew, slow                   0.950            0.559
``clk`` skew, fast                   0.578            0.250
``clk`` mean insertion, slow / fast  3.110 / 1.339    3.287 / 1.384
SRAM clock pins, skew slow / fast    0.855 / 0.410    0.262 / 0.138
``s_axi_aclk`` mean, slow / fast     2.951 / 1.268    3.313 / 1.414
Bus tree less ``clk``, slow / fast   -0.159 / -0.071  +0.026 / +0.030
==================================== ================ ================

The target of 0.40 ns at slow is missed. The routed arrivals
(``make flow-clock-arrival-dump`` on ``10_route`` with its extraction)
give its causes:

- The ten latest pins are the read capture flops of ``param1``
  (3.68 to 3.71 ns), which now stand in a row along the macro's pin edge
  over some 300 um. Their gated branch (``param1.access_gate``) reaches
  them through single ``clock_sink`` buffers, which add 0.16 to 0.27 ns.
- Gated branches still lie -0.07 to +0.28 ns from the ungated mean once
  routed (standard deviation 0.086 ns, against 0.175 ns in route-a3). The
  latest are ``deseg1.u_gate_write``, ``blkbuf1.g_macro[1].u_gate_capture``
  and two ``mac_if`` entries, which the trim balanced on the estimate.
- The body is narrow: 1 % to 99 % of the pins lie within 0.359 ns (3.170
  to 3.529 ns), and 5 % to 95 % within 0.285 ns.

The clock-tree cells, their area and their share of the workload's power
(``make flow-clock-report`` on the sign-off power of each run) are given in
section 6.

5 SRAM read capture and B0 taps
===============================

Each macro's ``A_DOUT`` flip-flops stand in the two rows beside its pin
edge, at most 13.6 um from their pin (``reports/read_capture.txt``). The
three B0 spare groups stand at the taps: ``spare_424`` at (1,542.8,
1,894.4) for bank 0, ``spare_425`` at (1,650.2, 1,903.5) for bank 1 and
``spare_426`` at (1,843.4, 356.1) for the format register.

6 Clock-tree cells and power
============================

``make flow-clock-report`` counts the cells that drive a clock net, the
dummy loads and the clock gates of the final database, and adds up their
power from the sign-off run's workload (``power/instances.tsv``). Run on
route-a3e by hand and on route-a4 by ``make signoff``, it gives:

================================ ================= =================
Figure                           route-a3e         route-a4
================================ ================= =================
Tree buffers (cells / um2)       3,765 / 163,898   3,845 / 168,964
Dummy loads (cells / um2)        959 / 9,444       978 / 9,464
Clock gates (cells / um2)        110 / 3,393       110 / 3,393
Clock-tree power, mW (share)     48.49 (51.75 %)   47.93 (51.58 %)
Design power, mW                 93.70             92.91
================================ ================= =================

Half of the block's power goes to the clock tree, because every tree cell
is a ``sg13g2_buf_16``. The trim added 80 tree cells. A tree of smaller
buffers was not tried.

7 A0 sign-off
=============

``signoff run signoff/erbach_tbr.toml`` on route-a4 gave 25 checks passed
and three failed. rtl now passes on the final netlist (7 of 7 items), so
the merged-register row and its proofs are gone for good. drc (0
markers), lvs (11 of 11 items, macros as black boxes), ir and power passed. The run
ended:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 258 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst delaybuf_98_clk/X 17 (at most 8)
   FAIL  slack        33 of 36 items passed, 264 s
           fail setup/func/slow_1p08V_125C: -0.052555 ns (at least 0), s_axi_aresetn to axi_reset_sync.stage1$_DFF_P_/D; 2 of 25436 endpoints miss, by 0.05871 ns in all
           fail output_hold/func/fast_1p32V_m40C: -0.053128 ns (at least 0), axil.s_axi_rdata[11]$_DFF_P_/Q to s_axi_rdata[11]; 27 of 527 endpoints miss, by 0.9911 ns in all
   FAIL  clocks       14 of 16 items passed, 489 s
           fail slew/func/typ_1p20V_25C: 232.48 ps (at most 150), param0.access_read_data[6]$_DFF_P_/CLK; 23 of 12529 pins over
   SIGNOFF FAIL erbach_tbr (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` reads N/A because the clean checkout had no locked folder beside
it. It passed in the working checkout.) The causes, as read from the
reports:

- Fanout: the trim removes a delay buffer whose subtree is late, and
  ``remove_buffers`` hangs its loads on the net above. ``delaybuf_98_clk``
  was left driving 17 loads. The trim does not check the fanout limit when
  it removes a buffer.
- Clock slew: the ``param0`` read capture flops now stand in the rows
  along the north pin edge of their macro, while the leaf buffers of their
  gated branch were legalised on the macro's south side (y about 1,085 um
  against 1,450 um for the flops). The wire from leaf to flop crosses the
  macro, and 23 flop clock pins read up to 232 ps at typical.
- Reset setup: the input budget of ``s_axi_aresetn`` counts 4.7 ns from the
  arrival of a reference register of the bus tree (3.526 ns at slow), and
  ``set_max_delay 8.695 -ignore_clock_latency`` then leaves about 0.15 ns
  for the pin-to-flop path. The bus tree now matches the later ``clk``
  tree (3.31 against 2.95 ns in route-a3e), which took that margin. The
  flow read +0.013 ns on the path and took it as met.
- Output hold: the ``s_axi_rdata`` flops hang on ``axil.read_gate``, which
  reaches them 0.20 ns before the bus tree's reference register at fast
  (1.174 against 1.378 ns). The bus tree is not trimmed, and its skew is
  0.450 ns (fast) and 0.732 ns (slow). The flow's hold repair did not see
  these 27 endpoints (flow hold +0.001 ns at fast).

8 B0
====

8.1 The stopped check
---------------------

Within ``make signoff`` the B0 trial and the B0 stage both stopped at
their first check:

.. code-block:: text

   Error: b0_trial.tcl, 25 arbiter.fetch_priority_q$_DFF_PN1_/D is no function of the next occupancy alone: arbiter.u_buffer.fetch_occupancy_q\[2\]$_DFF_PN0_/IQ is not connected

The check evaluated the D cone of ``fetch_priority_q`` on the D nets of the
occupancy register, to learn which value the flop stores for each
occupancy. In the netlist of the present RTL, synthesis shares logic so
that the cone also reads the present value of ``fetch_occupancy_q[2]``,
and the evaluation reached a register output. Commit dbaaf4f simulates
both cones on 2,000 random values of the register outputs and ports that
they reach, and reads the stored value off for each next occupancy. It
also stops if one occupancy gives both values.

A second fault stood behind it: ``eco/b0.mk`` set ``B0_BUILD`` to
``build/b0`` with ``:=``, which overrode the B0 stage's folder, so the
stage wrote to ``build/b0`` while the views and the B0 configuration read
``build/flow_b0``. Commit 9fd0393 renames the variable.

8.2 Trial, stage and comparison on route-a4
-------------------------------------------

After commit dbaaf4f, on route-a4's final database and unchanged A0
stages (their content keys held), the B0 trial ran on a copy in
``build/b0trial`` and ``make b0-layout`` ran in the run's folder. The
stage's outputs were then copied, with their stamps, from ``build/b0`` to
``build/flow_b0``, where ``make flow-b0 flow-b0-synth`` found every stage
up to date. The trial reads:

.. code-block:: text

   routing                detailed route of the touched nets, 0 DRC violations in the block, 0 nets with antenna violations, all nets routed
   priority check         occupancy 0 to 8 and the reset state give occupancy < 4 on arbiter.fetch_priority_q
   grant check            144 cases of occupancy 0 to 8, fetch, comb and rr match the B0 grant rule
   format check           4 cases match secondary_enable & head_secondary_active
   spare cells used       5 cells (2 nand, 3 mux) from 3 groups
   pin connections changed: 22 (planned 22, as planned)

Every change uses the spare group placed at its taps. The distances
(cell centres) and routed lengths of the touched nets, and the worst slack
over both corners on the copy's extraction, are listed below:

================ =========================== ============== ========== =========
Change           Spare cells, taps and loads Routed nets    Setup (ns) Hold (ns)
================ =========================== ============== ========== =========
Bank 0 grant     ``spare_424``, 4 to 34 um   4.4 to 126 um  +0.750     +0.151
Bank 1 grant     ``spare_425``, 6 to 94 um   5.1 to 126 um  +0.910     +0.174
Format select    ``spare_426``, 7 to 21 um   15 to 21 um    +5.970     +0.380
================ =========================== ============== ========== =========

The only long net of an edit is the A0 net ``axil.secondary_enable``
(1,910 um routed), which the format change taps 12 um from the D pin that
it already reaches. The worst slew at a spare output is 0.131 ns, and the
driver of ``fetch_priority_q`` reads 0.179 ns. The bank 1 fault of
route-a3e (1,712.6 um to a long-wire buffer, setup -0.198 ns) is gone.

The B0 stage (719 s) made the same 22 connections and wrote B0's database,
GDS, netlists and parasitics. ``make compare-base-layers`` on A0's and B0's
GDS reads:

.. code-block:: text

   base   1/0     Activ.drawing              11107057     11107057       0.0000        0
   base   5/0     GatPoly.drawing             8003555      8003555       0.0000        0
   base   6/0     Cont.drawing               20876078     20876078       0.0000        0
   IDENTICAL: 56 layers (51 base, 5 other)

8.3 B0 sign-off
---------------

``signoff run signoff/erbach_tbr_b0.toml --record`` then ran every check of
B0 in the run's folder, with the pending list of commit 9fd0393, which
still held a row for each check that had failed for want of a B0
database. Each such row failed as stale, and apart from those rows the
checks read:

- frozen against A0's final database: ports, pins, pin order, outline,
  clock tree, placement and base layers with 0 changes; ``cells_added``,
  ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and 21 nets
  rerouted;
- bench 16 of 16 runs, coverage, mutants, gatesim, size, structure,
  crossings, drc (0 markers), lvs (758,649 instances, 70,879 nets), ir,
  power (92.91 mW) and the goals passed;
- rtl passed: 12,091 of 12,093 next states proved and no difference in 64
  random runs;
- equiv left 6 of 12,102 next states undecided, all CRC-24 bits of
  ``deseg0`` and ``deseg1``. B0's final netlist keeps A0's CRC gates,
  while ``files.synth`` is a separate synthesis of the B0 RTL that maps
  them differently;
- slack, clocks and electrical failed with A0's figures, since B0 keeps
  A0's layout.

The pending list now holds only the rows of the last two items.

9 Views
=======

``make views VIEWS_LEVEL=a0`` wrote and checked the 13 views of A0 in 4
minutes on 2 threads (``views check: 13 views in build/views/a0 passed``).
With a sharp edge at the pins, the mean register insertion delay is 2.363
ns for ``clk`` and 3.143 ns for ``s_axi_aclk`` at slow (1.128 and 1.350
ns at fast). Behind ``sg13g2_buf_2``, the driver of the constraints, they
are 3.226 and 3.234 ns (1.356 and 1.383 ns). The ``clk`` pin loads its
driver with 142 fF against 41 fF for ``s_axi_aclk``, so the two trees
match only behind a driver like the constraints' one. After the B0 stage,
``make views VIEWS_LEVEL=b0`` wrote and checked the 13 views of B0 in the
same time (``views check: 13 views in build/views/b0 passed``).

10 Not done
===========

- No fix of the four A0 causes of section 7 was made or run. Each needs a
  change before the tree stage (trim fanout, leaf placement on the pin
  side of the ``param`` macros, a trim of the bus tree, a ``clk`` pin
  buffer like the one of ``s_axi_aclk``) or to the reset constraint, and
  then a run from that stage.
- The ``clk`` skew target (0.40 ns) is missed at 0.559 ns.
- The B0 trial, stage, comparison, views and sign-off of section 8 ran
  after ``make signoff``, with commits dbaaf4f and 9fd0393, on the A0
  stages of route-a4. A ``make signoff`` that runs them in one go on a
  clean checkout has not been made.
- B0's equiv leaves 6 CRC-24 bits undecided (section 8.3).
