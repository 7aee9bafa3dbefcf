# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan-chain stitching and tracing on the database
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
    }
    return ""
}

# The gate that holds a scan output low in functional mode passes the
# chain in shift mode, so tracing goes through it.
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                  [string match scan_out_gate_* [$inst getName]]}]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# A flop whose RESET_B is driven by a tie cell has no reset, and its Q stays
# unknown after reset in functional mode.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# The input port that clocks a register, through clock gates and repeaters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Loads of a net, looking through repeaters: {iterms bterms}
proc net_loads {net} {
    set iterms {}
    set bterms {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend bterms $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [output_iterm $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            } else {
                lappend iterms $iterm
            }
        }
    }
    return [list $iterms $bterms]
}

# First stages of the reset synchronizers: scan flops whose D comes straight
# from a reset pin. Maps each to the flop that its Q feeds.
proc synchronizer_pairs {} {
    global flow
    set block [ord::get_db_block]
    set pairs {}
    foreach port $flow(reset_ports) {
        set net [[$block findBTerm $port] getNet]
        lassign [net_loads $net] iterms
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![is_scan_flop $inst] || [[$iterm getMTerm] getName] ne "D"} continue
            set second ""
            set q [[$inst findITerm Q] getNet]
            if {$q ne "NULL"} {
                lassign [net_loads $q] loads
                foreach load $loads {
                    if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} { set second [$load getInst] }
                }
            }
            if {$second eq ""} { error "reset synchronizer [$inst getName] has no second stage" }
            dict set pairs $inst $second
        }
    }
    return $pairs
}

# Location order: bands 50 um tall from the south, alternating east and west
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([um $y] / 50.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
    return [lmap item [lsort -integer -index 0 $sorted] {lindex $item 3}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Drive a scan output port from a flop's Q through an AND with test_mode,
# dropping the tie cell that the RTL left on it. The port then stays low in
# functional mode, as the RTL has it, and a reset that clears the last flop
# never reaches it.
proc drive_scan_out {port flop} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            } else {
                error "$port is driven by [$inst getName], not by a tie cell"
            }
        }
        $bterm disconnect
        odb::dbNet_destroy $old
    }
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $q connect $net
    }
    if {[llength [$net getBTerms]]} { error "the Q net of [$flop getName] already drives a port" }

    set index [string trim [string range $port [string first \[ $port] end] {[]}]
    set master [[ord::get_db] findMaster sg13g2_and2_1]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    lassign [$flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net test_mode]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated

    # The port keeps a buffer of its own, since buffer_ports passes over an
    # output that case analysis holds constant.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set out [odb::dbNet_create $block "${port}_net"]
    [$buffer findITerm X] connect $out
    $bterm connect $out
}

proc stitch_scan_chains {} {
    global flow
    set block [ord::get_db_block]
    set pairs [synchronizer_pairs]
    set seconds [dict values $pairs]

    set core {}
    set bus {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq "clk"} {
            set domain core
        } elseif {$clock eq $flow(bus_clock)} {
            set domain bus
        } else {
            error "cannot tell the clock of [$inst getName] (found '$clock')"
        }
        if {$inst in $seconds} continue
        lappend $domain $inst
    }

    # Each first synchronizer stage is followed by its own second stage, so
    # no chain ends on a first stage and its Q feeds one flop only.
    foreach domain {core bus} {
        set ordered {}
        foreach inst [serpentine [set $domain]] {
            lappend ordered $inst
            if {[dict exists $pairs $inst]} { lappend ordered [dict get $pairs $inst] }
        }
        set $domain $ordered
    }

    set core_chains [expr {$flow(chains) - 1}]
    set chains {}
    set start 0
    set total [llength $core]
    for {set c 0} {$c < $core_chains} {incr c} {
        set end [expr {($c + 1) * $total / $core_chains - 1}]
        if {[dict exists $pairs [lindex $core $end]]} { incr end }
        lappend chains [list $c clk [lrange $core $start $end]]
        set start [expr {$end + 1}]
    }
    lappend chains [list $flow(bus_chain) $flow(bus_clock) $bus]

    # A B0 tap register never ends a chain. Route-a3e ended one on bank 1's
    # comb_req_q, whose net then carried a long-wire buffer to scan_out.
    set b0_flops [lmap name $flow(b0_registers) {register_of $name}]

    set stitched {}
    foreach chain $chains {
        lassign $chain index clock flops
        if {![llength $flops]} { error "scan chain $index is empty" }

        # A port register cannot also drive scan_out, and scan_out must be
        # known after reset in functional mode, so the last flop that has a
        # reset and whose Q drives no port ends the chain.
        for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $flops $last]
            set q [[$flop findITerm Q] getNet]
            if {[dict exists $pairs $flop] || [dict exists $pairs [lindex $flops $last-1]]} continue
            if {![has_reset $flop] || $flop in $b0_flops} continue
            if {$q eq "NULL" || ![llength [$q getBTerms]]} break
        }
        if {$last < 0} { error "no flop of chain $index has a reset and drives no port" }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
        set previous [port_net "scan_in\[$index\]"]
        foreach flop $flops {
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_link_[$flop getName]"]
            }
            set previous [$q getNet]
        }
        drive_scan_out "scan_out\[$index\]" [lindex $flops end]
        lappend stitched [list $index $clock $flops]
    }
    return $stitched
}

# Follows chain index from its scan input to its scan output, through
# repeaters: the flops in order, or an error.
proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set target "scan_out\[$index\]"
    set flops {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} { error "chain $index is open after [llength $flops] flops" }
        lassign [net_loads $net] iterms bterms
        if {$target in [lmap bterm $bterms {$bterm getName}]} { return $flops }
        set next {}
        foreach iterm $iterms {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] != 1} {
            error "chain $index forks or stops after [llength $flops] flops ([llength $next] scan loads)"
        }
        set flop [lindex $next 0]
        if {[dict exists $seen $flop]} { error "chain $index loops at [$flop getName]" }
        dict set seen $flop 1
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
}
