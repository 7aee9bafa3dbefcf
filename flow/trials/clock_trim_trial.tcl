# ----------------------------------------------------------------------------
# clock_trim_trial.tcl  Skew trim trial on a built clk tree
# ----------------------------------------------------------------------------

# Trim settings (trial x_trim10 of runs/clock_skew.rst)
set reassign_limit  300.0
set arrival_window  0.25
set tap_fanout      8
set rounds          7
set pad_step        0.12
set pad_cell        sg13g2_buf_16

set flow_dir [file join [file dirname [info script]] ..]
source $flow_dir/common.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/reports.tcl
source [file join [file dirname [info script]] clock_trim.tcl]

# common.tcl fixes the flow's own thread count. A trial runs beside the
# flow, so it takes the count that make passes.
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

open_stage 8_tree
set ::clock_tree_built 1
uplevel #0 [list source $flow(sdc)]

# Every change is legalised before the next arrivals are read. Pads left on
# their node's site read 0.2 ns less skew than after legalising.
detailed_placement
estimate_parasitics -placement
set summary [list [clock_trim::summary "as built"]]

clock_trim::reassign $reassign_limit $arrival_window $tap_fanout
detailed_placement
estimate_parasitics -placement
lappend summary [clock_trim::summary "after reassignment"]

for {set round 1} {$round <= $rounds} {incr round} {
    set changed [clock_trim::balance $pad_step $pad_cell]
    detailed_placement
    estimate_parasitics -placement
    lappend summary [clock_trim::summary "after round $round"]
    if {!$changed} break
}

report_clock_trees [report_file clock_trees.txt]
set channel [open [report_file clock_trim.txt] w]
puts $channel [join $summary \n]
puts $channel [join $clock_trim::changes \n]
close $channel
save_stage 8_trim
