# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the extracted routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage 10_route
set block [ord::get_db_block]

# Repair and routing both run on eight threads here. The result depends on
# the count, so it is fixed.
set_thread_count 8

# Verilog and SPEF give nets and instances one namespace, and the spare
# groups name their tie nets after their tie cells.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

set eco_setup_margin 0.05

# ============================================================================
# Extraction
# ============================================================================

# The routed wires are extracted with the kit's rules, and repair works on
# that. The global-route estimate that the earlier repair used read the
# worst setup path up to 2.7 ns better than the extraction. Extraction
# reorders every wire, after which the router misread some of them as
# diagonal (DRT-1010), so it runs in a session of its own on a saved copy.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract {name} {
    global flow extract_script
    set ::env(EXTRACT_DB)   $flow(build)/$name.odb
    set ::env(EXTRACT_SPEF) $flow(build)/$name.spef
    write_db $::env(EXTRACT_DB)
    exec openroad -no_init -exit -threads 8 -log $flow(build)/logs/$name.log $extract_script >@ stdout 2>@ stderr
    file delete $::env(EXTRACT_DB)
    read_extraction $::env(EXTRACT_SPEF)
}

# Wire length, and master, place and pin of every instance, on each signal
# net. A buffer removal that repair tries and takes back leaves the pins as
# they were but the two nets' wires joined, so the wire counts too.
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        set wire [$net getWire]
        dict set state [$net getName] [list [expr {$wire eq "NULL" ? 0 : [$wire length]}] [lsort $pins]]
    }
    return $state
}

# Worst setup and hold slack over both corners, in seconds
proc worst_slacks {} {
    set worst {}
    foreach check {max min} {
        lappend worst [tcl::mathfunc::min {*}[lmap corner {slow fast} {
            sta::worst_slack_scene [sta::find_scene $corner] $check
        }]]
    }
    return $worst
}

extract 10_eco_input
report_stage_timing [report_file eco_timing_before.txt]
report_clock_trees  [report_file clock_trees_routed.txt]

set_routing_layers -signal [join $flow(signal_layers) -]
foreach {layer adjustment} $flow(route_layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_arguments [list -droute_end_iter $flow(route_end_iteration) -verbose 1]

# ============================================================================
# Repair
# ============================================================================

# Repair works on the extraction, legalises only the new and resized cells,
# and routes again every net whose pins changed or moved. repair_design is
# left out. On the routed database of route-w4 it split the reset fan-out
# with buf_1 cells that drove 0.5 pF once routed, and recovery fell from
# -0.51 to -4.3 ns.
lassign [worst_slacks] setup hold
puts "ECO from setup [format %.3f [expr {1e9 * $setup}]] hold [format %.3f [expr {1e9 * $hold}]] ns"

remove_fillers
set before [net_state]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
    -max_utilization [expr {100 * $flow(max_utilization)}]
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]

# Unchanged cells stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
dict for {name pins} [net_state] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "ECO: [llength [$block getInsts]] instances, $touched nets to route again"
global_route -end_incremental

filler_placement $flow(fill_cells)
detailed_route {*}$route_arguments -output_drc [report_file eco_drc.rpt]

# Rerouted nets can break antenna rules again
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas $flow(antenna_diode) -iterations 1 -ratio_margin $flow(antenna_margin)
    filler_placement $flow(fill_cells)
    check_placement -verbose
    detailed_route {*}$route_arguments -output_drc [report_file eco_drc.rpt]
}

check_antennas -report_file [report_file antennas_eco.txt]
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
global_connect
save_stage 10_eco
