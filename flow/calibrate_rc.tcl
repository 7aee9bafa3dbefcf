# ----------------------------------------------------------------------------
# calibrate_rc.tcl  Estimate wire RC fitted to a routed extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# CALIBRATE_DB    routed database
# CALIBRATE_SPEF  its extraction by flow/extract.tcl, at unit capacitance scale
# CALIBRATE_RUN   name of the run that made both, for the header
# CALIBRATE_OUT   generated Tcl file of set_layer_rc and set_wire_rc lines
# CALIBRATE_TABLE comparison with the flow's values
foreach name {CALIBRATE_DB CALIBRATE_SPEF CALIBRATE_RUN CALIBRATE_OUT CALIBRATE_TABLE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

# Names compared without escapes, which the database keeps before brackets
# and the SPEF before brackets and dots
proc plain_name {text} { return [regsub -all {\\(.)} $text {\1}] }

# Value under the keys, or the default given last
proc lookup {dictionary args} {
    if {[dict exists $dictionary {*}[lrange $args 0 end-1]]} { return [dict get $dictionary {*}[lrange $args 0 end-1]] }
    return [lindex $args end]
}

read_db $::env(CALIBRATE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The ECO renames nets that share a name with an instance before it
# extracts, and its SPEF carries those names.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# ============================================================================
# Routed wire of each net
# ============================================================================

# Centreline length per routing layer in um, and per cut layer the vias
# counted at one over their number of cuts, as their resistance adds.
set wire_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_layers  {Via1 Via2 Via3 Via4}
set cuts_of {}
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set step   [odb::dbWirePathShape]
set routed {}
set skipped {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length {}
    set vias {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set via_name [$via getName]
                if {![dict exists $cuts_of $via_name]} {
                    set cuts [lmap box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] ne "CUT"} continue
                        [$box getTechLayer] getName
                    }]
                    dict set cuts_of $via_name [list [lindex $cuts 0] [llength $cuts]]
                }
                lassign [dict get $cuts_of $via_name] cut count
                dict set vias $cut [expr {[lookup $vias $cut 0.0] + 1.0 / $count}]
                dict set vias count_$cut [expr {[lookup $vias count_$cut 0] + 1}]
            } else {
                set layer [[$shape getTechLayer] getName]
                set dx [$shape getDX]
                set dy [$shape getDY]
                dict set length $layer [expr {[lookup $length $layer 0.0] + double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            }
        }
    }
    foreach layer [dict keys $length] {
        if {$layer ni $wire_layers} { lappend skipped [$net getName] }
    }
    dict set routed [plain_name [$net getName]] [list [string tolower $type] $length $vias]
}
puts "[dict size $routed] routed nets, [llength $skipped] with wire outside $wire_layers"
if {[llength $skipped]} { error "nets on layers the fit does not cover: [lrange $skipped 0 9]" }

# ============================================================================
# Extracted R and C of each net
# ============================================================================

# Total resistance of the net's segments (ohm) and its ground and coupling
# capacitance (pF), every coupling counted whole on each side as the timer
# grounds it.

set channel [open $::env(CALIBRATE_SPEF)]
fconfigure $channel -buffersize 4000000
set names {}
set extracted {}
set section ""
set unit ""
while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
        switch -glob -- $line {
            {\*C_UNIT *}  { set unit [lrange $line 1 2] }
            {\*D_NET *}   {
                set net [lindex $line 1]
                if {[string match {\**} $net]} { set net [dict get $names [string range $net 1 end]] }
                set net [plain_name $net]
                set resistance 0.0
                set ground 0.0
                set coupling 0.0
                set section ""
            }
            {\*CAP}       { set section cap }
            {\*RES}       { set section res }
            {\*CONN}      { set section conn }
            {\*END}       { dict set extracted $net [list $resistance $ground $coupling]; set section "" }
            {\*NAME_MAP}  { set section map }
            {\*PORTS}     { set section "" }
            default {
                if {$section eq "map"} { dict set names [string range [lindex $line 0] 1 end] [lindex $line 1] }
            }
        }
        continue
    }
    switch -- $section {
        cap {
            if {[llength $line] == 3} {
                set ground [expr {$ground + [lindex $line 2]}]
            } elseif {[llength $line] == 4} {
                set coupling [expr {$coupling + [lindex $line 3]}]
            } elseif {[string trim $line] ne ""} {
                error "cannot read the capacitance line '$line'"
            }
        }
        res {
            if {[llength $line] == 4} {
                set resistance [expr {$resistance + [lindex $line 3]}]
            } elseif {[string trim $line] ne ""} {
                error "cannot read the resistance line '$line'"
            }
        }
    }
}
close $channel
if {$unit ne {1 PF}} { error "$::env(CALIBRATE_SPEF) is scaled ($unit): give the unit-scale extraction" }
puts "[dict size $extracted] extracted nets"

set missing [lmap net [dict keys $routed] { if {[dict exists $extracted $net]} continue; set net }]
if {[llength $missing]} { error "[llength $missing] routed nets not in the extraction, such as [lrange $missing 0 4]" }

# ============================================================================
# Fit
# ============================================================================

# Least squares over nets by normal equations. Columns that are zero on
# every net of a class are left out and read as empty.
proc least_squares {rows columns} {
    set used {}
    foreach column $columns {
        foreach row $rows { if {[lookup [lindex $row 0] $column 0] != 0} { lappend used $column; break } }
    }
    set size [llength $used]
    for {set i 0} {$i < $size} {incr i} {
        set b($i) 0.0
        for {set j 0} {$j < $size} {incr j} { set a($i,$j) 0.0 }
    }
    foreach row $rows {
        lassign $row terms value
        set x [lmap column $used {lookup $terms $column 0.0}]
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} continue
            set b($i) [expr {$b($i) + $xi * $value}]
            for {set j 0} {$j < $size} {incr j} { set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}] }
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i $k} {$i < $size} {incr i} { if {abs($a($i,$k)) > abs($a($pivot,$k))} { set pivot $i } }
        if {$a($pivot,$k) == 0} { error "singular fit over $used" }
        for {set j 0} {$j < $size} {incr j} { lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j) }
        lassign [list $b($k) $b($pivot)] b($pivot) b($k)
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j < $size} {incr j} { set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}] }
            set b($i) [expr {$b($i) - $factor * $b($k)}]
        }
    }
    set result {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $b($i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $a($i,$j) * [dict get $result [lindex $used $j]]}] }
        dict set result [lindex $used $i] [expr {$sum / $a($i,$i)}]
    }
    return $result
}

# Share of the extracted total that the fit explains, over the nets
proc fit_quality {rows fit} {
    set total 0.0
    set residual 0.0
    foreach row $rows {
        lassign $row terms value
        set predicted 0.0
        dict for {column coefficient} $fit { set predicted [expr {$predicted + $coefficient * [lookup $terms $column 0.0]}] }
        set total    [expr {$total + $value * $value}]
        set residual [expr {$residual + ($value - $predicted) ** 2}]
    }
    return [expr {1.0 - $residual / $total}]
}

# R is fitted on wire length per layer and vias per cut layer, C on wire
# length per layer and the number of vias.
set fits {}
set totals {}
foreach class {signal clock all} {
    set resistance_rows {}
    set capacitance_rows {}
    foreach {net record} $routed {
        lassign $record type length vias
        if {$class ne "all" && $type ne $class} continue
        lassign [dict get $extracted $net] resistance ground coupling
        set via_count 0
        foreach cut $cut_layers { incr via_count [lookup $vias count_$cut 0] }
        set terms $length
        foreach cut $cut_layers { dict set terms $cut [lookup $vias $cut 0.0] }
        lappend resistance_rows [list $terms $resistance]
        lappend capacitance_rows [list [dict merge $length [dict create vias $via_count]] [expr {1e3 * ($ground + $coupling)}]]
        dict set totals $class length [expr {[lookup $totals $class length 0.0] + [tcl::mathop::+ 0.0 {*}[dict values $length]]}]
        foreach layer $wire_layers {
            dict set totals $class $layer [expr {[lookup $totals $class $layer 0.0] + [lookup $length $layer 0.0]}]
        }
        dict set totals $class vias        [expr {[lookup $totals $class vias 0] + $via_count}]
        dict set totals $class resistance  [expr {[lookup $totals $class resistance 0.0] + $resistance}]
        dict set totals $class ground      [expr {[lookup $totals $class ground 0.0] + $ground}]
        dict set totals $class coupling    [expr {[lookup $totals $class coupling 0.0] + $coupling}]
        dict set totals $class nets        [expr {[lookup $totals $class nets 0] + 1}]
    }
    set resistance_fit  [least_squares $resistance_rows  [concat $wire_layers $cut_layers]]
    set capacitance_fit [least_squares $capacitance_rows [concat $wire_layers vias]]
    dict set fits $class resistance  $resistance_fit
    dict set fits $class capacitance $capacitance_fit
    dict set fits $class quality [list [fit_quality $resistance_rows $resistance_fit] [fit_quality $capacitance_rows $capacitance_fit]]
    puts "$class: R $resistance_fit"
    puts "$class: C $capacitance_fit"
}

# ============================================================================
# The flow's values
# ============================================================================

# From the platform's RC file, in ohm/um and fF/um before the scale
set platform {}
set channel [open $flow(platform)/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        dict set platform $layer [list [expr {1e3 * $r}] [expr {1e3 * $c}]]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> class r c]} {
        dict set platform $class [list [expr {1e3 * $r}] [expr {1e3 * $c}]]
    }
}
close $channel
foreach key [concat $wire_layers signal clock] {
    if {![dict exists $platform $key]} { error "no value for $key in $flow(platform)/setRC.tcl" }
}

# ============================================================================
# Comparison table
# ============================================================================

proc fitted {class kind key} {
    global fits
    if {![dict exists $fits $class $kind $key]} { return "-" }
    return [format %.4f [dict get $fits $class $kind $key]]
}

set channel [open $::env(CALIBRATE_TABLE) w]
puts $channel "Routed wire and extraction of $::env(CALIBRATE_RUN), unit capacitance scale"
puts $channel [format "%-7s %-8s %12s %12s %12s %12s %12s %12s" class layer length_um share flow_ohm_um fit_ohm_um flow_fF_um fit_fF_um]
foreach class {signal clock all} {
    foreach layer $wire_layers {
        set length [dict get $totals $class $layer]
        lassign [dict get $platform $layer] flow_r flow_c
        puts $channel [format "%-7s %-8s %12.0f %12.3f %12.4f %12s %12.4f %12s" $class $layer $length \
            [expr {$length / [dict get $totals $class length]}] $flow_r [fitted $class resistance $layer] \
            $flow_c [fitted $class capacitance $layer]]
    }
    foreach cut $cut_layers {
        set ohms [dict get $flow(via_resistance) $cut]
        puts $channel [format "%-7s %-8s %12s %12s %12.4f %12s %12s %12s" $class $cut - - $ohms [fitted $class resistance $cut] - -]
    }
    puts $channel [format "%-7s %-8s %12s %12s %12s %12s %12s %12s" $class vias [dict get $totals $class vias] - - - - \
        [fitted $class capacitance vias]]
}
puts $channel ""
puts $channel [format "%-7s %7s %12s %12s %12s %12s %12s %12s %12s %9s %9s" class nets length_um all_ohm_um wire_ohm_um fF_um coupling flow_ohm_um flow_fF_um fit_R fit_C]
foreach class {signal clock all} {
    set length [dict get $totals $class length]
    set flow_class [expr {$class eq "all" ? "signal" : $class}]
    lassign [dict get $platform $flow_class] flow_r flow_c
    set capacitance [expr {[dict get $totals $class ground] + [dict get $totals $class coupling]}]
    set wire_resistance 0.0
    foreach layer $wire_layers {
        set wire_resistance [expr {$wire_resistance + [lookup $fits $class resistance $layer 0.0] * [dict get $totals $class $layer]}]
    }
    dict set effective $class [list [expr {$wire_resistance / $length}] [expr {1e3 * $capacitance / $length}]]
    puts $channel [format "%-7s %7d %12.0f %12.4f %12.4f %12.4f %12.3f %12.4f %12.4f %9.4f %9.4f" $class [dict get $totals $class nets] \
        $length [expr {[dict get $totals $class resistance] / $length}] {*}[dict get $effective $class] \
        [expr {[dict get $totals $class coupling] / $capacitance}] $flow_r $flow_c {*}[dict get $fits $class quality]]
}
close $channel
puts [exec cat $::env(CALIBRATE_TABLE)]

# ============================================================================
# Generated wire RC
# ============================================================================

# Layers take the fit over all nets, since the global-route estimate has one
# value a layer. That estimate gives vias no capacitance, so the layers' fits
# are scaled up to the whole extracted capacitance. A fit that is not
# positive keeps the platform's figure.
set fitted_total 0.0
foreach layer $wire_layers {
    set fitted_total [expr {$fitted_total + [lookup $fits all capacitance $layer 0.0] * [dict get $totals all $layer]}]
}
set via_share [expr {[lindex [dict get $effective all] 1] * [dict get $totals all length] / $fitted_total}]
puts [format "Layer capacitance scaled by %.4f for the vias" $via_share]
set kept {}
set channel [open $::env(CALIBRATE_OUT) w]
puts $channel "# [string repeat - 76]"
puts $channel "# wire_rc.tcl  Estimate wire RC calibrated on a routed extraction"
puts $channel "# [string repeat - 76]"
puts $channel ""
puts $channel "# Generated by flow/calibrate_rc.tcl (make flow-calibrate-rc) from the"
puts $channel "# database [file tail $::env(CALIBRATE_DB)] and extraction [file tail $::env(CALIBRATE_SPEF)] of run"
puts $channel "# $::env(CALIBRATE_RUN). Do not edit: run the target again on a new routed database."
puts $channel "# Capacitance carries the corner's scale of flow(capacitance_scale), and a"
puts $channel [format "# layer's also the vias' share of the extraction (%.4f)." $via_share]
foreach {corner scale} $flow(capacitance_scale) {
    puts $channel ""
    puts $channel "# [string totitle $corner] corner"
    foreach layer [lrange $wire_layers 1 end] {
        set r [lookup [dict get $fits all resistance] $layer 0]
        set c [expr {[lookup [dict get $fits all capacitance] $layer 0] * $via_share}]
        if {$r <= 0 || $c <= 0} {
            lassign [dict get $platform $layer] r c
            lappend kept $layer
        }
        puts $channel [format "set_layer_rc -corner %-4s -layer %-6s -resistance %.5e -capacitance %.5e" \
            $corner $layer [expr {$r / 1e3}] [expr {$c * $scale / 1e3}]]
    }
    foreach cut $cut_layers {
        set ohms [lookup [dict get $fits all resistance] $cut 0]
        if {$ohms <= 0} { set ohms [dict get $flow(via_resistance) $cut]; lappend kept $cut }
        puts $channel [format "set_layer_rc -corner %-4s -via   %-6s -resistance %.5e" $corner $cut [expr {$ohms / 1e3}]]
    }
    foreach class {signal clock} {
        lassign [dict get $effective $class] r c
        puts $channel [format "set_wire_rc  -corner %-4s -%-6s -resistance %.5e -capacitance %.5e" \
            $corner $class [expr {$r / 1e3}] [expr {$c * $scale / 1e3}]]
    }
}
close $channel
if {[llength $kept]} { puts "Warning: kept the platform's figures for [lsort -unique $kept]" }
puts "Wrote $::env(CALIBRATE_OUT)"
