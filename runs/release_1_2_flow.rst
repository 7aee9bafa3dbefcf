..
   ----------------------------------------------------------------------------
   release_1_2_flow.rst  Route checks, recovery, data slew and port step
   ----------------------------------------------------------------------------

==========================================
Flow changes of release 1.2
==========================================

1 Changes
=========

Release 1.2 changes the late stages of the flow in five places. The routed
database of run rel11d (commit 7cf05c3) is their test input throughout.

============================ =================================================
Change                       Files
============================ =================================================
Routing violations read      ``flow/eco_procs.tcl``, ``flow/eco.tcl``,
                             ``flow/port_clock.tcl``
Recovery stage removed       ``flow/recover.tcl`` (deleted), ``flow/flow.mk``,
                             ``flow/final.tcl``
Data slew target in the ECO  ``flow/eco_procs.tcl``, ``flow/eco.tcl``
One routing set-up           ``flow/eco_procs.tcl`` (``set_eco_routing``)
Port-register step checked   ``flow/port_clock.tcl``, ``flow/final.tcl``
============================ =================================================

2 Routing violations
====================

The ECO routes its changes again after each repair pass, and once more
after each antenna repair, but it never read what the router left. Each
detailed route of the ECO and of the port-register step now goes through
``eco_detailed_route``, which reads the router's own count
(``detailed_route_num_drvs``) and the ``-output_drc`` report. A missing
count, a missing report, or a report that disagrees with the count (no
violation listed against a non-zero count, or the reverse) stops the
stage. The ECO keeps the count of its last detailed route, prints it in
every pass line of ``reports/eco_summary.txt``, and fails after its last
pass if it is not zero. The port-register step fails the same way.

The check was made to fail once on a bad input. A session opened
rel11d's ``10_eco.odb``, set the routing up with ``set_eco_routing``,
resized 400 placed ``sg13g2_nand2_1`` cells to ``sg13g2_nand2_2``, cut
``flow(route_end_iteration)`` to 1 and called ``eco_reroute``, followed by
the same test that ends the ECO (a session script kept outside the
repository). The router's first iteration left 1,529 violations and its
second 585 (490 shorts, 95 Metal spacing), and the report listed 585 as
well:

.. code-block:: text

   bad input: 400 nand2_1 cells resized to nand2_2
   ECO: 72355 instances, 931 nets to route again
   [INFO DRT-0199]   Number of violations = 585.
   ECO: detailed route left 585 violations
   eco_reroute returned 585
   Error: drc_fail.tcl, 29 the ECO's last detailed route left 585 violations (reports/drc_fail.rpt)

OpenROAD exited with status 1 after 628 s. The whole ECO stage was not
run on a bad input. In a session with no detailed route the count command
was seen to stop with ``[ERROR DRT-0002] Detailed routing has not been
run yet``, and the procedure turns any such error into a stop.

3 Recovery stage
================

The recovery stage (stage 10_recover) downsized cells on the ECO's
database and kept the result only if the slow corner's default-activity
power fell by at least 0.5 mW. In rel11d it ran 269 s and kept nothing:

.. code-block:: text

   recovery from setup 0.207 hold 0.100 ns, 0 pins near a limit, 167.498 mW at slow
   [INFO RSZ-0141] Resized 252 instances.
   recovery estimate setup 0.207 hold 0.100 ns, 167.405 mW at slow (0.093 mW taken back)
   recovery estimate misses the clean criteria or the minimum gain: not routed, 10_recover is the ECO's database

The only start of release 1.1 that routed its result (the fifth start of
run rel11) took back 0.041 mW of 167.498 mW and left a data net at
1.292 ns and an antenna violation (record of run rel11, section 3.4).
The resizer finds little to downsize on this design, so 0.5 mW is out of
reach. The stage, its Make target ``flow-recover`` and its stamp key are
gone, and the final stage opens the ECO's database ``10_eco.odb``. No
other Make file, sign-off configuration or CI script named the stage.

4 Data slew
===========

The flow's final report of rel11d read one data net over the 1.0 ns
target:

.. code-block:: text

   data nets    data slew worst  1.004 ns at blkbuf0.read_data[26]$_DFF_PN0_/D, 1 nets over 1.00 ns

Net ``_027054_`` runs from ``_105893_`` (``sg13g2_nand2_2``, at 1091, 984 um)
to the read capture flop ``blkbuf0.read_data[26]$_DFF_PN0_`` (at 1092,
524 um), which stands fixed at its macro's pins: 460 um of wire and
183 fF. The ECO saw it. Its pass lines read the data slew at each
extraction (1.072 ns with 2 nets over at the start of pass 2, 1.004 ns at
the start of pass 3), but only the first pass repairs to the target, on
placement estimates of the nets it changes. The later passes and the
clean criterion read Liberty's limits alone, so a data net that routing
took over the target was never repaired. On the extraction of rel11d's
last pass 11 data pins on two nets stood within 5 % of the target
(``eco_electrical_margin``), and no pin within 5 % of a Liberty limit.

The ECO now counts a data pin within ``eco_electrical_margin`` of the
target (0.95 ns) as near a limit, in every pass and in its clean
criterion, so that its net gets a ``sg13g2_buf_8`` beside the driver as
a net near a Liberty limit does.

In the test run of section 7 the first pass buffered 4 nets for the
target, pass 2 found 9 pins on one net (``net18805``, driven by
``fanout18815``, at 0.952 to 0.955 ns in rel11d) and buffered it, and pass
3 started clean. The worst data slew of the ECO's result was 0.941 ns at
``blkbuf0.read_data[22]$_DFF_PN0_/D``, with no net over the target.

5 Routing set-up
================

``flow/eco.tcl``, ``flow/recover.tcl`` and ``port_clock::run`` each set
the routing layers, the layer adjustments, the router's arguments, the
congestion iterations and the parasitics source. That set-up is now
``set_eco_routing`` in ``flow/eco_procs.tcl``, and ``eco_detailed_route``
holds the router's arguments. The ``duplicates`` command on ``flow/``
reported before the change:

.. code-block:: text

   13 pairs of places (57 files read), ...
   D2 eco.tcl:7-19 ~ recover.tcl:5-16 (+1 more run)
   D6 port_clock.tcl:179-185 ~ recover.tcl:18-25 shape

and after it:

.. code-block:: text

   10 pairs of places (56 files read), ...

with none of the pairs in the routing set-up, and ``duplicates --change``
found nothing that the change writes again. ``flow/b0_eco.tcl`` and
``flow/b0_trial.tcl`` still set the layers and adjustments themselves (four
lines each, under the command's six-line threshold).

6 Port-register step
====================

The final stage's port-register step sizes the clock buffers above late
``clk`` port registers until each stands within 0.40 ns of the mean
``clk`` register arrival at slow, on the routed extraction. It measured
``clk`` at slow only, and nothing checked the port skew of its routed
result. In rel11d it read 0.390 ns on its estimate, and sign-off read
0.494 ns on the routed result.

After the final extraction the stage now reports, for ``clk`` and
``s_axi_aclk`` at slow and at fast, the port register furthest from its
clock's mean register arrival (SRAM clock pins left out of the mean, as
sign-off takes it), in ``reports/port_clock_final.txt``. With the step on,
a port skew over 0.45 ns (sign-off's 0.50 ns less a margin of 0.05 ns)
fails the stage. The step is switched by ``final_port_clock_step`` at the
top of ``flow/final.tcl``. With it off, the stage reroutes nothing and
still writes the report, without failing on it.

On rel11d's tree the step moved the same two buffers as in rel11d
(``clkbuf_8_1__f_clk_regs`` and ``clkbuf_6_0_0_clk_regs``, ``buf_8`` to
``buf_16``) and rerouted 3 nets, and the stage then read:

.. code-block:: text

   spare_0_flop now 0.378 ns from the mean
   detailed route left 0 violations
   clk        slow port skew 0.433 ns at spare_0_flop, mean 2.607 ns, within 0.45 ns
   clk        fast port skew 0.285 ns at spare_0_flop, mean 1.138 ns, within 0.45 ns
   s_axi_aclk slow port skew 0.322 ns at axil.write_data\[31\]$_DFFE_PP_, mean 2.585 ns, within 0.45 ns
   s_axi_aclk fast port skew 0.154 ns at axil.write_data\[16\]$_DFFE_PP_, mean 1.058 ns, within 0.45 ns
   port-register step on

The ``s_axi_aclk`` figures equal sign-off's of rel11d (0.32153 and
0.15412 ns), whose bus tree this run did not change. The ``clk`` figure
at slow is 0.061 ns under rel11d's 0.494 ns from a different detailed
route of the same tree, within the spread that the margin is for.
Rel11d's own 0.494 ns would have failed the stage.

7 Test runs
===========

The changed ECO stage ran on a copy of rel11d's ``10_route.odb``
(``FLOW_BUILD`` set to a folder of its own, pinned to four cores, the
stage's own eight threads), and the changed final stage ran on its
result. The processor was the AMD EPYC of rel11d (15 cores, ``lscpu``).
The table compares them with rel11d's ECO and final stages.

=========================================== ================= =================
Figure                                      Rel11d            Test run
=========================================== ================= =================
ECO input: setup at slow, hold at fast (ns) +0.088, -0.025    +0.088, -0.025
ECO input: worst data slew (ns)             1.084             1.084
ECO input: pins near a limit or target      0 (limits only)   32
Nets buffered at their driver, passes 1, 2  0, 0              4, 1
Setup endpoints repaired, pass 1            10                3
Hold buffers, passes 1, 2                   773, 34           773, 31
Repair passes                               2                 2
Violations after each detailed route        not read          0, 0, 0, 0
ECO result: setup at slow, hold at fast     +0.207, +0.100    +0.240, +0.098
ECO result: worst data slew (ns)            1.004 (1 net)     0.941 (none)
ECO time (s)                                2,268             3,281
Final: setup at slow, hold at fast          +0.217, +0.083    +0.245, +0.087
Final: ``clk`` register skew at slow (ns)   1.032             1.020
Final: ``clk`` port skew at slow (ns)       0.494             0.433
Final stage time (s)                        553               1,081
=========================================== ================= =================

The ECO ran the same steps as in rel11d. The buffers for the data slew
target changed what followed them: the first setup repair found 3
endpoints instead of 10, and pass 2 added 31 hold buffers instead of 34.
The setup, hold and slew figures are the flow's own extraction, not
sign-off's. The test run's eight threads shared four cores, which is the
likely cause of its longer times.

8 Not checked
=============

Sign-off was not run on the test databases, and neither were the B0
stages, the views or a whole ``make signoff``. The Make files were read
with ``make -n flow-final``, which lists the final stage after the ECO,
and ``make flow-recover`` now has no rule.

The final stage ran with the port-register step on. The path with the
step off and the failure of the port skew check were shown in a session
on the test run's ``11_final.odb`` and its extraction, which called the
stage's report first with the step off (all four port skews reported,
no failure) and then with the step on and the margin raised to 0.10 ns:

.. code-block:: text

   clk        slow port skew 0.433 ns at spare_0_flop, mean 2.607 ns, over 0.40 ns
   port-register step on
   Error: port_check.tcl, 16 port skew over 0.40 ns after the port-register step: clk slow 0.433 ns

With release 1.1's tree the stage passes only where the detailed route
lands the ``clk`` port skew under 0.45 ns. Rel11d's route did not.

A comment in ``flow/eco.tcl`` was reworded after the test run, and no
command changed.
