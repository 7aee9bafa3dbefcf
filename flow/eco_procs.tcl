# ----------------------------------------------------------------------------
# eco_procs.tcl  Procedures of the ECO stage
# ----------------------------------------------------------------------------

# Sourced after common.tcl, route_settings.tcl and reports.tcl.
# ::eco_threads is the thread count of the extraction sessions.

set ::flow_dir [file dirname [info script]]

# ============================================================================
# Names
# ============================================================================

# Verilog and SPEF give nets and instances one namespace. The spare groups
# name their tie nets after their tie cells, and the ECO names the nets of
# its driver buffers after the buffers, so such a net takes a suffix.
proc rename_nets_of_instances {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
    }
}

# ============================================================================
# Fixed cells
# ============================================================================

# Cells that earlier stages fixed in place (the SRAM read capture flops at
# the macro pins, FIRM) may be resized by the repair of a routed database,
# but legalisation moves no FIRM cell: a trial ECO that resized capture
# flops for the data slew target stopped on 50 overlaps with the tie cells
# beside them (DPL-0033). Marking them dont_touch instead stopped repair
# from buffering their reset pins (RSZ-3006). They are placed during the
# repair, so that eco_reroute locks the unchanged ones and legalises the
# resized ones, and fixed again before the database is saved.
proc unfix_cells {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus PLACED
        lappend fixed $inst
    }
    puts "Placed [llength $fixed] fixed cells for the repair."
    return $fixed
}

proc fix_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus FIRM }
}

# ============================================================================
# Reset synchronizer outputs
# ============================================================================

# Marks the Q net of each reset synchronizer's last stage dont_touch and
# returns the nets. Each pattern must match exactly one flip-flop (the tie
# cell of a stage's reset pin is named after the stage, and has no Q).
proc keep_synchronizer_outputs {patterns} {
    set nets {}
    foreach pattern $patterns {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set q [$inst findITerm Q]
            if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            error "reset synchronizer stage $pattern matches [llength $found] flip-flops: [lmap inst [lrange $found 0 3] {$inst getName}]"
        }
        set inst [lindex $found 0]
        set net [[$inst findITerm Q] getNet]
        $net setDoNotTouch 1
        puts "ECO: net [$net getName] of [$inst getName] is kept as routed"
        lappend nets $net
    }
    return $nets
}

# ============================================================================
# Extraction and state
# ============================================================================

# The routed wires are extracted with the kit's rules, and repair works on
# that. The global-route estimate that the earlier repair used read the
# worst setup path up to 2.7 ns better than the extraction. Extraction
# reorders every wire, after which the router misread some of them as
# diagonal (DRT-1010), so it runs in a session of its own on a saved copy.

proc extract {name} {
    global flow
    set extract_script [file join $::flow_dir extract.tcl]
    set ::env(EXTRACT_DB)   $flow(build)/$name.odb
    set ::env(EXTRACT_SPEF) $flow(build)/$name.spef
    write_db $::env(EXTRACT_DB)
    exec openroad -no_init -exit -threads $::eco_threads -log $flow(build)/logs/$name.log $extract_script >@ stdout 2>@ stderr
    file delete $::env(EXTRACT_DB)
    read_extraction $::env(EXTRACT_SPEF)
}

# Wire length, and master, place and pin of every instance, on each signal
# net. A buffer removal that repair tries and takes back leaves the pins as
# they were but the two nets' wires joined, so the wire counts too.
proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        set wire [$net getWire]
        dict set state [$net getName] [list [expr {$wire eq "NULL" ? 0 : [$wire length]}] [lsort $pins]]
    }
    return $state
}

# Worst setup and hold slack over both corners, in seconds
proc worst_slacks {} {
    set worst {}
    foreach check {max min} {
        lappend worst [tcl::mathfunc::min {*}[lmap corner {slow fast} {
            sta::worst_slack_scene [sta::find_scene $corner] $check
        }]]
    }
    return $worst
}

# Pins whose slew or capacitance is within the given share of its limit at
# any corner, from the timer's report of the worst pins. A line that names
# a pin but does not read as limit, value and slack stops the stage.
proc electrical_near_violators {margin {report eco_electrical_near.txt}} {
    set file [report_file $report]
    report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach section {{max slew} {max capacitance}} {
        if {[string first $section $text] < 0} { error "$file has no $section section" }
    }
    set pins {}
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {![string match */* $name]} continue
        lassign [lrange $line 1 3] limit value slack
        if {![string is double -strict $limit] || ![string is double -strict $value]
            || ![string is double -strict $slack]} {
            error "cannot read the line '$line' of $file"
        }
        if {$slack < $margin * $limit} { lappend pins $name }
    }
    return [lsort -unique $pins]
}

# Data pins within the given share of the data slew target, the block's
# own rule below Liberty's limits. Repair meets the target on placement
# estimates of the nets it changes, and the routed wires can come out
# longer: in run rel11d a nand2_2 drove 460 um of routed wire to the read
# capture flop blkbuf0.read_data[26] at 1.004 ns, which no pass read
# against the target. Clock pins and clock nets are the tree's.
proc data_slew_near_violators {margin} {
    global flow
    set limit [expr {(1.0 - $margin) * $flow(data_slew)}]
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] <= $limit || [get_property $pin is_clock]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# Pins near a Liberty limit or the data slew target
proc eco_near_violators {margin} {
    return [lsort -unique [concat [electrical_near_violators $margin] [data_slew_near_violators $margin]]]
}

# repair_design of route-a1's routed database left single-load nets such as
# the 476 um wire from an o21ai_1 to axil.s_axi_rdata[13] (4.3 ns of slew at
# slow) as they were. Each signal net that has one of the given pins gets a
# strong buffer beside its driver, which then drives the whole net. A net
# that such a buffer already drives is left as it is.
proc buffer_driver_of_pins {pin_names master} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $pin_names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "no pin $name in the design" }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    set buffered 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        if {[string match eco_drive_* [[$driver getInst] getName]]} {
            puts "ECO: net $name is already driven by [[$driver getInst] getName]"
            continue
        }
        lassign [$driver getAvgXY] ok x y
        set buffer eco_drive_[incr ::eco_drive_buffers]
        insert_buffer -net $name -buffer_cell $master -location [list [um $x] [um $y]] \
            -buffer_name $buffer -net_name $buffer
        incr buffered
    }
    puts "Buffered $buffered of [dict size $nets] nets with a pin over or near a slew or capacitance limit."
}

# ============================================================================
# Legalisation and routing of the changes
# ============================================================================

# Routing set-up of every change to a routed database. The parasitics stay
# those of the extraction until repair changes a net, and a changed net is
# then estimated from its placement, as at the tree stage. With no source
# set, repair of route-a1 could not buffer (RSZ-0075) and its new nets had
# no wire. Global routes of the routed nets, as the router rebuilds them
# from the wires, reached only some pins (RSZ-0074).
proc set_eco_routing {} {
    global flow
    set_flow_routing_layers
    foreach {layer adjustment} $flow(route_layer_adjust) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    grt::set_congestion_iterations $flow(repair_congestion_iterations)
    est::set_parasitics_src placement
}

# Detailed route of the changes, returning the router's count of the
# violations left. The DRC report must agree with the count: a missing
# count or report stops the stage, since neither may read as clean.
proc eco_detailed_route {drc_report} {
    global flow
    set file [report_file $drc_report]
    file delete $file
    detailed_route -droute_end_iter $flow(route_end_iteration) -verbose 1 -output_drc $file
    if {[catch {detailed_route_num_drvs} count] || ![string is integer -strict $count] || $count < 0} {
        error "no violation count from the detailed router: $count"
    }
    if {![file readable $file]} {
        error "the detailed router wrote no report $file"
    }
    set channel [open $file]
    set listed [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {($count == 0) != ($listed == 0)} {
        error "the detailed router counts $count violations, its report $file lists $listed"
    }
    puts "ECO: detailed route left $count violations"
    return $count
}

# The nets and masters before a round of changes. Fill is taken out first.
proc eco_snapshot {} {
    remove_fillers
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return [list [net_state] $masters]
}

# Legalises only the new and resized cells, routes again every net whose
# pins changed or moved, fills, and repairs antennas that the new wires
# break, with at most two more passes of the router. Returns the violation
# count of the last detailed route.
proc eco_reroute {snapshot {drc_report eco_drc.rpt}} {
    global flow
    lassign $snapshot before masters
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched 0
    dict for {name pins} [net_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "ECO: [llength [$block getInsts]] instances, $touched nets to route again"
    # global_route sets its congestion iterations on every call (50 unless
    # given), and without -allow_congestion it goes on rerouting while
    # overflow is left. On trial t11's routed database this reroute of 6,709
    # nets stood for over an hour in the maze router under
    # GlobalRouter::updateDirtyRoutes. The detailed router then takes what
    # overflow is left, as after the flow's other incremental routes.
    global_route -end_incremental -allow_congestion \
        -congestion_iterations $flow(repair_congestion_iterations)

    filler_placement $flow(fill_cells)
    set violations [eco_detailed_route $drc_report]
    for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
        remove_fillers
        # The diodes' nets are routed as in release 1.0: repair_antennas
        # builds the router's grid again from the detailed wires, and with
        # the 3 iterations of the reroute above it stopped on GRT-0232 after
        # 17 diodes (second start of run rel11); with -allow_congestion the
        # detailed router ended 10 and then 20 violations short of clean
        # (shorts) after the two antenna rounds of the third start, where
        # the overflow that the flag leaves is the likely cause. global_route
        # had set 50 iterations in release 1.0. The diodes' routes take
        # -allow_congestion as the reroute above does: without it the router
        # flags the guides of a congested region, and the detailed router
        # then stops on DRT-0352 (first start of run rel12, 11 antenna
        # violations and 36 diodes after a reroute that left congestion).
        # The violation count after the detailed route still decides.
        grt::set_congestion_iterations 50
        repair_antennas $flow(antenna_diode) -iterations 1 -ratio_margin $flow(antenna_margin) -allow_congestion
        grt::set_congestion_iterations $flow(repair_congestion_iterations)
        filler_placement $flow(fill_cells)
        check_placement -verbose
        set violations [eco_detailed_route $drc_report]
    }
    return $violations
}

# ============================================================================
# Bus clock trim
# ============================================================================

# Mean register arrival of clk less that of s_axi_aclk at each corner, in ns
proc tree_gap {} {
    lassign [::clock_arrival::measure clk]        name pins core
    lassign [::clock_arrival::measure s_axi_aclk] name pins bus
    return [dict map {corner time} $core {expr {1e9 * ($time - [dict get $bus $corner])}}]
}

# Takes a buffer stage out of a routed clock path: its loads move to its
# input net, and it goes. remove_buffers merged the nets and stopped the
# incremental router (GRT-0703). Returns the empty output net, which goes
# only after detailed routing.
proc eco_remove_stage {inst} {
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    set input_net  [$input getNet]
    set output_net [$output getNet]
    if {[llength [$output_net getBTerms]]} { error "[$inst getName] drives a port" }
    foreach iterm [$output_net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    return $output_net
}

# Delay of one bus clock delay stage at a corner, in ns
proc stage_delay {inst corner} {
    foreach pin {A X} {
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        dict set time $pin [dict get [::clock_arrival::at_vertex $vertex rise] s_axi_aclk $corner]
    }
    return [expr {1e9 * ([dict get $time X] - [dict get $time A])}]
}

proc worst_of {gap} {
    return [tcl::mathfunc::max {*}[lmap time [dict values $gap] {expr {abs($time)}}]]
}
