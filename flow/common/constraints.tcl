# ============================================================================
# constraints.tcl : one mode's constraints as the timer resolves them
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_kit
read_db [stage_file final odb]
read_spef $::env(CONSTRAINTS_SPEF)

# Read after the parasitics, since the port budgets count from the mean clock
# arrival at the time they are read. The file written holds plain commands,
# with the procs of the source constraints resolved to their values.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

write_sdc -digits 4 $::env(CONSTRAINTS_OUT)
