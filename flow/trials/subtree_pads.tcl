# ----------------------------------------------------------------------------
# subtree_pads.tcl  The ECO's subtree pads tried on a database's estimates
# ----------------------------------------------------------------------------

# Runs clock_regions::pad_early_subtrees on a copy in memory of a tree
# stage's database with placement estimates, and reports the clk sinks and
# the region means before and after. Nothing is written but the log.

set flow_dir [file join [file dirname [info script]] ..]
source $flow_dir/common.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/clock_trim.tcl
source $flow_dir/clock_regions.tcl
source [file join [file dirname [info script]] trial_db.tcl]

if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }
set limit [expr {[info exists ::env(PADS_LIMIT)] ? $::env(PADS_LIMIT) : $flow(skew_pad_limit)}]

open_trial_db $::env(PADS_SOURCE)
estimate_parasitics -placement
set lines [list [clock_trim::summary "before the pads" clk] {*}[clock_regions::table "before the pads" [clock_regions::arrivals]] {}]
set clock_regions::changes {}
clock_regions::pad_early_subtrees $flow(delay_stages) $limit [clock_regions::pad_input $flow(delay_stages)] {}
lappend lines {*}$clock_regions::changes {}
detailed_placement
estimate_parasitics -placement
lappend lines [clock_trim::summary "after the pads" clk] {*}[clock_regions::table "after the pads" [clock_regions::arrivals]]
puts "SUBTREE PADS\n[join $lines \n]"
