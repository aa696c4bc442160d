# Routing stage: global route, repair on routed estimates, fill, detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 8

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

load_lefs
load_libraries {slow fast}
read_db $out_dir/4_cts.odb
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints_behind_tree
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
set_global_routing_layer_adjustment $unreserved_layer 0

# Global route and repair on its estimates
# The router writes a congestion report only when there is overflow, so the
# reports of an earlier run go first.
file delete $out_dir/reports/5_congestion.rpt $out_dir/reports/5_congestion_incremental.rpt
global_route -congestion_report_file $out_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
# Slew on the routed estimates, with the nets of test_mode and scan_en too,
# which are under case analysis in the functional SDC: 21 pins of the scan_en
# tree were 3% over the slow-corner limit in run r04.
repair_design -case_ports -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
# The functional SDC sees no hold check on the chains, so a setup pass that
# may take buffers out removed shift-mode hold buffers in run r04
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# The setup passes rebuffer after the slew repair, and in run r09 left an
# INVx1 in the scan_en tree driving ten inverters 16% over the slow-corner
# slew limit. Under case analysis the tree shows no transition here (23 ps
# against sign-off's 377), so the constant is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/reports/5_congestion_incremental.rpt

# Fill
# Fill goes in ahead of detailed routing, so that the router sees its shapes.
# Each threshold flavor needs its own fillers, because they differ in implant.
set fillers {}
foreach flavor $threshold_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/reports/5_route_drc.rpt -verbose 1

# Save
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
write_sdc $out_dir/5_route.sdc
write_verilog $out_dir/5_route.v

# Timing on extracted wires
# The timer sees the extraction only through a SPEF read back, once for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef -corner slow $out_dir/5_route.spef
read_spef -corner fast $out_dir/5_route.spef
set report_stage 5_route
source $flow_dir/report.tcl
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow > $out_dir/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast > $out_dir/reports/5_route_hold.rpt
