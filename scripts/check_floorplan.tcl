# Floorplan and scan rules on a placed DEF, in the open OpenROAD
# CHECK_DEF names the DEF. Exits 1 on any failed rule.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
load_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set max_placed_utilization 0.65

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc um {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

# Routing layers
# The settings and every signal pin must stay within the specification's top layer.
set limits [open $script_dir/../signoff/minium_dbe.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> top_layer]} {
  fail "no routing top layer in the limits"
  set top_layer M7
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$max_signal_layer ne $top_layer || $max_clock_layer ne $top_layer} {
  fail "signal and clock layers end at $max_signal_layer and $max_clock_layer, not $top_layer"
} else {
  pass "signal and clock layers end at $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pins above $top_layer"
} else {
  pass "no signal pin above $top_layer"
}

# Outline and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {[$core dx] / double([$core dy])}]
if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fail [format "core is %.3f times as wide as tall, not %.1f" $ratio $aspect_ratio]
} else {
  pass [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {$utilization > $max_placed_utilization} {
  fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# Macros
# Sixteen banks in two rows of eight, orientations alternating west to east,
# and three upright register files in the middle band
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeregfile_128x64 { lappend regfiles $inst }
  }
}
if {[llength $banks] != 16 || [llength $regfiles] != 3} {
  fail "found [llength $banks] banks and [llength $regfiles] register files"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    lappend north [list [$box xMin] $inst]
  } else {
    lappend south [list [$box xMin] $inst]
  }
}
foreach {row expected} [list $north {MX R180} $south {R0 MY}] {
  if {[llength $row] != 8} {
    fail "a bank row holds [llength $row] banks"
    continue
  }
  set slot 0
  foreach item [lsort -integer -index 0 $row] {
    set inst [lindex $item 1]
    set want [lindex $expected [expr {$slot % 2}]]
    if {[$inst getOrient] ne $want} {
      fail "bank [$inst getName] is [$inst getOrient], not $want"
    }
    incr slot
  }
}
foreach inst $regfiles {
  if {[$inst getOrient] ne "R0"} {
    fail "register file [$inst getName] is [$inst getOrient], not R0"
  }
}
set macros [concat $banks $regfiles]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
}
pass "[llength $macros] macros checked for orientation, grid and core"

# Keep-outs
# No standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside a macro keep-out"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# Lane regions
# Every lane instance inside its own fence, and nothing else in it
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} {
    fail "no region lane$lane"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  set patterns [string map [list N $lane] $lane_members]
  set inside 0
  set misplaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    set box [$inst getBBox]
    set within [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                      [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    set overlaps [expr {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] &&
                        [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]}]
    set physical [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}}]
    if {$member && !$within} {
      incr misplaced
    } elseif {!$member && $overlaps && !$physical && [$inst getRegion] ne $region} {
      incr misplaced
    }
    if {$member} {
      incr inside
    }
  }
  if {$inside == 0} {
    fail "lane $lane has no instances"
  } elseif {$misplaced > 0} {
    fail "lane $lane fence: $misplaced instances on the wrong side"
  } else {
    pass "lane $lane fence holds its $inside instances"
  }
}

# Pins
# Each port on its edge and in its stretch of it
set die [$block getDieArea]
set west_end [expr {[$core xMin] + round(($lane_region_width + $lane_sync_width) * $dbu)}]
set third_end [expr {[$core xMin] + round($west_third * [$core dx])}]
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr pin_faults
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {[regexp {^lane(\d)_data|^lane_rclk(\d)|^lane(\d)_rst_n} $name -> a b c]} {
    set lane "$a$b$c"
    set fence [lindex [[$block findRegion lane$lane] getBoundaries] 0]
    set ok [expr {$edge eq "west" && $y >= [$fence yMin] && $y <= [$fence yMax]}]
    set rule "west edge beside lane $lane"
  } elseif {[string match flit_* $name] || [string match cpl_* $name]} {
    set ok [expr {$edge eq "east"}]
    set rule "east edge"
  } elseif {$name in {core_clk test_clk core_rst_n}} {
    set ok [expr {$edge eq "south" && $x > $third_end}]
    set rule "south edge, east of the west third"
  } elseif {[regexp {^(desc_|nack_|scan_|test_mode)} $name]} {
    set ok [expr {$edge eq "south" && $x >= $west_end && $x <= $third_end}]
    set rule "south edge, west third"
  } elseif {[string match s_axi_* $name] || $name in {cfg_clk cfg_rst_n}} {
    set ok [expr {$edge eq "north" && $x >= $west_end && $x <= $third_end}]
    set rule "north edge, west third"
  } else {
    set ok 0
    set rule "a known interface"
  }
  if {!$ok} {
    incr pin_faults
    if {$pin_faults <= 10} {
      fail "port $name is on the $edge edge at ([um $x], [um $y]), not on the $rule"
    }
  }
}
if {$pin_faults == 0} {
  pass "every port on its edge"
}

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through buffers and SI pins,
# stays on one functional clock, and does not end on a synchronizer's first
# stage. Every scan flop is on exactly one chain.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  cfg_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}
set functional_clocks [lsort -unique $chain_clocks]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {net} {
  global clock_cache functional_clocks
  set key [$net getName]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
      lappend roots [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          (!$gate || [[$iterm getMTerm] getName] eq "CLK")} {
        lappend roots {*}[clock_of [$iterm getNet]]
      }
    }
  }
  set clock_cache($key) [lsort -unique $roots]
  return $clock_cache($key)
}

# Buffers and inverters of any family: one input, one output
proc is_repeater {inst} {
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
  expr {$inputs == 1 && $outputs == 1 && ![string match *DFF* [[$inst getMaster] getName]]}
}

# The next SI pin, or the scan output, reached from a net through repeaters
proc next_in_chain {net chain} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[is_repeater $inst]} {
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
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set found [next_in_chain $net $chain]
    if {[llength $found] != 1} {
      set broken "[llength $found] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set item [lindex $found 0]
    if {[string match *dbBTerm* $item]} {
      break
    }
    set flop [$item getInst]
    if {[info exists on_chain([$flop getName])]} {
      set broken "loop at [$flop getName]"
      break
    }
    set on_chain([$flop getName]) $chain
    set roots [clock_of [[$flop findITerm CLK] getNet]]
    if {$roots ne $clock} {
      set broken "[$flop getName] is on {$roots}, not $clock"
      break
    }
    set scan_enable [[$flop findITerm SE] getNet]
    if {$scan_enable eq "NULL"} {
      set broken "[$flop getName] has no scan enable"
      break
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$flop getName] drives nothing"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain: $broken"
  } elseif {$length == 0} {
    fail "chain $chain is empty"
  } elseif {[regexp $sync_first_stage [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $chain on $clock: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "all $scan_flops scan flops are on a chain"
}

# scan_en must reach the flops through a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [llength [$scan_enable getITerms]]
if {$loads > 64} {
  fail "scan_en drives $loads pins without a buffer tree"
} else {
  pass "scan_en drives $loads pins"
}

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
