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

![Floorplan of run rel12g](doc/floorplan.png)

*Floorplan of run rel12g (release 1.2, commit 05dbe23), drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by their top-level instance, which
for most cells is taken from their neighbours, so unit edges are approximate.

## Targets

The table lists each target with the figures of run rel11d (release 1.1,
commit 7cf05c3) for A0 and B0, and those of run rel12g (release 1.2,
commit 05dbe23). B0 keeps A0's layout apart from its rewired spare pins,
so a layout figure that is the same for both is given once.

| Target | Specification | A0, rel11d | B0, rel11d | Release 1.2, rel12g | Source |
|---|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | setup WNS +0.217 ns, every path met (reset recovery +1.040 ns) | +0.217 ns | A0 and B0 +0.102 ns, every path met (reset recovery +0.787 ns) | sign-off |
| Clear paths (specification section 2.2) | clear-to-output arcs timed to ports, SRAM pins and the other domain | not timed | not timed | not timed: **fault**, mended in the constraints and flow from commit 72c5796, no signed-off layout yet | SDC |
| Parity order (specification section 4.2, TS 25.212 section 4.5.4.4) | first parity cell to parity 2 | parity 1 first | parity 1 first | parity 1 first: **fault**, mended in the RTL from commit 0384f98 (`make parity-bench`), no signed-off layout yet | testbench |
| Hold | no violation | registers +0.083 ns at fast, output ports +0.107 ns at fast (`fetch_data[72]`) | +0.083 ns | registers +0.099 ns at fast, output ports +0.113 ns at fast (`mac_data[6]`); B0 the same | sign-off |
| Slew, capacitance, fan-out | Liberty limits | met (worst SRAM input slew 0.523 ns against 0.595 ns, output 11.3 fF against 64 fF, fan-out 8 against 8) | met | met (worst SRAM input slew 0.532 ns against 0.595 ns, output 7.3 fF against 64 fF, fan-out 7 against 8), both revisions | sign-off |
| Data slew | 1.0 ns at slow (specification section 3.7) | 1.004 ns (`blkbuf0.read_data[26]`), one net over | not read | 0.948 ns (`blkbuf0.read_data[22]`), no net over | flow's extraction |
| Clock slew at the pins | 150 ps at typical | 94.6 ps | 94.6 ps | 91.2 ps | sign-off |
| Clock slew of every tree cell | 0.16 ns at slow (specification section 3.7) | up to 0.37 ns in the trunk on the tree stage's estimates, not read routed | as A0 | up to 0.171 ns (level 8, pad stages) on the final extraction, every other level 0.152 ns at most: **missed** by one level | routed extraction |
| Port skew | 0.50 ns (`clk`), 0.52 ns (`s_axi_aclk`) at every corner, 0.45 ns each from release 1.2 | `clk` 0.494 ns, `s_axi_aclk` 0.322 ns at slow | 0.494 ns (worst) | `clk` 0.142 ns, `s_axi_aclk` 0.287 ns at slow, without the final-stage step (0.087 and 0.190 ns at fast); B0 the same | sign-off |
| Clock trees (design review R12, P1) | bus tree within 200 ps of `clk`, mean about 3.0 ns at most at slow | register means 2.601 (`clk`) and 2.585 ns (`s_axi_aclk`) at slow, 1.136 and 1.058 ns at fast | as A0 | 2.523 and 2.538 ns at slow, 1.104 and 1.137 ns at fast | sign-off |
| `clk` skew | 0.40 ns at slow | 1.032 ns (missed, pending row) | 1.032 ns | 0.439 ns at slow (0.210 ns at fast, flow): **missed**, pending row | sign-off |
| `clk` region means (release 1.2) | within 0.10 ns of each other at slow and at fast | not built | not built | 0.265 ns apart at slow, 0.113 ns at fast on the final extraction (0.132 and 0.080 ns on the tree stage's estimate): **missed** | tree stage, routed extraction |
| Clock-tree cells' power | 24 mW on the workload | 23.70 mW of 69.34 mW | as A0 | 22.49 mW of 68.12 mW | sign-off, `make flow-clock-report` |
| B0 edit paths | setup about 0.2 ns at least, trial within about 0.05 ns of sign-off |  | +0.936 ns (trial), +0.9365 ns (sign-off) | +0.894 ns (trial), +0.8936 ns (B0 sign-off) | B0 trial, sign-off |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320) | 1,319 | 1,319 (CRC in beat 1,320), both revisions | bench |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 at P = 5 (ratio 1.0007) | 25,939 (ratio 1.0007) | 25,939 (ratio 1.0007), both revisions | bench |
| Positions per cycle | 4 to 8; the requirement's 9 to 12 is not supported, because above P = 8 the two banks cannot carry combining and a full-rate fetch together (specification section 5.2) | 5 | 5 | 5 | bench |
| Last decoded bit to feedback word | 8 cycles | 6 | 6 | 6 | bench |
| Logic cells | about 50,000 at P = 5 | 49,634 | 49,798 (A0 synthesis with the B0 cones) | 49,634; B0 49,798 | synthesis |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,011 um2), 72,345 cells, 1,405,516 um2, utilization 50.69 % of the core (50.90 % less the keep-out) | as A0 | 2,659.20 x 2,044.98 um (5,438,011 um2), 71,615 cells, 1,390,164 um2, utilization 50.40 % of the core (50.61 % less the keep-out) | sign-off, check |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 shapes on Metal1 to Metal5 | as A0 | 0 cells, 0 shapes on Metal1 to Metal5 | check, views |
| Spare cells | 3 % of cell area, groups 120 um apart | 3.97 %, 427 groups, 105.8 um | 5 cells used from 3 groups (B0 trial) | 4.01 %, 427 groups, 105.8 um; B0 uses 5 cells from 3 groups | check, B0 trial |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as A0 | as specified | check |
| Base layers | B0 identical to A0 below Metal1 |  | identical on 51 base layers | identical on 51 base layers (56 layers compared) | comparison |
| Static IR drop | 2 % per rail | 0.113 % VDD, 0.108 % VSS | 0.113 % (worst rail) | 0.124 % VDD, 0.128 % VSS (at `clock_hub_1`) | sign-off |
| Power on the workload | none | 69.34 mW | 69.34 mW | 68.12 mW (B0 68.11 mW) | sign-off |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean | 0 DRC markers, LVS clean | 0 DRC markers (main rules, density not checked), LVS clean, both revisions | sign-off |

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
| 1.2 | 05dbe23 | rel12g | SIGNOFF PASS | SIGNOFF PASS | A0 of release 1.2 only |

Releases 1.0, 1.1 and 1.2 stay buildable: `git checkout` of the release's
commit and `make signoff` rebuild its A0 and its B0 with the B0 scripts of
that commit. A chip that takes A0 from one release must take B0 from the
same release. Run rel12g was one start of 05dbe23 from an empty build
folder beside the lock, on 2026-12-24 from 14:51 to 17:59 UTC, and it
ended with exit status 0 after 3 h 08 min, with other runs beside it:

    SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2 changes no function. Its `clk` tree is a distribution designed
round the macros: regions from the floorplan, each with taps for its
registers and its clock gates, a trunk of repeated `buf_16` lines up the
column gap to every tap, every level of the region trees sized for the
clock slew rule, and region means matched at slow and at fast on the tree
stage's estimate and again on the ECO's extraction, where early subtrees
also take short pad stages
([runs/clock_distribution.rst](runs/clock_distribution.rst)). Against
release 1.1 it lowers the sign-off `clk` skew from 1.032 to 0.439 ns and
the `clk` port skew from 0.494 to 0.142 ns, which the tree holds without
the final stage's port-register step, at 22.49 mW of tree power against
23.70. The flow's ECO fails on route violations and holds every data net
to the 1.0 ns slew target, the recovery stage is gone, and the final stage
fails on a port skew over 0.45 ns
([runs/release_1_2_flow.rst](runs/release_1_2_flow.rst)). Release 1.2
changes A0's base layers, so it is a new hand-off of both revisions. Its
starts, the earlier release run rel12c of commit ecee862 (also SIGNOFF
PASS for both revisions, 0.816 ns of `clk` skew), and the figures against
rel11d are in [runs/release_1_2.rst](runs/release_1_2.rst); run rel11d
(release 1.1) is in [runs/release_1_1.rst](runs/release_1_1.rst).

The earlier release runs, release 1.1 against release 1.0, and the spread
between two routes of one commit are in [runs/history.rst](runs/history.rst).

## Open items

These items are open after release 1.2. The first two are faults of
release 1.2 whose mends have landed but whose new layout has not been
signed off. The third is the one row of
[signoff/pending](signoff/pending), the project's own list.

- Release 1.2 gives the first parity cell of a subframe to parity 1, so
  the decoder receives parity 1 and parity 2 exchanged in every subframe
  with parity bits. Commit 0384f98 mends the RTL, the reference model, the
  cases and the documents, and `tests/parity_order_tb.sv` fails on release
  1.2's RTL and passes on it ([runs/release_1_3.rst](runs/release_1_3.rst)
  section 2).
- Release 1.2's constraints leave out the clear-to-output arcs, so no
  clear path to a port, an SRAM pin or the other domain is timed. From
  commit 72c5796 both SDCs and the hand-off SDCs time them, the clears of
  407 registers have a branch of their own, the scan outputs are low in
  functional mode, and clear paths that end in their own domain are false
  paths (section 3 of that record). The false paths rest on an argument
  written in the SDC and on checks of its premises (the floorplan check's
  `reset_domains` item and the four-state reset runs), not on a formal
  proof. The model SDC of the views keeps those two exceptions, whose inner
  pins a timing model does not have.
  Run rel13d of commit ddd4899, one start from an empty build folder,
  laid out both mends. The sign-offs of A0 and B0 passed every check but
  one (SIGNOFF FAIL, 28 and 29 passed): `scan_out[7]` has no buffer
  between its AND gate and the port. With the clear arcs timed it read +0.050 ns of setup
  (a clear path into `axil.s_axi_rdata`), +0.389 ns of output setup and
  +2.123 ns of recovery. Commit 51d6c1a gives every scan output its own
  buffer; no sign-off has run on it, so release 1.2 stays the current
  release (release 1.3 record section 5).

- The `clk` skew reads 0.439 ns at slow in rel12g's sign-off against the
  0.40 ns target, and the `clk` region means stand 0.265 ns apart at slow
  and 0.113 ns at fast against 0.10 ns. The ECO's subtree pads, planned on
  arrivals read after the region matching, left `channel_a` late. Commits
  c99be75 and 413cae6 plan them before the matching and leave each
  region's root to it. Trials t19v and t20v of those commits on a copy of
  rel12g's routed database read 0.398 and 0.392 ns on the flow's
  extraction, without sign-off, and t20v has two tree levels over the slew
  rule ([runs/release_1_2.rst](runs/release_1_2.rst) sections 7 to 9).
- The clock slew rule of 0.16 ns at slow is missed by one level of pad
  stages (0.171 ns) on rel12g's final extraction.
- Detailed route does not repeat exactly between runs of one commit: the
  third and fourth starts of release 1.2, whose flows differ only in the
  final stage, ended at +0.136 and +0.273 ns of setup on the flow's
  extraction, and at 0.419 and 0.387 ns of `clk` port skew.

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
the arbiter's unit testbench with its planted faults and the parity-order
testbench. It passed on a clean clone of commit 51d6c1a, with an empty home
folder, in 17 minutes ("CI: 11 passed, 0 failed"); the later commits change
records and documents only. Earlier
passes are in [runs/history.rst](runs/history.rst) section 6.

`build/` is meant to be a link to a cache folder, and a stage is redone only
when the content of its inputs changes. The main targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks, A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, then B0's sign-off (2 h 51 min in rel12c, 3 h 08 min in rel12g beside other runs); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases`, `make model` | Regenerate `tests/cases/` from the reference model and the parity-order vectors; run both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` matches the `clk` region means on the routed extraction, trims the bus clock tree, sizes `clk` leaf buffers for skew and tree buffers for the 0.16 ns clock slew rule, pads early `clk` subtrees with up to 40 short stages, and repairs slew, capacitance, the data slew target, setup and hold on the extracted routed database in up to four passes until it is clean, and fails if the router leaves a violation (`reports/eco_summary.txt`); `flow-final` sizes up the clock path of any `clk` port register more than 0.45 ns from the mean arrival to within 0.40 ns, routes the changed nets again and fails on a port skew over 0.45 ns (`reports/port_clock_final.txt`), and writes the region means and the clock slew by tree level on the final extraction (`reports/clock_regions_final.txt`) |
| `make flow-check-placed`, `make flow-check-final`, `make power-sources` | The floorplan, spare-cell and scan check on the placed or final database; the IR feed points of `signoff/erbach_tbr.power.toml` rewritten from the power grid |
| `make flow-b0-trial`, `make flow-b0`, `make flow-b0-synth`, `make compare-base-layers`, `make signoff-b0` | The B0 edit on a copy of the final database (`B0_SOURCE`), the B0 stage into `build/flow_b0/`, the synthesis of the patched RTL, the comparison below Metal1, and B0's sign-off |
| `make b0-rtl`, `make arbiter-bench`, `make parity-bench` | The B0 patches of `eco/` applied to copies of `rtl/` and `tb/`; the arbiter's unit testbench with each Murphi counterexample's fault planted; the parity-order testbench on words from `tests/parity_order.py` |
| `make flow-clock-report`, `make flow-clock-power`, `make flow-clock-arrival-dump`, `make flow-subtree-pads` | Clock-tree cells and their share of the sign-off run's power; the tree's power by kind of cell and by level with each level's worst output slew (`CLOCK_SOURCE`, `CLOCK_SIGNOFF`); every `clk` sink with its arrivals and tree path (`DUMP_SOURCE`, `DUMP_PARASITICS`); the ECO's subtree pads tried on a tree stage's estimate (`PADS_SOURCE`) |
| `make flow-calibrate-rc`, `make flow-rc-correlation` | Fits the wire and via RC to a routed extraction, and compares estimated with routed slack (`CALIBRATE_SOURCE`) |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE`) |
| `make views` | The hand-off views of one level into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` or `b0`), checked by `make views-check`, in about 5 minutes on 2 threads (4 min 39 s for A0 in rel12c, 6 min 16 s in rel12g beside other runs) |
| `make bench`, `make scan-shift`, `make reset-x`, `make reset-x-netlist` | `signoff` on the lock, design and testbench; scan shift through every chain (`DFT_ODB`); four-state reset simulation of the RTL or a netlist |
