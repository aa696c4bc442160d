# Stage report: slack by clock, area, utilization and cell counts (fill left out)
# Needs report_stage and out_dir.

set report_file $out_dir/reports/$report_stage.rpt
set report [open $report_file w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts $report "Stage $report_stage"

# Slack by clock, setup then hold
foreach check {max min} {
  foreach clock [all_clocks] {
    set worst([get_name $clock]) ""
    set total([get_name $clock]) 0.0
    set failing([get_name $clock]) 0
  }
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    set slack [$path_end slack]
    if {$worst($name) eq "" || $slack < $worst($name)} {
      set worst($name) $slack
    }
  }
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    set total($name) [expr {$total($name) + [$path_end slack]}]
    incr failing($name)
  }
  puts $report ""
  puts $report [format "%-12s %10s %12s %10s" [expr {$check eq "max" ? "setup" : "hold"}] "WNS (ps)" "TNS (ps)" failing]
  foreach name [lsort [array names worst]] {
    set shown [expr {$worst($name) eq "" ? "-" : [format %.1f [sta::time_sta_ui $worst($name)]]}]
    puts $report [format "%-12s %10s %12.1f %10d" $name $shown [sta::time_sta_ui $total($name)] $failing($name)]
  }
}

# Area and cells
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set placed 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr flops
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
puts $report ""
puts $report [format "core area      %10.1f um2 (%.3f x %.3f um)" $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cell area      %10.1f um2" $cell_area]
puts $report [format "macro area     %10.1f um2" $macro_area]
puts $report [format "tap area       %10.1f um2" $tap_area]
puts $report [format "utilization    %10.1f %%" $utilization]
puts $report [format "cells          %10d" $cells]
puts $report [format "placed cells   %10d" $placed]
puts $report [format "flops          %10d (scan %d)" $flops $scan_flops]
close $report

set report [open $report_file r]
puts [read $report]
close $report
