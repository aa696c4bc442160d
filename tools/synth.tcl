# gatesyn script: minium_dbe, flat, at the slow corner
# Usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR

lassign $argv file_list sdc_file out_dir
set top minium_dbe
set_thread_count 8

# Slow-corner libraries, in the order that the Makefile gives: LVT first, so it sets the units
# and gives the flops, then RVT (the port driver cell) and SLVT, and the macros last.
foreach library $env(SLOW_LIBERTY) {
  read_liberty -cache $out_dir/liberty $library
}

# Barred cells
# Flops stay in the LVT DFFHQN family, whose cells have SDFH scan twins for the swap after the
# floorplan. DFFHQx4 has none. Scan flops come only from the layout.
# The xp cells are barred as the platform bars them for the router.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
}

# Sources
set channel [open $file_list]
set files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $top {*}$files

# Registers keep their names and polarity, so the layout, the sign-off RTL check and the
# equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# Gates that are always enabled in some mode would be removed without this.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
write_json $out_dir/$top.json
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
