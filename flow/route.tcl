# ----------------------------------------------------------------------------
# route.tcl  Fill cells and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

set ::clock_tree_built 1
open_stage 9_grt

if {![grt::have_routes]} {
    error "9_grt.odb holds no global route"
}

# ============================================================================
# Fill cells
# ============================================================================

# Fill goes in ahead of the router, which then sees its Metal1 rails.
filler_placement $flow(fill_cells)
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

set_flow_routing_layers

# Eight threads for the longest step. The result depends on the count, so
# it is fixed here.
set_thread_count 8

set route_arguments [list \
    -droute_end_iter      $flow(route_end_iteration) \
    -output_drc           [report_file route_drc.rpt] \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_arguments

write_db $flow(build)/10_route_unrepaired.odb

# Antennas left by the router get diodes and one more pass. The diodes need
# free sites, so the fill goes out and comes back around them.
if {[check_antennas]} {
    remove_fillers
    repair_antennas $flow(antenna_diode) -iterations 1 -ratio_margin $flow(antenna_margin)
    filler_placement $flow(fill_cells)
    check_placement -verbose
    detailed_route {*}$route_arguments
}
check_antennas -report_file [report_file antennas_route.txt]

if {![design_is_routed]} {
    error "unrouted nets remain"
}

global_connect
save_stage 10_route
