# ----------------------------------------------------------------------------
# clock_regions.tcl  Regions, designed trunk and region matching of clk
# ----------------------------------------------------------------------------

namespace eval clock_regions {
    variable regions {}
    variable changes {}
    variable stages 0
}

# ============================================================================
# Regions from the floorplan
# ============================================================================

# Boxes {x0 y0 x1 y1} in um of the placed macros of one master
proc clock_regions::boxes {master} {
    set found {}
    foreach inst [macros_of $master] {
        set box [$inst getBBox]
        lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return $found
}

# The bands, columns and channels that the block-buffer macros leave:
# {south_top north_bottom gap_x0 gap_x1 east_x0 channels}, each channel as
# {name y0 y1}, lowest first. A channel is a space of at least min_channel
# um between two rows of macros.
proc clock_regions::floorplan {min_channel} {
    global flow
    set boxes [boxes $flow(block_buffer)]
    set south_top    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set north_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set east_x0      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]

    # Column gap: the widest free x span between macro columns
    set spans [lsort -real -index 0 [lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
    set gap {0 0}
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
        lassign $span x0 x1
        if {$x0 - $reach > [lindex $gap 1] - [lindex $gap 0]} { set gap [list $reach $x0] }
        set reach [expr {max($reach, $x1)}]
    }

    # Channels between rows
    set rows [lsort -unique -real -index 0 [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
    set channels {}
    set names {a b c d e f}
    for {set i 1} {$i < [llength $rows]} {incr i} {
        set below [lindex $rows [expr {$i - 1}] 1]
        set above [lindex $rows $i 0]
        if {$above - $below >= $min_channel} {
            lappend channels [list channel_[lindex $names [llength $channels]] $below $above]
        }
    }
    return [list $south_top $north_bottom {*}$gap $east_x0 $channels]
}

# Base region of a point in um
proc clock_regions::classify {plan x y} {
    lassign $plan south_top north_bottom gap_x0 gap_x1 east_x0 channels
    if {$y < $south_top} { return south }
    if {$y >= $north_bottom} { return north }
    if {$x >= $east_x0} { return east }
    set best ""
    foreach channel $channels {
        lassign $channel name y0 y1
        set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Sinks {x y iterm} split at the median of the longer side until no group
# spreads over span um on that side
proc clock_regions::split_sinks {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || max($width, $height) <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_sinks [lrange $sorted $half end] $span]]
}

# Every sink on the net: register and macro clock pins and clock gate
# inputs, as {x y iterm} in um
proc clock_regions::sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] ok x y
        lappend found [list [um $x] [um $y] $iterm]
    }
    return $found
}

# Regions of the sinks on the net, each as a dict of name, sinks, clock
# gates and tap position. Bands and the east column split where their sinks
# spread over span um; a channel stays whole and its tap stands in the
# column gap. A region's clock gates hang on a tap of their own beside the
# registers' tap, so that the gated registers, a gate and a small tree
# further down, can be matched as a region of their own.
proc clock_regions::plan {net min_channel span} {
    variable regions
    set plan [floorplan $min_channel]
    lassign $plan south_top north_bottom gap_x0 gap_x1 east_x0 channels
    array set base {}
    foreach sink [sinks_of $net] {
        lassign $sink x y
        lappend base([classify $plan $x $y]) $sink
    }
    set regions {}
    foreach name [lsort [array names base]] {
        set groups [expr {[string match channel_* $name] ? [list $base($name)] : [split_sinks $base($name) $span]}]
        set index 0
        foreach group $groups {
            set gates {}
            set others {}
            foreach sink $group {
                if {[string match sg13g2_*lgcp* [[[[lindex $sink 2] getInst] getMaster] getName]]} {
                    lappend gates $sink
                } else {
                    lappend others $sink
                }
            }
            if {[llength $gates] < 2 || [llength $others] < 2} {
                set others $group
                set gates {}
            }
            set x [expr {[tcl::mathop::+ {*}[lmap sink $others {lindex $sink 0}]] / [llength $others]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $others {lindex $sink 1}]] / [llength $others]}]
            if {[string match channel_* $name]} {
                set x [expr {($gap_x0 + $gap_x1) / 2.0}]
            }
            set label [expr {[llength $groups] > 1 ? "${name}_[incr index]" : $name}]
            lappend regions [dict create name $label sinks $others gates $gates tap [list $x $y]]
        }
    }
    return $plan
}

# ============================================================================
# Trunk
# ============================================================================

# A buffer at x y um driven by net input, driving a new clock net named
# after it. The net must not take the instance's own name: a SPEF reader
# then takes the net's nodes (name:index) for the instance's pins and drops
# them (STA-1652), which left trial t15c's trunk lines without most of
# their routed wire.
proc clock_regions::buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Points every segment um along a path of corners {x y ...}, ending with its
# last corner
proc clock_regions::repeater_points {corners segment} {
    set points {}
    set carried 0.0
    set total 0.0
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $segment)))}]
    set step [expr {$total / $count}]
    set walked 0.0
    set next $step
    set x0 [lindex $corners 0]
    set y0 [lindex $corners 1]
    foreach {x1 y1} [lrange $corners 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$length > 0 && $next <= $walked + $length + 1e-6 && [llength $points] < 2 * ($count - 1)} {
            set part [expr {($next - $walked) / $length}]
            lappend points [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $length}]
        set x0 $x1
        set y0 $y1
    }
    lappend points {*}[lrange $corners end-1 end]
    return $points
}

# Path from the hub up or down the column gap and along a band or channel
# to a tap. Taps in the east column are reached along the nearest channel.
proc clock_regions::route_to {plan hub tap} {
    lassign $plan south_top north_bottom gap_x0 gap_x1 east_x0 channels
    lassign $hub hub_x hub_y
    lassign $tap x y
    set run $y
    if {$x >= $east_x0 && $y >= $south_top && $y < $north_bottom} {
        set best ""
        foreach channel $channels {
            lassign $channel name y0 y1
            set middle [expr {($y0 + $y1) / 2.0}]
            if {$best eq "" || abs($middle - $y) < abs($best - $y)} { set best $middle }
        }
        set run $best
    }
    return [list $hub_x $hub_y $hub_x $run $x $run $x $y]
}

# The trunk of the clock net: the root line from the clock pin buffer to
# the hub in the column gap, the two hub buffers that each serve the taps
# above and below it, and one repeated line from the hub to each region's
# tap. The region's sinks move to the tap's net.
proc clock_regions::build_trunk {net plan hub_y segment master} {
    variable regions
    variable changes
    lassign $plan south_top north_bottom gap_x0 gap_x1
    set hub_x [expr {($gap_x0 + $gap_x1) / 2.0}]
    set block [ord::get_db_block]
    set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0] getInst]
    lassign [$driver getLocation] root_x root_y
    set root_x [um $root_x]
    set root_y [um $root_y]

    # Root line
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set feed $net
    set points [repeater_points [list $root_x $root_y $hub_x $root_y $hub_x $hub_y] $segment]
    set index 0
    foreach {x y} $points {
        set feed [buffer clock_trunk_root_[incr index] $master $x $y $feed]
    }
    set hubs [expr {([llength $regions] + 6) / 7}]
    set hub_nets {}
    for {set hub 1} {$hub <= $hubs} {incr hub} {
        lappend hub_nets [buffer clock_hub_$hub $master $hub_x $hub_y $feed]
    }
    lappend changes [format "root line %d cells over %.0f um" $index [expr {abs($hub_x - $root_x) + abs($hub_y - $root_y)}]]

    # One line a region
    set total 0
    set taps {}
    set line 0
    foreach region [lsort -real -index 1 [lmap region $regions {list $region [lindex [dict get $region tap] 1]}]] {
        set region [lindex $region 0]
        set name [dict get $region name]
        lassign [dict get $region tap] tap_x tap_y
        set corners [route_to $plan [list $hub_x $hub_y] [list $tap_x $tap_y]]
        set points [repeater_points $corners $segment]
        set feed [buffer clock_line_${name}_0 $master $hub_x $hub_y [lindex $hub_nets [expr {$line / 7}]]]
        incr line
        set index 0
        foreach {x y} [lrange $points 0 end-2] {
            set feed [buffer clock_line_${name}_[incr index] $master $x $y $feed]
        }
        foreach {suffix members} [list {} [dict get $region sinks] _gates [dict get $region gates]] {
            if {![llength $members]} continue
            set tap [buffer clock_tap_$name$suffix $master $tap_x $tap_y $feed]
            [$block findInst clock_tap_$name$suffix] setSourceType NETLIST
            foreach sink $members {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $tap
            }
            lappend taps $tap
            incr total [llength $members]
        }
        set length 0.0
        foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
            if {$x1 eq ""} break
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        lappend changes [format "line %-12s %2d cells over %5.0f um to taps at %6.0f %6.0f, %5d sinks and %3d gates" \
            $name [expr {$index + 2}] $length $tap_x $tap_y [llength [dict get $region sinks]] [llength [dict get $region gates]]]
    }
    if {$total != [llength $sinks]} {
        error "clock regions hold $total of [llength $sinks] sinks"
    }
    foreach inst [$block getInsts] {
        if {[string match clock_trunk_* [$inst getName]] || [string match clock_hub_* [$inst getName]] \
                || [string match clock_line_* [$inst getName]]} {
            $inst setSourceType TIMING
        }
    }
    return $taps
}

# ============================================================================
# Region of a sink
# ============================================================================

# Name of the region whose tap a clock pin hangs under, or "" above the taps
proc clock_regions::region_of {iterm} {
    variable owner
    set net [$iterm getNet]
    set path {}
    set found ""
    while {$net ne "NULL"} {
        if {[info exists owner($net)]} { set found $owner($net); break }
        lappend path $net
        set driver [clock_trim::driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clock_tap_* [$inst getName]]} {
            set found [string range [$inst getName] 10 end]
            break
        }
        set input [clock_trim::clock_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach visited $path { set owner($visited) $found }
    return $found
}

proc clock_regions::forget {} {
    variable owner
    array unset owner
}

# {region {corner {times}}} of every clk register and macro clock pin, ns
proc clock_regions::arrivals {} {
    forget
    array set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set region [region_of [sta::sta_to_db_pin $pin]]
        if {$region eq ""} { set region trunk }
        dict for {corner time} $corners {
            lappend times($region,$corner) [expr {1e9 * $time}]
        }
    }
    set found {}
    foreach key [lsort [array names times]] {
        lassign [split $key ,] region corner
        dict set found $region $corner $times($key)
    }
    return $found
}

proc clock_regions::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {region {corner mean}}
proc clock_regions::means {arrivals} {
    set found {}
    dict for {region corners} $arrivals {
        dict for {corner times} $corners {
            dict set found $region $corner [mean $times]
        }
    }
    return $found
}

# Report lines: sinks, mean and spread of each region at each corner
proc clock_regions::table {label arrivals} {
    set corners [dict keys [lindex [dict values $arrivals] 0]]
    set header [format "%-14s %6s" region sinks]
    foreach corner $corners {
        append header [format "  %8s %8s %8s" "$corner mean" spread "p1-p99"]
    }
    set lines [list "Region means of clk, $label (ns)" $header]
    set all {}
    foreach region [lsort [dict keys $arrivals]] {
        set line [format "%-14s %6d" $region [llength [dict get $arrivals $region [lindex $corners 0]]]]
        foreach corner $corners {
            set times [dict get $arrivals $region $corner]
            dict lappend all $corner {*}$times
            append line [format "  %8.3f %8.3f %8.3f" [mean $times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                [expr {[clock_trim::percentile $times 0.99] - [clock_trim::percentile $times 0.01]}]]
        }
        lappend lines $line
    }
    set line [format "%-14s %6d" all [llength [dict get $all [lindex $corners 0]]]]
    foreach corner $corners {
        set times [dict get $all $corner]
        append line [format "  %8.3f %8.3f %8.3f" [mean $times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
            [expr {[clock_trim::percentile $times 0.99] - [clock_trim::percentile $times 0.01]}]]
    }
    lappend lines $line
    set means [means $arrivals]
    foreach corner $corners {
        set values [lmap region [dict keys $means] {expr {$region eq "trunk" ? [continue] : [dict get $means $region $corner]}}]
        if {![llength $values]} continue
        lappend lines [format "region means at %s: %.3f to %.3f ns, %.3f apart" $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    return $lines
}

# ============================================================================
# Gated branches
# ============================================================================

# The builder leaves a gate with a few registers driving them itself, while
# a larger gated branch has a buffer level under its gate, so those few
# registers stood 0.2 to 0.4 ns before the rest of their region (trial t15).
# Such a gate of the clk regions gets one buffer level of its own.
proc clock_regions::level_gated_nets {master} {
    variable changes
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        if {[region_of [$inst findITerm CLK]] eq ""} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set pins {}
        set direct 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set direct 0; break }
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {!$direct || ![llength $pins]} continue
        lassign [$inst getLocation] x y
        set name clock_gate_level_[incr added]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $master \
            -buffer_name $name -net_name $name -location [list [um $x] [um $y]]
    }
    forget
    lappend changes "buffer level under $added clock gates that drove their registers directly"
    puts "Gave $added clk clock gates that drove their registers directly a buffer level."
    return $added
}

# ============================================================================
# Region matching
# ============================================================================

# One delay stage above the tap of a region: a long stage stands a buffer
# distance from the previous one and drives that wire, and a short one
# drives only the next cell. Long stages zigzag along the band or channel,
# starting on the side away from the stage that drives the tap now (the
# stages of the tree stage, when the ECO adds more). A name already taken
# by a stage of the tree stage is skipped.
proc clock_regions::add_stage {region kind stage_masters distance} {
    variable stages
    variable home
    set block [ord::get_db_block]
    set tap [$block findInst clock_tap_$region]
    set input [[$tap findITerm A] getNet]
    set pin [sta::find_pin clock_tap_$region/A]
    if {![info exists home($region)]} {
        lassign [$tap getLocation] x y
        set die [$block getDieArea]
        set step [expr {2 * $x < [$die xMin] + [$die xMax] ? $distance : -$distance}]
        set head $x
        set driver [clock_trim::driver $input]
        if {$driver ne "NULL" && [string match clock_pad_${region}_* [[$driver getInst] getName]]} {
            set driver_x [lindex [[$driver getInst] getLocation] 0]
            if {abs($driver_x - $x) >= abs($step) / 2.0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
                set head [expr {$x + [dbu $step]}]
            }
        }
        set home($region) [list [um $x] [um $y] $step [um $head]]
    }
    lassign $home($region) x y step head
    if {$kind eq "long"} {
        set head [expr {$head == $x ? $x + $step : $x}]
        set home($region) [list $x $y $step $head]
    }
    variable pads
    set name clock_pad_${region}_[incr stages]
    while {[$block findInst $name] ne "NULL"} {
        set name clock_pad_${region}_[incr stages]
    }
    lappend pads($region) $name
    insert_buffer -net [$input getName] -load_pins [list $pin] -buffer_cell [dict get $stage_masters $kind] \
        -buffer_name $name -net_name $name -location [list $head $y]
    return $name
}

# Takes out the last stage added above a region's tap
proc clock_regions::remove_stage {region} {
    variable pads
    if {![info exists pads($region)] || ![llength $pads($region)]} return
    set name [lindex $pads($region) end]
    set pads($region) [lrange $pads($region) 0 end-1]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        error "pad stage $name of region $region is missing"
    }
    remove_buffers $name
}

# Adds stages above the early regions until each region's mean is within
# match ns of the latest region's as built, at every corner. Each region's
# plan is the mix of long and short stages that leaves the smallest gap at
# the worse corner without passing the target by more than half of match.
# Two thirds of each plan go in the first round. The stage delays, at first
# those that the bus clock's stages showed, are scaled by what each round's
# stages did before the next, and the target stays that of the tree as
# built, so that an overshoot is not chased: a region more than match ns
# past it at every corner loses its last stage instead.
proc clock_regions::match {stage_masters distance match rounds} {
    variable changes
    set observed {long {slow 0.17 fast 0.12} short {slow 0.12 fast 0.04}}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [means [arrivals]]
        dict unset means trunk
        set corners [dict keys [lindex [dict values $means] 0]]
        if {$round == 1} {
            foreach corner $corners {
                dict set target $corner [tcl::mathfunc::max {*}[lmap region [dict keys $means] {dict get $means $region $corner}]]
            }
        } else {
            foreach corner $corners {
                set ratios {}
                dict for {region expected} $planned {
                    if {[dict get $expected $corner] <= 0.02} continue
                    set actual [expr {[dict get $means $region $corner] - [dict get $before $region $corner]}]
                    lappend ratios [expr {$actual / [dict get $expected $corner]}]
                }
                if {[llength $ratios]} {
                    set ratio [clock_trim::percentile $ratios 0.5]
                    foreach kind {long short} {
                        dict set observed $kind $corner [expr {$ratio * [dict get $observed $kind $corner]}]
                    }
                }
            }
        }
        set before $means
        set planned {}
        set added 0
        dict for {region corners_mean} $means {
            set gap {}
            foreach corner $corners {
                dict set gap $corner [expr {[dict get $target $corner] - [dict get $corners_mean $corner]}]
            }
            set plan {0 0}
            set plan_error [tcl::mathfunc::max {*}[lmap time [dict values $gap] {expr {abs($time)}}]]
            if {$plan_error <= $match} continue
            if {[tcl::mathfunc::max {*}[dict values $gap]] < -$match} {
                remove_stage $region
                incr added
                lappend changes [format "round %d %-16s gap %s: last stage removed" $round $region \
                    [join [lmap {corner time} $gap {format "%s %.3f" $corner $time}] ", "]]
                continue
            }
            for {set long 0} {$long <= 12} {incr long} {
                for {set short 0} {$short <= 12} {incr short} {
                    set error 0.0
                    dict for {corner time} $gap {
                        set left [expr {$time - $long * [dict get $observed long $corner] \
                                              - $short * [dict get $observed short $corner]}]
                        if {$left < -$match / 2.0} { set error 1e9 }
                        set error [expr {max($error, abs($left))}]
                    }
                    if {$error < $plan_error - 0.001} { set plan [list $long $short]; set plan_error $error }
                }
            }
            lassign $plan long short
            if {$round == 1 && $long + $short > 1} {
                set long  [expr {(2 * $long) / 3}]
                set short [expr {(2 * $short) / 3}]
                if {$long + $short == 0} { set short 1 }
            }
            if {$long + $short == 0} continue
            foreach corner $corners {
                dict set planned $region $corner [expr {$long * [dict get $observed long $corner] + $short * [dict get $observed short $corner]}]
            }
            for {set i 0} {$i < $long} {incr i} { add_stage $region long $stage_masters $distance }
            for {set i 0} {$i < $short} {incr i} { add_stage $region short $stage_masters $distance }
            incr added [expr {$long + $short}]
            lappend changes [format "round %d %-16s gap %s: %d long, %d short" $round $region \
                [join [lmap {corner time} $gap {format "%s %.3f" $corner $time}] ", "] $long $short]
        }
        puts "Region matching, round $round: $added stages added"
        if {!$added} break
    }
}

# ============================================================================
# Region matching on the routed extraction
# ============================================================================

# The tree stage matches the region means on placement estimates, which
# read them 0.03 to 0.31 ns later than the route did (trial t15c) and left
# them 0.511 ns apart at slow on the routed extraction of the first release
# start. The ECO matches them again on its extraction, in one round: each
# region may lose some of its pad stages or gain short ones, the delay of a
# short stage being what the tree stage's short stages show on the
# extraction. Long stages are not added here: a long stage's own delay
# leaves out the wire out to it from the cell before, so that in trial t18
# a first long stage above a tap added 0.20 ns at slow where its kind's
# measured delay was 0.118 ns, and the means ended 0.146 ns apart at slow.

# Pad stages above a region's tap, the one that drives the tap first
proc clock_regions::pads_of {region} {
    set block [ord::get_db_block]
    set found {}
    set inst [$block findInst clock_tap_$region]
    while 1 {
        set driver [clock_trim::driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clock_pad_${region}_* [$inst getName]]} break
        lappend found $inst
    }
    return $found
}

# {corner ns} of the clk arrival at a pin, rising edge, midway between
# early and late
proc clock_regions::pin_arrival {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found {}
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
        dict set found $corner [expr {1e9 * $time}]
    }
    return $found
}

# {corner ns} of one stage: from its input to the input of the cell it drives
proc clock_regions::stage_delay {inst} {
    set load ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$load eq ""} { error "pad stage [$inst getName] drives nothing" }
    set from [pin_arrival [$inst getName]/A]
    set to   [pin_arrival $load]
    return [dict map {corner time} $to {expr {$time - [dict get $from $corner]}}]
}

# {kind {corner ns}}: the mean delay of the pad stages of each kind in place
proc clock_regions::kind_delays {stage_masters} {
    set sums {}
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_pad_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        foreach kind {long short} {
            if {$master ne [dict get $stage_masters $kind]} continue
            dict incr counts $kind
            dict for {corner time} [stage_delay $inst] {
                dict set sums $kind $corner [expr {[dict exists $sums $kind $corner] ? [dict get $sums $kind $corner] + $time : $time}]
            }
        }
    }
    set found {}
    if {![dict exists $counts short]} { error "no short pad stage to measure" }
    foreach kind [dict keys $counts] {
        dict for {corner sum} [dict get $sums $kind] {
            dict set found $kind $corner [expr {$sum / [dict get $counts $kind]}]
        }
    }
    return [list $found $counts]
}

# Worst distance over the corners of a region's mean, shifted, from the
# target {corner ns}
proc clock_regions::residual {mean shift target} {
    set worst 0.0
    dict for {corner time} $target {
        set worst [expr {max($worst, abs($time - [dict get $mean $corner] - [dict get $shift $corner]))}]
    }
    return $worst
}

# One round of matching on the parasitics in place. Each region's options
# are to lose its last one, two or more pad stages, by their own delays, or
# to gain up to twelve short stages, by the mean delay of that kind. For each region taken as the target, every region takes the
# option nearest it at the worse corner; the target with the smallest
# worst residual wins, the earlier on a tie within 5 ps. A region already
# within match ns of the target at both corners is left as it is. Returns
# {region {corner shift}} of the changes made, in ns.
proc clock_regions::match_routed {stage_masters distance match} {
    variable changes
    set means [means [arrivals]]
    dict unset means trunk
    lassign [kind_delays $stage_masters] delay counts
    dict for {kind count} $counts {
        lappend changes [format "%s stage delay on the extraction: %s (%d stages)" $kind \
            [join [lmap {c t} [dict get $delay $kind] {format "%s %.3f" $c $t}] ", "] $count]
    }
    set corners [dict keys [lindex [dict values $means] 0]]

    # Options {label {corner shift} removals long short} of each region
    set options {}
    dict for {region corners_mean} $means {
        set list [list [list none [dict map {c t} $corners_mean {expr 0.0}] 0 0 0]]
        set shift [dict map {c t} $corners_mean {expr 0.0}]
        set removed 0
        foreach pad [pads_of $region] {
            incr removed
            set shift [dict map {c t} $shift {expr {$t - [dict get [stage_delay $pad] $c]}}]
            lappend list [list "$removed removed" $shift $removed 0 0]
        }
        for {set short 1} {$short <= 12} {incr short} {
            set shift {}
            foreach corner $corners {
                dict set shift $corner [expr {$short * [dict get $delay short $corner]}]
            }
            lappend list [list "$short short" $shift 0 0 $short]
        }
        dict set options $region $list
    }

    # Best option of each region for a target, and the worst residual
    set best ""
    dict for {candidate target} $means {
        set choice {}
        set score 0.0
        dict for {region mean} $means {
            if {[residual $mean [lindex [dict get $options $region] 0 1] $target] <= $match} {
                dict set choice $region [lindex [dict get $options $region] 0]
                continue
            }
            set pick ""
            foreach option [dict get $options $region] {
                set error [residual $mean [lindex $option 1] $target]
                if {$pick eq "" || $error < $pick_error - 0.001} { set pick $option; set pick_error $error }
            }
            dict set choice $region $pick
            set score [expr {max($score, $pick_error)}]
        }
        set slow [dict get $target [lindex $corners 0]]
        if {$best eq "" || $score < $best_score - 0.005 || (abs($score - $best_score) <= 0.005 && $slow < $best_slow)} {
            set best $candidate
            set best_score $score
            set best_slow $slow
            set best_choice $choice
        }
    }
    lappend changes [format "target: region %s (%s), worst residual %.3f ns expected" $best \
        [join [lmap {c t} [dict get $means $best] {format "%s %.3f" $c $t}] ", "] $best_score]

    # The changes
    set block [ord::get_db_block]
    set shifts {}
    dict for {region option} $best_choice {
        lassign $option label shift removals long short
        if {$label eq "none"} continue
        set pads [pads_of $region]
        for {set i 0} {$i < $removals} {incr i} {
            lappend ::eco_empty_nets [eco_remove_stage [lindex $pads $i]]
        }
        for {set i 0} {$i < $long} {incr i} { add_stage $region long $stage_masters $distance }
        for {set i 0} {$i < $short} {incr i} { add_stage $region short $stage_masters $distance }
        dict set shifts $region $shift
        lappend changes [format "%-16s %s: %s" $region \
            [join [lmap {c t} [dict get $means $region] {format "%s %.3f" $c $t}] ", "] $label]
    }
    forget
    return $shifts
}

# {corner ns}: the expected shift of the clk mean over its registers and
# macro clock pins, for the region shifts that match_routed returns
proc clock_regions::mean_shift {arrivals shifts} {
    set total 0
    set sums {}
    dict for {region corners} $arrivals {
        set count [llength [lindex [dict values $corners] 0]]
        incr total $count
        if {![dict exists $shifts $region]} continue
        dict for {corner shift} [dict get $shifts $region] {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $count * $shift}]
        }
    }
    return [dict map {corner sum} $sums {expr {$sum / $total}}]
}

# ============================================================================
# Early subtrees padded on the routed extraction
# ============================================================================

# Once the region means are matched, the clk skew is set by the few sinks
# at each end. On the tree stage's database of release start rel12f the
# early end was gated branches with one buffer level fewer than their
# neighbours (single-register gate copies, 0.25 ns before their region's
# mean at slow) and leaf nets that the builder hung one level higher; the
# late end, gates behind a far-sink buffer. A short stage (the pad stages'
# buf_4, beside the cell) at the clock input of an early subtree moves all
# of its sinks by about the same delay. The subtrees are taken from the
# top: one whose earliest sink is more than spread ns before the latest
# sink of the block at slow takes as many stages as lift it to that floor,
# if its own latest sink then stays at or below the block's latest at both
# corners; otherwise its children are tried, and below the last cell its
# sinks one by one. Trunk cells, taps, region pad stages and the root of
# each region's tree are left to the region matching: a pad above a whole
# region's tree moved its mean past the others (channel_a in rel12g and in
# trial t19v). The smallest spread whose plan needs at most limit stages
# is taken.

# The pads' input, read before the ECO changes the tree: the short stage's
# delay {corner ns} on the parasitics in place and {corner {{iterm ns
# region} ...}} of every clk sink. The region matching merges the nets of
# a pad stage that it takes out, and the merged net's parasitics are not
# those of the route: in start rel12g, which planned the pads on the
# arrivals after the matching, channel_a read about 0.25 ns earlier than
# the matching expected, took three stages at the top of its tree and
# ended 0.15 ns after the next region at slow. So the pads are planned on these arrivals, shifted by the
# matching's expected region shifts.
proc clock_regions::pad_input {stage_masters} {
    forget
    lassign [kind_delays $stage_masters] delays counts
    set delay [dict get $delays short]
    set sinks {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set region [region_of $iterm]
        foreach corner [dict keys $delay] {
            dict lappend sinks $corner [list $iterm [expr {1e9 * [dict get $corners $corner]}] $region]
        }
    }
    forget
    return [list $delay $sinks]
}

# Subtrees of clk at one corner for sinks {{iterm ns region} ...} shifted
# by {region {corner ns}}: {order subtree parent direct sinks} as
# clock_trim::subtrees fills them, with the arrays as dicts
proc clock_regions::subtrees_at {corner sinks shifts} {
    set shifted {}
    foreach sink $sinks {
        lassign $sink iterm time region
        if {[dict exists $shifts $region $corner]} { set time [expr {$time + [dict get $shifts $region $corner]}] }
        lappend shifted [list $iterm $time]
    }
    set order [clock_trim::subtrees $shifted]
    return [list $order [array get clock_trim::subtree] [array get clock_trim::parent] [array get clock_trim::direct] $shifted]
}

proc clock_regions::trunk_cell {name} {
    foreach pattern {clock_trunk* clock_hub* clock_line* clock_port* clock_pad_* clock_tap_*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# {{target stages} ...} and the count of sinks left below the floor, for
# the subtree figures of pad_early_subtrees, stage delays {corner ns} and a
# spread in ns. A target is a cell or a sink's iterm.
proc clock_regions::pad_plan {order figures delay spread} {
    set high [dict get $figures high]
    set floor [expr {[dict get $high slow] - $spread}]
    set plan {}
    set left 0
    set offset {}
    foreach inst $order {
        set shift 0
        if {[dict exists $figures parent $inst]} {
            set shift [dict get $offset [dict get $figures parent $inst]]
        }
        dict set offset $inst $shift
        set min_slow [expr {[lindex [dict get $figures subtree slow $inst] 0] + $shift * [dict get $delay slow]}]
        if {$min_slow >= $floor} continue
        set region_root [expr {[dict exists $figures parent $inst] && [trunk_cell [[dict get $figures parent $inst] getName]]}]
        if {![trunk_cell [$inst getName]] && !$region_root} {
            set count [expr {int(ceil(($floor - $min_slow) / [dict get $delay slow] - 1e-6))}]
            set fits 1
            dict for {corner time} $delay {
                set top [expr {[lindex [dict get $figures subtree $corner $inst] 1] + ($shift + $count) * $time}]
                if {$top > [dict get $high $corner] + 0.005} { set fits 0 }
            }
            if {$fits} {
                lappend plan [list $inst $count]
                dict set offset $inst [expr {$shift + $count}]
                continue
            }
        }
        if {![dict exists $figures direct $inst]} continue
        foreach pair [dict get $figures direct $inst] {
            lassign $pair iterm time
            set time [expr {$time + $shift * [dict get $delay slow]}]
            if {$time >= $floor} continue
            set count [expr {int(ceil(($floor - $time) / [dict get $delay slow] - 1e-6))}]
            set fits 1
            dict for {corner stage} $delay {
                if {[dict get $figures sink $corner $iterm] + ($shift + $count) * $stage > [dict get $high $corner] + 0.005} { set fits 0 }
            }
            if {$fits} { lappend plan [list $iterm $count] } else { incr left }
        }
    }
    return [list $plan $left]
}

# Pads for the input that pad_input read and the region shifts that
# match_routed returned since
proc clock_regions::pad_early_subtrees {stage_masters limit input shifts} {
    variable changes
    lassign $input delay corner_sinks
    set figures {}
    foreach corner [dict keys $delay] {
        lassign [subtrees_at $corner [dict get $corner_sinks $corner] $shifts] order subtree parent direct sinks
        dict set figures subtree $corner $subtree
        set times {}
        foreach pair $sinks {
            dict set figures sink $corner [lindex $pair 0] [lindex $pair 1]
            lappend times [lindex $pair 1]
        }
        dict set figures high $corner [tcl::mathfunc::max {*}$times]
        dict set figures low $corner [tcl::mathfunc::min {*}$times]
        if {$corner eq "slow"} {
            dict set figures parent $parent
            dict set figures direct $direct
            set slow_order $order
        }
    }
    lappend changes [format "subtree pads: sinks from %.3f to %.3f ns at slow, a short stage %.3f ns at slow and %.3f at fast" \
        [dict get $figures low slow] [dict get $figures high slow] [dict get $delay slow] [dict get $delay fast]]
    set chosen ""
    for {set spread 0.24} {$spread <= 0.601} {set spread [expr {$spread + 0.02}]} {
        lassign [pad_plan $slow_order $figures $delay $spread] plan left
        set stages [tcl::mathop::+ 0 {*}[lmap entry $plan {lindex $entry 1}]]
        if {$stages <= $limit} {
            set chosen $spread
            break
        }
    }
    if {$chosen eq ""} {
        lappend changes "subtree pads: no plan within $limit stages"
        return 0
    }
    lappend changes [format "subtree pads: spread %.2f ns, %d stages at %d places, %d sinks left below the floor" \
        $chosen $stages [llength $plan] $left]
    set block [ord::get_db_block]
    set master [dict get $stage_masters short]
    set added 0
    foreach entry $plan {
        lassign $entry target count
        if {[string match *dbITerm* $target]} {
            set inst [$target getInst]
            set term [[$target getMTerm] getName]
            set label "sink [$inst getName]/$term"
        } else {
            set inst $target
            set term [[[clock_trim::clock_input $inst] getMTerm] getName]
            set label "cell [$inst getName] ([[$inst getMaster] getName])"
        }
        set pin "[$inst getName]/$term"
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set net [[[$inst findITerm $term] getNet] getName]
            set name clock_skew_pad_[incr added]
            while {[$block findInst $name] ne "NULL"} { set name clock_skew_pad_[incr added] }
            insert_buffer -net $net -load_pins [list [sta::find_pin $pin]] -buffer_cell $master \
                -buffer_name $name -net_name $name -location [list [um $x] [um $y]]
        }
        lappend changes [format "pad %s: %d stages" $label $count]
    }
    forget
    puts "clk subtree pads: [llength $plan] places, $added stages, spread [format %.2f $chosen] ns"
    return $added
}
