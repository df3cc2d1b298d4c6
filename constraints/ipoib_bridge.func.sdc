# ---------------------------------------------------------------------------
# ipoib_bridge.func.sdc
# Top level constraints, functional mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set ports {0 1 2 3}
set lanes {0 1 2 3}

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

foreach port $ports {
  foreach lane $lanes {
    create_clock -name p${port}_rx_fclk_$lane -period 1280 [get_ports p${port}_rx_fclk_$lane]
  }
}

foreach port $ports {
  create_clock -name p${port}_tx_clk -period 1280 [get_ports p${port}_tx_clk]
}

# Each forwarded clock is its port's tx_clk, inverted inside the partition
foreach port $ports {
  foreach lane $lanes {
    create_generated_clock -name p${port}_tx_fclk_$lane -source [get_ports p${port}_tx_clk] \
      -divide_by 1 -invert [get_ports p${port}_tx_fclk_$lane]
  }
}

create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Uncertainty and derates
# ===========================================================================

set_clock_uncertainty -setup 30   [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks {p*_rx_fclk_* p*_tx_clk p*_tx_fclk_*}]
set_clock_uncertainty -setup 300  [get_clocks pclk]
set_clock_uncertainty -hold  8    [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ===========================================================================
# Mode
# ===========================================================================

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# The payload offset is 6 plus whole words of IP and TCP header, so each
# partition drives bit 1 of it from a tie cell and its timing view has no
# arc there. The constant stands for that tie at the partition pins.
set_case_analysis 1 [get_pins {u_port*/rxs_pay_offset[1]}]

# ===========================================================================
# Port environment
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===========================================================================
# Receive lanes
# ===========================================================================

# Data is valid from 300 ps before to 300 ps after each rising rx_fclk edge
foreach port $ports {
  foreach lane $lanes {
    set_input_delay -clock p${port}_rx_fclk_$lane -min 300 [get_ports p${port}_rx_data_$lane*]
    set_input_delay -clock p${port}_rx_fclk_$lane -max 980 [get_ports p${port}_rx_data_$lane*]
  }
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
foreach port $ports {
  foreach lane $lanes {
    set_output_delay -clock p${port}_tx_fclk_$lane -clock_fall -min  50 [get_ports p${port}_tx_data_$lane*]
    set_output_delay -clock p${port}_tx_fclk_$lane -clock_fall -max -50 [get_ports p${port}_tx_data_$lane*]
    # Setup on the edge that leaves with the data
    set_multicycle_path -setup  0 -to [get_ports p${port}_tx_data_$lane*]
    # Hold on that same edge
    set_multicycle_path -hold  -1 -to [get_ports p${port}_tx_data_$lane*]
  }
}

# ===========================================================================
# InfiniBand streams
# ===========================================================================

set core_side [at_mean_arrival core_clk]
set stream_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]

set_input_delay  {*}$core_side -min   0 $stream_inputs
set_input_delay  {*}$core_side -max 450 $stream_inputs
set_output_delay {*}$core_side -min   0 $stream_outputs
set_output_delay {*}$core_side -max 450 $stream_outputs

# ===========================================================================
# APB
# ===========================================================================

set apb_side [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_side -min    0 $apb_inputs
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_output_delay {*}$apb_side -min    0 $apb_outputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# Bits 8P to 8P+7 pass to port P, whose chains 0 to 3 run on the receive lane
# clocks, 4 on tx_clk and 5 to 7 on core_clk. Bit 32 is the pclk chain and
# bits 33 to 35 the top's own core_clk chains.
foreach port $ports {
  set chain_clocks [list p${port}_rx_fclk_0 p${port}_rx_fclk_1 p${port}_rx_fclk_2 p${port}_rx_fclk_3 \
    p${port}_tx_clk core_clk core_clk core_clk]
  foreach clock_name $chain_clocks chain {0 1 2 3 4 5 6 7} {
    set bit [expr {8 * $port + $chain}]
    set chain_side [at_mean_arrival $clock_name]
    set_input_delay  {*}$chain_side -min   0 [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$chain_side -max 450 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$chain_side -min   0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$chain_side -max 450 [get_ports "scan_out\[$bit\]"]
  }
}

foreach clock_name {pclk core_clk core_clk core_clk} bit {32 33 34 35} {
  set chain_side [at_mean_arrival $clock_name]
  set_input_delay  {*}$chain_side -min   0 [get_ports "scan_in\[$bit\]"]
  set_input_delay  {*}$chain_side -max 450 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$chain_side -min   0 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$chain_side -max 450 [get_ports "scan_out\[$bit\]"]
}

# scan_out carries data only while scan_en shifts, at the 100 MHz of the
# shift mode, whose SDC times it. In this mode it follows the last flop of
# its chain and is read by nothing, so its setup at 1 GHz bounds no
# function. The wire from a partition's last core flop across the die to
# the west-edge scan pins would otherwise count against the core period.
# Hold stays checked, since the flow leaves scan_en free to repair shift
# paths.
set_false_path -setup -to [get_ports scan_out*]

# ===========================================================================
# Resets
# ===========================================================================

# Resets assert asynchronously and are released through a synchronizer in
# every domain, so only their delay to the first stage is bounded.
set reset_ports [get_ports {core_rst_n presetn p*_rx_rst_n p*_tx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset release is retimed by the synchronizers, so removal is not checked
set_false_path -hold -from $reset_ports

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# APB requests and their answers cross between pclk and core_clk through
# four-phase handshakes whose data is held until acknowledged. The bound of
# one core period keeps the held word ahead of its synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Answers from the core back into pclk, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
