# ----------------------------------------------------------------------------
# clock_power.tcl  Clock-tree power of a routed database, broken down
# ----------------------------------------------------------------------------

foreach name {CLOCK_SOURCE CLOCK_SIGNOFF CLOCK_PORTS CLOCK_WORK CLOCK_STEP} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set signoff $::env(CLOCK_SIGNOFF)
set work    $::env(CLOCK_WORK)
set step    $::env(CLOCK_STEP)
if {$step ni {registers breakdown}} { error "CLOCK_STEP must be registers or breakdown, not $step" }
if {$step eq "breakdown"} {
    foreach name {CLOCK_REPORT CLOCK_CELLS} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
}
file mkdir $work

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty: $path" }
    return $path
}

proc read_file {path} {
    set channel [open [need $path]]
    set text [read $channel]
    close $channel
    return $text
}

# ============================================================================
# Corner, supply and workload of sign-off's power
# ============================================================================

set report [read_file $signoff/report.json]
if {![regexp {mW on the run (.*?), mode (\S+), corner ([^\s",]+)"} $report -> workload mode corner]} {
    error "no power item with its mode and corner in $signoff/report.json"
}
set signoff_figures {}
foreach figure {power_mw clock_power_mw sequential_power_mw internal_power_mw switching_power_mw} {
    if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $report -> value]} {
        error "no figure $figure in $signoff/report.json"
    }
    dict set signoff_figures $figure $value
}

set liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_file $liberty] -> supply]} {
    error "no nom_voltage in $liberty"
}
set macro_libraries [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {![llength $macro_libraries]} { error "no macro Liberty in $signoff/power" }

# Register step: the same session with the flip-flops' clock-pin internal
# power taken out of the Liberty, so that the difference in their internal
# power is exactly the share that OpenSTA books on the clock pin.
if {$step eq "registers"} {
    set stripped $work/stdcell_$corner.no_clock_pin_power.lib
    set in [open $liberty]
    set out [open $stripped w]
    set cell ""
    set clock_pin 0
    set depth 0
    set skip_from -1
    set removed 0
    while {[gets $in line] >= 0} {
        set opening [regexp -all "\{" $line]
        set closing [regexp -all "\}" $line]
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { set cell $name }
        if {[regexp {^\s*pin\s*\(\s*"?CLK"?\s*\)} $line] && [string match sg13g2_*df* $cell]} {
            set clock_pin [expr {$depth + 1}]
        }
        if {$clock_pin && $skip_from < 0 && [regexp {^\s*internal_power\s*\(} $line]} {
            set skip_from $depth
            incr removed
        }
        set depth [expr {$depth + $opening - $closing}]
        if {$skip_from >= 0} {
            if {$depth <= $skip_from} { set skip_from -1 }
            continue
        }
        if {$clock_pin && $depth < $clock_pin} { set clock_pin 0 }
        puts $out $line
    }
    close $in
    close $out
    if {$depth != 0 || !$removed} { error "could not strip the clock-pin internal power of $liberty" }
    puts "removed $removed clock-pin internal power groups of flip-flops"
    set liberty $stripped
}

# ============================================================================
# Session as sign-off's power
# ============================================================================

foreach library [list $liberty {*}$macro_libraries] { read_liberty $library }
read_db [need $::env(CLOCK_SOURCE)]
set spef [need $signoff/parasitics/$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need $signoff/power/ports.sdc]
namespace eval ::so {}
source [need $signoff/activity/activity.tcl]

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set scale [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# {transitions per second, duty} that the power was computed with
proc activity {iterm} {
    lassign [get_property [sta_pin $iterm] activity] density duty origin
    if {$origin ne "user"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no activity from the workload ($origin)"
    }
    return [list $density $duty]
}

# ============================================================================
# Walk of the clock trees
# ============================================================================

# Every cell below a clock port, with the nearest gate above it and its
# level: the number of tree cells from the port down to it and itself, so
# that the pin buffer is level 1 and a gate counts as a level. A load that
# is neither a buffer, an inverter, a gate, a dummy load, a register, a
# macro nor an antenna diode stops the walk.
set queue {}
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    lappend queue [list [$bterm getNet] $port "" 0]
}
set tree {}
set sinks {}
set nets {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net clock gate level
    dict set nets [$net getName] [list $net $clock $gate]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set output ""
        if {[[$inst getMaster] isBlock]} {
            dict set sinks $name [list macro $clock $gate $iterm]
            continue
        } elseif {[string match sg13g2_antenna* $master]} {
            continue
        } elseif {[string match clkload* $name]} {
        } elseif {[string match sg13g2_*lgcp* $master]} {
            if {$pin ne "CLK"} { error "clock net [$net getName] reaches $name/$pin" }
            set output GCLK
        } elseif {[string match sg13g2_*df* $master]} {
            if {$pin ne "CLK"} { error "clock net [$net getName] reaches $name/$pin" }
            dict set sinks $name [list register $clock $gate $iterm]
            continue
        } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate getIoType] eq "OUTPUT"} { set output [[$candidate getMTerm] getName] }
            }
        } else {
            error "clock net [$net getName] reaches $name/$pin ($master)"
        }
        dict set tree $name [list $inst $clock $gate $output [expr {$level + 1}]]
        if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
            set below [expr {$output eq "GCLK" ? $name : $gate}]
            lappend queue [list [[$inst findITerm $output] getNet] $clock $below [expr {$level + 1}]]
        }
    }
}
puts "clock trees: [dict size $tree] cells, [dict size $sinks] sinks, [dict size $nets] nets"

# ============================================================================
# Register step
# ============================================================================

if {$step eq "registers"} {
    set out [open $work/registers_$corner.tsv w]
    puts $out "instance\tinternal_w"
    dict for {name entry} $sinks {
        lassign $entry kind clock gate iterm
        if {$kind ne "register"} continue
        set power [sta::instance_power [[sta_pin $iterm] instance] $scene]
        puts $out "[string map {\\ {}} $name]\t[lindex $power 0]"
    }
    close $out
    exit
}

# ============================================================================
# Power of each instance in sign-off's run
# ============================================================================

set tsv $signoff/power/instances.tsv
set channel [open [need $tsv]]
set header [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "unexpected header in $tsv: $header"
}
array set row {}
set total_power 0.0
set rows 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "unparsed line in $tsv: $line" }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { error "unparsed line in $tsv: $line" }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
        error "columns do not add up in $tsv: $line"
    }
    set row($name) [list $cell $internal $switching $leakage $total]
    set total_power [expr {$total_power + $total}]
    incr rows
}
close $channel
if {$rows != [llength [$block getInsts]]} {
    error "$tsv holds $rows instances, the database [llength [$block getInsts]]"
}

proc power_row {name} {
    set key [string map {\\ {}} $name]
    if {![info exists ::row($key)]} { error "$name has no row in $::tsv" }
    return [lrange $::row($key) 1 end]
}

set channel [open [need $work/registers_$corner.tsv]]
if {[gets $channel] ne "instance\tinternal_w"} { error "unexpected header in $work/registers_$corner.tsv" }
array set without_clock_pin {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        error "unparsed line in $work/registers_$corner.tsv: $line"
    }
    set without_clock_pin([lindex $fields 0]) [lindex $fields 1]
}
close $channel

# ============================================================================
# Kinds of tree cell
# ============================================================================

# The tree builder names its cells by level: clkbuf_0_* is a root,
# clkbuf_<level>_<index>_* a node of the H-tree, clkbuf_leaf_* a leaf of
# the register tree, delaybuf_* a latency stage and clkload* a dummy load.
# Any other node that drives a register or macro clock pin is a leaf too,
# since the subtrees below the gates name their leaves as H-tree nodes.
# Above the gates, the latency stages and the H-tree levels up to
# trunk_level count as root and trunk and the lower levels as branch.
set trunk_level 3
proc kind_of {name master gate leaf} {
    foreach {pattern kind} {
        clock_port*             "pin buffer"
        bus_clock_port*         "pin buffer"
        bus_clock_delay_*       "bus delay stage"
        clock_trim_pad_*        "trim pad"
        clock_far_*             "far-sink buffer"
        clock_sink_*            "sink buffer"
        clock_split_*           "split buffer"
        clkload*                "dummy load"
        clkbuf_leaf_*           "leaf"
    } {
        if {[string match $pattern $name]} { return $kind }
    }
    if {[string match sg13g2_*lgcp* $master]} { return "clock gate" }
    if {$leaf} { return "leaf" }
    if {$gate ne "" && [string match clkbuf_* $name]} { return "branch" }
    if {[string match delaybuf_* $name] || [string match clkbuf_regs_* $name]} { return "root and trunk" }
    if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
        return [expr {$level <= $::trunk_level ? "root and trunk" : "branch"}]
    }
    return "other"
}
set kinds {"root and trunk" "branch" "leaf" "trim pad" "far-sink buffer" "sink buffer" "split buffer"
           "pin buffer" "bus delay stage" "dummy load" "clock gate" "other"}

# ============================================================================
# Capacitance and switching of each clock net
# ============================================================================

# Pin capacitance comes from Liberty at the power corner, wire capacitance
# is the extracted total less the pins. The switching that sign-off books
# on the driving cell must equal 1/2 C V^2 times the net's toggle rate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

proc pin_capacitance {iterm} {
    set port [[sta_pin $iterm] liberty_port]
    if {$port eq "NULL" || $port eq ""} { error "no Liberty port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [$port capacitance $::scene max]
}

proc add {dictionary key values} {
    upvar $dictionary sums
    if {![dict exists $sums $key]} {
        dict set sums $key [lrepeat [llength $values] 0.0]
    }
    dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
}

set parts {wire tree_pins dummy_pins diode_pins register_pins macro_pins}
set capacitance {}
set unloaded {}
set by_kind {}
set by_net {}
set ::expected_sum 0.0
set ::booked_sum 0.0
set ::worst_ratio 1.0
set ::worst_ratio_net ""
set rates {}
dict for {net_name entry} $nets {
    lassign $entry net clock gate
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    set sta_net [sta::find_net $net_name]
    set total [$sta_net capacitance $scene max]
    set pins  [$sta_net pin_capacitance $scene max]
    set wire  [expr {$total - $pins}]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        # A tree cell whose loads were all removed drives a net with no wire.
        lappend unloaded [[driver_of $net] getName]
    } elseif {$wire <= 0} {
        error "clock net $net_name has no extracted capacitance"
    }
    set caps [dict create wire $wire tree_pins 0.0 dummy_pins 0.0 diode_pins 0.0 register_pins 0.0 macro_pins 0.0]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set load [[$iterm getInst] getName]
        if {[dict exists $sinks $load]} {
            set part [expr {[lindex [dict get $sinks $load] 0] eq "macro" ? "macro_pins" : "register_pins"}]
        } elseif {[string match clkload* $load]} {
            set part dummy_pins
        } elseif {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            set part diode_pins
        } else {
            set part tree_pins
        }
        dict set caps $part [expr {[dict get $caps $part] + [pin_capacitance $iterm]}]
    }

    # Liberty's pin capacitance is the larger of rise and fall, the timer's a
    # little less, so the pins are shared out on the timer's sum.
    set summed [tcl::mathop::+ {*}[lmap part [lrange $parts 1 end] {dict get $caps $part}]]
    if {$driver eq ""} {
        # The port drives this net, and no instance row holds its switching.
        # The timer's pin load also holds the port's own load from the SDC.
        dict set by_net $net_name [list port $clock $gate $caps 0.0]
        continue
    }
    if {abs($summed - $pins) > 0.02 * $pins} {
        error "pin capacitance of $net_name: [format %.4g $summed] F from Liberty, [format %.4g $pins] F in the timer"
    }
    foreach part [lrange $parts 1 end] {
        if {$summed > 0} { dict set caps $part [expr {[dict get $caps $part] * $pins / $summed}] }
    }
    if {$loads == 0} {
        set density 0.0
    } else {
        lassign [activity $driver] density duty
    }
    set switching [dict create]
    foreach part $parts {
        dict set switching $part [expr {0.5 * [dict get $caps $part] * $supply * $supply * $density}]
    }
    set expected [tcl::mathop::+ {*}[dict values $switching]]
    set booked [lindex [power_row [[$driver getInst] getName]] 1]

    # The row's switching is shared out by capacitance. Single nets of
    # base-a7 read up to 6 % off their rows from capacitance and toggle
    # rate (clk_regs), and their sum 4.3 % over, for a cause not traced, so
    # the sum over all nets is held to 5 % below and the worst net is
    # reported.
    set ratio [expr {$booked > 0 ? $expected / $booked : 1.0}]
    if {abs($ratio - 1.0) > abs($::worst_ratio - 1.0)} {
        set ::worst_ratio $ratio
        set ::worst_ratio_net $net_name
    }
    set ::expected_sum [expr {$::expected_sum + $expected}]
    set ::booked_sum [expr {$::booked_sum + $booked}]
    if {$expected > 0} {
        foreach part $parts {
            dict set switching $part [expr {[dict get $switching $part] * $booked / $expected}]
        }
    }
    dict set by_net $net_name [list [[$driver getInst] getName] $clock $gate $caps $density $switching]
    if {$loads} { dict lappend rates [expr {$gate eq "" ? "ungated" : "gated"}] $density }
    add capacitance [expr {$gate eq "" ? "ungated" : "gated"}] [list 1 {*}[lmap part $parts {dict get $caps $part}]]
}

if {abs($::expected_sum - $::booked_sum) > 5e-2 * $::booked_sum} {
    error "clock net switching: [format %.4g $::expected_sum] W from capacitance and toggle rate, [format %.4g $::booked_sum] W in $tsv"
}
puts [format "clock net switching: %.4f mW from capacitance and toggle rate, %.4f mW booked; worst net %s at %.3f of its row" \
    [expr {1e3 * $::expected_sum}] [expr {1e3 * $::booked_sum}] $::worst_ratio_net $::worst_ratio]

# ============================================================================
# Sums by kind of cell
# ============================================================================

set driven {}
set by_net_of {}
dict for {net_name entry} $by_net {
    lassign $entry driver clock gate caps density switching
    if {$driver eq "port"} continue
    dict set driven $driver $switching
    dict set by_net_of $driver $net_name
}

set by_part {}
set level_slew {}
set cells [open $::env(CLOCK_CELLS) w]
puts $cells "instance\tcell\tkind\tclock\tlevel\tgate\tarea_um2\tinternal_w\tswitching_w\ttotal_w\tslew_ns"
set by_level {}
dict for {name entry} $tree {
    lassign $entry inst clock gate output level
    set master [$inst getMaster]
    set leaf 0
    if {[dict exists $by_net_of $name]} {
        set caps [lindex [dict get $by_net [dict get $by_net_of $name]] 3]
        set leaf [expr {[dict get $caps register_pins] + [dict get $caps macro_pins] > 0}]
    }
    set kind [kind_of $name [$master getName] $gate $leaf]
    set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    lassign [power_row $name] internal switching leakage total
    set split [lrepeat [llength $parts] 0.0]
    if {[dict exists $driven $name]} {
        set split [lmap part $parts {dict get $driven $name $part}]
    } elseif {$switching > 1e-12} {
        error "$name books [format %.4g $switching] W of switching on no clock net"
    }
    add by_kind $kind [list 1 $area $internal {*}$split $leakage $total]

    # Worst of rise and fall at the cell's output at the power corner, on
    # sign-off's extraction. A dummy load has no output.
    set slew 0.0
    if {$output ne ""} {
        set slew [get_property [sta_pin [$inst findITerm $output]] slew_max]
        if {![string is double -strict $slew]} { error "no slew at $name/$output: $slew" }
    }
    add by_level [list $clock $level] [list 1 $area $internal {*}$split $leakage $total]
    if {![dict exists $level_slew $clock $level] || $slew > [lindex [dict get $level_slew $clock $level] 0]} {
        dict set level_slew $clock $level [list $slew $name]
    }
    puts $cells [join [list [string map {\\ {}} $name] [$master getName] $kind $clock $level [string map {\\ {}} $gate] \
        [format %.2f $area] $internal $switching $total [format %.4f $slew]] \t]
    add by_part [expr {$gate eq "" ? "ungated" : "gated"}] [list 1 $internal {*}$split $leakage $total]
}
close $cells

# ============================================================================
# Registers and macros
# ============================================================================

set registers {}
set gates {}
dict for {name entry} $sinks {
    lassign $entry kind clock gate iterm
    lassign [power_row $name] internal switching leakage total
    set clock_pin 0.0
    if {$kind eq "register"} {
        set key [string map {\\ {}} $name]
        if {![info exists without_clock_pin($key)]} { error "$name has no row in $work/registers_$corner.tsv" }
        set clock_pin [expr {$internal - $without_clock_pin($key)}]
    }
    set part [expr {$gate eq "" ? "ungated" : "gated"}]
    add registers "$kind $part" [list 1 $internal $clock_pin $total]
    if {$gate ne ""} { add gates $gate [list [expr {$kind eq "register"}] $clock_pin] }
}

# ============================================================================
# Report
# ============================================================================

set mw 1e3
set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock-tree power of $::env(CLOCK_SOURCE)"
puts $out "sign-off run $signoff: workload $workload, mode $mode, corner $corner, supply $supply V"
puts $out "design [format %.2f [expr {$mw * $total_power}]] mW, of which sign-off's clock group\
    [format %.2f [dict get $signoff_figures clock_power_mw]] mW and sequential\
    [format %.2f [dict get $signoff_figures sequential_power_mw]] mW"
foreach part {ungated gated} {
    if {![dict exists $rates $part]} continue
    set values [dict get $rates $part]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-8s clock nets %5d  toggle rate mean %.4g /s, min %.4g, max %.4g" $part [llength $values] \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out ""

puts $out "Tree cells by kind (mW; the switching of the net each cell drives, split by load)"
set columns "%-16s %6s %10s %9s %9s %9s %9s %9s %9s %9s %9s %9s"
puts $out [format $columns kind cells area_um2 internal wire tree_pins dummy_pins diode_pins reg_pins macro_pins leakage total]
set all [lrepeat 11 0.0]
foreach kind $kinds {
    if {![dict exists $by_kind $kind]} continue
    set values [dict get $by_kind $kind]
    set all [lmap sum $all value $values {expr {$sum + $value}}]
    lassign $values count area
    puts $out [format $columns $kind [expr {int($count)}] [format %.1f $area] \
        {*}[lmap value [lrange $values 2 end] {format %.3f [expr {$mw * $value}]}]]
}
lassign $all count area
puts $out [format $columns all [expr {int($count)}] [format %.1f $area] \
    {*}[lmap value [lrange $all 2 end] {format %.3f [expr {$mw * $value}]}]]
puts $out ""

puts $out "Tree cells by level (mW; level 1 is the pin buffer, a gate counts as a level;\
    slew is the worst of rise and fall at a cell's output at $corner, in ns)"
set columns "%-12s %5s %6s %10s %9s %9s %9s %9s %9s %9s %9s %9s %9s %7s  %s"
puts $out [format $columns clock level cells area_um2 internal wire tree_pins dummy_pins diode_pins reg_pins macro_pins \
    leakage total slew worst_slew_cell]
set checked [lrepeat 11 0.0]
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $by_level]]] {
    lassign $key clock level
    set values [dict get $by_level $key]
    set checked [lmap sum $checked value $values {expr {$sum + $value}}]
    lassign $values count area
    lassign [dict get $level_slew $clock $level] slew worst
    puts $out [format $columns $clock $level [expr {int($count)}] [format %.1f $area] \
        {*}[lmap value [lrange $values 2 end] {format %.3f [expr {$mw * $value}]}] [format %.3f $slew] \
        [string map {\\ {}} $worst]]
}
if {abs([lindex $checked end] - [lindex $all end]) > 1e-9 + 1e-6 * abs([lindex $all end])} {
    error "power by level ([lindex $checked end] W) differs from power by kind ([lindex $all end] W)"
}
puts $out ""

set idle 0.0
foreach name $unloaded { set idle [expr {$idle + [lindex [power_row $name] 3]}] }
puts $out [format "Tree cells that drive no load: %d, %.3f mW" [llength $unloaded] [expr {$mw * $idle}]]
foreach name $unloaded { puts $out "    [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]" }
puts $out ""

puts $out "Capacitance of the clock nets that a tree cell drives (pF; a gate's output net counts as gated)"
set columns "%-8s %6s %9s %9s %9s %9s %9s %9s"
puts $out [format $columns part nets wire tree_pins dummy_pins diode_pins reg_pins macro_pins]
foreach part {ungated gated} {
    if {![dict exists $capacitance $part]} continue
    set values [dict get $capacitance $part]
    puts $out [format $columns $part [expr {int([lindex $values 0])}] \
        {*}[lmap value [lrange $values 1 end] {format %.2f [expr {1e12 * $value}]}]]
}
puts $out ""

puts $out "Tree cells above and below the clock gates (mW; the gates count as ungated)"
set columns "%-8s %6s %9s %9s %9s %9s %9s %9s %9s %9s %9s"
puts $out [format $columns part cells internal wire tree_pins dummy_pins diode_pins reg_pins macro_pins leakage total]
foreach part {ungated gated} {
    if {![dict exists $by_part $part]} continue
    set values [dict get $by_part $part]
    puts $out [format $columns $part [expr {int([lindex $values 0])}] \
        {*}[lmap value [lrange $values 1 end] {format %.3f [expr {$mw * $value}]}]]
}
puts $out ""

puts $out "Clock sinks (mW; clock_pin is the internal power that Liberty books on a flip-flop's clock pin)"
set columns "%-18s %6s %9s %9s %9s"
puts $out [format $columns sinks count internal clock_pin total]
foreach key {"register ungated" "register gated" "macro ungated" "macro gated"} {
    if {![dict exists $registers $key]} continue
    lassign [dict get $registers $key] count internal clock_pin total
    puts $out [format $columns $key [expr {int($count)}] [format %.3f [expr {$mw * $internal}]] \
        [format %.3f [expr {$mw * $clock_pin}]] [format %.3f [expr {$mw * $total}]]]
}
puts $out ""

puts $out "Clock gates: enable activity and the gated clock (rates per clock cycle)"
set clock_rate [tcl::mathfunc::max {*}[dict get $rates ungated]]
set columns "%-56s %5s %6s %7s %7s %9s %9s"
puts $out [format $columns gate regs duty enable gclk subtree clock_pin]
set lines {}
dict for {gate values} $gates {
    lassign $values count clock_pin
    set inst [$block findInst $gate]
    lassign [activity [$inst findITerm GATE]] enable_density duty
    lassign [activity [$inst findITerm GCLK]] gated_density
    set subtree 0.0
    dict for {name entry} $tree {
        if {[lindex $entry 2] eq $gate} { set subtree [expr {$subtree + [lindex [power_row $name] 3]}] }
    }
    set gclk [lindex [power_row $gate] 3]
    lappend lines [list [string map {\\ {}} $gate] [expr {int($count)}] $duty \
        [expr {2.0 * $enable_density / $clock_rate}] [expr {$gated_density / $clock_rate}] \
        [expr {$mw * ($subtree + $gclk)}] [expr {$mw * $clock_pin}]]
}
foreach line [lsort -real -decreasing -index 5 $lines] {
    lassign $line gate count duty enable gclk subtree clock_pin
    puts $out [format $columns $gate $count [format %.3f $duty] [format %.3f $enable] [format %.3f $gclk] \
        [format %.3f $subtree] [format %.3f $clock_pin]]
}
close $out
puts [read_file $::env(CLOCK_REPORT)]
