# ----------------------------------------------------------------------------
# views_model.tcl  Liberty timing model of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Only this corner's Liberty and parasitics are loaded. With several corners
# in one session the fast model took the slow clock-to-output.
set corner  $::env(VIEWS_CORNER)
set out     $::env(VIEWS_OUT)
array set corner_lib {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $corner_lib($corner) stdcell_lib sram_lib

read_liberty $flow(platform)/lib/sg13g2_stdcell_$stdcell_lib.lib
foreach macro [list $flow(block_buffer) $flow(parameters)] {
    read_liberty $flow(sram)/lib/${macro}_$sram_lib.lib
}
read_db   $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints for the model
# ============================================================================

# The functional SDC, except that the clock ports get no driving cell and no
# port gets a load. A driving cell on a clock port is counted into every arc
# of the model, so the chip would read the block's hold better than it is.
# The loads are the chip's wires, which the model must leave out of its pin
# capacitances. Both are edited in the text, since a load set after the
# parasitics is timed wrongly until they are read again.
set channel [open $flow(sdc)]
set text [read $channel]
close $channel
set drivers [regexp -all -line {^\s*set_driving_cell\s} $text]
set edited  [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$drivers != $edited} {
    error "$flow(sdc): $drivers set_driving_cell lines, $edited of them could be limited to data inputs"
}
regsub -all -line {^\s*set_load\s.*$} $text {} text

set ::clock_tree_built 1
uplevel #0 $text

# ============================================================================
# Paths between the clocks
# ============================================================================

# Worst slack between the two clocks with sharp edges at both pins and the
# sign-off derates and uncertainty, pin skew included. Sign-off times these
# paths behind an sg13g2_buf_2, which delays the heavily loaded clk pin more
# than s_axi_aclk.
file mkdir $out/reports
set report [open $out/reports/crossings_$corner.txt w]
puts $report [format "%-12s %-12s %-6s %-6s %9s" launch capture corner check slack_ns]
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
        set slack [expr {[llength $paths] ? [format %9.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report [format "%-12s %-12s %-6s %-6s %9s" $launch $capture $corner $check $slack]
    }
}
close $report

# ============================================================================
# Model
# ============================================================================

# Derates and clock uncertainty stay out of the model, so that the chip
# applies its own once to the block's arcs as to any other cell.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        set_clock_uncertainty -from $launch -to $capture 0
    }
}

file mkdir $out/lib $out/sdc
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/sdc/erbach_tbr_model.sdc
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEWS_LEVEL)_$corner -cell_name $design \
    $out/lib/${design}_$corner.lib

# ============================================================================
# Clock insertion delay
# ============================================================================

# Rising-edge arrival from each clock pin at the clock pins of its flip-flops
# and SRAMs, without derate. Clock gates are no sinks. It is measured with an
# ideal edge at the pin, as the model sees it, and again behind the
# sg13g2_buf_2 that sign-off assumes, because the clk pin's load makes the
# two differ.
proc report_insertion {report corner drive} {
    foreach clock {clk s_axi_aclk} {
        set groups [dict create flops {} macros {}]
        foreach pin [all_registers -clock_pins -clock $clock] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match *lgcp* $master]} continue
            set group [expr {[string match RM_IHPSG13* $master] ? "macros" : "flops"}]
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            dict lappend groups $group [expr {($late + $early) / 2.0}]
        }
        dict for {group arrivals} $groups {
            if {![llength $arrivals]} continue
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-12s %-6s %-12s %-8s %6d %8.3f %8.3f %8.3f" $clock $corner $drive $group \
                [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}

set report [open $out/reports/clock_insertion_$corner.txt w]
puts $report [format "%-12s %-6s %-12s %-8s %6s %8s %8s %8s" clock corner drive sinks count mean_ns min_ns max_ns]
report_insertion $report $corner ideal
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk s_axi_aclk}]
report_insertion $report $corner sg13g2_buf_2
close $report
