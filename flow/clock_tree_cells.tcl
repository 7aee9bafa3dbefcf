# ----------------------------------------------------------------------------
# clock_tree_cells.tcl  Clock-tree cells, their area and power share
# ----------------------------------------------------------------------------

# CLOCK_SOURCE is a final database, CLOCK_POWER the per-instance power table
# of a sign-off run (power/instances.tsv), CLOCK_REPORT the output.

foreach name {CLOCK_SOURCE CLOCK_POWER CLOCK_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(CLOCK_SOURCE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Tree cells drive a clock net, gates are the clock-gating cells on it, and
# dummy loads only load it.
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind ""
    if {[string match clkload* [$inst getName]]} {
        set kind "dummy load"
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
            if {[string match sg13g2_*lgcp* $master]} {
                set kind "clock gate"
            } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
                set kind "tree buffer"
            }
        }
    }
    if {$kind eq ""} continue
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($scale * $scale)}]
    dict set kinds [$inst getName] [list $kind $area]
}
if {![dict size $kinds]} { error "no clock-tree cells in $::env(CLOCK_SOURCE)" }

# Power of each instance, in W
set channel [open $::env(CLOCK_POWER)]
set header [split [gets $channel] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    error "unexpected header in $::env(CLOCK_POWER): $header"
}
set total_power 0.0
array set power {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { error "unparsed line in $::env(CLOCK_POWER): $line" }
    set name [string map {\\ {}} [lindex $fields 0]]
    set power($name) [lindex $fields end]
    set total_power [expr {$total_power + [lindex $fields end]}]
}
close $channel

set summary {}
set missing 0
dict for {name entry} $kinds {
    lassign $entry kind area
    set key [string map {\\ {}} $name]
    if {[info exists power($key)]} {
        set watts $power($key)
    } else {
        set watts 0.0
        incr missing
    }
    dict update summary $kind row {
        if {![info exists row]} { set row {0 0.0 0.0} }
        lassign $row count sum_area sum_power
        set row [list [incr count] [expr {$sum_area + $area}] [expr {$sum_power + $watts}]]
    }
}
if {$missing} { error "$missing clock-tree cells have no row in $::env(CLOCK_POWER)" }

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-12s %7s %12s %10s %7s" kind cells area_um2 power_mw share]
set all {0 0.0 0.0}
foreach kind {"tree buffer" "dummy load" "clock gate"} {
    if {![dict exists $summary $kind]} continue
    lassign [dict get $summary $kind] count area watts
    puts $out [format "%-12s %7d %12.1f %10.3f %6.2f%%" [string map {" " _} $kind] $count $area [expr {1e3 * $watts}] [expr {100 * $watts / $total_power}]]
    lassign $all all_count all_area all_power
    set all [list [expr {$all_count + $count}] [expr {$all_area + $area}] [expr {$all_power + $watts}]]
}
lassign $all count area watts
puts $out [format "%-12s %7d %12.1f %10.3f %6.2f%%" all $count $area [expr {1e3 * $watts}] [expr {100 * $watts / $total_power}]]
puts $out [format "%-12s %7s %12s %10.3f" design "" "" [expr {1e3 * $total_power}]]
close $out
puts [exec cat $::env(CLOCK_REPORT)]
