..
   ----------------------------------------------------------------------------
   b0_readiness.rst  B0 taps, spare placement and SRAM read capture in A0
   ----------------------------------------------------------------------------

===============================================
B0 taps, spare placement and SRAM read capture
===============================================

1 Causes
========

The B0 edit of route-a3e misses setup on bank 1 because the net that its
spare MUX2 takes over, ``arbiter.u_bank1.comb_req_q``, also fed
``scan_out[5]``. Stitching by location had ended chain 5 on that
register, so repair hung a port buffer and the long-wire buffer
``wire12772`` on the net, 1,653 um from the bank, and the trial's MUX2 had
to drive them. The second finding of the B0 trial, a kept net that the
floorplan's buffer removal renames, came from the flag on
``head_secondary_active`` being lifted again right after
``remove_buffers``. The composer's format register ``dpcch.dual_format`` was
placed freely, beside its D input in ``tbr_axil``, 1,391 um from the driver
of ``head_secondary_active`` that the format change connects to it.

The read capture flip-flops of the SRAMs were left to global placement,
which put them up to 318 um from their macro pins. On placement estimates
the largest ``A_DOUT`` load of route-a3 is 64.2 fF against the pin's
64 fF limit.

2 Changes
=========

The flow changes below are in commits 97f39fb (B0) and 79923f4 (read
capture).

=========================== ===================================================
Stage                       Change
=========================== ===================================================
``2_floorplan``             ``arbiter.fetch_priority_q`` and
                            ``dpcch.head_secondary_active`` are set
                            dont_touch ahead of ``remove_buffers`` and keep
                            the flag in every later stage.
``5_global_place``          ``dpcch.dual_format`` is fixed beside the driver of
                            ``head_secondary_active``. Each macro's ``A_DOUT``
                            flip-flops (the sinks of its ``A_DOUT`` nets) are
                            fixed (FIRM) in pin order in the two rows outside
                            the pin strip, on the channel side.
``6_spares``                One extra spare group stands at the centre of the
                            taps of each B0 change (bank 0, bank 1, format).
                            No tap register ends a scan chain. After
                            stitching, the Q nets of ``fetch_priority_q`` and
                            both banks' ``fetch_req_q`` and ``comb_req_q``, and
                            the drivers of the two named nets, are set
                            dont_touch.
``flow-b0-trial``           The edit lifts the flag on the tap nets it rewires
                            and sets it again afterwards.
=========================== ===================================================

The register outputs are marked at the spare stage, not at the floorplan,
because the database refuses to connect a pin to a dont_touch net
(``ODB-0372``), and the scan replacement and the stitching still connect
those nets. Their first repair is in ``7_place``. The named nets' drivers
are marked after the spare stage's ``global_connect``, because
``global_connect`` skips dont_touch cells (``ODB-0383``). A first run that
marked them at the floorplan left both cells without supply pins and was
stopped at ``7_place``. The D net of ``dual_format`` is not dont_touch,
since it comes from ``tbr_axil`` about 1,400 um away and needs repeaters.
The edit taps it at the D pin, where the MUX2 stands.

Both new guards were seen to fail on a bad input in a scratch session on
``5_global_place.odb``, and no database was written:

.. code-block:: text

   register arbiter.u_bank1.comb_req matches 0 flip-flops, expected exactly one
   blkbuf0.g_macro\[0\].u_sram.u_macro/A_DOUT[3] drives bad_case_buffer/A, not a flip-flop's D

3 Run
=====

Run b0ready is ``make flow-grt`` and then ``make flow-route`` at commit
79923f4 (RTL 218fb46) in an empty build folder, except that
``1_synth`` came from the first attempt of the same commit under its
unchanged key. The stages took (4 threads, routing on 8):

================= ========= =================================================
Stage             Seconds   Result
================= ========= =================================================
1_synth           93        as route-a3
2 to 6            137       427 spare groups (424 in route-a3)
7_place           248       setup -0.040 ns (ideal clocks)
8_cts             673       setup -0.825 ns after the tree's repair
9_grt             708       0 overflow, 6,716,584 um; setup -1.713 ns after
                            repair
10_route          3,191     0 router violations, 554,385 vias; 10 antenna
                            nets after the repair pass (route-a3: 5)
================= ========= =================================================

``make flow-check-placed`` passes on ``7_place.odb``:

.. code-block:: text

   PASS spare_groups           427 groups, 0 incomplete, 0 inputs not tied
   PASS spare_share            4.47 % of standard-cell area (55782 um2)
   PASS spare_pitch            largest distance to the nearest group 105.8 um (limit 120)
   PASS scan_chains            lengths 1772 1772 1772 1772 1772 1772 1773 124, ...
   FLOORPLAN CHECK PASS

4 SRAM read capture
===================

Loads and slacks were read in a separate session on each database, with
placement estimates for ``7_place`` and, for ``9_grt``, a new global route
of the stored database with the settings of ``grt.tcl`` (that session read
setup -1.517 ns on route-a3 and -1.723 ns on b0ready, against the stages'
own -1.486 and -1.713). The load is the net's total capacitance at the slow
corner (1.12 capacitance scale). The read slack is the worst setup slack
through the ``A_DOUT`` pins of the macro kind, at the slow corner.

============================================ ============= =============
Figure                                       route-a3      b0ready
============================================ ============= =============
Largest ``A_DOUT`` load, ``7_place``         64.24 fF      6.39 fF
Largest ``A_DOUT`` load, ``9_grt``           72.23 fF      9.24 fF
Farthest ``A_DOUT`` sink, ``7_place``        317.9 um      19.4 um
``A_DOUT`` sinks that are not flops, 9_grt   34            0
Read slack 512x64, ``7_place``               +0.631 ns     +1.346 ns
Read slack 512x64, ``9_grt``                 -0.027 ns     +0.819 ns
Read slack 256x32, ``7_place``               +2.311 ns     +2.705 ns
Read slack 256x32, ``9_grt``                 +1.799 ns     +2.150 ns
============================================ ============= =============

In route-a3 the long ``A_DOUT`` nets had been buffered in 34 places by
``9_grt``. The stage report of ``9_grt`` no longer lists an ``A_DOUT`` pin
among the capacitance violators (route-a3 listed ``A_DOUT[1]`` of
``blkbuf1.g_macro[3]``).

5 B0 taps
=========

The table gives, on ``9_grt.odb``, the spare the trial's rule would take
(least summed distance) and its Manhattan distances between cell centres.
Net lengths are from the global route of the measuring session.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Change
     - Figure
     - route-a3
     - b0ready
   * - 1, bank 0
     - MUX2 to ``comb_req_q`` and its loads
     - 41, 36 to 38 um (spare_362)
     - 18, 9 to 20 um (spare_424)
   * - 1, bank 0
     - NAND2 to ``fetch_req_q`` and the priority driver
     - 28, 78 um
     - 22, 36 um
   * - 1, bank 1
     - MUX2 to ``comb_req_q`` and its loads
     - 58, 57 to 1,653 um (spare_368)
     - 22, 32 and 50 um (spare_425)
   * - 1, bank 1
     - NAND2 to ``fetch_req_q`` and the priority driver
     - 52, 60 um
     - 32, 72 um
   * - 1, bank 1
     - Loads of ``comb_req_q`` besides the scan input
     - NAND2, INV, ``wire12772``
     - NAND2, INV
   * - 1, bank 1
     - Length of ``comb_req_q``
     - 1,678 um (half-perimeter)
     - 144 um (global route)
   * - 2
     - ``dual_format`` to the driver of ``head_secondary_active``
     - 1,391 um
     - 20 um
   * - 2
     - MUX2 to that driver and to the D pin
     - 1,270 and 121 um (spare_9)
     - 8 and 12 um (spare_426)

The global-route lengths of the other tap nets on b0ready are 36 um (Q of
``fetch_priority_q``), 64.8 and 144 um (``fetch_req_q`` of bank 0 and 1) and
115.2 um (``comb_req_q`` of bank 0). ``fetch_priority_q`` and
``head_secondary_active`` have no load in A0, so they carry no route. The
fetch-priority driver stands 58 to 100 um from the four request registers.
Every tap net and both drivers read dont_touch on ``7_place.odb`` and
``9_grt.odb``.

6 B0 trial on the routed database
=================================

Run b0-trial-ready applied the B0 trial script to the routed database of
b0ready, before any ECO:

.. code-block:: text

   make flow-b0-trial B0_SOURCE=build/flow/10_route.odb

It took the three new groups' cells (NAND2 and MUX2 of spare_424 and
spare_425, MUX2 of spare_426), changed exactly the 21 planned pin
connections and no instance of the 753,141, and the router left 0 DRC
violations with every net routed. The 10 nets with antenna violations are
those of the source, and no B0 net is among them. The Liberty checks of the
grant rule (144 cases), the priority register and the format (4 cases)
passed. The MUX2 of each bank now drives only the grant loads of
``comb_req_q`` (three in bank 0, two in bank 1).

The table gives the routed lengths of the nets that the edit creates and
the worst slack through them on the copy's own extraction (worst of the
slow and fast corners, sign-off capacitance scale).

============ ======================================= ========= ========= ========
Change       Longest net, routed                     Setup     Hold      Slew
============ ======================================= ========= ========= ========
1, bank 0    ``arbiter.fetch_priority_q``, 107.6 um  +0.318 ns +0.337 ns 0.112 ns
1, bank 1    ``arbiter.fetch_priority_q``, 107.6 um  +0.379 ns +0.379 ns 0.133 ns
2            ``b0_dual_format_next``, 21.4 um        +5.660 ns +0.410 ns 0.074 ns
============ ======================================= ========= ========= ========

Every touched pin meets hold, the worst being +0.055 ns at the Q pin of
``fetch_priority_q``. The spare cells stand within 81 um of every register
and cell they connect, against up to 1,270 um (format) and 1,653 um
(bank 1) in route-a3e. The one exception is the A0 net at the D pin of
``dual_format`` (``net17787``, 1,094 um from the repeater after
``axil.secondary_enable``), which the MUX2 taps 12 um from the pin. On
route-a3e the same trial read -0.198 ns on bank 1.

7 Timing of the stages
======================

Setup and hold at each stage are given below (ns, flow's own reports).
Hold is not judged before the tree.

================================ ============== ==============
Figure                           route-a3       b0ready
================================ ============== ==============
``7_place`` setup WNS, TNS       -0.74, -4.03   -0.040, -0.166
``8_cts`` setup WNS              -0.088         -0.825
``9_grt`` setup WNS, TNS         -1.486, -38.56 -1.713, -19.32
``9_grt`` worst ``clk`` group    -1.18          -0.65
``9_grt`` worst ``s_axi_aclk``   +0.07          -1.01
``9_grt`` hold, slow and fast    +0.047, -0.093 +0.067, -0.001
================================ ============== ==============

The worst path at ``9_grt`` in both runs is ``s_axi_aresetn`` to the first
stage of its synchronizer, whose budget follows the bus clock's insertion
delay. The cell path is a port buffer alone, so the 0.23 ns of difference
is the tree's latency. The ``clk`` group gained 0.53 ns. Two results are
worse. Neither path passes a cell that the changes place or mark, but both
follow from the different placement that the changes give. At ``8_cts``
the worst path runs
from ``axil.scramble_seed[14]`` through a chain of 40 ``rebuffer`` cells to
``deseg1.record_entry[0][26]``. At ``9_grt`` the net from ``_143060_`` to
``axil.s_axi_rdata[12]`` keeps 3.84 ns of slew (limit 2.51), and 16 other
pins over slew, 3 over fanout and 3 over capacitance remain, where route-a3
left none. The ECO stage, which was not run, is the one that repairs such
nets on the routed extraction.

8 Not run
=========

The ECO stage, the final stage, GDS and sign-off were not run on b0ready,
so no figure here is a sign-off figure, and the B0 trial ran on the routed
database before the ECO rather than on a final one. The frozen check and a
base-layer comparison of B0 against A0 were not run. The figures of
sections 4 and 5 come from a measuring script that is not part of the flow
and is not committed.
