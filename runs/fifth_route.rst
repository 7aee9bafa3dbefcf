..
   ----------------------------------------------------------------------------
   fifth_route.rst  Runs route-a5 and route-a6 of A0 and B0
   ----------------------------------------------------------------------------

=====================================
Runs route-a5 and route-a6
=====================================

1 Runs
======

Each run below is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout, with ``build/`` linked to an empty folder:

============ ======== ===================================================
Run          Commit   Purpose
============ ======== ===================================================
route-a5     e35b73c  the fixes of section 2 for the four A0 failures of
                      route-a4, stopped after A0's sign-off
route-a5b    4dcb234  as route-a5, with the B0 netlist for equivalence
                      (section 7.1), run to the end to try the B0 chain
route-a6     da3db98  the run meant for release 1.0, with the
                      clock-tree changes of section 4.2
============ ======== ===================================================

Route-a5 and route-a5b hold the same A0 flow. Their databases were equal
up to global route and differed slightly after detailed routing (setup
+0.053 against +0.054 ns and hold -0.017 against -0.015 ns at fast before
the ECO), so detailed routing on these runs did not repeat exactly.

Route-a6 took the times below (seconds, 4 threads, detailed routing and the
ECO on 8):

=================== ========= ========= ==============================================
Stage               route-a4  route-a6  Result in route-a6
=================== ========= ========= ==============================================
1_synth             59        68        49,634 logic cells
2 to 6              58        80        427 spare groups, 3 at the B0 taps
7_place             162       198       setup -0.04 ns (ideal clocks)
8_cts               704       780       register skew 0.302 ns (estimate), setup +0.107 ns
9_grt               292       342       0 overflow, setup -0.304 ns (one path)
10_route            1,868     2,218     0 router violations, 5,237,187 um
10_eco              1,986     3,070     four passes, hold +0.054 ns at fast
11_final            193       226       setup +0.303, hold +0.055 ns
=================== ========= ========= ==============================================

The stages took 1 h 56 min (6,982 s), against 1 h 29 min in route-a4.
Detailed routing and the ECO account for the difference: the ECO ran
all four passes (section 3).

2 Fixes of the route-a4 failures
================================

Route-a4 failed slack, clocks and electrical (``runs/fourth_route.rst``
section 7). Each cause was fixed where it arose:

========================================= =============================================
Route-a4 failure                          Change
========================================= =============================================
fanout 17 on ``delaybuf_98_clk``          The trim removes a delay buffer only while
                                          its input net then drives at most 8 loads,
                                          and the clock nets are split again after
                                          the trim.
232 ps of clock slew at 23 ``param0``     Each ``clk`` leaf buffer further than 80 um
read capture pins                         from its sinks moves onto the sink nearest
                                          their centroid before legalisation. Each
                                          ``clk`` sink further than 250 um from its
                                          leaf gets a buffer of its own (route-a6).
setup -0.053 ns from ``s_axi_aresetn``    A ``sg13g2_buf_16`` beside the ``clk`` pin
                                          drives the 1 mm root wire, so the mean
                                          ``clk`` arrival fell by about 0.6 ns, and
                                          the reset budget, which counts from it,
                                          gained as much.
output hold -0.053 ns on                  The ECO repairs hold with a margin of 0.10
``s_axi_rdata`` at fast                   ns and passes on only at 0.06 ns of hold.
========================================= =============================================

The first three held in route-a6. The last did not: the flow never saw
the output hold miss, so its margin did not reach those ports, and
route-a6 failed them again (section 6). The ``clk`` pin buffer also mends
the pin load of row ``clock_pin_load`` (section 8). In route-a5 the leaf relocation also moved nine
``s_axi_aclk`` leaves onto their scattered registers, by up to 996 um,
which failed the bus tree's port skew (section 4.1). Route-a6 relocates
``clk`` leaves only.

3 Estimates and the ECO
=======================

The global-route estimate and the routed database before the ECO read
(slow setup, fast hold, ns):

============================== ================ ================ ================
Figure                         route-a4         route-a5         route-a6
============================== ================ ================ ================
Global route, after repair     -0.226 / +0.045  +0.184 / +0.050  -0.304 / +0.046
Routed, before the ECO         -0.058 / +0.001  +0.053 / -0.017  -0.004 / -0.030
After the ECO (flow)           +0.013 / +0.001  +0.102 / +0.089  +0.303 / +0.055
Sign-off                       -0.053 / -0.053  +0.102 / +0.089  +0.303 / -0.057
ECO passes                     3                2                4, not clean
============================== ================ ================ ================

In route-a5 the flow's figures after the ECO equal sign-off's to the
picosecond, at both corners. In route-a6 sign-off read the flow's setup to the
picosecond again, but the worst hold at fast is the output hold of 27
``s_axi_rdata`` ports (-0.057 ns), which the flow read at +0.055 ns or
better (section 6). The global-route WNS of route-a6 is one ``deseg0``
path at -0.304 ns: the removal of a 27-cell and a 25-cell rebuffer chain
after repair left weak drivers on long nets there (1.96 ns of slew at a
``sg13g2_nand3_1``), and only the ECO's electrical repair mended them. Every
other endpoint was at +0.18 ns or better.

The ECO's clean criterion of 0.06 ns of hold made route-a6 and route-a5b
run all four passes. In each, one scan-shift path (in route-a5b
``mac_if.g_entry[1].entry[19]``) read 0.054 to 0.056 ns at fast after
every reroute, while repair read 0.100 ns on its estimate. The last three
passes of route-a6 routed 48, 5 and 16 nets, moved the worst setup from
+0.150 to +0.303 ns, and took about half an hour.

The ECO's first pass still buffers the reset tree's nets that are within
5 % of a slew or capacitance limit, and repair on their placement estimate
then sees up to 385 recovery misses (-0.87 ns) that the routed nets do not
have. In route-a5b the reroute after pass 1 read -0.269 ns on ``derm1``
FIFO recovery paths. The reset tree is built by
``repair_design`` from ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells, about
7 ns deep with slews of 0.3 to 0.7 ns, which makes it sensitive to every
change. It was not rebuilt.

4 Clock trees
=============

4.1 Route-a5
------------

The ``clk`` pin buffer lowered the mean ``clk`` arrival from 3.287 to
2.725 ns at slow. The leaf relocation moved 168 leaf buffers, by up to
1,060 um, and the pins buffered for slew fell from 139 to 92. Sign-off
of route-a5 then read:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/s_axi_aclk: 0.69249 ns (at most 0.5217), axil.write_data[31]$_DFFE_PP_/CLK at 3.487, mean 2.794; 3 of 119 port registers over
   fail slew/func/typ_1p20V_25C: 173.35 ps (at most 150), param0.access_read_data[8]$_DFF_P_/CLK; 1 of 12529 pins over

The bus registers stand wherever their fields are used, and nine
``s_axi_aclk`` leaves had been moved onto them by 198 to 996 um. Their
parent nets then ran 1 mm, and the latest bus register
(``axil.write_data[31]``, 3.487 ns) hung on a leaf at (302, 1028) whose
sinks lay between y = 523 and 1,453 um. The slew miss is the one
``param0`` capture flop that stands south of the macros (y = 1,015 um),
475 um from a leaf that was moved to its three siblings in the north row.

4.2 Route-a6
------------

Commit 243b770 relocates the leaves of ``clk`` only and buffers each
``clk`` sink further than 250 um from its leaf. On route-a4's placement
this moved 159 leaves and buffered 57 far sinks, and the bus tree's skew
at placement estimates fell from 0.411 to 0.317 ns (slow).

In route-a6 every clock pin met the slew limit at sign-off, and the
``clk`` port skew passed. The bus tree, whose leaves were no longer
moved, still failed its port skew by one register:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/s_axi_aclk: 0.54638 ns (at most 0.5217), axil.write_data[31]$_DFFE_PP_/CLK at 3.324, mean 2.778; 1 of 119 port registers over

In route-a4 the same register read 3.774 against a mean of 3.313 ns
(0.461 ns, a pass). The bus registers stand wherever their fields are
used, so the tree builder's leaves for them drive sinks up to 900 um apart,
and 28 of the 124 bus sinks hang on sink buffers. Its branches are matched
to ``clk`` in their mean only: the skew over the 124 bus registers is
0.819 ns at slow, against 0.732 ns in route-a4. The same tree gives the
``s_axi_rdata`` flops, on the branch of ``axil.read_gate``, their early
clock at fast (section 6).

4.3 Routed trees
----------------

The trees of the final stage's extraction compare as follows (ns,
registers unless marked):

==================================== ================ ================ ================
Figure                               route-a4         route-a5         route-a6
==================================== ================ ================ ================
``clk`` skew, slow                   0.559            0.742            0.731
``clk`` skew, fast                   0.250            0.274            0.330
``clk`` mean insertion, slow / fast  3.287 / 1.384    2.725 / 1.277    2.739 / 1.286
SRAM clock pins, skew slow / fast    0.262 / 0.138    0.221 / 0.133    0.202 / 0.106
``s_axi_aclk`` mean, slow / fast     3.313 / 1.414    2.794 / 1.222    2.778 / 1.218
``s_axi_aclk`` skew, slow            0.732            0.981            0.819
==================================== ================ ================ ================

The ``clk`` target of 0.40 ns is missed a third time, and
``runs/clock_skew.rst`` section 9 gives what limits it: 1 % to 99 % of the
pins lie within 0.301 ns, but about a dozen ``param0`` and ``param1`` read
capture flops arrive 0.33 to 0.63 ns after the median. The bus tree stays
within 200 ps of ``clk`` (design review R12): +0.039 ns at slow and -0.068
ns at fast.

5 Clock-tree cells and power
============================

``make flow-clock-report`` on the sign-off power of each run gives:

================================ ================= ================= =================
Figure                           route-a4          route-a5          route-a6
================================ ================= ================= =================
Tree buffers (cells / um2)       3,845 / 168,964   3,774 / 167,727   3,808 / 168,326
Dummy loads (cells / um2)        978 / 9,464       978 / 9,464       978 / 9,464
Clock gates (cells / um2)        110 / 3,393       110 / 3,393       110 / 3,393
Clock-tree power, mW (share)     47.93 (51.58 %)   47.71 (51.42 %)   47.58 (51.34 %)
Design power, mW                 92.91             92.79             92.67
================================ ================= ================= =================

The pin buffer, the 57 far-sink buffers and the relocated leaves left the
tree at about the size of route-a4's, and its share of the power at 51 %.
Every tree cell is still a ``sg13g2_buf_16``, and a tree of smaller
buffers was not tried.

6 A0 sign-off
=============

``signoff run signoff/erbach_tbr.toml --record`` on route-a6 gave 26
checks passed and two failed. Setup, recovery, electrical and clock slew
now pass: setup +0.303 ns at slow (the flow read the same), worst register
hold +0.259 ns at slow and +0.055 ns at fast, electrical 19 of 19 items.
The reset pins' paths to their synchronizers read +0.525 and +0.569 ns at
slow. Two checks failed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 288 s
           fail output_hold/func/fast_1p32V_m40C: -0.057239 ns (at least 0), axil.s_axi_rdata[11]$_DFF_P_/Q to s_axi_rdata[11]; 27 of 527 endpoints miss, by 1.056 ns in all
   FAIL  clocks       15 of 16 items passed, 547 s
           fail port_skew/func/slow_1p08V_125C/s_axi_aclk: 0.54638 ns (at most 0.5217), axil.write_data[31]$_DFFE_PP_/CLK at 3.324, mean 2.778; 1 of 119 port registers over
   SIGNOFF FAIL erbach_tbr (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The verdict is FAIL rather than OPEN, since the run's commit had no
pending rows for these checks, and ``lock`` reads N/A because the clean
checkout had no locked folder beside it (it passed in the working
checkout). Both failures come from the ``s_axi_aclk`` tree, which is
matched to ``clk`` in its mean arrival but not trimmed:

- Output hold: the ``s_axi_rdata`` flops hang on the branch of
  ``axil.read_gate``, which reaches them at 0.985 ns at fast, while the
  port budget's reference register of sign-off is clocked at 1.193 ns. The
  path from flop to pin is 0.20 ns, so it misses by 0.057 ns. The flow
  repairs hold on the same budgets, but its constraints choose one
  reference register for both corners at once, the one nearest the mean
  at the worse of the two, while sign-off chooses one at each corner. On
  this tree the two choices lie at least 0.11 ns apart at fast, so the
  flow read these ports at +0.055 ns or better and added no hold buffer
  to them. Route-a4 failed the same ports by 0.053 ns, and route-a5, with
  another bus tree, passed every output hold (+0.115 ns at worst).
- Port skew: ``axil.write_data[31]`` is the latest bus register, 0.546
  ns after the mean at slow, on a leaf whose registers lie up to 900 um
  apart (section 4.2).

The fix for both is a trim of the bus tree in the tree stage, which pads
its early branches as the ``clk`` trim does, so that the
``axil.read_gate`` branch comes up to the mean and the mean comes nearer
to the late registers. It has not been made, and a run from the tree
stage to B0's sign-off takes close to three hours.

7 B0
====

7.1 The netlist for equivalence
-------------------------------

Route-a4's B0 sign-off left 6 CRC-24 next states undecided in equiv,
because ``files.synth`` was a separate synthesis of the B0 RTL, whose XOR
trees differ from the A0 gates that B0 keeps. ``make flow-b0-synth`` now
writes A0's synthesized netlist with the cones of the 80 register bits
that B0 changes taken from the B0 synthesis (``flow/b0_synth_merge.py``,
``runs/b0_eco.rst`` section 7). Route-a5b was the first ``make signoff``
with it, and its B0 sign-off read ``PASS  equiv  6 of 6 items passed``,
``PASS  frozen  7 of 7 items passed``, ``PASS  gatesim  24 of 24 items
passed`` and ``PASS  rtl  7 of 7 items passed``.

7.2 Route-a6
------------

Within route-a6's ``make signoff`` the B0 trial ran on a copy of A0's
final database, and the B0 stage, the synthesis and merge of the B0
netlist, the base-layer comparison, both levels' views and B0's sign-off
followed. The trial reads:

.. code-block:: text

   routing                detailed route of the touched nets, 0 DRC violations in the block, 0 nets with antenna violations, all nets routed
   priority check         occupancy 0 to 8 and the reset state give occupancy < 4 on arbiter.fetch_priority_q
   grant check            144 cases of occupancy 0 to 8, fetch, comb and rr match the B0 grant rule
   format check           4 cases match secondary_enable & head_secondary_active
   spare cells used       5 cells (2 nand, 3 mux) from 3 groups, left free: 427 inverter, 425 nand, 427 nor, 424 mux, 427 xor
   pin connections changed: 22 (planned 22, as planned)

The touched paths on the copy's extraction, worst over both corners:

================ =========================== ============== ========== =========
Change           Spare cells, taps and loads Routed nets    Setup (ns) Hold (ns)
================ =========================== ============== ========== =========
Bank 0 grant     ``spare_424``, 4 to 34 um   4.4 to 121 um  +0.726     +0.161
Bank 1 grant     ``spare_425``, 6 to 94 um   5.2 to 121 um  +0.879     +0.178
Format select    ``spare_426``, 7 to 21 um   15 to 21 um    +5.442     +0.380
================ =========================== ============== ========== =========

The format change takes the A0 net ``net17654`` (932 um, from a hold
buffer of ``axil.secondary_enable`` to ``dpcch.dual_format``) as it
stands and moves only its load. The worst slew at a spare output is 0.133
ns and at the driver of ``fetch_priority_q`` 0.193 ns. ``make
compare-base-layers`` on A0's and B0's GDS reads ``IDENTICAL: 56 layers
(51 base, 5 other)``.

``signoff run signoff/erbach_tbr_b0.toml --record`` then gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 165 s
   PASS  frozen       7 of 7 items passed, 397 s
   PASS  rtl          7 of 7 items passed, 829 s
   PASS  lvs          11 of 11 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF FAIL erbach_tbr_b0 (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, rebuilt, levels, faults, record

Frozen against A0's final database found 0 changes to ports, pins, pin
order, outline, clock tree, placement and base layers, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and 22 nets rerouted. The bench (16 runs), coverage, mutants,
gatesim, ir (0.148 %) and power (92.66 mW) passed. B0's worst setup is
+0.250 ns at slow, on its own path from ``arbiter.fetch_priority_q`` to
``arbiter.u_bank1.fetch_req_q``. slack and clocks failed with A0's
figures (output hold -0.057 ns on the same 27 ports, ``s_axi_aclk`` port
skew 0.546 ns), since B0 keeps A0's layout. The whole ``make signoff``
ended after 9,976 s (2 h 46 min).

8 Views
=======

Within route-a6, ``make views VIEWS_LEVEL=b0`` wrote and checked the 13
views of B0 (``views check: 13 views in build/views/b0 passed``). The A0
views stopped at the fast model:

.. code-block:: text

   [ERROR STA-1670] build/flow/11_final_fast.spef line 2773526, syntax error

An analysis session outside the run, reading the same final database for
section 4.3, had called the flow's ``read_extraction`` on it. That
procedure writes the corner copies of the SPEF beside the extraction, so
it rewrote ``11_final_slow.spef`` and ``11_final_fast.spef`` (at 04:47 UTC,
6 minutes after the final stage) while the model session read the fast
one. The content it wrote is the same, since both come from the same
extraction by the same capacitance scale. ``make views VIEWS_LEVEL=a0
VIEWS_THREADS=2`` run again in the run's folder once the run had ended
wrote and checked the 13 A0 views (``views check: 13 views in
build/views/a0 passed``). The weakness is the flow's: any second session
that reads a final extraction rewrites the files that the views and the
sign-off steps read. The corner copies should be written once, by the
stage that extracts, or to a folder of the reading session's own.

With the buffer at the ``clk`` pin, the two pins now load their drivers
alike, and with sharp edges the mean register insertion delay is 2.578 ns
for ``clk`` and 2.608 ns for ``s_axi_aclk`` at slow (1.225 and 1.154 ns at
fast), against 2.363 and 3.143 ns in route-a4. The ``s_axi_aclk`` to
``clk`` paths keep +0.419 ns of setup at slow with sharp edges, where
route-a4 missed by 0.516 ns. ``doc/integration.rst`` section 3 gives the
tables.

9 Not done
==========

- A0 and B0 are not signed off, and release 1.0 has not been made. The
  two failures of section 6 need the bus-tree trim in the tree stage and
  then a run from that stage.
- The flow's port budgets choose one reference register for both corners
  (section 6), so its output hold on the bus ports can be optimistic by
  0.1 ns. Not changed.
- The ECO's hold criterion of 0.06 ns cost three passes in route-a6 for a
  path that repair reads at 0.100 ns and routing leaves at 0.055 ns
  (section 3). Not changed.
- The reset tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells, about 7 ns
  deep, still moves by up to 0.27 ns at each ECO reroute (section 3). Not
  rebuilt.
- The ``clk`` skew target is missed (0.731 ns, section 4.3).
- The corner copies of a final SPEF are rewritten by every session that
  reads it (section 8). Not changed.
- Detailed routing did not repeat exactly between route-a5 and route-a5b
  (section 1), and the cause was not looked into.
