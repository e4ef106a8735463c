source [file join [file dirname [info script]] common.tcl]

require_file $sdc_file "SDC"
load_stage 3_pdn.odb
set block [ord::get_db_block]

# the SDC sources flow/spc_clocks.tcl by a path from the project root
cd $flow_root
read_sdc $sdc_file
set_layer_parasitics
set_signal_layers

# placement density: central logic at 65%, the caps of the macro stage hold the channels lower;
# timing-driven and routability-driven modes are off for this trial
set place_density [env_or PLACE_DENSITY 0.65]
set start [clock seconds]
global_placement -density $place_density -skip_io
puts "global placement [expr {[clock seconds] - $start}] s"

# scan chains by placement, per clock, before the repair buffers
source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains

# the detailed placer treats a partial blockage as a hard one (DPL-0036 on 1,683 cells in the first
# trial), so the density caps are removed once global placement has used them
set caps 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr caps
  }
}
puts "density caps removed after global placement: $caps"

# electrical repair as in the stock flow's resize step: port buffers, then slew, capacitance and fanout
# of the synthesis netlist, whose buffers the floorplan stage removed
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
# the scan enable reaches every scan flop: port buffering and repair skip a net under case analysis,
# so it is freed for them
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cells added by port buffering and repair: [expr {[llength [$block getInsts]] - $cells_before}]"

set start [clock seconds]
detailed_placement
puts "detailed placement [expr {[clock seconds] - $start}] s"

# setup repair at placement, worst path first; the remaining misses are reported, not hidden
estimate_parasitics -placement
puts "worst slack before repair [format %.3f [worst_slack -max]]"
set start [clock seconds]
repair_timing -setup -repair_tns 0 -skip_pin_swap
puts "repair_timing [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir place_check.rpt]
puts "detailed placement [expr {[clock seconds] - $start}] s"

# timing at placement, slow corner, placement parasitics
estimate_parasitics -placement
set report [file join $report_dir place_timing.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary -digits 3 > $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
set summary [file join $report_dir place_timing_summary.txt]
set out [open $summary w]
puts $out [format "wns_ns %.3f" [worst_slack -max]]
puts $out [format "tns_ns %.3f" [total_negative_slack -max]]
close $out
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage 4_place.odb
