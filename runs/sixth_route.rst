..
   ----------------------------------------------------------------------------
   sixth_route.rst  Run route-a7 of A0 and B0, release 1.0
   ----------------------------------------------------------------------------

=====================================
Run route-a7
=====================================

1 Run
=====

Route-a7 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit a30445f, with ``build/`` linked to an empty folder. It builds
A0 from the RTL, runs the B0 trial, builds B0 from A0's final database,
compares the two GDS files on their base layers, writes both levels'
views and signs off both levels. It follows route-a6
(``runs/fifth_route.rst``), whose A0 and B0 both failed slack and clocks
on the ``s_axi_aclk`` tree.

The run started at 11:10 UTC. Stage times in seconds from the
``*.seconds`` files of its build folder: synthesis 58, floorplan to spares
54, placement 153, clock tree 552, global route 444, detailed route 1,868,
ECO 3,006 (four passes), final 231, B0 stage 842. A0's final database was
written 1 h 44 min after the start, A0's sign-off ended at 13:21 and B0's
at 13:39 (2 h 29 min after the start), and ``make signoff`` ended with
exit status 0.

2 Changes since route-a6
========================

2.1 Port budgets on the stage's parasitics
------------------------------------------

The port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival. It picks that register when the
constraints are read. Every flow stage read its constraints when it
opened its database, before any parasitics, and kept that pick after it
had read the extraction or estimated the wires. In a session that reads
route-a6's final database the same way, the pick for ``s_axi_aclk`` was
``axil.s_axi_rdata[0]``, one of the flops on the early branch behind
``axil.read_gate``, so the flow timed the ``s_axi_rdata`` ports against
their own branch:

.. code-block:: text

   axil.s_axi_rdata[11]$_DFF_P_/CLK  clock at 0.985 ns (fast, early)
   s_axi_rdata[11] data arrival 1.186 ns, required 1.035 ns: slack 0.151 (MET)

Sign-off reads the constraints after the extraction and picked a register
clocked at 1.193 ns at fast, which left -0.057 ns. Route-a6's record
(``runs/fifth_route.rst`` section 6) put the difference down to the one
register that the flow picks for both corners; that was not the cause.
``read_extraction`` and the global-route stage now read the constraints
again once the parasitics are in place, and then the parasitics once more,
since a load that the constraints set after the parasitics is timed wrongly
until they are read again. Each such read prints the registers picked.

The ECO was run again with this change on a copy of route-a6's routed
database (trial ``t2``, ``flow/eco.tcl`` and ``flow/final.tcl`` called
directly, 8 and 4 threads). Its first extraction picked
``axil.read_address[11]`` for ``s_axi_aclk`` and read hold -0.058 ns at
fast, where route-a6's ECO had read -0.030 ns, and the ECO repaired it.
``signoff run signoff/erbach_tbr.toml --only slack`` on the result read:

.. code-block:: text

   hold/func/fast_1p32V_m40C pass 0.055696 ns (at least 0), blkbuf1.full_size[3]$_DFF_PN0_/Q to mac_if.g_entry[4].entry[38]$_DFF_PN0_/SCD
   output_hold/func/fast_1p32V_m40C pass 0.11736 ns (at least 0), arbiter.u_buffer.output_q[72]$_DFF_P_/Q to fetch_data[72]
   figures: period_ns=8.695 setup_slack_ns=0.15461 hold_slack_ns=0.055684

with the flow's own final report at setup +0.155 and hold +0.056 ns. The
only failing item of that run was the pending row of the old slack miss,
which the trial's copy of the sources still held. The flow still times both
corners in one session with one pick for both, where sign-off picks at each
corner; the ECO's hold criterion keeps 0.04 ns for that (section 2.3).

2.2 Bus clock trim on global routes
-----------------------------------

The ``s_axi_aclk`` tree's 124 registers stand wherever their fields are
used. Route-a6's routed tree had the 32 ``s_axi_rdata`` flops 0.27 ns
before its mean at slow and 16 ``write_data`` flops, 900 um north of the
rest, up to 0.55 ns after it. The tree stage's trim rounds
(``clock_trim::balance``) now take the clock, and were first tried on
``s_axi_aclk`` in the tree stage on placement estimates (trial ``t1``, on
route-a6's ``7_place``): there the bus registers spread over only 0.285
ns, with the ``s_axi_rdata`` flops near the median, and the trim found
nothing to pad. On global routes the same tree spread over 0.726 ns, as
routed. The trim therefore runs in the global-route stage, on global-route
parasitics, and each round's pads are legalised and routed before the
next round reads the arrivals (``flow/grt.tcl``). On route-a6's
placement it read (``reports/bus_clock_trim.txt``, slow, ns):

.. code-block:: text

   s_axi_aclk global route           sinks   124 mean 3.050 min 2.782 max 3.508 skew 0.726 p1 2.783 p99 3.446
   s_axi_aclk after round 1          sinks   124 mean 3.099 min 2.859 max 3.529 skew 0.670 p1 2.859 p99 3.467
   s_axi_aclk after round 2          sinks   124 mean 3.138 min 2.956 max 3.529 skew 0.573 p1 2.956 p99 3.467
   s_axi_aclk after round 3          sinks   124 mean 3.162 min 3.052 max 3.528 skew 0.476 p1 3.053 p99 3.467
   s_axi_aclk after round 4          sinks   124 mean 3.194 min 3.129 max 3.539 skew 0.410 p1 3.130 p99 3.477
   pad clkbuf_0_s_axi_aclk mean 2.789 high 2.791
   pad clkbuf_3_6_0_s_axi_aclk_regs mean 2.915 high 2.918
   pad clkbuf_4_9__f_s_axi_aclk_regs mean 2.900 high 2.901
   (five more: three on clkbuf_0_s_axi_aclk, one on each of the other two)

Four ``sg13g2_buf_16`` pads on ``clkbuf_0_s_axi_aclk``, whose branch holds
only the ``s_axi_rdata`` flops behind ``axil.read_gate``, moved them from
2.79 to 3.13 ns, and four more moved two early register branches by about
0.12 ns each. The latest
register stood 0.345 ns after the mean on global routes, against 0.458 ns
before; in route-a6 the routed figure was 0.088 ns above the global-route
one. After the trim the ``s_axi_aclk`` port budgets counted from
``axil.write_data[13]`` rather than ``axil.scramble_seed[7]``. The trial's global
route otherwise read as route-a6's (setup -0.304 ns on the same ``deseg0``
path, hold +0.046 ns at fast).

2.3 Smaller changes
-------------------

- ``read_extraction`` writes each corner's scaled SPEF under a name of its
  own process and renames it into place, so that another session reading
  the same copy never sees a half-written file (route-a6's A0 views
  stopped on one, ``runs/fifth_route.rst`` section 8).
- The ECO counts a result as clean at 0.04 ns of hold rather than 0.06 ns,
  which in route-a6 cost three passes on a scan path that stayed at
  0.055 ns.
- ``relocate_leaves`` and ``buffer_far_sinks`` share the walk over a
  clock's buffer-driven nets (``clock_trim::buffer_nets``). The ``clk``
  trim of trial ``t1`` wrote the same report as route-a6's, line for line,
  and the tree stage the same timing (setup +0.107 ns, hold +0.050 ns at
  fast).

3 Results
=========

3.1 Timing through the stages (flow reports, slow setup and fast hold, ns)
--------------------------------------------------------------------------

================  ========  ========
stage             setup     hold
================  ========  ========
global route      -0.304    +0.046
ECO input         +0.137    -0.025
ECO pass 2        +0.040    +0.062
ECO pass 3        +0.093    +0.082
ECO pass 4        +0.191    +0.081
final             +0.191    +0.081
sign-off (A0)     +0.191    +0.081
================  ========  ========

The ECO still took four passes and 3,006 s; the hold limit of 0.04 ns
did not shorten it in this run.

3.2 Clock trees (``reports/clock_trees_final.txt``, routed, ns)
---------------------------------------------------------------

===========  ======  =========  =====  =====  =====  =====
clock        corner  sinks      mean   min    max    skew
===========  ======  =========  =====  =====  =====  =====
clk          slow    registers  2.708  2.588  3.287  0.700
clk          fast    registers  1.260  1.189  1.510  0.321
clk          slow    macros     2.763  2.663  2.863  0.200
s_axi_aclk   slow    registers  2.683  2.587  3.099  0.512
s_axi_aclk   fast    registers  1.186  1.104  1.438  0.335
===========  ======  =========  =====  =====  =====  =====

Sign-off's port skew of ``s_axi_aclk`` at slow is 0.417 ns against
0.5217 ns (route-a6: 0.546 ns), and of ``clk`` 0.276 ns against 0.5 ns.
The ``clk`` skew target of 0.40 ns is missed (0.700 ns at slow, route-a6
0.731 ns); the ``clk_tree_skew`` row of ``signoff/pending`` stays with
this figure. Clock-tree cells (``reports/clock_tree_cells.txt``): 3,815
tree buffers, 978 dummy loads and 110 clock gates, 181,500 um2 and
47.63 mW of the design's 92.73 mW.

3.3 Sign-off
------------

Excerpt of the run's log::

  SIGNOFF PASS erbach_tbr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS erbach_tbr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

A0: setup +0.191 ns at slow (``arbiter.u_bank0.comb_carrier_q``), hold
+0.081 ns at fast, output hold +0.114 ns at fast (``fetch_data[72]``),
reset recovery +0.672 ns, clock slew 93 ps at typical, 0 slew,
capacitance or fan-out violations, IR drop 0.148 % VDD and 0.134 % VSS,
power 92.73 mW on the workload, 0 DRC markers, LVS clean.

B0: setup +0.191 ns, hold +0.084 ns at fast, frozen 0 changes on ports,
pins, pin order, outline, clock tree, placement and base layers, power
92.72 mW, DRC and LVS clean. The B0 trial on A0's final database used
5 spare cells (2 NAND2, 3 MUX2) from 3 groups, all touched paths positive
at both corners on the trial copy's extraction (worst routed setup
+0.682 ns, hold +0.169 ns), 0 DRC and 0 antenna violations. The base-layer
comparison reported ``IDENTICAL: 56 layers (51 base, 5 other)``. The views
check passed 13 views for each level.

4 Not done
==========

- The ``clk`` skew target (0.40 ns) is missed; three attempts stand
  (``runs/clock_skew.rst``), and this run adds no fourth.
- The integration notes keep route-a6's insertion delays and crossings
  figures; route-a7's are in section 3.2 and in the views' reports, but
  ``doc/integration.rst`` was not rewritten from them.
- Whether detailed route repeats exactly between runs of one commit was
  not examined in this run.
