# Port partition eth_port: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 52000                          # twice the planned 26,000

[limits]
ir_drop_pct = 1.0                      # partition share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x256 = 5.0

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
name           = ["rx_fclk_*", "tx_clk", "tx_fclk_*"]
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.008, 0.0384]

# Lane interfaces, at the partition pins

[[timing.port]]
name     = "rx_data_*"
modes    = ["func"]
input_ns = [0.300, 0.980]              # valid from 300 ps before to 300 ps after the rising rx_fclk edge
against  = "pin"

[[timing.port]]
name      = "tx_data_*"
modes     = ["func"]
output_ns = [0.050, -0.050]            # within 50 ps of the falling tx_fclk edge
against   = "pin"

# Environment of every port

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5
