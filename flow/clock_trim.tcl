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

# ============================================================================
# Lone registers
# ============================================================================

# The spare flip-flops stand alone on a 110 um grid, so the builder hangs
# them on trunk nets or on leaves far away. Each was then given a buffer of
# its own, one stage more than its neighbours, and reached its clock 0.3 to
# 0.5 ns after the median on global routes (trial t10). A register pin of
# the ungated tree on a net that also feeds buffers, or further than reach
# um from its leaf buffer, moves to the nearest ungated leaf net within
# reach that drives fewer than max_fanout pins, all of them flip-flops.
# Clock gates and SRAMs keep their place, since their branches are built
# to arrive earlier.
# Tree buffers of the clock that drive nothing, and then the buffers above
# them that are left with no load. A leaf whose sinks all lay beyond reach
# is emptied by attach_lone_sinks.
proc clock_trim::remove_empty_buffers {clock} {
    variable changes
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach entry [buffer_nets $clock] {
            lassign $entry net driver inst
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { incr loads }
            }
            if {$loads || [llength [$net getBTerms]]} continue
            lappend changes "remove [$inst getName], which drives nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "$clock tree buffers removed for driving nothing: $removed"
    return $removed
}

proc clock_trim::attach_lone_sinks {clock reach max_fanout} {
    variable changes
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set leaves {}
    set lone {}
    foreach found [buffer_nets $clock] {
        lassign $found net driver inst
        if {[gates_above $inst] ne [list $clock]} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        set sinks {}
        set feeds_buffers 0
        set feeds_others 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set feeds_buffers 1
            } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($scale)}]]
            } else {
                set feeds_others 1
            }
        }
        if {!$feeds_buffers && !$feeds_others} {
            dict set leaves $net [list $driver_x $driver_y [expr {[llength [$net getITerms]] - 1}]]
        }
        foreach sink $sinks {
            if {$feeds_buffers || [lindex $sink 3] > $reach} { lappend lone [concat $sink [list $net]] }
        }
    }

    set moved 0
    foreach sink $lone {
        lassign $sink iterm x y distance net
        set best ""
        set best_distance $reach
        dict for {leaf entry} $leaves {
            lassign $entry leaf_x leaf_y fanout
            if {$leaf eq $net || $fanout >= $max_fanout} continue
            set leaf_distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($scale)}]
            if {$leaf_distance < $best_distance} {
                set best $leaf
                set best_distance $leaf_distance
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
        incr moved
        lappend changes [format "attach %s from %s (%.0f um) to %s (%.0f um)" \
            [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_distance]
    }
    puts "Moved $moved of [llength $lone] lone $clock registers to leaf nets within $reach um."
    return $moved
}

# ============================================================================
# Clock gates at their sinks
# ============================================================================

# Groups of {x y iterm} no wider than span um (half perimeter), split at
# the median of the longer side, so that the groups carry similar loads
proc clock_trim::split_groups {sinks span} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || $width + $height <= $span * $scale} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_groups [lrange $sorted $half end] $span]]
}

# Each clock gate of the clock whose sinks spread over more than span um
# is copied once for every further group of its sinks, and every gate
# stands at the centroid of its group. The copies share the enable and test
# inputs of their original, so each register keeps its gated clock. A gate
# that served sinks on both sides of a parameter macro had its branch
# wrapped round the macro, which reached the far flops 0.8 to 0.9 ns after
# the gate (route-a6).
proc clock_trim::place_gates {clock span} {
    variable changes
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        if {[lindex [gates_above $inst] end] ne $clock} continue
        lappend gates $inst
    }
    set copies 0
    foreach gate $gates {
        set output [output $gate]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $x $y $iterm]
        }
        if {![llength $sinks]} continue
        set groups [split_groups $sinks $span]
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            if {$index == 0} {
                set target $gate
            } else {
                set name "[$gate getName]_copy$index"
                set target [odb::dbInst_create $block [$gate getMaster] $name]
                foreach iterm [$gate getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
                    [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
                set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
                $copy_net setSigType CLOCK
                [$target findITerm [[$output getMTerm] getName]] connect $copy_net
                foreach sink $group {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr copies
            }
            $target setLocation $x $y
            $target setPlacementStatus PLACED
            incr index
        }
        if {[llength $groups] > 1} {
            lappend changes "gate [$gate getName]: [llength $sinks] sinks in [llength $groups] groups"
        }
    }
    puts "Placed [llength $gates] $clock clock gates at their sinks and added $copies copies for groups over $span um."
    return $copies
}

# ============================================================================
# Buffer sizes
# ============================================================================

# {inst {net height}} for every buffer of the clock's tree, the height
# counting the buffer levels between it and the sinks (0 drives sinks only)
proc clock_trim::heights {clock} {
    foreach entry [buffer_nets $clock] {
        lassign $entry net driver inst
        set buffer($inst) $net
        set height($inst) 0
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [array names buffer] {
            foreach iterm [$buffer($inst) getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                if {![info exists height($load)]} continue
                if {$height($load) + 1 > $height($inst)} {
                    set height($inst) [expr {$height($load) + 1}]
                    set changed 1
                }
            }
        }
    }
    set found {}
    foreach inst [array names buffer] {
        lappend found $inst [list $buffer($inst) $height($inst)]
    }
    return $found
}

# Worst slew at the loads of each level of the clock's tree, the largest
# over the corners loaded (the slow one), with the level's buffer count and
# masters, as report lines
proc clock_trim::slew_by_level {clock} {
    array set levels {}
    foreach {inst entry} [heights $clock] {
        lassign $entry net height
        lappend levels($height) [list $inst $net]
    }
    set lines [list [format "%-11s %5s %7s %9s  %s" clock level buffers "slew (ns)" masters]]
    foreach height [lsort -integer [array names levels]] {
        array unset count
        set worst 0.0
        foreach member $levels($height) {
            lassign $member inst net
            incr count([string map {sg13g2_ {}} [[$inst getMaster] getName]])
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        set masters [join [lmap master [lsort [array names count]] {string cat $master " " $count($master)}] ", "]
        lappend lines [format "%-11s %5d %7d %9.3f  %s" $clock $height [llength $levels($height)] $worst $masters]
    }
    return $lines
}

# The tree buffers of each of the lowest levels of the clock's tree take
# one size, the smallest of masters at which at least share of them see at
# most slew ns at their loads (slow corner, placement estimate). The others
# take the smallest size that meets the slew. One size a level keeps the
# balance that the builder gave each level; a size chosen for each load
# alone spread the registers over 1.0 ns. The trunk keeps its size, since
# each of its levels adds to the insertion delay: the designed trunk of the
# regions and the clock pin buffer (cells named clock_*) are left out.
proc clock_trim::size_buffers {clock masters slew levels share} {
    variable changes
    estimate_parasitics -placement
    array set buffer [heights $clock]
    foreach inst [array names buffer] {
        if {[string match clock_* [$inst getName]]} {
            unset buffer($inst)
            continue
        }
        lassign $buffer($inst) net height($inst)
        set buffer($inst) $net
    }

    # From the highest level down, so that each level is sized with its
    # input slews final
    set resized 0
    for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
        set members {}
        foreach inst [array names buffer] {
            if {$height($inst) != $level} continue
            set loads {}
            foreach iterm [$buffer($inst) getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            lappend members [list $inst [[$inst getMaster] getName] $loads]
        }
        if {![llength $members]} continue

        # Smallest size that serves the share
        set level_master ""
        foreach master $masters {
            foreach member $members {
                [lindex $member 0] swapMaster [[ord::get_db] findMaster $master]
            }
            set met 0
            foreach member $members {
                set worst [tcl::mathfunc::max {*}[lmap pin [lindex $member 2] {get_property $pin slew_max}]]
                if {$worst <= $slew} { incr met }
            }
            if {$met >= $share * [llength $members]} {
                set level_master $master
                break
            }
        }
        if {$level_master eq ""} { set level_master [lindex $masters end] }

        # Larger sizes where the level's size misses the slew
        set from [lsearch -exact $masters $level_master]
        set bigger 0
        foreach member $members {
            lassign $member inst original loads
            foreach master [lrange $masters $from end] {
                $inst swapMaster [[ord::get_db] findMaster $master]
                set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
                if {$worst <= $slew} break
            }
            if {[[$inst getMaster] getName] ne $level_master} { incr bigger }
            if {[[$inst getMaster] getName] ne $original} {
                incr resized
                lappend changes "size [$inst getName] $original to [[$inst getMaster] getName]"
            }
        }
        puts "$clock tree level $level: [llength $members] buffers sized to $level_master, $bigger larger for their slew"
    }
    return $resized
}

# ============================================================================
# Leaf sizes for skew
# ============================================================================

# On the parasitics in place, each tree buffer of the clock that drives
# registers takes a larger size where their mean arrival stands more than
# window ns after the median of all sinks, and a smaller one where it
# stands more than window ns before it, within masters and as long as its
# loads keep at most slew ns. A driver more than window plus two steps
# late takes the largest size. Every estimate before routing read the clk
# skew 0.25 to 0.28 ns better than the route, so this runs on the routed
# extraction, where pads would need room and new wires.
proc clock_trim::size_for_skew {clock masters step window slew} {
    variable direct
    variable changes
    set sinks [arrivals $clock]
    set middle [percentile [lmap sink $sinks {lindex $sink 1}] 0.5]
    subtrees $sinks
    set faster 0
    set slower 0
    foreach inst [array names direct] {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $masters $master]
        if {$index < 0 || ![string match sg13g2_buf_* $master]} continue
        set times [lmap pair $direct($inst) {lindex $pair 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$mean > $middle + $window && $index + 1 < [llength $masters]} {
            set target [lindex $masters [expr {$mean > $middle + $window + 2 * $step ? [llength $masters] - 1 : $index + 1}]]
        } elseif {$mean < $middle - $window && $index > 0} {
            set target [lindex $masters [expr {$index - 1}]]
        } else {
            continue
        }
        set output [output $inst]
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] > $slew} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        if {[lsearch -exact $masters $target] > $index} { incr faster } else { incr slower }
        lappend changes [format "size %s %s to %s, sinks at %.3f against %.3f" [$inst getName] $master $target $mean $middle]
    }
    puts [format "$clock leaf sizes for skew: median %.3f ns, %d drivers larger, %d smaller" $middle $faster $slower]
    return [expr {$faster + $slower}]
}

# On the routed extraction, each buffer of the clock's tree whose loads see
# more than slew ns takes the next size up, once (the 0.16 ns clock slew
# rule at slow, specification section 3.7). The tree stage sizes on
# placement estimates, and its pad stages come after the sizing: in trial
# t18 a builder buffer above channel_a's registers read 0.182 ns and one
# of its short pad stages 0.176 ns on the ECO's extraction.
proc clock_trim::size_for_slew {clock masters slew} {
    variable changes
    set resized 0
    foreach {inst entry} [heights $clock] {
        lassign $entry net height
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $masters $master]
        if {$index < 0 || $index + 1 >= [llength $masters]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $slew} continue
        set target [lindex $masters [expr {$index + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $target]
        incr resized
        lappend changes [format "size %s %s to %s, level %d, %.3f ns at its loads" [$inst getName] $master $target $height $worst]
    }
    puts "$clock tree buffers sized up for the clock slew rule: $resized"
    return $resized
}
