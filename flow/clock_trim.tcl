# ----------------------------------------------------------------------------
# clock_trim.tcl  Skew trim of a built clk tree
# ----------------------------------------------------------------------------

namespace eval clock_trim {
    variable changes {}
    variable pads 0
}

proc clock_trim::clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc clock_trim::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc clock_trim::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc clock_trim::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_trim::percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# {iterm ns} for every sink of a clock at the slow corner, by the flow's
# own measure (midpoint of early and late arrival)
proc clock_trim::arrivals {{clock clk}} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        lappend found [list [sta::sta_to_db_pin $pin] [expr {1e9 * [dict get $corners slow]}]]
    }
    return $found
}

# Late slow arrival of a rising clk at a driver pin, in ns
proc clock_trim::driver_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { return 0.0 }
    set vertex [lindex [$pin vertices] 0]
    set arrival 0.0
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner edge
        if {$clock eq "clk" && $corner eq "slow" && $edge eq "rise"} { set arrival [expr {1e9 * $time}] }
    }
    return $arrival
}

# Clock gates above a cell and the port at the root
proc clock_trim::gates_above {inst} {
    set gates {}
    while 1 {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
        set input [clock_input $inst]
        if {$input eq "NULL"} { lappend gates ?; break }
        set net [$input getNet]
        set driver [driver $net]
        if {$driver eq "NULL"} { lappend gates [[lindex [$net getBTerms] 0] getName]; break }
        set inst [$driver getInst]
    }
    return $gates
}

proc clock_trim::summary {label {clock clk}} {
    set times [lmap sink [arrivals $clock] {lindex $sink 1}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %-22s sinks %5d mean %.3f min %.3f max %.3f skew %.3f p1 %.3f p99 %.3f" $clock $label [llength $times] \
        $mean $low $high [expr {$high - $low}] [percentile $times 0.01] [percentile $times 0.99]]
    puts $line
    return $line
}

# Fills, for every tree cell, subtree(cell) {min max sum count} of the sink
# arrivals below it, depth(cell), parent(cell) and the sinks it drives
# directly. Returns the cells root first.
proc clock_trim::subtrees {sinks} {
    variable subtree
    variable depth
    variable parent
    variable direct
    array unset subtree
    array unset depth
    array unset parent
    array unset direct
    foreach sink $sinks {
        lassign $sink iterm time
        set net [$iterm getNet]
        set chain {}
        while 1 {
            set driver [driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            lappend chain $inst
            set input [clock_input $inst]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
        set length [llength $chain]
        if {$length} { lappend direct([lindex $chain 0]) [list $iterm $time] }
        for {set i 0} {$i < $length} {incr i} {
            set inst [lindex $chain $i]
            set depth($inst) [expr {$length - 1 - $i}]
            if {$i + 1 < $length} { set parent($inst) [lindex $chain [expr {$i + 1}]] }
            if {[info exists subtree($inst)]} {
                lassign $subtree($inst) low high sum count
                set subtree($inst) [list [expr {min($low, $time)}] [expr {max($high, $time)}] [expr {$sum + $time}] [expr {$count + 1}]]
            } else {
                set subtree($inst) [list $time $time $time 1]
            }
        }
    }
    set order {}
    foreach inst [array names subtree] { lappend order [list $depth($inst) $inst] }
    return [lmap pair [lsort -integer -index 0 $order] {lindex $pair 1}]
}

# ============================================================================
# Reassignment of far leaf buffers
# ============================================================================

# A buffer fed over more than limit um moves to the nearest buffer-driven
# net with the same gates above it, fewer than max_fanout loads and a driver
# arrival from window ns earlier to 0.02 ns later, if that net is less than
# half as far.
proc clock_trim::reassign {limit window max_fanout} {
    variable changes
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]

    # Taps: clock nets driven by a buffer whose loads are all buffers
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver $net]
        if {$driver eq "NULL"} continue
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set buffers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
                set buffers_only 0
                break
            }
        }
        if {!$buffers_only} continue
        set arrival [driver_arrival $driver]
        if {$arrival <= 0.0} {
            puts "no clk arrival at [[$driver getInst] getName]"
            continue
        }
        lappend taps [list $net $driver $arrival [gates_above [$driver getInst]]]
        set fanout($net) [expr {[llength [$net getITerms]] - 1}]
    }

    set moved 0
    foreach tap $taps {
        lassign $tap net driver arrival gates
        lassign [centre [$driver getInst]] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} continue
            lassign [centre [$iterm getInst]] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($scale)}]
            if {$distance <= $limit} continue
            set best ""
            set best_distance $distance
            foreach other $taps {
                lassign $other other_net other_driver other_arrival other_gates
                if {$other_net eq $net || $fanout($other_net) >= $max_fanout || $other_gates ne $gates} continue
                if {$other_arrival > $arrival + 0.02 || $other_arrival < $arrival - $window} continue
                lassign [centre [$other_driver getInst]] other_x other_y
                set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($scale)}]
                if {$other_distance < $best_distance} {
                    set best $other_net
                    set best_distance $other_distance
                }
            }
            if {$best eq "" || $best_distance >= 0.5 * $distance} continue
            $iterm disconnect
            $iterm connect $best
            incr fanout($best)
            incr fanout($net) -1
            incr moved
            lappend changes [format "reassign %s from %s (%.0f um) to %s (%.0f um)" \
                [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_distance]
        }
    }
    puts "Reassigned $moved leaf buffers fed over more than $limit um."
    estimate_parasitics -placement
    return $moved
}

# Loads of a buffer's input net once the buffer is removed and its own loads
# join that net
proc clock_trim::merged_fanout {inst} {
    set loads 0
    foreach iterm [list [clock_input $inst] [output $inst]] {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 1000 }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "INPUT"} { incr loads }
        }
    }
    return [expr {$loads - 1}]
}

# {net driver inst} of every clock net that a buffer of the clock's tree
# drives
proc clock_trim::buffer_nets {clock} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[lindex [gates_above $inst] end] ne $clock} continue
        lappend found [list $net $driver $inst]
    }
    return $found
}

# ============================================================================
# Leaf buffers beside their sinks
# ============================================================================

# The tree builder places a leaf buffer on its topology's node. Where that
# node falls on a macro, legalisation puts the buffer at the nearest free
# row, which can be the macro's far side: the param0 read capture flops at
# the macro's pins were clocked over 370 um of wire at 232 ps of slew. A
# leaf buffer of the clock further than limit um from the sink nearest its
# sinks' centroid is moved onto that sink, where legalisation finds a row
# beside it. The s_axi_aclk registers are spread over the die, and moving
# its leaves onto them gave the bus tree 1 mm branch wires and 0.69 ns of
# port skew (route-a5).
proc clock_trim::relocate_leaves {clock limit} {
    variable changes
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set moved 0
    foreach found [buffer_nets $clock] {
        lassign $found net driver inst
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]]} continue
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} { set leaf 0; break }
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $x $y [$load getName]]
        }
        if {!$leaf || ![llength $sinks]} continue
        set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
        set nearest ""
        foreach sink $sinks {
            lassign $sink x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $sink
                set best $distance
            }
        }
        lassign [centre $inst] driver_x driver_y
        lassign $nearest x y name
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($scale)}]
        if {$distance <= $limit} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        lappend changes [format "relocate %s %.0f um to %s" [$inst getName] $distance $name]
    }
    puts "Moved $moved leaf buffers more than $limit um from their sinks."
    return $moved
}

# A sink of the clock further than limit um from its leaf buffer gets a
# buffer of its own beside it. Such wires go round the macros: in route-a5
# one param0 read capture flop 475 um from its leaf read 173 ps of slew at
# sign-off, while the placement estimate read it within the sink slew.
proc clock_trim::buffer_far_sinks {clock limit master} {
    variable changes
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set far {}
    foreach found [buffer_nets $clock] {
        lassign $found net driver inst
        lassign [$driver getAvgXY] ok driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]] || [string match sg13g2_buf_* [[$load getMaster] getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($scale)}]
            if {$distance > $limit} { lappend far [list $iterm $x $y $distance] }
        }
    }
    foreach sink $far {
        lassign $sink iterm x y distance
        set name clock_far_[incr ::clock_far_buffers]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $master \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
        lappend changes [format "buffer %s %.0f um from its leaf" [[$iterm getInst] getName] $distance]
    }
    puts "Buffered [llength $far] $clock sinks more than $limit um from their leaf buffers."
}

# ============================================================================
# Balancing round
# ============================================================================

# Root first over the tree of one clock, a delay buffer whose whole subtree
# stands late by half a step is removed, and a cell whose whole subtree
# stands early by half a step gets one pad cell on its output. No sink may
# leave the low or high quantile, and a path takes one change per round.
# Early sinks that share a net with later ones then get one pad for the
# group. A removal that would leave its input net over max_fanout loads is
# skipped: on route-a4 one left delaybuf_98_clk driving 17.
proc clock_trim::balance {clock step pad_cell max_fanout {parasitics {estimate_parasitics -placement}}
                           {low_fraction 0.005} {high_fraction 0.995}} {
    variable subtree
    variable parent
    variable direct
    variable changes
    variable pads
    uplevel #0 $parasitics
    set sinks [arrivals $clock]
    set times [lmap sink $sinks {lindex $sink 1}]
    set middle [percentile $times 0.5]
    set upper  [percentile $times $high_fraction]
    set lower  [percentile $times $low_fraction]
    set order [subtrees $sinks]

    array set taken {}
    set removed 0
    set padded 0
    foreach inst $order {
        if {[info exists parent($inst)] && [info exists taken($parent($inst))]} {
            set taken($inst) 1
            continue
        }
        lassign $subtree($inst) low high sum count
        set mean [expr {$sum / $count}]
        set name [$inst getName]
        if {[string match delaybuf_* $name] && $low - $step >= $lower && $mean >= $middle + $step / 2
            && [merged_fanout $inst] <= $max_fanout} {
            remove_buffers [get_cells $name]
            incr removed
            set taken($inst) 1
            lappend changes "remove $name mean [format %.3f $mean] low [format %.3f $low]"
            continue
        }
        if {$high + $step <= $upper && $mean <= $middle - $step / 2} {
            set out [output $inst]
            if {$out eq "NULL"} continue
            lassign [centre $inst] x y
            set pad clock_trim_pad_[incr pads]
            insert_buffer -net [[$out getNet] getName] -buffer_cell $pad_cell -location [list [um $x] [um $y]] \
                -buffer_name $pad -net_name $pad
            incr padded
            set taken($inst) 1
            lappend changes "pad $name mean [format %.3f $mean] high [format %.3f $high]"
        }
    }

    # Early sinks on a net with later loads
    set groups 0
    foreach inst $order {
        if {[info exists taken($inst)] || ![info exists direct($inst)]} continue
        set pins {}
        foreach pair $direct($inst) {
            lassign $pair iterm time
            if {$time + $step <= $upper && $time <= $middle - $step / 2} {
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $pins]} continue
        set out [output $inst]
        if {$out eq "NULL"} continue
        set x 0
        set y 0
        foreach pin $pins {
            lassign [centre [[sta::sta_to_db_pin $pin] getInst]] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set pad clock_trim_pad_[incr pads]
        insert_buffer -net [[$out getNet] getName] -load_pins $pins -buffer_cell $pad_cell -location [list [um $x] [um $y]] \
            -buffer_name $pad -net_name $pad
        incr groups
        lappend changes "pad [llength $pins] pins of [$inst getName]"
    }

    puts [format "$clock trim round: middle %.3f lower %.3f upper %.3f removed %d padded %d pin groups %d" \
        $middle $lower $upper $removed $padded $groups]
    return [expr {$removed + $padded + $groups}]
}
