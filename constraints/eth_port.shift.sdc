# ---------------------------------------------------------------------------
# eth_port.shift.sdc
# Port partition constraints, scan shift mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ===========================================================================
# Clocks
# ===========================================================================

# Every clock pin runs at 100 MHz while the chains shift
create_clock -name core_clk -period 10000 [get_ports core_clk]

foreach lane $lanes {
  create_clock -name rx_fclk_$lane -period 10000 [get_ports rx_fclk_$lane]
}

create_clock -name tx_clk -period 10000 [get_ports tx_clk]

# Each forwarded clock is tx_clk inverted beside its lane's launch registers
foreach lane $lanes {
  create_generated_clock -name tx_fclk_$lane -source [get_ports tx_clk] \
    -divide_by 1 -invert [get_ports tx_fclk_$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Uncertainty and derates
# ===========================================================================

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging bank has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ===========================================================================
# Mode
# ===========================================================================

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Port environment
# ===========================================================================

# A timing model is written without the driver, because write_timing_model
# would otherwise count the driving cell into every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ===========================================================================
# Receive lanes
# ===========================================================================

# Lane data carries no traffic while the chains shift, so each lane is given
# the core-side budget against the mean arrival of its own clock. The PCS
# still holds the data 300 ps past its forwarded edge.
foreach lane $lanes {
  set lane_side [at_mean_arrival rx_fclk_$lane]
  set_input_delay {*}$lane_side -min 300 [get_ports rx_data_$lane*]
  set_input_delay {*}$lane_side -max 450 [get_ports rx_data_$lane*]
}

# ===========================================================================
# Transmit lanes
# ===========================================================================

set launch_side [at_mean_arrival tx_clk]
set_output_delay {*}$launch_side -min   0 [get_ports tx_data_*]
set_output_delay {*}$launch_side -max 450 [get_ports tx_data_*]

# ===========================================================================
# Core side
# ===========================================================================

# The functional budgets are kept in shift
set core_side [at_mean_arrival core_clk]
set core_inputs  [get_ports -filter "direction == input"  {txs_* cfg_*}]
set core_outputs [get_ports -filter "direction == output" {rxs_* txs_* stat_*}]

set_input_delay  {*}$core_side -min   0 $core_inputs
set_input_delay  {*}$core_side -max 450 $core_inputs
set_output_delay {*}$core_side -min   0 $core_outputs
set_output_delay {*}$core_side -max 450 $core_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# Chains 0 to 3 run on the receive lane clocks, 4 on tx_clk, 5 to 7 on core_clk
set chain_clocks {rx_fclk_0 rx_fclk_1 rx_fclk_2 rx_fclk_3 tx_clk core_clk core_clk core_clk}
foreach clock_name $chain_clocks chain {0 1 2 3 4 5 6 7} {
  set chain_side [at_mean_arrival $clock_name]
  set_input_delay  {*}$chain_side -min   0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_side -max 450 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_side -min   0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_side -max 450 [get_ports "scan_out\[$chain\]"]
}

# ===========================================================================
# Resets
# ===========================================================================

# Resets assert asynchronously and are released through a synchronizer in
# every domain, so only their delay to the first stage is bounded.
set reset_ports [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset release is retimed by the synchronizers, so removal is not checked
set_false_path -hold -from $reset_ports

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# Each chain keeps to one clock, so no shift path crosses between clocks.
# The lane FIFO words still reach core_clk flops by their functional path,
# which their flops ignore while scan_en is high, so that crossing is
# released from hold as in the functional mode.
foreach lane $lanes {
  # No hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks rx_fclk_$lane] -to [get_clocks core_clk]
}
