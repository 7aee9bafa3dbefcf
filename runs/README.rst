..
   ----------------------------------------------------------------------------
   README.rst  Table of the implementation and sign-off runs
   ----------------------------------------------------------------------------

==================
Erbach-TBR runs
==================

1 Run table
===========

Every run that decided something is listed below with the stage that it
reached. Slack is the worst setup slack at the slow corner (1.08 V, 125 C)
with the 260 ps uncertainty and 5 % derates of the specification, before the
clock tree (ideal clocks). Hold is not listed before the tree is built. Area
is the placed standard-cell area without fill, spares included.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 8 9 8 19

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial-p8
     - P = 8, commit cfc5386
     - 7_place
     - -0.19
     - -0.56
     - not built
     - 145 (global route estimate)
     - not run
     - 53,850 logic cells at synthesis
   * - trial-p8-grt
     - as trial-p8
     - global route (estimate)
     - -6.50
     - -486.95
     - not built
     - 145
     - not run
     - as trial-p8
   * - trial-p5
     - P = 5, commit 66dc414
     - 7_place
     - -0.04
     - -0.15
     - not built
     - not run
     - not run
     - 49,708 logic cells at synthesis

   * - trial-p5-cts
     - P = 5, commit 66dc414
     - 8_cts
     - -0.085 (fast +1.928)
     - -0.114
     - +0.034 slow, +0.017 fast
     - not run
     - not run
     - 55 % utilization after repair
   * - trial-p5-grt
     - as trial-p5-cts
     - global route, repair stopped
     - -0.41 after setup repair
     - not recorded
     - -1.205 fast before repair
     - 185
     - not run
     - as trial-p5-cts
   * - route-w1
     - P = 5, commit 66dc414
     - global route
     - not repaired
     - not repaired
     - -0.128 slow, -0.078 fast at the tree
     - 193
     - not run
     - channels 140 um, gap 200 um with cells
   * - route-w2
     - as route-w1
     - global route
     - -1.043
     - -19.03
     - -0.121 fast
     - 0
     - not run
     - gap kept free of cells
   * - route-w3
     - as route-w1
     - global route
     - -0.953
     - -17.79
     - -0.111 fast
     - 0
     - not run
     - as route-w2, trees matched stage by stage
   * - route-w4
     - P = 5, commit dd257df
     - GDS, sign-off (flow of 88e5322)
     - -1.817 (sign-off)
     - -110.9
     - -0.065 fast, -0.046 typical
     - 0
     - 0 router violations; 101 M1.b, 3 NW.b1
     - 55.73 % utilization, 1,462,419 um2 of cells

   * - route-a1
     - P = 5, commit 218fb46
     - GDS, sign-off (make signoff at 34556cb)
     - -0.138 (sign-off)
     - -0.138
     - +0.043 fast, +0.076 typical
     - 0
     - 0 router violations; 0 DRC markers (main rules)
     - 52.06 % utilization, 1,467,761 um2 of cells
   * - route-a2
     - P = 5, commit 218fb46
     - 10_route (make signoff at 11eaded, empty build); ECO stopped on RSZ-0074
     - -1.330 (flow's extraction, before the ECO)
     - -36.39
     - -0.082 fast
     - 0
     - 0 router violations
     - not measured
   * - route-a2e
     - P = 5, commit 218fb46
     - GDS, sign-off (make signoff at 916d419 on the stages of route-a2)
     - -0.132 (sign-off)
     - -0.173
     - met (sign-off); +0.011 fast (flow)
     - 0
     - 0 router violations; drc did not report (run ended by a shutdown)
     - 52.46 % utilization, 1,488,822 um2 of cells
   * - route-a3
     - P = 5, commit 218fb46
     - GDS, complete sign-off (make signoff at 6bd6718, empty build)
     - -0.132 (sign-off)
     - -0.173
     - +0.011 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 52.46 % utilization, 1,488,822 um2 of cells
   * - route-a3e
     - P = 5, commit 218fb46
     - GDS, sign-off (ECO in passes until clean, make signoff at 264c9fb on the stages of route-a3)
     - +0.061 (sign-off)
     - 0
     - +0.036 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 52.50 % utilization, 1,490,809 um2 of cells
   * - regs-place
     - P = 5, commit a78211a
     - 7_place, rtl check on it
     - -0.69
     - -0.85
     - not built
     - not run
     - not run
     - 49,634 logic cells at synthesis
   * - b0-a3e
     - A0 netlist of route-a3e, B0 edit by spare cells
     - B0 database and GDS (make flow-b0), sign-off without the RTL checks
     - -0.773 (sign-off)
     - -2.340
     - +0.036 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean, 1 antenna net
     - as route-a3e, no cell changed
   * - b0ready
     - P = 5, commit 218fb46
     - 10_route (make flow-route at 79923f4, empty build), no ECO
     - -1.713 (global route, after repair)
     - -19.32
     - -0.001 fast (global route)
     - 0
     - 0 router violations; 10 antenna nets
     - 1,477,867 um2 at 9_grt (design area less macros)
   * - route-a4
     - P = 5, commit 6378188
     - GDS, A0 sign-off, B0 function checks (make signoff at 6378188, empty build)
     - -0.053 (sign-off)
     - -0.059
     - -0.053 fast, output hold (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 51.75 % utilization, 1,450,720 um2 of cells
   * - route-a5
     - P = 5, commit e35b73c
     - GDS, A0 sign-off (make signoff at e35b73c, empty build, stopped after A0)
     - +0.102 (sign-off)
     - 0
     - +0.089 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 51.75 % utilization, 1,462,245 um2 of cells
   * - route-a6
     - P = 5, commit da3db98
     - GDS, A0 and B0 sign-off (make signoff at da3db98, empty build)
     - +0.303 (sign-off)
     - 0
     - -0.057 fast, output hold (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 51.74 % utilization, 1,461,751 um2 of cells
   * - base-a7
     - P = 5, commit 4d48a23 (release 1.0 flow)
     - detailed route, stopped before the ECO; sign-off power on it
     - -0.304 (global route)
     - -0.304
     - +0.046 fast (global route)
     - not recorded
     - not run
     - as route-a7; clock tree 47.66 mW of 92.60 mW on the workload
   * - t11
     - as base-a7, tree stage of commit 73874b0
     - global route, then detailed route
     - -0.115 (global route)
     - -0.761
     - +0.047 fast (global route)
     - not recorded
     - not run
     - tree cells 21.8 mW estimated at the tree stage
   * - t13
     - P = 5, commit e3093d5 (data slew target from placement)
     - global route
     - -0.235 (global route)
     - -0.235
     - +0.047 fast (global route)
     - not recorded
     - not run
     - 50 % utilization at global route
   * - rel11
     - P = 5, commits 13bfd7f to 12d6149 (release 1.1 candidate, seven starts)
     - GDS, A0 and B0 sign-off: FAIL on port skew only (0.556 ns, limit 0.50)
     - +0.207 (sign-off)
     - 0
     - +0.100 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.69 % utilization, 1,405,472 um2 of cells; 69.33 mW, clock tree 23.69 mW
   * - rel11c (earlier release run of 7cf05c3)
     - P = 5, commit 12d6149 from an empty build to the recovery, then 7cf05c3
     - GDS, A0 and B0 sign-off: SIGNOFF PASS both (29 and 30 passed)
     - +0.181 (sign-off)
     - 0
     - +0.086 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.69 % utilization, 1,405,612 um2 of cells; 69.38 mW, clock tree 23.72 mW
   * - rel11d (release 1.1)
     - P = 5, commit 7cf05c3, one start from an empty build folder
     - GDS, A0 and B0 sign-off: SIGNOFF PASS both (29 and 30 passed)
     - +0.217 (sign-off)
     - 0
     - +0.083 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.69 % utilization, 1,405,516 um2 of cells; 69.34 mW, clock tree 23.70 mW
   * - t14
     - P = 5, rel11d's tree stage (copy of ``8_cts.odb``), trunk nodes moved between driver and loads
     - global route of the copy, no repair
     - -2.135 (global route, unrepaired; -1.531 with no move)
     - -100.05
     - -0.131 fast (unrepaired)
     - not recorded
     - not run
     - ``clk`` skew 1.155 ns against 0.822 ns with no move: worse
   * - t15c
     - P = 5, release 1.2's regions tree on rel11d's ``7_place``
     - detailed route, read before the ECO
     - -0.140 (routed extraction, before the ECO)
     - not recorded
     - +0.033 fast (before the ECO)
     - not recorded
     - not read
     - ``clk`` skew 0.777 ns (rel11d's tree 0.970), port skews 0.219 and 0.135 ns; 17.80 mW clock network at default activity
   * - rel12b (third start of release 1.2)
     - P = 5, commit 2a4934f, from an empty build folder
     - GDS; the machine stopped during sign-off
     - +0.136 (flow's final extraction)
     - 0
     - +0.100 fast (flow)
     - 0
     - 0 router violations after the ECO; sign-off not ended
     - ``clk`` 0.784 ns from earliest to latest at slow (flow)
   * - rel12c (release 1.2 run of ecee862)
     - P = 5, commit ecee862, one start from an empty build folder
     - GDS, A0 and B0 sign-off: SIGNOFF PASS both (29 and 30 passed)
     - +0.273 (sign-off)
     - 0
     - +0.100 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.42 % utilization, 1,391,335 um2 of cells; 68.59 mW, clock tree 23.04 mW; ``clk`` skew 0.816 ns
   * - t18
     - P = 5, commit b5cac5c, from an empty build folder
     - final stage (no sign-off)
     - +0.186 (flow's final extraction)
     - 0
     - +0.098 fast (flow)
     - not recorded
     - ECO clean
     - ``clk`` skew 0.543 ns routed before the ECO, 0.508 ns final (flow)
   * - t18v
     - P = 5, commit 5efd3a8's ECO and final stage on a copy of t18's routed database
     - final stage (no sign-off)
     - +0.208 (flow's final extraction)
     - 0
     - +0.100 fast (flow)
     - not recorded
     - ECO clean
     - ``clk`` skew 0.487 ns final (flow), region means 0.122 / 0.086 ns apart
   * - rel12f (start of 5efd3a8)
     - P = 5, commit 5efd3a8, from an empty build folder
     - GDS, A0 sign-off SIGNOFF PASS (29 passed); B0 sign-off stopped by the out-of-memory killer
     - +0.136 (sign-off)
     - 0
     - +0.097 fast (sign-off)
     - 0
     - 0 router violations; A0 0 DRC markers (main rules), LVS clean
     - 50.33 % utilization, 1,386,488 um2 of cells; 67.86 mW, clock tree 22.32 mW; ``clk`` skew 0.488 ns
   * - rel12g (release 1.2)
     - P = 5, commit 05dbe23, one start from an empty build folder
     - GDS, A0 and B0 sign-off: SIGNOFF PASS both (29 and 30 passed)
     - +0.102 (sign-off)
     - 0
     - +0.099 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.40 % utilization, 1,390,164 um2 of cells; 68.12 mW, clock tree 22.49 mW; ``clk`` skew 0.439 ns
   * - t19v
     - P = 5, commit c99be75's ECO and final stage on a copy of rel12g's routed database
     - final stage (no sign-off)
     - +0.284 (flow's final extraction)
     - 0
     - +0.096 fast (flow)
     - not recorded
     - ECO clean, 0 router violations
     - ``clk`` skew 0.398 ns final (flow), region means 0.212 / 0.088 ns apart
   * - t20v
     - P = 5, commit 413cae6's ECO and final stage on a copy of rel12g's routed database
     - final stage (no sign-off)
     - +0.102 (flow's final extraction)
     - 0
     - +0.095 fast (flow)
     - not recorded
     - ECO clean, 0 router violations
     - ``clk`` skew 0.392 ns final (flow), region means 0.196 / 0.086 ns apart
   * - rel13a
     - P = 5, commit 72c5796 (parity order, clear arcs timed), one start from an empty build folder
     - tree stage, stopped on leaf buffers that drive nothing
     - -0.06 (placement)
     - -0.26 (placement)
     - not built
     - not run
     - not run
     - 407 clears on their own branch
   * - rel13b, rel13c
     - P = 5, commits f85e89b and 2336594
     - stopped by hand in the tree stage
     - as rel13a
     - as rel13a
     - not built
     - not run
     - not run
     - copies of rel13a's tree stage showed the global-route stop ahead (release 1.3 record section 4)
   * - rel13d
     - P = 5, commit ddd4899, one start from an empty build folder
     - GDS, A0 and B0 sign-off: SIGNOFF FAIL both (28 and 29 passed, electrical failed on ``scan_out[7]``'s port buffer)
     - +0.0498 (sign-off)
     - 0
     - +0.088 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.46 % utilization, 1,393,133 um2 of cells; 68.71 mW, clock tree 23.43 mW; ``clk`` skew 0.432 ns (flow's final extraction)
   * - rel13e
     - P = 5, commit b2e24bb (code of 51d6c1a), one start from an empty build folder
     - ECO, stopped in its third repair pass on RSZ-0074 at ``core_reset_sync.stage2``
     - +0.178 (routed extraction before the ECO)
     - 0
     - +0.007 fast (routed extraction)
     - not run
     - not run
     - 407 clears on their own branch; the ECO of commit 5e16090 on its routed database ended clean at +0.158 / +0.096 ns (release 1.3 record section 6)
   * - rel13f (release 1.3)
     - P = 5, commit 5e16090, one start from an empty build folder
     - GDS, A0 and B0 sign-off: SIGNOFF PASS both (29 and 30 passed)
     - +0.184 (sign-off)
     - 0
     - +0.060 fast (sign-off)
     - 0
     - 0 router violations; 0 DRC markers (main rules), LVS clean
     - 50.50 % utilization, 1,395,290 um2 of cells; 68.77 mW, clock tree 23.45 mW; ``clk`` skew 0.390 ns (flow's final extraction)

The records of section 2 give the causes and the figures behind each row.
Slack in the rows from route-w2 on is at global route after repair, and for
route-w4, route-a1, route-a2e, route-a3, route-a3e, route-a4, route-a5 and
route-a6 the sign-off figure on extracted parasitics.

2 Records
=========

- ``first_synthesis.rst``: cell count against the sizing parameter, and the
  choice of P.
- ``trial_placement.rst``: the first placements on the designed floorplan,
  their worst paths, and the global-route estimate that sets the next work.
- ``function_checks.rst``: testbench, coverage and mutant runs of the
  sign-off command, and the queue-full case that loads the skid registers
  of the word assembly.
- ``clock_tree_trial.rst``: the first clock trees and the global-route trial
  that stopped before detailed routing.
- ``first_route.rst``: the floorplan repair, the first routed database, its
  sign-off run and the timing ECO attempts.
- ``b0_spare_trial.rst``: the B0 spare-cell edit tried on copies of the
  clock-tree and routed databases.
- ``second_route.rst``: the estimates brought in line with sign-off's
  extraction, the timing ECO stage, and run route-a1 with its sign-off run.
- ``third_route.rst``: the run from an empty build folder (route-a2), the
  ECO with bus clock trim and electrical repair in two passes, its trials
  on route-a1, run route-a2e, run route-a3 from an empty build folder with
  its complete sign-off run, the ECO that repeats its passes until the
  routed result is clean (route-a3e), and the rtl check's merged registers.
- ``rtl_registers.rst``: the duplicate and unread registers removed from
  the RTL, the function checks before and after, and the rtl check on the
  placed database of run regs-place.
- ``clock_skew.rst``: the ``clk`` skew of route-a3 at the tree and routed,
  its causes, the skew trim trial on placement and global-route
  estimates, and the trim in the tree stage with its global-route trials.
- ``rc_calibration.rst``: the wire and via RC fitted on route-a3's
  extraction, and placement and global-route slack against it.
- ``arbiter_bench.rst``: the unit testbench of the arbiter with one case
  for each Murphi counterexample, on the RTL and on copies with each fault
  planted.
- ``b0_function.rst``: the B0 RTL and testbench patches, the B0 bench
  runs and Murphi runs, and the B0 figures against A0's.
- ``b0_eco.rst``: the B0 stage on the final database of route-a3e, its
  rewired pins, the base-layer comparison and the B0 sign-off checks.
- ``b0_readiness.rst``: the B0 taps kept dont_touch, spare groups and the
  format register placed beside them, the SRAM read capture flip-flops
  fixed at their macro pins, and run b0ready to detailed route with the B0
  trial on it.
- ``fourth_route.rst``: run route-a4 from an empty build folder, the
  estimates against its extraction, the rebuffer chains, its clock trees,
  the A0 sign-off and its three failures, the stopped B0 stage and the
  views.
- ``fifth_route.rst``: trial route-a5 with the fixes of route-a4's
  failures, and the release run route-a6 with A0's and B0's sign-off, the
  ECO, the clock trees and the views.
- ``clock_power.rst``: the clock-tree power of release 1.0 on the
  sign-off workload, by kind of cell, into internal power, wire and pin
  switching, gated and ungated, with each gate's activity (run base-a7).
- ``route_repeat.rst``: a second detailed route of base-a7's global-route
  database, identical byte for byte to the first, and a second route of
  rel11d's beside rel11d's own, identical as well.
- ``tree_trials.rst``: the clock-tree trials of release 1.1 at the tree
  stage and on global routes, against base-a7's tree, and trial t14 on
  rel11d's tree.
- ``release_1_1.rst``: runs rel11, rel11c and the release run rel11d of
  release 1.1, rel11's seven starts, the ECO's reroute fixes, the clock
  trees before the ECO and where their spread comes from, the
  global-route estimate against the route, the clock-tree power by kind
  and by tree level, and rel11d's figures against rel11 and rel11c.
- ``sixth_route.rst``: release run route-a7 of commit a30445f from an
  empty build folder, the bus tree trim on global routes, port budgets on
  each stage's parasitics, A0's and B0's SIGNOFF PASS, the ECO, the clock
  trees and the B0 trial.
- ``clock_distribution.rst``: the ``clk`` distribution designed round the
  macros (regions, trunk, gate taps, region matching), its tree-stage
  trials t15a to t17, the routed trial t15c against rel11d's tree, trials
  t18 and t18v (level sizing, shorter trunk segments, matching on the
  extraction) and the subtree pads of the ECO.
- ``release_1_2.rst``: the starts of release 1.2's release run, its tree
  before the ECO, the ECO stop of the second start and its fix, the third
  start rel12b, and the release runs with their figures against release
  1.1.
- ``release_1_2_flow.rst``: the flow changes of release 1.2: the ECO's
  route violation count, the recovery stage taken out, the data slew
  target in the ECO, one routing set-up and the port-register step's
  check.
- ``release_1_3.rst``: release 1.3's parity order and clear paths, its
  starts rel13a to rel13e, the stops of the tree, global-route and ECO
  stages and their fixes, and the release run with its figures against
  release 1.2.
- ``history.rst``: the releases and their runs in brief, release 1.1's
  figures against release 1.0's, the spread between two detailed routes
  of one commit, the results settled before release 1.0, the sizing and
  the CI passes.
- ``signoff.csv``: the figures that ``make signoff SIGNOFF_FLAGS=--record``
  wrote in run rel13f for both configurations, as written by
  ``signoff run --record``.
