# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, tree matching and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] b0_margin.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

open_stage 7_place
set_flow_routing_layers

# ============================================================================
# Clock trees
# ============================================================================

clock_trim::place_gates clk $flow(gate_span)
detailed_placement

# Clock pin buffers
# Each clock pin drives a buffer beside it. The clk pin drove the wire to
# its tree itself, and loaded the chip's driver with 142 fF: with a sharp
# edge at the pin, clk then arrived 0.78 ns earlier than s_axi_aclk.
proc port_clock_buffer {port name} {
    global flow
    set block [ord::get_db_block]
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell [dict get $flow(delay_stages) long] \
        -buffer_name $name -net_name $name \
        -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    if {![string match $name* [$buffer getName]]} {
        error "$port drives [$buffer getName], not its pin buffer"
    }
    return $buffer
}

# Non-default rules are left off, because repair_timing after a tree with
# them has stopped on ODB-0445 with this kit. Left to choose, the builder
# made almost every tree buffer a buf_16 and balanced with dummy loads, and
# the tree then took half of the block's power (route-a7).
configure_cts_characterization -max_slew $flow(cts_max_slew)
set cts_arguments [list \
    -buf_list                      $flow(cts_buffers) \
    -root_buf                      $flow(cts_root_buffer) \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size          $flow(cts_cluster_size) \
    -sink_clustering_max_diameter  $flow(cts_cluster_diameter) \
    -distance_between_buffers      $flow(cts_buffer_distance) \
    -macro_clustering_size         $flow(cts_macro_cluster_size) \
    -macro_clustering_max_diameter $flow(cts_macro_cluster_diameter) \
    -apply_ndr none \
    -repair_clock_nets]

if {$flow(clock_distribution) eq "regions"} {
    set clock_port [port_clock_buffer clk clock_port]

    # The macro columns cut an H-tree over the whole core, so the clk sinks
    # are grouped by the floorplan's bands, east column and channels, each
    # region gets a tap at its sinks' centroid, and a designed trunk of
    # repeated lines runs from the pin buffer up the column gap to a hub
    # level with the space between the channels and from there to every tap.
    set block [ord::get_db_block]
    set port_net [[$clock_port findITerm X] getNet]
    set plan [clock_regions::plan $port_net $flow(region_channel) $flow(region_span)]
    set hub_y [clock_regions::mean [lmap channel [lindex $plan 5] {expr {([lindex $channel 1] + [lindex $channel 2]) / 2.0}}]]
    set tap_nets [clock_regions::build_trunk $port_net $plan $hub_y $flow(trunk_segment) $flow(trunk_buffer)]
    detailed_placement

    # The builder builds only inside the regions, from each tap, and below
    # each clock gate, with gates and SRAM clock pins as sinks of their
    # region's tree like the registers. Given nets, it clones the driver of
    # a net whose sinks spread far apart, so the taps are locked while it runs.
    set clock_nets $tap_nets
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend clock_nets $gated }
    }
    lappend clock_nets [[$block findBTerm s_axi_aclk] getNet]
    set taps [lmap net $tap_nets {[clock_trim::driver $net] getInst}]
    foreach tap $taps { $tap setPlacementStatus LOCKED }
    clock_tree_synthesis {*}$cts_arguments -no_insertion_delay \
        -clk_nets [join [lmap net $clock_nets {$net getName}] " "]
    foreach tap $taps { $tap setPlacementStatus PLACED }
    set_propagated_clock [all_clocks]
} else {
    clock_tree_synthesis {*}$cts_arguments
    set_propagated_clock [all_clocks]
    port_clock_buffer clk clock_port
}

clock_trim::attach_lone_sinks clk $flow(lone_reach) $flow(cts_cluster_size)
clock_trim::remove_empty_buffers clk
clock_trim::relocate_leaves clk $flow(leaf_reach)
detailed_placement
clock_trim::buffer_far_sinks clk $flow(sink_reach) $flow(cts_sink_buffer)
buffer_slow_clock_sinks $flow(cts_sink_slew) $flow(cts_sink_buffer)
split_clock_nets $flow(cts_cluster_size)
detailed_placement
if {$flow(clock_distribution) eq "regions"} {
    clock_trim::size_buffers clk $flow(tree_buffer_sizes) $flow(region_tree_slew) $flow(region_size_levels) $flow(tree_size_share)
} else {
    clock_trim::size_buffers clk $flow(tree_buffer_sizes) $flow(tree_slew) $flow(tree_size_levels) $flow(tree_size_share)
}
estimate_parasitics -placement
report_clock_trees [report_file clock_trees_built.txt]

# ============================================================================
# Region matching
# ============================================================================

if {$flow(clock_distribution) eq "regions"} {
    set ::clock_tree_built 1
    uplevel #0 [list source $flow(sdc)]
    estimate_parasitics -placement
    set region_report [clock_regions::table "as built" [clock_regions::arrivals]]
    clock_regions::level_gated_nets $flow(gate_level_buffer)
    detailed_placement
    clock_regions::match $flow(delay_stages) $flow(cts_buffer_distance) $flow(region_match) $flow(region_rounds)
    detailed_placement
    estimate_parasitics -placement
    lappend region_report {} {*}[clock_regions::table "matched" [clock_regions::arrivals]]
    lappend region_report {} {*}$clock_regions::changes
    write_report clock_regions.txt $region_report
    puts [join $region_report \n]
}

# ============================================================================
# Tree as built
# ============================================================================

# The arrivals are read with the port budgets of the built tree. The trim
# rounds that padded early subtrees of the release 1.0 tree are left out:
# on this tree of smaller leaf buffers they raised the 99th percentile
# from 2.98 to 3.11 ns and the mean by 0.04 ns, since each pad or removal
# also moved its neighbours, and the spread from 1 % to 99 % stayed at
# 0.37 ns (trial t7).
set ::clock_tree_built 1
uplevel #0 [list source $flow(sdc)]
estimate_parasitics -placement
set channel [open [report_file clock_trim.txt] w]
puts $channel [clock_trim::summary "as built"]
puts $channel [join [clock_trim::slew_by_level clk] \n]
puts $channel [join $clock_trim::changes \n]
close $channel

# ============================================================================
# Tree matching
# ============================================================================

# Mean register arrival of clk less that of s_axi_aclk at each corner, in ns
proc tree_gap {} {
    lassign [::clock_arrival::measure clk]        name pins core
    lassign [::clock_arrival::measure s_axi_aclk] name pins bus
    set gap {}
    dict for {corner time} $core {
        dict set gap $corner [expr {1e9 * ($time - [dict get $bus $corner])}]
    }
    return $gap
}

# The s_axi_aclk domain holds about 120 registers against 12,000 on clk, so
# its tree is shallower. Stages are added between its port and the tree's
# root, of two kinds: a long stage drives a wire of the tree's buffer
# distance (the chain zigzags beside the root) and scales with the corner as
# a level of the clk tree does; a short stage drives only the next cell and
# scales as a cell does. Each stage is chosen by the gap it is expected to
# leave at the worse corner, and each kind's expected delay is replaced by
# what its last stage actually did. A one-off measurement of each kind was
# too noisy, as the first long stage also moves the root's wire.
proc add_bus_clock_stage {kind} {
    global flow
    set block [ord::get_db_block]
    set net   [[$::bus_clock_port findITerm X] getNet]
    if {![info exists ::bus_clock_head]} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { set root [$iterm getInst] }
        }
        lassign [$root getLocation] x y
        set die  [$block getDieArea]
        set step [expr {2 * $x < [$die xMin] + [$die xMax] ? $flow(cts_buffer_distance) : -$flow(cts_buffer_distance)}]
        set ::bus_clock_home [list [um $x] [um $y] $step]
        set ::bus_clock_head [um $x]
    }
    lassign $::bus_clock_home x y step
    if {$kind eq "long"} {
        set ::bus_clock_head [expr {$::bus_clock_head == $x ? $x + $step : $x}]
    }
    set name bus_clock_delay_[incr ::bus_clock_stages]
    insert_buffer -net [$net getName] -buffer_cell [dict get $flow(delay_stages) $kind] \
        -buffer_name $name -net_name $name -location [list $::bus_clock_head $y]
}

proc worst_of {gap} {
    return [tcl::mathfunc::max {*}[lmap time [dict values $gap] {expr {abs($time)}}]]
}

# The s_axi_aclk pin buffer heads the delay stages.
set ::bus_clock_port [port_clock_buffer s_axi_aclk bus_clock_port]
estimate_parasitics -placement

set ::bus_clock_stages 0
set gap [tree_gap]
puts "tree gap before matching: $gap"

# Each round plans the mix of stages that brings the gap nearest to zero at
# both corners, adds one stage of the kind the plan needs most and measures
# again. The expected delay of a kind is the mean of the starting estimate
# (ns, from earlier runs) and of what its stages did.
set observed {long {slow {0.17} fast {0.12}} short {slow {0.12} fast {0.04}}}
proc expected {observed kind corner} {
    set times [dict get $observed $kind $corner]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
while {$::bus_clock_stages < 40} {
    set plan {0 0}
    set plan_error [worst_of $gap]
    for {set long 0} {$long <= 20} {incr long} {
        for {set short 0} {$short <= 20} {incr short} {
            set error 0.0
            dict for {corner time} $gap {
                set left [expr {$time - $long * [expected $observed long $corner] - $short * [expected $observed short $corner]}]
                set error [expr {max($error, abs($left))}]
            }
            if {$error < $plan_error - 0.001} { set plan [list $long $short]; set plan_error $error }
        }
    }
    lassign $plan long short
    if {$long + $short == 0 || [worst_of $gap] <= $flow(tree_match)} break
    set kind [expr {$long >= $short ? "long" : "short"}]
    add_bus_clock_stage $kind
    estimate_parasitics -placement
    set after [tree_gap]
    dict for {corner time} $gap {
        set delay [expr {$time - [dict get $after $corner]}]
        dict set observed $kind $corner [concat [dict get $observed $kind $corner] $delay]
    }
    set gap $after
    puts "tree gap after $::bus_clock_stages stages ($kind, plan $long long $short short): $gap"
}
puts "tree gap after matching: $gap"
dict for {corner time} $gap {
    if {abs($time) > $flow(tree_limit)} {
        puts "Warning: clk and s_axi_aclk trees differ by [format %.3f $time] ns at $corner"
    }
}

# ============================================================================
# Timing repair
# ============================================================================

# The port budgets count from the built trees, so the constraints are read
# again before any repair.
set ::clock_tree_built 1
uplevel #0 [list source $flow(sdc)]
estimate_parasitics -placement
report_stage_timing [report_file cts_timing_before_repair.txt]

apply_b0_margin $flow(b0_margin)
repair_timing -setup -setup_margin $flow(cts_setup_margin) -repair_tns 100 \
    -max_utilization [expr {100 * $flow(max_utilization)}]
remove_b0_margin
remove_rebuffer_chains $flow(rebuffer_chain) cts_chain_repair.txt
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]
detailed_placement

# Legalising some 1,700 hold buffers moves their neighbours, which left
# hold misses of up to 0.08 ns, so a second round follows.
estimate_parasitics -placement
repair_timing -hold -hold_margin $flow(hold_margin) \
    -max_utilization [expr {100 * $flow(max_utilization)}]
detailed_placement
check_placement -verbose
global_connect

save_stage 8_cts

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_trees  [report_file clock_trees.txt]
report_stage_timing [report_file cts_timing.txt]
