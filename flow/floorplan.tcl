# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, pins and monitor keep-out
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]

open_stage 1_synth
set block [ord::get_db_block]

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC's buffers go before any sizing, so cells are counted without them.
# The B0 nets stay dont_touch for good, because buffer removal merged the
# unloaded head_secondary_active into its neighbour under another name.
foreach name $flow(b0_nets) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "B0 net $name not found" }
    $net setDoNotTouch 1
}
remove_buffers

foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ============================================================================
# Timed clears
# ============================================================================

source [file join [file dirname [info script]] reset_branch.tcl]
split_timed_clears sg13g2_buf_8

# ============================================================================
# Cell count and area
# ============================================================================

array set scan_twin $flow(scan_map)
set logic_cells 0
set buffers 0
set ties 0
set tie_area 0.0
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $name]} {
        incr ties
        set tie_area [expr {$tie_area + $area}]
    } else {
        incr logic_cells
    }
    if {[info exists scan_twin($name)]} {
        set twin [[ord::get_db] findMaster $scan_twin($name)]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================

# The core less the keep-out holds the expected cells and the macros at the
# planned utilization, and the die is 1.3 times as wide as high. Tie cells
# are merged after global placement, to one for every few tied pins.
set merged_ties   [expr {$tie_area * (1.0 / $flow(tie_fanout) - 1.0)}]
set expected_area [expr {($cell_area + $merged_ties + $scan_growth) * $flow(area_growth)}]
set margin        $flow(die_margin)
set keepout_core  [expr {($flow(keepout) - $margin) ** 2}]
set needed        [expr {($expected_area + $macro_area) / $flow(utilization) + $keepout_core}]
set a             $flow(aspect)
set b             [expr {-2.0 * $margin * ($a + 1.0)}]
set c             [expr {4.0 * $margin ** 2 - $needed}]
set die_height    [expr {(-$b + sqrt($b ** 2 - 4.0 * $a * $c)) / (2.0 * $a)}]

set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_x      [expr {ceil($margin / $site_width) * $site_width}]
set core_y      [expr {ceil($margin / $row_height) * $row_height}]
set core_width  [expr {round(($a * $die_height - 2 * $core_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ============================================================================
# Macros
# ============================================================================

proc snap {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set buffers_found [macros_of $flow(block_buffer)]
set params_found  [macros_of $flow(parameters)]
if {[llength $buffers_found] != 8 || [llength $params_found] != 2} {
    error "expected 8 $flow(block_buffer) and 2 $flow(parameters), found [llength $buffers_found] and [llength $params_found]"
}
set buffer_master [[lindex $buffers_found 0] getMaster]
set buffer_width  [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set param_master  [[lindex $params_found 0] getMaster]
set param_width   [um [$param_master getWidth]]
set param_height  [um [$param_master getHeight]]

# Two columns of four rows against the west edge. The pins of rows 1 and 2
# face each other across channel A (carrier 1), those of rows 3 and 4 across
# channel B (carrier 0). Pins lie on the macro's south edge in R0.
set column_x [list $core_x [snap [expr {$core_x + $buffer_width + $flow(column_gap)}] $site_width]]
set row1 [snap [expr {$core_y + $flow(south_band)}] $row_height $core_y]
set row2 [snap [expr {$row1 + $buffer_height + $flow(channel)}] $row_height $core_y]
set row3 [snap [expr {$row2 + $buffer_height + $flow(back_gap)}] $row_height $core_y]
set row4 [snap [expr {$row3 + $buffer_height + $flow(channel)}] $row_height $core_y]
set param_row [snap [expr {$row4 + $buffer_height + $flow(back_gap)}] $row_height $core_y]

set row_of(1) [list $row1 MX $row2 R0]
set row_of(0) [list $row3 MX $row4 R0]

set north_band [expr {$core_y + $core_height - $param_row - $param_height}]
set east_column [expr {$core_x + $core_width - [lindex $column_x 1] - $buffer_width}]
if {$north_band < 100.0 || $east_column < 100.0} {
    error [format "outline too small for the macro rows: north band %.1f um, east column %.1f um" $north_band $east_column]
}

# Macro k of a carrier: half k / 2 in the channel's lower or upper row,
# column k % 2.
foreach inst $buffers_found {
    if {![regexp $flow(carrier_pattern) [$inst getName] -> carrier]} {
        error "cannot tell the carrier of [$inst getName]"
    }
    lappend carrier_macros($carrier) $inst
}
foreach carrier {0 1} {
    if {![info exists carrier_macros($carrier)] || [llength $carrier_macros($carrier)] != 4} {
        error "carrier $carrier does not have four $flow(block_buffer)"
    }
    foreach inst $carrier_macros($carrier) k {0 1 2 3} {
        lassign [lrange $row_of($carrier) [expr {2 * ($k / 2)}] end] y orient
        place_at $inst [lindex $column_x [expr {$k % 2}]] $y $orient
    }
}

# The parameter memories stand at the west end of the north band, back to
# back with row 4 and their pins facing north into tbr_param.
foreach inst $params_found {
    if {![regexp $flow(parameter_pattern) [$inst getName] -> carrier]} {
        error "cannot tell the carrier of [$inst getName]"
    }
    set x [snap [expr {$core_x + $carrier * ($param_width + $flow(macro_spacing))}] $site_width]
    place_at $inst $x $param_row MX
}

# ============================================================================
# Rows, halos and keep-out
# ============================================================================

cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

proc blockage {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Room for pin access along each macro's pin edge, and no cells in the
# narrow gaps between macros standing back to back. The strips reach past
# the macro's corners, where a cell's well met the macro's (NW.b1).
foreach inst [concat $buffers_found $params_found] {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
    set x1 [expr {$x1 - $flow(macro_halo)}]
    set x2 [expr {$x2 + $flow(macro_halo)}]
    if {[$inst getOrient] eq "R0"} {
        blockage $x1 [expr {$y1 - $flow(pin_halo)}] $x2 $y1
        blockage $x1 $y2 $x2 [expr {$y2 + $flow(back_gap)}]
    } else {
        blockage $x1 $y2 $x2 [expr {$y2 + $flow(pin_halo)}]
    }
}

# The column gap carries the north-south nets between the channels and the
# north band. A soft blockage keeps global placement from filling it, so
# that its Metal2 and Metal4 tracks stay free for those nets.
if {$flow(column_gap_soft)} {
    set gap_x1 [expr {[lindex $column_x 0] + $buffer_width + $flow(macro_halo)}]
    set gap_x2 [expr {[lindex $column_x 1] - $flow(macro_halo)}]
    [blockage $gap_x1 $row1 $gap_x2 [expr {$row4 + $buffer_height}]] setSoft
}

# Monitor keep-out at the die's south-east corner: no cells and no Metal1
# to Metal4 shapes, rows included.
set keepout_x [expr {$die_width - $flow(keepout)}]
blockage $keepout_x 0 $die_width $flow(keepout)
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_x] 0 [dbu $die_width] [dbu $flow(keepout)]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $flow(keepout) || [um [$box xMax]] <= $keepout_x} continue
    set name [$row getName]
    set origin_y [$box yMin]
    set site [$row getSite]
    set orient [$row getOrient]
    set x_start [$box xMin]
    odb::dbRow_destroy $row
    set sites [expr {int(([dbu $keepout_x] - $x_start) / [$site getWidth])}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x_start $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ============================================================================
# Pins
# ============================================================================

place_block_pins

# ============================================================================
# Reports
# ============================================================================

set report [open [report_file floorplan.txt] w]
puts $report "logic_cells           $logic_cells"
puts $report "buffers               $buffers"
puts $report "tie_cells             $ties"
puts $report [format "cell_area_um2         %.1f" $cell_area]
puts $report [format "scan_growth_um2       %.1f" $scan_growth]
puts $report [format "expected_area_um2     %.1f" $expected_area]
puts $report [format "macro_area_um2        %.1f" $macro_area]
puts $report [format "die_um                %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um               %.2f x %.2f" $core_width $core_height]
puts $report [format "north_band_um         %.1f" $north_band]
puts $report [format "east_column_um        %.1f" $east_column]
close $report

save_stage 2_floorplan
