# ============================================================================
# late_clock.sdc : a clock source 700 ps late
# ============================================================================

# Every clock reaches its sinks 700 ps later than the tree alone, as a far
# too slow tree would, so every insertion limit and budget is missed.
set_clock_latency -source 700 [all_clocks]
