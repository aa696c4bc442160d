# Layout of CHECK_DB at the SS, TT and FF corners, for the own timing checks

set scripts_dir [file dirname [file normalize [info script]]]
source [file join $scripts_dir .. flow settings.tcl]

proc verdict {passed text} {
  puts [format "%s: %s %s" $::check_name [expr {$passed ? "PASS" : "FAIL"}] $text]
  exit [expr {$passed ? 0 : 1}]
}

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  verdict 0 "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
  verdict 0 "no layout database $database"
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join $scripts_dir .. constraints func.sdc]}]
if {![file exists $sdc_file]} {
  verdict 0 "no constraints file $sdc_file"
}
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : [file dirname $database]}]
file mkdir $out_dir

# Libraries
set corners {ss tt ff}
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach {corner kit_corner} {ss SS tt TT ff FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_${release}.lib*]
      if {[llength $files] != 1} {
        verdict 0 "no single $group $flavor $kit_corner library in $lib_dir"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }

  # The macros have one timing view, used at every corner
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Layout
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  load_lefs
  read_def $database
}
read_sdc $sdc_file

# Clock tree
# Buffers and inverters between each functional clock port and its sinks,
# through the root select and the clock gates. Clocks are propagated only
# once a tree exists, because the unbuffered root nets give absurd slews.
proc clock_tree_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    verdict 0 "no clock port $port"
  }
  set nets [list [$bterm getNet]]
  set visited {}
  set buffers 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|AO22|ICG)} $master] || [dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        if {[regexp {^(BUF|INV|HB)} $master]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $buffers
}

set functional_clocks {core_clk cfg_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}
set clock_tree_built 1
foreach port $functional_clocks {
  set tree_buffers($port) [clock_tree_buffers $port]
  if {$tree_buffers($port) == 0} {
    set clock_tree_built 0
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# A routed database without SPEF is extracted here with the kit's rules, and
# a placed one gets placement estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    verdict 0 "no parasitics file $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} elseif {$routed} {
  set_layer_parasitics
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $out_dir/[file rootname [file tail $database]].spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted"
} else {
  set_layer_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts [format "%s: %s, %s, %s clocks, corners %s" $check_name [file tail $database] $parasitics \
  [expr {$clock_tree_built ? "propagated" : "ideal"}] $corners]

# Report of a timing command as text
proc report_text {args} {
  with_output_to_variable text {
    {*}$args
  }
  return $text
}
