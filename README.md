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

![Routed layout of run route-w4](doc/layout_routed.png)

The picture shows run route-w4 after detailed routing: the eight 512x64
block-buffer macros in two columns against the west edge, with the column
gap between them kept free of cells, the two 256x32 parameter macros at the
west end of the north band, and the monitor keep-out at the south-east
corner. It is drawn from the final DEF by `make flow-picture-final`.

## Status

The design is **not signed off**. The first full pass has reached a routed
database and a GDS, and `signoff run signoff/erbach_tbr.toml` has run every
check on them in both modes (`func`, `shift`) at the slow, typical and fast
corners (run route-w4, flow of commit 88e5322, RTL of commit dd257df). Three
parts of the DRC deck and the goals, record, levels and faults checks had
not reported when this revision was written. The checks that fail are listed in [signoff/pending](signoff/pending) with their
figures, and the run is described in
[runs/first_route.rst](runs/first_route.rst).

Passed in run route-w4: lock, design, size, bench, coverage, mutants,
structure, equiv, placement, macros, grid, routing (no router violation, no
open or short), power, ir (0.12 % on VDD and 0.18 % on VSS, fed at the
crossings with the assumed TopMetal2 grid), lvs, corners, parasitics, sdc,
constrained and exceptions. The project's own checks on the final database
and netlist: the scan shift simulation through all eight chains, the
four-state reset simulation, the keep-out, pin, macro and spare-cell checks.

Open, with the figures of run route-w4:

- Setup at the slow corner: -1.82 ns, 202 endpoints (worst
  `param0.job_word3` to `deseg0.record_entry`). Recovery: -0.51 ns,
  52 endpoints, on the reset fan-out of `core_reset_sync`. Hold: -0.065 ns
  at fast and -0.046 ns at typical, 39 and 7 endpoints. The flow's repair
  timed the routed database on placement and global-route estimates, which
  read these paths 0.6 to 2.7 ns better than sign-off's extraction. No
  timing ECO is part of the flow yet. A trial on sign-off's parasitics took
  setup to -0.43 ns and met hold, but stopped in global route when it
  trimmed the bus clock chain (runs/first_route.rst, section 7).
- Electrical: 589 pins over the slew limit at slow (worst at two antenna
  diodes on a weakly driven net), 120 over the capacitance limit, and 22
  over the fanout limit of 8 (two clock-gate roots drive 16).
- Clocks: 104 clock pins over 150 ps of slew at the typical corner, at the
  spare flip-flops, which hang on the `clk` port net. On sign-off's
  parasitics the `s_axi_aclk` tree reaches its registers 0.51 ns (slow) and
  0.12 ns (fast) after the `clk` tree, against the 200 ps of design review
  R12.
- Antennas: 7 nets over the ratio after one repair round.
- Crossings: the first stage of the `s_axi_aresetn` synchronizer feeds the
  three AXI readies as well as its second stage. The RTL is corrected in
  this revision (a third stage for the bus domain, section 2.2 of the
  specification), but the layout above is of the earlier RTL.
- rtl: the proof against the RTL leaves 116 registers, 3 outputs and
  24 macro inputs open. Synthesis merged 54 equal registers of the RTL
  (the SRAM wrappers' enables among them), which then have no partner. It is
  not yet settled whether any difference is real.
- gatesim: in the full run every gate-level run failed from the all-ones
  start at cycle 1, on a check of the testbench that ran before the first
  reset had acted. With the check corrected in this revision, a separate
  `signoff --only gatesim` run passed all 22 runs on the synthesised and
  final netlists of route-w4.
- Utilization: 55.73 % by the plan's definition on the final database,
  outside the window of 50 to 54 %. The measured standard-cell area
  (1,462,419 um2 with spares, fill aside) and the macros give an outline of
  2,656.40 x 2,043.38 um at 52 %.
- DRC: the kit's deck found 101 M1.b (Metal1 spacing) and 3 NW.b1 markers
  in the parts that had finished; three further parts were still running
  when this revision was written (runs/first_route.rst, section 8).
- record: `runs/signoff.csv` is not written yet.
- The B0 spare-cell edit on the routed database uses 7 spares from 3
  groups, routes with 0 DRC violations and moves nothing, but the B0
  database, its GDS and the base-layer comparison do not exist yet
  (runs/b0_spare_trial.rst).
- The RTL is not frozen. The spare-cell trial calls for one more register
  (occupancy below four, beside each bank), and the kept net for the second
  B0 change loses its name in the flow.
- The start of the descrambling sequence rests on a reading of TS 25.212,
  section 4.5.1a, that was not checked against the text of the standard.
  The register `SEED` makes it programmable (design review D1).

## Targets

The table lists each target with the measured figure, the run that gave it
and the commit of that run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS -1.82 ns, TNS -110.9 ns after routing | route-w4 sign-off | 88e5322 |
| Hold | no violation | -0.065 ns at fast, 39 endpoints | route-w4 sign-off | 88e5322 |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | bench workload | 88e5322 |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | bench workload | 88e5322 |
| Positions per cycle | 4 to 12 | 5 | bench workload | 88e5322 |
| Last decoded bit to feedback word | 8 cycles | 6 | bench feedback | 88e5322 |
| Logic cells | about 32,000 | 49,708 | trial-p5 synthesis | 66dc414 |
| Outline | 1.3 : 1 at 52 % | 2,568.00 x 1,976.94 um, 55.73 % final | route-w4 check | 88e5322 |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 wire segments | route-w4 check | 88e5322 |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.54 %, 106.1 um | route-w4 check | 88e5322 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | route-w4 sign-off | 88e5322 |
| Static IR drop | 2 % per rail | 0.12 % VDD, 0.18 % VSS | route-w4 sign-off | 88e5322 |
| DRC, LVS | no marker | LVS clean; DRC 101 M1.b and 3 NW.b1 markers in the finished parts | route-w4 sign-off | 88e5322 |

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
`signoff --early` on the placed database. Its last clean-clone run is given
in runs/first_route.rst. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The flow from RTL to GDS, the project's checks on the final database and netlist, then every sign-off check (some four hours here: detailed routing took 86 minutes and the DRC deck over 80) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/` |
| `make flow-check-placed`, `make flow-check-final` | The project's floorplan, spare-cell and scan check on the placed or final database |
| `make power-sources` | Rewrites the IR feed points in `signoff/erbach_tbr.power.toml` from the power grid |
| `make flow-b0-trial` | The B0 spare-cell edit on a copy of the final database (`B0_SOURCE` picks another) |
| `make bench` | `signoff` on the lock, design and testbench |
| `make scan-shift` | Shifts patterns through every scan chain of a netlist (`DFT_ODB` picks the database) |
| `make reset-x`, `make reset-x-netlist` | Four-state reset simulation of the RTL or of a netlist |

The level is flat, so `signoff`'s flat timing across a hierarchy of
hardened blocks does not apply to it.

`build/` is meant to be a link to a cache folder; a stage is redone only when
the content of its inputs changes.

## Sizing

`POSITIONS_PER_CYCLE` was set after the first synthesis. No value from 4 to
8 brings the design near the planned 32,000 cells (40,258 at P = 4 and
44,921 at P = 8 in a flat Yosys count), and at P = 4 the workload cannot
meet the throughput goal of 32,400 cycles once the pipeline latency is
counted. P = 5 is the nearest value that meets it, and the planned size is
corrected to about 50,000 logic cells.
