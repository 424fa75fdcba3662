# ============================================================================
# core_clk_without_lag.sdc : shift with both partition clock pins together
# ============================================================================

# The core_clk pin takes scan_clk at the same time as the scan_clk pin, as a
# top without the lag on its core_clk leg would give it, so the core_clk
# tree's sinks run well ahead of the media trees' sinks.
set_clock_latency -source 0 [get_clocks core_clk]
