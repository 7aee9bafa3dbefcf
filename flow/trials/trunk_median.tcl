# ----------------------------------------------------------------------------
# trunk_median.tcl  Trial: trunk buffers of the clk tree moved between their
#                   driver and their loads
# ----------------------------------------------------------------------------

# The tree builder places each H-tree node of the ungated clk trunk where
# its topology puts it. On rel11d's tree stage clkbuf_6_0_0_clk_regs stands
# in the column gap of the block-buffer macros at (467, 989) um, and its
# four loads, the level-8 nodes of the south-west corner, stand 925 to
# 1,049 um away in the south band; they are the four latest level-8 nodes
# (runs/release_1_1.rst section 5.4). A trunk buffer drives all its loads'
# wire but only its share of its input net, so here each trunk buffer whose
# loads lie far from it moves to the median (in x and in y) of its driver
# and its loads, the place that shortens the Manhattan wire to all of them,
# level by level from the root. The clk tree is then read again on
# placement estimates and on a global route of the copy.
#
# TRIAL_SOURCE is the tree-stage database (8_cts.odb), TRIAL_OUT the base
# name of the reports. TRIAL_MIN_MOVE (um) and TRIAL_MIN_GAIN (share of
# wire saved) bound the moves. With TRIAL_REPEATER set to a buffer cell, a
# moved node gets that buffer on its input beside its driver, so that the
# long wire to the node's new place is a net of its own and does not load
# the node's siblings (the first run of t14 showed that it does).

set flow_dir [file join [file dirname [info script]] ..]
source $flow_dir/common.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/clock_trim.tcl
source [file join [file dirname [info script]] trial_db.tcl]

if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
foreach name {TRIAL_SOURCE TRIAL_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set output   $::env(TRIAL_OUT)
set min_move [expr {[info exists ::env(TRIAL_MIN_MOVE)] ? $::env(TRIAL_MIN_MOVE) : 100.0}]
set min_gain [expr {[info exists ::env(TRIAL_MIN_GAIN)] ? $::env(TRIAL_MIN_GAIN) : 0.3}]
set repeater [expr {[info exists ::env(TRIAL_REPEATER)] ? $::env(TRIAL_REPEATER) : ""}]

open_trial_db $::env(TRIAL_SOURCE)
set_flow_routing_layers

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set lines {}
proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Manhattan wire from a point to a list of points, in dbu
proc spread {x y points} {
    set sum 0
    foreach point $points {
        lassign $point px py
        incr sum [expr {abs($px - $x) + abs($py - $y)}]
    }
    return $sum
}

estimate_parasitics -placement
report_clock_trees ${output}_before_trees.txt
report_stage_timing ${output}_before_timing.txt

# ============================================================================
# Moves, root first
# ============================================================================

# Trunk nodes of the ungated register tree: clkbuf_<level>_<index>_<n>_clk_regs
set nodes {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_\d+_\d+_clk_regs$} [$inst getName] -> level]} {
        lappend nodes [list $level $inst]
    }
}
set moved 0
foreach entry [lsort -integer -index 0 $nodes] {
    lassign $entry level inst
    if {[$inst isFixed] || [$inst isDoNotTouch]} continue
    set input [clock_trim::clock_input $inst]
    set output_term [clock_trim::output $inst]
    if {$input eq "NULL" || $output_term eq "NULL"} continue
    set driver [clock_trim::driver [$input getNet]]
    if {$driver eq "NULL"} continue
    set points [list [clock_trim::centre [$driver getInst]]]
    set loads {}
    foreach iterm [[$output_term getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [clock_trim::centre [$iterm getInst]]
    }
    if {![llength $loads]} continue
    lappend points {*}$loads
    set x [expr {int([median [lmap point $points {lindex $point 0}]])}]
    set y [expr {int([median [lmap point $points {lindex $point 1}]])}]
    lassign [clock_trim::centre $inst] cx cy
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($scale)}]
    set before [spread $cx $cy $points]
    set after  [spread $x $y $points]
    if {$distance < $min_move || $before == 0 || 1.0 - double($after) / $before < $min_gain} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    if {$repeater ne ""} {
        lassign [clock_trim::centre [$driver getInst]] dx dy
        set name trunk_repeater_$moved
        set pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
        insert_buffer -net [[$input getNet] getName] -load_pins [list $pin] -buffer_cell $repeater \
            -location [list [expr {$dx / double($scale)}] [expr {$dy / double($scale)}]] -buffer_name $name -net_name $name
        note "repeater $name ($repeater) beside [[$driver getInst] getName] on the input of [$inst getName]"
    }
    note [format "move %s (level %d, %d loads) from (%.1f, %.1f) to (%.1f, %.1f) um: %.0f um; wire to driver and loads %.0f to %.0f um" \
        [$inst getName] $level [llength $loads] [expr {$cx / double($scale)}] [expr {$cy / double($scale)}] \
        [expr {$x / double($scale)}] [expr {$y / double($scale)}] $distance \
        [expr {$before / double($scale)}] [expr {$after / double($scale)}]]
}
note "moved $moved of [llength $nodes] trunk nodes (at least $min_move um and [expr {round(100 * $min_gain)}] % of their wire)"
detailed_placement
check_placement -verbose
write_db ${output}_placement.odb

estimate_parasitics -placement
report_clock_trees ${output}_placement_trees.txt
report_stage_timing ${output}_placement_timing.txt

# ============================================================================
# Global route of the copy, as the flow's global-route stage sets it up
# ============================================================================

foreach {layer adjustment} $flow(route_layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $flow(congestion_iterations)
estimate_parasitics -global_routing
report_clock_trees ${output}_grt_trees.txt
report_stage_timing ${output}_grt_timing.txt

set channel [open ${output}_moves.txt w]
puts $channel [join $lines \n]
close $channel
