==============================
Erbach-TBR integration notes
==============================

Erbach-TBR is delivered to the chip as one hard block, ``erbach_tbr``, of
2,659.20 x 2,044.98 um on IHP SG13G2. Its core runs at 115 MHz on ``clk``
and its AXI4-Lite slave on ``s_axi_aclk``. One supply pair enters on its
TopMetal1 stripes, and a 160 x 160 um corner is left to the chip's process
and temperature monitor. The figures below come from run rel13f, the
release run of release 1.3 (commit 5e16090), from its sign-off and from
``make views`` on its final database, unless a figure names another run. Ports, registers and their behaviour are specified in the
Erbach-TBR interface document.

1 Hand-off views
================

``make views`` writes the views of one revision into ``build/views/LEVEL/``
from that revision's final database. ``VIEWS_LEVEL=a0`` is the default, and
``VIEWS_LEVEL=b0`` reads the B0 database. The target checks every view after
writing it, and it fails on a missing or empty view, a Liberty file that does
not read, a port missing from the LEF or from a model, a LEF obstruction on
Metal1 to Metal4 over the keep-out, a driving cell on a clock pin in the
model constraints, or clock-to-output delays that do not fall from the slow
to the fast model.

The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - File
     - Content
   * - Layout
     - ``gds/erbach_tbr.gds``
     - Final GDS, the SRAM layouts included
   * - Abstract
     - ``lef/erbach_tbr.lef``
     - Outline, signal pins, TopMetal1 supply pins and obstructions by
       layer, written by OpenROAD's ``write_abstract_lef``
   * - Timing models
     - ``lib/erbach_tbr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - One Liberty model for each corner, written by OpenROAD's
       ``write_timing_model`` in a session that loads only that corner's
       Liberty and parasitics
   * - Netlist
     - ``netlist/erbach_tbr.v``, ``erbach_tbr_power.v``
     - Final Verilog netlist without and with ``VDD`` and ``VSS``
   * - Parasitics
     - ``spef/erbach_tbr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Final extraction. The slow and fast files carry sign-off's
       capacitance scale of 1.12 and 0.88
   * - Constraints
     - ``sdc/erbach_tbr_func.sdc``, ``erbach_tbr_shift.sdc``
     - Both modes, read on the final database and written out. Port
       budgets count from a named register near the mean clock arrival.
       Each file begins with ``set sta_preset_clear_arcs_enabled 1``, which
       a reader must keep so that clear paths are timed
   * - Model constraints
     - ``sdc/erbach_tbr_model.sdc``
     - The functional constraints from which the models were written

The corners are those of sign-off, as listed below.

========= ========================= =========================
Corner    Standard cells            SRAMs
========= ========================= =========================
slow      1.08 V, 125 C             1.08 V, 125 C
typical   1.20 V, 25 C              1.20 V, 25 C
fast      1.32 V, -40 C             1.32 V, -55 C
========= ========================= =========================

The models are written from the functional constraints with three changes,
so that the chip applies its own conditions exactly once. The clock pins
have no driving cell, because a driving cell on a clock pin is counted into
every arc of the model. No port has a load, so the pin capacitances are the
block's own. Derates and clock uncertainty are removed. Each model holds the
clock tree path of both clock pins, setup and hold arcs of the inputs and
clock-to-output tables of the outputs. Scan shift has no model.

Writing the views of A0 in rel13f took 5 min 51 s on 2 threads, as the
sum of its steps, most of it in the three model sessions (71 to 78 s
each) and the two SDC sessions (53 and 35 s).

2 Pins
======

2.1 Pins by side
----------------

The 997 signal pins are listed below by side, as read from the abstract of
rel13f. Each group keeps its side and layer, but positions inside the
groups differ from release 1.2's, so the chip must take the abstract of
the release whose A0 it builds. Positions along the north and south sides count from the west
edge, and along the east and west sides from the south edge. The range gives
the centres of the first and last pin of each group. Pins are 0.20 x 0.72 um,
on Metal2 on the north and south sides and on Metal3 on the east and west
sides.

====== =================== ====== ===== =================
Side   Group               Layer  Pins  Range (um)
====== =================== ====== ===== =================
North  ``sb0_``            Metal2 226   1,086.72-1,302.72
North  ``sb1_``            Metal2 226   1,637.76-2,624.64
West   ``scan_in``,        Metal3 16    129.36-231.00
       ``scan_out``
West   ``test_mode``       Metal3 1     224.28
West   ``scan_en``         Metal3 1     231.84
West   ``scch0_``          Metal3 16    1,474.20-2,034.48
West   ``scch1_``          Metal3 15    1,618.68-2,032.80
West   ``dmp0_``           Metal3 37    1,706.88-1,842.96
West   ``dmp1_``           Metal3 37    1,745.52-1,876.56
East   ``dec1_``           Metal3 35    450.24-546.84
East   ``dec0_``           Metal3 35    1,081.92-1,110.48
East   ``fetch_``          Metal3 106   1,444.80-1,533.00
South  ``s_axi_``          Metal2 112   10.56-696.96
South  ``s_axi_aresetn``   Metal2 1     91.20
South  ``s_axi_aclk``      Metal2 1     99.84
South  ``rst_n``           Metal2 1     746.88
South  ``clk``             Metal2 1     747.84
South  ``mac_``            Metal2 88    846.72-1,742.40
South  ``fb_``             Metal2 27    1,842.24-1,867.20
South  ``ce_``             Metal2 15    2,215.68-2,229.12
====== =================== ====== ===== =================

No pin lies on the 160 um of the south and east sides that the keep-out
occupies.

2.2 Drive and load
------------------

The port budgets of section 3.3 of the specification assume an
``sg13g2_buf_2`` driving every input and a load of 20 fF on every output.

The capacitances of the clock and reset pins, as the models of rel13f give
them, are listed below. Each clock pin drives one buffer beside it, so
the two clock pins load their drivers alike.

================= ========= ========= =========
Pin               Slow (fF) Typ (fF)  Fast (fF)
================= ========= ========= =========
``clk``           18.3      19.2      20.3
``s_axi_aclk``    18.3      19.2      20.3
``rst_n``         3.9       3.9       3.9
``s_axi_aresetn`` 4.7       4.6       4.6
================= ========= ========= =========

3 Clocks
========

3.1 Clock pins
--------------

``s_axi_aclk`` must be the core clock's source divided by two, rising with
every second ``clk`` edge at the block's pins. Both clocks are timed
together with a common zero edge, and no path between them is false.

The skew between the ``clk`` and ``s_axi_aclk`` pins must stay within
150 ps at every corner, in both directions. The block's constraints add
these 150 ps to the uncertainty of every path between the two clocks, which
gives 0.41 ns for setup and 0.20 ns for hold. Inside the block the
``s_axi_aclk`` tree is built to the insertion delay of the ``clk`` tree, and
the mean arrivals of the two trees differ by at most 200 ps at every corner
(finding R12 of the Erbach-TBR design review). Sign-off of rel13f read
the mean bus register 0.084 ns before the mean core register at slow
(2.527 against 2.611 ns), 0.074 ns before it at typical and 0.058 ns
before it at fast, with an ``sg13g2_buf_2`` and 20 fF at each clock pin.
Each clock pin drives one ``sg13g2_buf_16`` beside it, which
drives the wire to its tree's root.

3.2 Insertion delay
-------------------

The insertion delays below were measured by ``make views`` on run rel13f
(release 1.3, commit 5e16090), from the rising edge at the pin to
the clock pins of the flip-flops and the SRAMs, without derate. This is the
measure of insertion delay throughout these notes. Each figure is the mean
over the sinks, with the earliest and latest sink in parentheses. The first
column has a sharp edge at the pin, as the models assume. The second has an
``sg13g2_buf_2`` at the pin and no other load, close to the condition of
sign-off.

============== ======== ======== ===================== ==================
Clock          Sinks    Corner   Sharp edge (ns)       Behind buf_2 (ns)
============== ======== ======== ===================== ==================
``clk``        12,405   slow     2.448 (2.237-2.626)   2.532
               flops    typical  1.567 (1.430-1.676)   1.618
                        fast     1.082 (0.988-1.165)   1.113
``clk``        10       slow     2.426 (2.243-2.567)   2.509
               SRAMs    typical  1.543 (1.433-1.622)   1.595
                        fast     1.062 (0.989-1.108)   1.093
``s_axi_aclk`` 124      slow     2.364 (2.161-2.627)   2.447
               flops    typical  1.494 (1.346-1.651)   1.545
                        fast     1.024 (0.907-1.116)   1.055
============== ======== ======== ===================== ==================

Because both pins drive a buffer of the same size, the two trees stay
matched with either edge at the pins. With sharp edges the bus registers
are clocked 0.084 ns before the core flip-flops at slow and 0.058 ns
before them at fast, and behind ``sg13g2_buf_2`` 0.085 ns and 0.058 ns
before. The ``clk`` flops spread over 0.389 ns at slow (0.177 ns at
fast), within the block's skew target of 0.40 ns by 11 ps; the chip
should read the earliest and latest figures above, not only the mean. The paths
between the two clocks keep the slack listed below, with sharp edges and
the sign-off derates, uncertainty and pin skew applied.

============== ============== ========= ============ ===========
Launch         Capture        Corner    Setup (ns)   Hold (ns)
============== ============== ========= ============ ===========
``clk``        ``s_axi_aclk`` slow      0.239        1.121
``clk``        ``s_axi_aclk`` typical   2.976        0.603
``clk``        ``s_axi_aclk`` fast      4.580        0.323
``s_axi_aclk`` ``clk``        slow      0.569        0.657
``s_axi_aclk`` ``clk``        typical   3.504        0.335
``s_axi_aclk`` ``clk``        fast      5.149        0.163
============== ============== ========= ============ ===========

The models take a sharp edge at the clock pins, and the insertion delay
that they give does not grow with a slow edge at the pin. Either way the
skew between the two pins must stay within 150 ps.

3.3 Clock distribution
----------------------

The ``clk`` pin buffer drives a trunk of ``sg13g2_buf_16`` lines, repeated
at most every 700 um, up the column gap between the block-buffer macros to
a hub level with the space between channels A and B, and from the hub
along the bands and channels to 22 region taps. The regions follow the
floorplan (four parts of the north band, two of the east column, channels
A and B and five parts of the south band), and in each region that holds clock
gates they hang on a tap of their own beside the registers' tap. Below the taps
and the gates the tree builder builds the region trees. The region means
are matched at slow and at fast by delay stages above the taps, and on the
routed extraction the early subtrees take short stages as well. The trunk
runs on Metal4 and Metal5 with the rest of the tree.

The region means and the ``clk`` skew of rel13f on its final extraction
are listed below, in ns. The skew counts every register and SRAM clock pin
from earliest to latest.

============================== ============ ============
Figure                         Slow         Fast
============================== ============ ============
Region means, earliest-latest  2.516-2.707  1.100-1.173
Region means apart             0.192        0.074
``clk`` skew                   0.390        0.177
============================== ============ ============

At slow the earliest region is ``channel_a`` and the latest its gate
region ``channel_a_gates``. The block's clock power on the workload is
23.45 mW of 68.77 mW in the tree cells and clock gates.

4 Resets
========

Each domain has its own active-low reset pin, ``rst_n`` for ``clk`` and
``s_axi_aresetn`` for ``s_axi_aclk``. Both are synchronized to the domain's
clock in assertion and release (section 2.2 of the specification). The
chip must keep both clocks running while a reset is applied and hold each
reset pin low for at least three edges of its clock. The constraints bound
each reset pin to one core period (8.695 ns) from the pin to the first
synchronizer stage and check no hold on it. The clear of every register is
timed to the ports like data, so an output changes only within its output
budget after an edge, in a reset as in operation. In ``func`` the scan
outputs are held low.

Either domain can be reset while the other runs. The effects that the chip
sees are summarized below. Section 2.3 of the specification gives every
register.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``rst_n`` alone
     - ``s_axi_aresetn`` alone
   * - Ports of the domain
     - Valids and enables cleared on a ``clk`` edge. The ports are usable
       from the cycle after the second ``clk`` edge after the pin rises
     - AXI readies and valids low. The slave is usable from the cycle after
       the third ``s_axi_aclk`` edge after the pin rises
   * - External soft buffer
     - Words in flight are lost, and the next reception of every process is
       written as new data
     - Unaffected
   * - Decoder
     - Flushed from the reset on, until the decoder answers with
       ``fetch_idle``
     - Unaffected
   * - Registers
     - Counters and ``STATUS`` read the core's reset state, while ``CONTROL``
       and ``SEED`` keep their values
     - ``CONTROL`` and ``SEED`` return to 0 and 0x8016 and must be written
       again

5 Test mode and scan
====================

The block has two modes. In ``func`` both ``test_mode`` and ``scan_en`` are
0. In ``shift`` both are 1, both reset pins are held high, and both clock
pins carry the same 25 MHz shift clock from one tester source. With
``test_mode`` high the clock gates are open and each reset pin reaches its
domain's flip-flops directly, so a reset pin must stay high for the whole
shift. No capture mode is constrained.

Full scan is stitched into eight chains, listed below with their lengths in
rel13f (the project's floorplan check of its final database). Spare flip-flops are on the chains, and chain 7 holds the
``s_axi_aclk`` registers and no others.

====== ================ ================= =============== =========
Chain  Input            Output            Clock           Flops
====== ================ ================= =============== =========
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``         1,772
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``         1,772
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``         1,772
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``         1,772
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``         1,772
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``         1,772
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``         1,773
7      ``scan_in[7]``   ``scan_out[7]``   ``s_axi_aclk``  124
====== ================ ================= =============== =========

A shift simulation through every chain passed on the final netlist of
rel13f (``make scan-shift``). No test patterns are delivered with the
block.

6 Power
=======

6.1 Power pins
--------------

``VDD`` and ``VSS`` are the block's TopMetal1 stripes. They run north to
south from y = 11.12 um to 2,034.27 um, as listed below. Beneath them the
grid has Metal1 rails along the rows and Metal5 stripes across the SRAMs'
supply pins. TopMetal2 is left to the chip.

====== ========= ======= ========== ========== ============
Net    Layer     Stripes Width (um) Pitch (um) First x (um)
====== ========= ======= ========== ========== ============
VDD    TopMetal1 35      2.20       75.60      61.48
VSS    TopMetal1 35      2.20       75.60      23.68
====== ========= ======= ========== ========== ============

6.2 Feed and IR drop
--------------------

The specification allows the block a static drop of 2 % per rail, measured
from the points where the chip feeds it. That drop is judged with the
supply at the crossings of the block's TopMetal1 stripes with an assumed
chip grid of horizontal TopMetal2 stripes on a 200 um pitch for each rail,
VDD at y = 100, 300 to 1,900 um and VSS at y = 200, 400 to 2,000 um. This
gives 350 feed points per rail (``make power-sources`` writes them for
sign-off). The chip must place its TopMetal2 stripes and their vias over
these crossings, or the drop must be judged again with its own feed points.

The block's drop below the feed points is listed below.

====== ========= ========== ==============================
Rail   Drop      Limit      Run
====== ========= ========== ==============================
VDD    0.139 %   2 %        rel13f sign-off, 1.67 mV
VSS    0.136 %   2 %        rel13f sign-off, 1.63 mV
====== ========= ========== ==============================

The drop was computed with the power of the testbench workload at the
typical corner (68.8 mW, rel13f sign-off). The drop of the chip's grid
from its supply to the feed points adds to the block's. The chip's own
limit must therefore cover its share and the block's, which is 0.139 % at
most in rel13f against the 2 % that the block is allowed. The worst VSS
point lies at the clock hub in the column gap (x = 900.7 um,
y = 774.5 um), where the root line's last cell, the hub buffers and the
line heads of the clock trunk stand together.

7 Keep-out
==========

The monitor keep-out is the square from x = 2,499.20 to 2,659.20 um and
y = 0 to 160 um. The block places no cell there and draws no Metal1 to
Metal5 shape in it. Four of its TopMetal1 stripes cross it (VSS at
x = 2,518.48 and 2,594.08 um, VDD at 2,556.28 and 2,631.88 um), covering
5.1 % of its area. These figures come from the GDS of rel13f.

The abstract obstructs TopMetal1 over the keep-out and no layer from Metal1
to Metal5. The chip may place its monitor there and route it on Metal1 to
Metal4, and it may run TopMetal2 over it. Metal5 is free in rel13f, but
the block's router is barred only from Metal1 to Metal4 there, so a later
routing may use Metal5. The abstract's outline is the full rectangle, so the
chip's placement must accept the monitor inside the block's outline.

8 Spare cells
=============

Spare groups stand on a grid over every standard-cell region for later
metal-only changes. Their figures in rel13f are listed below.

============================== ===========================================
Item                           Figure
============================== ===========================================
Groups                         427, inputs tied (424 on the grid, 3 at the B0 taps)
Grid pitch                     110 um
Largest distance to a group    102.1 um (limit 120 um)
Share of standard-cell area    4.00 % (55,809 um2)
============================== ===========================================

Each group holds the cells below.

====================== =============================================
Cell                   Function
====================== =============================================
``sg13g2_inv_1``       Inverter
``sg13g2_nand2_1``     NAND2
``sg13g2_nor2_1``      NOR2
``sg13g2_mux2_1``      MUX2
``sg13g2_xor2_1``      XOR2
``sg13g2_tiehi``       Tie high
``sg13g2_tielo``       Tie low
``sg13g2_sdfrbpq_1``   Scan flip-flop with reset, on the ``clk`` tree
                       and a scan chain
====================== =============================================

9 Revisions A0 and B0
=====================

Both revisions ship. B0 rewires spare cells placed in A0 and changes no
base layer, so no port differs between them in name, position, layer or
timing budget, and the register map and reset values are the same. No
flip-flop is added or removed. B0 changes the read grant at a bank and the
HS-DPCCH format while the secondary carrier is deactivated, as section 9 of
the specification states and section 7 of the interface document lists
beside A0's behaviour.

Each revision has its own views, written by ``make views`` from its own
final database. B0's abstract must equal A0's in outline and pins, and its
models replace A0's.

A B0 is metal-only against the A0 of its own release only. Release 1.0
(commit a30445f) and release 1.1 differ in A0's clock tree and repair
cells, so in their base layers. A chip that has taped out A0 of release
1.0 must take B0 of release 1.0, which that commit builds with its own B0
scripts (``git checkout a30445f`` and ``make signoff``). Releases 1.1
(commit 7cf05c3) and 1.2 (commit 05dbe23) differ in A0's clock tree and
repair cells as well, so B0 of release 1.1 fits only A0 of release 1.1,
and B0 of release 1.2 only A0 of release 1.2. Release 1.3 (commit
5e16090) changes A0's logic and layout, so its B0 fits only its own A0.

10 Fill and density
===================

The block's GDS carries no density fill on any layer. Its rows hold the
kit's filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``), whose layouts
draw the supply rails and a few small Activ, GatPoly and contact shapes of
their own, but no fill shapes are added beside them. The block's DRC ran the kit's main rules without the density rules,
so the density of every layer over the block is the chip's to bring within
the kit's limits.

The chip's fill must:

- fill Activ, GatPoly and Metal1 to Metal5 over the standard-cell area of
  the block, keeping the kit's fill spacing from every drawn shape;
- keep out of the SRAM macros, whose layouts hold their own density
  structures, and of a strip of at least 4 um along each macro's pin edge,
  where the block's signal wires reach the macro pins on Metal2 to Metal4;
- keep Metal1 to Metal4 fill out of the monitor keep-out of section 7,
  which the chip uses for its monitor and that monitor's routing.

Activ and GatPoly are base layers. B0 keeps A0's base layers exactly, so
the chip's Activ and GatPoly fill over the block must be generated once and
be the same in the A0 and B0 chip databases. Metal fill over the block is
generated again for B0, since B0 rewires spare cells on Metal1 to Metal5.
