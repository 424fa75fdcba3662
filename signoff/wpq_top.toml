# ============================================================================
# wpq_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/wpq_top.limits.toml"
design  = "design.json"

[files]
synth = "build/wpq_top/synth/wpq_top.v"
def   = "build/wpq_top/final/wpq_top.def"
gds   = "build/wpq_top/final/wpq_top.gds"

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
