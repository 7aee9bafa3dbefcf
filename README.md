# Erbach-TBR

Erbach-TBR is the dual-carrier HSDPA transport-block reassembler and HARQ
soft-buffer arbiter of an HSPA+ baseband. Between the inner receiver and
MAC-ehs it places the demapper's soft values in the virtual IR buffer of each
carrier, combines retransmissions with 6-bit saturation over two external
soft-buffer bank ports, feeds the turbo decoder, desegments, descrambles and
CRC-checks the decoded transport blocks into ping-pong block buffers, drains
them to MAC-ehs and composes the HS-DPCCH word of every subframe. It is one
flat level, `erbach_tbr`, on IHP SG13G2 at 115 MHz with ten SRAM macros.
The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review is [doc/design_review.rst](doc/design_review.rst).

![Floorplan of run rel11d](doc/floorplan.png)

*Floorplan of run rel11d (release 1.1, commit 7cf05c3), drawn from its final DEF without fill by `make flow-floorplan-picture`. Release 1.0's picture (route-a7) is in the history at commit a30445f.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by the top-level instance that holds
them. Most cells carry no hierarchical name after synthesis and repair,
and these take the instance of most of their neighbours on nets of up to
40 pins, so the edges between units are approximate.

## Status

The releases are listed below. Each B0 is a metal-only change of the A0
of its own release, and only of that A0.

| Release | Commit | Run | A0 | B0 |
|---|---|---|---|---|
| 1.0 | a30445f | route-a7 | SIGNOFF PASS | SIGNOFF PASS, metal-only against release 1.0's A0 |
| 1.1 | 7cf05c3 | rel11d | SIGNOFF PASS | SIGNOFF PASS, metal-only against release 1.1's A0 |

Release 1.0 stays buildable: `git checkout a30445f` and `make signoff`
rebuild its A0 and its B0 with the B0 scripts of that commit. A chip that
takes A0 from release 1.0 must take B0 from release 1.0 as well. Release
1.1 changes the clock tree and the repair of A0, and so its base layers:
it is a new hand-off of both revisions, and its B0 is metal-only
against release 1.1's A0 only.

### Release 1.0

Run route-a7 is `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit a30445f with an empty build folder
([runs/sixth_route.rst](runs/sixth_route.rst)). Its stages took the RTL to
A0's final database in 1 h 44 min, and A0's and B0's sign-off had ended
2 h 29 min after the start, with exit status 0:

    SIGNOFF PASS erbach_tbr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The `clk` skew target of 0.40 ns at slow is missed (0.700 ns in
route-a7) after three recorded attempts; it is the one row of
[signoff/pending](signoff/pending), which is the project's own and not a
sign-off check. Release 1.0's target table is in the README of commit
a30445f; the picture and the target table of this README are release
1.1's.

### Release 1.1

Release 1.1 recovers the clock tree's power without a change of function
(RTL, testbench, cases, models and `eco/` are release 1.0's), aims again at
the `clk` skew, bounds the data slew and makes the B0 trial time the edit
as sign-off does.

Run rel11d ([runs/release_1_1.rst](runs/release_1_1.rst) section 5) is
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 7cf05c3
beside the lock, with `build/` linked to an empty folder, in one start:
from 19:03 UTC on 2026-12-23 to exit status 0 after 2 h 44 min. Both
levels passed sign-off:

    SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1 is commit 7cf05c3 in run rel11d. The B0 edit paths read
+0.936 ns at slow in the B0 trial and +0.9365 ns in B0's sign-off.

Its figures against release 1.0, from rel11d's A0 sign-off unless named
(B0's sign-off read setup +0.217 ns, hold +0.083 ns and the same power to
within 0.01 mW):

| Figure | Release 1.0 (route-a7) | Release 1.1 (rel11d) |
|---|---|---|
| Design power on the workload | 92.73 mW | 69.34 mW (sequential 35.44, combinational 10.09, macros 0.11) |
| Clock-tree cells' power (`make flow-clock-report`) | 47.63 mW (51 %) | 23.70 mW (34.2 %): 3,641 buffers 22.42 mW, 507 clock gates 1.28 mW |
| Tree cells and area | 3,815 buffers, 978 dummy loads, 110 gates; 181,500 um2 | 3,641 buffers, no dummy loads, 507 gates (gate copies); 80,986 um2 |
| `clk` skew at slow | 0.700 ns | 1.032 ns (target 0.40 ns: missed; fast 0.53 ns on the flow's final report) |
| Mean insertion delay, `clk` / `s_axi_aclk` (sign-off) | 2.708 / 2.683 ns slow | 2.601 / 2.585 ns slow, 1.670 / 1.604 typical, 1.136 / 1.058 fast |
| Port skew `clk` / `s_axi_aclk` at slow | 0.276 / 0.417 ns | 0.494 / 0.322 ns (limits 0.50 / 0.52) |
| Setup at slow / hold at fast | +0.191 / +0.081 ns | +0.217 / +0.083 ns; output hold +0.107 ns at fast |
| Clock slew at typical | 93 ps | 94.6 ps |
| Static IR drop | 0.148 % | 0.113 % VDD, 0.108 % VSS |
| Worst data slew at slow (flow's extraction) | 1.75 ns (rel1-check) | 1.004 ns (`blkbuf0.read_data[26]`), one net over the 1.0 ns target |
| Cells, area, utilization | 49,634 logic cells, 51.74 % (route-a6) | 49,634 logic cells, 72,345 placed, 1,405,516 um2, 50.69 % |
| Base layers A0 against B0 | identical on 51 | identical on 51 (56 layers compared) |

The `clk` port skew of 0.494 ns passes its 0.50 ns limit by 6 ps. The
port-register step of the final stage (`flow/port_clock.tcl`, commit
7cf05c3) exists because rel11's seventh start failed sign-off's port skew
at 0.556 ns on `spare_0_flop`, the head of scan chain 0, clocked from a
late trunk branch; in rel11d it sized the same two trunk buffers up to
`buf_16` as in rel11c and moved that register from 0.556 ns to 0.390 ns
from the mean on the unchanged wires, and the reroute of the two nets
left it at 0.494 ns. The `clk` skew is worse than release 1.0's, and the
data-path recovery takes back nothing (it keeps the ECO's database when it
gains under 0.5 mW).

Run rel11c ([runs/release_1_1.rst](runs/release_1_1.rst) sections 3.7 and
3.8), the earlier release run of 7cf05c3, was one start of commit 12d6149
from an empty folder up to the recovery and a second start on 7cf05c3 from
the final stage; it also passed both sign-offs (setup +0.181 ns, hold
+0.086 ns, port skew 0.453 ns, `clk` skew 1.096 ns, 69.38 mW, clock tree
23.72 mW) and was named the release until rel11d had run in one start.

Release run rel11 ([runs/release_1_1.rst](runs/release_1_1.rst)), started
from an empty build folder at 02:28 UTC and restarted six times as fixes
landed (stage keys kept every earlier stage), reached sign-off in its
seventh start (commit 12d6149) and failed it on one check:

    SIGNOFF FAIL erbach_tbr (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL erbach_tbr_b0 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
    fail port_skew/func/slow_1p08V_125C/clk: 0.55634 ns (at most 0.5), spare_0_flop/CLK at 3.158, mean 2.602

`lock` passed on both levels. `spare_0_flop`, the head of scan chain 0,
hangs on a far-sink buffer of the late trunk branch in the south-west
corner. Its sign-off figures, none of them signed off:

| Figure | Release 1.0 (route-a7) | Rel11, seventh start |
|---|---|---|
| Design power on the workload | 92.73 mW | 69.33 mW |
| Clock-tree cells' power (`make flow-clock-report`) | 47.63 mW (51 %) | 23.69 mW (34.2 %): 3,641 buffers 22.41 mW, 507 gates 1.28 mW |
| Tree cells and area | 3,815 buffers, 978 dummy loads, 110 gates; 181,500 um2 | 3,641 buffers, no dummy loads, 507 gates (gate copies); 80,942 um2 |
| `clk` skew at slow | 0.700 ns | 1.032 ns (target 0.40 ns: missed) |
| Mean insertion delay at slow, `clk` / `s_axi_aclk` | 2.708 / 2.683 ns | 2.602 / 2.585 ns (fast 1.136 / 1.058 ns) |
| Setup at slow / hold at fast | +0.191 / +0.081 ns | +0.207 / +0.100 ns (B0 the same) |
| Clock slew at typical | 93 ps | 94.6 ps |
| IR drop | 0.148 % | 0.123 % |
| Worst data slew at slow (flow's extraction) | 1.75 ns (rel1-check) | 1.004 ns, one net over the 1.0 ns target |
| Base layers A0 against B0 | identical on 51 | identical on 51 |
| B0 trial | 5 spares | 5 spares from 3 groups, routed clean, edit paths +0.936 ns at slow on the trial's extraction, +0.9365 ns in B0's sign-off |

Commit 7cf05c3 adds a step to the final stage (`flow/port_clock.tcl`):
a port register more than 0.40 ns from the mean `clk` arrival on the
routed extraction gets the buffers of its clock path sized up to
`buf_16`, nearest first, and the changed nets are routed again. On the
seventh start's database it sized two trunk buffers and moved
`spare_0_flop` to 0.390 ns from the mean on the unchanged wires. A clean
run of commit 12d6149 from an empty build folder (rel11c) repeated rel11
to the picosecond through global route and differed after detailed route
(final setup +0.170 against +0.207 ns, skew 1.096 against 1.032 ns); its
second start, on commit 7cf05c3, ran the final stage with the new step
and passed both sign-offs (above). The data-path recovery stage takes back nothing: in
the fifth start it resized 245 cells for 0.041 mW and left a data net at
1.292 ns and one antenna violation, so it now keeps the ECO's database
unless it gains at least 0.5 mW without either.

Still open in release 1.1: the `clk` skew, whose late registers sit
under two branches of the `buf_8` trunk 0.5 to 0.7 ns after others and
whose early ones sit behind short gated branches
([runs/release_1_1.rst](runs/release_1_1.rst) sections 3.2 and 5.4; one
attempt in this release, the fourth in all, and trials t14 and t14b on
estimates, which moved trunk nodes of the west side and read the skew
worse, [runs/tree_trials.rst](runs/tree_trials.rst) section 6); the port-register step's routed result,
0.10 ns worse than its estimate and 6 ps inside the port-skew limit; trunk
clock slew of up to 0.37 ns at slow on placement estimates, over the
block's own 0.16 ns rule (specification section 3.7); the ECO does not
report or fail on detailed-route violations. The clock-power breakdown by
tree level is in section 5.3 of the record.

Detailed route does not repeat exactly between runs of one commit, even
with the router pinned at 8 threads. Two runs of the release 1.0 flow,
route-a7 (commit a30445f) and rel1-check (commit 4d48a23, which adds only
records), both `make signoff` from an empty build folder, agreed through
global route to the picosecond and then differed as below, so each routed
figure of this README carries a spread of this size. The router's
thread count is not the cause: a second detailed route of base-a7's
global-route database on the same machine, at the same 8 threads, wrote the
same routed database as the first, antenna repair included, identical
byte for byte in DEF
([runs/route_repeat.rst](runs/route_repeat.rst)). Which machine each of
route-a7 and rel1-check ran on is not recorded, and a different processor
is the remaining candidate.

| Figure | route-a7 | rel1-check |
|---|---|---|
| ECO input setup at slow | +0.137 ns | -0.045 ns |
| ECO passes | 4 (3,006 s) | 3 (1,850 s) |
| A0 setup / hold at sign-off | +0.191 / +0.081 ns | +0.227 / +0.067 ns |
| Output hold at fast | +0.114 ns | +0.102 ns |
| `clk` skew at slow | 0.700 ns | 0.726 ns |
| B0 setup at sign-off | +0.191 ns | +0.093 ns |
| Power (clock tree) | 92.73 (47.63) mW | 92.72 (47.62) mW |

Release 1.1's runs show the same: rel11 and its clean repeat rel11c
(both of commit 12d6149's stages, at 8 router threads) agreed through
global route and then read final setup +0.207 and +0.170 ns and `clk`
skew 1.032 and 1.096 ns ([runs/release_1_1.rst](runs/release_1_1.rst)
section 3.7). Rel11d repeated rel11, not rel11c, to the picosecond
through the ECO, and a second route of rel11d's global-route database, run
beside rel11d's own route on the same machine, wrote an identical routed
database byte for byte ([runs/route_repeat.rst](runs/route_repeat.rst)
section 4): load is not the cause. Rel11's first start and rel11c ran in
different sessions, which need not have had the same machine; a different
machine remains the candidate, not shown, and nothing in the flow pins it.

Earlier history (route-a6, commit da3db98): A0 and B0 passed 26 and 27
checks and failed slack and clocks on the `s_axi_aclk` tree
([runs/fifth_route.rst](runs/fifth_route.rst)).

What this work settled since route-a4:

- Three of route-a4's four A0 misses are gone: the reset-pin setup (now
  +0.53 and +0.57 ns at the synchronizer inputs), the clock slew of the
  `param0` read capture flops and the clock-tree fanout. The fourth, output
  hold on `s_axi_rdata`, failed again (above). A buffer at the `clk` pin
  lowered the mean `clk` insertion delay from 3.29 to 2.74 ns at slow,
  and with sharp edges at both pins the two trees now arrive within 0.03
  ns of each other (the `clock_pin_load` row is gone).
- The flow's final slack equals sign-off's: setup +0.303 ns in both in
  route-a6, and setup and hold to the picosecond in route-a5. The
  exception is output hold on the bus ports, whose port budgets the flow
  reads with one reference register for both corners (record section 6).
- B0's equivalence check passes. Its netlist for equivalence is A0's
  synthesis with the cones of the 80 register bits that B0 changes taken
  from the synthesis of the B0 RTL ([runs/b0_eco.rst](runs/b0_eco.rst)
  section 7).
- The `clk` skew target of 0.40 ns was missed a third time (0.731 ns at
  slow, 0.330 ns at fast). 98 % of the registers lie within 0.301 ns,
  and the spread comes from about a dozen read capture flops of the two
  parameter macros ([runs/clock_skew.rst](runs/clock_skew.rst) section 9).
- The B0 trial, the B0 stage, the base-layer comparison (identical on all
  51 base layers) and B0's sign-off ran inside one `make signoff` from an
  empty folder for the first time.
- The hand-off views of both levels were written and checked. A0's views
  failed once within route-a6, because an analysis session outside the
  run rewrote A0's corner SPEFs while the fast model read them, and passed
  when `make views VIEWS_LEVEL=a0` was run again on the run's database
  (record section 8).

Earlier results that stand: the RTL holds each state bit in one register
and rtl passes on the final netlist
([runs/rtl_registers.rst](runs/rtl_registers.rst)); the wire RC is
calibrated ([runs/rc_calibration.rst](runs/rc_calibration.rst)); the SRAM
read capture flops and the B0 spare groups stand at their pins and taps
([runs/b0_readiness.rst](runs/b0_readiness.rst)); the arbiter's unit
testbench repeats the Murphi counterexamples in CI
([runs/arbiter_bench.rst](runs/arbiter_bench.rst)); and B0's function is
checked on the patched RTL ([runs/b0_function.rst](runs/b0_function.rst)).
The integration notes are in [doc/integration.rst](doc/integration.rst).

## Targets

The table lists each target with the figures of run rel11d (release 1.1,
commit 7cf05c3) for A0 and for B0. B0 keeps A0's layout apart
from its rewired spare pins, so a layout figure that is the same for both
is given once. Release 1.0's figures (route-a7, commit a30445f) are in the
README of that commit and in the comparison table above.

| Target | Specification | A0 | B0 | Source |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS +0.217 ns, every path met (reset recovery +1.040 ns) | +0.217 ns | sign-off |
| Hold | no violation | registers +0.083 ns at fast; output ports +0.107 ns at fast (`fetch_data[72]`) | +0.083 ns | sign-off |
| Slew, capacitance, fan-out | Liberty limits | met (worst SRAM input slew 0.523 ns against 0.595 ns, output 11.3 fF against 64 fF, fan-out 8 against 8) | met | sign-off |
| Clock slew | 150 ps at typical | 94.6 ps | 94.6 ps | sign-off |
| Port skew | 0.50 ns (`clk`), 0.52 ns (`s_axi_aclk`) at every corner | `clk` 0.494 ns; `s_axi_aclk` 0.322 ns at slow | 0.494 ns (worst) | sign-off |
| Clock trees (design review R12) | bus tree within 200 ps of `clk` | register means 2.601 (`clk`) and 2.585 ns (`s_axi_aclk`) at slow, 1.136 and 1.058 ns at fast | as A0 | sign-off |
| `clk` skew | 0.40 ns at slow | 1.032 ns slow (missed; pending row) | 1.032 ns | sign-off |
| Clock-tree cells' power | 24 mW on the workload (release 1.1) | 23.70 mW of 69.34 mW | as A0 | sign-off, `make flow-clock-report` |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | 1319 | bench |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | 25,939 (ratio 1.0007) | bench |
| Positions per cycle | 4 to 12 | 5 | 5 | bench |
| Last decoded bit to feedback word | 8 cycles | 6 | 6 | bench |
| Logic cells | about 50,000 at P = 5 | 49,634 | 49,798 (A0 synthesis with the B0 cones) | synthesis |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,011 um2); 72,345 cells, 1,405,516 um2, utilization 50.69 % of the core (50.90 % less the keep-out) | as A0 | sign-off, check |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 shapes on Metal1 to Metal5 | as A0 | check, views |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.97 %, 427 groups, 105.8 um | 5 cells used from 3 groups (B0 trial) | check, B0 trial |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as A0 | check |
| Base layers | B0 identical to A0 below Metal1 | | identical on 51 base layers | comparison |
| Static IR drop | 2 % per rail | 0.113 % VDD, 0.108 % VSS | 0.113 % (worst rail) | sign-off |
| Power on the workload | none | 69.34 mW | 69.34 mW | sign-off |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean | 0 DRC markers, LVS clean | sign-off |

The run table and the records behind these figures are in
[runs/](runs/README.rst). The open items, each with its figure and cause,
are the rows of [signoff/pending](signoff/pending).

## Tools

The project needs these installed tools: `signoff` (the sign-off command of
this machine, which judges every check), OpenROAD-flow-scripts with
OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, KLayout and Python 3. `make model` also needs Rumur (Debian
package `rumur`).

## Use

The test command, which `.ci/run` runs on a clean clone:

```sh
bash .ci/run
```

It checks the reference model and that the generated cases are up to date,
runs `signoff run signoff/erbach_tbr.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement with
its constraint and floorplan checks, checks that the committed IR feed
points match the power grid, runs the scan shift simulation and the
four-state reset simulation on the placed netlist and the RTL, runs
`signoff --early` on the placed database, and runs the arbiter's unit
testbench with its planted faults.
It passed on a clean clone of commit 0fb9696 with an empty home folder
("CI: 10 passed, 0 failed") in 15 minutes (877 s), beside no other run,
and before that on 5136c24 (968 s) and, on the machine of an earlier
session, on 243ddcf (35 minutes). The later commits change only
documents. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks on the final database and netlist, then A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, and last B0's sign-off (2 h 29 min in route-a7, 2 h 44 min in rel11d); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-recover`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` trims the bus clock tree, sizes `clk` leaf buffers for skew and repairs slew, capacitance, setup and hold on the extracted routed database, in up to four passes until its extraction is clean (`reports/eco_summary.txt`); `flow-recover` downsizes cells where slack allows and keeps the ECO's database unless the result gains at least 0.5 mW with clean timing, no new data net over the slew target and no antenna violation (buffer removal is off); `flow-final` sizes up the clock path of any `clk` port register more than 0.40 ns from the mean arrival and routes the changed nets again |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE` picks another DEF) |
| `make flow-check-placed`, `make flow-check-final` | The project's floorplan, spare-cell and scan check on the placed or final database |
| `make power-sources` | Rewrites the IR feed points in `signoff/erbach_tbr.power.toml` from the power grid |
| `make flow-b0-trial` | The B0 spare-cell edit on a copy of the final database (`B0_SOURCE` picks another) |
| `make flow-b0`, `make flow-b0-synth`, `make compare-base-layers`, `make signoff-b0` | The B0 stage on A0's final database into `build/flow_b0/`, the synthesis of the patched RTL, the comparison of the two GDS below Metal1, and B0's sign-off |
| `make b0-rtl` | Applies the B0 patches of `eco/` to copies of `rtl/` and `tb/` in `build/b0/` |
| `make arbiter-bench` | The arbiter's unit testbench on the RTL and on copies with each Murphi counterexample's fault planted |
| `make flow-clock-report` | Clock-tree cells of the final database, their area and their share of the sign-off run's power |
| `make flow-clock-power` | The clock-tree power of a routed database broken down by kind of cell and by tree level (with the worst output slew of each level), into internal power, wire and pin switching, gated and ungated, with each gate's enable activity and the flip-flops' own clock-pin power, from a copy of a sign-off run's folder (`CLOCK_SOURCE`, `CLOCK_SIGNOFF`) |
| `make flow-calibrate-rc`, `make flow-rc-correlation` | Fits the wire and via RC to a routed extraction into `flow/wire_rc.tcl`, and compares estimated with routed slack (`CALIBRATE_SOURCE`) |
| `make flow-clock-arrival-dump` | Every clk sink of a database with its arrivals and tree path, as tables, into `build/trials/clock_arrival/` (`DUMP_SOURCE`, `DUMP_PARASITICS`) |
| `make views` | The hand-off views of one level from its final database into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` by default, `b0` for the B0 database): GDS, LEF abstract, Liberty models at slow, typical and fast (one session each), netlists with and without power pins, SPEF of each corner and the SDC of both modes, then `make views-check` on them. About 5 minutes on 2 threads (rel11d: 4 min 23 s for A0) (`FLOW_BUILD` picks the build folder). The views are described in [doc/integration.rst](doc/integration.rst) |
| `make bench` | `signoff` on the lock, design and testbench |
| `make scan-shift` | Shifts patterns through every scan chain of a netlist (`DFT_ODB` picks the database) |
| `make reset-x`, `make reset-x-netlist` | Four-state reset simulation of the RTL or of a netlist |

The level is flat, so `signoff`'s flat timing across a hierarchy of
hardened blocks does not apply to it.

`build/` is meant to be a link to a cache folder; a stage is redone only when
the content of its inputs changes.

## Sizing

`POSITIONS_PER_CYCLE` was set after the first synthesis. No value from 4 to
8 brings the design near the 32,000 cells first planned (40,258 at P = 4 and
44,921 at P = 8 in a flat Yosys count, 53,850 logic cells at P = 8 in the
flow's synthesis of run trial-p8), and at P = 4 the workload cannot meet the
throughput goal of 32,400 cycles once the pipeline latency is counted. P = 5
is the nearest value that meets it, and the planned size is corrected to
about 50,000 logic cells: 49,708 in run trial-p5 and 49,572 on the frozen RTL
in run route-a3 ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
