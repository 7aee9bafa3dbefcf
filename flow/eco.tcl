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
report_clock_trees  [report_file clock_trees_routed.txt]

# ============================================================================
# Bus clock trim
# ============================================================================

# The tree stage matched the two trees on placement estimates, and routed
# wires made the s_axi_aclk tree up to 0.65 ns later at slow. Delay stages
# of its root chain are removed to match again on extracted parasitics. A
# stage's share is its own cell delay, which leaves when it goes.
proc mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins corners
    return [dict map {corner time} $corners {expr {1e9 * $time}}]
}

proc stage_delay {inst corner} {
    foreach pin {A X} {
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        dict set time $pin [dict get [::clock_arrival::at_vertex $vertex rise] s_axi_aclk $corner]
    }
    return [expr {1e9 * ([dict get $time X] - [dict get $time A])}]
}

set core_mean [mean_arrival clk]
set bus_mean  [mean_arrival s_axi_aclk]
set gap [dict map {corner time} $core_mean {expr {$time - [dict get $bus_mean $corner]}}]
puts "tree gap on extracted parasitics: $gap"

set stages [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match bus_clock_delay_* [$inst getName]] ? $inst : [continue]}
}]]
set removed {}
set left $gap
foreach inst $stages {
    set after {}
    foreach corner {slow fast} {
        dict set after $corner [expr {[dict get $left $corner] + [stage_delay $inst $corner]}]
    }
    set worse [tcl::mathfunc::max {*}[lmap time [dict values $left] {expr {abs($time)}}]]
    set better [tcl::mathfunc::max {*}[lmap time [dict values $after] {expr {abs($time)}}]]
    if {$better < $worse - 0.005} {
        lappend removed [$inst getName]
        set left $after
    }
}
puts "removing [llength $removed] bus clock stages, expected gap $left"

set setup_miss 0
set hold_miss 0
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0.0} { set setup_miss 1 }
    if {[sta::worst_slack_scene $scene min] < 0.0} { set hold_miss 1 }
}
set slew_miss  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

if {$setup_miss || $hold_miss || $slew_miss || [llength $removed]} {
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

    if {[llength $removed]} { remove_buffers {*}$removed }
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
report_clock_trees  [report_file clock_trees_eco.txt]
