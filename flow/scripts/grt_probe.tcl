# global route of a placed database alone, to judge a floorplan or a placement before detailed routing: the grt
# stage's layer adjustments and routing obstructions over the macros (as flow/scripts/grt.tcl makes them),
# PROBE_ITERATIONS passes (default 15), no repair, nothing saved but the congestion report. PROBE_PRE names a
# script sourced after the obstructions and before the route (flow/scripts/grt_probe_moves.tcl: run e2 of
# runs/route.rst, grt_probe_m2).
#   PROBE_ODB=build/pnr/5_cts.odb PROBE_REPORT=build/probe/cong.rpt openroad -exit -no_init -threads 4 flow/scripts/grt_probe.tcl
source [file join [file dirname [info script]] common.tcl]
set in [env_or PROBE_ODB [file join $build_dir 4_place.odb]]
set report [env_or PROBE_REPORT [file join $report_dir grt_probe_congestion.rpt]]
require_file $in "placed database"
file mkdir [file dirname $report]
read_libraries
read_db $in
set block [ord::get_db_block]
set_signal_layers
set_global_routing_layer_adjustment Metal2 [env_or GRT_ADJUST_M2 0.4]
set_global_routing_layer_adjustment Metal3 [env_or GRT_ADJUST_M3 0.3]
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# the obstructions of grt.tcl: Metal2 to Metal4 over each macro, one gcell in from its edges
set edge_dbu [expr {round([env_or GRT_MACRO_EDGE_UM 7.2] * [$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $edge_dbu}] \
      [expr {[$box yMin] + $edge_dbu}] [expr {[$box xMax] - $edge_dbu}] [expr {[$box yMax] - $edge_dbu}]
  }
}
set pre [env_or PROBE_PRE ""]
if {$pre ne ""} {
  require_file $pre "PROBE_PRE script"
  source $pre
}
set start [clock seconds]
global_route -congestion_iterations [env_or PROBE_ITERATIONS 15] -allow_congestion -verbose -congestion_report_file $report
puts "probe global route [expr {[clock seconds] - $start}] s"
