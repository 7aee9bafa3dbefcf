# ----------------------------------------------------------------------------
# grt.tcl  Global route, repair on its parasitics and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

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
report_stage_timing [report_file grt_timing_before_repair.txt]

# Fewer rip-up passes for the reroutes that each repair move triggers
grt::set_congestion_iterations $flow(repair_congestion_iterations)

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Nets between the south band and the north band go round the macro
# columns, which placement's estimate does not see.
repair_electrical

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file [report_file congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $flow(grt_setup_margin) -repair_tns 100 \
    -max_utilization [expr {100 * $flow(max_utilization)}]
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]

global_route -start_incremental
remove_rebuffer_chains $flow(rebuffer_chain)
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
