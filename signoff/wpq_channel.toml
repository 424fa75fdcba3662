# ============================================================================
# wpq_channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/wpq_channel.limits.toml"
design  = "designs/wpq_channel.json"

[files]
synth = "build/wpq_channel/synth/wpq_channel.v"
def   = "build/wpq_channel/final/wpq_channel.def"
gds   = "build/wpq_channel/final/wpq_channel.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wpq_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wpq_channel.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The partition is judged by the top's bench, which also builds the line store
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Port budgets, derived in the specification from the top's clock and wire plan
# ============================================================================

[[timing.port]]
name      = "phy_*"
modes     = ["func"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name      = "scan_in[6]"
modes     = ["func"]
input_ns  = [0.0, 0.49]

[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 0.49]

[[timing.port]]
name      = "scan_out[6]"
modes     = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 0.49]

# Core-side ports, chains 0 to 5 among them
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.02, 0.19]
output_ns = [-0.055, 0.15]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_gray",
          "u_tx_fifo.command_queue.write_gray", "u_tx_fifo.command_queue.read_gray",
          "u_rx_fifo.command_queue.write_gray", "u_rx_fifo.command_queue.read_gray"]
reason = "Gray-coded line and command pointers of the two-clock FIFOs, one bit changing per step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_request", "core_reset_done_media", "media_hold", "fifo_reset_core"]
reason = "level handshake of the core reset with the media side and the FIFO core-side reset, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.meta", "u_tx_fifo.command_queue.meta"]
reason = "tx line and read command metadata, read by the media side only after the synchronized write pointer shows the entry"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.meta", "u_rx_fifo.command_queue.meta"]
reason = "rx line and write answer metadata, read by the core side only after the synchronized write pointer shows the entry"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "partition core reset input into its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mclk_rst_n"]
to     = ["u_mclk_reset_sync.first_stage", "u_mclk_reset_sync.second_stage",
          "u_media_pin_reset_sync.first_stage", "u_media_pin_reset_sync.second_stage"]
reason = "partition mclk reset input into the mclk and mclk_div2 reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_media_reset_sync.second_stage", "u_media_pin_reset_sync.second_stage"]
reason = "media-side reset into the FIFO core side, synchronized into core_clk for assertion and release"

# ============================================================================
# Extra benches
# ============================================================================

# Built on the top like the partition's own bench
[[extra_bench]]
top      = "wpq_deep_queue_tb"
files    = [
  "rtl/wpq_ingress.sv",
  "rtl/wpq_slot_alloc.sv",
  "rtl/wpq_line_store.sv",
  "rtl/wpq_response_merge.sv",
  "rtl/wpq_reg_port.sv",
  "rtl/wpq_regs.sv",
  "rtl/wpq_top.sv",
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

# Port rules at remaps, resets and the response merge, on the top as above
[[extra_bench]]
top      = "wpq_port_rules_tb"
files    = [
  "rtl/wpq_ingress.sv",
  "rtl/wpq_slot_alloc.sv",
  "rtl/wpq_line_store.sv",
  "rtl/wpq_response_merge.sv",
  "rtl/wpq_reg_port.sv",
  "rtl/wpq_regs.sv",
  "rtl/wpq_top.sv",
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
