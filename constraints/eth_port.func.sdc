# ---------------------------------------------------------------------------
# eth_port.func.sdc
# Port partition constraints, functional mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

foreach lane $lanes {
  create_clock -name rx_fclk_$lane -period 1280 [get_ports rx_fclk_$lane]
}

create_clock -name tx_clk -period 1280 [get_ports tx_clk]

# Each forwarded clock is tx_clk inverted beside its lane's launch registers.
# A timing view of the partition leaves them out, so that it keeps the arc
# from tx_clk and the top defines them on its own ports.
set forwarded_clocks [expr {![info exists ::timing_model_view]}]
if {$forwarded_clocks} {
  foreach lane $lanes {
    create_generated_clock -name tx_fclk_$lane -source [get_ports tx_clk] \
      -divide_by 1 -invert [get_ports tx_fclk_$lane]
  }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Uncertainty and derates
# ===========================================================================

set_clock_uncertainty -setup 30   [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks {rx_fclk_* tx_clk tx_fclk_*} -quiet]
set_clock_uncertainty -hold  8    [all_clocks]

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

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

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

# Data is valid from 300 ps before to 300 ps after each rising rx_fclk edge
foreach lane $lanes {
  set_input_delay -clock rx_fclk_$lane -min 300 [get_ports rx_data_$lane*]
  set_input_delay -clock rx_fclk_$lane -max 980 [get_ports rx_data_$lane*]
}

# ===========================================================================
# Transmit lanes
# ===========================================================================

# Each bit changes within 50 ps of the falling edge of its lane's forwarded
# clock. Data and clock leave on the same tx_clk edge and the PCS samples each
# word with the clock that travels beside it, so setup and hold are both
# checked on that one edge rather than on the following one. The testbench's
# lane monitor (tb/tx_lane_monitor.sv) samples every word on the rising
# forwarded clock, fails if tx_clk is not low there, and compares the word
# with the expected one, which holds only for data and clock launched on the
# same edge.
foreach lane [expr {$forwarded_clocks ? $lanes : {}}] {
  set_output_delay -clock tx_fclk_$lane -clock_fall -min  50 [get_ports tx_data_$lane*]
  set_output_delay -clock tx_fclk_$lane -clock_fall -max -50 [get_ports tx_data_$lane*]
  # Setup on the edge that leaves with the data
  set_multicycle_path -setup  0 -to [get_ports tx_data_$lane*]
  # Hold on that same edge
  set_multicycle_path -hold  -1 -to [get_ports tx_data_$lane*]
}

# ===========================================================================
# Core side
# ===========================================================================

# Either side of the partition boundary uses about 450 ps of the period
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

# Lane FIFOs carry Gray pointers and held words between each lane clock and
# core_clk. The bound of one core period keeps pointer bits within one read
# cycle of each other, and hold does not apply across unrelated clocks.
foreach lane $lanes {
  # Write pointer and words into core_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk_$lane] -to [get_clocks core_clk]
  # Read pointer back into the lane clock
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk_$lane]
  # No hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks rx_fclk_$lane] -to [get_clocks core_clk]
  # No hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk_$lane]
}

# Transmit FIFO write pointer and words into tx_clk, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO read pointer back into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
