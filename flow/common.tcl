# ----------------------------------------------------------------------------
# common.tcl  Database, library and constraint loading for every stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set flow(wire_rc) [file join [file dirname [info script]] wire_rc.tcl]

set_thread_count $flow(threads)

proc read_libraries {} {
    global flow
    define_corners slow fast
    foreach {corner stdcell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $corner $flow(platform)/lib/sg13g2_stdcell_$stdcell.lib
        foreach macro [list $flow(block_buffer) $flow(parameters)] {
            read_liberty -corner $corner $flow(sram)/lib/${macro}_$sram.lib
        }
    }
}

# Constraints as the flow times them: scan_en free, clocks ideal until the
# tree is built.
proc read_constraints {} {
    global flow
    set ::scan_paths_timed 1
    uplevel #0 [list source $flow(sdc)]
    source $flow(platform)/setRC.tcl
    dict for {layer ohms} $flow(via_resistance) {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }

    # The platform's wire capacitances, scaled for each corner as sign-off
    # scales its extraction
    set channel [open $flow(platform)/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    set scaled 0
    dict for {corner scale} $flow(capacitance_scale) {
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line] || [set at [lsearch -exact $line -capacitance]] < 0} continue
            set command [lreplace $line [expr {$at + 1}] [expr {$at + 1}] [expr {[lindex $line [expr {$at + 1}]] * $scale}]]
            {*}$command -corner $corner
            incr scaled
        }
    }
    if {!$scaled} {
        error "no wire capacitance found in $flow(platform)/setRC.tcl"
    }

    # Wire and via RC calibrated on a routed extraction replace the
    # platform's, which read resistance 1.4 to 5.8 times too high
    source $flow(wire_rc)
}

# Clock nets on the clock layers of route_settings.tcl, both in routing and
# in the placement estimate of every corner
proc set_flow_routing_layers {} {
    global flow
    set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
    foreach corner [dict keys $flow(capacitance_scale)] {
        set_wire_rc -clock -layers $flow(clock_layers) -corner $corner
    }
}

# An extracted SPEF goes to each corner with sign-off's capacitance scale.
# The scaled copy is written under a name of this process and then renamed
# over the corner's file, so that a session that is reading the same copy
# keeps whole content: a session that rewrote the copies in place stopped
# route-a6's timing views at the fast model.
proc read_extraction {spef} {
    global flow
    dict for {corner scale} $flow(capacitance_scale) {
        set scaled [file rootname $spef]_$corner.spef
        set partial $scaled.[pid]
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $partial
        if {[lindex [exec grep -m1 {^\*C_UNIT} $partial] 1] != $scale} {
            file delete $partial
            error "cannot scale the capacitance unit of $spef"
        }
        file rename -force $partial $scaled
    }
    read_scaled_extraction $spef
    reselect_port_references [list read_scaled_extraction $spef]
}

proc read_scaled_extraction {spef} {
    global flow
    foreach corner [dict keys $flow(capacitance_scale)] {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# The port budgets count from a reference register that at_mean_arrival
# picks when the constraints are read, from the parasitics of that moment.
# A stage that opened its database read them with none, and the ECO of
# route-a6 then timed the s_axi_rdata ports against one of their own flops,
# 0.21 ns earlier than the register that sign-off picks on the extraction:
# it read their output hold at +0.151 ns at fast, and sign-off at -0.057.
# Once a stage's parasitics are in place, the constraints are read again,
# and the parasitics once more, since a load that the constraints set after
# them is timed wrongly until they are read again.
proc reselect_port_references {parasitics} {
    global flow
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    array unset ::clock_arrival::chosen
    uplevel #0 [list source $flow(sdc)]
    uplevel #0 $parasitics
    foreach clock {clk s_axi_aclk} {
        foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
            puts "port budgets of $clock count from [lindex [split $key ,] 1]"
        }
    }
}

# Worst slew of the data pins over both corners (ns), its pin, and the
# number of data nets with a pin over the given slew. Before the tree is
# built the timer counts a clock gate's output pin as data, so the nets
# marked as clock nets are left out too.
proc data_slew {target} {
    set worst 0.0
    set worst_pin ""
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew <= $target && $slew <= $worst} continue
        if {[get_property $pin is_clock]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $target} {
            dict set nets [$net getName] 1
        }
    }
    return [list $worst $worst_pin [dict size $nets]]
}

proc data_slew_line {label} {
    global flow
    lassign [data_slew $flow(data_slew)] worst pin nets
    return [format "%-32s data slew worst %6.3f ns at %s, %d nets over %.2f ns" \
        $label $worst $pin $nets $flow(data_slew)]
}

# The data slew target is a design limit in the session. OpenSTA has no
# command that removes one, so it is lifted by a design limit above every
# Liberty limit, after which each pin is checked against Liberty's again.
proc set_data_slew_target {} {
    global flow
    set_max_transition $flow(data_slew) [current_design]
}

proc lift_data_slew_target {} {
    set_max_transition 1000.0 [current_design]
}

# Repair leaves a net that case analysis holds constant alone, and test_mode
# then reached every clock gate and reset bypass unbuffered, with 12.8 ns
# of slew at sign-off. Its case analysis is lifted while repair runs.
# Repair to Liberty's limits comes first and splits the large fan-outs, and
# a second repair then brings the data nets to the target. With the target
# from the start, repair_design at placement ran for over 15 minutes on the
# first unbuffered reset fan-out, estimating its wire again after each
# buffer. The data slew lines before and after are printed and returned.
proc repair_electrical {{margin ""}} {
    global flow
    if {$margin eq ""} { set margin $flow(electrical_margin) }
    set lines [list [data_slew_line "before electrical repair"]]

    unset_case_analysis [get_ports $flow(static_inputs)]
    lift_data_slew_target
    repair_design -slew_margin $margin -cap_margin $margin \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    set_data_slew_target
    repair_design -slew_margin $margin -cap_margin $margin \
        -max_utilization [expr {100 * $flow(max_utilization)}]
    set_case_analysis 0 [get_ports $flow(static_inputs)]

    lappend lines [data_slew_line "after electrical repair"]
    puts [join $lines \n]
    return $lines
}

# repair_timing can string dozens of rebuffer cells in a row on one path
# and then fail on it. A chain of 34 such buffers held 4.3 ns of a -0.23 ns
# path after the tree stage, and the path met timing once it was gone.
# Chains of min_length or more single-load rebuffer cells are removed.
# The cell that drove each chain then drives the chain's whole load: after
# route-a6's global-route repair one nand3_1 was left at 1.96 ns of slew,
# so electrical repair follows at once, and the drivers' slews before and
# after it are reported.
proc remove_rebuffer_chains {min_length {report ""} {margin ""}} {
    global flow
    set block [ord::get_db_block]
    set next {}
    set inner {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set inner [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    set lengths {}
    set drivers {}
    dict for {head load} $next {
        if {[dict exists $inner $head]} continue
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
            lappend lengths [llength $chain]
            foreach iterm [[[[$block findInst $head] findITerm A] getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
            }
        }
    }
    set lines [list "Rebuffer chains of $min_length or more: [llength $lengths] ([join [lsort -integer -decreasing $lengths] {, }] cells)"]

    # remove_buffers with no argument strips every buffer, the clock tree too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }

    # Chain drivers
    lappend lines [data_slew_line "after chain removal"]
    foreach driver $drivers {
        lappend lines "  chain driver [join $driver /] after removal: [driver_slew {*}$driver]"
    }
    puts [join $lines \n]

    lappend lines {*}[repair_electrical $margin]
    foreach driver $drivers {
        set line "  chain driver [join $driver /] after repair: [driver_slew {*}$driver]"
        puts $line
        lappend lines $line
    }
    if {$report ne ""} {
        write_report $report $lines
    }
    return [llength $names]
}

# Master, load count and worst load slew of a cell's output pin, for the
# reports
proc driver_slew {name output} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "removed" }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} { return "unconnected" }
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return [format "%s, %d loads, worst slew %.3f ns" [[$inst getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] $worst]
}

# Spare flip-flops stand alone, 110 um apart, and the tree builder hung some
# of them on upper tree nets, where sign-off read up to 0.4 ns of slew at
# their clock pins. A register clock pin whose estimated slew exceeds the
# given one gets a buffer of its own beside it.
proc buffer_slow_clock_sinks {slew master} {
    estimate_parasitics -placement
    set slow {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $slew} { lappend slow $pin }
    }
    foreach pin $slow {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        set name clock_sink_[incr ::clock_sink_buffers]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $master \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
    }
    puts "Buffered [llength $slow] register clock pins with a slew over $slew ns."
}

# The tree builder drives a gated clock of 16 registers from one buffer,
# above Liberty's fanout limit of 8. The sinks of such a net are split by
# position into groups of at most cts_cluster_size, each behind a new buffer
# of the driver's master.
proc split_clock_nets {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
            if {[$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq "" || [llength $sinks] <= $limit} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} { set master sg13g2_buf_4 }
        set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        set sinks [lsort -integer -index 0 $sinks]
        for {set first 0} {$first < [llength $sinks]} {incr first $size} {
            set group [lrange $sinks $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set pins [lmap sink $group {sta::find_pin [lindex $sink 2]}]
            set name clock_split_[incr ::clock_split_buffers]
            insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $master \
                -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
        }
        incr split
    }
    puts "Split $split clock nets over a fanout of $limit."
}

proc open_stage {name} {
    global flow
    read_libraries
    read_db $flow(build)/$name.odb
    read_constraints
    set_dont_use $flow(dont_use)
}

proc save_stage {name} {
    global flow
    write_db $flow(build)/$name.odb
}

proc report_file {name} {
    global flow
    file mkdir $flow(build)/reports
    return $flow(build)/reports/$name
}

proc write_report {name lines} {
    set channel [open [report_file $name] w]
    puts $channel [join $lines \n]
    close $channel
}

proc um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Macros of one master, in the order of their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# The flip-flop of a named register. Synthesis also names tie cells after
# their register, so only cells with a clock pin count.
proc register_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] != 0} continue
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] flip-flops, expected exactly one"
    }
    return [lindex $found 0]
}

# The instance that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}
