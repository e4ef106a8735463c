# global-route congestion picture: openroad -gui with QT_QPA_PLATFORM=offscreen; IN_ODB and OUT_PNG from the environment
source [file join [file dirname [info script]] common.tcl]

load_stage 6_grt.odb
set_signal_layers
set_global_routing_layer_adjustment Metal2 [env_or GRT_ADJUST_M2 0.4]
set_global_routing_layer_adjustment Metal3 [env_or GRT_ADJUST_M3 0.3]
set_global_routing_layer_adjustment Metal4 [env_or GRT_ADJUST_M4 0.15]
set_global_routing_layer_adjustment Metal5 [env_or GRT_ADJUST_M5 0.15]
# the heat map reads the router's own grid, so the routes are made again in this session, as the
# global route stage made them: before the clock trunk nets get their rule of double spacing. With the
# rule on, the route dropped it net by net (GRT-0273) and had not ended after 2 h 17 min of CPU time on
# the layout of eco_35 in a clean clone of 3d9c0e1
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "nets without their non-default rule for this route: $ruled"
global_route -congestion_iterations [env_or GRT_ITERATIONS 15] -allow_congestion

set out [env_or OUT_PNG [file join $report_dir grt_congestion.png]]
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
# the die only, 1,400 pixels wide (the off-screen view is taller than the die)
set die [[ord::get_db_block] getDieArea]
save_image -area [list [dbu [$die xMin]] [dbu [$die yMin]] [dbu [$die xMax]] [dbu [$die yMax]]] -width 1400 $out
puts "wrote $out"
