# wpq_top: host interface, line data and response merge over four partitions

kind = "block"
kit  = "asap7"

# Ceiling: twice the estimate of 25,000 instances at the top
cells = 50000

[limits]
# Static drop is shared between levels: 2.0% here and 0.5% in each partition make 2.5% per rail
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0

[timing]
# Longest crossing bound: one cfg_clk period for the register port acknowledge
max_delay_ns = 10.0

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "mclk*"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name           = "*"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "phy*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained workload: core cycles per accepted line write
[[goal]]
figure = "bench_write_cycles_per_line"
max    = 3.0

# One channel kept full: mclk_div2 cycles per drained line
[[goal]]
figure = "bench_drain_cycles_per_line"
max    = 4.0

# Uncontended read hit: core cycles from acceptance to first data
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 11

# Outline at 62% utilization, fixed at RTL freeze: four partitions at their
# 17,850 um2 outline, eight SRAMs and 8,990 um2 of top cells over a
# 147,800 um2 core, 2:1 with its ring
[[goal]]
figure = "die_area_um2"
max    = 152600
