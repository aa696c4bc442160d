# Pin placement by interface. Since RTL freeze every group is placed in
# the fixed order of the settings, so that the pin order no longer follows
# the netlist or the placement.

proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Ports of a fixed pin order: each pattern's ports in turn
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  return $names
}

proc edge_span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set pin_pitch [expr {2 * $m4_pitch}]

# Lanes: each lane in the middle of its region's west edge, clock and reset
# between the two halves of the data bus
for {set lane 0} {$lane < 4} {incr lane} {
  set center_y [expr {$core_y1 - ($lane + 0.5) * $lane_pitch}]
  set data [ports_matching "lane${lane}_data*"]
  set order [concat [lrange $data 0 [expr {$lane_pin_split - 1}]] lane_rclk$lane lane${lane}_rst_n \
    [lrange $data $lane_pin_split end]]
  set half [expr {[llength $order] * $pin_pitch}]
  set_io_pin_constraint -pin_names $order -group -order
  set_io_pin_constraint -pin_names $order \
    -region [edge_span left [expr {$center_y - $half}] [expr {$center_y + $half}]]
}

# Flits and completions leave east, level with the middle band
set east_ports [ordered_ports $pin_order_east]
set_io_pin_constraint -pin_names $east_ports -group -order
set_io_pin_constraint -pin_names $east_ports \
  -region [edge_span right [expr {$band_y0 + 2}] [expr {$band_y1 - 2}]]

# Descriptors, NAND acknowledgments and test ports on the south edge's west
# third, east of lane 3's region
set west_end [expr {$core_x0 + $lane_region_width + $lane_sync_width}]
set third_end [expr {$core_x0 + $west_third * $core_width}]
set south_ports [ordered_ports $pin_order_south]
set_io_pin_constraint -pin_names $south_ports -group -order
set_io_pin_constraint -pin_names $south_ports \
  -region [edge_span bottom $west_end $third_end]

# Core clock, test clock and core reset in the channel between the second
# and third south bank pairs
set clock_x [expr {$row_x0 + 4 * $bank_width + 1.5 * $bank_channel}]
set clock_ports [ordered_ports $pin_order_clock]
set_io_pin_constraint -pin_names $clock_ports -group -order
set_io_pin_constraint -pin_names $clock_ports \
  -region [edge_span bottom [expr {$clock_x - 2}] [expr {$clock_x + 2}]]

# Register interface on the north edge's west third
set north_ports [ordered_ports $pin_order_north]
set_io_pin_constraint -pin_names $north_ports -group -order
set_io_pin_constraint -pin_names $north_ports \
  -region [edge_span top $west_end $third_end]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Port registers
# The placer would leave a port's register wherever its other side pulls it
# (the east flit registers landed 230 um from their pins), so the registers
# within two gates of a port are held in a strip along the pins of their
# interface. A port that reaches more than four registers, such as a ready
# input into a FIFO's enables, is left out.
proc is_flop {inst} {
  return [string match DFF* [[$inst getMaster] getName]]
}

proc port_registers {bterm} {
  set direction [$bterm getIoType]
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $direction} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] ne $direction && [$other getNet] ne "NULL" &&
              [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_strip_depth 5.4
foreach {strip edge patterns} {
  ports_east east {flit_* cpl_*}
  ports_south south {desc_* nack_*}
  ports_north north {s_axi_*}
} {
  set low ""
  set high ""
  set registers {}
  foreach name [ports_matching {*}$patterns] {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge eq "east" ? [$box yCenter] : [$box xCenter]}]
    if {$low eq "" || $along < $low} {
      set low $along
    }
    if {$high eq "" || $along > $high} {
      set high $along
    }
    set reached [lsort -unique [port_registers $bterm]]
    if {[llength $reached] <= 4} {
      lappend registers {*}$reached
    }
  }
  set low [expr {$low - [um 2]}]
  set high [expr {$high + [um 2]}]
  set depth [um $port_strip_depth]
  switch $edge {
    east {
      set box [list [expr {[um $core_x1] - $depth}] $low [um $core_x1] $high]
    }
    south {
      set box [list $low [um $core_y0] $high [expr {[um $core_y0] + $depth}]]
    }
    north {
      set box [list $low [expr {[um $core_y1] - $depth}] $high [um $core_y1]]
    }
  }
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst [lsort -unique $registers] {
    $region addInst $inst
  }
  puts "Port strip $strip: [llength [lsort -unique $registers]] registers"
}
