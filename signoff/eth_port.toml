# ---------------------------------------------------------------------------
# eth_port.toml
# Port partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/eth_port.limits.toml"
design  = "designs/eth_port.json"

# ===========================================================================
# Views
# ===========================================================================

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eth_port/1_synth.v"
odb   = "$build/eth_port/final.odb"
gds   = "$build/eth_port/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eth_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eth_port.shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram7_256x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" }
model = ["model/macros/fakeram7_256x256.v"]

# Macros of the top's RTL, which the bench around the partition simulates
[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# ===========================================================================
# Core-side budgets
# ===========================================================================

# Core-side outputs leave from flip-flops and inputs reach one through a few
# gates, so the top and the partition each take about 450 ps of the period.
[[timing.port]]
name      = ["rxs_*", "txs_*", "cfg_*", "stat_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# While shifting, lane data is timed like the core side against its own clock
[[timing.port]]
name      = ["rx_data_*", "tx_data_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"
