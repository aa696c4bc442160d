# Layout settings for minium_dbe, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {L R SL}
set cell_lefs {}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set site asap7sc7p5t

# Corners
# Every corner takes the same release of each group. The FF corner also has
# a later SIMPLE_RVT release, which a wildcard would load beside the first.
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc corner_libraries {tag} {
  set libs {}
  foreach flavor {LVT RVT SLVT} {
    dict for {group release} $::library_releases {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release
    }
  }
  foreach master $::macro_masters {
    lappend libs $::platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

# Slow corner: SS, 0.63 V, 100 C
set slow_libs [corner_libraries SS]
set derate_late 1.05
set derate_early 0.95

# Fast corner for hold: FF, 0.77 V, 25 C
set fast_libs [corner_libraries FF]

# Cells the repairs must not pick. The x1p and xp sizes are too weak for
# this kit's pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Outline. Empty core_width and core_height size the core from the netlist
# at the target utilization. They were filled in at RTL freeze from the
# synthesis of run r05 (cells 12,926 um2 counted at their scan twins' size,
# macros 12,079 um2, at 52%), and the floorplan now keeps them.
set core_width 309.744
set core_height 155.250
set target_utilization 0.52
set aspect_ratio 2.0
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set m4_pitch 0.048

# Lane regions against the west edge, lane 0 to the north
set lane_region_width 20.0
set lane_region_height 30.0
set lane_sync_width 4.32
set lane_sync_height 10.8
# Instances of each lane region and of the synchronizer region beside it,
# with N standing for the lane number
set lane_members {u_laneN.* u_laneN_reset_sync.* u_laneN_clock_mux.*}
set lane_sync_members {u_eb_readN.* u_laneN_reset_seen.*}

# Macros
set bank_channel 9.0
# Abutted banks put one's M4 supply stripes 0.07 um from the other's
# obstruction, under the 0.072 um that wide M4 needs.
set bank_pair_gap 0.108
set bank_row_end 4.5
# A register file brings 210 pins to its west edge on a 0.144 um pitch.
# With 8.6 um between them, the router left 450 faults at those edges.
set regfile_channel 17.28
set macro_halo 1.08
# Macro origins (um) and orientations, fixed at RTL freeze. The macro stage
# still derives them from the settings above and stops if any differs.
set frozen_macros {
  {u_context.g_bank[0].u_bank.u_sram.u_macro 146.232 115.368 MX}
  {u_context.g_bank[1].u_bank.u_sram.u_macro 163.080 115.368 R180}
  {u_context.g_bank[2].u_bank.u_sram.u_macro 188.838 115.368 MX}
  {u_context.g_bank[3].u_bank.u_sram.u_macro 205.686 115.368 R180}
  {u_context.g_bank[4].u_bank.u_sram.u_macro 231.444 115.368 MX}
  {u_context.g_bank[5].u_bank.u_sram.u_macro 248.292 115.368 R180}
  {u_context.g_bank[6].u_bank.u_sram.u_macro 274.050 115.368 MX}
  {u_context.g_bank[7].u_bank.u_sram.u_macro 290.898 115.368 R180}
  {u_context.g_bank[8].u_bank.u_sram.u_macro 146.232 2.160 R0}
  {u_context.g_bank[9].u_bank.u_sram.u_macro 163.080 2.160 MY}
  {u_context.g_bank[10].u_bank.u_sram.u_macro 188.838 2.160 R0}
  {u_context.g_bank[11].u_bank.u_sram.u_macro 205.686 2.160 MY}
  {u_context.g_bank[12].u_bank.u_sram.u_macro 231.444 2.160 R0}
  {u_context.g_bank[13].u_bank.u_sram.u_macro 248.292 2.160 MY}
  {u_context.g_bank[14].u_bank.u_sram.u_macro 274.050 2.160 R0}
  {u_context.g_bank[15].u_bank.u_sram.u_macro 290.898 2.160 MY}
  {u_scanner.u_local.u_macro 163.512 63.024 R0}
  {u_scanner.u_pointer.u_macro 189.162 63.024 R0}
  {u_scanner.u_remote.u_macro 214.812 63.024 R0}
}
set pin_keepout_width 0.192

# Pins: the share of an edge that each interface takes, west to east on the
# north and south edges
set pin_hor_layer M4
set pin_ver_layer M5
set west_third 0.3333
# Pin order, fixed at RTL freeze. Each group is placed in the order of its
# patterns, and the ports of one pattern in dictionary order (bit 0 first).
# A lane's pins are its first lane_pin_split data bits, its clock and reset,
# and then the other data bits.
set pin_order_east {flit_* cpl_*}
set pin_order_south {desc_* nack_* test_mode scan_en scan_in* scan_out*}
set pin_order_north {cfg_clk cfg_rst_n s_axi_*}
set pin_order_clock {test_clk core_clk core_rst_n}
set lane_pin_split 16

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
# M7 at half the M9 pitch: in run r05 the three register files (5.5 mW each)
# dropped 30 mV on VSS, most of it along the M6 straps to an M7 strap of
# their net up to 10.8 um away
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Scan
set core_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# First stage of dbe_sync and dbe_reset_sync, by the wrappers' register name
set sync_first_stage {\.meta($|[^A-Za-z0-9_])}

# Placement
set place_density 0.62
set place_seed 7
set setup_margin 0
# Hold is repaired to 10 ps, so that the block keeps margin for a chip's flat
# timing, which read hold inside a block 4 to 6 ps worse than the block alone.
# At 0 the fast corner kept 4.3 ps in run r11.
set hold_margin 10
# Percent of each slew limit kept in hand by the electrical repair on the
# global routes, for the detailed routes that follow
set route_slew_margin 5

# Clock tree
# LVT buffers throughout, and clock wires estimated on M5, which is where
# the tree is routed (19 ohm/um against the kit's 51 for any clock wire)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sink_cluster_size 20
set sink_cluster_diameter 40
# Register clock pins may see 60 ps at TT. The tree is built at SS, where
# the same edge is about a third slower.
set clock_sink_slew 75
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_port_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 30

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set global_route_adjustment 0.25
# M6 gets no reserve. It carries no cell pins, and over the macros, whose
# obstructions cover M2 and M4, it is the only horizontal layer left. In run
# r08, 21 of the 22 gcells that overflowed before detailed routing were on
# M6 over u_scanner.u_local and u_scanner.u_pointer, each at 7 tracks against
# the 6 that the reserve left. A reserve taken off over the register files
# alone did not serve, because the router cuts a gcell on the border of two
# regions twice.
set unreserved_layer M6

# Library loading for every stage. From the clock tree on, the fast
# corner is loaded beside the slow one for hold.
proc load_libraries {{corners slow}} {
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Constraints of one mode. Clocks of a mode read earlier go with their port
# delays, and its port exceptions are taken back, so that modes can follow
# each other in one session.
proc read_constraints {sdc} {
  if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
  }
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  read_sdc $sdc
}

# Behind the tree, the SDC's port delays count from the mean clock arrival
# at the registers. Its at_mean_arrival finds that only when told that the
# tree stands, so the SDC is read again.
proc read_constraints_behind_tree {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(LAYOUT_SDC)
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Hold in scan shift
# The functional SDC holds scan_en at 0, so shift paths (scan inputs to the
# first flops, flop to flop along the chains) are repaired under the shift
# SDC, and the functional one is read again afterwards.
proc repair_shift_hold {} {
  read_constraints_behind_tree $::env(LAYOUT_SHIFT_SDC)
  repair_timing -hold -hold_margin $::hold_margin
  read_constraints_behind_tree
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops any drop analysis.
  # These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
