# ============================================================================
# hold_uncertainty.sdc : hold uncertainty beyond every path's margin
# ============================================================================

# 300 ps of hold uncertainty on every clock, which no register path of a
# repaired layout meets, so hold fails in every scene.
set_clock_uncertainty -hold 300 [all_clocks]
