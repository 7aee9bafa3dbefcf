..
   ----------------------------------------------------------------------------
   b0_eco.rst  B0 stage on the final database of route-a3e
   ----------------------------------------------------------------------------

=====================
B0 stage (b0-a3e)
=====================

1 Stage
=======

B0 is made from the final A0 database by ``flow/b0_eco.tcl``, run by
``make flow-b0`` on 4 threads. The stage maps both changes of the
specification (section 9) onto spare cells placed in A0, with the mapping
and its Liberty checks of the trial (``flow/b0_edit.tcl``, shared with
``flow/b0_trial.tcl``). It rewires the spare pins and the loads that move to
them, reroutes the touched nets by incremental global route and detailed
route, and writes the database, DEF, netlist and SPEF into
``build/flow_b0`` (``12_b0.*``). The GDS is streamed from that DEF with the
A0 stream-out. No cell is added, removed, moved or resized, and fill cells
stay as they are. The stage stops when a saved instance differs from the
source in master, place, orientation or status, when a pin connection
differs from the planned list, or when a net is left unrouted.

Each step keeps a stamp that holds the SHA-1 of its inputs, as the A0
stages do. The edit's key covers its scripts, the settings of the late A0
stages, the constraints and the content of the source database, so a new
A0 database reruns it whatever its date. The SPEF as extracted serves the
typical corner, and the slow and fast files carry sign-off's capacitance
scale (1.12 and 0.88).

Run b0-a3e took a copy of the final database of route-a3e
(runs/third_route.rst, section 8) as its source:

.. code-block:: text

   make flow-b0 B0_SOURCE=build/a0/11_final.odb

The edit took 1,295 s, of which 550 s were detailed route, and the stream-out
17 s. A second make call found both stamps current.

2 Rewired pins
==============

The stage chose the five spare cells of the trial. Its log lists 22
rewired pins, which the table below gives.

============================= === =============================== ===========================
Instance                      Pin A0 net                          B0 net
============================= === =============================== ===========================
spare_362_nand                A   spare_362_low_net               arbiter.u_bank0.fetch_req_q
spare_362_nand                B   spare_362_low_net               arbiter.fetch_priority_q
spare_362_nand                Y   (open)                          b0_bank0_comb_release
spare_362_mux                 S   spare_362_low_net               b0_bank0_comb_release
spare_362_mux                 A1  spare_362_low_net               arbiter.u_bank0.comb_req_q
spare_362_mux                 X   (open)                          b0_bank0_comb_req
_090082_                      B   arbiter.u_bank0.comb_req_q      b0_bank0_comb_req
_115438_                      A   arbiter.u_bank0.comb_req_q      b0_bank0_comb_req
_149000_                      A   arbiter.u_bank0.comb_req_q      b0_bank0_comb_req
spare_368_nand                A   spare_368_low_net               arbiter.u_bank1.fetch_req_q
spare_368_nand                B   spare_368_low_net               arbiter.fetch_priority_q
spare_368_nand                Y   (open)                          b0_bank1_comb_release
spare_368_mux                 S   spare_368_low_net               b0_bank1_comb_release
spare_368_mux                 A1  spare_368_low_net               arbiter.u_bank1.comb_req_q
spare_368_mux                 X   (open)                          b0_bank1_comb_req
wire12772                     A   arbiter.u_bank1.comb_req_q      b0_bank1_comb_req
_090071_                      B   arbiter.u_bank1.comb_req_q      b0_bank1_comb_req
_101720_                      A   arbiter.u_bank1.comb_req_q      b0_bank1_comb_req
spare_9_mux                   S   spare_9_low_net                 dpcch.head_secondary_active
spare_9_mux                   A1  spare_9_low_net                 net15679
spare_9_mux                   X   (open)                          b0_dual_format_next
dpcch.dual_format$_DFF_PN0_   D   net15679                        b0_dual_format_next
============================= === =============================== ===========================

Before any edit the stage checked, through the Liberty functions of the
cells, that the tapped net reads ``record_secondary_active`` of the head
record for all 64 register values, that ``fetch_priority_q`` reads
occupancy below 4 for occupancies 0 to 8 and after reset, that the 144
grant cases of each bank follow the B0 rule, and that the 4 format cases
give ``secondary_enable & head_secondary_active``.

3 Routing and timing
====================

The router ended with 0 violations and every net routed. The saved
database holds the 750,834 instances of the source (678,078 of them fill
cells) with no difference in master, place, orientation or status, and
exactly the 22 planned pin connections changed. The longest touched nets
are those of the trial:

.. code-block:: text

   b0_bank1_comb_req                            pins  4  drt 1712.6 um
   dpcch.head_secondary_active                  pins  2  drt 1273.8 um
   arbiter.fetch_priority_q                     pins  3  drt 130.6 um

The table compares the stage's own timing, on its extraction with
sign-off's scale, with the final stage of route-a3e (ns).

======================== ========= =========
Figure                   A0        B0
======================== ========= =========
Setup WNS, slow          +0.048    -0.773
Setup TNS, slow          0.000     -2.340
Setup WNS, fast          +2.312    +2.312
Hold WNS, slow           +0.126    +0.126
Hold WNS, fast           +0.041    +0.041
======================== ========= =========

Each of the 4 failing endpoints (``fetch_req_q`` of both banks,
``comb_req_q`` and ``comb_carrier_q`` of bank 1) is reached through
``spare_368_mux``, the spare MUX2 of bank 1, which
drives the long-wire buffer ``wire12772`` 1,653 um away. Its output carries
270 fF with 1.70 ns of slew and takes 1.32 ns, and the worst path continues
through the bank logic to ``arbiter.u_bank0.fetch_req_q``:

.. code-block:: text

     2    6.6891    0.0729    0.3303    3.5617 ^ arbiter.fetch_priority_q$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
     2   28.4517    0.1530    0.1727    3.7344 v _171782_/Y (sg13g2_inv_1)
     1    6.4203    0.0858    0.1248    3.8591 ^ spare_368_nand/Y (sg13g2_nand2_1)
     3  270.3375    1.7007    1.3183    5.1775 ^ spare_368_mux/X (sg13g2_mux2_1)
     2    8.3347    0.2901    0.4509    5.6283 v _090071_/Y (sg13g2_nand2_1)

The trial gave -0.198 ns on the same net, reading the extraction unscaled
at the slow corner, where the stage and sign-off scale it by 1.12. The net
also breaks the antenna rule on Metal3 at ``wire12772/A``. The cause lies
in the A0 placement, which puts ``wire12772`` far from bank 1, so the fix
belongs to A0. The stage neither adds a buffer nor resizes the spare,
since either would break the metal-only rule.

4 Base-layer comparison
=======================

``flow/compare_base_layers.py`` (``make compare-base-layers``) reads both
GDS files, flattens the top cell and compares every layer and datatype that
the kit's KLayout layer properties list ahead of Metal1 (51 entries from
Substrate to Cont, fill datatypes included). Every other layer found in
either file that is not part of the stack from Metal1 to TopMetal2 is
compared as well. Each layer is XORed in 250 um tiles on 4 threads, and
the flat shape counts come from the cell placements. A difference in area
or in count fails the script with exit code 1. A missing file, a layer
unknown to the kit, several or empty top cells and unequal database units
stop it with exit code 2.

The A0 file is the GDS of route-a3e and the B0 file that of the stage
(132,055,626 and 132,062,612 bytes). The run took 3 min 11 s:

.. code-block:: text

   base   1/0     Activ.drawing              11091562     11091562       0.0000        0
   base   5/0     GatPoly.drawing             8003635      8003635       0.0000        0
   base   31/0    NWell.drawing               2011434      2011434       0.0000        0
   base   14/0    pSD.drawing                 2897611      2897611       0.0000        0
   base   6/0     Cont.drawing               20937803     20937803       0.0000        0
   other  16/0    DigiBnd.drawing              688652       688652       0.0000        0
   other  25/0    SRAM.drawing                 637056       637056       0.0000        0
   other  63/0    TEXT.drawing                6772048      6772048       0.0000        0
   other  99/31   Recog.diode                     792          792       0.0000        0
   other  189/4   prBoundary.boundary          752115       752115       0.0000        0

   IDENTICAL: 56 layers (51 base, 5 other)

Two bad B0 files were made from the stage's GDS by a scratch script. In the
first, one ``sg13g2_nand2_1`` moved by one site (0.48 um) from
(1329.12, 1825.74). In the second, one placement of ``sg13g2_fill_2`` at
(1329.60, 132.30) lost its upper Activ strip. Both fail:

.. code-block:: text

   moved cell
   base   1/0     Activ.drawing              11091562     11091562       1.7856        4
   base   5/0     GatPoly.drawing             8003635      8003635       1.2980        4
   base   14/0    pSD.drawing                 2897611      2897611       0.6256        1
   base   6/0     Cont.drawing               20937803     20937803       0.5184       30
   DIFFERENT: 4 of 56 layers: 1/0 Activ.drawing, 5/0 GatPoly.drawing, 14/0 pSD.drawing, 6/0 Cont.drawing

   fill shape removed
   base   1/0     Activ.drawing              11091562     11091561       0.0000        0
   DIFFERENT: 1 of 56 layers: 1/0 Activ.drawing

The removed strip lies under the strip of the row above, so its XOR area
is 0 and only the shape count shows it. A shape that is covered by another
on its own layer can therefore be missed by the area alone, which is why
the count is compared too. Small test files showed the error exits on a
missing file, an empty top cell and a shape on layer 250/7.

5 Sign-off checks
=================

The sign-off command ran on the B0 configuration with the A0 database of
route-a3e as the frozen start, on 4 jobs:

.. code-block:: text

   signoff run signoff/erbach_tbr_b0.toml --only frozen,drc,lvs,slack,parasitics,corners,electrical,clocks,sdc,constrained,exceptions,routing,antenna,placement \
        -j 4 --out build/signoff/b0 -D a0=build/a0 -D b0=build/flow_b0

The B0 design file was not yet in the repository, so the run used a copy of
``design.json`` under its name. None of the checks that ran reads the RTL.

The run took about 38 minutes, most of it in drc (2,250 s) and lvs (1,526 s),
and ended:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr_b0 (not signed off): 12 passed; failed: antenna, slack; not run: lock, design,
   bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, power, ir,
   rebuilt, levels, goals, faults, record

The results of each check are listed below.

=========== ====== =======================================================
Check       Result Figure
=========== ====== =======================================================
frozen      PASS   ports, pins, pin order, outline, clock tree, placement
                   and base layers unchanged; 0 cells added, removed,
                   resized or moved, 19 nets rerouted
placement   PASS   check_placement clean
routing     PASS   0 router violations, 0 opens of 70,320 signal nets,
                   0 shorts
antenna     FAIL   1 net: ``b0_bank1_comb_req`` on Metal3 at
                   ``wire12772/A``, ratio 278.99 against 200
drc         PASS   590 rules of the kit's main deck, 0 markers; GDS and
                   database agree (extra rules and density left out, as
                   for A0)
lvs         PASS   750,834 instances, 73,396 nets and 999 ports, no open
                   or short
slack       FAIL   setup -0.773 ns at slow in ``func`` at 4 of 25,433
                   endpoints, -2.34 ns in all; every other item passed,
                   hold worst +0.036 ns (fast)
electrical  PASS   ``spare_368_mux/X`` at 1.70 ns stays under Liberty's
                   2.51 ns slew limit
corners     PASS
parasitics  PASS
clocks      PASS
sdc         PASS
constrained PASS
exceptions  PASS
=========== ====== =======================================================

Sign-off's setup figure equals the stage's own (-0.773 ns), so the stage's
extraction and scale can stand in for sign-off when the edit is tried on
a new A0 placement. The goals were not run, because the locked throughput
goals need the testbench. The frozen check's figures show that the four
cell goals of the B0 configuration would hold.

6 Not run
=========

The B0 RTL and its synthesis (``make flow-b0-synth``) were not available,
so ``equiv``, ``rtl``, ``structure``, ``crossings``, ``gatesim``, ``power``,
``ir`` and the goals were not run on B0. The synthesis target was run once
with the A0 RTL in place of the patched one, and its key and netlist size
matched those of the A0 synthesis.

The trial script was run again on the same source after its code moved
into ``flow/b0_edit.tcl``. It chose the same cells, passed the same Liberty
checks and gave -0.198 ns through ``fetch_priority_q``, as in
runs/b0_spare_trial.rst (section 11). Its routed lengths of the touched
nets and its SPEF, apart from the date line, equal those of the stage, so
the edit and its route repeat at 4 threads. The stage itself was not run
a second time.

7 Netlist for equivalence
=========================

7.1 Cause
---------

The B0 sign-off of route-a4 (runs/fourth_route.rst, section 8.3) left 6
of 12,102 next states undecided in ``equiv``:

.. code-block:: text

   undecided registers deseg0.crc_state[0]
   undecided registers deseg0.crc_state[23]
   undecided registers deseg1.crc_state[0]
   undecided registers deseg1.crc_state[23]
   undecided registers deseg1.crc_state[5]
   undecided registers deseg1.s3_pass

B0 does not change these CRC-24 cones. The final B0 netlist carries A0's
gates for them, while ``files.synth`` was a separate flat synthesis of the
B0 RTL. ABC gave the XOR trees of that synthesis another structure, and
the prover left those pairs undecided.

7.2 Fix
-------

``make flow-b0-synth`` now synthesizes the B0 RTL with the A0 recipe into
``build/flow_b0/resynth/1_synth.v`` and then runs
``flow/b0_synth_merge.py``, which writes ``build/flow_b0/1_synth.v``, the
``files.synth`` of the B0 configuration. The script starts from A0's
synthesized netlist and replaces the data cones (D, or the enable pins of
a clock gate) of the registers that B0 changes with their cones from the
B0 synthesis. Cone leaves (register and macro outputs, and inputs) are
mapped to A0 by instance and pin name, tie cells by their value, and A0
gates that are left without loads are removed. Both steps are keyed on content like the
other stages.

The list of changed registers is kept in the script. The script stops
when a listed register or a cone leaf is missing from either netlist, and
when the list differs from the registers whose B0 cone reads
``arbiter.fetch_priority_q`` or ``dpcch.record_secondary_active`` and whose
A0 cone does not. A0 keeps both registers for the B0 edit without using
their outputs. The script also stops when an output or a macro pin reads
them, since those are not merged. Two comparisons on 4,096 random vectors
follow. No unlisted register may differ between A0 and B0, and every
register of the merged netlist must match B0.

The changed registers are listed below (80 bits).

=================================== ===================================================== ====
Block                               Registers                                             Bits
=================================== ===================================================== ====
``arbiter.u_bank0``, ``u_bank1``    ``comb_req_q``, ``comb_carrier_q``, ``fetch_req_q``,  2x30
                                    ``rr_state_q``, ``carrier_turn_q``, ``sb_rd_en_q``,
                                    ``sb_rd_addr_q`` (16), ``stage_fetch_q[0]``,
                                    ``stage_rmw_q[0]``, and ``count_q`` (2) and
                                    ``read_pointer_q`` of ``u_queue0`` and ``u_queue1``
``arbiter.u_fetch``                 ``active_q``, ``offset_q`` (13), ``in_flight_q`` (4),  19
                                    ``tag_valid_q[0]``
``dpcch``                           ``dual_format``                                       1
=================================== ===================================================== ====

On route-a4's synthesized netlists the script copied 4,614 gates from the
B0 synthesis and removed 4,078 of A0's in 16 s:

.. code-block:: text

   b0_synth_merge: 80 registers take their B0 cones (75 differ from A0 on 4096 random vectors), 4614 gates copied, 4078 A0 gates swept

The five registers that did not differ on the random vectors are
``arbiter.u_fetch.active_q`` and ``offset_q[9]`` to ``offset_q[12]``. Each
reads ``fetch_priority_q`` in B0, but only through a 13-bit comparison or
a long carry, which random leaves seldom reach. They stay in the list.

7.3 Runs
--------

The checks ran in a build folder holding route-a4's A0 synthesis, A0 final
database and B0 stage outputs, with the B0 RTL synthesis moved into
``resynth`` (its key held, so it was not run again). The pending row of
B0's ``equiv`` was removed, because sign-off fails a check whose pending
row has no miss left to cover.
The commands and their results were:

.. code-block:: text

   signoff run signoff/erbach_tbr_b0.toml --only equiv --out build/signoff/b0-equiv -j 4
   PASS  equiv        6 of 6 items passed, 34 s

   signoff run signoff/erbach_tbr_b0.toml --only rtl,gatesim --out build/signoff/b0-rtl -j 4
   PASS  gatesim      24 of 24 items passed, 122 s
   PASS  rtl          7 of 7 items passed, 229 s

The table compares ``equiv`` before and after the fix.

======================= ===================== ========================
Item                    Separate synthesis    Merged netlist
======================= ===================== ========================
Registers' next states  12,096 proved,        12,102 proved
                        6 undecided
Outputs                 521 proved            521 proved
Macro inputs            2,580 proved          2,580 proved
Time                    260 s                 34 s
======================= ===================== ========================

A bad merge was made in a scratch copy by leaving ``dpcch.dual_format``
out of the list and turning off the script's checks, so that the register
kept A0's cone (D from ``axil.secondary_enable``). With that netlist as
``files.synth``, ``equiv`` failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 64 s
           fail registers: 1 of 12102 registers' next states differ from the synthesised netlist: dpcch.dual_format

With the checks on, the script stopped on the same list:

.. code-block:: text

   b0_synth_merge: the list differs from the registers that read arbiter.fetch_priority_q, dpcch.record_secondary_active in B0 alone: not listed ['dpcch.dual_format'], listed but not reading []

It also stopped on a listed name that exists in neither netlist, on the
random comparison when the list check was turned off, and on the final
comparison when both were. The first merge wrote the bits of vector nets
as escaped scalar names, and ``equiv`` found 73 registers different from
it. The script now rejects any net that it reads back undeclared.

7.4 Not checked
---------------

The runs used the netlists and databases of route-a4, not a ``make
signoff`` from a clean checkout. Only ``equiv``, ``rtl`` and ``gatesim``
ran on the merged netlist. ``flow/b0_eco.mk`` is part of the stream-out's
key, so the next ``make flow-b0`` writes B0's GDS again. The completeness
check rests on the two registers that only B0 reads, and the random
comparison backs it up only where 4,096 vectors reach a difference.
