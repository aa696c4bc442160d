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
# now, each with the net that it came from, and given a leaf of that net's
# tree once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

# Trees
# Extra options of the tree builder (such as a skew bound) come from CTS_ARGS.
set tree_args [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -max_sink_slew $clock_sink_slew]
if {[info exists ::env(CTS_ARGS)]} {
  lappend tree_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_args

# Clock port buffers
# The placement stage gave each clock port a buffer at its pin, and the tree
# builder has now put its own root buffer there too. The repairs had moved
# the first one next to the root mux, so in run r05 core_clk passed two
# buffers and 128 um of wire (73 ps at SS) before the mux. The first buffer
# after each port is kept and any buffer chained behind it, up to the root
# mux, is taken out.
foreach port {core_clk cfg_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$first getMaster] getName]]} {
    error "clock port $port has no single buffer at its pin"
  }
  set kept_net [[$first findITerm Y] getNet]
  set removed 0
  while {1} {
    set loads [$kept_net getITerms]
    set inputs {}
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set next [[lindex $inputs 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} {
      break
    }
    set next_net [[$next findITerm Y] getNet]
    foreach iterm [$next_net getITerms] {
      if {[$iterm getInst] ne $next} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    odb::dbInst_destroy $next
    odb::dbNet_destroy $next_net
    incr removed
  }
  puts "Clock port $port: [$first getName] kept, $removed chained buffers taken out"
}

# Each macro clock pin gets a buffer of its own beside it, driven from the
# same net as the leaf buffer of the nearest flop on its own clock. That flop
# is looked for only on nets reached from the pin's first net through tree
# buffers, because a leaf behind a clock gate would clock the macro only
# when that gate is open. The macro then sees about the flops' insertion
# delay without loading their leaf net.
proc tree_nets {root} {
  set nets [list $root]
  set reached {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend reached $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $reached
}

# The macro's buffer is the tree's largest: a copy of a BUFx4 leaf buffer
# took 77 ps at SS to drive a bank's clock pin in run r05, which put the banks
# 20 to 30 ps after the latest flop.
set macro_clock_master [[ord::get_db] findMaster $clock_root_buffer]
set hung 0

# Ground straps on M5 that reach the rows, clear of every macro and its halo
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set ground_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "GROUND"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box dy] < [$box dx]} {
        continue
      }
      set clear 1
      foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {[$box xCenter] > $x0 && [$box xCenter] < $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend ground_straps [list [$box xCenter] [$box yMin] [$box yMax]]
      }
    }
  }
}
set core_x0 [[$block getCoreArea] xMin]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set direct 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "macro clock net $root_name is gone after the tree"
  }
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer ""
  if {$best ne ""} {
    set leaf_buffer [net_driver $best]
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    # No flop behind a tree buffer on this clock: the pin goes back on its net
    $iterm connect $root
    incr direct
    continue
  }
  set macro_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $macro_clock_master "macro_clock_buffer_$hung"]
  set branch [odb::dbNet_create $block "macro_clock_$hung"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  # Macro pins lie on the west edges, so the buffer goes west of the halo
  # there, onto the nearest ground strap. In run r08 the two buffers of
  # u_scanner.u_pointer sat at the end of a row whose strap the halo had cut,
  # drew their current along 10 um of rail, and gave the worst VSS drop
  # (20.6 mV).
  set buffer_width [$macro_clock_master getWidth]
  set buffer_x [expr {[$pin xMin] - $buffer_width - $halo}]
  set buffer_y [$pin yMin]
  set strap_x ""
  foreach strap $ground_straps {
    lassign $strap x y0 y1
    set x [expr {$x - $buffer_width / 2}]
    if {$x > $buffer_x || $buffer_x - $x > 2 * $m5_pitch * $dbu || $y0 > $buffer_y || $y1 < $buffer_y + $row_dbu} {
      continue
    }
    if {$strap_x eq "" || $x > $strap_x} {
      set strap_x $x
    }
  }
  if {$strap_x ne ""} {
    set buffer_x [expr {$core_x0 + ($strap_x - $core_x0) / $site_dbu * $site_dbu}]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts "Macro clock $macro_name/$pin_name: own buffer beside leaf [$best getName] of $root_name"
  incr hung
}
global_connect
puts "Macro clock pins: $hung on their own leaf buffers, $direct back on their first net"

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

# Test clock
# In shift mode test_clk reaches every root clock mux. The functional SDC has
# no clock on it, so the placement repairs strung inverters along it as on
# any long input net: in run r04 the register interface's flops got test_clk
# 350 ps after the core's, and 21 register-interface inputs missed shift hold
# by up to 282 ps. The net is rebuilt here as a clock: the pin buffer drives a
# trunk buffer, which drives the core mux and one buffer for each other group
# of root muxes (the lanes' and cfg_clk's with their copies). The cfg branch then gets delay buffers
# until its flops' mean arrival in shift mode is within half a step of the
# core flops', as cfg_clk's own branch does in the functional mode, and every
# net and cell of the test clock is left alone by the later repairs.
proc output_pin_name {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "[$inst getName] has no output"
}

proc clock_mux_group {inst_name} {
  if {[string match *core_clock_mux* $inst_name]} {
    return core
  }
  if {[string match *cfg_clock_mux* $inst_name]} {
    return cfg
  }
  if {[regexp {lane([0-3])_clock_mux} $inst_name -> lane]} {
    return lane
  }
  error "test_clk reaches $inst_name, which is no root clock mux"
}

set test_port_net [[$block findBTerm test_clk] getNet]
set test_port_loads [$test_port_net getITerms]
set test_pin_buffer [[lindex $test_port_loads 0] getInst]
if {[llength $test_port_loads] != 1 || ![string match BUF* [[$test_pin_buffer getMaster] getName]]} {
  error "test_clk has no single pin buffer"
}
set test_root [[$test_pin_buffer findITerm Y] getNet]

# Old wiring: every cell between the pin buffer and the muxes goes
set test_mux_pins {core {} cfg {} lane {}}
set old_cells {}
set old_nets {}
set nets [list [list $test_root 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match AO22* $master] && [string match *clock_mux* [$inst getName]]} {
        if {$inversions % 2 != 0} {
          error "test_clk reaches [$inst getName] inverted"
        }
        dict lappend test_mux_pins [clock_mux_group [$inst getName]] $iterm
        continue
      }
      if {![single_input_output $inst]} {
        error "test_clk reaches [$inst getName] ($master) ahead of the root muxes"
      }
      lappend old_cells $inst
      set output_net [[$inst findITerm [output_pin_name $inst]] getNet]
      lappend old_nets $output_net
      lappend next [list $output_net [expr {$inversions + [string match INV* $master]}]]
    }
  }
  set nets $next
}
foreach group {core cfg lane} {
  if {[llength [dict get $test_mux_pins $group]] == 0} {
    error "test_clk reaches no $group root mux"
  }
}
foreach group {core cfg lane} {
  foreach iterm [dict get $test_mux_pins $group] {
    $iterm disconnect
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "test_clk: [llength $old_cells] cells of the placement repairs taken out"

# Centre of a group of pins, in database units
proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc test_clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# The pin buffer (a BUFx2 from the port buffering) drove 400 um of wire to
# all three groups in run r05, with 0.47 ns of slew at the groups' buffers.
# It becomes the tree's root buffer and drives one trunk buffer beside the
# core mux, which drives the core mux and the two group buffers, so every
# group sees the same two levels.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
$test_pin_buffer setDoNotTouch 0
$test_pin_buffer swapMaster $root_master
set core_mux_box [[[lindex [dict get $test_mux_pins core] 0] getInst] getBBox]
set test_trunk [test_clock_buffer $block $root_master test_clock_trunk $test_root \
  [$core_mux_box xMin] [expr {[$core_mux_box yMin] + round($row_height * $dbu)}]]
set test_cells [list $test_pin_buffer [$block findInst test_clock_trunk]]
set test_nets [list $test_root $test_trunk]
foreach iterm [dict get $test_mux_pins core] {
  $iterm connect $test_trunk
}
# The lane muxes lie in the lane fences, so their buffer goes just east of them
lassign [pins_centre [dict get $test_mux_pins lane]] lane_x lane_y
set lane_x_max 0
foreach iterm [dict get $test_mux_pins lane] {
  set lane_x_max [expr {max($lane_x_max, [[[$iterm getInst] getBBox] xMax])}]
}
set lane_net [test_clock_buffer $block $root_master test_clock_lanes $test_trunk \
  [expr {$lane_x_max + round(20 * $dbu)}] $lane_y]
foreach iterm [dict get $test_mux_pins lane] {
  $iterm connect $lane_net
}
lappend test_cells [$block findInst test_clock_lanes]
lappend test_nets $lane_net
lassign [pins_centre [dict get $test_mux_pins cfg]] cfg_x cfg_y
set cfg_net [test_clock_buffer $block $root_master test_clock_cfg $test_trunk $cfg_x $cfg_y]
foreach iterm [dict get $test_mux_pins cfg] {
  $iterm connect $cfg_net
}
lappend test_cells [$block findInst test_clock_cfg]
lappend test_nets $cfg_net
global_connect

# Balance the cfg and lane branches against the core in shift mode. With
# the lane branch left as built, the lane flops got test_clk 54 to 71 ps
# before the core flops, which the hold repair would have padded on the Gray
# buses.
read_constraints_behind_tree $::env(LAYOUT_SHIFT_SDC)
estimate_parasitics -placement
set core_mux_output [[[[lindex [dict get $test_mux_pins core] 0] getInst] findITerm Y] getNet]
set test_branch_x(cfg) $cfg_x
set test_branch_y(cfg) $cfg_y
set test_branch_net(cfg) $cfg_net
set test_branch_x(lane) [expr {$lane_x_max + round(20 * $dbu)}]
set test_branch_y(lane) $lane_y
set test_branch_net(lane) $lane_net
foreach group {cfg lane} {
  set branch_net $test_branch_net($group)
  set gap [expr {[mean_arrival $core_mux_output] - [mean_arrival $branch_net]}]
  set test_stages 0
  while {$gap > $clock_delay_step / 2} {
    set name "test_clock_${group}_delay_$test_stages"
    set delayed [test_clock_buffer $block $delay_master $name $branch_net $test_branch_x($group) $test_branch_y($group)]
    foreach iterm [dict get $test_mux_pins $group] {
      $iterm disconnect
      $iterm connect $delayed
    }
    lappend test_cells [$block findInst $name]
    lappend test_nets $delayed
    set branch_net $delayed
    incr test_stages
    if {$test_stages > 20} {
      error "test_clk at the $group flops still $gap ps ahead of the core flops after 20 delay buffers"
    }
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $core_mux_output] - [mean_arrival $branch_net]}]
  }
  global_connect
  puts [format "test_clk: %d delay buffers on the %s branch, its flops' mean arrival %.1f ps before the core flops' in shift mode" \
    $test_stages $group $gap]
}
foreach iterm [dict get $test_mux_pins lane] {
  set lane_output [[[$iterm getInst] findITerm Y] getNet]
  puts [format "test_clk: [[$iterm getInst] getName] flops' mean arrival %.1f ps before the core flops' in shift mode" \
    [expr {[mean_arrival $core_mux_output] - [mean_arrival $lane_output]}]]
}
foreach net $test_nets {
  $net setDoNotTouch 1
}
foreach inst $test_cells {
  $inst setDoNotTouch 1
}
foreach group {core cfg lane} {
  foreach iterm [dict get $test_mux_pins $group] {
    [$iterm getInst] setDoNotTouch 1
  }
}
read_constraints_behind_tree

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
# The functional SDC sees no hold check on the chains, so a setup pass that
# may take buffers out removed shift-mode hold buffers in run r04
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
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
