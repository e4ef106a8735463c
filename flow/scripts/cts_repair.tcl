source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]

set flow_sdc [file join $flow_root flow spc_flow.sdc]
load_stage_corners 5_2_balanced.odb
set block [ord::get_db_block]
cd $flow_root

# port budgets follow the built tree: the SDC is read again with the tree in place
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers
estimate_parasitics -placement

proc timing_line {label} {
  set line [format "%-22s setup wns %.3f tns %.1f (slow)  hold wns %.3f tns %.1f (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $line
  return $line
}

set summary [list [timing_line "after tree"]]

# setup first, then hold at the fast corner with a small margin; spares are dont_touch
set start [clock seconds]
repair_timing -setup -repair_tns 0 -skip_pin_swap -max_passes 4
lappend summary [timing_line "after setup repair"]
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0.05] -max_buffer_percent 20
lappend summary [timing_line "after hold repair"]
puts "repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend summary [timing_line "after legalization"]

set out [open [file join $report_dir cts_timing_summary.txt] w]
puts $out [join $summary "\n"]
close $out
report_clock_arrivals [file join $report_dir cts_arrivals_final.txt]
set report [file join $report_dir cts_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
save_stage 5_cts.odb
