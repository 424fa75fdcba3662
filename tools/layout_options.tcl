# ============================================================================
# layout_options.tcl : laypnr options that the stage scripts ask for
# ============================================================================

# The stages take these words by purpose through layout_option. A %s stands
# for the value that the stage gives.

# Extraction
# Without -for_timing laypnr hands an extraction to the timer only through a
# SPEF, and the route stage's repair would work on placement estimates.
dict set layout_options extraction_to_timer -for_timing

# Route check
dict set layout_options route_check_only    -check_only

# Clock trees
dict set layout_options tree_skew_bound     {-max_skew %s}
dict set layout_options tree_single_gates   -no_gate_clones
