# ----------------------------------------------------------------------------
# clock_trim_tree.tcl  Clock trees of cts.tcl on a placement copy
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] ..]
source $flow_dir/common.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/reports.tcl

# common.tcl fixes the flow's own thread count. A trial runs beside the
# flow, so it takes the count that make passes.
if {[info exists ::env(FLOW_THREADS)]} { set_thread_count $::env(FLOW_THREADS) }

# The tree section of cts.tcl runs as it stands, so that the trial always
# starts from the flow's own tree. The section ends where the tree matching
# begins, which touches only s_axi_aclk.
set channel [open $flow_dir/cts.tcl]
set stage_script [read $channel]
close $channel
if {![regexp {\nopen_stage 7_place\n(.*?)\n# =+\n# Tree matching\n} $stage_script -> tree_script]} {
    error "no clock tree section between open_stage 7_place and Tree matching in cts.tcl"
}

open_stage 7_place
uplevel #0 $tree_script

set ::clock_tree_built 1
report_clock_trees [report_file clock_trees_built.txt]
save_stage 8_tree
