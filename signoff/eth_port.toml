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

# While shifting, lane data is timed like the core side against its own
# clock. The PCS still holds receive data 300 ps past the forwarded edge, as
# in the functional mode, and the capture flops rely on that hold.
[[timing.port]]
name      = "rx_data_*"
modes     = ["shift"]
input_ns  = [0.30, 0.45]

[[timing.port]]
name      = "tx_data_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ===========================================================================
# Structure
# ===========================================================================

# Frames are stored from frame byte 8 and every header length is a multiple
# of four bytes, so the payload offset is 6 modulo 4 and its bit 1 is always
# set. The full offset is kept at the port for the top's realignment.
[[allow]]
what   = "constant_output"
names  = ["rxs_pay_offset[1]"]
reason = "payload offset from stored byte 0 is 6 plus whole header words, so bit 1 is always 1"

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# Lane FIFOs between each rx_fclk and core_clk, and between core_clk and
# tx_clk, pass Gray pointers through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.g_lane[*].u_fifo.rd_ptr", "u_rx_path.g_lane[*].u_fifo.wr_ptr",
          "u_tx_path.g_lane[*].u_lane.u_fifo.rd_ptr", "u_tx_path.g_lane[*].u_lane.u_fifo.wr_ptr"]
modes  = ["func"]
reason = "Gray-coded lane FIFO pointers"

# FIFO words are read only at addresses that the synchronized write pointer
# has passed, so they are held when read
[[crossing]]
scheme = "qualified"
from   = ["u_tx_path.g_lane[*].u_lane.u_fifo.storage"]
to     = ["u_tx_path.g_lane[*].u_lane.launch"]
modes  = ["func"]
reason = "transmit FIFO words, read behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_path.g_lane[*].u_fifo.storage"]
modes  = ["func"]
reason = "receive FIFO words, read behind the synchronized write pointer"

# Resets assert asynchronously and are released through synchronizers in
# each domain
[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
modes  = ["func"]
reason = "transmit reset, taken into core_clk by a synchronizer and released through the reset synchronizers of both sides"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "receive reset, taken into core_clk by a synchronizer and released through the lane and receive reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset, released through the reset synchronizers of every lane and both sides"
