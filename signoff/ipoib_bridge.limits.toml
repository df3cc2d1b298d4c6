# Top level ipoib_bridge: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 38000                          # twice the planned 19,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                      # top share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256   = 5.0
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Clocks

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["p*_rx_fclk_*", "p*_tx_clk", "p*_tx_fclk_*"]
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# InfiniBand streams

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Lane interfaces

[[timing.port]]
name     = "p*_rx_data_*"
modes    = ["func"]
input_ns = [0.300, 0.980]              # valid from 300 ps before to 300 ps after the rising rx_fclk edge
against  = "pin"

[[timing.port]]
name      = "p*_tx_data_*"
modes     = ["func"]
output_ns = [0.050, -0.050]            # within 50 ps of the falling tx_fclk edge
against   = "pin"

# Environment of every port

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput of the workload run

[[goal]]
figure = "bench_port_gbps_min"         # lowest port and direction, Gb/s of frame bytes
min    = 96.0
