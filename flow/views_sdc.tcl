# ----------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode, resolved on the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The port budgets name the register nearest the mean clock arrival, which
# needs the routed tree and its parasitics. It is chosen here at the slow
# corner, and the written file names that register as a plain reference pin.
read_liberty $flow(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $flow(block_buffer) $flow(parameters)] {
    read_liberty $flow(sram)/lib/${macro}_slow_1p08V_125C.lib
}
read_db   $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# write_sdc leaves out the clear-arc setting, which the reader needs to
# time the clear paths that the exceptions name.
file mkdir $::env(VIEWS_OUT)/sdc
set written $::env(VIEWS_OUT)/sdc/[file tail $::env(VIEWS_SDC)]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
set channel [open $written w]
puts $channel "set sta_preset_clear_arcs_enabled 1"
puts -nonewline $channel $text
close $channel
