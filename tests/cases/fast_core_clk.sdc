# ============================================================================
# fast_core_clk.sdc : core_clk at 10 GHz
# ============================================================================

# A period far below any path's delay, so that setup fails at every corner
create_clock -name core_clk -period 100 [get_ports core_clk]
