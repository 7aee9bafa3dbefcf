# ----------------------------------------------------------------------------
# port_clock.tcl  Clock paths of late clk port registers sized up
# ----------------------------------------------------------------------------

# Sourced by final.tcl after common.tcl, route_settings.tcl, reports.tcl,
# eco_procs.tcl and clock_trim.tcl, on the routed database.
#
# Sign-off holds every register on a port path within 0.50 ns of the mean
# clk arrival at every corner (specification section 3.3). In the seventh
# start of run rel11 one such register, spare_0_flop, the first flop of
# scan chain 0 beside scan_in, stood 0.556 ns after the mean at slow,
# behind a far-sink buffer of the late trunk branch, and A0 failed
# sign-off on it. The ECO's leaf sizing moves a leaf by one size, too
# little for that, and no leaf near the mean lies within 600 um of that
# flop: the spare flip-flops of the south-west corner all hang on far-sink
# buffers of one late branch. Here each port register further than the
# window from the mean, on the routed extraction, has the buffers on its
# clock path sized up to the largest tree buffer, nearest the register
# first, until it lies within the window; the nets whose pins changed are
# then routed again as in the ECO. On the seventh start's final database
# two buffers (clkbuf_8_1__f_clk_regs and clkbuf_6_0_0_clk_regs, buf_8 to
# buf_16) took spare_0_flop from 0.556 to 0.390 ns after the mean on the
# unchanged wires, with the clk skew 1.032 to 1.042 ns and hold at fast
# +0.100 to +0.087 ns.

# The routed port skew of both clocks must stay skew_margin under
# skew_limit, sign-off's limit for clk (for s_axi_aclk sign-off allows 3 %
# of its period, 0.52 ns). The margin covers the spread of detailed routes
# of one commit, 0.04 to 0.1 ns. In rel11d the step's own estimate read
# 0.390 ns and the routed result 0.494 ns.
#
# The step acts only on a port register further than trigger from the mean,
# the limit less the margin, so that a tree that holds the port skew within
# it alone is left as routed; an outlier is then sized to within window,
# which leaves the margin for the reroute. In the release run rel12b the
# step, then triggered at 0.40 ns, sized one trunk buffer for a register at
# 0.419 ns.
namespace eval port_clock {
    variable trigger     0.45
    variable window      0.40
    variable skew_limit  0.50
    variable skew_margin 0.05
    variable lines       {}
}

# Registers on port paths in the functional mode, traced through the
# netlist: the registers that the data inputs reach through logic (clocks,
# resets and the test inputs that case analysis holds are left out) and
# those that drive the outputs through logic. OpenROAD's timer has no
# all_fanout. Clock gates and macros end a trace.
proc port_clock::is_register {master} {
    return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_dll* $master]}]
}

proc port_clock::registers {} {
    global flow
    set block [ord::get_db_block]
    set skip [concat clk s_axi_aclk $flow(reset_ports) $flow(static_inputs) scan_en]
    set names {}
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
        if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match *lgcp* $master]} continue
            if {[is_register $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { dict set names [$inst getName] 1 }
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        lappend queue [$bterm getNet]
    }
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match *lgcp* $master]} continue
            if {[is_register $master]} { dict set names [$inst getName] 1; continue }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach in [$inst getITerms] {
                if {[$in getIoType] ne "INPUT" || [$in getNet] eq "NULL"} continue
                if {[[$in getNet] getSigType] ni {POWER GROUND}} { lappend queue [$in getNet] }
            }
        }
    }
    return $names
}

# {name arrival} of every clk register sink at slow (ns), and their mean
proc port_clock::register_arrivals {} {
    set arrivals {}
    foreach found [clock_trim::arrivals clk] {
        lassign $found iterm arrival
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict set arrivals [[$iterm getInst] getName] $arrival
    }
    set total 0.0
    dict for {name arrival} $arrivals { set total [expr {$total + $arrival}] }
    return [list $arrivals [expr {$total / [dict size $arrivals]}]]
}

proc port_clock::note {line} {
    variable lines
    puts $line
    lappend lines $line
}

# The port registers further than trigger from the mean, as {name arrival}
proc port_clock::outliers {} {
    variable trigger
    set ports [registers]
    lassign [register_arrivals] arrivals mean
    set found {}
    set worst 0.0
    set worst_name ""
    dict for {name arrival} $arrivals {
        if {![dict exists $ports $name]} continue
        set offset [expr {abs($arrival - $mean)}]
        if {$offset > $worst} { set worst $offset; set worst_name $name }
        if {$offset > $trigger} { lappend found [list $name $arrival] }
    }
    note [format "clk registers %d, mean %.3f ns at slow; port registers %d, furthest %s at %.3f ns from the mean; %d over %.2f ns" \
        [dict size $arrivals] $mean [dict size $ports] $worst_name $worst [llength $found] $trigger]
    return [list $found $arrivals $mean]
}

# Sizes up the clock buffers on each outlier's path, nearest the register
# first, to the largest tree buffer, until the register is within the
# window. The timer reads the routed extraction of the unchanged wires, so
# each step is judged on the wires that will stay. Returns the cells
# resized.
proc port_clock::size_paths {found} {
    global flow
    variable window
    set block [ord::get_db_block]
    set largest [lindex $flow(tree_buffer_sizes) end]
    set resized 0
    foreach entry $found {
        lassign $entry name arrival
        set inst [$block findInst $name]
        set offset 0.0
        while 1 {
            lassign [register_arrivals] arrivals mean
            set offset [expr {[dict get $arrivals $name] - $mean}]
            if {abs($offset) <= $window || $offset < 0} break
            set input [clock_trim::clock_input $inst]
            if {$input eq "NULL"} break
            set driver [clock_trim::driver [$input getNet]]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] || $master eq $largest} continue
            replace_cell [get_cells [$inst getName]] $largest
            incr resized
            note [format "%s at %.3f ns from the mean: %s %s to %s" $name $offset [$inst getName] $master $largest]
        }
        note [format "%s now %.3f ns from the mean" $name $offset]
    }
    return $resized
}

# The stage's step: analysis on a routed extraction, then the moves and the
# reroute if any register is further than trigger from the mean
proc port_clock::run {} {
    global flow
    extract 11_port_clock_input
    lassign [outliers] found arrivals mean
    if {![llength $found]} {
        write_report port_clock.txt $port_clock::lines
        return 0
    }
    rename_nets_of_instances
    set fixed [unfix_cells]
    set_eco_routing
    set snapshot [eco_snapshot]
    global_route -start_incremental
    set resized [size_paths $found]
    set violations [eco_reroute $snapshot port_clock_drc.rpt]
    fix_cells $fixed
    note "detailed route left $violations violations"
    write_report port_clock.txt $port_clock::lines
    if {$violations} {
        error "the port registers' reroute left $violations violations (reports/port_clock_drc.rpt)"
    }
    if {![design_is_routed]} {
        error "unrouted nets remain after the port registers' clock moves"
    }
    return $resized
}

# Furthest port register from its clock's mean register arrival, for each
# clock and corner, as {clock corner register offset mean} in ns. The mean
# is taken over the clock's registers, SRAM clock pins left out.
proc port_clock::port_skews {} {
    set ports [registers]
    set skews {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ni {clk s_axi_aclk}} continue
        foreach corner {slow fast} {
            set times {}
            dict for {pin corners} $pins {
                dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {1e9 * [dict get $corners $corner]}]
            }
            set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            set worst 0.0
            set worst_name ""
            dict for {name time} $times {
                if {![dict exists $ports $name] || abs($time - $mean) <= $worst} continue
                set worst [expr {abs($time - $mean)}]
                set worst_name $name
            }
            if {$worst_name eq ""} { error "no port register of $clock found" }
            lappend skews [list $clock $corner $worst_name $worst $mean]
        }
    }
    if {[llength $skews] != 4} { error "port skews measured for [llength $skews] of 4 clock and corner pairs" }
    return $skews
}

# After the final extraction: the port skew of each clock at each corner.
# With the step on, a port skew over the limit less the margin stops the
# stage, since the step exists to hold it there.
proc port_clock::report_final {step} {
    variable lines
    variable skew_limit
    variable skew_margin
    set lines {}
    set bound [expr {$skew_limit - $skew_margin}]
    set misses {}
    foreach skew [port_skews] {
        lassign $skew clock corner name offset mean
        set verdict [expr {$offset <= $bound ? "within" : "over"}]
        note [format "%-10s %-4s port skew %.3f ns at %s, mean %.3f ns, %s %.2f ns" \
            $clock $corner $offset $name $mean $verdict $bound]
        if {$offset > $bound} { lappend misses "$clock $corner [format %.3f $offset] ns" }
    }
    note "port-register step [expr {$step ? "on" : "off"}]"
    write_report port_clock_final.txt $lines
    if {$step && [llength $misses]} {
        error "port skew over [format %.2f $bound] ns after the port-register step: [join $misses {, }]"
    }
}
