# Layout picture from a stage's DEF
# Run in the open OpenROAD with QT_QPA_PLATFORM=offscreen. It reads DEF,
# because the flow's database format is not the open tool's.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

load_lefs
read_def $::env(PICTURE_DEF)

# Cells and macros as outlines, with the lane regions. At more than about
# a row height to the pixel, the renderer leaves the standard cells out.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list Misc/Regions true]
save_image -resolution 0.22 {*}$options $::env(PICTURE_PNG)
