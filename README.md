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

![Floorplan of run route-a4](doc/floorplan.png)

*Floorplan of run route-a4, drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by the top-level instance that holds
them. Most cells carry no hierarchical name after synthesis and repair,
and these take the instance of most of their neighbours on nets of up to
40 pins, so the edges between units are approximate.

## Status

Neither revision is signed off. The closing run of A0, route-a4, is
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
6378188 with an empty build folder
([runs/fourth_route.rst](runs/fourth_route.rst)). Its stages took the RTL
to the final database in 1 h 29 min, and the whole target ended 1 h 56 min
after it started. It ran every `signoff` check of A0: 25 passed, drc, lvs, rtl,
equiv, ir and power among them, and three failed:

- slack: setup -0.053 ns from `s_axi_aresetn` to its synchronizer, and
  output hold -0.053 ns at fast on 27 `s_axi_rdata` ports;
- clocks: 23 read capture clock pins of one parameter macro at up to
  232 ps against 150 ps;
- electrical: one clock-tree buffer with 17 loads against 8.

Their causes are in the record's section 7 and in `signoff/pending`. All
three come from the new clock-tree stage and the read capture placement,
and none has been fixed yet.

What the closing work settled:

- The RTL holds each state bit in one register, and the rtl check passes
  on the final netlist (7 of 7 items), with no stand-in proof
  ([runs/rtl_registers.rst](runs/rtl_registers.rst)).
- The flow's wire RC is calibrated on a routed extraction
  ([runs/rc_calibration.rst](runs/rc_calibration.rst)). In route-a4 the
  global-route estimate read WNS -0.226 ns against -0.058 ns routed, and
  the routed database before the ECO was within 0.06 ns of setup (route-a3:
  -1.486 and -1.330 ns).
- The `clk` tree is trimmed in the tree stage and routed on Metal4 and
  Metal5: routed skew 0.559 ns at slow and 0.250 ns at fast, against
  0.950 and 0.578 ns in route-a3e. The target of 0.40 ns is not met
  ([runs/clock_skew.rst](runs/clock_skew.rst), section 8).
- The SRAM read capture flip-flops stand at their macro pins: the largest
  `A_DOUT` load is 6.8 fF against 59.6 fF before.
- The B0 spare groups stand at their taps and the taps are kept
  dont_touch ([runs/b0_readiness.rst](runs/b0_readiness.rst)).
- The arbiter's unit testbench repeats all eleven Murphi counterexamples
  and catches each planted fault, in CI
  ([runs/arbiter_bench.rst](runs/arbiter_bench.rst)).
- B0 is written as patches to A0's RTL and testbench (`eco/`), and its
  bench, coverage and mutant runs pass on the patched RTL
  ([runs/b0_function.rst](runs/b0_function.rst)). In route-a4 the B0 trial
  and stage stopped at their own mapping check. With that check corrected
  (commit dbaaf4f) and the B0 folder's name fixed (commit 9fd0393), they
  ran on route-a4's A0 stages: the edit uses the spare groups at its taps,
  every touched path meets setup (+0.750 ns or more) and hold (+0.151 ns
  or more), no cell was added, removed, moved or resized, and the A0 and
  B0 GDS are identical on all 51 base layers. B0's sign-off then passed
  frozen, drc, lvs and rtl, and carries A0's three failures and 6
  undecided CRC-24 bits in equiv (record section 8).
- `make views` writes and checks the hand-off views; the 13 views of each
  revision were built from route-a4. The integration notes are in
  [doc/integration.rst](doc/integration.rst).

Release 1.0 has not been made.

## Targets

The table lists each target with the figure of run route-a4 (commit
6378188) unless another run is named.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS -0.053 ns at 2 of 25,436 endpoints (reset synchronizer input), every `clk` path met | route-a4 sign-off | 6378188 |
| Hold | no violation | -0.053 ns at fast on 27 `s_axi_rdata` output ports, every register path met | route-a4 sign-off | 6378188 |
| Slew, capacitance, fan-out | Liberty limits | slew and capacitance met (worst SRAM output 6.76 fF against 64 fF); fan-out 17 against 8 on one clock buffer | route-a4 sign-off | 6378188 |
| Clock slew | 150 ps at typical | 232 ps at 23 read capture pins | route-a4 sign-off | 6378188 |
| Clock trees (design review R12) | bus tree within 200 ps of `clk` | 0.026 ns late at slow, 0.030 ns late at fast | route-a4 final report | 6378188 |
| `clk` skew | 0.40 ns at slow | 0.559 ns slow, 0.250 ns fast | route-a4 final report | 6378188 |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | route-a4 bench | 6378188 |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | route-a4 bench | 6378188 |
| Positions per cycle | 4 to 12 | 5 | route-a4 bench | 6378188 |
| Last decoded bit to feedback word | 8 cycles | 6 | route-a4 bench | 6378188 |
| Logic cells | about 50,000 at P = 5 (32,000 before the first synthesis) | 49,634 | route-a4 synthesis | 6378188 |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,003 um2), 51.75 % final | route-a4 check | 6378188 |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 wire segments | route-a4 check | 6378188 |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.85 %, 105.8 um | route-a4 check | 6378188 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | route-a4 check | 6378188 |
| Static IR drop | 2 % per rail | 0.147 % VDD, 0.137 % VSS | route-a4 sign-off | 6378188 |
| Power on the workload | none | 92.91 mW, of which the clock tree 47.93 mW | route-a4 sign-off | 6378188 |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean | route-a4 sign-off | 6378188 |

B0 keeps A0's layout, so its layout figures are A0's; its function rows
are the same as A0's as well
([runs/b0_function.rst](runs/b0_function.rst)). The run table and the
records behind these figures are in [runs/](runs/README.rst). The open
items, each with its figure and cause, are the rows of
[signoff/pending](signoff/pending).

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
It passed on a clean clone of commit 9a63cf2 with an empty home folder in
14 minutes ("CI: 10 passed, 0 failed"); the later commit changes only this
line. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks on the final database and netlist, then A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, and last B0's sign-off (1 h 56 min in route-a4); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` trims the bus clock tree and repairs slew, capacitance, setup and hold on the extracted routed database, in up to four passes until its extraction is clean |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE` picks another DEF) |
| `make flow-check-placed`, `make flow-check-final` | The project's floorplan, spare-cell and scan check on the placed or final database |
| `make power-sources` | Rewrites the IR feed points in `signoff/erbach_tbr.power.toml` from the power grid |
| `make flow-b0-trial` | The B0 spare-cell edit on a copy of the final database (`B0_SOURCE` picks another) |
| `make flow-b0`, `make flow-b0-synth`, `make compare-base-layers`, `make signoff-b0` | The B0 stage on A0's final database into `build/flow_b0/`, the synthesis of the patched RTL, the comparison of the two GDS below Metal1, and B0's sign-off |
| `make b0-rtl` | Applies the B0 patches of `eco/` to copies of `rtl/` and `tb/` in `build/b0/` |
| `make arbiter-bench` | The arbiter's unit testbench on the RTL and on copies with each Murphi counterexample's fault planted |
| `make flow-clock-report` | Clock-tree cells of the final database, their area and their share of the sign-off run's power |
| `make flow-calibrate-rc`, `make flow-rc-correlation` | Fits the wire and via RC to a routed extraction into `flow/wire_rc.tcl`, and compares estimated with routed slack (`CALIBRATE_SOURCE`) |
| `make flow-clock-arrival-dump` | Every clk sink of a database with its arrivals and tree path, as tables, into `build/trials/clock_arrival/` (`DUMP_SOURCE`, `DUMP_PARASITICS`) |
| `make views` | The hand-off views of one level from its final database into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` by default, `b0` for the B0 database): GDS, LEF abstract, Liberty models at slow, typical and fast (one session each), netlists with and without power pins, SPEF of each corner and the SDC of both modes, then `make views-check` on them. About 4 minutes on 2 threads for route-a4 (`FLOW_BUILD` picks the build folder). The views are described in [doc/integration.rst](doc/integration.rst) |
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
