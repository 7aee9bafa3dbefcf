# ----------------------------------------------------------------------------
# views_abstract.tcl  LEF abstract of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out   $::env(VIEWS_OUT)
file mkdir $out/lef

# ============================================================================
# Monitor keep-out
# ============================================================================

# The keep-out's Metal1 to Metal4 obstructions keep the block's own router
# out. They are dropped in this session only, so that the abstract leaves
# those layers to the chip's monitor.
set die [$block getDieArea]
set keepout [expr {round($flow(keepout) * [$block getDbUnitsPerMicron])}]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMin] + $keepout}]
set dropped 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_x && [$box yMax] <= $keepout_y} {
        odb::dbObstruction_destroy $obstruction
        incr dropped
    }
}
puts "Dropped $dropped keep-out obstructions."

write_abstract_lef $out/lef/[$block getName].lef
