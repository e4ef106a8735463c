# global route of a placed database alone, to judge a floorplan before the tree: the grt stage's layer
# adjustments, PROBE_ITERATIONS passes (default 15), no repair, nothing saved but the congestion report.
#   PROBE_ODB=build/pnr/4_place.odb PROBE_REPORT=build/probe/cong.rpt openroad -exit -no_init -threads 4 flow/scripts/grt_probe.tcl
source [file join [file dirname [info script]] common.tcl]
set in [env_or PROBE_ODB [file join $build_dir 4_place.odb]]
set report [env_or PROBE_REPORT [file join $report_dir grt_probe_congestion.rpt]]
require_file $in "placed database"
file mkdir [file dirname $report]
read_libraries
read_db $in
set_signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations [env_or PROBE_ITERATIONS 15] -allow_congestion -verbose -congestion_report_file $report
