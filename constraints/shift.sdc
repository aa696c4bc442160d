# minium_dbe scan shift mode (ps, fF)

# Test clock
# The root clock muxes pass test_clk to every domain, so this one clock times all registers.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 40 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Test controls
# Shift mode selects test_clk at every root mux and the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports
# Delays count from the mean arrival of test_clk at the block's registers, and from the
# clock edge at the pin while no tree is built.
set test [at_mean_arrival test_clk]
set data_inputs [get_ports {lane*_data* desc_* nack_* cpl_* s_axi_* scan_in*} -filter "direction == input"]
set_input_delay {*}$test -max 3000 $data_inputs
set_input_delay {*}$test -min 0 $data_inputs
set_output_delay {*}$test -max 3000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]

# Reset inputs
# The reset ports stay asynchronous in shift mode and enter only reset synchronizers, so they get a bound and no hold check.
set resets [get_ports {core_rst_n cfg_rst_n lane*_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
