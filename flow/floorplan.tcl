# Floorplan stage: outline, lane fences, macros, taps, pins, power grid, scan flops

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 8

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

# Design
load_lefs
load_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design minium_dbe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Core size
# Flops are counted at the area of their scan twin, because the swap comes
# later in this stage and the outline has to hold the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$core_width eq "" || $core_height eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {$core_area / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Lane fences
# Each lane receiver gets an exclusive region against the west edge, lane 0
# to the north. The first stage of the core-side write-pointer synchronizer
# gets a small region just east of it, so each Gray bus stays short.
proc fence {name type box patterns {name_filter ""}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$name_filter ne "" && ![regexp $name_filter $inst_name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name holds no instance"
  }
  return $members
}

set lane_pitch [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set center_y [expr {$core_y1 - ($lane + 0.5) * $lane_pitch}]
  set y0 [expr {round(($center_y - $lane_region_height / 2) / $row_height) * $row_height}]
  set x1 [expr {$core_x0 + $lane_region_width}]
  set members [fence lane$lane EXCLUSIVE \
    [list $core_x0 $y0 $x1 [expr {$y0 + $lane_region_height}]] \
    [string map [list N $lane] $lane_members]]

  set y0 [expr {round(($center_y - $lane_sync_height / 2) / $row_height) * $row_height}]
  set sync_members [fence lane${lane}_sync INCLUSIVE \
    [list $x1 $y0 [expr {$x1 + $lane_sync_width}] [expr {$y0 + $lane_sync_height}]] \
    [string map [list N $lane] $lane_sync_members] $sync_first_stage]
  puts "Lane $lane: $members instances fenced, $sync_members first-stage synchronizer flops beside"
}

source $flow_dir/macros.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

# Constraints go on after the swap, which rebuilds every flop that they name
read_sdc $::env(LAYOUT_SDC)
set_layer_parasitics

# Save
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
write_sdc $out_dir/2_floorplan.sdc
set report_stage 2_floorplan
source $flow_dir/report.tcl
