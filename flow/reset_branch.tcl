# ----------------------------------------------------------------------------
# reset_branch.tcl  Own branch for the timed core clears
# ----------------------------------------------------------------------------

# Sequential cells: flip-flops, clock gates and SRAMs
proc sequential_master {master} {
    foreach name {CLK A_CLK} {
        if {[$master findMTerm $name] ne "NULL"} { return 1 }
    }
    return 0
}

# Registers whose outputs reach the given pins and ports through logic
proc registers_behind {iterms bterms} {
    set nets {}
    foreach iterm $iterms { if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] } }
    foreach bterm $bterms { if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] } }
    set seen [dict create]
    set registers [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential_master [$inst getMaster]]} {
                dict set registers $inst 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    return [dict keys $registers]
}

# Moves the clears of the core registers that reach a port, an SRAM pin or
# an s_axi_aclk register onto a buffer of their own. Their clear paths are
# timed like data, and on the core reset's own tree they would sit 7 ns
# deep behind 8,000 other clears.
proc split_timed_clears {buffer_cell} {
    set block [ord::get_db_block]

    set reset_net ""
    set most 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set count 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr count }
        }
        if {$count > $most} { set most $count; set reset_net $net }
    }
    if {$reset_net eq ""} { error "no net drives a clear" }

    set iterms {}
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend bterms $bterm }
    }
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} { lappend iterms $iterm }
        }
    }
    foreach pin [all_registers -clock s_axi_aclk -data_pins] {
        lappend iterms [sta::sta_to_db_pin $pin]
    }

    set loads {}
    foreach inst [registers_behind $iterms $bterms] {
        set clear [$inst findITerm RESET_B]
        if {$clear ne "NULL" && [$clear getNet] eq $reset_net} {
            lappend loads [sta::find_pin [$inst getName]/RESET_B]
        }
    }
    if {![llength $loads]} { error "no timed clear found on [$reset_net getName]" }

    insert_buffer -net [$reset_net getName] -load_pins $loads -buffer_cell $buffer_cell \
        -buffer_name reset_port_branch -net_name core_reset_port_n
    puts "Moved [llength $loads] of $most clears of [$reset_net getName] to core_reset_port_n."
    return [llength $loads]
}
