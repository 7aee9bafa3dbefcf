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

![Floorplan of run rel13f](doc/floorplan.png)

*Floorplan of run rel13f (release 1.3, commit 5e16090), drawn from its final DEF without fill by `make flow-floorplan-picture`.*

The eight 512x64 block-buffer macros stand in two columns against the west
edge, with channel A (carrier 1) and channel B (carrier 0) between facing
rows and the column gap kept free of cells. The two 256x32 parameter macros
sit at the west end of the north band, and the monitor keep-out at the
south-east corner. Cells are coloured by their top-level instance, which
for most cells is taken from their neighbours, so unit edges are approximate.

## Targets

The table lists each target with the figures of run rel12g (release 1.2,
commit 05dbe23) and of run rel13f (release 1.3, commit 5e16090). B0 keeps
A0's layout apart from its rewired spare pins, so a layout figure that is
the same for both is given once. Release 1.1's figures are in
[runs/release_1_2.rst](runs/release_1_2.rst) section 7.1.

| Target | Specification | Release 1.2, rel12g | Release 1.3, rel13f | Source |
|---|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, OCV | A0 and B0 +0.102 ns, every path met (reset recovery +0.787 ns) | A0 +0.184 ns (output setup of `sb0_wr_en` behind a clear; registers +0.221 ns), every path met (reset recovery +1.957 ns); B0 the same (+0.184 ns) | sign-off |
| Clear paths (specification section 2.2) | clear-to-output arcs timed to ports, SRAM pins and the other domain | not timed (release 1.2's SDCs leave the arcs out) | timed in both modes and revisions; worst clear path is the core clock's worst path (+0.184 ns); 10 exceptions covering 17,732 endpoints | sign-off |
| Parity order (specification section 4.2, TS 25.212 section 4.5.4.4) | first parity cell to parity 2 | first parity cell to parity 1: **fault** | first parity cell to parity 2; `tests/parity_order_tb.sv` passes, and runs in the coverage and mutant checks of both revisions | `make parity-bench`, sign-off |
| Hold | no violation | registers +0.099 ns at fast, output ports +0.113 ns at fast (`mac_data[6]`); B0 the same | registers +0.060 ns at fast (`derm0.u_walker.w3_sum[4]`, scan data pin), output ports +0.113 ns at fast (`s_axi_rvalid`); B0 the same (+0.060 ns) | sign-off |
| Slew, capacitance, fan-out | Liberty limits | met (worst SRAM input slew 0.532 ns against 0.595 ns, output 7.3 fF against 64 fF, fan-out 7 against 8), both revisions | met (worst SRAM input slew 0.414 ns against 0.595 ns, output 7.3 fF against 64 fF, fan-out 6 against 8), both revisions | sign-off |
| Data slew | 1.0 ns at slow (specification section 3.7) | 0.948 ns (`blkbuf0.read_data[22]`), no net over | 0.935 ns (at an antenna diode), no net over | flow's extraction |
| Clock slew at the pins | 150 ps at typical | 91.2 ps | 88.2 ps | sign-off |
| Clock slew of every tree cell | 0.16 ns at slow (specification section 3.7) | up to 0.171 ns (level 8, pad stages) on the final extraction, every other level 0.152 ns at most: **missed** by one level | up to 0.165 ns (level 1, the drivers of the leaf buffers) on the final extraction, every other level 0.158 ns at most: **missed** by one level | routed extraction |
| Port skew | 0.50 ns (`clk`), 0.52 ns (`s_axi_aclk`) at every corner, 0.45 ns each from release 1.2 | `clk` 0.142 ns, `s_axi_aclk` 0.287 ns at slow, without the final-stage step (0.087 and 0.190 ns at fast); B0 the same | `clk` 0.137 ns, `s_axi_aclk` 0.263 ns at slow (0.052 and 0.117 ns at fast); B0 the same | sign-off |
| Clock trees (design review R12, P1) | bus tree within 200 ps of `clk`, mean about 3.0 ns at most at slow | 2.523 and 2.538 ns at slow, 1.104 and 1.137 ns at fast | 2.611 and 2.527 ns at slow, 1.143 and 1.085 ns at fast | sign-off |
| `clk` skew | 0.40 ns at slow | 0.439 ns at slow (0.210 ns at fast, flow): **missed**, pending row | 0.390 ns at slow, 0.177 ns at fast on the flow's final extraction (whose `s_axi_aclk` spread, 0.466 ns, equals sign-off's skew figure), within 0.40 ns by 10 ps; 0.537 ns before the ECO, over design review Q2's 0.35 ns, so the pending row stays | routed extraction |
| `clk` region means (release 1.2) | within 0.10 ns of each other at slow and at fast | 0.265 ns apart at slow, 0.113 ns at fast on the final extraction (0.132 and 0.080 ns on the tree stage's estimate): **missed** | 0.192 ns apart at slow, 0.074 ns at fast on the final extraction: **missed** | tree stage, routed extraction |
| Clock-tree cells' power | 24 mW on the workload | 22.49 mW of 68.12 mW | 23.45 mW of 68.77 mW | sign-off, `make flow-clock-report` |
| B0 edit paths | setup about 0.2 ns at least, trial within about 0.05 ns of sign-off | +0.894 ns (trial), +0.8936 ns (B0 sign-off) | +0.274 ns (trial), +0.2737 ns (B0 sign-off) | B0 trial, sign-off |
| Desegmentation of a 42,192-bit block | 1,319 cycles at most | 1,319 (CRC in beat 1,320), both revisions | 1,319 (CRC in beat 1,320), both revisions | bench |
| Combining of 129,600 positions per carrier | 129,600 / P within 2 %, 32,400 at most | 25,939 (ratio 1.0007), both revisions | 25,939 (ratio 1.0007), both revisions | bench |
| Positions per cycle | 4 to 8; the requirement's 9 to 12 is not supported, because above P = 8 the two banks cannot carry combining and a full-rate fetch together (specification section 5.2) | 5 | 5 | bench |
| Last decoded bit to feedback word | 8 cycles | 6 | 6 | bench |
| Logic cells | about 50,000 at P = 5 | 49,634; B0 49,798 | 49,573; B0 49,783 | synthesis |
| Outline | 1.3 : 1 at 52 %, die 5,370,000 to 5,590,000 um2 | 2,659.20 x 2,044.98 um (5,438,011 um2), 71,615 cells, 1,390,164 um2, utilization 50.40 % of the core (50.61 % less the keep-out) | 2,659.20 x 2,044.98 um (5,438,011 um2), 71,843 cells, 1,395,290 um2, utilization 50.50 % of the core (50.71 % less the keep-out) | sign-off, check |
| Keep-out | 160 x 160 um, no cells, no Metal1 to Metal4 | 0 cells, 0 shapes on Metal1 to Metal5 | 0 cells, 0 shapes on Metal1 to Metal5 | check, views |
| Spare cells | 3 % of cell area, groups 120 um apart | 4.01 %, 427 groups, 105.8 um; B0 uses 5 cells from 3 groups | 4.00 %, 427 groups, 102.1 um; B0 uses 5 cells from 3 groups | check, B0 trial |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as specified | check |
| Base layers | B0 identical to A0 below Metal1 | identical on 51 base layers (56 layers compared) | identical on 51 base layers (56 layers compared) | comparison |
| Static IR drop | 2 % per rail | 0.124 % VDD, 0.128 % VSS (at `clock_hub_1`) | 0.139 % VDD, 0.136 % VSS (VSS at `clock_hub_1`) | sign-off |
| Power on the workload | none | 68.12 mW (B0 68.11 mW) | 68.77 mW (B0 68.77 mW) | sign-off |
| DRC, LVS | no marker | 0 DRC markers (main rules, density not checked), LVS clean, both revisions | 0 DRC markers (main rules, density not checked), LVS clean, both revisions | sign-off |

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
| 1.3 | 5e16090 | rel13f | SIGNOFF PASS | SIGNOFF PASS | A0 of release 1.3 only |

Every release stays buildable: `git checkout` of the release's commit and
`make signoff` rebuild its A0 and its B0 with the B0 scripts of that
commit. A chip that takes A0 from one release must take B0 from the same
release. Run rel13f was one start of 5e16090 from an empty build folder
beside the lock, on 2026-12-25 from 09:12 to 12:39 UTC, and it ended
with exit status 0 after 3 h 27 min, beside other runs:

    SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.3 mends two faults of release 1.2 in a new A0 layout, with B0's
spare-cell edit made again on it. The de-collection gives the first parity
cell of a subframe to parity 2, as TS 25.212 section 4.5.4.4 fills the
matrix (release 1.2 gave it to parity 1, so the decoder received the two
parity streams exchanged). Static timing now follows the clear-to-output
arcs of the cleared flip-flops: the clears of the 407 registers whose
outputs reach a port, an SRAM pin or the other domain have a branch of
their own, the scan outputs are held low in functional mode, and clear
paths that end in their own domain are false paths. Run rel13d of an
earlier commit ended in SIGNOFF FAIL on one scan output without a port
buffer, and run rel13e stopped in the ECO before the fix of commit
5e16090. Its starts, the figures and what was not done are in
[runs/release_1_3.rst](runs/release_1_3.rst). Release 1.2's `clk`
distribution, flow and run rel12g are in
[runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/clock_distribution.rst](runs/clock_distribution.rst), release 1.1 in
[runs/release_1_1.rst](runs/release_1_1.rst), and the earlier release runs
in [runs/history.rst](runs/history.rst).

## Open items

These items are open after release 1.3. The first is the one row of
[signoff/pending](signoff/pending), the project's own list.

- The `clk` skew reads 0.390 ns at slow on rel13f's final extraction,
  within the 0.40 ns target by 10 ps, but 0.537 ns on the routed
  extraction before the ECO, over the 0.35 ns at which a tree is accepted
  (design review Q2), so the row stays open. Sign-off's skew figure,
  0.466 ns, is that of the `s_axi_aclk` tree.
- The `clk` region means stand 0.192 ns apart at slow and 0.074 ns at fast
  on rel13f's final extraction, against 0.10 ns.
- The clock slew rule of 0.16 ns at slow is missed by one tree level: the
  drivers of the leaf buffers read 0.165 ns on rel13f's final extraction.
- The false paths of the clears rest on an argument, written in the SDC,
  and on two checks of its premises: the `reset_domains` item of the
  floorplan check (each domain's registers are cleared by its own
  synchronizer or by none) and the four-state reset runs (registers without
  a reset are written before they are read). There is no formal proof.
- The model SDC of the views (`sdc/erbach_tbr_model.sdc`) is written from
  the functional SDC and keeps the two clear exceptions, whose inner pins
  a timing model does not have.
- The parity-order testbench covers new data at P = 5 only: no
  retransmission, no other P, and no back-pressure on the demapper and
  fetch ports. Its second case, `queue_full`, reaches the skid register of
  `tbr_derm_assembly` (10 loads, in both carriers' instances) only through
  exact cycle timing (both carriers in step and the fetch taking a read
  grant between them). A change of timing
  can take that away; the planted-fault run of CI then fails and shows it.
  No run reaches the assembly's stall: the coverage check still lists the
  two `!stall` branches of `tbr_derm_walker` (lines 223 and 332) as not
  reached.
- The global-route stage leaves rebuffer chains in place, since their
  removal there broke the routes of the merged nets.
- Detailed route does not repeat exactly between runs of one commit
  (release 1.2 record section 7).
- The ECO's repair can leave a buffer that drives no load: in rel13e one
  such net, with 234 fF of wire and an antenna diode, took the ECO into a
  third pass (release 1.3 record section 6). Its cause was not found.
- Four mutants survive the mutant check (in `tbr_derm_assembly`,
  `tbr_derm_walker`, `tbr_axil` and `tbr_mac_if`), and no test has been
  added for them.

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
testbench on its two cases, the second of them also on a copy of the RTL
with the skid-register fault of `tbr_derm_assembly` planted, where it must
fail. It passed on a clean clone of commit 0ad5dbd, with an empty home
folder, in 22 minutes with no other run ("CI: 12 passed, 0 failed"); the
later commits change records, documents and a comment of
`tests/queue_full.py` only. Earlier
passes are in [runs/history.rst](runs/history.rst) section 6.

`build/` is meant to be a link to a cache folder, and a stage is redone only
when the content of its inputs changes. The main targets:

| Target | What it does |
|---|---|
| `make signoff` | The A0 flow from RTL to GDS, the project's checks, A0's sign-off beside the B0 trial, the B0 layout with its base-layer comparison and the views of both levels, then B0's sign-off (3 h 08 min in rel12g and 3 h 27 min in rel13f, both beside other runs); `SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` |
| `make cases`, `make model` | Regenerate `tests/cases/` from the reference model, the parity-order vectors and the queue-full vectors; run both Murphi models under the A0 and B0 grant rules (about 13 minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | The flow up to each stage, into `build/flow/`; `flow-eco` matches the `clk` region means on the routed extraction, trims the bus clock tree, sizes `clk` leaf buffers for skew and tree buffers for the 0.16 ns clock slew rule, pads early `clk` subtrees with up to 40 short stages, and repairs slew, capacitance, the data slew target, setup and hold on the extracted routed database in up to four passes until it is clean, and fails if the router leaves a violation (`reports/eco_summary.txt`); `flow-final` sizes up the clock path of any `clk` port register more than 0.45 ns from the mean arrival to within 0.40 ns, routes the changed nets again and fails on a port skew over 0.45 ns (`reports/port_clock_final.txt`), and writes the region means and the clock slew by tree level on the final extraction (`reports/clock_regions_final.txt`) |
| `make flow-check-placed`, `make flow-check-final`, `make power-sources` | The floorplan, spare-cell and scan check on the placed or final database; the IR feed points of `signoff/erbach_tbr.power.toml` rewritten from the power grid |
| `make flow-b0-trial`, `make flow-b0`, `make flow-b0-synth`, `make compare-base-layers`, `make signoff-b0` | The B0 edit on a copy of the final database (`B0_SOURCE`), the B0 stage into `build/flow_b0/`, the synthesis of the patched RTL, the comparison below Metal1, and B0's sign-off |
| `make b0-rtl`, `make arbiter-bench`, `make parity-bench`, `make queue-full-bench`, `make queue-full-fault` | The B0 patches of `eco/` applied to copies of `rtl/` and `tb/`; the arbiter's unit testbench with each Murphi counterexample's fault planted; the parity-order testbench on words from `tests/parity_order.py`; the same testbench on the case of `tests/queue_full.py` (word requests that meet full bank queues), on `rtl/` and on a copy with the skid-register fault planted, which must fail |
| `make flow-clock-report`, `make flow-clock-power`, `make flow-clock-arrival-dump`, `make flow-subtree-pads` | Clock-tree cells and their share of the sign-off run's power; the tree's power by kind of cell and by level with each level's worst output slew (`CLOCK_SOURCE`, `CLOCK_SIGNOFF`); every `clk` sink with its arrivals and tree path (`DUMP_SOURCE`, `DUMP_PARASITICS`); the ECO's subtree pads tried on a tree stage's estimate (`PADS_SOURCE`) |
| `make flow-calibrate-rc`, `make flow-rc-correlation` | Fits the wire and via RC to a routed extraction, and compares estimated with routed slack (`CALIBRATE_SOURCE`) |
| `make flow-floorplan-picture` | Draws `doc/floorplan.png` from the final DEF without fill (`PICTURE_SOURCE`) |
| `make views` | The hand-off views of one level into `build/views/LEVEL/` (`VIEWS_LEVEL=a0` or `b0`), checked by `make views-check`, in about 5 minutes on 2 threads (4 min 39 s for A0 in rel12c, 6 min 16 s in rel12g beside other runs) |
| `make bench`, `make scan-shift`, `make reset-x`, `make reset-x-netlist` | `signoff` on the lock, design and testbench; scan shift through every chain (`DFT_ODB`); four-state reset simulation of the RTL or a netlist |
