..
   ----------------------------------------------------------------------------
   second_route.rst  Correlated estimates, the timing ECO and route-a1
   ----------------------------------------------------------------------------

===========================================
Correlated estimates and the timing ECO
===========================================

1 Cause of the first pass's timing miss
=======================================

The repaired database of route-w4 read a worst setup slack of -1.14 ns in
the flow's own report and -1.82 ns at sign-off, on the same extraction. The
two SPEF files hold the same resistance and capacitance totals, but
sign-off writes ``*C_UNIT 1.12 PF`` into its slow-corner copy and
``0.88 PF`` into its fast one, so every wire and coupling capacitance counts
12 % more at slow. On the worst path the flop output then drove 287.8 fF
against 258.7 fF in the flow. The platform's RC file also sets each via to a
tenth of the technology LEF's resistance per cut (2 ohm against 20 ohm),
which only the estimates use.

The flow now gives its estimates the LEF's via resistances and the same
capacitance scale at each corner, and reads its own extraction through a
copy of the SPEF with the scaled unit. An extraction of route-w4 made by
the flow then read -1.817 ns, as sign-off did.

2 Flow changes
==============

The changes below went into run route-a1 (RTL of commit 218fb46, flow of
commit 34556cb). Each comes from a report of route-w4.

=============================== ==============================================
Change                          Finding in route-w4
=============================== ==============================================
Via resistance and capacitance  setup 0.7 ns worse at sign-off than in the
scale of sign-off in estimates  flow (section 1)
Timing ECO stage ``10_eco``     no repair had seen extracted parasitics
Clock pins with a slow slew get 104 spare flip-flop clock pins over 150 ps
a buffer beside them            at typical
Gated clocks split to 8 sinks   22 clock-gate roots drove 16
``test_mode`` buffered          12.8 ns of slew at the clock-gate test pins
Parameter macros 2.4 um apart,  101 M1.b and 3 NW.b1 markers at the macros
strips past macro corners
Area growth 1.32                55.73 % utilization, window 50 to 54 %
=============================== ==============================================

The ECO extracts the routed database in a session of its own, because
extraction reorders every wire and the router then read some of them as
diagonal (DRT-1010) and stopped. It repairs setup and hold on the scaled
extraction, locks every unchanged cell during legalisation, reroutes the
nets whose pins, cells or wires changed, and runs up to two antenna
passes.

A trial of the ECO on the routed database of route-w4 also ran
repair_design. It took setup from -1.817 ns to -0.432 ns on its own
estimate, but once rerouted the recovery paths read -4.315 ns: the reset
fan-out had been split with ``sg13g2_buf_1`` cells that drove 0.40 and
0.50 pF of routed wire (1.9 and 2.1 ns each). repair_design is therefore
left out of the ECO, which resizes, swaps pins and adds hold buffers only.

3 Run route-a1
==============

The table gives the slack of route-a1 at each stage, on the flow's
estimates up to global route and on the extraction from then on. Hold is at
the fast corner.

======================== ============ ============ ================================
Stage                    Setup WNS    Hold WNS     Notes
                         slow (ns)    fast (ns)
======================== ============ ============ ================================
7_place                  -0.04        not built    ideal clocks
8_cts                    +0.025       +0.049       13 bus tree stages, 226 sink
                                                   buffers, 22 nets split
9_grt before repair      -5.821       -0.296
9_grt after repair       -0.633       -0.254       0 overflow, 6,672,398 um
10_route, extracted      -0.693       -0.115       0 router violations
10_eco                   -0.314       +0.043       15 cells resized, 4 hold
                                                   buffers, 361 nets rerouted
======================== ============ ============ ================================

After the ECO every path of the ``clk`` and ``s_axi_aclk`` groups meets
setup on the flow's extraction. Sign-off read the remaining endpoint at
-0.138 ns, where the flow, with both corners in one session, read
-0.314 ns. The one endpoint left is the first stage of
the ``s_axi_aresetn`` synchronizer, whose pin-to-flop bound the late bus
tree takes up (section 4). The final database holds 1,467,761 um2 of
standard cells with spares and 1,299,796 um2 of macros, 52.06 % of the core
less the keep-out, and the measured area gives a die of 2,658.93 x
2,045.33 um at 52 % against the 2,659.68 x 2,044.98 um built. Routing took
5,522 s on 8 threads, the ECO 3,141 s and the final stage 335 s.

4 Clock trees
=============

The tree stage matched the ``s_axi_aclk`` tree to the ``clk`` tree on
placement estimates, to -0.048 ns at slow and +0.142 ns at fast. On the
extraction of the final database the trees stand as follows (ns, mean
arrival at the registers).

============ ========== ============== ============== ==========
Corner       Sinks      ``clk``        ``s_axi_aclk`` Difference
============ ========== ============== ============== ==========
slow         registers  2.757          3.445          -0.688
fast         registers  1.203          1.455          -0.252
============ ========== ============== ============== ==========

The project's clock report (``report_clock_trees`` in flow/reports.tcl,
run by the final stage on its extraction) gives the insertion delay and
skew over every sink, the SRAM clock pins apart (ns).

.. code-block:: text

   clock       corner sinks      count     mean      min      max     skew
   clk         fast  macros        10    1.306    1.238    1.470    0.232
   clk         fast  registers  12402    1.203    1.103    1.335    0.233
   clk         slow  macros        10    2.992    2.833    3.282    0.449
   clk         slow  registers  12402    2.757    2.500    3.036    0.535
   s_axi_aclk  fast  registers    124    1.455    1.303    1.688    0.386
   s_axi_aclk  slow  registers    124    3.445    3.264    3.830    0.566

The estimate read the ``clk`` tree 0.42 ns slower and the bus tree 0.27 ns
faster than the extraction, so the bus tree misses the 200 ps of design
review R12 by 0.49 ns at slow. Its input budget counts from its own late
arrival, which leaves the ``s_axi_aresetn`` pin 0.31 ns short of the
one-period bound to the first synchronizer stage. Removing delay stages on
the routed database needs a reroute of the bus clock net; a trial of that is
described in section 6.

5 Sign-off run
==============

``make signoff`` ran on a clean checkout of commit 34556cb, whose build
folder held the stages of route-a1 under matching content keys, so make
redid no stage. It ran the floorplan check, the feed-point comparison, the
scan shift and four-state reset simulations on the final netlist, and then
``signoff run signoff/erbach_tbr.toml -j 8`` in both modes at the slow,
typical and fast corners, from 07:19 to 08:07 (48 minutes, the DRC without
the kit's extra rules). The project's checks all passed.

The verdict line was:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr (not signed off): 21 passed; failed: crossings,
   antenna, drc, clocks; open: rtl, slack, electrical, record; not
   applicable: lock, frozen

Crossings, antenna, drc and clocks found nothing in the layout. Each failed
only on its row of the pending list, which the run had made stale ("nothing
fails under the pending row"). Those rows are removed. A run of
``signoff --only crossings,antenna,clocks`` on the same database against
the new list passed all three (3, 1 and 16 items). The DRC was not run
again. The clean checkout
lay outside the project's work folder, so lock had no locked limits to
compare and was not applicable; lock passes in the working checkout.

=========== ========= =======================================================
Check       Verdict   Figure
=========== ========= =======================================================
slack       open      setup -0.138 ns at slow, 1 of 25,433 endpoints
                      (``s_axi_aresetn`` bound); hold +0.043 ns fast,
                      +0.076 ns typical, +0.117 ns slow
electrical  open      slow: 100 slew (worst 4.34 ns), 63 capacitance (worst
                      765 fF); fast: 8 capacitance; fanout met
rtl         open      116 registers, 3 outputs, 24 SRAM enables unpaired
record      open      runs/signoff.csv not written
clocks      pass      latency 3.445 ns, skew 0.566 ns, port skew 0.385 ns,
                      clock pin slew 68.9 ps at typical
drc         pass      0 markers in the main, front and wells decks; density
                      not checked, extra rules not run
antenna     pass      0 nets
ir          pass      0.15 % on VDD, 0.18 % (2.15 mV) on VSS
routing     pass      0 router violations, 5,245,479 um, 551,364 vias
power       pass      92.1 mW (clock 47.1 mW)
lvs         pass      SRAMs as black boxes
=========== ========= =======================================================

The other checks passed: design, size, bench, structure, coverage, equiv,
gatesim, placement, grid, parasitics, corners, mutants, macros, exceptions,
constrained, sdc and goals. Frozen, rebuilt, levels and faults had nothing
to judge.

6 Bus clock trim trial
======================

A trial on a copy of the final database removed delay stages from the
``s_axi_aclk`` root chain. Each stage's share was its own delay on the
extraction, and a stage was removed while that brought the larger of the
two differences nearer zero. Five of the thirteen stages went. To keep the
incremental global router going (remove_buffers had stopped it with
GRT-0703 on route-w4), the loads of each removed stage were moved to its
input net, the stage was disconnected and destroyed, and its empty output
net was destroyed only after detailed routing. The router finished with 0
violations.

============ ============== ============== ============== ==============
Corner       ``clk``        ``s_axi_aclk`` Difference     Difference
             (ns)           after (ns)     before (ns)    after (ns)
============ ============== ============== ============== ==============
slow         2.757          2.875          -0.688         -0.118
fast         1.203          1.213          -0.252         -0.010
============ ============== ============== ============== ==============

The ``s_axi_aresetn`` bound then met, but four paths from ``clk`` registers
to ``axil.s_axi_rdata`` missed by up to 0.486 ns at slow, since the bus
registers now capture earlier. The worst of them ends on a net with 4.34 ns
of slew, one of the electrical misses of the run. The trim therefore has to
be followed by timing repair on those paths before it can join the ECO
stage. The trial script is not in the repository.

7 B0 trial
==========

The B0 spare-cell edit ran on a copy of the final database of route-a1
(runs/b0_spare_trial.rst, section 9). Both changes route with 0 DRC and 0
antenna violations and meet setup and hold on the copy's extraction, and
exactly the 21 planned connections change. The register
``fetch_priority_q`` stands 1,010 to 1,120 um from the banks, because the
flow placed it after the first global placement. The flow of commit
845f247 places it after the final one.

The continuous-integration script passed on a clean clone of commit
e8aa716 with an empty home folder in about 21 minutes ("CI: 9 passed, 0
failed"). The later commits change documents only.

8 Not done
==========

- The bus tree and the ``s_axi_aresetn`` bound (sections 4 and 6): the trim
  is a trial only, and the paths it leaves short need repair in the same
  stage.
- The electrical misses of section 5: repair_design is out of the ECO, and
  no other repair of slew and capacitance on the routed database was tried.
- The rtl check (section 5): the merged SRAM enable registers are not
  paired, and the three outputs it names were not studied.
- No layout exists of the flow of commit 845f247, which places the B0
  register after the final placement.
- Hold is repaired at the slow and fast corners only. The typical corner
  is judged by sign-off alone.
