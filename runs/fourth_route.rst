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
then signed off A0, made the B0 trial and the B0 layout from A0's final
database, compared their base layers, wrote the views of both levels and
signed off B0.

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

The B0 trial and the B0 stage both stopped at their first check:

.. code-block:: text

   Error: b0_trial.tcl, 25 arbiter.fetch_priority_q$_DFF_PN1_/D is no function of the next occupancy alone: arbiter.u_buffer.fetch_occupancy_q\[2\]$_DFF_PN0_/IQ is not connected

The check evaluates the D cone of ``fetch_priority_q`` on the D nets of the
occupancy register, to learn which value the flop stores for each
occupancy. In the netlist of the new RTL, synthesis shares logic so that
the cone also reads the present value of ``fetch_occupancy_q[2]``, and the
evaluation reaches a register output. The check has to take present-state
values as inputs too. No B0 database, GDS or views were made, and the base
layers were not compared. The B0 sign-off ran its function checks on the
patched RTL: design, bench (16 of 16 runs, ``b0_edges`` among them),
coverage and mutants passed. Every check that needs the B0 layout failed
for want of it.

9 Views
=======

``make views VIEWS_LEVEL=a0`` wrote and checked the 13 views of A0 in 4
minutes on 2 threads (``views check: 13 views in build/views/a0 passed``).
With a sharp edge at the pins, the mean register insertion delay is 2.363
ns for ``clk`` and 3.143 ns for ``s_axi_aclk`` at slow (1.128 and 1.350
ns at fast). Behind ``sg13g2_buf_2``, the driver of the constraints, they
are 3.226 and 3.234 ns (1.356 and 1.383 ns). The ``clk`` pin loads its
driver with 142 fF against 41 fF for ``s_axi_aclk``, so the two trees
match only behind a driver like the constraints' one. The views of B0
were not made.

10 Not done
===========

- No fix of the four A0 causes above was made or run. Each needs a change
  before the tree stage (trim fanout, leaf placement on the pin side of the
  ``param`` macros, bus tree trim, a ``clk`` pin buffer like the one of
  ``s_axi_aclk``) or to the reset constraint, and then a run from that
  stage.
- The ``clk`` skew target (0.40 ns) is missed at 0.559 ns.
- The base-layer comparison, B0 ECO, B0 views and B0 sign-off on a layout
  wait for the B0 check of section 8.
