# Hand-off views read back in the open tools
# openroad runs the abstract step, sta the liberty and timing steps (VIEWS_STEP).
# VIEWS_DIR holds the views and VIEWS_OUT takes the reports. Exits 1 on any failed check.

set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source $root/flow/settings.tcl

set top minium_dbe
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root/build/handoff"}]]
set out_dir [file normalize [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$root/build/views"}]]
file mkdir $out_dir
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
if {[info exists ::env(VIEWS_STEP)]} {
  set step $::env(VIEWS_STEP)
} elseif {$in_openroad} {
  set step abstract
} else {
  puts "FAIL: set VIEWS_STEP to liberty or timing"
  exit 1
}
if {$step ni {abstract liberty timing}} {
  puts "FAIL: unknown VIEWS_STEP $step"
  exit 1
}
if {$step eq "abstract" && !$in_openroad} {
  puts "FAIL: the abstract step runs in openroad"
  exit 1
}

# Lists from an earlier reading must not stand in for this one
set step_lists {
  abstract {abstract_pins.txt pin_map.txt outline.txt netlist_ports.txt unloaded_inputs.txt}
  liberty {views_named.txt views_clock_to_output.txt}
  timing {views_comparison.txt}
}
foreach name [dict get $step_lists $step] {
  file delete $out_dir/$name
}
set report [open $out_dir/views_$step.rpt w]
set failures 0

proc say {message} {
  puts $message
  puts $::report $message
}

proc fail {message} {
  incr ::failures
  say "FAIL: $message"
}

proc pass {message} {
  say "ok:   $message"
}

proc verdict {} {
  close $::report
  if {$::failures > 0} {
    puts "views $::step: $::failures checks failed"
    exit 1
  }
  puts "views $::step: every check passed"
}

proc view_file {suffix} {
  set path $::views_dir/$::top$suffix
  if {![file readable $path]} {
    fail "view $path is missing"
    verdict
  }
  return $path
}

# Earlier step's list, one record per line
proc read_records {name} {
  set path $::out_dir/$name
  if {![file readable $path]} {
    fail "$path is missing: run the abstract step first"
    verdict
  }
  set stream [open $path]
  set records [split [string trim [read $stream]] \n]
  close $stream
  return $records
}

proc write_records {name records} {
  set stream [open $::out_dir/$name w]
  puts $stream [join $records \n]
  close $stream
}

# The SDC copy must hold the commands of the project's file, in order.
# Comments may differ, because they are edited without a new layout.
proc sdc_commands {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

proc compare_sdc {copy source} {
  set copied [sdc_commands $copy]
  if {$copied ne [sdc_commands $source]} {
    fail "[file tail $copy] has other commands than [file tail $source]"
  } else {
    pass "[file tail $copy] holds the [llength $copied] command lines of [file tail $source]"
  }
}

proc compare_sets {what expected found} {
  set missing {}
  set extra {}
  foreach item $expected {
    if {$item ni $found} {
      lappend missing $item
    }
  }
  foreach item $found {
    if {$item ni $expected} {
      lappend extra $item
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] lacking ([join [lrange $missing 0 5] {, }]), [llength $extra] unexpected ([join [lrange $extra 0 5] {, }])"
    return 0
  }
  pass "$what: all [llength $found] agree"
  return 1
}

# Pins expected on each edge, in the frozen order of the settings
proc frozen_groups {names} {
  set groups {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set data [lsort -dictionary [lsearch -all -inline $names "lane${lane}_data*"]]
    dict set groups lane$lane [list west $::pin_hor_layer [concat [lrange $data 0 [expr {$::lane_pin_split - 1}]] \
      lane_rclk$lane lane${lane}_rst_n [lrange $data $::lane_pin_split end]]]
  }
  foreach {group edge layer patterns} [list \
    east east $::pin_hor_layer $::pin_order_east \
    south south $::pin_ver_layer $::pin_order_south \
    clock south $::pin_ver_layer $::pin_order_clock \
    north north $::pin_ver_layer $::pin_order_north] {
    set order {}
    foreach pattern $patterns {
      lappend order {*}[lsort -dictionary [lsearch -all -inline $names $pattern]]
    }
    dict set groups $group [list $edge $layer $order]
  }
  return $groups
}

if {$step eq "abstract"} {
  set lef [view_file .lef]
  set netlist [view_file .v]
  set shift_sdc [view_file _shift.sdc]

  # Abstract
  load_lefs
  read_lef $lef
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $top]
  if {$master eq "NULL"} {
    fail "$lef has no macro $top"
    verdict
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  if {[$master getType] ne "BLOCK"} {
    fail "$top is of class [$master getType], not BLOCK"
  }
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail [format "abstract is %.3f x %.3f um, the outline %.3f x %.3f um" $width $height $die_width $die_height]
  } else {
    pass [format "abstract %s of class BLOCK, %.3f x %.3f um as the outline" $top $width $height]
  }

  # Abstract pins: name direction use edge layer position (um)
  set pins {}
  set supplies {}
  set off_edge {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {$use in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      lappend supplies "$name $use [join $layers ,] [llength $boxes]"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 == 0} {
      set edge west
      set along [expr {($y0 + $y1) / 2.0 / $dbu}]
    } elseif {$x1 == [$master getWidth]} {
      set edge east
      set along [expr {($y0 + $y1) / 2.0 / $dbu}]
    } elseif {$y0 == 0} {
      set edge south
      set along [expr {($x0 + $x1) / 2.0 / $dbu}]
    } elseif {$y1 == [$master getHeight]} {
      set edge north
      set along [expr {($x0 + $x1) / 2.0 / $dbu}]
    } else {
      set edge none
      set along 0
      lappend off_edge $name
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
    }
    lappend pins [list $name [string tolower [$mterm getIoType]] $edge $layer [format %.3f $along]]
  }
  if {[llength $off_edge]} {
    fail "[llength $off_edge] pins off the edges: [lrange $off_edge 0 5]"
  }
  set supply_names [lsort [lmap supply $supplies {lindex $supply 0}]]
  if {$supply_names ne {VDD VSS}} {
    fail "supply pins are {$supply_names}, not VDD and VSS"
  }
  foreach supply $supplies {
    lassign $supply name use layers shapes
    if {$layers ne "M9"} {
      fail "supply pin $name is on $layers, not M9"
    } else {
      pass "supply pin $name ($use) has $shapes straps on M9"
    }
  }
  set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  say "abstract obstructions on [join $obstructed { }]"
  pass "abstract has [llength $pins] signal pins and [llength $supplies] supply pins"

  # Pin order by edge
  set names [lmap pin $pins {lindex $pin 0}]
  set place {}
  foreach pin $pins {
    lassign $pin name direction edge layer along
    dict set place $name [list $edge $layer $along]
  }
  set grouped {}
  set map {}
  dict for {group frozen} [frozen_groups $names] {
    lassign $frozen edge layer order
    lappend grouped {*}$order
    set wrong {}
    foreach name $order {
      lassign [dict get $place $name] pin_edge pin_layer
      if {$pin_edge ne $edge || $pin_layer ne $layer} {
        lappend wrong "$name ($pin_edge $pin_layer)"
      }
    }
    if {[llength $wrong]} {
      fail "group $group wants the $edge edge on $layer: [llength $wrong] pins elsewhere, [lrange $wrong 0 3]"
      continue
    }
    set positions [lmap name $order {lindex [dict get $place $name] 2}]
    set rising [expr {$positions eq [lsort -real $positions]}]
    set falling [expr {$positions eq [lsort -real -decreasing $positions]}]
    set sorted [lsort -real $positions]
    if {!$rising && !$falling} {
      set along [lmap position $sorted {lindex $order [lsearch -exact $positions $position]}]
      set moved 0
      foreach expected $order found $along {
        incr moved [expr {$expected ne $found}]
      }
      fail "group $group keeps its edge and layer, but $moved of [llength $order] pins leave the frozen order (along the edge: [join [lrange $along 0 3] { }] ...)"
      lappend map [list $group $edge $layer [llength $order] [lindex $order 0] [lindex $order end] "out of order" [lindex $sorted 0] [lindex $sorted end]]
      continue
    }
    set sense [expr {$edge in {west east} ? ($rising ? "south to north" : "north to south") : ($rising ? "west to east" : "east to west")}]
    set from [lindex $positions 0]
    set to [lindex $positions end]
    lappend map [list $group $edge $layer [llength $order] [lindex $order 0] [lindex $order end] $sense $from $to]
    pass "group $group: [llength $order] pins on the $edge edge ($layer), [lindex $order 0] to [lindex $order end], $sense, $from to $to um"
  }
  set loose {}
  foreach name $names {
    if {$name ni $grouped} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] pins outside every frozen group: [lrange $loose 0 5]"
  }
  write_records abstract_pins.txt [lmap pin $pins {join $pin " "}]
  write_records pin_map.txt [lmap group $map {join $group " "}]
  write_records outline.txt [list [format "die %.3f %.3f" $width $height] "macros $macro_masters"]

  # Netlist, linked against the cell and macro abstracts
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]
  set ports {}
  set unloaded {}
  foreach bterm [$block getBTerms] {
    lappend ports "[$bterm getName] [string tolower [$bterm getIoType]]"
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unloaded [$bterm getName]
    }
  }
  write_records netlist_ports.txt $ports
  write_records unloaded_inputs.txt $unloaded
  say "netlist inputs without a sink: [llength $unloaded] ([join [lrange [lsort -dictionary $unloaded] 0 5] { }] ...)"
  compare_sets "netlist ports against abstract pins (name, direction)" \
    [lmap pin $pins {join [lrange $pin 0 1] " "}] $ports
  set counts {}
  set macro_names {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    set type [$inst_master getType]
    if {[$inst_master isBlock]} {
      dict incr counts "macro [$inst_master getName]"
      lappend macro_names [string map {\\ ""} [$inst getName]]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [$inst_master isFiller]} {
      dict incr counts "physical $type"
    } else {
      dict incr counts cell
    }
  }
  dict for {kind count} $counts {
    say "netlist instances, $kind: $count"
  }
  compare_sets "netlist macros against the frozen macro placement" \
    [lsort [lmap macro $frozen_macros {lindex $macro 0}]] [lsort $macro_names]

  # Shift SDC, read on the netlist without parasitics
  compare_sdc $shift_sdc $root/constraints/shift.sdc
  load_libraries
  read_sdc $shift_sdc
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {$clocks ne "test_clk"} {
    fail "shift SDC defines clocks {$clocks}, not test_clk alone"
  } else {
    pass "shift SDC reads back with test_clk alone"
  }
  verdict
}

# Liberty port bits (name direction), without supplies and bus headers
proc liberty_bits {library} {
  set bits {}
  foreach port [get_lib_pins $library/$::top/*] {
    if {[$port is_pwr_gnd] || [$port is_bus]} {
      continue
    }
    lappend bits "[get_name $port] [get_property $port direction]"
  }
  return $bits
}

# Wrapper that instantiates the block's Liberty cell with every port brought out
proc write_wrapper {path bits} {
  set scalars {}
  set widths {}
  set directions {}
  foreach bit $bits {
    lassign $bit name direction
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict set directions $base $direction
      dict lappend widths $base $index
    } else {
      lappend scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    lappend declarations "  $direction $name;"
    lappend connections ".${name}(${name})"
  }
  dict for {base indices} $widths {
    set indices [lsort -integer $indices]
    lappend declarations "  [dict get $directions $base] \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    lappend connections ".${base}(${base})"
  }
  set stream [open $path w]
  puts $stream "module views_top ([join [concat [dict keys $scalars] [dict keys $widths]] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $::top u_block ([join $connections {, }]);"
  puts $stream endmodule
  close $stream
}

# Timing arcs of the block's cell: {role {to from count}}
proc liberty_arcs {library} {
  set arcs {}
  foreach arc_set [[get_lib_cells $library/$::top] timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    set role [$arc_set role]
    set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    dict incr arcs [list $role [get_name $to] $from_name]
  }
  return $arcs
}

# The ports of each budget in the functional SDC and the clock they must be
# timed to in the view: {clock role patterns}
proc budget_groups {} {
  set groups {}
  lappend groups [list core_clk setup {desc_valid desc_data* nack_valid nack_data* cpl_ready}]
  lappend groups [list core_clk {Reg Clk to Q} {flit_* cpl_valid cpl_data* desc_ready nack_ready}]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend groups [list lane_rclk$lane setup "lane${lane}_data*"]
  }
  lappend groups [list cfg_clk setup {s_axi_*}]
  lappend groups [list cfg_clk {Reg Clk to Q} {s_axi_*}]
  return $groups
}

# {clock edge to port, role, slews} of one path: the value that an integrator
# reads from the view, referred to the clock edge at the block's clock pin.
# Setup: how long before the capturing edge the input must be at the port.
# Hold: how long after the launching edge it must stay. Output: when it
# arrives at the port. Input values count the driver into the port.
proc port_value {check port corner} {
  set args [list -path_delay [expr {$check in {setup output_max} ? "max" : "min"}] -group_path_count 1]
  if {$corner ne ""} {
    lappend args -corner $corner
  }
  if {$check in {output_max output_min}} {
    set ends [find_timing_paths -to [get_ports $port] {*}$args]
  } else {
    set ends [find_timing_paths -from [get_ports $port] {*}$args]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if {$check in {output_max output_min}} {
    return [format %.1f $arrival]
  }
  set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  if {$check eq "setup"} {
    return [format %.1f [expr {$arrival - $start - $clock + $margin}]]
  }
  return [format %.1f [expr {$clock + $margin - ($arrival - $start)}]]
}

# Named ports compared between the slow view and the flat design
set named_checks {
  {desc_valid setup core_clk}
  {desc_valid hold core_clk}
  {nack_valid setup core_clk}
  {desc_ready output_max core_clk}
  {desc_ready output_min core_clk}
  {flit_valid output_max core_clk}
  {cpl_valid output_max core_clk}
  {lane0_data[0] setup lane_rclk0}
  {lane0_data[0] hold lane_rclk0}
  {s_axi_awvalid setup cfg_clk}
  {s_axi_rvalid output_max cfg_clk}
}

# Port delays at zero on the named ports, and the SDC's loads and, when
# asked, its input drivers and cell derates around the view
proc constrain_wrapper {sdc with_driver} {
  foreach check $::named_checks {
    lassign $check port kind clock
    if {$kind in {output_max output_min}} {
      set_output_delay -clock $clock 0 [get_ports $port]
    } else {
      set_input_delay -clock $clock 0 [get_ports $port]
    }
  }
  foreach line [sdc_commands $sdc] {
    if {[regexp {^set_load\s} $line] || ($with_driver && [regexp {^set_driving_cell\s|^set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-cell_delay$} $line])} {
      eval $line
    }
  }
}

if {$step eq "liberty"} {
  set corners {ss tt ff}
  set abstract_pins [lmap record [read_records abstract_pins.txt] {join [lrange $record 0 1] " "}]
  set libraries {}
  foreach corner $corners {
    lappend libraries $corner [view_file _$corner.lib]
  }

  # Each corner's view
  define_corners {*}$corners
  set reference_arcs ""
  dict for {corner path} $libraries {
    read_liberty -corner $corner $path
    set library ${top}_$corner
    if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
      fail "[file tail $path] has no cell $top in a library $library"
      verdict
    }
    set cell [get_lib_cells $library/$top]
    set bits [liberty_bits $library]
    set buses [llength [lsearch -all [lmap port [get_lib_pins $library/$top/*] {$port is_bus}] 1]]
    set scalars [llength [lsearch -all -not -regexp $bits {\[}]]
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        lappend supplies [get_name $port]
      }
    }
    $ports finish
    set supplies [lsort $supplies]
    set arcs [liberty_arcs $library]
    set roles {}
    dict for {key count} $arcs {
      dict incr roles [lindex $key 0] $count
    }
    say "view $corner: [llength $bits] pin bits in [expr {$scalars + $buses}] ports ($buses buses), supplies {$supplies}, area [get_property $cell area] um2"
    say "view $corner arcs: [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
    if {$supplies ne {VDD VSS}} {
      fail "view $corner has supplies {$supplies}, not VDD and VSS"
    }
    compare_sets "view $corner pins against abstract pins (name, direction)" $abstract_pins $bits
    if {$reference_arcs eq ""} {
      set reference_arcs $arcs
      set reference_corner $corner
    } elseif {[lsort -stride 2 $arcs] ne [lsort -stride 2 $reference_arcs]} {
      fail "view $corner has other arcs than view $reference_corner"
    } else {
      pass "view $corner has the arcs of view $reference_corner"
    }
    set bits_$corner $bits
  }

  # Budgeted ports against their clocks. An input that reaches no cell in
  # the netlist has no arc.
  set unloaded [read_records unloaded_inputs.txt]
  set skipped 0
  foreach group [budget_groups] {
    lassign $group clock role patterns
    set direction [expr {$role eq "setup" ? "input" : "output"}]
    set checked 0
    set lacking {}
    foreach pattern $patterns {
      foreach bit $bits_ss {
        lassign $bit name bit_direction
        if {![string match $pattern $name] || $bit_direction ne $direction} {
          continue
        }
        if {$name in $unloaded} {
          incr skipped
          continue
        }
        incr checked
        foreach wanted [expr {$role eq "setup" ? {setup hold} : [list $role]}] {
          if {![dict exists $reference_arcs [list $wanted $name $clock]]} {
            lappend lacking "$name $wanted"
          }
        }
      }
    }
    if {$checked == 0} {
      fail "no $direction matches {$patterns}"
    } elseif {[llength $lacking]} {
      fail "[llength $lacking] arcs to $clock missing: [lrange $lacking 0 5]"
    } else {
      pass "$checked ${direction}s of {$patterns} have their $role arcs to $clock"
    }
  }
  say "inputs left out for want of a sink in the netlist: $skipped"
  set stray {}
  foreach name $unloaded {
    dict for {key count} $reference_arcs {
      if {[lindex $key 1] eq $name} {
        lappend stray $name
      }
    }
  }
  if {[llength $stray]} {
    fail "inputs without a sink have arcs: [lrange $stray 0 5]"
  }
  set clock_pins [lsort -unique [lmap {key count} $reference_arcs {expr {[lindex $key 0] eq "period" ? [lindex $key 1] : [continue]}}]]
  say "view clock pins: [join $clock_pins { }]"
  set unbudgeted {}
  dict for {key count} $reference_arcs {
    lassign $key role to from
    if {[regexp {^(core|cfg|lane[0-3])_rst_n$|^scan_(in|out)\[} $to]} {
      dict lappend unbudgeted "$role $from" $to
    }
  }
  dict for {key ports} $unbudgeted {
    say "view arcs without a budget, $key: [llength $ports] ([join [lrange [lsort -dictionary $ports] 0 3] { }] ...)"
  }

  # Arc values at each corner: every output's clock-to-output must shrink
  # from SS to TT to FF
  set wrapper $out_dir/views_wrapper.v
  write_wrapper $wrapper $bits_ss
  read_verilog $wrapper
  link_design views_top
  foreach pin $clock_pins {
    create_clock -name $pin -period 1000 [get_ports $pin]
  }
  set_propagated_clock [all_clocks]
  set disorder {}
  set outputs 0
  set table {}
  foreach bit $bits_ss {
    lassign $bit name direction
    if {$direction ne "output"} {
      continue
    }
    set clock [lindex [lmap {key count} $reference_arcs {expr {[lindex $key 0] eq "Reg Clk to Q" && [lindex $key 1] eq $name ? [lindex $key 2] : [continue]}}] 0]
    if {$clock eq ""} {
      continue
    }
    set_output_delay -clock $clock 0 [get_ports $name]
    incr outputs
  }
  set_load 5 [all_outputs]
  foreach bit $bits_ss {
    lassign $bit name direction
    if {$direction ne "output"} {
      continue
    }
    set values {}
    foreach corner $corners {
      lappend values [port_value output_max $name $corner]
    }
    if {[lsearch $values ""] >= 0} {
      continue
    }
    lassign $values ss tt ff
    if {!($ss > $tt && $tt > $ff)} {
      lappend disorder "$name $values"
    }
    lappend table "$name $values"
  }
  write_records views_clock_to_output.txt $table
  if {[llength $disorder]} {
    fail "[llength $disorder] outputs without SS > TT > FF clock-to-output: [lrange $disorder 0 3]"
  } else {
    pass "[llength $table] outputs have clock-to-output SS > TT > FF at 5 fF"
  }
  foreach name {desc_ready flit_valid cpl_valid s_axi_rvalid} {
    set row [lsearch -inline -index 0 $table $name]
    if {$row ne ""} {
      say "clock-to-output at 5 fF, $name: SS [lindex $row 1], TT [lindex $row 2], FF [lindex $row 3] ps"
    }
  }

  # Named ports at SS, first as the view stands and then behind the SDC's
  # input drivers and cell derates, which the view leaves to the chip
  set func_sdc [view_file _func.sdc]
  foreach lib [corner_libraries SS] {
    read_liberty -corner ss $lib
  }
  set values {}
  foreach with_driver {0 1} {
    constrain_wrapper $func_sdc $with_driver
    foreach check $named_checks {
      lassign $check port kind
      dict lappend values $check [port_value $kind $port ss]
    }
  }
  write_records views_named.txt [lmap {check pair} $values {concat $check $pair}]
  verdict
}

if {$step eq "timing"} {
  set netlist [view_file .v]
  set spef [view_file .spef]
  set func_sdc [view_file _func.sdc]
  compare_sdc $func_sdc $root/constraints/func.sdc
  set view {}
  set view_driven {}
  foreach record [read_records views_named.txt] {
    set check [join [lrange $record 0 2] " "]
    dict set view $check [lindex $record 3]
    dict set view_driven $check [lindex $record 4]
  }
  if {[info exists ::env(VIEWS_RUN)]} {
    set run $::env(VIEWS_RUN)
  } else {
    set run "this run"
  }

  # Flat design at SS
  foreach lib [corner_libraries SS] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $top
  set unmodelled {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![dict exists $unmodelled $cell] && ![llength [get_lib_cells -quiet */$cell]]} {
      dict set unmodelled $cell 0
    }
    if {[dict exists $unmodelled $cell]} {
      dict incr unmodelled $cell
    }
  }
  set logic {}
  dict for {cell count} $unmodelled {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      lappend logic $cell
    }
  }
  if {[llength $logic]} {
    fail "netlist cells without a timing model: [lrange $logic 0 5]"
  } else {
    pass "every netlist cell has a timing model but [tcl::mathop::+ 0 {*}[dict values $unmodelled]] fill, decap and tap cells"
  }
  read_spef $spef
  # A net that only has its driver (an unused carry or macro output) has
  # no wire to annotate
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set dangling 0
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match */* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    set net [expr {[llength $pin] == 1 ? [$pin net] : "NULL"}]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
      incr dangling
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] nets with loads have no parasitics: [lrange $bare 0 5]"
  } else {
    pass "SPEF annotates every net with a load ($dangling nets only have their driver)"
  }

  # Port delays count from the mean clock arrival, which the SDC finds only
  # behind a built tree
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set flat {}
  foreach check $named_checks {
    lassign $check port kind
    dict set flat $check [port_value $kind $port ""]
  }

  # Flat again without the derates, to show the share of on-chip variation
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach macro $macro_masters {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro]
  }
  set flat_nominal {}
  foreach check $named_checks {
    lassign $check port kind
    dict set flat_nominal $check [port_value $kind $port ""]
  }

  # Table (ps, clock edge at the block's pin)
  set names {setup "setup" hold "hold" output_max "clock to output, max" output_min "clock to output, min"}
  set rows {}
  say [format "%-14s %-10s %-22s %8s %8s %8s %8s %8s" port clock check view driven flat nominal difference]
  foreach check $named_checks {
    lassign $check port kind clock
    if {![dict exists $view $check]} {
      fail "$port $kind to $clock: not in the liberty step's list"
      continue
    }
    set values [list [dict get $view $check] [dict get $view_driven $check] [dict get $flat $check] [dict get $flat_nominal $check]]
    if {[lsearch $values ""] >= 0} {
      fail "$port $kind to $clock: no path in [lindex {view {view with drivers and derates} flat {flat without derates}} [lsearch $values ""]]"
      continue
    }
    set difference [format %+.1f [expr {[lindex $values 2] - [lindex $values 0]}]]
    say [format "%-14s %-10s %-22s %8s %8s %8s %8s %8s" $port $clock [dict get $names $kind] {*}$values $difference]
    lappend rows [concat [list $port $clock $kind] $values $difference]
  }
  write_records views_comparison.txt $rows
  say "columns: view = slow Liberty view; driven = view with the SDC's input drivers and cell derates; flat = $run netlist, SPEF and functional SDC; nominal = flat without derates; difference = flat - view"
  verdict
}
