# Scan chain stitching by location, after the first global placement
#
# Chains 0 to 7 take the core_clk flops in eight strips from west to east,
# chain 8 the cfg_clk flops and chains 9 to 12 the flops of lanes 0 to 3.
# A chain never mixes clocks, and never ends on a flop that samples another
# clock domain or an asynchronous reset.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  cfg_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}
set functional_clocks [lsort -unique $chain_clocks]
set band_height 5.4

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The functional clock port behind a clock net, through buffers, muxes and
# clock gates (their CLK pin only). Test clock and mode ports are passed over.
proc clock_root {net} {
  global clock_roots functional_clocks
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
      lappend roots [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($gate && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set input [$iterm getNet]
      if {$input ne "NULL"} {
        lappend roots {*}[clock_root $input]
      }
    }
  }
  set clock_roots($key) [lsort -unique $roots]
  return $clock_roots($key)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# True when a flop's D input comes, directly or through five gates, from a
# flop of another clock or from a reset port
proc samples_other_domain {flop clock} {
  global flop_clock
  set nets [list [pin_net $flop D]]
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq ""} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match *rst_n [$bterm getName]]} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[info exists flop_clock($name)]} {
        if {$flop_clock($name) ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Flops by clock
foreach clock $functional_clocks {
  set flops_of($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [clock_root [pin_net $inst CLK]]
  if {[llength $roots] != 1} {
    error "scan flop [$inst getName] has clock roots {$roots}"
  }
  set flop_clock([$inst getName]) $roots
  lappend flops_of($roots) $inst
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Orders flops in bands, alternating direction, from south to north or the
# other way
proc serpentine {flops upward} {
  global dbu band_height
  set keyed {}
  foreach inst $flops {
    set band [expr {int([flop_y $inst] / ($band_height * $dbu))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set x [flop_x $inst]
    if {$band % 2 != 0} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Runs north through the west half of a group and back south through the
# east half, so that both ends of the chain lie near the scan pins on the
# south edge
proc chain_order {flops} {
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[flop_x $a] - [flop_x $b]}
  }}} $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $sorted $half end] 0]]
}

# Chain members
set core_flops [lsort -integer -command {apply {{a b} {
  expr {[flop_x $a] - [flop_x $b]}
}}} $flops_of(core_clk)]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  if {$clock eq "core_clk"} {
    set members [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  } else {
    set members $flops_of($clock)
  }
  if {[llength $members] == 0} {
    error "scan chain $chain on $clock has no flops"
  }
  set order [chain_order $members]

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![regexp $sync_first_stage [$inst getName]] && ![samples_other_domain $inst $clock]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain has no flop that may end it"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  set chain_flops($chain) $order
}

# Stitching
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $chain_flops($chain) {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq ""} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: replace the tie with a buffer from the last flop
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [driver_of $scan_out]
  if {$tie ne ""} {
    set tie_inst [$tie getInst]
    $tie disconnect
    set tie_used 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tie_used 1
      }
    }
    if {!$tie_used} {
      odb::dbInst_destroy $tie_inst
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $scan_out
  set last [lindex $chain_flops($chain) end]
  $driver setLocation [flop_x $last] [flop_y $last]
  $driver setPlacementStatus PLACED

  puts [format "Scan chain %2d: %-10s %5d flops, ends at %s" $chain [lindex $chain_clocks $chain] \
    [llength $chain_flops($chain)] [$last getName]]
}
global_connect
