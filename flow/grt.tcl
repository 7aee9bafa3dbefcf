# ----------------------------------------------------------------------------
# grt.tcl  Global route, repair on its parasitics and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] b0_margin.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]

set ::clock_tree_built 1
open_stage 8_cts

set_flow_routing_layers
foreach {layer adjustment} $flow(route_layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# Congestion is allowed so that an overflowed route is still written and
# its report can be read.
global_route -allow_congestion -verbose \
    -congestion_iterations  $flow(congestion_iterations) \
    -congestion_report_file [report_file congestion_grt.rpt]

estimate_parasitics -global_routing
reselect_port_references {estimate_parasitics -global_routing}
report_stage_timing [report_file grt_timing_before_repair.txt]

# Fewer rip-up passes for the reroutes that each repair move triggers
grt::set_congestion_iterations $flow(repair_congestion_iterations)

# ============================================================================
# Bus clock trim
# ============================================================================

# The s_axi_aclk tree is trimmed as the clk tree is at the tree stage, but
# on global routes. Its 124 registers stand wherever their fields are used.
# On placement estimates they spread over 0.29 ns at slow, with the 32
# s_axi_rdata flops behind axil.read_gate near the median, and no branch
# stood early enough to pad. Routed (route-a6), those flops arrived 0.27 ns
# before the tree's mean and 16 write_data flops 900 um north up to 0.55 ns
# after it: sign-off failed the tree's port skew (0.546 ns against 0.5217)
# and the output hold of 27 s_axi_rdata ports at fast. The global-route
# estimate of route-a6's trial read the same spread (0.73 ns). Padding the
# early branches brings them to the middle, and the mean nearer to the late
# registers. Each round's pads are legalised and routed before the next
# round reads the arrivals. The placer is set up on the legal placement
# first: insert_buffer legalises each pad, and without it crashed in
# dpl::Opendp::pointOffMacro.
detailed_placement
set bus_trim [list [clock_trim::summary "global route" s_axi_aclk]]
for {set round 1} {$round <= $flow(trim_rounds)} {incr round} {
    global_route -start_incremental
    set changed [clock_trim::balance s_axi_aclk $flow(trim_step) $flow(trim_pad) $flow(cts_cluster_size) \
        {estimate_parasitics -global_routing}]
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lappend bus_trim [clock_trim::summary "after round $round" s_axi_aclk]
    if {!$changed} break
}
set channel [open [report_file bus_clock_trim.txt] w]
puts $channel [join $bus_trim \n]
puts $channel [join $clock_trim::changes \n]
close $channel
reselect_port_references {estimate_parasitics -global_routing}

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Nets between the south band and the north band go round the macro
# columns, which placement's estimate does not see. The repair keeps the
# wider margin of grt_electrical_margin, since the routed nets read longer.
write_report grt_electrical_repair.txt [repair_electrical $flow(grt_electrical_margin)]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file [report_file congestion_repair_design.rpt]

# Setup repair, then electrical repair, then hold. Repair routes its own
# changes incrementally on these parasitics. Rebuffer chains stay here:
# the global routes of a net merged by remove_buffers are not redone, even
# inside an incremental block, and the repair then stops on them (RSZ-0074).
estimate_parasitics -global_routing
apply_b0_margin $flow(b0_margin)
repair_timing -setup -setup_margin $flow(grt_setup_margin) -repair_tns 100 \
    -max_utilization [expr {100 * $flow(max_utilization)}]
remove_b0_margin
write_report grt_electrical_after_setup.txt [repair_electrical $flow(grt_electrical_margin)]
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file [report_file congestion_repair_timing.rpt]

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $flow(antenna_diode) -iterations $flow(antenna_iterations) \
    -ratio_margin $flow(antenna_margin)
check_placement -verbose
check_antennas -report_file [report_file antennas_grt.txt]
global_connect

write_guides $flow(build)/9_grt.guide
save_stage 9_grt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_trees  [report_file clock_trees_grt.txt]
report_stage_timing [report_file grt_timing.txt]
