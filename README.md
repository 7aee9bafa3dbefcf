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

![Floorplan of run route-a3e](doc/floorplan.png)

*Floorplan of run route-a3e, drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by the top-level instance that holds
them. Most cells carry no hierarchical name after synthesis and repair
(51,300 of the 72,746 drawn), and these take the instance of most of their
neighbours on nets of up to 40 pins, so the edges between units are
approximate.

## Status

The design is **not signed off**: of the `signoff` checks only rtl stays
open, for a limit of the check itself (reason `tool:` below). Two runs
from the RTL of commit 218fb46 (RTL freeze) are described in
[runs/third_route.rst](runs/third_route.rst):

- route-a3 (section 7): `make signoff SIGNOFF_FLAGS=--record` on a clean
  checkout of commit 6bd6718 with an empty build folder, on a machine that
  held no earlier result. It took the RTL through synthesis, scan,
  placement, the clock trees, routing, the ECO and the final stage to the
  GDS, ran the project's checks, and ran every `signoff` check in both
  modes (`func`, `shift`) at the slow, typical and fast corners. It ended
  with 25 checks passed, drc and lvs among them. Slack (setup -0.132 ns at
  4 of 25,433 endpoints), electrical (one SRAM output at 64.99 fF against
  64 fF) and rtl stayed open, and record failed on its pending row, which
  the run made stale. Its flow figures equal those of route-a2 and
  route-a2e, made on another machine, so the flow repeats exactly at its
  fixed thread counts.
- route-a3e (section 8): the ECO of commit 55cad2e, which repeats its
  passes until the routed extraction is clean, run by `make signoff` at
  commit 264c9fb on copies of the stages 1 to 10 of route-a3 (content keys
  unchanged). Setup (+0.061 ns) and hold (+0.036 ns) are met in both
  modes at every corner, no pin is over a slew or capacitance limit, and
  drc, lvs and 23 other checks pass. Only rtl stays open.

The figures below come from route-a3e, the result of the present flow. A
`make signoff` of the present flow from an empty build folder has not been
run; route-a3 shows that the stages it shares with route-a3e repeat
exactly.

The bus clock tree reaches its registers within 0.159 ns of the `clk` tree
(design review R12). The `clk` tree itself spreads over 0.95 to 1.03 ns
once routed; its causes and a trim trial are in
[runs/clock_skew.rst](runs/clock_skew.rst).

RTL freeze is declared at commit 218fb46. Later RTL changes need a report,
a review finding or a failing test that asks for them. The final database
of route-a3 holds 1,488,822 um2 of standard cells, spares included and
fill aside, and 1,299,796 um2 of macros. By the plan's 52 % definition
they give an outline of 2,668.90 x 2,053.00 um (5,479,266 um2), against
the 2,659.68 x 2,044.98 um built.

On route-a3 the rtl check of `signoff` left unproved nine RTL registers
that synthesis had merged into registers of equal next state, and what
depends on them, because the check gives each netlist register one RTL
partner. The RTL now holds each state bit in one register, so synthesis
merges none. On a placed database of that RTL the rtl check passes, with
two CRC-24 register bits resting on its random runs
([runs/rtl_registers.rst](runs/rtl_registers.rst)). It has not been run
on a final database since, so its pending row stands. equiv (final
against synthesised netlist) and all gate-level runs passed on route-a3.

## Targets

The table lists each target with the measured figure, the run that gave it
and the commit of that run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS +0.061 ns, every endpoint met | route-a3e sign-off | 264c9fb |
| Hold | no violation | worst +0.036 ns at fast, both modes | route-a3e sign-off | 264c9fb |
| Slew, capacitance, fan-out | Liberty limits | 0 pins over; worst capacitance 59.61 fF against 64 fF (SRAM output) | route-a3e sign-off | 264c9fb |
| Clock trees (design review R12) | bus tree within 200 ps of `clk` | 0.159 ns early at slow, 0.071 ns early at fast | route-a3e final report | 264c9fb |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | bench workload | 218fb46 |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | bench workload | 218fb46 |
| Positions per cycle | 4 to 12 | 5 | bench workload | 218fb46 |
| Last decoded bit to feedback word | 8 cycles | 6 | bench feedback | 218fb46 |
| Logic cells | about 50,000 at P = 5 (32,000 before the first synthesis) | 49,572 | route-a3 synthesis | 6bd6718 |
| Outline | 1.3 : 1 at 52 % | 2,659.68 x 2,044.98 um, 52.50 % final | route-a3e check | 264c9fb |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 wire segments | route-a3 check | 6bd6718 |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.72 %, 105.8 um | route-a3 check | 6bd6718 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | route-a3 sign-off | 6bd6718 |
| Static IR drop | 2 % per rail | 0.148 % VDD, 0.199 % VSS | route-a3e sign-off | 264c9fb |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean | route-a3e sign-off | 264c9fb |

The run table and the records behind these figures are in [runs/](runs/README.rst).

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
four-state reset simulation on the placed netlist and the RTL, and runs
`signoff --early` on the placed database.
It passed on a clean clone of commit 6381453 with an empty home folder in
15 minutes ("CI: 10 passed, 0 failed", the merged-register proofs then
included). Since then the arbiter's unit testbench has been added and the
merged-register proofs removed with the duplicate registers; CI has not
been run whole on these changes. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The flow from RTL to GDS, the project's checks on the final database and netlist, then every sign-off check (three hours in route-a3: detailed routing took 52 minutes, the ECO 49 and the sign-off run 28; the ECO of route-a3e took 111 minutes in four passes); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` trims the bus clock tree and repairs slew, capacitance, setup and hold on the extracted routed database, in up to four passes until its extraction is clean |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE` picks another DEF) |
| `make flow-check-placed`, `make flow-check-final` | The project's floorplan, spare-cell and scan check on the placed or final database |
| `make power-sources` | Rewrites the IR feed points in `signoff/erbach_tbr.power.toml` from the power grid |
| `make flow-b0-trial` | The B0 spare-cell edit on a copy of the final database (`B0_SOURCE` picks another) |
| `make flow-clock-trim-trial` | The clk tree of `cts.tcl` and its skew trim on a copy of the placed database, into `build/trials/clock_trim/` (`TRIM_SOURCE` picks another); see `runs/clock_skew.rst` |
| `make flow-clock-arrival-dump` | Every clk sink of a database with its arrivals and tree path, as tables, into `build/trials/clock_arrival/` (`DUMP_SOURCE`, `DUMP_PARASITICS`) |
| `make views` | The hand-off views of one level from its final database into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` by default, `b0` for the B0 database): GDS, LEF abstract, Liberty models at slow, typical and fast (one session each), netlists with and without power pins, SPEF of each corner and the SDC of both modes, then `make views-check` on them. About 6 minutes on 2 threads for route-a3e (`FLOW_BUILD` picks the build folder). The views are described in [doc/integration.rst](doc/integration.rst) |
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
