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

# Driver of a net that repair_design leaves over a limit
set eco_drive_buffer sg13g2_buf_8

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

# Pins over their slew or capacitance limit at any corner, as read from the
# timer's report
proc electrical_violators {} {
    global flow
    set file [report_file eco_electrical_violators.txt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        set name [lindex $line 0]
        if {[string match *(VIOLATED)* $line] && [string match */* $name]} { lappend pins $name }
    }
    return [lsort -unique $pins]
}

# repair_design of route-a1's routed database left single-load nets such as
# the 476 um wire from an o21ai_1 to axil.s_axi_rdata[13] (4.3 ns of slew at
# slow) as they were. Each signal net that still has a pin over a limit gets
# a strong buffer beside its driver, which then drives the whole net.
proc buffer_electrical_violators {master} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [electrical_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "no pin $name in the design" }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    set buffered 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        lassign [$driver getAvgXY] ok x y
        set buffer eco_drive_[incr ::eco_drive_buffers]
        insert_buffer -net $name -buffer_cell $master -location [list [um $x] [um $y]] \
            -buffer_name $buffer -net_name $buffer
        incr buffered
    }
    puts "Buffered $buffered of [dict size $nets] nets with a pin over a slew or capacitance limit."
}

extract 10_eco_input
report_stage_timing [report_file eco_timing_before.txt]
report_clock_trees  [report_file clock_trees_routed.txt]

set_routing_layers -signal [join $flow(signal_layers) -]
foreach {layer adjustment} $flow(route_layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_arguments [list -droute_end_iter $flow(route_end_iteration) -verbose 1]

# The parasitics stay those of the extraction until repair changes a net;
# a changed net is then estimated from its placement, as at the tree stage.
# With no source set, repair of route-a1 could not buffer (RSZ-0075) and
# its new nets had no wire. Global routes of the routed nets, as the router
# rebuilds them from the wires, reached only some pins (RSZ-0074).
grt::set_congestion_iterations $flow(repair_congestion_iterations)
est::set_parasitics_src placement

# ============================================================================
# Bus clock trim
# ============================================================================

# Mean register arrival of clk less that of s_axi_aclk at each corner, in ns
proc tree_gap {} {
    lassign [::clock_arrival::measure clk]        name pins core
    lassign [::clock_arrival::measure s_axi_aclk] name pins bus
    return [dict map {corner time} $core {expr {1e9 * ($time - [dict get $bus $corner])}}]
}

# Delay of one bus clock delay stage at a corner, in ns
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

# The delay stages were chosen at the tree stage on placement estimates,
# which read the clk tree 0.42 ns (slow) and 0.27 ns (fast) slower than the
# extraction of route-a1 did, so the s_axi_aclk tree came out 0.69 and
# 0.25 ns late. Stages are taken out while each brings the gap nearer to
# zero at the worse corner. Their loads move to the stage's input net
# (remove_buffers merged nets and stopped the incremental router,
# GRT-0703), and the empty output nets go only after detailed routing.
lassign [worst_slacks] setup hold
puts "ECO from setup [format %.3f [expr {1e9 * $setup}]] hold [format %.3f [expr {1e9 * $hold}]] ns"
set gap [tree_gap]
puts "tree gap before trim: $gap"
set trimmed {}
foreach inst [$block getInsts] {
    if {![string match bus_clock_delay_* [$inst getName]]} continue
    set after [dict map {corner time} $gap {expr {$time + [stage_delay $inst $corner]}}]
    if {[worst_of $after] < [worst_of $gap] - 0.005} {
        lappend trimmed $inst
        set gap $after
    }
}
puts "removing [llength $trimmed] bus clock stages, expected tree gap $gap"

remove_fillers
set before [net_state]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set empty_nets {}
foreach inst $trimmed {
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
    odb::dbInst_destroy $inst
    lappend empty_nets $output_net
}

# ============================================================================
# Repair
# ============================================================================

# Electrical repair first: route-a1 left 100 pins over the slew limit and
# 63 over the capacitance limit at the slow corner, on nets that came out
# longer than their global routes. Then setup and hold. On route-w4 an
# electrical repair whose new nets had no estimate split the reset fan-out
# with buf_1 cells that drove 0.5 pF once routed; the new nets here are
# estimated from their global routes.

repair_electrical
buffer_electrical_violators $eco_drive_buffer
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
    -max_utilization [expr {100 * $flow(max_utilization)}]
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]
puts "after repair:\n[slack_summary]"
puts "tree gap after repair: [tree_gap]"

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
    if {$net eq "NULL"} continue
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

foreach net $empty_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

check_antennas -report_file [report_file antennas_eco.txt]
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
global_connect
save_stage 10_eco
