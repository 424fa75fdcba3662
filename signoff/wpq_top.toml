# ============================================================================
# wpq_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/wpq_top.limits.toml", "signoff/wpq_top.sources.toml"]
design  = "design.json"

# The top holds about 285,000 instances once its partitions are counted
patience = 4

[files]
synth = "build/wpq_top/synth/wpq_top.v"
def   = "build/wpq_top/final/wpq_top.def"
gds   = "build/wpq_top/final/wpq_top.gds"

# The feed points of the chip grid above, written by the power grid stage
[[rebuilt]]
committed = "signoff/wpq_top.sources.toml"
built     = "build/wpq_top/pdn/power_sources.toml"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wpq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "wpq_channel"
lef  = "build/wpq_channel/views/wpq_channel.lef"
gds  = "build/wpq_channel/final/wpq_channel.gds"
lib  = { slow = "build/wpq_channel/views/wpq_channel_SS.lib", typical = "build/wpq_channel/views/wpq_channel_TT.lib", fast = "build/wpq_channel/views/wpq_channel_FF.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Ports outside the specification's budgets
# ============================================================================

# In func mode the chain ports are timed on their chain's clock with 100 ps outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Every port in shift mode (scan ports 2.0 ns as derived in the specification),
# and the electrical side of every port
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.port_request", "u_regs.port_acknowledge"]
reason = "four-phase register port handshake, request into core_clk and acknowledge into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.port_address", "u_reg_port.port_write", "u_reg_port.port_write_data"]
reason = "register access held in cfg_clk from the request until the acknowledge, used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_read_data"]
reason = "read data held in core_clk while the acknowledge is high, taken by cfg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage",
          "u_core_reset_cfg_sync.first_stage", "u_core_reset_cfg_sync.second_stage"]
reason = "top core reset input into its synchronizers in core_clk and, for the register port, in cfg_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.second_stage"]
reason = "register port reset input into its synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "mclk0_rst_n", "mclk1_rst_n", "mclk2_rst_n", "mclk3_rst_n"]
to     = ["u_channel0.core_rst_n", "u_channel1.core_rst_n", "u_channel2.core_rst_n", "u_channel3.core_rst_n",
          "u_channel0.mclk_rst_n", "u_channel1.mclk_rst_n", "u_channel2.mclk_rst_n", "u_channel3.mclk_rst_n"]
reason = "raw resets passed to the partitions, which synchronize them; their crossings are judged at the partition's level"

# ============================================================================
# Extra benches
# ============================================================================

# Write chains through every match entry and a re-failure at every remap entry
[[extra_bench]]
top      = "wpq_deep_queue_tb"
files    = [
  "model/wpq_ref_model.sv",
  "tb/wpq_tb_pkg.sv",
  "tb/wpq_scoreboard.sv",
  "tb/wpq_handshake_check.sv",
  "tb/wpq_host_driver.sv",
  "tb/wpq_response_monitor.sv",
  "tb/wpq_remap_monitor.sv",
  "tb/wpq_reg_driver.sv",
  "tb/wpq_phy_model.sv",
  "tests/wpq_deep_queue_tb.sv"
]
plusargs = ["+test=successor_chain", "+test=spare_refailure"]

# Port rules at remaps, resets and the response merge
[[extra_bench]]
top      = "wpq_port_rules_tb"
files    = [
  "model/wpq_ref_model.sv",
  "tb/wpq_tb_pkg.sv",
  "tb/wpq_scoreboard.sv",
  "tb/wpq_handshake_check.sv",
  "tb/wpq_host_driver.sv",
  "tb/wpq_response_monitor.sv",
  "tb/wpq_remap_monitor.sv",
  "tb/wpq_reg_driver.sv",
  "tb/wpq_phy_model.sv",
  "tests/wpq_port_rules_tb.sv"
]
plusargs = [
  "+test=remap_release_deadlock",
  "+test=remap_release_race_read",
  "+test=remap_release_race_write",
  "+test=spare_load_in_reset",
  "+test=spare_load_mclk_stopped",
  "+test=reg_access_across_reset",
  "+test=phy_lanes_in_reset",
  "+test=response_starvation",
  "+test=reg_ack_held_across_reset"
]
