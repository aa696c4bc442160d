# Macro placement: context banks along the north and south edges, register files in the middle band

proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# Moves a placed macro by less than one M4 pitch, in the direction given,
# until its first signal pin sits on an M4 track.
proc put_pins_on_tracks {inst direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [[$iterm getBBox] yCenter]
      break
    }
  }
  set best ""
  foreach track $tracks {
    set shift [expr {$track - $pin_y}]
    if {$shift * $direction < 0} {
      continue
    }
    if {$best eq "" || abs($shift) < abs($best)} {
      set best $shift
    }
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $best}]
}

proc place_fixed {inst x y orientation direction} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  put_pins_on_tracks $inst $direction
  $inst setPlacementStatus FIRM
}

# Rounds up to the site grid, so that abutting macros never overlap
proc snap_x {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

# Context banks
# Pairs stand back to back (R0 beside MY), 0.1 um apart, so the pin edge of
# every bank faces a channel. The north row is flipped (MX beside R180) so that the clock and
# address pins at the top of the left edge face the middle band in both rows.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 16} {
  error "expected 16 fakeram_256x64, found [llength $banks]"
}
set bank_width 16.72
set bank_height 42.0
set row_span [expr {2 * $bank_row_end + 8 * $bank_width + 3 * $bank_channel + 4 * $bank_pair_gap}]
set row_x0 [expr {$core_x1 - $row_span + $bank_row_end}]
for {set index 0} {$index < 16} {incr index} {
  set slot [expr {$index % 8}]
  if {$slot == 0} {
    set x [snap_x $row_x0]
  } elseif {$slot % 2 == 1} {
    set x [snap_x [expr {$x + $bank_width + $bank_pair_gap}]]
  } else {
    set x [snap_x [expr {$x + $bank_width + $bank_channel}]]
  }
  if {$index < 8} {
    set y [expr {$core_y1 - $bank_height}]
    set orientation [expr {$slot % 2 == 0 ? "MX" : "R180"}]
    set direction -1
  } else {
    set y $core_y0
    set orientation [expr {$slot % 2 == 0 ? "R0" : "MY"}]
    set direction 1
  }
  place_fixed [lindex $banks $index] $x $y $orientation $direction
}

# Register files
# Upright in the middle band at the west end of the bank rows, each with its
# pin channel on the west side, next to the scanner.
set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 3} {
  error "expected 3 fakeregfile_128x64, found [llength $regfiles]"
}
set regfile_width 8.36
set regfile_height 33.6
set band_y0 [expr {$core_y0 + $bank_height}]
set band_y1 [expr {$core_y1 - $bank_height}]
set regfile_y [expr {($band_y0 + $band_y1 - $regfile_height) / 2}]
set x [expr {$row_x0 - $regfile_width}]
for {set index 0} {$index < 3} {incr index} {
  set x [snap_x [expr {$x + $regfile_width + $regfile_channel}]]
  place_fixed [lindex $regfiles $index] $x $regfile_y R0 1
}

# Pin edge keep-out on M5
# The router reached some register-file pins by a via from M5 and then
# patched the M4 stub to the east, into the macro's own supply stripe 24 nm
# away. A thin M5 obstruction along each pin edge leaves it the M4 way in
# from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [concat $banks $regfiles] {
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xCenter]
      break
    }
  }
  set box [$inst getBBox]
  set half [expr {round($pin_keepout_width * $dbu / 2)}]
  odb::dbObstruction_create [ord::get_db_block] $m5 \
    [expr {$pin_x - $half}] [$box yMin] [expr {$pin_x + $half}] [$box yMax]
}

# Every macro must now be placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
}

# The placement must be the one fixed at RTL freeze
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set checked 0
# Names are compared without the escapes of the netlist's bus brackets
set macro_by_name [dict create]
foreach inst [concat $banks $regfiles] {
  dict set macro_by_name [string map {\\ ""} [$inst getName]] $inst
}
foreach entry $frozen_macros {
  lassign $entry name x y orientation
  if {![dict exists $macro_by_name $name]} {
    error "frozen macro $name is not in the netlist"
  }
  set inst [dict get $macro_by_name $name]
  set location [$inst getLocation]
  if {abs([lindex $location 0] - round($x * $dbu)) > 1 || abs([lindex $location 1] - round($y * $dbu)) > 1
      || [$inst getOrient] ne $orientation} {
    error [format "macro %s at %.3f %.3f %s, frozen at %s %s %s" $name \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient] $x $y $orientation]
  }
  incr checked
}
if {$checked != 19} {
  error "$checked macros checked against the frozen placement, expected 19"
}
puts "Macros: all 19 at their frozen origins"
