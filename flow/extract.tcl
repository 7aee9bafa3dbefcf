# ----------------------------------------------------------------------------
# extract.tcl  Parasitic extraction of a saved database
# ----------------------------------------------------------------------------

# Extraction reorders the wires of the database it reads, so it runs in a
# session of its own and leaves the caller's database untouched.
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
