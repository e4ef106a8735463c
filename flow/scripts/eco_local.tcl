source [file join [file dirname [info script]] common.tcl]

set flow_sdc [file join $flow_root flow spc_flow.sdc]
require_file $flow_sdc "flow constraints"

set stage_start [clock seconds]
load_stage_corners 7_1_eco.odb
set block [ord::get_db_block]
cd $flow_root
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers

# the ECO stage's last extraction is of this database; changed nets are estimated from their placement
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set input_spefs [dict create]
foreach corner {slow fast} {
  set spef [env_or IN_SPEF_[string toupper $corner] [file join $build_dir eco_after_$corner.spef]]
  require_file $spef "parasitics of the input database"
  read_spef -corner $corner $spef
  dict set input_spefs $corner $spef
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
set summary [list [stage_line "before"]]

# A rebuffer cell that drives one load over a short wire shields nothing and adds its own delay. The setup repair
# of the ECO stage left four sg13g2_buf_1 rebuffer cells in series (u_lock/rebuffer12252, 12248, 12247, 12236:
# 0.51 ns, 3 to 6 fF each) on the worst path of the sign-off run of eco_local_6. Every rebuffer cell on a path
# within the setup margin at the slow corner whose one load lies within delay_buffer_distance of its output is
# taken out, with the cells in series behind it, and the loads go back to the input net of the first, whose wire
# is removed so that the router routes it again. A series is kept where the hold slack at its last load is under
# 0.1 ns a cell plus 0.1 ns. The cells are taken out in the database, the nets estimated from their placement and
# the SPEF read again: the estimator then holds no marked nets, and the next resizer command does not stop with
# EST-0104 (doc/eco.rst); a merged net keeps the extracted parasitics of its old loads until the next extraction.
# A probe on the database and extraction of eco_39 took 13 cells out (10 series) and gave -0.267 ns for -0.378 ns
set delay_buffer_distance [env_or LOCAL_DELAY_BUFFER_DISTANCE 30.0]

proc single_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc remove_delay_buffers {label spefs} {
  set pin_names {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      lappend pin_names [get_full_name $pin]
    }
  }
  # path objects are not held across another search, so the candidates are read from the pin names
  set units [$::block getDbUnitsPerMicron]
  set loads [dict create]
  foreach name [lsort -unique $pin_names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set load [single_load $inst]
    if {$load eq ""} {
      continue
    }
    set out_box [[$inst findITerm X] getBBox]
    set load_box [$load getBBox]
    if {abs([$out_box xMin] - [$load_box xMin]) + abs([$out_box yMin] - [$load_box yMin]) <= $::delay_buffer_distance * $units} {
      dict set loads [$inst getName] $load
    }
  }

  set series_list {}
  dict for {name load} $loads {
    set in_net [[[$::block findInst $name] findITerm A] getNet]
    set driver [lmap iterm [$in_net getITerms] {if {[$iterm isOutputSignal]} {[$iterm getInst] getName} else {continue}}]
    if {[dict exists $loads $driver]} {
      continue
    }
    set series [list $name]
    while {[dict exists $loads [[[dict get $loads [lindex $series end]] getInst] getName]]} {
      lappend series [[[dict get $loads [lindex $series end]] getInst] getName]
    }
    set last [dict get $loads [lindex $series end]]
    set hold [get_property [get_pins "[[$last getInst] getName]/[[$last getMTerm] getName]"] slack_min]
    if {$hold >= 0.1 * [llength $series] + 0.1} {
      lappend series_list $series
    } else {
      puts "$label: kept for hold ([format %.3f $hold] ns): $series"
    }
  }

  set removed 0
  foreach series $series_list {
    set in_net [[[$::block findInst [lindex $series 0]] findITerm A] getNet]
    foreach name $series {
      set inst [$::block findInst $name]
      set out_net [[$inst findITerm X] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
  }
  puts "$label: rebuffer cells with one near load [dict size $loads], series taken out [llength $series_list], cells removed $removed"
  estimate_parasitics -placement
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  lappend ::summary "$label: series taken out [llength $series_list], cells removed $removed"
  lappend ::summary [stage_line $label]
}

set setup_margin [env_or LOCAL_SETUP_MARGIN 0.1]
set resize_slew [env_or LOCAL_RESIZE_SLEW 0.25]
set buffer_slew [env_or LOCAL_BUFFER_SLEW 0.35]
set wire_slew [env_or LOCAL_WIRE_SLEW 0.2]
remove_delay_buffers "delay buffers" $input_spefs

# the drive of one gate doubled, where the library has it
proc stronger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set name ${base}_[expr {$size * 2}]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Each stage of every path within the setup margin at the slow corner is read on the extracted wires. A driver
# with an output slew over resize_slew is sized up one step, and one over buffer_slew that is not a buffer gets
# a sg13g2_buf_8 beside it for all its loads. A path load whose input slew is wire_slew above its driver's sits
# at the far end of a resistive wire and gets a sg13g2_buf_8 halfway along it. The ECO stage's 0.6 ns driver
# limit left u_hi_ingress/u_skid/_1063_ (a sg13g2_mux2_2, 0.526 ns into 163 fF) and u_lock/_18859_ (a
# sg13g2_nor2_2, 0.591 ns into 89 fF) on the worst path of eco_39, and the pop of the host skid buffer reached
# u_hi_ingress/u_skid/rebuffer10614 through 0.29 ns of wire at 0.56 ns of slew
proc repair_path_stages {label} {
  set drivers [dict create]
  set far_loads [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::setup_margin -group_path_count 500 -endpoint_path_count 1] {
    # pins run from the endpoint back to the startpoint
    set pins [[$end path] pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set load [lindex $pins [expr {$index - 1}]]
      set slew [get_property $pin slew_max]
      if {$slew > $::resize_slew} {
        dict set drivers [get_full_name $pin] $slew
      } elseif {[get_property $load slew_max] - $slew > $::wire_slew} {
        dict set far_loads [get_full_name $load] [get_full_name $pin]
      }
    }
  }

  # buffers go in first and cells are resized after them, since a resized cell leaves its nets marked for the
  # estimator and the next insert_buffer stops with EST-0104 (doc/eco.rst)
  set resize {}
  set added 0
  dict for {name slew} $drivers {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$slew > $::buffer_slew && ![string match sg13g2_buf_* $master]} {
      set location [[sta::sta_to_db_inst $cell] getLocation]
      set suffix "[string map {{ } _} $label]_$added"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] \
        -location [list [dbu [lindex $location 0]] [dbu [lindex $location 1]]] \
        -buffer_name eco_local_drive_$suffix -net_name eco_local_drive_net_$suffix
      incr added
      continue
    }
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
      lappend resize [list $cell $stronger]
    }
  }
  dict for {name driver} $far_loads {
    set driver_box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
    set load_box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [expr {([$driver_box xMin] + [$load_box xMin]) / 2}]
    set y [expr {([$driver_box yMin] + [$load_box yMin]) / 2}]
    set suffix "[string map {{ } _} $label]_$added"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] -location [list [dbu $x] [dbu $y]] \
      -buffer_name eco_local_wire_$suffix -net_name eco_local_wire_net_$suffix
    incr added
  }
  foreach change $resize {
    replace_cell [lindex $change 0] [lindex $change 1]
  }
  puts "$label: drivers [dict size $drivers], far loads [dict size $far_loads], buffers added $added, cells sized up [llength $resize]"
  return [expr {$added + [llength $resize]}]
}

# a net over its capacitance limit is split: its loads, in order along the longer side of their box, go to two
# sg13g2_buf_8, each at the centre of its half. The last repair of the ECO stage read u_parity_ctrl/c3_p_zero (a
# sg13g2_sdfrbpq_1) under the limit with its 10% margin; after the final route and the antenna rounds the stage's
# last extraction read 310 fF and the sign-off run of eco_39 307.5 fF against 300 fF
proc split_loaded_nets {label} {
  set report [file join $::report_dir eco_local_cap.tmp]
  report_check_types -max_capacitance -violators > $report
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  file delete $report

  set split 0
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_pin $load] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $load]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set suffix "[string map {{ } _} $label]_$split"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [dbu $x] [dbu $y]] -buffer_name eco_local_split_$suffix -net_name eco_local_split_net_$suffix
      incr split
    }
  }
  puts "$label: nets over their capacitance limit [llength [lsort -unique $names]], buffers added $split"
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

# extraction in a session of its own, as in the ECO stage
proc extract_and_read {label} {
  set copy [file join $::build_dir eco_local_$label.odb]
  set prefix [file join $::build_dir eco_local_$label]
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_PREFIX=$prefix openroad -exit -no_init -threads [env_or ECO_EXTRACT_THREADS 4] \
    [file join $::flow_root flow scripts eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    require_file ${prefix}_$corner.spef "parasitics of $label"
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# one round: the changes, legalization of the new and resized cells only, and a route of the changed nets, in
# this session, whose router keeps every other wire
proc change_round {round} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # a hold repair that changes nothing ends the estimator's marking before each pass (doc/eco.rst)
  repair_timing -hold -hold_margin -5 -max_buffer_percent 0
  est::set_parasitics_src placement
  split_loaded_nets "round $round capacitance"
  for {set pass 1} {$pass <= [env_or LOCAL_PASSES 3]} {incr pass} {
    repair_timing -hold -hold_margin -5 -max_buffer_percent 0
    est::set_parasitics_src placement
    set changes [repair_path_stages "round $round pass $pass"]
    lappend ::summary [stage_line "round $round pass $pass"]
    if {$changes == 0} {
      break
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental -allow_congestion
  global_connect
  check_placement -verbose
  set report [file join $::report_dir eco_local_drc_round$round.rpt]
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
  puts "round $round detailed route [expr {[clock seconds] - $start}] s"
  lappend ::summary "round $round router violations [router_violations $report]"
}

# each route takes back part of what its round's estimate promised (0.10 ns in the first trial of this stage on
# eco_39), so a second round works on the extracted wires of the first
change_round 1
for {set round 2} {$round <= [env_or LOCAL_ROUNDS 2]} {incr round} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  extract_and_read round$round
  lappend summary [stage_line "round $round before"]
  remove_delay_buffers "round $round delay buffers" [dict create slow [file join $build_dir eco_local_round${round}_slow.spef] \
    fast [file join $build_dir eco_local_round${round}_fast.spef]]
  change_round $round
}

# antenna rounds in this session, as in the ECO stage: the first trial of this stage left 3 antenna nets
set antenna [check_antennas -report_file [file join $report_dir eco_local_antenna.rpt]]
lappend summary "antenna violations after the rounds $antenna"
for {set round 1} {$antenna > 0 && $round <= [env_or ECO_ANTENNA_ROUNDS 3]} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental
  set report [file join $report_dir eco_local_drc_antenna_$round.rpt]
  detailed_route -output_drc $report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
  set antenna [check_antennas -report_file [file join $report_dir eco_local_antenna_$round.rpt]]
  lappend summary "antenna round $round router violations [router_violations $report], antenna violations $antenna"
}
global_connect
check_placement -verbose

extract_and_read after
lappend summary [stage_line "after"]
lappend summary "stage [expr {[clock seconds] - $stage_start}] s"
set out [open [file join $report_dir eco_local_summary.txt] w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
report_check_types -max_slew -max_capacitance -violators > [file join $report_dir eco_local_checks.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  > [file join $report_dir eco_local_timing.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  >> [file join $report_dir eco_local_timing.rpt]
save_stage 7_2_eco_local.odb
