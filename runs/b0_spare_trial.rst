..
   ----------------------------------------------------------------------------
   b0_spare_trial.rst  Trial of the B0 spare-cell edit
   ----------------------------------------------------------------------------

=====================
B0 spare-cell trial
=====================

1 Run
=====

Run b0-trial-cts applies both B0 changes of the specification (section 9) to
a copy of the clock-tree database of run trial-p5-cts
(``build/flow_p5/8_cts.odb``, P = 5, commit 66dc414). That database is
placed and holds the spare groups and both clock trees, but it is not
routed, so this run shows the choice of cells, the distances and
global-route lengths. Section 8 gives the run on the first routed A0
database.

The stage is ``flow/b0_trial.tcl``, run by the make target
``flow-b0-trial`` on 4 threads:

.. code-block:: text

   make -f flow/flow.mk -f flow/b0.mk flow-b0-trial FLOW_BUILD=build/b0dev \
        B0_SOURCE=build/flow_p5/8_cts.odb

The script reads the source, rewires spare cells in memory, routes the copy
and writes ``b0/12_b0.odb`` and ``b0/b0_trial.txt`` under ``FLOW_BUILD``.
The source holds neither detailed nor global routes, so the whole copy was
globally routed with the settings of ``grt.tcl`` and ended with congestion
(GRT-0115), as the source's own global-route trial did. The run took about
10 minutes, most of it in global route.

Run b0-trial-grt applies the same script to a globally routed database
(``9_grt.odb``) of the floorplan under test with 140 um channels and a
200 um column gap. It exercised the incremental global route of the touched
nets. Sections 2 to 5 give the figures of b0-trial-cts, and the table below
compares the two runs (setup on global-route parasitics).

=============================== ================ ================
Figure                          b0-trial-cts     b0-trial-grt
=============================== ================ ================
Source stage                    8_cts            9_grt
Routing of the copy             global, whole    incremental
Instances, source and copy      69,706           72,010
Instances differing             0                0
Pin connections changed         28               28
Occupancy nets, global route    1,051, 1,094 um  886, 886 um
Setup at bank 0 grant load      -1.205 ns        -0.472 ns
Setup at bank 1 grant load      -1.357 ns        -0.415 ns
Setup at ``dual_format`` D      +4.879 ns        +4.571 ns
=============================== ================ ================

2 Edit
======

The taps are found by register name and by following nets. The kept net
``head_secondary_active`` has lost its name (section 6), so the script takes
the only unloaded net behind the four ``record_secondary_active`` registers
and checks, for all 64 register values, that it equals
``record_secondary_active[record_read_pointer]``.

Change 1 drops the bank's combining request while the fetch has priority,
so that the unchanged grant logic gives the read slot to the fetch:

.. code-block:: text

   priority = NOR2(occupancy[3], occupancy[2])          occupancy < 4 for 0 to 8
   release  = NAND2(fetch_req_q, priority)
   comb_req = MUX2(S release, A1 comb_req_q, A0 tie-low)
   grant_fetch = fetch_req_q & (!comb_req_q | rr_state_q | occupancy < 4)

The MUX output replaces ``comb_req_q`` at its three logic loads in each bank.
The scan input fed by ``comb_req_q`` stays on the register. Change 2 puts a
MUX in front of the ``dual_format`` D pin, with ``head_secondary_active`` on
S, the old D net (``secondary_enable``) on A1 and the group's tie-low on A0,
so that D is ``secondary_enable & head_secondary_active``. The script
evaluates both mappings with the Liberty functions of the chosen masters:
144 grant cases (occupancy 0 to 8, fetch, combining and round-robin state)
and 4 format cases match the rules.

Each spare is the free one of its kind with the least summed distance to
the points it connects. The NOR is taken beside its NAND, so the long run
from the fetch buffer is driven by the occupancy registers. With the NOR
beside the fetch buffer instead, tried on placement estimates, its output
slew was 1.9 ns and setup 0.6 to 0.8 ns worse.

The cells used are listed below (centre coordinates in um).

============ ================ ============== ======================
Change       Cell             Master         Centre
============ ================ ============== ======================
1, bank 0    spare_304_nor    sg13g2_nor2_1  1341.60, 1816.29
1, bank 0    spare_304_nand   sg13g2_nand2_1 1339.68, 1816.29
1, bank 0    spare_304_mux    sg13g2_mux2_1  1344.96, 1816.29
1, bank 1    spare_310_nor    sg13g2_nor2_1  1447.68, 1816.29
1, bank 1    spare_310_nand   sg13g2_nand2_1 1445.76, 1816.29
1, bank 1    spare_316_mux    sg13g2_mux2_1  1541.28, 1812.51
2            spare_28_mux     sg13g2_mux2_1  1598.40, 51.03
============ ================ ============== ======================

Seven cells from four groups are used, and 369 MUX2, 370 NAND2 and 370 NOR2
spares stay free.

3 Distances and wire lengths
============================

Distances are Manhattan between cell centres. Lengths are the global
route of the copy, with the half-perimeter from cell centres beside them.

============================== ===================================== =========
Spare cell                     Reads or drives                       Distance
============================== ===================================== =========
spare_304_nor                  fetch_occupancy_q[3], [2]             938, 951
spare_304_nand                 u_bank0.fetch_req_q                   62
spare_304_mux                  u_bank0.comb_req_q                    50
spare_304_mux                  three grant loads                     63 to 70
spare_310_nor                  fetch_occupancy_q[3], [2]             832, 845
spare_310_nand                 u_bank1.fetch_req_q                   42
spare_316_mux                  u_bank1.comb_req_q, NAND output       62, 99
spare_316_mux                  three grant loads                     55 to 64
spare_28_mux                   head_secondary_active mux             273
spare_28_mux                   axil.secondary_enable register        1,242
spare_28_mux                   dual_format D                         13
============================== ===================================== =========

The nets that gained or lost pins have these lengths (um).

================================= ======= ============
Net                               HPWL    Global route
================================= ======= ============
arbiter.occupancy[3]              949     1,051
arbiter.occupancy[2]              1,004   1,094
b0_bank0_fetch_priority           2       14
b0_bank0_comb_release             5       0
b0_bank0_comb_req                 72      86
b0_bank1_fetch_priority           2       14
b0_bank1_comb_release             99      115
b0_bank1_comb_req                 77      122
arbiter.u_bank0.fetch_req_q       113     173
arbiter.u_bank1.fetch_req_q       158     259
head_secondary_active (_023877_)  273     281
b0_dual_format_next               13      29
================================= ======= ============

The old D net of ``dual_format`` (1,159 um from its buffer) keeps its
length, because the MUX stands where the D pin took it.

4 Timing
========

The worst slack through each moved pin is listed below (ns, worst of the
slow and fast corners). A0 and B0 use placement estimates on the same
placement. The routed columns use the global route of the copy.

====================================== ======== ======== ========== ==============
Pin                                    A0 setup B0 setup B0 routed  B0 hold routed
====================================== ======== ======== ========== ==============
fetch_occupancy_q[3] Q                 5.200    -0.684   -1.328      0.562
u_bank0 grant load ``_097732_/B``      0.989    -0.628   -1.205      0.402
u_bank0.comb_req_q Q                   0.989    0.639    0.119       0.195
u_bank1 grant load ``_097721_/B``      1.103    -0.715   -1.357      0.416
u_bank1.comb_req_q Q                   1.103    0.729    0.142       0.201
dpcch.dual_format D                    5.991    5.793    4.879       0.477
====================================== ======== ======== ========== ==============

Change 2 has more than 4.8 ns to spare. Change 1 misses setup by 1.2 ns
(bank 0) and 1.36 ns (bank 1) on global-route parasitics. The path starts at
the fetch buffer's occupancy registers, crosses 830 to 950 um to the banks,
and passes NOR2, NAND2 and MUX2 before the grant logic. The MUX alone takes
about 0.35 ns from the ``comb_req_q`` paths, which had about 1 ns in A0.
Hold is positive on every pin.

5 Comparison with the source
============================

Both files were read again after the copy was written.

===================================================== ======== ========
Figure                                                Source   Copy
===================================================== ======== ========
Instances                                             69,706   69,706
Master, location, orientation or status differing     0        0
Pin connections changed                               0        28
===================================================== ======== ========

The 28 changed connections are exactly the planned ones: 21 spare pins, the
6 grant loads and the ``dual_format`` D pin. Cell layers cannot differ,
since no instance changed.

6 Findings
==========

1. Change 1 as the specification maps it does not close timing on either
   placement, because ``fetch_occupancy_q`` sits at the fetch buffer, 690 to
   950 um from both banks. A0 must bring the decision next to the banks
   before freeze. One register per bank holding ``fetch_occupancy_q < 4``
   (computed from the next occupancy and kept through synthesis) would leave
   only the NAND2 and MUX2 on the path, which cost about 0.35 ns here.
   Registering the decision in a spare flip-flop in B0 instead would apply
   the occupancy of the cycle before, which is not the rule that the
   specification states.
2. The kept net ``head_secondary_active`` loses its name at the floorplan
   stage, where ``remove_buffers`` strips the buffer that synthesis kept for
   it. Its mux survives with an unloaded output (RSZ-0104 in later repair),
   and a later optimization could remove it. A0 should set dont_touch on
   that buffer or on the mux before ``remove_buffers``.
3. The spare MUX of change 2 taps the ``secondary_enable`` net where the D
   pin did, so the long net from ``axil`` is not lengthened.

7 Checks and what was not run
=============================

The script stops with an error when a register pattern does not match
exactly one register. This was tried on a copy of the source with
``arbiter.u_bank1.comb_req_q`` renamed, and no report or database was
written:

.. code-block:: text

   Error: b0_trial.tcl, 180 pattern ^arbiter\.u_bank1\.comb_req_q\$_ matches 0 registers, expected exactly one:
   make: *** [flow/b0.mk:15: flow-b0-trial] Error 1

It also refuses a source equal to its own output, which was tried once, and
make stops when the source database does not exist.

8 Run on the routed database
============================

Run b0-trial-route applied the script to the routed database of run
route-w4 (``10_route.odb``, before the final stage renamed the tie nets;
runs/first_route.rst). It chose seven cells from three groups, rerouted the
touched nets by detailed routing with 0 DRC violations, and left every net
routed. Instances, masters, locations and orientations of the copy equal
the source's (658,803 instances with fill), and exactly the 28 planned pin
connections changed.

The table gives the cells and the routed lengths of the long nets.

=============== ================ ===================== ==================
Change          Cells            Reads, distance       Long net, routed
=============== ================ ===================== ==================
1, bank 0       spare_344 NOR,   occupancy, 823 and    occupancy[3] 910 um,
                NAND, MUX        840 um                occupancy[2] 907 um
1, bank 1       spare_349 NOR,   occupancy, 720 and    as bank 0
                NAND, MUX        737 um
2               spare_14 MUX     head_secondary_active secondary_enable
                                 906 um                1,360 um
=============== ================ ===================== ==================

The script's timing column for the routed copy equals its placement column
exactly. Its extraction, like the flow's before the fix of
runs/first_route.rst section 7, reached neither timing corner, so that
column holds no wire parasitics and is not a routed figure. On placement
estimates the bank grant inputs keep +0.225 ns (bank 0) and +0.282 ns
(bank 1) of setup, and the format select +4.8 ns.

Not run: timing on sign-off's parasitics, the frozen check and a base-layer
comparison of the GDS files.

9 Run on route-a1
=================

Run b0-trial-a1 applied the script of commit d9f0ab8 to the final database
of run route-a1 (``11_final.odb``, RTL of commit 218fb46), which holds the
register ``fetch_priority_q``. Change 1 of each bank is now a NAND2 of
``fetch_req_q`` and ``fetch_priority_q`` feeding the MUX2 that replaces
``comb_req_q`` at its logic loads. Synthesis stores the inverse of this
reset-to-1 register, so the NAND reads the net behind its inverter. The
script checks through the Liberty functions that the stored value gives
occupancy below 4 for occupancies 0 to 8 and after reset, and then the 144
grant cases and the 4 format cases.

.. code-block:: text

   make flow-b0-trial FLOW_BUILD=/var/cache/erbach-tbr/exp/b0a1 B0_SOURCE=build/flow/11_final.odb

Five cells from three groups were used. The touched nets were rerouted
with 0 DRC violations and 0 antenna violations, every net stayed routed,
no instance of the 755,882 changed master, place, orientation or status,
and exactly the 21 planned pin connections changed.

=============== ==================== ============================== ===========
Change          Cells                Long net, routed               Setup,
                                                                    routed (ns)
=============== ==================== ============================== ===========
1, bank 0       spare_362 NAND, MUX  ``fetch_priority_q`` 1,142 um  +0.415
1, bank 1       spare_368 NAND, MUX  as bank 0                      +0.426
2               spare_9 MUX          ``head_secondary_active``      +5.065
                                     1,288 um
=============== ==================== ============================== ===========

The routed column now comes from the copy's own extraction, with the
sign-off capacitance scale. Hold is met at every touched pin (worst
+0.191 ns), and the inverter that drives ``fetch_priority_q`` reaches
0.842 ns of slew on the 1,142 um net.

The register was meant to stand between the banks, but it was placed after
the first of the two global placements, and the second moved the bank logic
880 um north. The flow of commit 845f247 places it, with its inverter,
after the final placement, at (1544.16, 1874.88) on the netlist of route-a1.
No layout of that flow exists yet, so the long net above is what the
present A0 database gives.

Not run: timing on sign-off's own parasitics of the copy, the frozen check
and a base-layer comparison of the GDS files.

10 Run on route-a2e
===================

Run b0-trial-a2e applied the same script (unchanged since commit d9f0ab8)
to the final database of route-a2e (RTL of commit 218fb46, flow of commit
916d419), in which the flow has placed ``fetch_priority_q`` and its
inverter after the final global placement:

.. code-block:: text

   make flow-b0-trial FLOW_BUILD=/var/cache/erbach-tbr/exp/b0-a2e \
        B0_SOURCE=/var/cache/erbach-tbr/build-clean3/flow/11_final.odb

The same five spare cells were used (spare_362 NAND and MUX, spare_368
NAND and MUX, spare_9 MUX). No instance of the 751,247 changed master,
place, orientation or status, exactly the 22 planned pin connections
changed, every net stayed routed, and the router left 0 DRC violations;
the Liberty checks of the grant rule (144 cases), the priority register
and the format (4 cases) passed. ``fetch_priority_q`` now routes
130.1 um, against 1,142 um on route-a1.

=============== ==================== ============================ ==========
Change          Cells                Longest net, routed          Setup,
                                                                  routed (ns)
=============== ==================== ============================ ==========
1, bank 0       spare_362 NAND, MUX  ``arbiter.fetch_priority_q`` +1.039
                                     130.1 um
1, bank 1       spare_368 NAND, MUX  ``b0_bank1_comb_req``        -0.187
                                     1,712.1 um
2               spare_9 MUX          ``head_secondary_active``    +5.607
                                     1,273.8 um
=============== ==================== ============================ ==========

Two findings are new. In route-a2e one load of bank 1's ``comb_req_q`` is
the long-wire buffer ``wire12772``, 1,653 um away, so the spare MUX2 that
takes over the net drives 1,712 um: 1.525 ns of slew at its output and
-0.187 ns of setup through ``fetch_priority_q`` and ``fetch_req_q`` of
bank 1 (the A0 database has +0.836 ns at that buffer's input). The same
net broke an antenna rule after the edit (``antennas.txt``: one net). Hold
is met at every touched pin (worst +0.188 ns). The B0 edit on this
database therefore misses R6 on one net; a stronger spare, a second spare
buffer near the MUX, or a placement that keeps ``wire12772`` near the bank
would each answer it, and none was tried.

Not run, as before: timing on sign-off's own parasitics of the copy, the
frozen check and a base-layer comparison of the GDS files.

11 Run on route-a3e
===================

Run b0-trial-a3e applied the same script to the final database of
route-a3e, whose ECO ran in four passes:

.. code-block:: text

   make flow-b0-trial FLOW_BUILD=/var/cache/erbach-tbr/exp/b0-a3e \
        B0_SOURCE=/var/cache/erbach-tbr/exp/loop-build/flow/11_final.odb

It used the same five spare cells, changed exactly the 22 planned pin
connections and no instance of the 750,834, and the router left 0 DRC
violations with every net routed; the Liberty checks of section 10
passed again. The figures repeat those of route-a2e within a few ps:

=============== ==================== ============================ ==========
Change          Cells                Longest net, routed          Setup,
                                                                  routed (ns)
=============== ==================== ============================ ==========
1, bank 0       spare_362 NAND, MUX  ``arbiter.fetch_priority_q`` +1.030
                                     130.6 um
1, bank 1       spare_368 NAND, MUX  ``b0_bank1_comb_req``        -0.198
                                     1,712.6 um
2               spare_9 MUX          ``head_secondary_active``    +5.564
                                     1,273.8 um
=============== ==================== ============================ ==========

The spare MUX of bank 1 still drives the long-wire buffer ``wire12772``
1,653 um away, with 1.529 ns of slew at its output, and one net breaks an
antenna rule after the edit. Hold is met at every touched pin (worst
+0.188 ns). The finding of section 10 stands, and none of the answers
named there was tried.
