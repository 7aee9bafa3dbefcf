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
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst), and the
design review is [doc/design_review.rst](doc/design_review.rst).

![Floorplan of run rel11d](doc/floorplan.png)

*Floorplan of run rel11d (release 1.1, commit 7cf05c3), drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by their top-level instance, which
for most cells is taken from their neighbours, so unit edges are approximate.

## Targets

The table lists each target with the figures of run rel11d (release 1.1,
commit 7cf05c3) for A0 and B0, and a column for release 1.2 that run rel12b
fills. B0 keeps A0's layout apart from its rewired spare pins, so a layout
figure that is the same for both is given once.

| Target | Specification | A0, rel11d | B0, rel11d | Release 1.2 (rel12b) | Source |
|---|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS +0.217 ns, every path met (reset recovery +1.040 ns) | +0.217 ns | run rel12b pending | sign-off |
| Hold | no violation | registers +0.083 ns at fast, output ports +0.107 ns at fast (`fetch_data[72]`) | +0.083 ns | run rel12b pending | sign-off |
| Slew, capacitance, fan-out | Liberty limits | met (worst SRAM input slew 0.523 ns against 0.595 ns, output 11.3 fF against 64 fF, fan-out 8 against 8) | met | run rel12b pending | sign-off |
| Data slew | 1.0 ns at slow (specification section 3.7) | 1.004 ns (`blkbuf0.read_data[26]`), one net over | not read | run rel12b pending | flow's extraction |
| Clock slew at the pins | 150 ps at typical | 94.6 ps | 94.6 ps | run rel12b pending | sign-off |
| Clock slew of every tree cell | 0.16 ns at slow (specification section 3.7) | up to 0.37 ns in the trunk on the tree stage's estimates, not read routed | as A0 | run rel12b pending | tree stage, routed extraction |
| Port skew | 0.50 ns (`clk`), 0.52 ns (`s_axi_aclk`) at every corner, 0.45 ns each from release 1.2 | `clk` 0.494 ns, `s_axi_aclk` 0.322 ns at slow | 0.494 ns (worst) | run rel12b pending | sign-off |
| Clock trees (design review R12, P1) | bus tree within 200 ps of `clk`, mean about 3.0 ns at most at slow | register means 2.601 (`clk`) and 2.585 ns (`s_axi_aclk`) at slow, 1.136 and 1.058 ns at fast | as A0 | run rel12b pending | sign-off |
| `clk` skew | 0.40 ns at slow | 1.032 ns (missed, pending row) | 1.032 ns | run rel12b pending | sign-off |
| `clk` region means (release 1.2) | within 0.10 ns of each other at slow and at fast | not built | not built | run rel12b pending | tree stage, routed extraction |
| Clock-tree cells' power | 24 mW on the workload | 23.70 mW of 69.34 mW | as A0 | run rel12b pending | sign-off, `make flow-clock-report` |
| B0 edit paths | setup about 0.2 ns at least, trial within about 0.05 ns of sign-off | | +0.936 ns (trial), +0.9365 ns (sign-off) | run rel12b pending | B0 trial, sign-off |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | 1,319 | run rel12b pending | bench |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | 25,939 (ratio 1.0007) | run rel12b pending | bench |
| Positions per cycle | 4 to 12 | 5 | 5 | run rel12b pending | bench |
| Last decoded bit to feedback word | 8 cycles | 6 | 6 | run rel12b pending | bench |
| Logic cells | about 50,000 at P = 5 | 49,634 | 49,798 (A0 synthesis with the B0 cones) | run rel12b pending | synthesis |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,011 um2), 72,345 cells, 1,405,516 um2, utilization 50.69 % of the core (50.90 % less the keep-out) | as A0 | run rel12b pending | sign-off, check |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 shapes on Metal1 to Metal5 | as A0 | run rel12b pending | check, views |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.97 %, 427 groups, 105.8 um | 5 cells used from 3 groups (B0 trial) | run rel12b pending | check, B0 trial |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as A0 | run rel12b pending | check |
| Base layers | B0 identical to A0 below Metal1 | | identical on 51 base layers | run rel12b pending | comparison |
| Static IR drop | 2 % per rail | 0.113 % VDD, 0.108 % VSS | 0.113 % (worst rail) | run rel12b pending | sign-off |
| Power on the workload | none | 69.34 mW | 69.34 mW | run rel12b pending | sign-off |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean | 0 DRC markers, LVS clean | run rel12b pending | sign-off |

The planned size of about 32,000 cells was corrected to about 50,000 logic
cells after the first synthesis, because P = 5 is the smallest value that
meets the combining throughput ([runs/history.rst](runs/history.rst)
section 5). The level is flat, so `signoff`'s flat timing across a
hierarchy of hardened blocks does not apply to it. The run table and the
records behind every figure are in [runs/](runs/README.rst).

## Releases

Each release is a hand-off of both revisions. A B0 is a metal-only change
of the A0 of its own release, and only of that A0.

| Release | Commit | Release run | A0 | B0 | B0 fits |
|---|---|---|---|---|---|
| 1.0 | a30445f | route-a7 | SIGNOFF PASS | SIGNOFF PASS | A0 of release 1.0 only |
| 1.1 | 7cf05c3 | rel11d | SIGNOFF PASS | SIGNOFF PASS | A0 of release 1.1 only |
| 1.2 | 2a4934f (candidate) | rel12b, started 04:20 UTC on 2026-12-24, not ended | not yet signed off | not yet signed off | A0 of release 1.2 only |

Releases 1.0 and 1.1 stay buildable: `git checkout` of the release's commit
and `make signoff` rebuild its A0 and its B0 with the B0 scripts of that
commit. A chip that takes A0 from one release must take B0 from the same
release. Run rel11d was one start of 7cf05c3 from an empty build folder
beside the lock, and it ended with exit status 0 after 2 h 44 min:

    SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2 changes no function. Its `clk` tree is a distribution designed
round the macros: regions from the floorplan, each with taps for its
registers and its clock gates, a trunk of repeated `buf_16` lines up the
column gap to every tap, and region means matched at slow and at fast
([runs/clock_distribution.rst](runs/clock_distribution.rst)). Its routed
trial t15c read 0.777 ns of `clk` skew before the ECO and port skews of
0.219 and 0.135 ns, against 0.970, 0.534 and 0.334 ns for release 1.1's
tree on the same reading. The flow's ECO now fails on route violations and
holds every data net to the 1.0 ns slew target, the recovery stage is gone,
and the final stage fails on a port skew over 0.45 ns
([runs/release_1_2_flow.rst](runs/release_1_2_flow.rst)). Release 1.2
changes A0's base layers, so it is a new hand-off of both revisions, and
its row and the release 1.2 column of the targets are filled from its
release run rel12b.

The release runs, release 1.1 against release 1.0, and the spread between
two routes of one commit are in [runs/history.rst](runs/history.rst).

## Open items

These items are open after release 1.1. The first is the one row of
[signoff/pending](signoff/pending), the project's own list.

- The `clk` skew reads 1.032 ns at slow in rel11d against the 0.40 ns
  target, worse than release 1.0's 0.700 ns (route-a7). Four attempts have
  been made, three in release 1.0 and one in release 1.1, and trials t14
  and t14b on estimates read it worse ([runs/tree_trials.rst](runs/tree_trials.rst)
  section 6). Its late registers hang under two trunk branches in the
  south-west corner, and its early ones behind short gated branches
  ([runs/release_1_1.rst](runs/release_1_1.rst) sections 3.2 and 5.4).
- The fifth attempt, the distribution designed round the macros, reads
  0.777 ns routed before the ECO in trial t15c, above the 0.35 ns
  acceptance. The tree stage matches the region means on placement
  estimates, which read them 0.03 to 0.31 ns later than the route, so the
  routed means spread over 0.364 ns at slow; the gated regions' extremes
  add the rest ([runs/clock_distribution.rst](runs/clock_distribution.rst)
  section 3).
- The leaf levels of the region trees stand at 0.19 to 0.21 ns of clock
  slew at slow on t15c's routed extraction, over the 0.16 ns rule (release
  1.1's tree: up to 0.58 ns).
- Detailed route does not repeat exactly between runs of one commit.
  Rel11 and rel11c differ by 0.04 ns of final setup and 0.06 ns of `clk`
  skew, so every routed figure carries such a spread. Load and thread count
  are ruled out, and a different machine is the candidate, not shown.

## Tools

The project needs these installed tools: `signoff` (the sign-off command of
this machine, which judges every check), OpenROAD-flow-scripts with
OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, KLayout and Python 3. `make model` also needs Rumur (Debian
package `rumur`).

## Build and test

The test command, which CI runs on a clean clone:

```sh
bash .ci/run
```

It checks the reference model and that the generated cases are up to date,
runs `signoff run signoff/erbach_tbr.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement with
its constraint and floorplan checks, checks the committed IR feed points
against the power grid, runs the scan shift and four-state reset
simulations, runs `signoff run --early` on the placed database, and runs
the arbiter's unit testbench with its planted faults. It passed on a clean
clone of commit 5f90d40 in about 19 minutes on 7 cores ("CI: 10 passed, 0
failed"); the later commits change records and the README only. Earlier
passes are in [runs/history.rst](runs/history.rst) section 6.

`build/` is meant to be a link to a cache folder, and a stage is redone only
when the content of its inputs changes. The main targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks, A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, then B0's sign-off (2 h 44 min in rel11d); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases`, `make model` | Regenerate `tests/cases/` from the reference model; run both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` trims the bus clock tree, sizes `clk` leaf buffers for skew and repairs slew, capacitance, the data slew target, setup and hold on the extracted routed database in up to four passes until it is clean, and fails if the router leaves a violation (`reports/eco_summary.txt`); `flow-final` sizes up the clock path of any `clk` port register more than 0.40 ns from the mean arrival, routes the changed nets again and fails on a port skew over 0.45 ns (`reports/port_clock_final.txt`) |
| `make flow-check-placed`, `make flow-check-final`, `make power-sources` | The floorplan, spare-cell and scan check on the placed or final database; the IR feed points of `signoff/erbach_tbr.power.toml` rewritten from the power grid |
| `make flow-b0-trial`, `make flow-b0`, `make flow-b0-synth`, `make compare-base-layers`, `make signoff-b0` | The B0 edit on a copy of the final database (`B0_SOURCE`), the B0 stage into `build/flow_b0/`, the synthesis of the patched RTL, the comparison below Metal1, and B0's sign-off |
| `make b0-rtl`, `make arbiter-bench` | The B0 patches of `eco/` applied to copies of `rtl/` and `tb/`; the arbiter's unit testbench with each Murphi counterexample's fault planted |
| `make flow-clock-report`, `make flow-clock-power`, `make flow-clock-arrival-dump` | Clock-tree cells and their share of the sign-off run's power; the tree's power by kind of cell and by level with each level's worst output slew (`CLOCK_SOURCE`, `CLOCK_SIGNOFF`); every `clk` sink with its arrivals and tree path (`DUMP_SOURCE`, `DUMP_PARASITICS`) |
| `make flow-calibrate-rc`, `make flow-rc-correlation` | Fits the wire and via RC to a routed extraction, and compares estimated with routed slack (`CALIBRATE_SOURCE`) |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE`) |
| `make views` | The hand-off views of one level into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` or `b0`), checked by `make views-check`, in about 5 minutes on 2 threads (4 min 23 s for A0 in rel11d) |
| `make bench`, `make scan-shift`, `make reset-x`, `make reset-x-netlist` | `signoff` on the lock, design and testbench; scan shift through every chain (`DFT_ODB`); four-state reset simulation of the RTL or a netlist |
