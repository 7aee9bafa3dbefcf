# ----------------------------------------------------------------------------
# trial_db.tcl  A flow database opened for a trial, with the flow's timing
# ----------------------------------------------------------------------------

# Reads the libraries, the database at path and the constraints as the
# flow's stages after the tree do, with the clocks propagated through the
# built trees. Parasitics are left to the trial.
proc open_trial_db {path} {
    global flow
    read_libraries
    read_db $path
    read_constraints
    set_dont_use $flow(dont_use)
    set ::clock_tree_built 1
    uplevel #0 [list source $flow(sdc)]
}
