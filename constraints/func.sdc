# minium_dbe functional mode (ps, fF)

# Core and register clocks
# cfg_clk is core_clk divided by two outside the block, with rising edges aligned at the pins,
# so paths between the two are timed as synchronous.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_rclk$lane -period 1280 [get_ports lane_rclk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks lane_rclk*]

set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode holds the root clock muxes on the functional clocks and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro views are the same at every corner, so their own delays get 10% each way.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane words, timed against the lane clock at its pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_rclk$lane -max 450 [get_ports lane${lane}_data*]
  set_input_delay -clock lane_rclk$lane -min 50 [get_ports lane${lane}_data*]
}

# Core ports
# Delays count from the mean arrival of core_clk at the block's registers, and from the
# clock edge at the pin while no tree is built.
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 400 [get_ports flit_*]
set_output_delay {*}$core -min 0 [get_ports flit_*]
set_input_delay {*}$core -max 450 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 450 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core -max 500 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$core -max 550 [get_ports {nack_valid nack_data*}]
set_input_delay {*}$core -min 0 [get_ports {nack_valid nack_data*}]
set_output_delay {*}$core -max 550 [get_ports nack_ready]
set_output_delay {*}$core -min 0 [get_ports nack_ready]

# AXI4-Lite
# Delays count from the mean arrival of cfg_clk at the block's registers, and from the
# clock edge at the pin while no tree is built.
set cfg [at_mean_arrival cfg_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$cfg -max 1000 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 1000 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# Reset inputs
# The reset ports are asynchronous and enter only reset synchronizers, so they get a bound and no hold check.
set resets [get_ports {core_rst_n cfg_rst_n lane*_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Lane crossings
# The lane clocks are asynchronous to core_clk. The Gray pointers, the overflow toggle and the lane reset
# go through two-flop synchronizers, and a buffer word is read only after the synchronized write pointer
# has passed it. Each crossing is bounded for pointer skew and has no hold check.
foreach lane {0 1 2 3} {
  set lane_side [get_cells "u_lane$lane.eb_wr_gray* u_lane$lane.eb_storage* u_lane$lane.lane_overflow* u_lane${lane}_reset_sync.rst*"]
  set core_side [get_cells "u_eb_read$lane.eb_rd_gray*"]
  set_max_delay 800 -ignore_clock_latency -from $lane_side -to [get_clocks core_clk]
  set_false_path -hold -from $lane_side -to [get_clocks core_clk]
  set_max_delay 800 -ignore_clock_latency -from $core_side -to [get_clocks lane_rclk$lane]
  set_false_path -hold -from $core_side -to [get_clocks lane_rclk$lane]
}

# Scan ports
# With scan_en at 0 the chains carry no data, but each chain end still has an arc to its scan
# port. These ports have no functional budget, so they are bounded like the asynchronous inputs
# and have no hold check.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay 800 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 800 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
