# Clock trees: insertion delay and skew of every functional clock at every corner

set check_name clock_report
source [file join [file dirname [file normalize [info script]]] timing_corners.tcl]

set max_core_insertion_ps [expr {[info exists ::env(CLOCK_MAX_INSERTION_PS)] ? $::env(CLOCK_MAX_INSERTION_PS) : 350}]
set max_skew_ps [expr {[info exists ::env(CLOCK_MAX_SKEW_PS)] ? $::env(CLOCK_MAX_SKEW_PS) : 80}]
set max_cfg_offset_ps [expr {[info exists ::env(CLOCK_MAX_CFG_OFFSET_PS)] ? $::env(CLOCK_MAX_CFG_OFFSET_PS) : 80}]

if {!$clock_tree_built} {
  set bare {}
  foreach port $functional_clocks {
    if {$tree_buffers($port) == 0} {
      lappend bare $port
    }
  }
  verdict 0 "no clock tree on [join $bare {, }]"
}

# The SDC's derates are taken off, so that skew is the tree's own and not
# the difference between the early and late derates.
unset_timing_derate

# Latency of the rising edge at every register and macro clock pin
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc clock_latency {clock corner} {
  set text [report_text report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 3]
  set lines [split $text "\n"]
  set start [lsearch -regexp $lines {^\s*rise -> rise}]
  if {$start < 0} {
    verdict 0 "no rising-edge latency for $clock at $corner"
  }
  set latency ""
  set skew ""
  foreach line [lrange $lines $start end] {
    if {$latency eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      set latency [list [expr {$low * $::ps_per_unit}] [expr {$high * $::ps_per_unit}]]
    }
    if {$skew eq "" && [regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> value]} {
      set skew [expr {$value * $::ps_per_unit}]
    }
  }
  if {$latency eq "" || $skew eq ""} {
    verdict 0 "could not read the latency report of $clock at $corner"
  }
  return [concat $latency $skew]
}

# Measure
set rows [list [format "%-8s %-12s %8s %10s %10s %8s" corner clock buffers "min (ps)" "max (ps)" "skew"]]
set misses {}
set worst_insertion 0.0
set worst_skew 0.0
foreach corner $corners {
  foreach clock $functional_clocks {
    lassign [clock_latency $clock $corner] low($clock) high($clock) skew
    lappend rows [format "%-8s %-12s %8d %10.1f %10.1f %8.1f" $corner $clock $tree_buffers($clock) \
      $low($clock) $high($clock) $skew]
    if {$clock eq "cfg_clk"} {
      continue
    }
    set worst_skew [expr {max($worst_skew, $skew)}]
    if {$skew > $max_skew_ps} {
      lappend misses [format "%s %s skew %.1f ps" $corner $clock $skew]
    }
  }
  set worst_insertion [expr {max($worst_insertion, $high(core_clk))}]
  if {$high(core_clk) > $max_core_insertion_ps} {
    lappend misses [format "%s core_clk insertion %.1f ps" $corner $high(core_clk)]
  }
  set offset [expr {abs($high(cfg_clk) - $high(core_clk))}]
  if {$offset > $max_cfg_offset_ps} {
    lappend misses [format "%s cfg_clk insertion %.1f ps from core_clk's" $corner $offset]
  }
}
set report [open $out_dir/clock_report.rpt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]

set summary [format "core_clk insertion %.1f ps (limit %s), worst skew %.1f ps (limit %s), at %s" \
  $worst_insertion $max_core_insertion_ps $worst_skew $max_skew_ps [join $corners ", "]]
if {[llength $misses] > 0} {
  verdict 0 "$summary; [llength $misses] over: [join [lrange $misses 0 4] {; }]"
}
verdict 1 $summary
