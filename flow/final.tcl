# ----------------------------------------------------------------------------
# final.tcl  Extraction, final database, netlist and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# Port-register step on (1) or off (0). It sizes the clock paths of late
# clk port registers and is dropped once the tree holds the port skew. The
# port skews are reported either way, and the stage fails on a miss only
# while the step is on.
set final_port_clock_step 1

set ::clock_tree_built 1
open_stage 10_eco

# Late port registers of clk: their clock paths sized up on the routed
# extraction, and rerouted, with extraction and routing on eight threads as
# in the ECO (port_clock.tcl)
set ::eco_threads 8
set_thread_count $::eco_threads
if {$final_port_clock_step} {
    port_clock::run
}

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 11_final
write_def     $flow(build)/11_final.def
write_verilog $flow(build)/11_final.v
write_verilog -include_pwr_gnd $flow(build)/11_final_power.v

# ============================================================================
# Reports
# ============================================================================

# Extraction by the kit's rules. The extracted corner is none of the timing
# corners, so the parasitics go through a SPEF file to both of them. Without
# that the reports below read wires without resistance or capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow(build)/11_final.spef
read_extraction $flow(build)/11_final.spef
report_clock_trees  [report_file clock_trees_final.txt]
if {$flow(clock_distribution) eq "regions"} {
    write_report clock_regions_final.txt [concat \
        [clock_regions::table "final extraction" [clock_regions::arrivals]] {{}} \
        [clock_trim::slew_by_level clk]]
}
report_stage_timing [report_file final_timing.txt]
port_clock::report_final $final_port_clock_step
