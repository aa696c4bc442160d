# Clock tree stage: trees, macro clock pins, lane trees in their fences, hold and setup repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count 8

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

load_lefs
load_libraries {slow fast}
read_db $out_dir/3_place.odb
read_sdc $::env(LAYOUT_SDC)
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input_output {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Macro clock pins
# The tree builder gives macros a tree of their own, which left banks
# clocked well before the flops around them. Their clock pins are taken off
# now and hung on the leaf net of the nearest flop once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_clocks $iterm
        $iterm disconnect
      }
    }
  }
}

# Trees
# Extra options of the tree builder (such as a skew bound) come from CTS_ARGS.
set tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter]
if {[info exists ::env(CTS_ARGS)]} {
  lappend tree_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_args

# Each macro clock pin joins the leaf net of the nearest flop. Every macro is
# on core_clk, and only core_clk flops stand around the banks and register
# files.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}
puts "Macro clock pins: [llength $macro_clocks] hung on register leaf nets"

# Lane trees
# New clock buffers join no region, and the legalizer would push them out
# of the exclusive lane fences. Every repeater between a lane's clock mux
# and its flops is put into the fence.
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion lane$lane]
  set added 0
  foreach inst [$region getRegionInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || [$driver getRegion] ne "NULL" || ![single_input_output $driver]} {
        break
      }
      $region addInst $driver
      incr added
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  puts "Lane $lane: $added clock buffers put into the fence"
}

estimate_parasitics -placement
read_constraints_behind_tree

# Register clock
# cfg_clk is timed against core_clk, but its tree is a few cells against
# core_clk's eight levels. Delay buffers near the cfg_clk pin, ahead of the
# root mux and the copies that the tree builder made of it, bring its mean
# arrival up to core_clk's, so that paths between the two see only skew.

# Mean clock arrival at the scan flops behind a clock pin's net, in ps
proc mean_arrival {root} {
  set total 0.0
  set count 0
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set pin [get_pins "[$inst getName]/CLK"]
          set total [expr {$total + [get_property $pin arrival_max_rise]}]
          incr count
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [expr {$total / $count}]
}

set core_root [[$block findBTerm core_clk] getNet]
# The chain goes behind the root buffer at the pin
set root_output [[$block findBTerm cfg_clk] getNet]
set root_buffer [[lindex [$root_output getITerms] 0] getInst]
if {[llength [$root_output getITerms]] == 1 && [single_input_output $root_buffer]} {
  set root_output [[$root_buffer findITerm Y] getNet]
}
set root_box [$root_buffer getBBox]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set gap [expr {[mean_arrival $core_root] - [mean_arrival $root_output]}]
set stages 0
while {$gap > $clock_delay_step / 2} {
  set buffer [odb::dbInst_create $block $delay_master "cfg_clock_delay_$stages"]
  set delayed [odb::dbNet_create $block "cfg_clock_delayed_$stages"]
  $delayed setSigType CLOCK
  foreach iterm [$root_output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $root_output
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [$root_box xMin] [$root_box yMin]
  $buffer setPlacementStatus PLACED
  incr stages
  if {$stages > 20} {
    error "cfg_clk still $gap ps ahead of core_clk after 20 delay buffers"
  }
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $core_root] - [mean_arrival $delayed]}]
  set root_output $delayed
}
global_connect
puts [format "cfg_clk: %d delay buffers, mean arrival %.1f ps before core_clk" $stages $gap]

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Save
write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
write_sdc $out_dir/4_cts.sdc
set report_stage 4_cts
source $flow_dir/report.tcl
report_clock_skew > $out_dir/reports/4_cts_skew.rpt
report_clock_latency > $out_dir/reports/4_cts_latency.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast > $out_dir/reports/4_cts_hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow > $out_dir/reports/4_cts_setup.rpt
