# ----------------------------------------------------------------------------
# routed_tree.tcl  Clock figures of a routed trial database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. route_settings.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. eco_procs.tcl]
source [file join [file dirname [info script]] .. clock_trim.tcl]
source [file join [file dirname [info script]] .. clock_regions.tcl]
source [file join [file dirname [info script]] .. port_clock.tcl]

set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "10_route"}]
set ::clock_tree_built 1
set ::eco_threads 4
open_stage $stage
set_propagated_clock [all_clocks]
rename_nets_of_instances
extract ${stage}_trial

set lines [clock_regions::table "routed extraction of $stage" [clock_regions::arrivals]]
lappend lines {} [clock_trim::summary "routed" clk] [clock_trim::summary "routed" s_axi_aclk]
lappend lines {} {*}[clock_trim::slew_by_level clk]
foreach skew [port_clock::port_skews] {
    lassign $skew clock corner name offset mean
    lappend lines [format "%-10s %-4s port skew %.3f ns at %s, mean %.3f ns" $clock $corner $offset $name $mean]
}
lappend lines {} [slack_summary] [data_slew_line {data nets}]

# Tree cells' power with every clock net toggling at its clock's rate, the
# gating not counted: a basis for comparing trees, not the workload's
set power_file [report_file routed_tree_${stage}_power.txt]
report_power -corner slow > $power_file
set channel [open $power_file]
set text [read $channel]
close $channel
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "no Clock group in $power_file"
}
lappend lines [format "clock network power at slow, default activity: %.2f mW" [expr {1e3 * $total}]]
write_report routed_tree_$stage.txt $lines
puts [join $lines \n]
report_clock_trees [report_file routed_tree_${stage}_clock_trees.txt]
