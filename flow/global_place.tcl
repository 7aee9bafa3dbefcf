# ----------------------------------------------------------------------------
# global_place.tcl  Global placement and pin assignment
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

open_stage 4_scan

# Cells first with the floorplan's pins, then the pins are ordered to the
# placed cells within their regions, then the cells again.
global_placement -skip_io -density $flow(density)
place_block_pins

set block [ord::get_db_block]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Fixes a cell on the site nearest to x and the row nearest to y
proc place_firm {inst x y} {
    global row_height site_width
    set block [ord::get_db_block]
    set core_y [um [[$block getCoreArea] yMin]]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [dbu $y]} { set orient [$row getOrient] }
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    return [format {%.2f %.2f} $x $y]
}

# The first stage of each reset synchronizer stands beside its pin. Placed
# freely, it sat with its second stage among the 12,000 loads, and the wire
# from the pin read -1.04 ns against the one-period bound at global route.
set core_y [um [[$block getCoreArea] yMin]]
dict for {first second} [synchronizer_pairs] {
    set d_net [[$first findITerm D] getNet]
    set bterm [lindex [$d_net getBTerms] 0]
    lassign [[lindex [$bterm getBPins] 0] getBoxes] box
    set at [place_firm $first [um [$box xMin]] [expr {$core_y + $flow(sync_row) * $row_height}]]
    puts "[$first getName] placed at $at beside [$bterm getName]"
}

global_placement -density $flow(density) -routability_driven

# The B0 fetch-priority register stands midway between the two banks' fetch
# request registers, with the inverter that drives its named net, since
# synthesis stores the inverse of a register that resets to 1. A0 leaves it
# unloaded, so the placer would pull it to the fetch buffer, some 900 um from
# the grants that B0 connects it to. This follows the final placement,
# which moved the bank logic 880 um north of where the first one had it.
set names [lmap inst [$block getInsts] {$inst getName}]
set flag [lsearch -all -inline -glob $names *fetch_priority_q*]
set requests [lsearch -all -inline -glob $names *u_bank*.fetch_req_q*]
if {[llength $flag] != 1 || [llength $requests] != 2} {
    error "found [llength $flag] fetch-priority and [llength $requests] fetch request registers, expected 1 and 2"
}
set x 0.0
set y 0.0
foreach name $requests {
    lassign [[$block findInst $name] getLocation] request_x request_y
    set x [expr {$x + [um $request_x] / 2}]
    set y [expr {$y + [um $request_y] / 2}]
}
set flop [$block findInst [lindex $flag 0]]
set at [place_firm $flop $x $y]
puts "[lindex $flag 0] placed at $at between [join $requests {, }]"

set named [$block findNet arbiter.fetch_priority_q]
if {$named eq "NULL"} { error "net arbiter.fetch_priority_q not found" }
foreach iterm [$named getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getInst] eq $flop} continue
    set driver [$iterm getInst]
    set at [place_firm $driver [expr {$x + [um [[$flop getMaster] getWidth]]}] $y]
    puts "[$driver getName] placed at $at, driving arbiter.fetch_priority_q"
}

# The format register stands beside the driver of head_secondary_active, so
# that the B0 mux between them and its D pin is short. Placed freely, it sat
# by its D input in the bus block, 1,390 um from that driver. Its own D net
# stays free for repair, as it comes from the bus block either way.
set head_driver [driver_of [$block findNet dpcch.head_secondary_active]]
set format [register_of $flow(b0_format)]
lassign [$head_driver getLocation] head_x head_y
set at [place_firm $format [expr {[um $head_x] - [um [[$format getMaster] getWidth]]}] [expr {[um $head_y] + $row_height}]]
puts "[$format getName] placed at $at beside [$head_driver getName]"

# ============================================================================
# Read capture flip-flops
# ============================================================================

# Each macro's A_DOUT flip-flops stand in the rows just outside the pin
# strip, in the order of their pins. A flop takes the row that puts it
# nearest to its pin. Global placement had them up to 300 um away, which
# loaded A_DOUT with up to 64 fF against its limit of 64.
set capture_report {}
foreach macro [concat [macros_of $flow(block_buffer)] [macros_of $flow(parameters)]] {
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    set facing ""
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set facing [expr {$pin_y < $middle ? "south" : "north"}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set flop [$load getInst]
            if {[[$flop getMaster] findMTerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
                error "[$macro getName]/[[$iterm getMTerm] getName] drives [$flop getName]/[[$load getMTerm] getName], not a flip-flop's D"
            }
            lappend sinks [list [um $pin_x] [um $pin_y] $flop]
        }
    }
    if {![llength $sinks]} { error "[$macro getName] has no read capture flip-flops" }

    # Row origins outward from the pin strip
    set rows {}
    for {set row 0} {$row < $flow(capture_rows)} {incr row} {
        if {$facing eq "south"} {
            set top [expr {[um [$box yMin]] - $flow(pin_halo)}]
            lappend rows [expr {$core_y + (floor(($top - $core_y) / $row_height + 1e-9) - 1 - $row) * $row_height}]
        } else {
            set bottom [expr {[um [$box yMax]] + $flow(pin_halo)}]
            lappend rows [expr {$core_y + (ceil(($bottom - $core_y) / $row_height - 1e-9) + $row) * $row_height}]
        }
    }

    set free_x [lrepeat [llength $rows] -1e9]
    set farthest 0.0
    foreach sink [lsort -real -index 0 $sinks] {
        lassign $sink pin_x pin_y flop
        set width [um [[$flop getMaster] getWidth]]
        set wanted [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
        set best ""
        for {set row 0} {$row < [llength $rows]} {incr row} {
            set x [expr {max($wanted, [lindex $free_x $row])}]
            set cost [expr {$x - $wanted + $row * $row_height}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
        }
        lassign $best cost row x
        set y [lindex $rows $row]
        place_firm $flop $x $y
        lset free_x $row [expr {$x + $width + $flow(capture_gap)}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    lappend capture_report [format "%-45s %-5s %3d flops  farthest %5.1f um from its pin" \
        [string map {\\ {}} [$macro getName]] $facing [llength $sinks] $farthest]
}
set report [open [report_file read_capture.txt] w]
puts $report [join $capture_report \n]
close $report

# ============================================================================
# Tie cells
# ============================================================================

# The floorplan gave every tied pin a tie cell of its own. Ties within reach
# of each other are merged up to the fanout limit. Ties on scan outputs stay
# alone, because stitching removes them.
set block [ord::get_db_block]
set merged 0
foreach master {sg13g2_tielo sg13g2_tiehi} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
    }
    set keeper ""
    foreach inst [serpentine $ties] {
        set net [[output_iterm $inst] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
        }
        if {$keeper ne ""} {
            lassign [$keeper getLocation] kx ky
            lassign [$inst getLocation] x y
            set near [expr {abs($x - $kx) + abs($y - $ky) <= [dbu $flow(tie_reach)]}]
        }
        if {$keeper eq "" || !$near || $count + [llength $loads] > $flow(tie_fanout)} {
            set keeper $inst
            set count [llength $loads]
            continue
        }
        set target [[output_iterm $keeper] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $target
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr count [llength $loads]
        incr merged
    }
}
puts "Merged $merged tie cells into their neighbours."

save_stage 5_global_place
