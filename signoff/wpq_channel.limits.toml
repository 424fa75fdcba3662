# wpq_channel: one media channel partition, hardened and placed four times

kind = "block"
kit  = "asap7"

# Ceiling: twice the estimate of 65,000 instances per partition
cells = 130000

[limits]
# Static drop is shared between levels: 0.5% here and 2.0% at the top make 2.5% per rail
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5

[timing]
# Longest crossing bound: one mclk_div2 period for Gray pointers into mclk_div2
max_delay_ns = 2.5

[[timing.clock]]
name           = "mclk_div2"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "mclk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name           = "*"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

# Outline at 64% utilization, fixed at RTL freeze: 11,050 um2 of placed
# instances (register files included) over a 17,265 um2 core, plus the
# 1.08 um ring around it
[[goal]]
figure = "die_area_um2"
max    = 17850
