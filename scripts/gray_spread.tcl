# Gray pointer buses: delay of each bit into its first synchronizer stage, and spread within each bus

set check_name gray_spread
source [file join [file dirname [file normalize [info script]]] timing_corners.tcl]

set max_delay_ps [expr {[info exists ::env(GRAY_MAX_DELAY_PS)] ? $::env(GRAY_MAX_DELAY_PS) : 800}]
set max_spread_ps [expr {[info exists ::env(GRAY_MAX_SPREAD_PS)] ? $::env(GRAY_MAX_SPREAD_PS) : 150}]

# First stages
# Lane N's write pointer enters core_clk in u_eb_readN.g_wr_sync[k], and the
# core read pointer enters lane N in u_laneN.g_rd_sync[k].
set first_stages {}
foreach cell [get_cells {u_eb_read*.g_wr_sync*.u_sync.meta* u_lane*.g_rd_sync*.u_sync.meta*}] {
  set name [get_full_name $cell]
  if {![regexp {^u_(?:eb_read|lane)([0-9]+)\.g_(wr|rd)_sync\[([0-9]+)\]\.u_sync\.meta} $name -> lane side bit]} {
    verdict 0 "unexpected synchronizer name $name"
  }
  set bus ${side}_gray$lane
  lappend first_stages [list $bus $bit $name]
}
set buses [lsort -unique [lmap stage $first_stages {lindex $stage 0}]]
if {[llength $buses] != 8 || [llength $first_stages] != 32} {
  verdict 0 "expected 8 buses of 4 bits, found [llength $first_stages] first stages in [llength $buses] buses"
}

# Launching registers
# The launching register of a bit is the start of the one crossing path into
# its D pin that the constraints bound with set_max_delay.
foreach stage $first_stages {
  lassign $stage bus bit name
  set d_pin [get_pins $name/D]
  set sources {}
  foreach path_end [find_timing_paths -to $d_pin -path_delay max -group_path_count 50 \
                      -endpoint_path_count 50 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} {
      continue
    }
    # Pins run from the endpoint back, so the first clock pin is the launching register's
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[string match */CLK $pin_name]} {
        lappend sources [string range $pin_name 0 end-4]
        break
      }
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    verdict 0 "$name has [llength $sources] bounded crossing sources, not one: $sources"
  }
  set launch($bus,$bit) [lindex $sources 0]
  set capture($bus,$bit) $name
}

# Delay from the launching clock pin to D, so clock latency does not count
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc crossing_delay {launch_name capture_name corner} {
  set text [report_text report_checks -from [get_cells $launch_name] -to [get_pins $capture_name/D] \
              -path_delay max -scenes $corner -format full_clock_expanded -digits 3 -no_line_splits]
  set clock_arrival ""
  set data_arrival ""
  set paths 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" [string trim $line]]} {
      incr paths
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin] && $pin eq "$launch_name/CLK"} {
      set clock_arrival $time
    }
    if {$data_arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set data_arrival $time
    }
  }
  if {$paths != 1 || $clock_arrival eq "" || $data_arrival eq ""} {
    verdict 0 "could not read the path from $launch_name to $capture_name at $corner ($paths paths)"
  }
  return [expr {($data_arrival - $clock_arrival) * $::ps_per_unit}]
}

# Measure
set rows [list [format "%-8s %-12s %8s %8s %8s %8s %8s" corner bus bit0 bit1 bit2 bit3 spread]]
set misses {}
set worst_delay 0.0
set worst_spread 0.0
foreach corner $corners {
  foreach bus $buses {
    set delays {}
    for {set bit 0} {$bit < 4} {incr bit} {
      if {![info exists launch($bus,$bit)]} {
        verdict 0 "$bus has no bit $bit"
      }
      set delay [crossing_delay $launch($bus,$bit) $capture($bus,$bit) $corner]
      lappend delays $delay
      set worst_delay [expr {max($worst_delay, $delay)}]
      if {$delay > $max_delay_ps} {
        lappend misses [format "%s %s bit %d %.1f ps" $corner $bus $bit $delay]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $max_spread_ps} {
      lappend misses [format "%s %s spread %.1f ps" $corner $bus $spread]
    }
    lappend rows [format "%-8s %-12s %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $bus {*}$delays $spread]
  }
}
set report [open $out_dir/gray_spread.rpt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]

set summary [format "worst bit %.1f ps (limit %s), worst spread %.1f ps (limit %s), 8 buses at %s" \
  $worst_delay $max_delay_ps $worst_spread $max_spread_ps [join $corners ", "]]
if {[llength $misses] > 0} {
  verdict 0 "$summary; [llength $misses] over: [join [lrange $misses 0 4] {; }]"
}
verdict 1 $summary
