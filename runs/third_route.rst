..
   ----------------------------------------------------------------------------
   third_route.rst  Run from an empty build folder, and the ECO's second form
   ----------------------------------------------------------------------------

==================================================
Run from an empty build folder, and the new ECO
==================================================

1 Runs
======

============ ============================================================
Run          What it is
============ ============================================================
eco-a1       The new ECO stage (section 2), without its driver buffers
             and second pass, on a copy of the routed database of
             route-a1 (RTL 218fb46), from the flow of commit 5faf18e less
             the driver buffers; run outside make, on 6 threads
pass2-a1     The ECO's second pass alone (commit 2b22cba), on the result
             of eco-a1, on 4 threads
route-a2     ``make signoff`` on a clean checkout of commit 11eaded with an
             empty build folder: RTL 218fb46 from synthesis to GDS with the
             ECO of route-a1, then the project's checks and every
             ``signoff`` check
route-a2e    ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
             commit 916d419, whose build folder started from the stages 1
             to 10 of route-a2 under matching content keys: the new ECO,
             the final stage, the GDS and every check
route-a3     ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
             commit 6bd6718 with an empty build folder, on a new machine:
             RTL 218fb46 from synthesis to GDS, the project's checks and
             every ``signoff`` check
route-a3e    The ECO that repeats its passes (commit 55cad2e), from the
             stages 1 to 10 of route-a3 under matching content keys, to
             GDS and every check (``make signoff`` at commit 264c9fb)
============ ============================================================

2 ECO changes
=============

The ECO stage of route-a1 repaired on the extraction of the routed
database, but its log shows that repair could not buffer
(``RSZ-0075 makeBufferedNet failed``) and that it only resized 15 cells:
no parasitics source was set, so a new or changed net had no wire at all.
That also explains why repair_design broke the reset tree in the trial on
route-w4 (runs/second_route.rst, section 2). The stage now:

- sets the placement estimate as the source for the nets that repair
  changes, while every other net keeps its extracted parasitics. Global
  routes rebuilt from the routed wires reached only some pins
  (``RSZ-0074``), so the global-routing source is not used;
- removes the ``s_axi_aclk`` delay stages that the extraction shows to be
  surplus, as the trim trial of route-a1 did (runs/second_route.rst,
  section 6), before any repair, so that the ``clk`` to ``s_axi_aclk``
  paths it shortens are repaired in the same stage;
- runs repair_design (with ``test_mode`` free, as at global route), then
  gives each net still over a slew or capacitance limit a
  ``sg13g2_buf_8`` beside its driver, then repairs setup (margin
  0.05 ns) and hold (0.05 ns);
- legalises only new and resized cells, reroutes the changed nets and runs
  up to two antenna passes, as before;
- extracts its routed result again, buffers every net that is still over a
  limit at its driver, repairs setup and hold around that change and
  routes it (second pass).

3 Trial eco-a1
==============

The stage without the driver buffers and the second pass ran on a copy of
the routed database of route-a1. Figures from its log (flow's extraction,
both corners in one session):

.. code-block:: text

   slow  setup WNS   -0.693 TNS    -13.073   hold WNS   -0.082 TNS     -0.342
   fast  setup WNS    2.183 TNS      0.000   hold WNS   -0.115 TNS     -0.479
   tree gap before trim: slow -0.6895089256090855 fast -0.25212462997813007
   removing 5 bus clock stages, expected tree gap slow 0.04590700393343006 fast 0.04490895004584533
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0035] Found 16 fanout violations.
   [INFO RSZ-0036] Found 61 capacitance violations.
   [INFO RSZ-0039] Resized 20 instances.
   [INFO RSZ-0038] Inserted 68 buffers in 120 nets.
   [INFO RSZ-0032] Inserted 159 hold buffers.
   after repair:
   slow  setup WNS    0.065 TNS      0.000   hold WNS    0.118 TNS      0.000
   fast  setup WNS    2.406 TNS      0.000   hold WNS    0.050 TNS      0.000
   ECO: 71550 instances, 527 nets to route again

The router ended with 0 violations. The first antenna pass found 22 nets
and added 91 diodes, the second 2 nets and 3 diodes, and then none was
left. The final stage's extraction read (clock report, ns):

.. code-block:: text

   clk         slow  registers  12402    2.760    2.504    3.039    0.535
   clk         fast  registers  12402    1.205    1.104    1.337    0.233
   s_axi_aclk  slow  registers    124    2.875    2.690    3.260    0.570
   s_axi_aclk  fast  registers    124    1.214    1.060    1.447    0.387
   slow  setup WNS    0.052 TNS      0.000   hold WNS    0.118 TNS      0.000
   fast  setup WNS    2.399 TNS      0.000   hold WNS    0.044 TNS      0.000

The bus tree now reaches its registers 0.115 ns (slow) and 0.009 ns (fast)
after the ``clk`` tree, inside the 200 ps of design review R12.
``signoff run --only slack,electrical,clocks,antenna,routing`` on that
database gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 182 s
   OPEN  electrical   11 of 19 items passed, 436 s
   FAIL  slack        36 of 37 items passed, 438 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  clocks       16 of 16 items passed, 1033 s
   figures: wire_length_um=5.258e+06 period_ns=8.695 setup_slack_ns=0.0516 hold_slack_ns=0.043855

Slack failed only on the pending row for the setup miss of route-a1,
which the trial made stale: every setup, hold, recovery, removal and pulse
item passed in both modes at every corner. Electrical still found 40 pins
over the slew limit at slow (worst 4.112 ns at
``axil.s_axi_rdata[13]$_DFF_P_/D``, the same 476 um wire from an
``sg13g2_o21ai_1`` that repair_design leaves alone) and 40 over the
capacitance limit (worst 452.6 fF at ``fanout18328/X``, one of
repair_design's own ``sg13g2_buf_1`` fan-out buffers, against 300 fF). The
driver buffers and the second pass answer these two findings.

Trial pass2-a1 ran the second pass alone on the result of eco-a1. It
found 81 pins over a limit on the new extraction (59 nets), gave each net a
driver buffer, found no setup miss, and rerouted 119 nets; the router
ended with 0 violations, and two antenna passes added 7 and then no
diodes. ``signoff run --only slack,electrical,antenna`` on the result:

=========== ============================================================
Check       Figure
=========== ============================================================
slack       setup +0.167 ns at slow; hold -0.0135 ns at fast at one of
            25,429 endpoints (``blkbuf0.macro_write_data[59]`` to
            ``A_DIN[59]`` of ``blkbuf0.g_macro[2]``), in both modes
electrical  slow: 2 pins over the slew limit (worst 2.571 ns against
            2.507 at ``blkbuf0.read_data[32]$_DFF_PN0_/D``) and 1 over
            the capacitance limit (``_104200_/Y``, 311.6 fF against
            300); typical and fast: none; fanout met
antenna     0 nets
=========== ============================================================

Against route-a1 (100 slew and 63 capacitance pins at slow) the two
passes leave three pins, each within 4 % of its limit, and they cost one
hold miss of 13.5 ps that the second pass's reroute made: its hold repair
read +0.050 ns on placement estimates of the new nets.

4 The rtl check
===============

The rtl check of route-a1 left 116 registers, 3 outputs and 24 SRAM enable
inputs unproved. Its notes name 54 RTL registers without a partner. The
synthesised netlist has no register for nine of them, because Yosys
``opt_merge`` joined them with registers of equal next state:

=== =================== ======================= =======================
No. Unit                RTL register            Kept register
=== =================== ======================= =======================
1   ``tbr_dpcch``       ``fb_ack[0]``           ``fb_ack[4]``
2   ``tbr_dpcch``       ``fb_ack[9]``           ``fb_ack[5]``
3   ``tbr_mac_if``      ``mac_carrier``         ``active_carrier``
4   ``tbr_mac_if``      ``read_half``           ``release_half``
5   ``erbach_tbr``      ``param0.scch_valid_q`` ``param1.scch_valid_q``
6   ``tbr_derm_walker`` ``w2_choose[1]``        ``w2_stream[0]``
7   ``tbr_derm_walker`` ``w2_stream[1]``        ``w2_choose[2]``
=== =================== ======================= =======================

Rows 6 and 7 hold in both walkers. The other 36 RTL registers without a
partner are ``buffer_word[0..2][90..95]`` of both assembly units, which
nothing reads (slot 15 always takes the new value) and which synthesis
therefore drops. The check gives each netlist register one RTL partner, so
the merged registers stay unpaired, and the points that depend on them
are reported as different or unmatched. Eight CRC24 points are undecided
at the check's solver effort. The check's help states that merged
registers are handled; here they are not, and the pending row says so
with the reason ``tool:``.

The project's own check that stands in is ``make merged-proof``
(tests/formal/README.rst): four SymbiYosys k-induction proofs show each
merged pair equal in every state reached after reset, on the RTL unit that
holds it, and a net check on the elaborated top shows that both
``scch_valid_q`` registers have the same D, clock and reset nets. All five
pass in about 12 s; the bad task, which asserts pairs that differ, fails
each of them. The proof shows the merges sound in the RTL; it does not
prove the netlist equal to the RTL, which rests on the sign-off check for
every other point, on equiv (final against synthesised netlist) and on the
gate-level runs.

5 Run route-a2
==============

``make signoff`` ran on a clean checkout of commit 11eaded from 08:52 UTC,
with ``build/`` linked to an empty folder. The stages and their times on
this machine (4 threads, routing and the ECO on 8):

================= ========= ===================================================
Stage             Seconds   Result
================= ========= ===================================================
1_synth           121       49,572 logic cells, as route-a1
2 to 6            148       floorplan, grid, scan, global placement, spares
7_place           336       setup -0.74 ns (ideal clocks)
8_cts             801       14 bus tree stages; 182 clock pins buffered, 19
                            clock nets split; setup -0.088, hold +0.050 ns
9_grt             1,655     0 overflow, 6,717,823 um; setup -1.486 ns after
                            repair (global-route estimate)
10_route          5,509     0 router violations, 5,292,096 um, 556,445 vias;
                            104 antenna nets after the first pass, 5 after
                            the repair pass
10_eco            stopped   ``RSZ-0074`` in repair_timing
================= ========= ===================================================

On the extraction of the routed database the ECO read setup -1.330 ns at
slow and hold -0.082 ns at fast, and the trees stood as follows (ns):

.. code-block:: text

   clk         slow  registers  12402    3.122    2.702    3.727    1.025
   clk         fast  registers  12402    1.345    1.173    1.705    0.532
   s_axi_aclk  slow  registers    124    3.793    3.527    4.169    0.642
   s_axi_aclk  fast  registers    124    1.623    1.406    1.869    0.463

The ``clk`` tree of route-a2 is 0.37 ns slower than that of route-a1 at
slow, and its skew over the registers is 1.025 ns against 0.535 ns. The two
runs have the same RTL, and their flows differ only in where the B0
register ``fetch_priority_q`` is placed (commit 845f247), yet placement
already read setup -0.74 ns against -0.04 ns. The cause was not looked
into.

The ECO stage of commit 11eaded then stopped:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver fanout7086/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout12627/X' and net 'net12617' at grid (1148400, 471600): found route to 1 pins, expected 7
   Error: eco.tcl, 107 RSZ-0074
   make: *** [flow/flow.mk:110: build/flow/10_eco.sha1] Error 1

That stage set no parasitics source. Repair then builds buffer trees from
global routes, which the routed database does not hold for most nets: on
route-a1 every attempt ended in the warning ``RSZ-0075`` and repair only
resized cells, and on route-a2 one net had a partial route and the error
stopped the run. The new ECO stage sets the placement estimate as the
source (section 2) and does not meet either message. The run reached no
GDS and no sign-off report; make exited with status 2.

6 Run route-a2e
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
916d419 from 11:15 UTC. Its build folder held copies of the stages 1 to 10
of route-a2; make found their content keys unchanged and ran from the ECO
stage on. The ECO took 5,314 s on 8 threads (it shared the machine with
the end of route-a2 and with the trials), the final stage 378 s.

ECO, first pass (flow's extraction, both corners in one session):

.. code-block:: text

   ECO from setup -1.330 hold -0.082 ns
   tree gap before trim: slow -0.6712168598154491 fast -0.2771266109350322
   removing 5 bus clock stages, expected tree gap slow 0.024289723066306168 fast -0.0047517174620502756
   [INFO RSZ-0038] Inserted 72 buffers in 113 nets.
   Buffered 33 of 33 nets with a pin over a slew or capacitance limit.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   after repair:
   slow  setup WNS   -0.005 TNS     -0.005   hold WNS    0.116 TNS      0.000
   fast  setup WNS    2.300 TNS      0.000   hold WNS    0.050 TNS      0.000
   ECO: 72563 instances, 809 nets to route again

The router ended with 0 violations; the antenna passes found 21 nets (51
diodes) and then 3 (3 diodes). Second pass, on the new extraction:

.. code-block:: text

   slow  setup WNS   -0.172 TNS     -0.444   hold WNS    0.116 TNS      0.000
   fast  setup WNS    2.329 TNS      0.000   hold WNS    0.014 TNS      0.000
   Buffered 8 of 8 nets with a pin over a slew or capacitance limit.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   after the second pass:
   slow  setup WNS    0.043 TNS      0.000   hold WNS    0.116 TNS      0.000
   fast  setup WNS    2.329 TNS      0.000   hold WNS    0.050 TNS      0.000
   ECO: 72634 instances, 58 nets to route again

The router ended with 0 violations and no antenna violation was left. The
final stage's extraction read:

.. code-block:: text

   clk         slow  registers  12402    3.116    2.691    3.717    1.026
   clk         fast  registers  12402    1.342    1.166    1.694    0.528
   clk         slow  macros        10    3.233    2.925    3.803    0.877
   clk         fast  macros        10    1.397    1.269    1.679    0.410
   s_axi_aclk  slow  registers    124    2.965    2.705    3.313    0.608
   s_axi_aclk  fast  registers    124    1.277    1.065    1.504    0.439
   slow  setup WNS   -0.132 TNS     -0.173   hold WNS    0.116 TNS      0.000
   fast  setup WNS    2.329 TNS      0.000   hold WNS    0.011 TNS      0.000

The bus tree now reaches its registers 0.151 ns (slow) and 0.065 ns (fast)
before the ``clk`` tree, inside the 200 ps of design review R12. The
second pass's repair read setup +0.043 ns on placement estimates of the
nets it changed, but once those were routed the path to
``deseg0.s1_end_fail`` read -0.132 ns: repair on estimates and routing
after it do not converge in one pass. The flow's report has no pin over a
slew or capacitance limit.

The project's checks in ``make signoff`` all passed: the floorplan check
(utilization 52.46 % of the core less the keep-out, 424 spare groups at
3.72 % of the cell area and at most 105.8 um apart, chain lengths 1,771 to
1,772 and 124), the feed-point comparison, the scan shift simulation on
the final netlist, the four-state reset simulation on the RTL and the
final netlist, and ``make merged-proof``. The final database holds
1,488,822 um2 of standard cells with spares and 1,299,796 um2 of macros,
which at the plan's 52 % give a die of 2,668.90 x 2,053.00 um
(5,479,266 um2) against the 2,659.68 x 2,044.98 um built.

The sign-off run of ``make signoff`` (``signoff run signoff/erbach_tbr.toml
-j 8 --record``) reported the following checks before the machine was
shut down, which ended the run. drc, lvs, rtl, goals and record had not
reported, so route-a2e has no complete sign-off report and wrote no
``runs/signoff.csv``. Its build folder was lost with the machine.

=========== ====== =====================================================
Check       Result Figure
=========== ====== =====================================================
slack       OPEN   setup -0.132 ns at slow in ``func`` at 4 of 25,433
                   endpoints (``deseg0.record_read_pointer[1]`` to
                   ``deseg0.s1_end_fail``); every hold, recovery,
                   removal and pulse item passed in both modes
electrical  OPEN   1 pin over the capacitance limit at slow in both
                   modes: ``A_DOUT[17]`` of ``blkbuf1.g_macro[0]``,
                   64.99 fF against 64 fF; no slew or fan-out miss
clocks      PASS   16 of 16 items
gatesim     PASS   22 of 22 items
=========== ====== =====================================================

design, size, bench, structure, coverage, crossings, equiv, antenna,
placement, grid, parasitics, corners, power, macros, mutants, exceptions,
constrained, sdc, routing and ir passed as well.

Against route-a1 the new ECO took the pins over a limit from 163 to one,
within 1.6 % of its limit, brought the bus tree inside design review R12,
and left setup 0.132 ns short on one path that its second pass had
changed.

7 Run route-a3
==============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
6bd6718 from 13:43 UTC, with ``build/`` linked to an empty folder on a
machine that held no earlier result. It is the first run to go from an
empty build folder to a complete sign-off report. The stages took (4
threads, routing and the ECO on 8):

================= ========= ===================================================
Stage             Seconds   Result
================= ========= ===================================================
1_synth           86        49,572 logic cells
2 to 6            73        floorplan, grid, scan, global placement, spares
7_place           227       setup -0.74 ns (ideal clocks)
8_cts             586       14 bus tree stages
9_grt             1,340     0 overflow, 6,717,823 um; setup -1.486 ns after
                            repair
10_route          3,122     0 router violations, 556,445 vias; 5 antenna
                            nets after the repair pass
10_eco            2,958     two passes; 0 router violations, 0 antenna nets
11_final          233       setup -0.132 ns (flow's extraction)
================= ========= ===================================================

Every figure of the flow's logs equals that of route-a2 (stages 1 to 10)
and route-a2e (ECO and final stage), from the global-route wire length and
the ECO's 809 and 58 rerouted nets to the final clock report of section 6.
The flow repeats exactly at its fixed thread counts. Detailed routing took
3,122 s here against 5,509 s in route-a2, which shared the machine.

The project's checks all passed, with the figures of route-a2e (section
6). The sign-off run took 28 minutes on 8 jobs and gave:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr (not signed off): 25 passed; failed: record;
   open: rtl, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

=========== ====== =====================================================
Check       Result Figure
=========== ====== =====================================================
slack       OPEN   setup -0.132 ns at slow in ``func`` at 4 of 25,433
                   endpoints (``deseg0.record_read_pointer[1]`` to
                   ``deseg0.s1_end_fail``), 0.173 ns in all; every other
                   item of both modes passed, hold worst +0.011 ns
electrical  OPEN   1 pin over the capacitance limit at slow in both
                   modes: ``A_DOUT[17]`` of ``blkbuf1.g_macro[0]``,
                   64.99 fF against 64 fF
rtl         OPEN   3 outputs, 116 registers and 24 SRAM enable inputs
                   not proved, as in route-a1 (section 4)
record      FAIL   the pending row for ``runs/signoff.csv`` covered
                   nothing, since the run wrote the file
drc         PASS   590 rules of the kit's main deck, 0 markers; GDS and
                   database agree
lvs         PASS   751,247 instances, 73,310 nets and 999 ports, no
                   open or short
ir          PASS   0.149 % on VDD, 0.200 % on VSS (limit 2 %)
power       PASS   93.72 mW on the workload at typical
=========== ====== =====================================================

design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, antenna, corners, parasitics,
clocks, sdc, constrained, exceptions and goals passed as well. The rtl
check, tried again with ``signoff`` 1.6d, fails on the same points as
before, so its pending row keeps the reason ``tool:``. The run wrote
``runs/signoff.csv`` (20 figures, committed until route-a3e replaced it). drc ran without
the kit's extra rules and without density, as the configuration says.


8 ECO passes until the routed result is clean (route-a3e)
=========================================================

The second pass of route-a2e and route-a3 repaired setup to +0.043 ns on
placement estimates of the nets it changed, and the same path read
-0.132 ns once they were routed. Sign-off also read one SRAM output
1.5 % over its capacitance limit, which the flow's extraction had within
it. The ECO stage (commit 55cad2e) now:

- extracts its routed result after every pass and starts a further pass
  while setup or hold is missed or a pin is within 5 % of a slew or
  capacitance limit, for at most four passes;
- repairs setup with a margin that grows with each pass (0.05, 0.10,
  0.15 and 0.20 ns), since each pass had found the routed nets slower
  than their estimates;
- gives a driver buffer to every net with a pin within 5 % of a limit, in
  the first pass too, read from ``report_check_types`` at four digits. A
  net that such a buffer already drives is left alone.

Run route-a3e is ``make flow-gds`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in a checkout of branch eco-loop (commit 264c9fb,
the ECO of 55cad2e with the records of route-a3 merged), whose build
folder began with copies of the stages 1 to 10 of route-a3. Their content
keys are unchanged, so make redid none of them. The stage's log reads:

.. code-block:: text

   ECO pass 2 starts from setup -0.230 hold -0.009 ns, 37 pins within 5 % of a slew or capacitance limit
   ECO pass 3 starts from setup -0.076 hold 0.038 ns, 0 pins within 5 % of a slew or capacitance limit
   ECO pass 4 starts from setup 0.042 hold 0.041 ns, 3 pins within 5 % of a slew or capacitance limit
   ECO pass 5 starts from setup 0.048 hold 0.041 ns, 0 pins within 5 % of a slew or capacitance limit

The passes compare as follows (slow setup and fast hold in ns, on the
flow's extraction of the routed result before each pass, and on placement
estimates of the changed nets after its repair):

==== ============= ======================= ============== ===== ========
Pass Setup margin  Routed, before repair   After repair   Nets  Router
                   (setup / hold)          (setup / hold) again result
==== ============= ======================= ============== ===== ========
1    0.05          -1.330 / -0.082         -0.005 / 0.050 866   0 viol.
2    0.10          -0.230 / -0.009         -0.004 / 0.050 158   0 viol.
3    0.15          -0.076 / +0.038         +0.048 / 0.050 88    0 viol.
4    0.20          +0.042 / +0.041         +0.048 / 0.050 53    0 viol.
end                +0.048 / +0.041
==== ============= ======================= ============== ===== ========

Once the margin exceeded what routing took back, estimate and route agreed
within 6 ps (pass 3: +0.048 estimated, +0.042 routed). Repair reached
+0.048 ns and no more with margins of 0.15 and 0.20 ns, and it could not
buffer three nets (``RSZ-0075``, among them the input buffer
``input5959``). The stage took 6,668 s on 8 threads against 2,958 s for
two passes in route-a3. Every reroute ended with 0 router violations, and
the last antenna check found no net. The final stage's extraction read
setup +0.048 and hold +0.041 ns, and the trees:

.. code-block:: text

   clk         slow  registers  12402    3.110    2.701    3.651    0.950
   clk         fast  registers  12402    1.339    1.170    1.748    0.578
   s_axi_aclk  slow  registers    124    2.951    2.703    3.262    0.559
   s_axi_aclk  fast  registers    124    1.268    1.065    1.455    0.390

The bus tree reaches its registers 0.159 ns (slow) and 0.071 ns (fast)
before the ``clk`` tree. The project's checks passed (utilization
52.50 %, 1,490,809 um2 of cells, spares 3.72 % at 105.8 um, chains as in
route-a3, scan shift, reset simulation and the merged-register proofs).

The sign-off run took 30 minutes on 8 jobs. Slack and electrical passed
every item. They were marked FAIL only because the pending rows of
route-a3 for them no longer covered a miss, and those rows are removed:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr (not signed off): 25 passed; failed: slack, electrical; open: rtl;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row erbach_tbr:slack: remove the row
   fail pending/*: nothing fails under the pending row erbach_tbr:electrical: remove the row

=========== ====== =====================================================
Check       Result Figure
=========== ====== =====================================================
slack       PASS   setup +0.061 ns at slow (``derm0.n_col[0]`` to
                   ``derm0.u_setup.column_rest[12]``), hold +0.036 ns at
                   fast (``s_axi_rready`` to ``axil.s_axi_rvalid``), in
                   both modes, every item met
electrical  PASS   0 pins over a limit; worst slew ``A_REN`` of
                   ``blkbuf0.g_macro[2]`` 0.472 ns against 0.595 ns,
                   worst capacitance ``A_DOUT[51]`` of
                   ``blkbuf1.g_macro[1]`` 59.61 fF against 64 fF
rtl         OPEN   as in route-a3, reason ``tool:``
drc         PASS   590 rules of the kit's main deck, 0 markers
lvs         PASS   750,834 instances, 73,396 nets and 999 ports, no
                   open or short
ir          PASS   0.148 % on VDD, 0.199 % on VSS
power       PASS   93.70 mW on the workload at typical
=========== ====== =====================================================

The other checks passed as in route-a3. ``runs/signoff.csv`` now holds
the figures of this run. Not run: a ``make signoff`` of this commit from
an empty build folder. Since route-a3 reproduced the stages 1 to 10 of
route-a2 exactly and their keys are unchanged, such a run is expected to
give the same figures, but that was not shown.

With those two rows removed, ``signoff run --only slack,electrical`` on the
same database gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 318 s
   PASS  slack        36 of 36 items passed, 319 s
   figures: period_ns=8.695 setup_slack_ns=0.061228 hold_slack_ns=0.035926
