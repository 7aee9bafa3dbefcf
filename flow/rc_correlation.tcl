# ----------------------------------------------------------------------------
# rc_correlation.tcl  Setup slack of every endpoint on one parasitics source
# ----------------------------------------------------------------------------

# RC_STAGE       database name in FLOW_BUILD (7_place, 9_grt, 10_route)
# RC_PARASITICS  placement, global_routing, or an extracted SPEF at unit scale
# RC_WIRES       optional Tcl file of set_layer_rc and set_wire_rc lines
# RC_CLOCKS      propagated (default after the tree) or ideal
# RC_OUT         table of endpoints, slowest first

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]

set stage      $::env(RC_STAGE)
set parasitics $::env(RC_PARASITICS)
set clocks     [expr {[info exists ::env(RC_CLOCKS)] ? $::env(RC_CLOCKS) : ($stage eq "7_place" ? "ideal" : "propagated")}]

set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_libraries
read_db $flow(build)/$stage.odb
read_constraints

# Sign-off's func mode holds scan_en, which the flow leaves free
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(RC_WIRES)] && $::env(RC_WIRES) ne ""} {
    source $::env(RC_WIRES)
}

# ============================================================================
# Parasitics
# ============================================================================

switch -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        # The ECO renamed nets that share a name with an instance before it
        # extracted the routed database, and its SPEF carries those names.
        set block [ord::get_db_block]
        foreach net [$block getNets] {
            if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
        }
        dict for {corner scale} $flow(capacitance_scale) {
            set scaled [file rootname $parasitics]_$corner.spef
            if {[lindex [exec grep -m1 {^\*C_UNIT} $scaled] 1] != $scale} {
                error "$scaled does not carry the capacitance scale $scale"
            }
            read_spef -corner $corner $scaled
        }
    }
}

# ============================================================================
# Endpoints
# ============================================================================

set ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst {}
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack    [expr {1e9 * [$end slack]}]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
    dict set worst $endpoint [list $slack \
        [expr {1e9 * [$end data_arrival_time]}] [expr {1e9 * [$end data_required_time]}] \
        [expr {1e9 * [$end clk_skew]}] [expr {1e9 * [$end target_clk_delay]}] \
        [get_full_name [get_property $end startpoint]]]
}
set rows [lsort -real -index 1 [lmap {endpoint figures} $worst {linsert $figures 0 $endpoint}]]

set channel [open $::env(RC_OUT) w]
puts $channel [join {endpoint slack arrival required skew capture_latency startpoint} \t]
foreach row $rows {
    puts $channel [join [lmap value $row {expr {[string is double -strict $value] ? [format %.4f $value] : $value}}] \t]
}
close $channel
puts "[llength $rows] endpoints, worst setup slack [format %.3f [lindex $rows 0 1]] ns ($stage, $parasitics, clocks $clocks)"
