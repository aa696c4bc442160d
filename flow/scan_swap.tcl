# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and threshold
#
# The database cannot swap masters with different pin lists, so each flop is
# rebuilt under its own name with the scan master and its nets, in its own
# region. SE and SI stay open until the chains are stitched after the first
# placement.

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set left_plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_name ""
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_ASAP7_75t_* $master_name]} {
      set scan_name [string map [list $plain $scan] $master_name]
    }
  }
  if {$scan_name eq ""} {
    if {[string match DFF* $master_name]} {
      incr left_plain
    }
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  foreach pin {CLK D} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      error "scan flop $name has no net on $pin"
    }
  }
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops now scan flops, $left_plain other flops left as they are"
if {$left_plain > 0} {
  error "$left_plain flops have no scan twin"
}
