..
   ----------------------------------------------------------------------------
   release_1_3.rst  Release runs of release 1.3
   ----------------------------------------------------------------------------

===========================
Release runs of release 1.3
===========================

Release 1.3 mends two faults of release 1.2 in one new A0 layout, with B0's
spare-cell edit made again on it. The de-collection gave the first parity
cell of a subframe to parity 1, where TS 25.212 section 4.5.4.4 gives it to
parity 2, and static timing left out the clear-to-output arcs of the
cleared flip-flops, so no clear path from a reset synchronizer to a port,
an SRAM pin or the other clock domain was timed.

1 Starts
========

Each start is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
beside the lock, with ``build/`` linked to an empty folder under
``/var/cache``, on 2026-12-25 (UTC).

======  ========  =======  =====================================================
Run     Start     Commit   Result
======  ========  =======  =====================================================
rel13a  02:35     72c5796  Stopped in the tree stage after 728 s (section 4).
rel13b  03:18     f85e89b  Stopped by hand in its tree stage at 03:50, since
                           its global-route stage would stop as the copy of
                           rel13a's tree stage did (section 4).
rel13c  03:50     2336594  Stopped by hand in its tree stage at 04:10, when
                           the copy met the same stop with this commit
                           (section 4).
rel13d  04:11     ddd4899  Ended in SIGNOFF FAIL on one port buffer
                           (section 5).
rel13e  07:19     b2e24bb  Stopped in the ECO at 08:58 (section 6).
rel13f  09:12     5e16090  The release run (section 7).
======  ========  =======  =====================================================

2 Parity order
==============

``tbr_derm_input`` coded a parity cell as parity 1 when the running parity
count was even, so the first parity cell of every subframe went to
parity 1. Commit 0384f98 exchanges the two stream codes, and the reference
model, its count assertion, the documents' firmware rule and the generated
cases follow. The new testbench ``tests/parity_order_tb.sv`` checks every
bank write and fetch word of five subframes against words that
``tests/parity_order.py`` computes from the standard's text without the
model, with even and odd parity counts. On the released RTL it fails, and
on the mended RTL it passes:

.. code-block:: text

   released   NOTE parity 1   words 13 written, 13 wrong
              NOTE parity 2   words 13 written, 13 wrong
              BENCH FAIL 52 errors, first at cycle 764: carrier 0 process 0 offset 4
   mended     NOTE systematic words 16 written, 0 wrong
              NOTE parity 1   words 13 written, 0 wrong
              NOTE parity 2   words 13 written, 0 wrong
              NOTE 42 fetch words checked
              BENCH PASS

The released testbench passes on the regenerated cases. The new bench does
not cover retransmissions, P other than 5, or back-pressure on the
demapper and fetch ports.

3 Clear paths
=============

Setting ``sta_preset_clear_arcs_enabled`` on release 1.2's netlist at
placement (estimates, ideal clocks) read a setup WNS of -5.97 ns with 5,207
failing endpoints behind a clear, by the kind of endpoint:

=============================================  =========  =========
Endpoint                                       Failing    Worst (ns)
=============================================  =========  =========
D of a register cleared by the same reset      4,504      -5.97
D of a register without a reset                528        -2.75
Clock-gate enable                              42         -4.55
Output port                                    125        -4.21
D of an ``s_axi_aclk`` register                8          -1.25
=============================================  =========  =========

The clears arrived up to 7.54 ns after the edge at placement, in a tree of
``buf_1`` and ``buf_2`` cells built for fan-out alone. Commit 72c5796
takes the clear paths that end in their own domain as false, with the
reasons in the SDC and the flow's ``reset_domains`` check of the structure
that they rest on. It moves the clears of the 407 core registers whose
outputs reach a port, an SRAM pin or an ``s_axi_aclk`` register to a
buffer of their own at the floorplan, and it feeds each ``scan_out``
through an AND with ``test_mode``. The same placement of 72c5796 then read
-0.06 ns, the worst paths being the ``deseg1`` record entries behind the
bus reset's clear of ``SEED``, and the ports on the new branch met their
budgets by 0.00 ns and more.

4 Start rel13a
==============

The tree stage stopped in ``clock_trim::size_buffers`` ("not enough
arguments to math function max"). Five leaf buffers of the ``south_1``
region tree drove nothing, because ``attach_lone_sinks`` had moved all of
their registers, each more than its reach of 120 um from its buffer, to
other leaves. Commit f85e89b removes such buffers after that step. A rerun
of the tree stage on a copy of rel13a's placement removed the five and went
on.

The same copy, taken on to the global-route stage, stopped there:
``remove_rebuffer_chains`` took out a chain of 14 rebuffer cells, and the
electrical repair of its driver met a global route that reached 1 of the 4
pins of the merged net (RSZ-0074). Commit 2336594 removed the chains
inside an incremental global route, and the copy stopped in the same way,
since the incremental route does not redo the routes of a net that
``remove_buffers`` merges. Commit ddd4899 leaves rebuffer chains in place
in the global-route stage and runs its electrical repair on its own after
setup repair. Placement and the tree stage still remove chains.

5 Start rel13d
==============

Stage seconds: synthesis 81, floorplan to spares 104, placement 371, tree
643, global route 903, detailed route 2,099. The tree stage removed the
five empty leaves, and the global-route stage kept one rebuffer chain of 4
cells. The flow's worst slack at each stage, in ns:

==========================================  ==========  ==========
Reading                                     Setup slow  Hold fast
==========================================  ==========  ==========
Placement (ideal clocks)                    -0.06       not built
Tree stage after repair                     -0.226      +0.050
Global route after repair                   -0.084      +0.019
Routed extraction before the ECO            +0.087      -0.002
==========================================  ==========  ==========

The worst setup paths from placement to the routed extraction are the
``deseg1`` record entries behind the bus reset's clear of ``SEED``, a
path that release 1.2 did not time. On the routed extraction before the
ECO the ``clk`` registers spread over 0.539 ns at slow (rel12g: 0.543 ns).
The tree stage's matching left the region means 0.126 ns apart at slow and
0.081 ns at fast on its estimate.

The ECO (2,571 s) ended clean after two repair passes, with no router
violation left, and the final stage took 335 s. On the flow's final
extraction:

.. code-block:: text

   slow  setup WNS    0.050 TNS      0.000   hold WNS    0.209 TNS      0.000
   fast  setup WNS    2.130 TNS      0.000   hold WNS    0.088 TNS      0.000
   data nets                        data slew worst  0.937 ns at blkbuf0.full_size[1]$_DFF_PN0_/D, 0 nets over 1.00 ns
   clk         slow  registers  12405    2.494    2.334    2.766    0.432
   s_axi_aclk  slow  registers    124    2.417    2.210    2.720    0.509
   region means at fast: 1.052 to 1.122 ns, 0.070 apart
   region means at slow: 2.408 to 2.567 ns, 0.159 apart
   clk        slow port skew 0.191 ns at mac_if.release0_valid$_DFF_PN0_, mean 2.494 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.303 ns at axil.s_axi_rdata\[0\]$_DFF_P_, mean 2.417 ns, within 0.45 ns

Run rel12g of release 1.2 read +0.102 ns of setup and 0.439 ns of ``clk``
skew in its sign-off, and region means 0.265 / 0.113 ns apart and one tree
level over the 0.16 ns clock slew rule on its final extraction. Here three
levels stand over it: level 1 at 0.162, level 2 at 0.173 and level 8 (pad
stages) at 0.174 ns.

A0's sign-off ended in SIGNOFF FAIL with 28 checks passed and one
failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 389 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   SIGNOFF FAIL erbach_tbr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``buffer_ports`` passes over an output that case analysis holds constant,
and the AND with ``test_mode`` holds every ``scan_out`` at 0 in ``func``.
The placement's repair gave ``scan_out[0]`` to ``scan_out[6]`` long-wire
buffers, but ``scan_out[7]`` met its AND gate directly. Commit 51d6c1a
gives each scan output a buffer of its own behind its gate. On its
placement every ``scan_out`` is driven by a buffer, and the floorplan
check, the scan shift and the four-state reset run pass. Release run
rel13f signed it off (section 7).

Every other check of A0 passed, timing with the clear arcs among them. The
items that the clear paths bear on, in ns at slow:

==============================  ==========================================================
Item                            A0 sign-off of rel13d
==============================  ==========================================================
Setup                           +0.0498, ``core_reset_sync.stage2`` through a clear to
                                ``axil.s_axi_rdata[9]``
Output setup                    +0.389, ``core_reset_sync.stage2`` through a clear to
                                ``mac_carrier``
Recovery                        +2.123 (rel12g: +0.787)
Hold at fast                    +0.088, output hold +0.101 (``s_axi_rresp[1]``)
Exceptions                      10, covering 17,732 endpoints (rel12g: 8 and 8)
==============================  ==========================================================

Its other figures: port skews 0.191 ns (``clk``) and 0.303 ns
(``s_axi_aclk``) at slow, 0.070 and 0.113 ns at fast; clock slew at the
pins 87.7 ps; worst SRAM input slew 0.425 ns against 0.595 ns; power
68.71 mW on the workload, 23.43 mW of it in the clock tree; IR drop
0.136 % on VDD and 0.137 % on VSS (1.65 mV at ``clock_hub_1``);
49,573 logic cells and 71,658 placed cells, 1,393,133 um2, utilization
50.46 %; 0 DRC markers (main rules, density not checked) and LVS clean.
Mutants: 27 of 30 caught over all modules and 19 of 20 in control logic,
with the same bars as before; the survivors (``tbr_derm_assembly`` line
79, ``tbr_derm_walker`` line 145, ``tbr_axil`` line 74 and
``tbr_mac_if`` line 81) have no new test in this work.

B0's sign-off failed on the same item, with its other 29 checks passed:

.. code-block:: text

   SIGNOFF FAIL erbach_tbr_b0 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

B0's frozen check found no change to the ports, pins, outline, clock
tree, placement or base layers, the base-layer comparison read
"IDENTICAL: 56 layers (51 base, 5 other)", and the B0 trial placed the
edit with 5 spare cells from 3 groups at +0.377 ns of setup at slow on the
edit paths. The views of both revisions passed their check (A0's took
5 min 0 s). The run ended with exit status 2 after 2 h 43 min, at 06:54.

6 Start rel13e
==============

Run rel13e of commit b2e24bb, whose code is that of 51d6c1a, repeated
rel13d's figures up to the tree stage (placement -0.06 ns, tree stage
-0.234 / +0.050 ns after repair) and read -0.059 / +0.027 ns after repair
at global route and +0.178 / +0.007 ns on the routed extraction before the
ECO. Stage seconds: synthesis 70, placement 362, tree 623, global route
788, detailed route 1,974.

The ECO's second repair pass left a ``buf_1`` (``rebuffer19248``) whose
extracted net listed only an antenna diode as its load, with 234 fF of
wire, and the diode's pin read a slew of 1.686 ns on the next extraction.
That started a third pass, whose setup repair, with a margin of 0.15 ns,
reached the start of the clear paths and stopped the stage after 34
minutes:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'core_reset_sync.stage2$_DFF_P_/Q' and net 'core_reset_sync.stage2' at grid (738000, 25200): found route to 1 pins, expected 2

Commit 5e16090 keeps the output nets of both synchronizers' last stages
dont_touch during the ECO. Each reaches its two loads within about 20 um,
so a buffer there has nothing to shorten. The ECO of 5e16090, run again on
rel13e's routed database in its build folder (a trial, not a release
start), read 1.686 ns at ``ANTENNA_90`` again after its second pass, and
ended clean after three passes in 3,536 s, beside other runs:

.. code-block:: text

   ECO from setup 0.178 hold 0.007 ns, 10 pins within 5 % of a slew or capacitance limit or the data slew target
   ECO pass 2 starts from setup -0.088 hold 0.041 ns, 0 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO pass 3 starts from setup 0.118 hold 0.098 ns, 2 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO pass 4 starts from setup 0.158 hold 0.096 ns, 0 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO: clean after 3 repair passes
   ECO: the last detailed route left 0 violations

The cause of the loadless buffer in the second pass was not found, since
the stage keeps no database between its passes. Release run rel13d's final
database also holds one ``buf_1`` that drives nothing (``fanout18560``).

7 Release run rel13f
====================

Run rel13f is one start of commit 5e16090 from an empty build folder
beside the lock, begun at 09:12. Its route and ECO ran beside the ECO
trial of section 6 and a CI run. Stage seconds: synthesis 71, placement
363, tree 737, global route 983, detailed route 2,792, ECO 3,903, final
398. Up to global route it repeated rel13e's figures. The flow's worst
slack at each stage, in ns:

==========================================  ==========  ==========
Reading                                     Setup slow  Hold fast
==========================================  ==========  ==========
Placement (ideal clocks)                    -0.06       not built
Tree stage after repair                     -0.234      +0.050
Global route after repair                   -0.059      +0.027
Routed extraction before the ECO            +0.185      +0.008
Final extraction                            +0.185      +0.060
==========================================  ==========  ==========

The ECO kept both synchronizer nets and ended clean after four repair
passes with no router violation left. Its second and third passes started
from -0.066 and -0.035 ns on the extraction, the worst path being a clear
from ``core_reset_sync.stage2`` to ``axil.s_axi_rdata[9]``:

.. code-block:: text

   ECO from setup 0.185 hold 0.008 ns, 10 pins within 5 % of a slew or capacitance limit or the data slew target
   ECO pass 2 starts from setup -0.066 hold 0.061 ns, 0 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO pass 3 starts from setup -0.035 hold 0.061 ns, 0 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO pass 4 starts from setup 0.172 hold 0.061 ns, 2 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO pass 5 starts from setup 0.185 hold 0.060 ns, 0 pins within 5 % of a slew or capacitance limit or the data slew target, 0 routing violations
   ECO: clean after 4 repair passes
   ECO: the last detailed route left 0 violations

On the flow's final extraction:

.. code-block:: text

   slow  setup WNS    0.185 TNS      0.000   hold WNS    0.219 TNS      0.000
   fast  setup WNS    1.998 TNS      0.000   hold WNS    0.060 TNS      0.000
   data nets                        data slew worst  0.935 ns at ANTENNA_254/A, 0 nets over 1.00 ns
   clk         fast  registers  12405    1.143    1.049    1.226    0.177
   clk         slow  registers  12405    2.611    2.400    2.789    0.390
   s_axi_aclk  fast  registers    124    1.085    0.968    1.177    0.208
   s_axi_aclk  slow  registers    124    2.527    2.323    2.790    0.466
   region means at fast: 1.100 to 1.173 ns, 0.074 apart
   region means at slow: 2.516 to 2.707 ns, 0.192 apart
   clk        slow port skew 0.137 ns at mac_if.mac_data\[53\]$_DFFE_PN0P_, mean 2.611 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.263 ns at axil.s_axi_rdata\[0\]$_DFF_P_, mean 2.527 ns, within 0.45 ns

The ``clk`` registers spread over 0.390 ns at slow, within the 0.40 ns
target on this reading (rel13d: 0.432 ns), and over 0.537 ns on the routed
extraction before the ECO. The latest region is ``channel_a_gates`` at
slow (2.707 ns) and the earliest ``channel_a`` (2.516 ns). One tree level
stands over the 0.16 ns clock slew rule: level 1, the 772 buffers that
drive the leaf buffers (753 of them ``buf_8``), at 0.165 ns at their
loads; every other level is at 0.158 ns or less.

A0's sign-off passed every check:

.. code-block:: text

   SIGNOFF PASS erbach_tbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The items that the clear paths bear on, in ns at slow, against rel13d:

==============================  =====================================  ==========================
Item                            A0 sign-off of rel13f                  rel13d
==============================  =====================================  ==========================
Setup, registers                +0.221 (``derm0.u_walker.step_slot``   +0.0498 (a clear to
                                to a clock-gate enable)                ``axil.s_axi_rdata[9]``)
Output setup                    +0.184, ``core_reset_sync.stage2``     +0.389 (``mac_carrier``)
                                through a clear to ``sb0_wr_en``
Recovery                        +1.957                                 +2.123
Hold at fast                    +0.060 (a scan data pin), output       +0.088, output hold +0.101
                                hold +0.113 (``s_axi_rvalid``)
Exceptions                      10, covering 17,732 endpoints          10 and 17,732
==============================  =====================================  ==========================

Its other figures: port skews 0.137 ns (``clk``) and 0.263 ns
(``s_axi_aclk``) at slow, 0.052 and 0.117 ns at fast; clock slew at the
pins 88.2 ps; worst SRAM input slew 0.414 ns against 0.595 ns; every
``scan_out`` behind a buffer (``port_buffers`` passed); power 68.77 mW on
the workload, 23.45 mW of it in the clock tree; IR drop 0.139 % on VDD
and 0.136 % on VSS (1.63 mV at ``clock_hub_1``); 49,573 logic cells and
71,843 placed cells, 1,395,290 um2, utilization 50.50 %; 0 DRC markers
(main rules, density not checked) and LVS clean. Mutants: 27 of 30 caught
over all modules and 19 of 20 in control logic, with the same four
survivors as in rel13d; coverage 99.5 % of lines and 97.8 % of branches.
The scan shift and the four-state reset runs of the RTL and the final
netlist passed, and the floorplan check of the final database passed
(spare groups 102.1 um apart at most, 4.00 % of the cell area).

The B0 trial placed the edit with 5 spare cells from 3 groups at
+0.274 ns of setup at slow on the edit paths. The base-layer comparison
read "IDENTICAL: 56 layers (51 base, 5 other)", and the views of both
revisions passed their check (A0's steps took 351 s).

B0's sign-off passed every check as well:

.. code-block:: text

   SIGNOFF PASS erbach_tbr_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check found no change to the ports, pins, outline, clock tree,
placement or base layers, and no cell added, removed, resized or moved.
It read setup +0.184 ns and hold +0.060 ns, the edit path into
``arbiter.u_bank1.fetch_req_q`` at +0.2737 ns (the trial: +0.274 ns),
power 68.77 mW and 49,783 logic cells in B0's synthesis. The run ended
with exit status 0 at 12:39, after 3 h 27 min, and its ``--record`` wrote
``runs/signoff.csv``.

8 Not done
==========

- The model SDC of the views keeps the two clear exceptions, whose inner
  pins a timing model does not have.
- The false paths of the clears rest on the argument in the SDC and on the
  ``reset_domains`` check and the four-state reset runs. No formal proof
  was made.
- The parity-order testbench covers new data at P = 5 only.
- The ``clk`` skew of rel13f is within 0.40 ns on the final extraction
  (0.390 ns) but not on the routed extraction before the ECO (0.537 ns,
  against the 0.35 ns of design review Q2), so its pending row stays. The
  region means (0.192 / 0.074 ns apart) and the clock slew rule (one level
  at 0.165 ns) are still missed.
- The four mutant survivors of sections 5 and 7 have no new test.
- The cause of the loadless buffer of section 6 was not found.
