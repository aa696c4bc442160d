# Placement stage: first placement, scan chains, timed placement and repair at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 8

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

load_lefs
load_libraries
read_db $out_dir/2_floorplan.odb
read_sdc $::env(LAYOUT_SDC)
set_layer_parasitics
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
set_global_routing_layer_adjustment $unreserved_layer 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement, only to order the scan chains
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# Timed placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Port buffers
# The repairs leave nets under case analysis alone, which left test_mode
# reaching the root clock muxes at 0.73 ns. Its case analysis and scan_en's
# are lifted for the port buffers and the electrical repair, and the SDC is
# read again afterwards.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs

# Clock ports are left out by buffer_ports, so each gets a buffer at its pin
# ahead of the root clock mux. test_clk is no clock in the functional SDC
# and may have one already.
foreach clock_port [get_ports {core_clk cfg_clk test_clk lane_rclk*}] {
  set port_name [get_name $clock_port]
  set term [$block findBTerm $port_name]
  set loads [[$term getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin_box [$term getBBox]
  insert_buffer -net [[$term getNet] getName] -buffer_cell $clock_port_buffer \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]] \
    -buffer_name ${port_name}_pin_buffer -net_name ${port_name}_buffered
}

# The setup repairs of later stages took the buffers of s_axi_arvalid,
# s_axi_awvalid and s_axi_wvalid out again in run r04, so every port buffer
# is now kept as it is. Hold buffers may still go in beside them. The clock
# ports' buffers are left free, since the clock tree stage builds on them.
set clock_port_names [lmap port [get_ports {core_clk cfg_clk test_clk lane_rclk*}] {get_name $port}]
set kept 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_port_names} {
    continue
  }
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Port buffers kept as they are: $kept"

repair_design
read_constraints $::env(LAYOUT_SDC)
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Checks
# Every instance placed, every macro legal, every supply pin on its net
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_sdc $out_dir/3_place.sdc
set report_stage 3_place
source $flow_dir/report.tcl
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $out_dir/reports/3_place_paths.rpt
report_design_area
