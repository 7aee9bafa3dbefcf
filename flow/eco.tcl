# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the extracted routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] b0_margin.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

set ::clock_tree_built 1
open_stage 10_route
set block [ord::get_db_block]

# Repair, extraction and routing run on eight threads here. The result
# depends on the count, so it is fixed.
set ::eco_threads 8
set_thread_count $::eco_threads

rename_nets_of_instances
set fixed_cells [unfix_cells]

# The output nets of the reset synchronizers' last stages are kept as they
# are routed. With the clear arcs timed, the clear paths start there, and in
# the third repair pass of run rel13e repair tried to buffer
# core_reset_sync.stage2 and stopped the stage (RSZ-0074): the global route
# that the router rebuilds from that net's wires reached one of its two pins.
# Each net reaches two cells within about 20 um of the stage, so a buffer
# there has nothing to shorten; repair still sizes the stage and sizes and
# buffers the reset tree below it. The mark is taken off before the
# database is saved.
set sync_nets [keep_synchronizer_outputs {core_reset_sync.stage2* axi_reset_sync.*stage3*}]

# Setup margin of each repair pass, in ns, and the number of passes
set eco_setup_margins {0.05 0.10 0.15 0.20}
set eco_passes [llength $eco_setup_margins]
# A pin within this share of its slew or capacitance limit, or of the data
# slew target, on the flow's extraction counts as over it
set eco_electrical_margin 0.05

# Hold margin of each repair, and the least setup and hold at which the
# routed result counts as clean. The flow times both corners in one session,
# and its port budgets count from the one register nearest the mean at both,
# while sign-off picks one at each corner; the criterion keeps 0.04 ns for
# that. At 0.06 ns, route-a6 spent three passes on a scan path that stayed
# at +0.055 ns.
set eco_hold_margin 0.10
set eco_clean_setup 0.0
set eco_clean_hold  0.04

# Driver of a net that repair leaves over a limit
set eco_drive_buffer sg13g2_buf_8

extract 10_eco_input
report_stage_timing [report_file eco_timing_before.txt]
report_clock_trees  [report_file clock_trees_routed.txt]

set_eco_routing

# ============================================================================
# ECO input
# ============================================================================

# The slacks and near violators of the input, and the gap between the clk
# and s_axi_aclk register means at each corner
lassign [worst_slacks] setup hold
set eco_summary [list [format "ECO from setup %.3f hold %.3f ns, %d pins within %d %% of a slew or capacitance limit or the data slew target" \
    [expr {1e9 * $setup}] [expr {1e9 * $hold}] [llength [eco_near_violators $eco_electrical_margin]] \
    [expr {round(100 * $eco_electrical_margin)}]]]
puts [lindex $eco_summary end]
set gap [tree_gap]
puts "tree gap before trim: $gap"
set snapshot [eco_snapshot]
global_route -start_incremental
set ::eco_empty_nets {}

# ============================================================================
# Region means
# ============================================================================

# The region means of the clk distribution matched again on the extraction
# (clock_regions.tcl), before the bus clock trim, which then allows for the
# expected shift of the clk mean.
set region_lines {}
if {$flow(clock_distribution) eq "regions"} {
    set arrivals [clock_regions::arrivals]
    set region_lines [clock_regions::table "routed extraction, ECO input" $arrivals]
    set pad_input [clock_regions::pad_input $flow(delay_stages)]
    set clock_regions::changes {}
    set shifts [clock_regions::match_routed $flow(delay_stages) $flow(cts_buffer_distance) $flow(region_match)]
    set shift [clock_regions::mean_shift $arrivals $shifts]
    lappend region_lines {} {*}$clock_regions::changes
    lappend region_lines [format "expected shift of the clk mean: %s" [join [lmap {c t} $shift {format "%s %.3f ns" $c $t}] ", "]]
    puts [join $region_lines \n]
    dict for {corner time} $shift {
        dict set gap $corner [expr {[dict get $gap $corner] + $time}]
    }
    puts "tree gap expected after the region changes: $gap"
}

# ============================================================================
# Bus clock trim
# ============================================================================

# The delay stages were chosen at the tree stage on placement estimates,
# which read the clk tree 0.42 ns (slow) and 0.27 ns (fast) slower than the
# extraction of route-a1 did, so the s_axi_aclk tree came out 0.69 and
# 0.25 ns late. Stages are taken out while each brings the gap nearer to
# zero at the worse corner (eco_remove_stage); the empty output nets go
# only after detailed routing.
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
foreach inst $trimmed {
    lappend ::eco_empty_nets [eco_remove_stage $inst]
}

# ============================================================================
# Clock leaf sizes
# ============================================================================

# Every estimate before routing read the clk skew 0.25 ns better than the
# route, so the leaf buffers are sized for skew here, on the extraction,
# once, and only where a driver's registers stand more than skew_window
# from the median. Repair and the reroute below then treat the resized
# leaves as any other resized cell.
set skew_lines [list [clock_trim::summary "routed" clk]]
clock_trim::size_for_skew clk $flow(tree_buffer_sizes) $flow(skew_step) $flow(skew_window) $flow(tree_slew)
clock_trim::size_for_slew clk $flow(tree_buffer_sizes) $flow(tree_slew)
lappend skew_lines {*}$clock_trim::changes
if {$flow(clock_distribution) eq "regions"} {
    set clock_regions::changes {}
    clock_regions::pad_early_subtrees $flow(delay_stages) $flow(skew_pad_limit) $pad_input $shifts
    lappend skew_lines {*}$clock_regions::changes
}
write_report eco_clock_sizes.txt $skew_lines

# ============================================================================
# Repair
# ============================================================================

# Electrical repair first: route-a1 left 100 pins over the slew limit and
# 63 over the capacitance limit at the slow corner, on nets that came out
# longer than their global routes. Then setup and hold. On route-w4 an
# electrical repair whose new nets had no estimate split the reset fan-out
# with buf_1 cells that drove 0.5 pF once routed, when new nets had no
# wire at all; here they are estimated from their placement. The data slew
# target binds this repair, and the pins near a limit are read against
# Liberty's limits, as sign-off reads them, and against the target.
write_report eco_electrical_repair.txt [repair_electrical]
lift_data_slew_target
buffer_driver_of_pins [eco_near_violators $eco_electrical_margin] $eco_drive_buffer
apply_b0_margin $flow(b0_margin)
repair_timing -setup -setup_margin [lindex $eco_setup_margins 0] -repair_tns 100 -skip_buffer_removal \
    -max_utilization [expr {100 * $flow(max_utilization)}]
remove_b0_margin
repair_timing -hold -hold_margin $eco_hold_margin \
    -max_utilization [expr {100 * $flow(max_utilization)}]
puts "after repair:\n[slack_summary]"
puts "tree gap after repair: [tree_gap]"

set route_violations [eco_reroute $snapshot]

# ============================================================================
# Later passes
# ============================================================================

# The nets that repair made were sized on placement estimates. On the trial
# of this stage on route-a1 some of its buf_1 fan-out buffers drove up to
# 450 fF once routed, and on route-a2e the second pass read setup +0.043 ns
# on estimates and -0.132 ns once its 58 nets were routed, while sign-off
# read one SRAM output 1.5 % over its capacitance limit that the flow's
# extraction read within it. So the routed result is extracted again after
# each pass, and a further pass runs while a slack is missed or a pin is
# within eco_electrical_margin of its limit or of the data slew target.
# Each pass repairs setup with a larger margin, since each has shown the
# routed nets slower than their estimates.
for {set pass 2} {1} {incr pass} {
    extract 10_eco_pass$pass
    report_stage_timing [report_file eco_timing_pass$pass.txt]
    if {$flow(clock_distribution) eq "regions"} {
        lappend region_lines {} {*}[clock_regions::table "routed extraction, ECO pass $pass" [clock_regions::arrivals]]
    }
    lassign [worst_slacks] setup hold
    set near [eco_near_violators $eco_electrical_margin]
    lappend eco_summary "ECO pass $pass starts from setup [format %.3f [expr {1e9 * $setup}]]\
        hold [format %.3f [expr {1e9 * $hold}]] ns, [llength $near] pins within\
        [expr {round(100 * $eco_electrical_margin)}] % of a slew or capacitance limit or the data slew target,\
        $route_violations routing violations"
    puts [lindex $eco_summary end]
    if {![llength $near] && 1e9 * $setup >= $eco_clean_setup && 1e9 * $hold >= $eco_clean_hold} {
        lappend eco_summary "ECO: clean after [expr {$pass - 1}] repair passes"
        break
    }
    if {$pass > $eco_passes} {
        lappend eco_summary "ECO: $eco_passes passes made, the result is not clean"
        break
    }
    set margin [lindex $eco_setup_margins [expr {$pass - 1}]]
    set snapshot [eco_snapshot]
    global_route -start_incremental
    buffer_driver_of_pins $near $eco_drive_buffer
    apply_b0_margin $flow(b0_margin)
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    remove_b0_margin
    repair_timing -hold -hold_margin $eco_hold_margin \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    puts "after pass $pass (setup margin $margin ns):\n[slack_summary]"
    set route_violations [eco_reroute $snapshot]
}

write_report eco_clock_regions.txt $region_lines
foreach net $::eco_empty_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
lappend eco_summary "ECO: the last detailed route left $route_violations violations"
puts [join [lrange $eco_summary end-1 end] \n]
write_report eco_summary.txt $eco_summary
if {$route_violations} {
    error "the ECO's last detailed route left $route_violations violations (reports/eco_drc.rpt)"
}

check_antennas -report_file [report_file antennas_eco.txt]
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
fix_cells $fixed_cells
foreach net $sync_nets { $net setDoNotTouch 0 }
global_connect
save_stage 10_eco
