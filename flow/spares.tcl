# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell groups and scan-chain stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

open_stage 5_global_place
set block [ord::get_db_block]

# ============================================================================
# Standard-cell regions
# ============================================================================

# The core less macros (with their halo), hard blockages and the keep-out,
# cut into horizontal slabs at every obstacle edge. Slabs with the same free
# spans are merged upward into rectangles.
proc cell_regions {} {
    global flow
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx1 cy1 cx2 cy2

    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set h $flow(macro_halo)
        lappend obstacles [list [expr {[um [$box xMin]] - $h}] [expr {[um [$box yMin]] - $h}] \
                                [expr {[um [$box xMax]] + $h}] [expr {[um [$box yMax]] + $h}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    set edges [list $cy1 $cy2]
    foreach box $obstacles {
        foreach y [list [lindex $box 1] [lindex $box 3]] {
            if {$y > $cy1 && $y < $cy2} { lappend edges $y }
        }
    }
    set edges [lsort -real -unique $edges]

    set open {}
    set regions {}
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
        set spans [list [list $cx1 $cx2]]
        foreach box $obstacles {
            lassign $box bx1 by1 bx2 by2
            if {$by2 <= $y1 || $by1 >= $y2} continue
            set cut {}
            foreach span $spans {
                lassign $span sx1 sx2
                if {$bx2 <= $sx1 || $bx1 >= $sx2} { lappend cut $span; continue }
                if {$bx1 > $sx1} { lappend cut [list $sx1 $bx1] }
                if {$bx2 < $sx2} { lappend cut [list $bx2 $sx2] }
            }
            set spans $cut
        }
        set next {}
        foreach span $spans {
            set key [join $span ,]
            if {[dict exists $open $key]} {
                dict set next $key [dict get $open $key]
            } else {
                dict set next $key $y1
            }
        }
        dict for {key start} $open {
            if {![dict exists $next $key]} { lappend regions [list {*}[split $key ,] $start $y1] }
        }
        set open $next
    }
    dict for {key start} $open { lappend regions [list {*}[split $key ,] $start $cy2] }

    # Slivers left by halos hold no group.
    set kept {}
    foreach region $regions {
        lassign $region x1 x2 y1 y2
        if {$x2 - $x1 >= 20.0 && $y2 - $y1 >= 20.0} { lappend kept [list $x1 $y1 $x2 $y2] }
    }
    return $kept
}

# ============================================================================
# Groups
# ============================================================================

# One group sits at the centre of every cell of a grid no coarser than the
# pitch over each region.
set points {}
foreach region [cell_regions] {
    lassign $region x1 y1 x2 y2
    set columns [expr {max(1, int(ceil(($x2 - $x1) / $flow(spare_pitch))))}]
    set rows    [expr {max(1, int(ceil(($y2 - $y1) / $flow(spare_pitch))))}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend points [list [expr {$x1 + ($i + 0.5) * ($x2 - $x1) / $columns}] \
                                 [expr {$y1 + ($j + 0.5) * ($y2 - $y1) / $rows}]]
        }
    }
}

# One more group stands at the centre of each B0 change's taps: per bank the
# fetch and combining request registers, the fetch-priority driver and the
# grant loads of comb_req_q, and for the format change the format register
# and the driver of head_secondary_active.
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $insts]}]
        set y [expr {$y + $inst_y / [llength $insts]}]
    }
    return [list $x $y]
}

set priority_driver [driver_of [$block findNet arbiter.fetch_priority_q]]
set b0_points {}
foreach bank {arbiter.u_bank0 arbiter.u_bank1} {
    set comb_request [register_of $bank.comb_req_q]
    set taps [list $comb_request [register_of $bank.fetch_req_q] $priority_driver]
    foreach iterm [[[$comb_request findITerm Q] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        lappend taps [$iterm getInst]
    }
    lappend b0_points [mean_point $taps]
}
lappend b0_points [mean_point [list [register_of $flow(b0_format)] \
                                    [driver_of [$block findNet dpcch.head_secondary_active]]]]
set first_b0_group [llength $points]
lappend points {*}$b0_points

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
array set spare_master $flow(spare_cells)
set inputs {inverter {A} nand {A B} nor {A B} mux {A0 A1 S} xor {A B}}

set group 0
set spare_area 0.0
set spares {}
foreach point $points {
    lassign $point x y
    set prefix spare_$group
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set offset 0.0
    foreach {role master_name} $flow(spare_cells) {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [um [$master getWidth]]}]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        switch $role {
            high { [$inst findITerm L_HI] connect $high }
            low  { [$inst findITerm L_LO] connect $low }
            flop {
                [$inst findITerm CLK]     connect $clock_net
                [$inst findITerm D]       connect $low
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm SCE]     connect $scan_enable
            }
            default {
                foreach pin [dict get $inputs $role] { [$inst findITerm $pin] connect $low }
            }
        }
        lappend spares $role $inst
    }
    incr group
}
global_connect

# Spare gates keep their masters and ties. The flop stays free, because the
# tree builder stops on a dont_touch sink.
foreach {role inst} $spares {
    if {$role ne "flop"} { $inst setDoNotTouch 1 }
}

# ============================================================================
# Scan chains
# ============================================================================

set chains [stitch_scan_chains]

# ============================================================================
# B0 taps
# ============================================================================

# The tap registers' outputs stay dont_touch from here on, so that repair
# neither buffers them nor moves their loads behind a repeater. Stitching
# has to come first, because the database refuses to connect a pin to a
# dont_touch net. The drivers of the B0 nets, which A0 leaves unloaded,
# are kept too. They are marked after the supply connection, which skips
# dont_touch cells.
foreach name $flow(b0_registers) {
    [[[register_of $name] findITerm Q] getNet] setDoNotTouch 1
}
foreach name $flow(b0_nets) {
    [driver_of [$block findNet $name]] setDoNotTouch 1
}

# ============================================================================
# Reports
# ============================================================================

set report [open [report_file spares.txt] w]
puts $report "spare_groups     $group"
puts $report [format "spare_area_um2   %.1f" $spare_area]
foreach point $b0_points label {bank0 bank1 format} {
    puts $report [format "b0_group_%-7s spare_%d at %.1f %.1f" $label $first_b0_group {*}$point]
    incr first_b0_group
}
close $report

set report [open [report_file scan_chains.txt] w]
foreach chain $chains {
    lassign $chain index clock flops
    puts $report [format "chain %d  %-10s  %5d flops  first %s  last %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

save_stage 6_spares
