# ----------------------------------------------------------------------------
# clock_arrival_dump.tcl  Per-pin clk arrivals and tree cells of a database
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] ..]
source $flow_dir/common.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/reports.tcl
source [file join [file dirname [info script]] trial_db.tcl]

if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# Parasitics: placement, global_route, or the name of an extracted SPEF
set source_db  $::env(DUMP_SOURCE)
set parasitics [expr {[info exists ::env(DUMP_PARASITICS)] ? $::env(DUMP_PARASITICS) : "placement"}]
set output     $::env(DUMP_OUT)

open_trial_db $source_db

# The global route runs on the copy in memory only and is not written.
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal [join $flow(signal_layers) -]
        foreach {layer adjustment} $flow(route_layer_adjust) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        detailed_placement
        global_route -allow_congestion -congestion_iterations $flow(congestion_iterations)
        estimate_parasitics -global_routing
    }
    default {
        read_extraction $parasitics
    }
}
report_clock_trees ${output}_trees.txt

# ============================================================================
# Pin and cell figures
# ============================================================================

# Late arrival of a rising clk at a pin, in ns
proc late_arrival {pin corner} {
    set arrival ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock key_corner edge
        if {$clock eq "clk" && $key_corner eq $corner && $edge eq "rise"} { set arrival [expr {1e9 * $time}] }
    }
    return $arrival
}

proc slew {pin} { return [get_property $pin slew_max] }

proc location {inst} {
    set box [$inst getBBox]
    return [list [format %.1f [um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
                 [format %.1f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# Driver pin and pin count of the net on a pin, or {} at a port
proc net_driver {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { return {} }
    set name [get_full_name $net]
    if {![info exists ::net_drivers($name)]} {
        set driver ""
        set pins [get_pins -of_objects $net]
        foreach candidate $pins {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
                break
            }
        }
        set ::net_drivers($name) [list $driver [llength $pins]]
    }
    return $::net_drivers($name)
}

proc clock_input {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {A CLK}} { return $pin }
    }
    return ""
}

# One line per tree cell, keyed by its output pin, with its clock input
proc visit {out} {
    set name [get_full_name $out]
    if {[info exists ::tree_cells($name)]} return
    set inst [$out instance]
    set inst_name [get_full_name $inst]
    set input [clock_input $inst]
    set line [list $inst_name [get_property $inst ref_name] {*}[location [sta::sta_to_db_inst $inst]] \
        [format %.4f [late_arrival $input slow]] [format %.4f [late_arrival $out slow]] \
        [format %.4f [late_arrival $input fast]] [format %.4f [late_arrival $out fast]] \
        [format %.4f [slew $input]] [format %.4f [slew $out]] [expr {[lindex [net_driver $out] 1] - 1}]]
    set ::tree_cells($name) [list $line $input]
}

set sinks [open ${output}_sinks.tsv w]
puts $sinks [join {pin master x y mid_slow mid_fast late_slow late_fast slew path} \t]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [$pin instance]
    set path {}
    set current $pin
    while 1 {
        set out [lindex [net_driver $current] 0]
        if {$out eq ""} break
        visit $out
        lappend path [get_full_name [$out instance]]
        set current [lindex $::tree_cells([get_full_name $out]) 1]
        if {$current eq ""} {
            lappend path BROKEN
            break
        }
    }
    puts $sinks [join [list [get_full_name $pin] [get_property $inst ref_name] {*}[location [sta::sta_to_db_inst $inst]] \
        [format %.4f [expr {1e9 * [dict get $corners slow]}]] [format %.4f [expr {1e9 * [dict get $corners fast]}]] \
        [format %.4f [late_arrival $pin slow]] [format %.4f [late_arrival $pin fast]] [format %.4f [slew $pin]] \
        [join [lreverse $path] " "]] \t]
}
close $sinks

set cells [open ${output}_cells.tsv w]
puts $cells [join {inst master x y in_slow out_slow in_fast out_fast slew_in slew_out fanout} \t]
foreach name [lsort [array names ::tree_cells]] {
    puts $cells [join [lindex $::tree_cells($name) 0] \t]
}
close $cells
