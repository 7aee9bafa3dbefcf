..
   ----------------------------------------------------------------------------
   rc_calibration.rst  Estimate wire RC against the routed extraction
   ----------------------------------------------------------------------------

===============================================
Wire RC of the estimates against the extraction
===============================================

1 Run and method
================

The databases are those of run route-a3 (``7_place``, ``8_cts``,
``9_grt`` and ``10_route``) with the ECO stage's extraction of
``10_route`` (``10_eco_input.spef``, OpenRCX with the kit's rules, 20 ohm
a via cut as in the technology LEF). Nothing was written to the run's
folder. ``make flow-calibrate-rc`` reads the routed database and its
extraction, measures the centreline length of every net's wires on each
layer and its vias on each cut layer, and fits the extracted resistance
(sum of the net's segments) and capacitance (ground and coupling, the
coupling counted whole as the timer grounds it) by least squares over the
nets. ``make flow-rc-correlation`` times every setup endpoint at the slow
corner in the func mode of sign-off (``scan_en`` held at 0) on each case
and compares the 1,000 endpoints with the least routed slack.

2 Extracted wire RC
===================

The fit over 65,968 signal and 3,882 clock nets is given below, at unit
capacitance scale, against the platform's figures that the flow reads.
Resistance is in ohm/um, capacitance in fF/um.

======== ============== ============== ====== =============== ====== ===============
Layer    Signal length  Clock length   Flow R Extracted R     Flow C Extracted C
                                              (signal, clock)         (signal, clock)
======== ============== ============== ====== =============== ====== ===============
Metal2   1,408,547 um   221,252 um     2.535  0.439, 0.437    0.169  0.146, 0.150
Metal3   2,151,306 um   309,290 um     1.543  0.440, 0.441    0.183  0.173, 0.188
Metal4   400,578 um     32,443 um      0.631  0.436, 0.440    0.166  0.160, 0.173
Metal5   746,926 um     21,341 um      0.684  0.440, 0.440    0.086  0.185, 0.191
======== ============== ============== ====== =============== ====== ===============

The resistance fit is exact (the four thin metals have one sheet
resistance) and the via figures come out at 20.03 to 20.11 ohm, the LEF's
20. The capacitance fit explains 96.7 % (signal) and 97.7 % (clock) of the
nets' squared capacitance, with 0.12 fF on each signal via and 0.03 fF on
each clock via. Coupling is 48.7 % of the signal and 47.4 % of the clock
capacitance. No wire was routed on Metal1.

Over each class of nets the extraction and the flow's ``set_wire_rc`` read
as follows.

======= ========== ============ ============ ============ ==========
Class   Wire R     R with vias  Flow R       Extracted C  Flow C
======= ========== ============ ============ ============ ==========
signal  0.440      2.605        2.073        0.176        0.173
clock   0.440      2.117        2.486        0.174        0.145
======= ========== ============ ============ ============ ==========

The platform's resistance is 1.4 to 5.8 times the extracted one, and its
Metal5 capacitance is half of it. Vias carry four fifths of the summed
resistance of the routed nets (556,445 vias at 20 ohm against 5.29 m of
wire at 0.44 ohm/um), mostly as pin stacks at each end of a net.

3 Calibrated values
===================

``flow/wire_rc.tcl`` holds the fit over all nets for Metal2 to Metal5,
since the global-route estimate takes one value a layer. The layers'
capacitance is raised by 1.056 to carry the vias' share, which that
estimate does not model, and by the corner's scale of
``flow(capacitance_scale)``. ``set_wire_rc`` takes each class's wire
resistance over its layer mix, without vias. The slow corner reads:

============ ================= ======================
Layer        R (kohm/um)       C at slow (pF/um)
============ ================= ======================
Metal2       4.389e-04         1.749e-04
Metal3       4.403e-04         2.063e-04
Metal4       4.362e-04         1.909e-04
Metal5       4.399e-04         2.185e-04
Via1 to 4    2.006e-02 to      (kohm per via)
             2.011e-02
signal wire  4.396e-04         1.974e-04
clock wire   4.395e-04         1.947e-04
============ ================= ======================

4 Correlation
=============

Each case is compared below with the extraction of ``10_route`` timed with
propagated clocks (WNS -1.330 ns). The difference is estimated less routed
slack, over the 1,000 endpoints with the least routed slack, in ns.
``7_place`` has no tree and is timed with ideal clocks.

============================ ======== ======== ========== ===========
Case                         WNS      Routed   Mean diff. Std. dev.
============================ ======== ======== ========== ===========
``9_grt``, flow RC           -1.486   -1.330   -0.152     0.347
``9_grt``, calibrated        -1.139   -1.330   -0.177     0.365
``9_grt``, calibrated, vias  -1.127   -1.330   -0.158     0.372
at 2 ohm
``9_grt``, calibrated, x0.79 -0.643   -1.330   +0.384     0.471
``7_place``, flow RC         -0.737   -1.330   +0.302     0.675
``7_place``, calibrated      -0.603   -1.330   +0.300     0.692
============================ ======== ======== ========== ===========

With ideal clocks on both sides (routed WNS -0.496 ns) the same endpoints
read as follows.

============================ ======== ======== ========== ===========
Case                         WNS      Routed   Mean diff. Std. dev.
============================ ======== ======== ========== ===========
``9_grt``, flow RC           -0.846   -0.496   -0.138     0.320
``9_grt``, calibrated        -0.978   -0.496   -0.205     0.318
``9_grt``, calibrated, x0.79 -0.390   -0.496   +0.259     0.356
``7_place``, flow RC         -0.737   -0.496   +0.015     0.563
``7_place``, calibrated      -0.603   -0.496   +0.011     0.567
============================ ======== ======== ========== ===========

The worst routed endpoints with their estimated slack (propagated clocks)
are listed below.

=========================================== ======= ======= ========== =========
Endpoint                                    Routed  Flow RC Calibrated ``7_place``
=========================================== ======= ======= ========== =========
``deseg0.record_entry[3][28]``              -1.330  -0.273  -0.141     +0.790
``deseg0.record_entry[0][28]``              -1.329  -0.254  -0.122     +0.792
``deseg1.record_entry[3][38]``              -0.705  -0.997  -0.515     +0.039
``mac_if.mac_last``                         -0.688  -0.526  -0.925     +0.991
``axi_reset_sync.stage1``                   -0.685  -1.486  -0.710     +3.430
``derm0.u_setup.sys_columns[5]``            -0.607  -1.182  -1.139     +2.108
=========================================== ======= ======= ========== =========

The calibrated global-route estimate reads WNS 0.191 ns better than the
route, against 0.156 ns worse with the flow's RC, so the aim of 0.15 ns is
not met either way. The spread of 0.35 ns over the endpoints is the larger
fault, and calibration does not reduce it.

5 Causes
========

5.1 Clock. The flow's estimate puts the capture clock 0.300 ns and the
launch clock 0.261 ns later than the route over the worst endpoints. With
the calibrated RC these fall to 0.114 and 0.212 ns, and for the reset
synchronizer of ``s_axi_aclk`` the capture arrival is 3.524 ns against
3.526 routed (4.007 with the flow's RC). The worst routed endpoints are
crossings from ``s_axi_aclk`` (``axil.scramble_seed``) to ``clk``, whose
slack follows the gap between the two trees. That gap was set at the tree
stage on placement estimates, and it reads differently on every estimate:
``deseg0.record_entry[3][28]`` is -1.330 routed and -0.273 or -0.141
estimated. With ideal clocks the same endpoint reads +0.083 routed.
On ``8_cts`` with placement estimates, the mean capture arrival over all
34,148 clocked endpoints is 3.197 ns with the flow's RC and 2.937 ns with
the calibrated RC, against 2.979 ns routed.

5.2 Wire RC on data paths. With ideal clocks the global-route estimate is
0.138 ns pessimistic on average with the flow's RC and 0.205 ns with the
calibrated RC. The lower resistance is outweighed by the higher
capacitance, chiefly on Metal5. The remaining pessimism follows the
estimate's wire length: the global route of route-a3 reported 6,717,823 um
against 5,291,682 um routed (1.27 times). Scaling the calibrated layers
by the ratio overshoots to 0.26 ns optimistic, so the excess length is
not spread evenly over the paths that matter.

5.3 Via resistance. The flow and the extraction agree at 20 ohm a cut. At
2 ohm the mean moves by 0.02 ns and the capture clock by 0.08 ns, so via
resistance is not a cause.

5.4 Placement. ``7_place`` agrees with the route on average when both have
ideal clocks (+0.015 ns), but its standard deviation of 0.56 ns comes from
the repair of the tree and global-route stages, which changes the
netlist. Against the propagated route it reads 0.30 ns optimistic, which
is the clock latency and skew that ideal clocks leave out.

6 Not checked
=============

- No stage was rerun with the calibrated values, so their effect on the
  tree's delay stages and on repair is not measured.
- The global-route estimate's wire length was taken from the stage's log
  as a whole, not net by net or layer by layer.
- The fast corner was not compared.
- One run only. A new floorplan or layer adjustment changes the layer mix.
