# Constraint check of one mode on a gate netlist, for OpenSTA
# Environment: SLOW_LIBERTY, CHECK_NETLIST, CHECK_SDC, CHECK_TOP, CHECK_FREE (optional)

foreach library $env(SLOW_LIBERTY) {
  read_liberty $library
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_TOP)
set sdc_file $env(CHECK_SDC)
# The reading is captured so that names which match nothing can be counted.
set result [with_output_to_variable reading [list read_sdc $sdc_file]]
puts $reading
if {$result ne ""} {
  puts "SDC check failed on $sdc_file: $result"
  exit 1
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which
# would leave every register behind a gate untimed in shift mode. The ports in CHECK_FREE
# lose their case analysis here, so that the gates pass the clock. They and the gate
# enables that they reach are then left without a delay.
set freed {}
if {[info exists env(CHECK_FREE)]} {
  foreach port $env(CHECK_FREE) {
    unset_case_analysis [get_ports $port]
    lappend freed $port
  }
}

with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
}

# The reset ports, and the scan inputs in functional mode, are bounded by set_max_delay and have
# no input delay, so they and the reset synchronizer inputs show here. A clock port of the other
# mode is cut by case analysis.
set allowed {*_rst_n *_reset_sync.meta*/D scan_in* core_clk cfg_clk lane_rclk? test_clk}
if {[llength $freed]} {
  lappend allowed {*}$freed */u_icg/SE *.u_icg/SE
}
set failures [regexp -all -inline -line {^.*not found.*$} $reading]
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> item]} {
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $item]} {
        set known 1
      }
    }
    if {!$known} {
      lappend failures $item
    }
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}

if {[llength $failures]} {
  puts "SDC check failed on $sdc_file: [llength $failures] items"
  puts [join $failures "\n"]
  exit 1
}
puts "SDC check passed on $sdc_file"
