# Final stage: database, DEF, netlist, parasitics and abstract from the routed design,
# or with FINISH_CORNER set, the timing view of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 8

set out_dir $::env(LAYOUT_DIR)
set top minium_dbe
file mkdir $out_dir/reports

load_lefs

# Timing view of one corner
# Each corner gets a session of its own, because with several corners
# loaded the fast view took the slow clock-to-output. The view is timed
# without the SDC's input drivers, which write_timing_model would otherwise
# count into every arc.
if {[info exists ::env(FINISH_CORNER)]} {
  set corner $::env(FINISH_CORNER)
  set tags {ss SS tt TT ff FF}
  if {![dict exists $tags $corner]} {
    error "unknown corner $corner, expected one of [dict keys $tags]"
  }
  set tag [dict get $tags $corner]
  # The releases named here are those of the slow corner. The FF corner
  # also has a later SIMPLE_RVT file, which lacks some XOR arcs.
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach flavor {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_db $out_dir/6_final.odb

  set view_dir $::env(HANDOFF_DIR)
  file mkdir $view_dir
  set source_sdc [open $::env(LAYOUT_SDC)]
  set sdc_text [read $source_sdc]
  close $source_sdc
  regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text "" sdc_text
  set view_sdc $out_dir/views_$corner.sdc
  set sdc_file [open $view_sdc w]
  puts -nonewline $sdc_file $sdc_text
  close $sdc_file
  set ::env(LAYOUT_SDC) $view_sdc
  read_constraints_behind_tree
  read_spef $out_dir/$top.spef

  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
  report_checks -path_delay min_max -digits 1 > $out_dir/reports/views_$corner.rpt
  exit
}

load_libraries {slow fast}
read_db $out_dir/5_route.odb
set_layer_parasitics
read_constraints_behind_tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row fill
# The decks want every row filled, so that each n-well reaches a tap. The
# cells and fill in the rows must cover every site of every row.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set gap [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "Row fill: rows %.1f um2, cells and fill %.1f um2, gap %.3f um2" \
  [expr {$row_area / ($dbu * $dbu)}] [expr {$cell_area / ($dbu * $dbu)}] $gap]
if {abs($gap) > 0.001} {
  error "rows are not filled exactly: $gap um2 differ"
}
check_placement -verbose

# Save
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v
write_sdc $out_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# Parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
read_spef -corner slow $out_dir/$top.spef
read_spef -corner fast $out_dir/$top.spef
set report_stage 6_final
source $flow_dir/report.tcl
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow > $out_dir/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast > $out_dir/reports/6_final_hold.rpt
