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

![Floorplan of run route-a7](doc/floorplan.png)

*Floorplan of run route-a7, drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by the top-level instance that holds
them. Most cells carry no hierarchical name after synthesis and repair,
and these take the instance of most of their neighbours on nets of up to
40 pins, so the edges between units are approximate.

## Status

Release 1.0 is commit a30445f. Run route-a7 is `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of that commit with an empty
build folder ([runs/sixth_route.rst](runs/sixth_route.rst)). Its stages
took the RTL to A0's final database in 1 h 44 min, and A0's and B0's
sign-off had ended 2 h 29 min after the start, with exit status 0:

    SIGNOFF PASS erbach_tbr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Closed in route-a7: output hold on `s_axi_rdata` (+0.114 ns at fast on
the worst output port, route-a6 -0.057 ns) and the `s_axi_aclk` port
skew (0.417 ns against 0.522 ns, route-a6 0.546 ns), by a trim of the
bus tree on global routes and port budgets read on each stage's
parasitics. The B0 trial closed on the final A0 database, B0's layout
kept A0's on all 51 base layers, and the views of both levels passed
their check.

Open: the `clk` skew target of 0.40 ns at slow is missed (0.700 ns in
route-a7) after three recorded attempts; it is the one row of
[signoff/pending](signoff/pending), which is the project's own and not a
sign-off check. The integration notes still give route-a6's insertion
delays and crossing figures (route-a7's are in its record, section 3.2).
The figures of the picture and of the table below come from route-a7
unless a row names route-a6.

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

The table lists each target with the figures of run route-a7 (commit
a30445f) for A0 and for B0. B0 keeps A0's layout apart from 22 rewired
pins, so a layout figure that is the same for both is given once.

| Target | Specification | A0 | B0 | Source |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS +0.191 ns, every path met (reset recovery +0.672 ns) | +0.191 ns | sign-off |
| Hold | no violation | registers +0.081 ns at fast; output ports +0.114 ns at fast (`fetch_data[72]`) | registers +0.084 ns; outputs as A0 | sign-off |
| Slew, capacitance, fan-out | Liberty limits | met (worst SRAM output 6.56 fF against 64 fF, fan-out 7 against 8) | as A0 | sign-off |
| Clock slew | 150 ps at typical | 93 ps | as A0 | sign-off |
| Port skew | 0.50 ns (`clk`), 0.52 ns (`s_axi_aclk`) at every corner | `clk` 0.276 ns; `s_axi_aclk` 0.417 ns at slow | as A0 | sign-off |
| Clock trees (design review R12) | bus tree within 200 ps of `clk` | register means 2.708 (`clk`) and 2.683 ns (`s_axi_aclk`) at slow, 1.260 and 1.186 ns at fast | as A0 | final report |
| `clk` skew | 0.40 ns at slow | 0.700 ns slow, 0.321 ns fast (missed) | as A0 | final report |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | 1,319 | bench |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | 25,939 (ratio 1.0007) | bench |
| Positions per cycle | 4 to 12 | 5 | 5 | bench |
| Last decoded bit to feedback word | 8 cycles | 6 | 6 | bench |
| Logic cells | about 50,000 at P = 5 (32,000 before the first synthesis) | 49,634 (route-a6; same RTL and synthesis) | 49,798 (A0 synthesis with the B0 cones) | synthesis |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,011 um2); utilization 51.74 % final in route-a6 | as A0 | check |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 wire segments | as A0 | check |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.82 %, 105.8 um (route-a6) | 5 cells used, 3 groups (route-a7 trial) | check, B0 trial |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as A0 | check |
| Base layers | B0 identical to A0 below Metal1 | | identical on 51 base layers (route-a7) | comparison |
| Static IR drop | 2 % per rail | 0.148 % VDD, 0.134 % VSS | 0.148 % VDD, 0.134 % VSS | sign-off |
| Power on the workload | none | 92.73 mW, of which the clock tree 47.63 mW | 92.72 mW | sign-off |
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
It passed on a clean clone of commit e161ddc with an empty home folder in
15 minutes ("CI: 10 passed, 0 failed"); the later commit changes only this
line. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks on the final database and netlist, then A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, and last B0's sign-off (2 h 29 min in route-a7); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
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
| `make views` | The hand-off views of one level from its final database into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` by default, `b0` for the B0 database): GDS, LEF abstract, Liberty models at slow, typical and fast (one session each), netlists with and without power pins, SPEF of each corner and the SDC of both modes, then `make views-check` on them. About 5 minutes on 2 threads for route-a6 (`FLOW_BUILD` picks the build folder). The views are described in [doc/integration.rst](doc/integration.rst) |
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
