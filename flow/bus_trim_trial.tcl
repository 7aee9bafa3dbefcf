# ----------------------------------------------------------------------------
# bus_trim_trial.tcl  Bus clock stage removal on a copy of a database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set source_db  $::env(TRIM_SOURCE)
set output_dir $flow(build)/trim
file mkdir $output_dir
file mkdir $flow(build)/logs

set ::clock_tree_built 1
read_libraries
read_db $source_db
read_constraints
set block [ord::get_db_block]
set_thread_count 4

# Extraction in a session of its own, as in the ECO stage
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_copy {name} {
    global output_dir extract_script
    set ::env(EXTRACT_DB)   $output_dir/$name.odb
    set ::env(EXTRACT_SPEF) $output_dir/$name.spef
    write_db $::env(EXTRACT_DB)
    exec openroad -no_init -exit -threads 4 -log $output_dir/$name.log $extract_script >@ stdout 2>@ stderr
    read_extraction $::env(EXTRACT_SPEF)
}
extract_copy source
report_clock_trees  $output_dir/trees_before.txt
report_stage_timing $output_dir/timing_before.txt

# ============================================================================
# Stage choice
# ============================================================================

proc tree_gap {} {
    lassign [::clock_arrival::measure clk]        name pins core
    lassign [::clock_arrival::measure s_axi_aclk] name pins bus
    return [dict map {corner time} $core {expr {1e9 * ($time - [dict get $bus $corner])}}]
}

proc stage_delay {inst corner} {
    foreach pin {A X} {
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        dict set time $pin [dict get [::clock_arrival::at_vertex $vertex rise] s_axi_aclk $corner]
    }
    return [expr {1e9 * ([dict get $time X] - [dict get $time A])}]
}

proc worst_of {gap} {
    return [tcl::mathfunc::max {*}[lmap time [dict values $gap] {expr {abs($time)}}]]
}

set gap [tree_gap]
puts "tree gap before: $gap"
set removed {}
foreach inst [$block getInsts] {
    if {![string match bus_clock_delay_* [$inst getName]]} continue
    set after [dict map {corner time} $gap {expr {$time + [stage_delay $inst $corner]}}]
    if {[worst_of $after] < [worst_of $gap] - 0.005} {
        lappend removed $inst
        set gap $after
    }
}
puts "removing [llength $removed] stages, expected gap $gap"

# ============================================================================
# Removal and reroute
# ============================================================================

# remove_buffers merges nets and stopped the incremental router (GRT-0703).
# The loads of each stage move to its input net instead, the stage is taken
# out, and its empty output net goes only after detailed routing.
remove_fillers
set_routing_layers -signal [join $flow(signal_layers) -]
foreach {layer adjustment} $flow(route_layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set empty {}
set touched {}
foreach inst $removed {
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    set input_net  [$input getNet]
    set output_net [$output getNet]
    if {[llength [$output_net getBTerms]]} { error "[$inst getName] drives a port" }
    foreach iterm [$output_net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    $input disconnect
    $output disconnect
    lappend empty $output_net
    lappend touched $input_net
}
foreach net [concat $touched $empty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
global_route -end_incremental

filler_placement $flow(fill_cells)
detailed_route -droute_end_iter $flow(route_end_iteration) -verbose 1
foreach net $empty {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

extract_copy trimmed
report_clock_trees  $output_dir/trees_after.txt
report_stage_timing $output_dir/timing_after.txt
