# ----------------------------------------------------------------------------
# views_check.tcl  Presence and consistency of the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set dir    $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corners {slow typ fast}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ============================================================================
# Files
# ============================================================================

set views [list gds/$design.gds lef/$design.lef netlist/$design.v \
               sdc/${design}_func.sdc sdc/${design}_shift.sdc sdc/${design}_model.sdc]

# The netlist with power pins is copied where the level's flow writes one.
set power_netlist [file exists $dir/netlist/${design}_power.v]
if {$power_netlist} {
    lappend views netlist/${design}_power.v
} else {
    puts "No netlist with power pins: the level's flow writes none."
}
foreach corner $corners {
    lappend views lib/${design}_$corner.lib spef/${design}_$corner.spef
}
foreach view $views {
    if {![file exists $dir/$view]} {
        fail "$view is missing"
    } elseif {[file size $dir/$view] == 0} {
        fail "$view is empty"
    }
}
if {[llength $failures]} {
    error "views check: [llength $failures] views missing or empty in $dir"
}

set channel [open $dir/gds/$design.gds rb]
binary scan [read $channel 4] H8 header
close $channel
if {$header ne "00060002"} { fail "gds/$design.gds does not begin with a GDSII header" }

foreach corner $corners {
    set channel [open $dir/spef/${design}_$corner.spef]
    set head [read $channel 4096]
    close $channel
    if {![string match {\*SPEF*} $head] || ![regexp "\\*DESIGN \"$design\"" $head]} {
        fail "spef/${design}_$corner.spef has no SPEF header for $design"
    }
}

# ============================================================================
# Ports of the netlist
# ============================================================================

proc netlist_ports {path} {
    set ports {}
    foreach {line direction range msb lsb name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} [read_text $path]] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

set ports [netlist_ports $dir/netlist/$design.v]
if {[dict size $ports] < 100} { fail "netlist/$design.v declares only [dict size $ports] ports" }
foreach supply {VDD VSS} {
    if {[dict exists $ports $supply]} { fail "netlist/$design.v has the power port $supply" }
}
if {$power_netlist} {
    set power_ports [netlist_ports $dir/netlist/${design}_power.v]
    foreach supply {VDD VSS} {
        if {![dict exists $power_ports $supply]} { fail "netlist/${design}_power.v lacks the power port $supply" }
    }
    foreach port [dict keys $ports] {
        if {![dict exists $power_ports $port]} { fail "netlist/${design}_power.v lacks port $port" }
    }
}
puts "Netlist: [dict size $ports] signal ports."

# ============================================================================
# LEF abstract
# ============================================================================

read_lef $flow(platform)/lef/sg13g2_tech.lef
read_lef $dir/lef/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "lef/$design.lef holds no macro $design"
} else {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {![llength [$mterm getMPins]]} { fail "LEF pin [$mterm getName] has no shape" }
        lappend pins [$mterm getName]
    }
    foreach port [dict keys $ports] {
        if {$port ni $pins} { fail "LEF lacks port $port" }
    }
    foreach pin $pins {
        if {![dict exists $ports $pin] && $pin ni {VDD VSS}} { fail "LEF pin $pin is no port of the netlist" }
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
        dict incr layers [[$obstruction getTechLayer] getName]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {![dict exists $layers $layer]} { fail "LEF has no $layer obstruction" }
    }

    # Metal1 to Metal4 stay free over the monitor keep-out for the chip
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set keepout_x [expr {[$master getWidth] - $flow(keepout) * $units}]
    set keepout_y [expr {$flow(keepout) * $units}]
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni {Metal1 Metal2 Metal3 Metal4}} continue
        if {[$obstruction xMax] > $keepout_x && [$obstruction yMin] < $keepout_y} {
            fail "LEF $layer obstruction reaches into the keep-out"
        }
    }
    puts "LEF: [llength $pins] pins, obstructions $layers."
}

# ============================================================================
# Liberty models
# ============================================================================

# Each model must read and hold every port. Clock-to-output at the smallest
# load must fall from slow to typical to fast, as it does only when each
# corner's model was written alone.
set clock_to_output {}
foreach corner $corners {
    set path $dir/lib/${design}_$corner.lib
    if {[catch {read_liberty $path} message]} {
        fail "lib/${design}_$corner.lib does not read: $message"
        continue
    }
    set text [read_text $path]
    regexp {^\s*library\s*\(\s*"?([^\s")]+)} $text -> library
    if {![llength [get_lib_cells -quiet $library/$design]]} {
        fail "lib/${design}_$corner.lib holds no cell $design"
        continue
    }
    set model_ports {}
    foreach pin [get_lib_pins $library/$design/*] {
        lappend model_ports [get_name $pin]
    }
    foreach port [dict keys $ports] {
        if {$port ni $model_ports} { fail "lib/${design}_$corner.lib lacks port $port" }
    }

    set delays [regexp -all -inline \
        {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+),} $text]
    set values [lmap {match value} $delays {set value}]
    if {![llength $values]} {
        fail "lib/${design}_$corner.lib has no clock-to-output arc"
        continue
    }
    dict set clock_to_output $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Liberty %-4s: %d ports, %d clock-to-output arcs, mean %.3f ns at the smallest load" \
              $corner [llength $model_ports] [llength $values] [dict get $clock_to_output $corner]]
}
if {[dict size $clock_to_output] == 3} {
    lassign [dict values $clock_to_output] slow typ fast
    if {!($slow > $typ && $typ > $fast)} {
        fail "clock-to-output does not fall from slow to fast: [dict get $clock_to_output slow], $typ, $fast ns"
    }
}

# ============================================================================
# Constraints
# ============================================================================

foreach mode {func shift model} {
    set text [read_text $dir/sdc/${design}_$mode.sdc]
    foreach clock {clk s_axi_aclk} {
        if {![regexp "create_clock -name $clock " $text]} { fail "sdc/${design}_$mode.sdc creates no clock $clock" }
    }
}
foreach line [split [read_text $dir/sdc/${design}_model.sdc] \n] {
    if {[string match set_driving_cell* $line] && [regexp {get_ports \{?(clk|s_axi_aclk)\}?\]} $line -> port]} {
        fail "sdc/${design}_model.sdc sets a driving cell on clock port $port"
    }
}

if {[llength $failures]} {
    error "views check: [llength $failures] failures in $dir"
}
puts "views check: [llength $views] views in $dir passed"
