# ---------------------------------------------------------------------------
# ipoib_bridge.shift.sdc
# Top level constraints, scan shift mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set ports {0 1 2 3}
set lanes {0 1 2 3}

# ===========================================================================
# Clocks
# ===========================================================================

# Every clock pin runs at 100 MHz while the chains shift
create_clock -name core_clk -period 10000 [get_ports core_clk]

foreach port $ports {
  foreach lane $lanes {
    create_clock -name p${port}_rx_fclk_$lane -period 10000 [get_ports p${port}_rx_fclk_$lane]
  }
}

foreach port $ports {
  create_clock -name p${port}_tx_clk -period 10000 [get_ports p${port}_tx_clk]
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

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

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

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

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

# Lane data carries no traffic while the chains shift, so each lane is given
# the stream budget against the mean arrival of its own clock.
foreach port $ports {
  foreach lane $lanes {
    set lane_side [at_mean_arrival p${port}_rx_fclk_$lane]
    set_input_delay {*}$lane_side -min 300 [get_ports p${port}_rx_data_$lane*]
    set_input_delay {*}$lane_side -max 450 [get_ports p${port}_rx_data_$lane*]
  }
}

# ===========================================================================
# Transmit lanes
# ===========================================================================

foreach port $ports {
  set launch_side [at_mean_arrival p${port}_tx_clk]
  set_output_delay {*}$launch_side -min   0 [get_ports p${port}_tx_data_*]
  set_output_delay {*}$launch_side -max 450 [get_ports p${port}_tx_data_*]
}

# ===========================================================================
# InfiniBand streams
# ===========================================================================

# The functional budgets are kept in shift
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

# Each chain keeps to one clock, so no shift path crosses between clocks.
# The register block's functional crossing stays in the netlist, and with
# scan_en high its flops take the chain input instead, so it is released
# from hold as in the functional mode.

# No hold relation between unrelated clocks. The functional mode also
# releases core_clk to pclk; in shift mode no path runs that way, and
# sign-off's exceptions check found that exception matching no path on the
# second top GDS (ipoib_bridge_final_2), so it is left out here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
