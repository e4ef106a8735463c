# procedures of the ECO stages on the routed database (sourced after common.tcl)
# The ECO and local ECO stages (eco.tcl, eco_local.tcl) hold their own copies of these, since a change of their
# files runs those stages again.

# a session with the slow and the fast corner, the flow constraints and the tree in place
proc open_corner_session {default_in} {
  set flow_sdc [file join $::flow_root flow spc_flow.sdc]
  require_file $flow_sdc "flow constraints"
  load_stage_corners $default_in
  set ::block [ord::get_db_block]
  cd $::flow_root
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  set_layer_parasitics
  set_signal_layers
}

# cells without fill and decap, with the macros, as in the utilization measurement
proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_(fill|decap)_} [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set units [$::block getDbUnitsPerMicron]
  return [expr {$area / $units / $units}]
}

proc stage_line {label} {
  set line [format "%-18s setup wns %.3f tns %.3f (slow)  hold wns %.3f (fast)  cell area %.0f um2" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast] [cell_area]]
  puts $line
  return $line
}

proc router_violations {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# a buffer taken out: its loads go to its input net, whose wire is removed so that the router routes it again
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
}

# fill back, the incremental global route closed, and a detailed route of the changed nets in this session;
# returns the router's violation count
proc route_changes {report} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental -allow_congestion
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
  return [router_violations $report]
}

# antenna rounds while violations remain; returns the summary lines
proc antenna_rounds {prefix} {
  set antenna [check_antennas -report_file [file join $::report_dir ${prefix}_antenna.rpt]]
  set lines [list "antenna violations after the route $antenna"]
  for {set round 1} {$antenna > 0 && $round <= [env_or ECO_ANTENNA_ROUNDS 3]} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin 10
    set violations [route_changes [file join $::report_dir ${prefix}_drc_antenna_$round.rpt]]
    set antenna [check_antennas -report_file [file join $::report_dir ${prefix}_antenna_$round.rpt]]
    lappend lines "antenna round $round router violations $violations, antenna violations $antenna"
  }
  global_connect
  check_placement -verbose
  return $lines
}

# extraction in a session of its own (extract_parasitics drops the router's patches from this session's wires),
# then both corners read
proc extract_and_read {prefix} {
  set copy ${prefix}.odb
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_PREFIX=$prefix openroad -exit -no_init -threads [env_or ECO_EXTRACT_THREADS 4] \
    [file join $::flow_root flow scripts eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    require_file ${prefix}_$corner.spef "parasitics of $prefix"
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
