# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage 10_route
set_thread_count 8
set block [ord::get_db_block]

proc extract {} {
    global flow
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
}

# Master, location and pins of every instance on a net, to find the nets that
# a repair changed
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

extract
report_stage_timing [report_file eco_timing_before.txt]

set setup_miss 0
set hold_miss 0
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0.0} { set setup_miss 1 }
    if {[sta::worst_slack_scene $scene min] < 0.0} { set hold_miss 1 }
}
set slew_miss  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

if {$setup_miss || $hold_miss || $slew_miss} {
    set before [net_state]

    # Only new and resized cells may move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    remove_fillers
    set_routing_layers -signal [join $flow(signal_layers) -]
    foreach {layer adjustment} $flow(route_layer_adjust) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    repair_design -max_utilization [expr {100 * $flow(max_utilization)}]
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    repair_timing -hold -hold_margin $flow(hold_margin) \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    detailed_placement

    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Wires of every net whose pins changed are rebuilt
    set after [net_state]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "ECO: $touched nets rerouted"

    global_route -end_incremental
    set_thread_count 8
    detailed_route -droute_end_iter $flow(route_end_iteration) \
        -output_drc [report_file eco_drc.rpt] -verbose 1
    if {[check_antennas]} {
        repair_antennas $flow(antenna_diode) -iterations 1 -ratio_margin $flow(antenna_margin)
        detailed_route -droute_end_iter $flow(route_end_iteration) -verbose 1
    }
    filler_placement $flow(fill_cells)
    check_placement -verbose
    global_connect
    if {![design_is_routed]} { error "unrouted nets remain after the ECO" }
} else {
    puts "ECO: no violation, database unchanged"
}

save_stage 10_eco
extract
report_stage_timing [report_file eco_timing.txt]
