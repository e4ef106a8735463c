source [file join [file dirname [info script]] common.tcl]

set flow_sdc [file join $flow_root flow spc_flow.sdc]
load_stage_corners 5_cts.odb
set block [ord::get_db_block]
cd $flow_root
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers

# capacity held back per layer: Metal2 carries the pin access of the cells, Metal3 the local crossings.
# At 0.65 and 0.5 the tree of commit 85378e1 overflowed 777 gcell edges in a probe (flow/scripts/grt_probe.tcl),
# most of them north-south across tag way 3 on Metal4 between the lock table and the tag channel, and its
# detailed route stalled at 421 shorts with the macro's obstructions and supply pins; 0.5 and 0.4 left 1 edge,
# 0.4 and 0.3 none (runs/route.rst, mend_6)
set_global_routing_layer_adjustment Metal2 [env_or GRT_ADJUST_M2 0.4]
set_global_routing_layer_adjustment Metal3 [env_or GRT_ADJUST_M3 0.3]
set_global_routing_layer_adjustment Metal4 [env_or GRT_ADJUST_M4 0.15]
set_global_routing_layer_adjustment Metal5 [env_or GRT_ADJUST_M5 0.15]

# routing obstructions on Metal2 to Metal4 over the SRAMs, one gcell in from their edges. The macros' own
# obstructions and supply pins leave no track there, but the global route of the run of commit f11bc69
# gave 27 nets guides across P1, P2 and Q2 on Metal2 and Metal4, and the detailed route ended on 637
# shorts and spacing violations of those nets with the macros' Metal4 supply pins and the Metal5 straps
# (runs/route.rst, route_16). A capacity adjustment over the same areas held for the first global route
# but not for the incremental routes of the repair round (18 nets back over P1 and P2, route_17)
set edge_dbu [expr {round([env_or GRT_MACRO_EDGE_UM 7.2] * [$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]
set obstructions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $edge_dbu}] \
      [expr {[$box yMin] + $edge_dbu}] [expr {[$box xMax] - $edge_dbu}] [expr {[$box yMax] - $edge_dbu}]
    incr obstructions
  }
}
puts "routing obstructions over macros: $obstructions"

# 15 passes: on commit 5b68bb5, 50 passes took 30 min and left 427 overflowing edges, while a probe of the
# placed design without the tree left 54 after 15 (runs/route.rst, grt_9 and grt_10)
set start [clock seconds]
global_route -congestion_iterations [env_or GRT_ITERATIONS 15] -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir grt_congestion.rpt]
puts "global route [expr {[clock seconds] - $start}] s"
save_stage 6_1_groute.odb

# repair on global-route parasitics, as in the stock flow's global route step: slew, capacitance and fanout
# first, then setup at the slow corner and hold at the fast one; each round legalizes the cells it added
# or resized and routes their nets again. The route of commit c910991 had no such round: 446 capacitance
# and 5,841 slew misses and hold down to -1.53 ns at sign-off
proc grt_timing_line {label} {
  set line [format "%-24s setup wns %.3f tns %.1f (slow)  hold wns %.3f tns %.1f (fast)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $line
  return $line
}
proc grt_legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $::report_dir grt_congestion_$label.rpt]
  estimate_parasitics -global_routing
}
set repair_summary {}
estimate_parasitics -global_routing
lappend repair_summary [grt_timing_line "global route"]
if {[env_or GRT_REPAIR 1]} {
  set start [clock seconds]
  repair_design
  grt_legalize design
  lappend repair_summary [grt_timing_line "after design repair"]
  repair_timing -setup -repair_tns 0 -skip_pin_swap -max_passes 4
  lappend repair_summary [grt_timing_line "after setup repair"]
  # hold repair on global-route parasitics: on commit 5b68bb5 (one tie cell a load pin, 787 overflowing
  # edges) it did not finish its first iteration in 12 minutes; on the floorplan of 37fe9b2 it took 268
  # endpoints from -0.304 ns to +0.031 ns within the 616 s of the whole repair round
  if {[env_or GRT_HOLD_REPAIR 1]} {
    repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0.05] -max_buffer_percent 20
    lappend repair_summary [grt_timing_line "after hold repair"]
  }
  grt_legalize timing
  lappend repair_summary [grt_timing_line "after legalization"]
  puts "repair at global route [expr {[clock seconds] - $start}] s"
  # a full global route of the repaired netlist: the incremental routes of the repair round keep no
  # detour round a macro, and the run of commit 7e39d9d ended the stage with 316 overflowing gcell edges,
  # 18 east header nets straight across P1 and P2 (runs/route.rst, grt_18). Before the clock rule below,
  # which makes a full route drop it net by net
  if {[env_or GRT_REROUTE 1]} {
    set start [clock seconds]
    global_route -congestion_iterations [env_or GRT_ITERATIONS 15] -allow_congestion -verbose \
      -congestion_report_file [file join $report_dir grt_congestion_final.rpt]
    estimate_parasitics -global_routing
    lappend repair_summary [grt_timing_line "after second route"]
    puts "second global route [expr {[clock seconds] - $start}] s"
  }
}

# antenna repair on the global routes, with a margin on the ratio
# with overflow left, each repair round reroutes over a thousand nets through the congested gcells
# (over 20 minutes for the first round on the trial and on commit 848b171; on commit d772bb7 the first
# round inserted 224 diodes and had not ended its reroute after 16 minutes), so it is off by default
set antenna_rounds [env_or GRT_ANTENNA_ITERATIONS 0]
if {$antenna_rounds > 0} {
  set start [clock seconds]
  repair_antennas -iterations $antenna_rounds -ratio_margin 20
  puts "antenna repair [expr {[clock seconds] - $start}] s"
} else {
  puts "antenna repair left to the route stage (GRT_ANTENNA_ITERATIONS 0)"
}

# clock trunk nets (those that drive no register) on a non-default rule of double spacing on Metal3 to
# Metal5 for the detailed router, so that it keeps their neighbours off (clock pin slew reached 673 ps at
# typical on detoured clock nets of commit 0e1a441). The rule comes after the tree's timing repair, which
# stops on clock nets that carry a rule (ODB-0445), and after the global route: with the rule on every
# clock net (2,044) the global route of commit 37fe9b2 dropped it from 19 nets in four rounds of 15 passes
# and had not ended after 35 minutes, and with it on the 753 trunk nets it started a second round
set tech [ord::get_db_tech]
set clock_spacing {}
foreach {layer factor} {Metal1 1 Metal2 1 Metal3 2 Metal4 2 Metal5 2} {
  lappend clock_spacing $layer [expr {$factor * [dbu [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name clock_double_spacing -spacing $clock_spacing
set clock_rule [$block findNonDefaultRule clock_double_spacing]
if {$clock_rule eq "NULL"} {
  puts "ERROR: rule clock_double_spacing not created"
  exit 1
}
set clock_nets 0
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(sdf|df|dll|dlh)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $clock_rule
    incr trunk_nets
  }
}
puts "clock nets $clock_nets, trunk nets on clock_double_spacing ($clock_spacing): $trunk_nets"
if {$trunk_nets == 0} {
  puts "ERROR: no clock trunk net found"
  exit 1
}

# decap in all free row space before detailed routing; gaps that decap cannot fill exactly take plain fill
# cells now (the placer can only fill a gap whole, DPL-0002 on a 10-site gap)
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
set out [open [file join $report_dir grt_timing_summary.txt] w]
puts $out [join $repair_summary "\n"]
puts $out [format "setup wns %.3f ns tns %.1f ns (slow, global route parasitics)" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $out [format "hold wns %.3f ns tns %.1f ns (fast, global route parasitics)" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $out
puts [exec cat [file join $report_dir grt_timing_summary.txt]]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > [file join $report_dir grt_timing.rpt]
save_stage 6_grt.odb
