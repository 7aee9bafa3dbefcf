# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, spare-cell and scan targets on a placed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# Hold repair after stitching puts delay cells into the chains as well.
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                  [string match sg13g2_dlygate* $name] || [string match scan_out_gate_* [$inst getName]]}]
}

proc um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set failures 0
proc verdict {ok name detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$flow(build)/7_place.odb"}]
if {![file exists $database]} {
    puts "FAIL database             $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMax]] [um [$die yMax]]] die_width die_height
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx1 cy1 cx2 cy2
set keepout [list [expr {$die_width - $flow(keepout)}] 0.0 $die_width $flow(keepout)]

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}]
}
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $flow(aspect)) <= 0.01}] outline \
    [format "die %.2f x %.2f um, aspect %.3f (target %.2f)" $die_width $die_height $aspect $flow(aspect)]

set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set core_area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
set net_core  [expr {$core_area - [overlap $keepout [list $cx1 $cy1 $cx2 $cy2]]}]
set plan_util [expr {($cell_area + $macro_area) / $net_core}]
set core_util [expr {($cell_area + $macro_area) / $core_area}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}

# The window holds for the routed database. Before routing the tree, repair
# and antenna diodes are still to come (1.31 times the scan netlist's area
# in route-w4), so the figure is only reported.
lassign $flow(utilization_window) low high
set line [format "%.2f %% of the core less the keep-out (window %.0f to %.0f %% when routed), %.2f %% of the whole core; cells %.0f um2, macros %.0f um2" \
    [expr {100 * $plan_util}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $core_util}] $cell_area $macro_area]
if {$routed} {
    verdict [expr {$plan_util >= $low && $plan_util <= $high}] utilization $line
} else {
    puts "INFO utilization          $line"
}

# Outline that the measured area gives at the planned utilization, with the
# floorplan's aspect, die margin and keep-out
set margin  $flow(die_margin)
set needed  [expr {($cell_area + $macro_area) / $flow(utilization) + ($flow(keepout) - $margin) ** 2}]
set a       $flow(aspect)
set b       [expr {-2.0 * $margin * ($a + 1.0)}]
set c       [expr {4.0 * $margin ** 2 - $needed}]
set height  [expr {(-$b + sqrt($b ** 2 - 4.0 * $a * $c)) / (2.0 * $a)}]
puts [format "INFO outline_at_plan        cells %.0f um2 and macros %.0f um2 at %.0f %% give a die of %.2f x %.2f um (%.0f um2)" \
    $cell_area $macro_area [expr {100 * $flow(utilization)}] [expr {$a * $height}] $height [expr {$a * $height ** 2}]]

# ============================================================================
# Monitor keep-out
# ============================================================================

set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $keepout] > 0.0} { lappend intruders [$inst getName] }
}
verdict [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

set low_layers {Metal1 Metal2 Metal3 Metal4}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $low_layers} continue
            if {[overlap [box_um $wire] $keepout] > 0.0} { incr shapes }
        }
    }
}

# The database gives no signal-wire shapes to Tcl, so routed wires are read
# from the DEF written beside it.
if {$routed} {
    set def [file rootname $database].def
    set status [catch {exec python3 [file join [file dirname [info script]] keepout_routes.py] $def {*}$keepout} result]
    puts "keep-out routes: $result"
    if {$status} { incr shapes }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [overlap [box_um $box] $keepout] > 0.0} { incr shapes }
        }
    }
}
verdict [expr {$shapes == 0}] keepout_metal "$shapes Metal1 to Metal4 shapes in the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $low_layers && [overlap [box_um $box] $keepout] >= $flow(keepout) ** 2 - 1.0} { lappend blocked $layer }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlap [box_um [$blockage getBBox]] $keepout] > 0.0} { set placement_blocked 1 }
}
verdict [expr {[llength [lsort -unique $blocked]] == 4 && $placement_blocked}] keepout_blockage \
    "routing blockages on [lsort -unique $blocked], placement blockage $placement_blocked"

# ============================================================================
# Pins
# ============================================================================

# Expected edge by interface prefix, and the span of the edge in which each
# group must lie (fractions of the edge length).
set sides {
    sb0_         top    0.0  0.5
    sb1_         top    0.5  1.0
    dmp          left   0.5  1.0
    scch         left   0.5  1.0
    scan_        left   0.0  0.25
    test_mode    left   0.0  0.25
    dec          right  0.0  1.0
    fetch_       right  0.5  1.0
    mac_         bottom 0.0  1.0
    s_axi_       bottom 0.0  1.0
    fb_          bottom 0.0  1.0
    ce_          bottom 0.0  1.0
    clk          bottom 0.0  1.0
    rst_n        bottom 0.0  1.0
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {prefix edge from to} $sides {
        if {[string match $prefix* $name]} { set rule [list $edge $from $to]; break }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend boxes [box_um $box] } }
    if {$rule eq "" || ![llength $boxes]} { lappend misplaced "$name (no rule or no pin)"; continue }
    lassign $rule edge from to
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    switch $edge {
        top    { set ok [expr {$y2 >= $die_height - 0.01}]; set along [expr {$x / $die_width}] }
        bottom { set ok [expr {$y1 <= 0.01}];               set along [expr {$x / $die_width}] }
        left   { set ok [expr {$x1 <= 0.01}];               set along [expr {$y / $die_height}] }
        right  { set ok [expr {$x2 >= $die_width - 0.01}];  set along [expr {$y / $die_height}] }
    }
    set in_keepout [expr {$x >= [lindex $keepout 0] && $y <= [lindex $keepout 3]}]
    if {!$ok || $along < $from || $along > $to || $in_keepout} { lappend misplaced "$name ($edge expected)" }
    incr counted
}
verdict [expr {![llength $misplaced]}] pin_sides "$counted pins, [llength $misplaced] off their edge or span [lrange $misplaced 0 4]"

# fb_ and ce_ sit just west of the keep-out, east of mac_.
proc mean_x {pattern} {
    set sum 0.0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set sum [expr {$sum + [um [$box xMin]]}]
        incr count
    }
    return [expr {$count ? $sum / $count : -1}]
}
verdict [expr {[mean_x fb_*] > [mean_x mac_*] && [mean_x ce_*] > [mean_x mac_*]}] pin_order \
    [format "mean x of mac_ %.0f, fb_ %.0f, ce_ %.0f um" [mean_x mac_*] [mean_x fb_*] [mean_x ce_*]]

# ============================================================================
# Macros
# ============================================================================

set problems {}
set buffers {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "[$inst getName] turned [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
    if {$x1 < $cx1 - 0.001 || $y1 < $cy1 - 0.001 || $x2 > $cx2 + 0.001 || $y2 > $cy2 + 0.001} {
        lappend problems "[$inst getName] outside the core"
    }
    if {[[$inst getMaster] getName] eq $flow(block_buffer)} { lappend buffers [list $y1 $x1 [$inst getOrient]] }
}
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlap [box_um [$a getBBox]] [box_um [$b getBBox]]] > 0.0} { lappend problems "[$a getName] overlaps [$b getName]" }
    }
}
verdict [expr {![llength $problems]}] macro_placement "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 3]"

# Two columns of four rows against the west edge, rows facing in pairs
set rows [lsort -unique -real [lmap item $buffers {lindex $item 0}]]
set columns [lsort -unique -real [lmap item $buffers {lindex $item 1}]]
set orientations {}
foreach row $rows {
    set found {}
    foreach item $buffers {
        if {[lindex $item 0] == $row} { lappend found [lindex $item 2] }
    }
    lappend orientations [lsort -unique $found]
}
set facing [expr {$orientations eq {MX R0 MX R0}}]
verdict [expr {[llength $rows] == 4 && [llength $columns] == 2 && abs([lindex $columns 0] - $cx1) < 0.5 && $facing}] \
    macro_rows "rows at [lmap y $rows {format %.1f $y}], columns at [lmap x $columns {format %.1f $x}], orientations $orientations"

# ============================================================================
# Spare cells
# ============================================================================

array set group_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
        lappend group_cells($group) $role $inst
    }
}
set roles [dict keys $flow(spare_cells)]
set incomplete {}
set loose {}
set centres {}
foreach group [array names group_cells] {
    set members $group_cells($group)
    if {[lsort [dict keys $members]] ne [lsort $roles]} { lappend incomplete $group; continue }
    lassign [[dict get $members flop] getLocation] x y
    lappend centres [list [um $x] [um $y]]
    dict for {role inst} $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {$role eq "flop" && [$mterm getName] in {CLK SCD SCE}} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend loose "[$inst getName]/[$mterm getName]" }
        }
    }
    if {[clock_source [[dict get $members flop] findITerm CLK]] ne "clk"} { lappend loose "spare_${group}_flop/CLK" }
}
set groups [llength $centres]
set widest 0.0
foreach a $centres {
    set nearest 1e9
    foreach b $centres {
        if {$a eq $b} continue
        set d [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
        set nearest [expr {min($nearest, $d)}]
    }
    set widest [expr {max($widest, $nearest)}]
}
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
verdict [expr {$groups > 0 && ![llength $incomplete] && ![llength $loose]}] spare_groups \
    "$groups groups, [llength $incomplete] incomplete, [llength $loose] inputs not tied [lrange $loose 0 3]"
verdict [expr {$share >= 0.03}] spare_share [format "%.2f %% of standard-cell area (%.0f um2)" [expr {100 * $share}] $spare_area]
verdict [expr {$groups > 1 && $widest <= $flow(spare_max_gap)}] spare_pitch \
    [format "largest distance to the nearest group %.1f um (limit %.0f)" $widest $flow(spare_max_gap)]

# ============================================================================
# Scan chains
# ============================================================================

array set scan_twin $flow(scan_map)
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} { incr plain }
    if {[is_scan_flop $inst]} { dict set scan_flops $inst 0 }
}
verdict [expr {$plain == 0}] scan_replaced "$plain flip-flops without scan"

set chain_errors {}
set lengths {}
set firsts {}
foreach port $flow(reset_ports) {
    lassign [net_loads [[$block findBTerm $port] getNet]] loads
    foreach load $loads {
        if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} { lappend firsts [$load getInst] }
    }
}
for {set index 0} {$index < $flow(chains)} {incr index} {
    if {[catch {trace_scan_chain $index} flops]} {
        lappend chain_errors $flops
        continue
    }
    lappend lengths [llength $flops]
    set want [expr {$index == $flow(bus_chain) ? $flow(bus_clock) : "clk"}]
    foreach flop $flops {
        dict incr scan_flops $flop
        set clock [clock_source [$flop findITerm CLK]]
        if {$clock ne $want} { lappend chain_errors "chain $index holds [$flop getName] of $clock" }
    }
    foreach flop $flops next [lrange $flops 1 end] {
        if {$flop ni $firsts} continue
        if {$next eq ""} { lappend chain_errors "chain $index ends on synchronizer stage [$flop getName]"; continue }
        if {[[$next findITerm D] getNet] ne [[$flop findITerm Q] getNet]} {
            lappend chain_errors "chain $index leaves synchronizer stage [$flop getName]"
        }
    }
}
set missing [llength [dict filter $scan_flops value 0]]
set doubled [llength [dict filter $scan_flops script {flop count} {expr {$count > 1}}]]
verdict [expr {![llength $chain_errors] && !$missing && !$doubled}] scan_chains \
    "lengths $lengths, [llength $firsts] synchronizer first stages, $missing flops off every chain, $doubled on two, [lrange $chain_errors 0 3]"

# ============================================================================
# Reset domains
# ============================================================================

# The SDC takes clear paths that end in their own domain as false. That
# holds while every register of a domain is cleared by its own synchronizer
# or by none, so each register's clear is traced back through repeaters to
# the cell that decides it.
proc clear_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return tie }
        if {![is_repeater $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The synchronizer stage whose output a root cell reads
proc root_stage {root} {
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "Q" && [string match *_reset_sync.* [[$other getInst] getName]]} {
                return [[$other getInst] getName]
            }
        }
    }
    return ""
}

set domain_roots [dict create clk {} s_axi_aclk {}]
set reset_errors {}
set cleared 0
foreach inst [$block getInsts] {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_roots $clock]} {
        lappend reset_errors "[$inst getName] is clocked from '$clock'"
        continue
    }
    set root [clear_root $clear]
    if {$root eq ""} { lappend reset_errors "[$inst getName] has an open clear"; continue }
    if {$root eq "tie"} continue
    incr cleared
    if {$root ni [dict get $domain_roots $clock]} { dict lappend domain_roots $clock $root }
}
set stages {}
dict for {clock roots} $domain_roots {
    if {[llength $roots] != 1} {
        lappend reset_errors "$clock registers are cleared from [llength $roots] roots [lmap root [lrange $roots 0 3] {$root getName}]"
        continue
    }
    set stage [root_stage [lindex $roots 0]]
    lappend stages $clock $stage
}
set want_stages {clk core_reset_sync.stage2* s_axi_aclk axi_reset_sync.*stage3*}
foreach {clock pattern} $want_stages {
    if {![dict exists $stages $clock] || ![string match $pattern [dict get $stages $clock]]} {
        lappend reset_errors "$clock clears do not come from $pattern"
    }
}
verdict [expr {![llength $reset_errors]}] reset_domains \
    "$cleared cleared registers, clear roots $stages, [lrange $reset_errors 0 3]"

# ============================================================================
# Routing layers
# ============================================================================

set top [lindex $flow(signal_layers) end]
set top_level [[$tech findLayer $top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
if {$routed} {
    if {![regexp {signal layers ([^\n]*)} $result -> def_layers] || ![llength $def_layers]} {
        error "no signal layers read from $def"
    }
    foreach name $def_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { lappend high "wires on $name" }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL"} { lappend supply_layers [[$wire getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] } }
    }
}
set supply_pins [lsort -unique $supply_pins]
verdict [expr {$top eq "Metal5" && ![llength $high]}] signal_layers \
    "flow's top signal layer $top, [llength $high] signal pins or wires above it [lrange $high 0 3]"
verdict [expr {"TopMetal2" ni $supply_layers && $supply_pins eq {TopMetal1}}] supply_layers \
    "grid on $supply_layers, block pins on $supply_pins"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
