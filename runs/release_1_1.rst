..
   ----------------------------------------------------------------------------
   release_1_1.rst  Run rel11 of A0 and B0, release 1.1
   ----------------------------------------------------------------------------

=====================================
Run rel11
=====================================

1 Run
=====

Rel11 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with
``build/`` linked to an empty folder, placed beside the lock so that the
``lock`` check applies. It builds A0 from the RTL with release 1.1's clock
tree (``runs/tree_trials.rst``), data slew target and ECO, runs the B0
trial, builds B0 from A0's final database, compares the two GDS files on
their base layers, writes both levels' views and signs off both levels.

The run was started seven times in one build folder on this machine:

============ =========== ==================================================
Start (UTC)  Commit      What happened
============ =========== ==================================================
02:28        13bfd7f     Synthesis to detailed route. Its ECO was stopped
                         two minutes in, since trial t11f had shown that
                         the ECO's incremental global route could stand
                         for over an hour (``runs/tree_trials.rst``
                         section 5)
04:38        9056c45     Stages 1 to 10 up to date. The ECO routed its
                         2,407 touched nets, then stopped in its antenna
                         repair on GRT-0232 (section 2)
05:32        32fd799     Stages 1 to 10 up to date. The ECO's detailed
                         routes ended 10, then 20 violations short of
                         clean after its antenna rounds, 30 after the
                         second pass's reroute, and stood at 104 in the
                         next; it was stopped at 07:56 (section 2)
07:56        5adc1ca     Stages 1 to 10 up to date; the ECO ended clean,
                         and the recovery stage then stopped on RSZ-0074
                         (section 3.4)
10:40 (next  6798fa1     Stages 1 to 10 and the ECO up to date. The
day)                     recovery ended clean by its rule of then but
                         took back 0.041 mW and left two data nets over
                         the slew target and one antenna violation; the
                         run was stopped in the final stage (section 3.4)
11:23        fa88584     Stages 1 to 10 and the ECO up to date; the
                         recovery chose the ECO's database, then stopped
                         with an error: a ``return`` at the top level of
                         an OpenROAD script is not allowed
11:49        12d6149     Stages 1 to 10 and the ECO up to date; the
                         recovery keeps the ECO's database and exits, and
                         the final stage, sign-off, B0 and the views run
============ =========== ==================================================

Commits 6798fa1, fa88584 and 12d6149 change only ``flow/recover.tcl``,
which only the recovery stage reads, and the records (commits 09a62d7 and
8617284 before them change the same file and the README). Commits 9056c45, 32fd799 and 5adc1ca change only ``flow/eco_procs.tcl``,
which no stage before the ECO reads, and documents (9056c45 and 32fd799
carry the design-review row C1 and the trial record of t11f and t11g, not
named in their messages): the stage keys of synthesis to detailed route
are the same in all these commits, so the later starts found those stages
up to date and did not run them again; the ECO's key covers
``flow/eco_procs.tcl`` and not ``flow/recover.tcl``, so the fifth to seventh starts
took the ECO of the fourth. The release candidate is therefore commit
12d6149 in run rel11. A clean run of 12d6149 on this machine, rel11c
(section 3.7), ran the same stages from the same inputs: it repeated
rel11 to the picosecond through global route and differed after detailed
route.

Stage times in seconds from the ``*.seconds`` files: synthesis 107,
floorplan to spares 114, placement 475, clock tree 782, global route
1,096, detailed route 4,247 (first start), ECO 5,247 (fourth start, two
repair passes). The seventh start ran the recovery, the final stage and
everything after it, and ended with sign-off failing on one port register
(section 3.6).

2 Changes made during the run
=============================

- ``eco_reroute`` gives ``global_route -end_incremental`` the flag
  ``-allow_congestion`` and the repair's 3 rip-up iterations (commit
  9056c45). ``global_route`` sets its iterations on every call, 50 unless
  given, and without the flag an incremental route that ends with
  overflow keeps adding the nets through the congested cells and routing
  them again. Trial t11f stood for 55 minutes there; t11g, with the
  change, had globally routed the same 6,709 nets and was in its
  detailed route within 20 minutes of its repair.
- ``repair_antennas`` in ``eco_reroute`` took ``-allow_congestion`` in
  commit 32fd799. The command clears the router's flag unless it is
  given, and rebuilds the router's grid from the detailed wires; with the
  3 iterations of the reroute the diodes' nets were rerouted and the nets
  through congested cells added 30 times, after which it stopped with
  GRT-0232 (second start, after 17 diodes). With the flag (third start),
  the detailed route after each antenna round ended with violations: 10
  after the first (17 diodes), 20 after the second (8 diodes), 30 after
  the second pass's reroute of 83 nets, 104 in the route after its 3
  diodes, nearly all shorts on Metal4 and Metal5. The overflow that the
  flag leaves is the likely cause; it was not read from a congestion
  map. Commit 5adc1ca routes the antenna repair as release 1.0 did, with
  50 iterations and without the flag, and keeps the flag and 3 iterations
  for the ECO's own reroute, whose first detailed route had ended clean.

3 Results so far
================

3.1 Timing through the stages (flow reports, slow setup and fast hold, ns)
--------------------------------------------------------------------------

================  ========  ========
stage             setup     hold
================  ========  ========
tree              -0.183    +0.050
global route      -0.235    +0.047
ECO input         +0.088    -0.025
ECO pass 2 input  +0.004    +0.025
ECO output        +0.207    +0.100
================  ========  ========

The ECO output is its pass 3 extraction (``reports/eco_timing_pass3.txt``),
clean by its rule after two repair passes (``reports/eco_summary.txt``),
with 0 pins within 5 % of a slew or capacitance limit. The worst data
slew there is 1.004 ns at ``blkbuf0.read_data[26]`` (1 net over the
1.0 ns target).

The ECO's first pass (third start; the fourth repeats it up to the
antenna repair) removed 3 bus clock delay stages, resized 361 ``clk`` leaf
drivers for skew (235 up, 126 down, about a median of 2.618 ns), found 4
data nets over the 1.0 ns target on the routed extraction (worst 1.084 ns
at ``ANTENNA_22/A``) and left none, inserted 773 hold buffers (961
endpoints under the 0.10 ns hold margin) and routed 2,407 nets again,
clean in the first detailed route.

In the fourth start the antenna repair, routed as in release 1.0, placed
17 diodes in each of two rounds, and both detailed routes after them
ended with 0 violations (the third start's first round ended with 10).
The second pass then started from setup +0.004 ns at slow and hold
+0.025 ns at fast, with 2 data nets over 1.0 ns (worst 1.072 ns at
``_156252_/A``), and rerouted 81 nets, and its antenna repair and detailed routes ended clean
as well. The ECO's clean rule reads setup,
hold and the Liberty limits, not the data slew target, so a data net over
the target does not by itself start another pass.

3.2 Clock trees before the ECO (``reports/clock_trees_*.txt``, ns)
------------------------------------------------------------------

===========  ======  =========  ==============  ==============
clock        corner  sinks      global route    routed
===========  ======  =========  ==============  ==============
clk          slow    registers  2.848 / 0.823   2.616 / 0.970
clk          fast    registers  1.207 / 0.385   1.144 / 0.440
clk          slow    macros     2.972 / 0.392   2.856 / 0.488
s_axi_aclk   slow    registers  3.472 / 0.429   3.187 / 0.453
s_axi_aclk   fast    registers  1.447 / 0.212   1.351 / 0.211
===========  ======  =========  ==============  ==============

Each entry is mean insertion delay / skew. The global routes read the
``clk`` mean 0.23 ns later than the route, and its skew 0.15 ns better;
the routed skew before the ECO is 0.27 ns worse than route-a7's 0.700 ns.

Where the routed spread comes from (``make flow-clock-arrival-dump`` on
``10_route.odb`` with the ECO's input extraction, slow corner, mean of
rise and fall at each clock pin; median 2.618 ns, 1 % to 99 % 2.349 to
2.985 ns):

- Late: 48 registers more than 0.45 ns after the median, all ungated and
  all below two trunk buffers (``clkbuf_4_0_0_clk_regs``, 40, and
  ``clkbuf_4_1_0_clk_regs``, 8): ``blkbuf1.macro_address`` and
  ``macro_write`` registers and spare flip-flops, the latest
  ``spare_90_flop`` at 3.268 ns behind a far-sink buffer. The subtrees of
  that part of the trunk read late as a whole: the means under
  ``clkbuf_6_0_0``, ``6_1_0`` and ``6_2_0`` are 3.168, 3.059 and 3.002
  ns, against 2.444 to 2.480 ns under ``clkbuf_6_42_0`` to ``6_46_0``.
  The spread is between trunk branches of the ``buf_8`` tree, 0.7 ns from
  the earliest to the latest level-6 subtree, not inside the leaves.
- Early: 525 registers more than 0.2 ns before the median, nearly all
  behind clock gates or their copies, whose branches have fewer levels:
  ``deseg0.u_gate_crc`` (64), ``derm1.u_job_gate`` copy 4 (54),
  ``deseg0.u_gate_window`` copy 1 (48), ``derm1`` stage-2 gate copy 2
  (45), the ``tail`` gates of both desegmenters and the ``param1``
  ``job_gate`` copies 2 and 3 (32 each), the earliest at 2.298 ns.

The ECO's leaf sizing changes each leaf by one size (the largest for a
driver more than 0.32 ns late), which moves its registers by a fraction
of the 0.5 to 0.7 ns between trunk branches: the cause lies in the trunk that
the tree builder made with ``buf_8`` cells 300 um apart, and a fix must
balance those branches (or give gated branches the levels they lack)
in the tree stage.

Clock slew by level of the ``clk`` tree as built (``reports/clock_trim.txt``,
placement estimate, slow corner): leaves (level 0, 2,509 buffers, 2,498
of them ``buf_4``) worst 0.164 ns, just over; trunk levels 1, 2, 4 to 8,
11 and 16 read 0.172 to 0.368 ns. Only the leaves are sized for slew,
and to a share of 90 % of them, so the tree does not keep the block's
clock slew rule of 0.16 ns at slow (specification section 3.7), least
of all in the trunk. Sign-off checks slew at the registers' clock pins
only, against 150 ps at typical; the 0.16 ns rule is the project's own.

3.3 Clock trees after the ECO
-----------------------------

``make flow-clock-arrival-dump`` on ``10_eco.odb`` with the ECO's last
extraction (``10_eco_pass3.spef``), mean insertion delay / skew in ns:

===========  ======  =========  ==============
clock        corner  sinks      after the ECO
===========  ======  =========  ==============
clk          slow    registers  2.602 / 1.032
clk          fast    registers  1.136 / 0.483
clk          slow    macros     2.822 / 0.500
s_axi_aclk   slow    registers  2.585 / 0.433
s_axi_aclk   fast    registers  1.058 / 0.207
===========  ======  =========  ==============

The leaf sizing and the rest of the ECO left the ``clk`` skew at slow
0.06 ns worse than before it (0.970 ns; the earliest register moved from
2.298 to 2.265 ns, the latest from 3.268 to 3.296 ns). The bus tree's
mean register stands 0.017 ns before ``clk``'s at slow and 0.078 ns
before it at fast, within design review R12's 200 ps. This is not the
final report's figure: the final database was not built.

3.4 Recovery stage
------------------

From the ECO's clean result (setup +0.207 ns, hold +0.100 ns, 167.498 mW
on the slow corner's default activity, ``reports/recover_power_before.txt``),
``repair_timing -recover_power`` resized 2,595 cells (area -0.5 %, setup
down to +0.104 ns) and 300 repair buffers were removed. The electrical
repair that follows then stopped the stage:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_147562_/Y' and net '_066070_' at grid (1666800, 1515600): found route
   to 1 pins, expected 2

Net ``_066070_`` (``_147562_`` ``sg13g2_nand2_2`` to a NAND3 and an
inverter) is routed in the ECO's database and is not a net of a removed
buffer. The likely cause, not confirmed: the incremental global router
holds no global routes for nets that carry detailed wires, and the
resizer asks it for one when it repairs a net whose driver was resized.
The stage had run only on global routes before (``runs/tree_trials.rst``).

Trial r1 ran the stage on rel11's ECO database with
``est::set_parasitics_src placement`` given again just before the
electrical repair (now in ``flow/recover.tcl``): it went past the repair
without the error, which points at the parasitics source having been
changed by the steps before it, not at the routed nets themselves. Its
figures on estimates: the downsizing and the buffer removal left 471 data
nets over the 1.0 ns target (worst 3.348 ns), the repair resized 588
cells and left none, and setup stood at -0.054 ns at slow with hold
+0.060 ns at fast before the reroute. That is short of the ECO's clean
rule, so unless the reroute's extraction reads better the stage will keep
the ECO's database, as it is written to; its end was not read in this
session; it was ended by the session's stop in its detailed route, whose
first iteration had left 4,617 violations.

Commit 6798fa1 gave the downsizing half of its candidates, turned the
buffer removal off and skipped the route when the estimates miss the
clean criteria. In the fifth start (``reports/recover_summary.txt`` of
that start, 2,332 s):

- ``repair_timing -recover_power 50`` resized 252 cells (area -0.0 %,
  setup +0.207 to +0.145 ns on the estimates); the electrical repair then
  found 33 data nets over the target (worst 3.124 ns at
  ``fanout11526/A``) and resized 44 cells and added 17 buffers; setup
  read +0.207 ns again and hold at fast +0.100 ns, and 902 nets were
  routed again, clean after 4 detailed-route iterations, 8 then 1 antenna
  violations repaired;
- on its extraction: setup +0.177 ns at slow, hold +0.099 ns at fast, 0
  pins within 5 % of a limit, 167.457 mW at slow (0.041 mW, 0.02 %,
  taken back), 245 cells resized and 17 added; but the worst data slew
  was 1.292 ns at ``wire16508/A`` with 2 nets over the target (1.004 ns
  and one net before), and ``check_antennas`` found one net
  (``net14677`` at ``fanout14686/A``) over its ratio. The stage's rule
  of then (timing and Liberty limits) called that clean.

Trading 0.041 mW for a data slew over the block's own rule and an
antenna violation is not a recovery, so that start was stopped in the
final stage, and commit fa88584 keeps the recovered database only if the
default-activity power at slow falls by at least 0.5 mW (checked on the
estimates before the route and on the extraction after it), no data net
over the target is added and no antenna violation is left. In the sixth
start the estimate read 0.093 mW taken back (setup +0.207 ns, hold +0.100
ns), so the stage did not route and chose the ECO's database; it then
stopped with an error on the ``return`` that followed, which OpenROAD does
not allow at a script's top level (the stage's fall-back had run only in
trials until then). Commit 12d6149 ends the session there with ``exit``,
and the seventh start ran the stage again to the same choice.

The data-path recovery of release 1.1 therefore takes back nothing.
The resizer's downsizing finds little to take on this design: the
cells with slack that it tried are small already, and of the 245 cells
that it changed most were repair buffers (``wire*``, ``load_slew*``)
taken from ``buf_8`` to ``buf_2`` or ``buf_4``. Buffer removal, which
trial r1 showed to break the data slew, was not tried again.

3.5 Global-route estimate against the route
-------------------------------------------

``make flow-rc-correlation`` on rel11's global-route and routed databases
(1,000 worst routed setup endpoints at slow, propagated clocks; build
folder ``calib-rel11``): the global-route estimate reads endpoint slack
0.133 ns worse than the routed extraction on average, with 0.195 ns of
spread per endpoint, and its worst slack -0.156 against +0.159 ns
routed. Release 1.0's record read the calibrated estimate about 0.19 ns
optimistic with 0.35 ns of spread (``runs/rc_calibration.rst`` section
4), so the offset changed sign with the new tree, and one run does not
show it stable: the global-route setup margin stays.

3.6 Seventh start: sign-off
---------------------------

The seventh start (commit 12d6149) ran the final stage, the GDS, the
project's checks, A0's sign-off beside the views and the B0 trial, the B0
stage with its base-layer comparison, and B0's sign-off, and ended at
15:26 UTC with exit status 2:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr (not signed off): 28 passed; failed: clocks;
       not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL erbach_tbr_b0 (not signed off): 29 passed; failed: clocks;
       not applicable: rebuilt, levels, faults, record
   fail port_skew/func/slow_1p08V_125C/clk: 0.55634 ns (at most 0.5),
       spare_0_flop/CLK at 3.158, mean 2.602; 1 of 890 port registers over

Every other check passed on both levels, ``lock`` among them (3 of 3
items). Sign-off figures of A0 (``report.json`` of ``build/signoff/full``):

=================================  ==========================================
Figure                             A0, seventh start
=================================  ==========================================
Setup / hold, functional           +0.207 ns slow / +0.100 ns fast
``clk`` skew at slow               1.032 ns
Mean ``clk`` / bus arrival         2.602 / 2.585 ns slow, 1.670 / 1.604 typical,
                                   1.136 / 1.058 fast
Port skew (``clk``)                0.556 ns (limit 0.50): failed
Clock slew at typical              94.6 ps (limit 150 ps)
Power on the workload              69.33 mW (typical), of which clock 23.69 mW,
                                   sequential 35.44, combinational 10.09
IR drop                            0.123 % (1.47 mV)
Cells, area, utilization           72,345 placed, 1,405,472 um2, 50.69 % of
                                   the core (50.90 % less the keep-out)
Logic cells                        49,634
Wire length                        5,291,122 um, 0 router violations, 0 DRC
=================================  ==========================================

``make flow-clock-report`` on the sign-off's power: 3,641 tree buffers
(65,304 um2, 22.41 mW) and 507 clock gates (15,638 um2, 1.28 mW), 4,148
cells, 80,942 um2 and 23.69 mW (34.2 % of 69.33 mW), against route-a7's
47.63 mW of 92.73 mW. B0 read the same setup (+0.207 ns) and hold
+0.100 ns at fast, 69.32 mW; the base-layer comparison read A0 and B0
identical on 56 layers (51 base), and the views of both levels passed
their checks (13 views each). The B0 trial used 5 spare cells from 3
groups, routed clean, and read the edit paths' setup at slow from
+0.936 ns (``spare_424_mux/S`` and ``spare_424_nand/B``) on its own
extraction; B0's sign-off read the same path at +0.9365 ns (section
3.8.1).

The one failure is a register of scan chain 0: ``spare_0_flop`` takes
``scan_in[0]`` through its input buffer on ``SCD``, so sign-off counts it
on a port path. It sits at (82, 49) um in the south-west corner, clocked
by a far-sink ``buf_16`` beside it from ``clkbuf_8_1__f_clk_regs``
(``buf_8``, 300 um away), which ``clkbuf_6_0_0_clk_regs`` (``buf_8``)
drives over about 1,000 um of wire: that stage took 0.58 ns at slow after
a 0.33 ns input slew. No leaf with registers near the mean stands within
600 um of the flop, since the spare flip-flops of that corner all hang on
far-sink buffers of the same late branch. Commit 7cf05c3 adds a step to
the final stage (``flow/port_clock.tcl``): on the routed extraction, each
port register more than 0.40 ns from the mean gets the buffers of its
clock path sized up to ``buf_16``, nearest first, until it is within
0.40 ns, and the changed nets are routed again as in the ECO. On the
seventh start's final database, with the unchanged wires' extraction,
that sized ``clkbuf_8_1__f_clk_regs`` and ``clkbuf_6_0_0_clk_regs`` and
took ``spare_0_flop`` from 0.556 to 0.390 ns after the mean, the ``clk``
skew from 1.032 to 1.042 ns and hold at fast from +0.100 to +0.087 ns;
the next port registers (``mac_if.mac_data`` bits) stand 0.32 ns after
the mean.

3.7 Clean run rel11c
--------------------

Run rel11c is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 12d6149 beside the lock, with ``build/`` linked to an empty folder,
started at 11:49 UTC beside rel11's later stages. Its stage keys up to
the final stage equal rel11's. It reached sign-off in one start (stage
seconds: synthesis 87, placement 395, tree 709, global route 1,275,
detailed route 4,081, ECO 4,745, recovery 676, final 639) and was stopped
in its sign-off once the seventh start of rel11 had shown the port-skew
failure. Its flow figures against rel11's:

==================================  ============  ============
Figure (flow reports)               rel11         rel11c
==================================  ============  ============
Global route setup / hold           -0.235/+0.047 -0.235/+0.047
Detailed-route wire length          5,275,418 um  5,275,770 um
ECO input setup / hold              +0.088/-0.025 +0.089/-0.027
ECO pass 2 input setup / hold       +0.004/+0.025 -0.062/-0.007
ECO passes                          2             2
Final setup / hold                  +0.207/+0.100 +0.170/+0.100
Worst data slew                     1.004 ns      1.023 ns
``clk`` skew at slow (fast)         1.032 (0.483) 1.096 (0.518)
Recovery gain on estimates          0.093 mW      0.108 mW (not kept)
==================================  ============  ============

The two runs agree to the picosecond through global route and part in
detailed route, as route-a7 and rel1-check did: the router's result
differs between two runs of one commit on this machine at the same 8
threads. ``runs/route_repeat.rst`` had found two detailed routes of one
global-route database identical byte for byte. rel11c's route ran while
rel11's sign-off loaded the machine; whether rel11's first start ran
beside other jobs is not recorded, so load (and with it the order in
which the router's threads finish) is a candidate cause, not shown. The spread above, 0.04 ns of final setup and 0.06 ns of
skew, is the size to read each routed figure with. Later finding (run
rel11d, section 5, and ``runs/route_repeat.rst`` section 4): two routes of
one database side by side on one machine came out identical, so load is
not the cause; rel11's first start and rel11c ran in different sessions,
which need not have had the same machine, and "on this machine" above is
not established for rel11's first start.

Commit 7cf05c3 changes only the final stage's key, so rel11c's second
start (15:27 UTC) takes its stages up to the recovery and runs the final
stage with the port-register step, the GDS, both sign-offs, B0 and the
views.

3.8 Rel11c second start: sign-off
---------------------------------

Rel11c's second start (commit 7cf05c3, 15:27 UTC) found stages 1 to the
recovery up to date and ran the final stage with the port-register step:
on the routed extraction ``spare_0_flop`` stood 0.561 ns after the mean
(2.617 ns); sizing ``clkbuf_8_1__f_clk_regs`` and ``clkbuf_6_0_0_clk_regs``
to ``buf_16`` read 0.395 ns on the unchanged wires, 3 nets were routed
again (clean after 3 detailed-route iterations), and the final extraction
read 0.453 ns (``reports/port_clock_final.txt``): the new routes of the
two resized drivers' nets came out 0.06 ns slower than their earlier
wires. A0's sign-off then passed at 17:00 UTC:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record
   port_skew/func/slow_1p08V_125C/clk pass 0.45319 ns (at most 0.5),
       spare_0_flop/CLK at 3.07, mean 2.616
   drop/VDD pass 0.11267 % (at most 2), 1.35 mV
   output_hold/func/fast_1p32V_m40C pass 0.10671 ns, fetch_data[72]

Its other figures (``report.json``): setup +0.181 ns at slow, hold
+0.086 ns at fast, ``clk`` skew 1.096 ns, clock slew 97.8 ps at typical,
69.38 mW on the workload of which 23.72 mW in the clock tree (3,641
buffers 22.44 mW, 507 gates 1.28 mW, 80,819 um2, ``make
flow-clock-report``), 72,364 cells, 1,405,612 um2, 50.69 % of the core,
0 DRC markers, LVS clean. The B0 trial, the B0 stage, the base-layer
comparison (identical on 56 layers, 51 base) and both levels' views
passed in the same start, and B0's sign-off passed at 17:43 UTC
(``make signoff`` exit status 0 after 2 h 14 min):

.. code-block:: text

   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels,
       faults, record

B0 read setup +0.181 ns, hold +0.086 ns, 69.37 mW and 0.113 % of IR
drop. Release 1.1 is commit 7cf05c3 in run rel11c; ``runs/signoff.csv``
holds its recorded figures.

3.8.1 B0 edit paths: trial against sign-off
-------------------------------------------

The B0 trial on rel11c's final database (``flow/b0/b0_trial.txt``) and
B0's sign-off (``timing/func/slow_1p08V_125C/sta.tsv`` of
``build/signoff/b0``) read the edit path from
``arbiter.fetch_priority_q`` through ``spare_424_nand`` and
``spare_424_mux`` to ``arbiter.u_bank0.fetch_req_q/D`` alike: +0.916 ns at
slow in the trial and +0.9157 ns in sign-off. In rel11's seventh start
the two read +0.936 and +0.9365 ns. The trial now reads its extraction
with sign-off's capacitance scale, and the A0 repair keeps 0.5 ns of extra
setup on the B0 grant registers; rel1-check had read +0.585 against
+0.093 ns.

3.9 Clock-tree power on the new tree
------------------------------------

``make flow-clock-power`` on rel11c's final database with a copy of its
A0 sign-off folder (workload ``test=workload``, typical corner, 1.2 V;
``reports/clock_power.txt``), mW:

.. code-block:: text

   kind              cells   area_um2  internal      wire tree_pins  reg_pins     total
   root and trunk      184     4049.7     1.361     0.735     0.388     0.000     2.484
   branch              842    19904.0     3.501     2.689     1.361     0.000     7.553
   leaf               2429    37643.4     5.176     2.790     0.408     2.931    11.311
   trim pad              9      408.2     0.075     0.009     0.009     0.005     0.098
   far-sink buffer      26      700.4     0.245     0.004     0.002     0.011     0.262
   sink buffer         138     2188.2     0.545     0.011     0.000     0.049     0.605
   split buffer          4       94.3     0.001     0.000     0.000     0.000     0.001
   pin buffer            2       90.7     0.026     0.061     0.003     0.000     0.091
   bus delay stage       7      101.6     0.015     0.020     0.003     0.000     0.038
   clock gate          507    15638.3     1.160     0.021     0.099     0.001     1.282
   all                4148    80818.8    12.104     6.339     2.274     2.997    23.724

   ungated part 2,056 cells 20.866 mW, gated part 2,092 cells 2.858 mW
   clock-pin internal power of the flip-flops (in sign-off's sequential
   figure, not the tree's): ungated 4,906 registers 21.062 mW, gated
   7,623 registers 4.146 mW

Against release 1.0's breakdown (``runs/clock_power.rst``, 47.66 mW on
base-a7) the tree cells' internal power fell from 32.44 to 12.10 mW
(leaves 17.26 to 5.18, branches 7.95 to 3.50), the switching of the tree
cells' input pins from 5.46 to 2.27 mW, and the dummy loads (1.51 mW) and
193 of the 202 trim pads are gone; the wire's switching rose from 5.96 to
6.34 mW and the register pins' stayed at 3.0 mW. The 9 trim pads, 26
far-sink and 138 sink buffers are the tree stage's own (``flow/cts.tcl``,
``runs/tree_trials.rst``); the far-sink buffers are what keeps the
south-west corner's spare flip-flops late (section 3.6). This split was
read on rel11c's database, not broken down by tree level.

4 Not done
==========

Items as they stand after run rel11d (section 5):

- The ``clk`` skew reads 1.032 ns at slow in rel11d's sign-off (0.529 ns
  fast on the flow's final report), against the 0.40 ns target and
  route-a7's 0.700 ns. Release 1.1 made one attempt at it (the fourth
  overall, section 3.2), not the three attempts within one release after
  which a missed target may stand, and the ``clk_tree_skew`` row stays pending with the cause
  that section 3.2 reads: late trunk branches towards the south-west
  corner, early short gated branches.
- The port-register step of the final stage left ``spare_0_flop`` at
  0.494 ns from the mean in rel11d's sign-off, 6 ps inside the 0.50 ns
  limit; the step's estimate on the unchanged wires read 0.390 ns, so its
  routed result is 0.10 ns worse than it aims (0.06 ns in rel11c). The
  step aims at 0.40 ns and does not check its routed result against a
  margin.
- The data-path recovery takes back nothing (section 3.4).
- The worst data slew is 1.004 ns on the flow's extraction (rel11 and
  rel11d; 1.023 ns in rel11c), one net just over the 1.0 ns target.
- The trunk's clock slew at slow reaches 0.37 ns on placement estimates,
  over the block's own 0.16 ns rule; at the power corner (typical) on
  sign-off's extraction the worst tree-cell output is 0.148 ns in the
  ``clk`` tree and 0.244 ns at the bus tree's first delay stage
  (section 5.3). Sign-off's clock slew at the register pins is 94.6 ps.
- The ECO does not report or fail on detailed-route violations.
- Repeated code left in place: the routing set-up at the start of
  ``port_clock::run`` repeats that of ``flow/recover.tcl`` and
  ``flow/eco.tcl`` (a shared procedure belongs in ``flow/eco_procs.tcl``,
  whose change would redo the ECO stage of the release run), and the
  forward and backward traces of ``port_clock::registers`` share their
  shape.
- Why rel11c's detailed route differed from rel11's and rel11d's is not
  shown; load is ruled out (``runs/route_repeat.rst`` section 4) and a
  different machine is the remaining candidate.

Closed since the first version of this list: rel11's port-skew failure
(fixed in 7cf05c3, passed in rel11c and rel11d), the single start of
7cf05c3 from an empty folder (rel11d), the clock-power breakdown by tree
level (section 5.3), and the integration notes, README and picture from
the release run (rel11d).

5 Release run rel11d
====================

5.1 Run
-------

Run rel11d is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 7cf05c3 beside the lock, with ``build/`` linked to an empty folder
under ``/var/cache``, started once at 19:03 UTC on 2026-12-23 on a machine
that reports an AMD EPYC (family 25, model 1, 15 cores under KVM). It ended
with exit status 0 at 21:46 UTC, after 9,821 s (2 h 44 min), in that one
start. Stage seconds: synthesis 68, floorplan to spares 56, placement 292,
tree 412, global route 553, detailed route 2,304, ECO 2,268 (two repair
passes, three extractions), recovery 269, final 696, B0 stage 828.
The detailed route ran beside a second route of the same global-route
database (``runs/route_repeat.rst`` section 4).

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record
   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels,
       faults, record

``lock`` passed on both levels (0 of 5 locked files missing or changed,
0 pending rows off the locked list).

5.2 Figures against rel11 and rel11c
------------------------------------

Rel11d repeats rel11 through the ECO and the recovery to the picosecond
in every flow report read (global route -0.235/+0.047 ns, routed wire
5,275,418 um, ECO input +0.088/-0.025 ns, pass 2 +0.004/+0.025 ns, final
of the ECO +0.207/+0.100 ns, recovery estimate 0.093 mW, not kept), and
not rel11c, whose route differed (section 3.7). The final stage's
port-register step then sized the same two trunk buffers as in rel11c
(``clkbuf_8_1__f_clk_regs`` and ``clkbuf_6_0_0_clk_regs`` to
``buf_16``; ``reports/port_clock.txt``).

==================================  =============  =============  =============
Figure (sign-off unless named)      rel11 start 7  rel11c         rel11d
==================================  =============  =============  =============
Verdict A0 / B0                     FAIL / FAIL    PASS / PASS    PASS / PASS
Setup at slow / hold at fast        +0.207/+0.100  +0.181/+0.086  +0.217/+0.083
Output hold at fast                 not read       +0.107         +0.107
Port skew ``clk`` / ``s_axi_aclk``  0.556 / n.r.   0.453 / 0.324  0.494 / 0.322
``clk`` skew at slow                1.032          1.096          1.032
Mean ``clk`` / bus at slow          2.602 / 2.585  2.616 / 2.601  2.601 / 2.585
Clock slew at typical               94.6 ps        97.8 ps        94.6 ps
Power / clock tree (workload)       69.33 / 23.69  69.38 / 23.72  69.34 / 23.70
IR drop VDD / VSS                   0.123 %        0.113/0.111 %  0.113/0.108 %
Placed cells / cell area (um2)      n.r.           72,364 /       72,345 /
                                                   1,405,612      1,405,516
Worst data slew (flow, slow)        1.004          1.023          1.004
B0 edit path, trial / sign-off      +0.936/+0.9365 +0.916/+0.9157 +0.936/+0.9365
Base layers A0 against B0           identical, 51  identical, 51  identical, 51
==================================  =============  =============  =============

Rel11d's port skew of 0.494 ns passes the 0.50 ns limit by 6 ps:
``port_skew/func/slow_1p08V_125C/clk pass 0.49432 ns (at most 0.5),
spare_0_flop/CLK at 3.096, mean 2.601``. The step read 0.556 ns before
its sizing, 0.390 ns on the unchanged wires after it, and 0.494 ns on the
final extraction (``reports/port_clock_final.txt``).

Other A0 figures of rel11d (``report.json``): hold +0.083 ns at fast,
setup +1.905 ns typical and +2.585 ns fast, sequential 35.44 mW,
combinational 10.09 mW, macros 0.11 mW, 0 router violations, routed wire
5,291,042 um with 569,741 vias, 50.69 % of the core, 0 DRC markers, LVS
clean. The clock-tree report (``make flow-clock-report``): 3,641 tree
buffers 22.42 mW, 507 clock gates 1.28 mW, 80,986 um2, 34.18 % of the
design's 69.34 mW. B0's sign-off read setup +0.217 ns, hold +0.083 ns,
69.34 mW and 0.113 % of IR drop; its edit path
``arbiter.fetch_priority_q`` to ``arbiter.u_bank0.fetch_req_q/D`` read
+0.9365 ns at slow against +0.936 ns in the B0 trial
(``flow/b0/b0_trial.txt``). The base-layer comparison read ``IDENTICAL:
56 layers (51 base, 5 other)``.

The views of both levels were written and checked in the run
(``views/a0/times.txt``: 4 min 23 s for A0, 3 min 46 s for B0). Insertion delay at slow,
sharp edge at the pin: ``clk`` registers mean 2.440 ns (2.103 to 3.135),
macros 2.661 ns, ``s_axi_aclk`` 2.419 ns; behind ``sg13g2_buf_2``: 2.523,
2.744 and 2.506 ns. Crossings at slow: ``clk`` to ``s_axi_aclk`` setup
+0.23 ns, hold +1.353 ns; back, setup +0.827 ns, hold +0.854 ns; at fast
the worst hold is +0.164 ns (``s_axi_aclk`` to ``clk``).

5.3 Clock-tree power by level
-----------------------------

``make flow-clock-power`` with ``flow/clock_power.tcl`` of commit d53bf30
(which adds the table by level) on rel11d's final database and a copy of
its A0 sign-off folder (workload ``test=workload``, typical corner,
1.2 V; ``reports/clock_power.txt``). The table by kind matches section
3.9 to within 0.03 mW in every row (all 23.703 mW). By level, counted from
the clock pin (the pin buffer is level 1, a clock gate counts as a level),
mW, with the worst output slew of a tree cell at that level at typical on
sign-off's extraction:

.. code-block:: text

   clock       level cells  internal   wire  tree_pins reg_pins  total  slew_ns
   clk          1-10   212     1.281  1.176     0.511    0.000  2.967  0.132
   clk            11   375     1.244  0.821     0.677    0.004  2.747  0.148
   clk            12   826     3.200  1.713     0.857    0.116  5.887  0.123
   clk            13  1525     5.027  1.900     0.110    2.511  9.549  0.088
   clk            14   846     0.669  0.310     0.049    0.229  1.258  0.089
   clk         15-17   255     0.390  0.191     0.020    0.113  0.721  0.086
   s_axi_aclk   1-16   109     0.288  0.207     0.048    0.024  0.572  0.244

(rows 1 to 10, 15 to 17 and the bus tree summed here from the report's
single levels). Level 13 drives most of the register clock pins (2.511 of
the 2.997 mW of register-pin switching) and takes 9.55 mW, 40 % of the
tree's power; levels 14 to 17 take 1.98 mW together. The worst
output slew in the ``clk`` tree at typical is 0.148 ns
(``clkbuf_6_1_0_clk_regs``, level 11); in the bus tree it is 0.244 ns
at ``bus_clock_delay_1``, the last of the seven delay stages, which
drives the wire to the bus tree's root. Neither is a sign-off figure:
sign-off checks slew at the register and macro clock pins (94.6 ps at
typical). The script fails when the levels do not add up to the kinds;
it was seen to fail on a copy with level 13 of ``clk`` removed:

.. code-block:: text

   Error: clock_power_bad_tmp.tcl, 543 power by level (0.01415436329499345 W)
       differs from power by kind (0.02370331067998538 W)

5.4 Where rel11d's ``clk`` skew comes from
------------------------------------------

``make flow-clock-arrival-dump`` on a copy of rel11d's final database
with its final extraction (``11_final.spef``, scaled for slow as the flow
does), mean of rise and fall at each register clock pin, slow corner:
12,405 registers, median 2.607 ns, mean 2.601 ns, earliest 2.265 ns,
latest 3.297 ns (1.032 ns, as in sign-off), 1 % to 99 % 2.321 to
2.922 ns (0.601 ns). 88.7 % of the registers lie within 0.20 ns of the
median, 95.7 % within 0.25 ns and 98.2 % within 0.30 ns.

- Late: 55 registers more than 0.40 ns after the median, all ungated and
  all below the trunk buffers ``clkbuf_4_0_0_clk_regs`` (40) and
  ``clkbuf_4_1_0_clk_regs`` (15); 26 of them are spare flip-flops.
- Early: 219 registers more than 0.25 ns before the median, all but one
  behind five gates or gate copies: ``deseg0.u_gate_crc`` (64),
  ``derm1.u_job_gate`` copy 4 (54), ``deseg0.u_gate_window`` copy 1 (36)
  and ``param1.job_gate`` copies 2 and 3 (32 each).

This is the same picture as rel11's before its ECO (section 3.2). Since
the 1 % to 99 % range alone is 0.60 ns, trimming the two tails would not
by itself reach 0.40 ns: the trunk's branches must be balanced in the
tree stage. On rel11d's tree stage (placement estimate, ``8_cts.odb``)
the level-8 trunk buffers of the south-west corner
(``clkbuf_8_0__f``, ``8_1__f`` and ``8_2__f``, four sinks each, at
x = 208 to 318 um, y = 127 to 198 um) already reach their outputs at
2.790 to 2.837 ns, the three latest of the 256 level-8 buffers, against a
median of 2.555 ns (0.23 to 0.28 ns later), fed from
``clkbuf_6_0_0_clk_regs`` at (467, 989) um, about 1,000 um away across
the block-buffer macro columns. Trial t14 (``runs/tree_trials.rst``
section 6) moved such trunk nodes between their driver and their loads on
a copy of rel11d's tree stage and made the global-route skew worse
(0.822 to 1.155 ns): the long wire went to the shared parent net. It is
a trial on estimates, not an attempt that reached a routed tree.

5.5 Not done
------------

- No ``make flow-rc-correlation`` was run on rel11d.
- The clock slew by level at slow on the routed extraction was not
  tabled; the slow figures by level are the tree stage's placement
  estimates (``reports/clock_trim.txt``, section 3.2).
