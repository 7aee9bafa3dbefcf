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

![Routed layout of run route-a1](doc/layout_routed.png)

The picture shows run route-a1 after the timing ECO: the eight 512x64
block-buffer macros in two columns against the west edge, with the column
gap between them kept free of cells, the two 256x32 parameter macros at the
west end of the north band, and the monitor keep-out at the south-east
corner. It is drawn from the final DEF by `make flow-picture-final`.

## Status

The design is **not signed off**. Run route-a1 took the RTL of commit
218fb46 from synthesis to GDS, and `make signoff` on a clean checkout of
commit 34556cb ran the project's checks and every `signoff` check on it in
both modes (`func`, `shift`) at the slow, typical and fast corners. The
stages came from a build folder whose content keys matched that commit, so
make redid none of them. The run is described in
[runs/second_route.rst](runs/second_route.rst), and each check that fails
stands in [signoff/pending](signoff/pending) with its figure.

RTL freeze is declared at commit 218fb46. Later RTL changes need a report,
a review finding or a failing test that asks for them. On the final
database the standard cells (spares included, fill aside) measure
1,467,761 um2 and the macros 1,299,796 um2, which at the plan's 52 % give
an outline of 2,658.93 x 2,045.33 um (5,438,410 um2). The die of route-a1 is
2,659.68 x 2,044.98 um.

The flow now gives its estimates sign-off's capacitance scale (1.12 at slow,
0.88 at fast) and the technology's via resistances, and it ends with a
timing ECO on the extracted routed database (runs/second_route.rst,
sections 1 and 2). In route-w4 the missing scale alone had hidden 0.7 ns
of setup.

Passed in the sign-off run of route-a1: design, size, bench, structure,
coverage, mutants, equiv, gatesim, placement, macros, grid, routing (no
router violation, open or short), power, ir (0.15 % on VDD and 0.18 % on
VSS), lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Crossings, antenna, drc (main rules, 0 markers) and clocks found nothing,
and failed only on their rows of the pending list, which this run made
stale and which are removed. The verdict line therefore read FAIL rather
than OPEN. A second run of crossings, antenna and clocks alone against the
new list passed. Lock had no locked limits to compare in the clean checkout and
passes in the working one.
The project's own checks on the final database and netlist passed: the
scan shift simulation through all eight chains, the four-state reset
simulation on the RTL and the final netlist, and the floorplan check
(utilization 52.06 % by the plan's definition, keep-out, pin sides, macro
rows, 424 spare groups at 3.77 % of the cell area and 105.8 um apart).

Open, with the figures of route-a1:

- Setup: one endpoint of 25,433 misses at slow, by 0.138 ns. It is the
  one-period bound from the `s_axi_aresetn` pin to the first stage of its
  synchronizer, whose budget counts from the bus clock's late arrival
  (next item). Every register-to-register, port and recovery path meets
  setup, and hold is met at every corner (worst +0.043 ns at fast).
- Bus clock tree: on the extraction of the final database the
  `s_axi_aclk` tree reaches its registers 0.688 ns (slow) and 0.252 ns
  (fast) after the `clk` tree, against the 200 ps of design review R12. The
  tree stage matches the two trees on placement estimates, which read them
  0.42 and 0.27 ns apart from the extraction. A trial that removed five
  delay stages from the routed database brought the difference to -0.118
  and -0.010 ns, but left four `clk` to `s_axi_aclk` paths up to 0.49 ns
  short (runs/second_route.rst, section 6). It is not part of the flow yet.
- Electrical: at slow, 100 pins over the slew limit (worst 4.34 ns at
  `axil.s_axi_rdata[13]`) and 63 over the capacitance limit (worst 765 fF
  against 600). At fast 8 outputs exceed 300 fF. The fanout limit is met.
  The ECO leaves repair_design out, because on route-w4 it broke the reset
  tree once rerouted.
- rtl: the proof of the final netlist against the RTL leaves 116
  registers, 3 outputs (`mac_carrier`, `fb_ack[0]`, `fb_ack[9]`) and the
  read, write and macro enables of the eight block-buffer SRAMs open.
  Synthesis merged the enable register of each SRAM wrapper with the
  block buffer's `macro_enable`, and the check pairs neither. equiv (final
  against synthesised netlist) and all 22 gate-level runs pass, but whether
  any difference is real is not settled.
- The B0 spare-cell trial on the final database of route-a1 (runs/
  b0_spare_trial.rst) uses 5 spares, routes clean and meets setup by
  0.415 ns, but it found `fetch_priority_q` 1,010 to 1,120 um from the
  banks: it had been placed after the first of the two global placements.
  The flow of commit 845f247 places it after the final one, next to its
  inverter, but no layout of that flow exists yet. The B0 database, its GDS
  and the base-layer comparison do not exist yet.
- record: `runs/signoff.csv` is not written, because the run is not clean.
- The start of the descrambling sequence rests on a reading of TS 25.212,
  section 4.5.1a, that was not checked against the text of the standard.
  The register `SEED` makes it programmable (design review D1).

## Targets

The table lists each target with the measured figure, the run that gave it
and the commit of that run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS -0.138 ns at 1 of 25,433 endpoints (`s_axi_aresetn` pin bound); all register paths met | route-a1 sign-off | 34556cb |
| Hold | no violation | +0.043 ns at fast, +0.076 ns at typical | route-a1 sign-off | 34556cb |
| Clock trees (design review R12) | bus tree within 200 ps of `clk` | 0.688 ns late at slow, 0.252 ns at fast | route-a1 final report | 34556cb |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | bench workload | 218fb46 |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | bench workload | 218fb46 |
| Positions per cycle | 4 to 12 | 5 | bench workload | 218fb46 |
| Last decoded bit to feedback word | 8 cycles | 6 | bench feedback | 218fb46 |
| Logic cells | about 32,000 | 49,572 | route-a1 synthesis | 218fb46 |
| Outline | 1.3 : 1 at 52 % | 2,659.68 x 2,044.98 um, 52.06 % final | route-a1 check | 34556cb |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 wire segments | route-a1 check | 34556cb |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.77 %, 105.8 um | route-a1 check | 34556cb |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | route-a1 sign-off | 34556cb |
| Static IR drop | 2 % per rail | 0.15 % VDD, 0.18 % VSS | route-a1 sign-off | 34556cb |
| DRC, LVS | no marker | 0 DRC markers (main rules), LVS clean | route-a1 sign-off | 34556cb |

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
in runs/second_route.rst. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | The flow from RTL to GDS, the project's checks on the final database and netlist, then every sign-off check (about four hours here: detailed routing took 92 minutes, the ECO 52 and the sign-off run 48) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` repairs timing on the extracted routed database |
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
