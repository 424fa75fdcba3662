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

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
