source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]

set flow_sdc [file join $flow_root flow spc_flow.sdc]
require_file $flow_sdc "flow constraints"
set spef_slow [env_or ECO_SPEF_SLOW ""]
set spef_fast [env_or ECO_SPEF_FAST ""]
if {($spef_slow eq "") != ($spef_fast eq "")} {
  puts "ERROR: ECO_SPEF_SLOW and ECO_SPEF_FAST are given together or not at all"
  exit 1
}
foreach spef [list $spef_slow $spef_fast] {
  if {$spef ne ""} {
    require_file $spef "parasitics"
  }
}

set stage_start [clock seconds]
load_stage_corners 7_route.odb
set block [ord::get_db_block]
cd $flow_root
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_signal_layers

# extraction in a separate session (eco_extract.tcl) from a copy of the database: extract_parasitics drops the
# router's patches from the wires it reads, and the layout of eco_30, extracted in this session, went to
# sign-off with 19,554 minimum-area violations on Metal2 to Metal4 (runs/route.rst, eco_30)
proc extract_corners {label} {
  set start [clock seconds]
  set copy [file join $::build_dir eco_${label}.odb]
  set prefix [file join $::build_dir eco_$label]
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_PREFIX=$prefix openroad -exit -no_init -threads [env_or ECO_EXTRACT_THREADS 4] \
    [file join $::flow_root flow scripts eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    require_file ${prefix}_$corner.spef "parasitics of $label"
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "extraction $label [expr {[clock seconds] - $start}] s"
}

proc count_violators {check} {
  set report [file join $::report_dir eco_check.tmp]
  report_check_types $check -violators > $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\(VIOLATED\)\s*$} $line]} {
      incr count
    }
  }
  close $file
  file delete $report
  return $count
}

proc eco_line {label} {
  set line [format "%-22s setup wns %.3f tns %.1f (slow)  hold wns %.3f tns %.1f (fast)  slew %d  cap %d  fanout %d" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [count_violators -max_slew] [count_violators -max_capacitance] [count_violators -max_fanout]]
  puts $line
  return $line
}

# margins over the sign-off limits; they cover the difference between this extraction and the sign-off one
set slew_margin [env_or ECO_SLEW_MARGIN 10]
set cap_margin [env_or ECO_CAP_MARGIN 10]
set setup_margin [env_or ECO_SETUP_MARGIN 0.05]
set hold_margin [env_or HOLD_MARGIN 0.05]
puts "margins: slew $slew_margin %, capacitance $cap_margin %, setup $setup_margin ns, hold $hold_margin ns"
set moved [dict create]

# a stronger drive for one net: a buffer driver is sized up, any other driver gets a buffer beside it that
# takes every load. Macro outputs keep their direct capture flop, and the clock network is left to the tree
proc strengthen_driver {name label index} {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return ""
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    return ""
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    return ""
  }
  set strong [expr {[llength $loads] > 4 || [get_property $pin slew_max] > 1.5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
    if {$size < [string range $strong 11 end]} {
      replace_cell $cell $strong
      return resized
    }
    return ""
  }
  set location [[sta::sta_to_db_inst $cell] getLocation]
  set suffix "[string map {{ } _} $label]_$index"
  insert_buffer -buffer_cell $strong -load_pins $loads \
    -location [list [dbu [lindex $location 0]] [dbu [lindex $location 1]]] \
    -buffer_name eco_drive_$suffix -net_name eco_drive_net_$suffix
  return buffered
}

proc strengthen_drivers {label kind drivers} {
  set counts [dict create resized 0 buffered 0]
  set index 0
  foreach name [dict keys $drivers] {
    set done [strengthen_driver $name "$label $kind" $index]
    if {$done ne ""} {
      dict incr counts $done
      incr index
    }
  }
  puts "$label $kind drivers: [dict size $drivers], buffers sized up [dict get $counts resized], buffers added [dict get $counts buffered]"
}

# drivers whose output slew at the slow corner is over ECO_DRIVER_SLEW and whose slack is within the setup
# margin, read on extracted wires. Design repair estimates a net from its placement and so misses a net that the
# router has taken on a detour: on route_27, u_lock/_17333_ (a sg13g2_a221oi_1) drove 0.164 pF over a 340 um span
# at 3.0 ns slew and both repair rounds of eco_31 left it. Every output pin is read, not only those of the worst
# path to each endpoint: on the layout of eco_35, u_lock/_19057_ (a sg13g2_nand4_1) drove 98 fF at 1.76 ns slew
# on the worst path of the sign-off run, behind the worst path of each endpoint in every round
proc strengthen_slow_drivers {label} {
  set limit [env_or ECO_DRIVER_SLEW 0.6]
  set drivers [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_* $master] || [regexp {_(fill|decap|antennanp|tiehi|tielo)} $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin slew_max] <= $limit} {
        continue
      }
      if {[get_property $pin slack_max] < $::setup_margin} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  strengthen_drivers $label "slow" $drivers
}

# chains of four or more rebuffer cells in series, which an earlier setup repair left as pure delay: on route_29,
# twelve of them within 40 um in u_beat_arb (1.6 ns) sat on the worst path of the sign-off run of eco_35. The
# loads go back to the chain's input net, whose wire is removed, so that the extraction leaves it to the placement
# estimate and the incremental global route routes it again. The cells are taken out in the database, not by
# remove_buffers, which stopped the stage with GRT-0703 on the extracted database. After the first extraction the
# nets are estimated from their placement and the SPEF is read again, as in the local ECO stage, so that the next
# resizer command finds no marked nets (EST-0104). Round 2 and the final round take out the chains that the setup
# repair of the round before added: a 17-cell chain of round 2 (2.4 ns) held the worst path of mend_5's ECO stage
proc remove_chains {label} {
  set removed 0
  set chains 0
  foreach inst [$::block getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL" || [is_rebuffer [rebuffer_driver $in_net]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set out_net [[$current findITerm X] getNet]
      set next ""
      if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0} {
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal] && [is_rebuffer [$iterm getInst]]} {
            set next [$iterm getInst]
            break
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain $next
      set current $next
    }
    if {[llength $chain] < 4} {
      continue
    }
    incr chains
    foreach cell $chain {
      set out_net [[$cell findITerm X] getNet]
      if {[llength [$out_net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out_net
      incr removed
    }
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
  }
  puts "$label rebuffer chains: $chains, cells removed $removed"
  return $removed
}

# the chains taken out on an extracted database: the placement estimate for the merged nets, the SPEF for the rest
proc remove_chains_extracted {label prefix} {
  set removed [remove_chains $label]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build_dir ${prefix}_$corner.spef]
  }
  lappend ::summary "$label rebuffer chain cells removed $removed"
  lappend ::summary [eco_line "$label chains"]
}

# the pins of the violator reports, first word of each (VIOLATED) line
proc violating_pins {check} {
  set report [file join $::report_dir eco_violators.tmp]
  report_check_types $check -violators > $report
  set pins [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      dict set pins $name 1
    }
  }
  close $file
  file delete $report
  return [dict keys $pins]
}

# a net over its capacitance limit is shortened, since every cell has the same 0.3 pF limit and a stronger driver
# does not help: a buffer that drives an output port far from it is moved next to the port, and any other driver
# gets a sg13g2_buf_8 halfway between it and its loads. On the layout of eco_35, output569 (eg_stripe[26]) sat
# 220 um south of its port, below slice 2's P macro, and drove 354 fF
proc shorten_long_nets {label drivers} {
  set moved 0
  set added 0
  set die [$::block getDieArea]
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set ports [$db_net getBTerms]
    if {[llength $ports] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set box [[lindex $ports 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) < [um 40]} {
        continue
      }
      set inset [um 15]
      set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
      set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
      $inst setLocation $x $y
      dict set ::moved [$inst getName] 1
      incr moved
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([lindex $location 0] + $x / [llength $loads]) / 2}]
    set y [expr {([lindex $location 1] + $y / [llength $loads]) / 2}]
    set suffix "[string map {{ } _} $label]_$added"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [dbu $x] [dbu $y]] -buffer_name eco_half_$suffix -net_name eco_half_net_$suffix
    incr added
  }
  puts "$label nets over their capacitance limit: [dict size $drivers], port buffers moved $moved, buffers added halfway $added"
}

# drivers of every pin over its slew or capacitance limit on extracted wires, on any path: the driver
# step above reads the setup-critical paths only, and design repair, which estimates from placement, left
# 39 slew and 35 capacitance pins at sign-off on the layout of b47d92b (eco_33). A macro pin over its limit
# gets a buffer in front of its edge instead, since the router reaches the pin edge around the macro: on
# route_29, load_slew6154 (sg13g2_buf_4) sat 242 um north of B_ADDR[4] of slice 3's Q macro, on the far
# side, and drove 1,745 um of wire (0.40 pF) to it at 1.76 ns slew against the macro's 0.595 ns
proc strengthen_violating_drivers {label} {
  set drivers [dict create]
  set long_nets [dict create]
  set macro_pins [dict create]
  foreach check {-max_slew -max_capacitance} {
    foreach name [violating_pins $check] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set on_macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
      if {$on_macro} {
        dict lappend macro_pins "[get_full_name $net] [get_full_name [get_cells -of_objects $pin]]" $name
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $pin] != 1} {
          continue
        }
      }
      if {$check eq "-max_capacitance"} {
        dict set long_nets [get_full_name $pin] 1
      } else {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }
  strengthen_drivers $label "violating" $drivers
  shorten_long_nets $label $long_nets

  # macro inputs within the slew margin of their limit: the two tag A_DIN pins that the sign-off run of eco_35
  # read at 0.601 and 0.597 ns against 0.595 ns were under the limit on this stage's own extraction
  set macro_slew [env_or ECO_MACRO_SLEW 0.54]
  set near 0
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin slew_max] > $macro_slew} {
        set key "[get_full_name [get_nets -of_objects $pin]] [get_full_name [get_cells -of_objects $pin]]"
        if {![dict exists $macro_pins $key] || [lsearch -exact [dict get $macro_pins $key] [get_full_name $pin]] < 0} {
          dict lappend macro_pins $key [get_full_name $pin]
          incr near
        }
      }
    }
  }
  puts "$label macro inputs over $macro_slew ns slew: $near"

  set added 0
  set left 0
  dict for {key names} $macro_pins {
    set net [get_nets [lindex $key 0]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    # a data output keeps its direct capture flop unless the read path has a nanosecond to spare
    set pins [get_pins [lsort -unique $names]]
    set loads $pins
    if {[get_property [lindex $pins 0] direction] eq "output"} {
      set path [lindex [find_timing_paths -through [lindex $pins 0] -path_delay max -corner slow] 0]
      if {$path eq "" || [$path slack] * 1e9 < 1.0} {
        incr left
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set box [[sta::sta_to_db_inst [get_cells [lindex $key 1]]] getBBox]
    set x 0
    set y 0
    foreach pin $pins {
      set pin_box [[sta::sta_to_db_pin $pin] getBBox]
      incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    # just outside the pin edge; legalization moves it past the pin halo
    set gap [um 2]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    set suffix "[string map {{ } _} $label]_$added"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [dbu $x] [dbu $y]] -buffer_name eco_pin_$suffix -net_name eco_pin_net_$suffix
    incr added
  }
  puts "$label buffers in front of macro pins: $added, macro outputs left for their read path: $left"
}

# nets with more than eight loads besides antenna diodes get one buffer for each eight loads, at their
# centre: design repair left 16 and 17 loads on the byte-mask nets of the four tag macros (eco_33)
proc split_wide_nets {label} {
  set limit 8
  set split 0
  set added 0
  foreach name [violating_pins -max_fanout] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        set box [[sta::sta_to_db_pin $load] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [get_full_name $load]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set x 0
      set y 0
      set names {}
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        lappend names [lindex $load 2]
      }
      set count [llength $group]
      set suffix "[string map {{ } _} $label]_$added"
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
        -location [list [dbu [expr {$x / $count}]] [dbu [expr {$y / $count}]]] \
        -buffer_name eco_split_$suffix -net_name eco_split_net_$suffix
      incr added
    }
    incr split
  }
  puts "$label nets over $limit loads: $split, buffers added $added"
}

# After estimate_parasitics, the estimator marks each net whose cells change, and every resizer command
# stops with EST-0104 (inconsistent parasitics state) when it starts with nets marked. replace_cell marks
# nets and is no resizer command of that kind, so a buffer sized up before the first insert_buffer of a
# round stopped eco_36 and eco_37 in round 2 (a probe on the layout of eco_35: replace_cell and then
# insert_buffer gave EST-0104; setLocation and then insert_buffer did not). Each resizer command ends the
# marking when it returns, so one that changes nothing runs first: hold repair at a margin of -5 ns. A cell
# sized up after it keeps its extracted wire, which the sizing does not change.
# A resizer command also sets the estimator's source to the global route when routes are loaded, and the
# repairs then build each net's tree from its route: after the route of round 1, the route of
# u_hi_ingress/u_skid/_0411_ reached one of its two loads, and design repair stopped with RSZ-0074 (eco_38).
# The source goes back to placement, as the repairs of eco_35 had it (probe on the layout of eco_35)
proc end_parasitics_tracking {} {
  repair_timing -hold -hold_margin -5 -max_buffer_percent 0
  est::set_parasitics_src placement
}

# one repair round: slew, capacitance and fanout, setup at the slow corner, hold at the fast corner, then
# legalization of the new and resized cells only. The nets that a repair changes are estimated from their
# placement; every other net keeps its extracted parasitics. With global-route estimates instead, design
# repair left 900 um two-pin nets unbuffered (3.97 ns slew at g_slice[0].u_slice/_3694_/Y in eco_29)
proc eco_repair {label {final 0}} {
  end_parasitics_tracking
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::moved [dict create]
  if {$final} {
    strengthen_slow_drivers $label
    strengthen_violating_drivers $label
    split_wide_nets $label
    lappend ::summary [eco_line "$label drivers"]
    eco_hold $label
    eco_legalize $label $masters
    return
  }

  strengthen_slow_drivers $label
  strengthen_violating_drivers $label
  split_wide_nets $label
  lappend ::summary [eco_line "$label drivers"]

  set start [clock seconds]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  puts "$label design repair [expr {[clock seconds] - $start}] s"
  lappend ::summary [eco_line "$label design repair"]

  # buffer removal merges nets that the incremental global route may not hold yet (GRT-0013 on a net that
  # design repair had just added), so it is left out
  set start [clock seconds]
  repair_timing -setup -setup_margin $::setup_margin -repair_tns [env_or ECO_TNS_PERCENT 100] \
    -skip_buffer_removal -max_passes [env_or ECO_SETUP_PASSES 10]
  puts "$label setup repair [expr {[clock seconds] - $start}] s"
  lappend ::summary [eco_line "$label setup repair"]
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 \
    > [file join $::report_dir "eco_setup_left_[string map {{ } _} $label].rpt"]

  eco_hold $label
  eco_legalize $label $masters
}

proc eco_hold {label} {
  set start [clock seconds]
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 20
  puts "$label hold repair [expr {[clock seconds] - $start}] s"

  # endpoints that hold repair left (RSZ-0064) get a delay cell in front of the endpoint pin, where the
  # endpoint's setup slack can take it
  set mended 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    set setup_path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
    set setup_slack [expr {$setup_path eq "" ? 1e9 : [$setup_path slack] * 1e9}]
    if {$setup_slack < 1.0} {
      puts [format "hold endpoint %s left: hold slack %.3f ns, setup slack %.3f ns" $name \
        [expr {[$path slack] * 1e9}] $setup_slack]
      continue
    }
    set suffix "[string map {{ } _} $label]_$mended"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
      -buffer_name eco_hold_$suffix -net_name eco_hold_net_$suffix
    incr mended
  }
  puts "$label delay cells at hold endpoints: $mended"
  lappend ::summary [eco_line "$label hold repair"]
}

# only new and resized cells move: every other placed cell is locked through legalization
proc eco_legalize {label masters} {
  set changed 0
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || [dict exists $::moved $name]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label new or resized cells: $changed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# round 1 on the routed database
remove_fillers
global_route -start_incremental
remove_chains "round 1"
estimate_parasitics -placement
if {$spef_slow ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  puts "parasitics from $spef_slow and $spef_fast"
} else {
  extract_corners before
}
set summary [list [eco_line "before"]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco_checks_before.rpt]
eco_repair "round 1"
# no -congestion_report_file on -end_incremental: the router writes that report under a name of
# unreadable bytes in the working folder, which is the project root, and never under the given path
# (seen in the clean-checkout build of 17579d3)
global_route -end_incremental -allow_congestion

# every signal wire is removed and the whole design is routed again from its guides. A router in a new
# session keeps the wires that it reads as fixed: on the routed database of route_27, with the wires of the
# 4,342 changed nets removed, its first pass left 902,498 violations, most of them shorts of new wires
# with kept ones, and the second pass did not bring them down (runs/route.rst, eco_28)
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "signal wires removed: $removed"

# decap and fill before the route, as in the global route stage
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 7_1_eco_unrouted.odb

set drc_report [file join $report_dir eco_drc.rpt]
foreach old_report [glob -nocomplain [file join $report_dir eco_drc*.rpt*]] {
  file delete $old_report
}
set start [clock seconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
puts "round 1 detailed route [expr {[clock seconds] - $start}] s"
set violations [router_violations $drc_report]
lappend summary "round 1 router violations $violations"

# round 2 on the new wires, in this session, whose router then changes only the nets that the repair touches
if {[env_or ECO_ROUNDS 2] >= 2} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  extract_corners round2
  lappend summary [eco_line "round 2 before"]
  remove_chains_extracted "round 2" eco_round2
  eco_repair "round 2"
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental -allow_congestion
  set drc_report [file join $report_dir eco_drc_round2.rpt]
  set start [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
  puts "round 2 detailed route [expr {[clock seconds] - $start}] s"
  set violations [router_violations $drc_report]
  lappend summary "round 2 router violations $violations"
}

# a final round on the wires of the routes, with local changes only: stronger drivers, shorter nets and hold.
# The incremental route of round 2 moves fast-corner hold by up to 0.19 ns from the estimate of that round (eco_31:
# +0.054 ns estimated, -0.134 ns at sign-off), and its detours leave slow drivers that setup repair, on placement
# estimates, does not see (171 on the sign-off parasitics of eco_35, whose last round repaired hold only). The
# antenna rounds follow, since their diodes only slow the nets they touch
extract_corners final
lappend summary [eco_line "final round before"]
set hold_margin [env_or ECO_FINAL_HOLD_MARGIN 0.1]
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir eco_final_$corner.spef]
}
remove_chains_extracted "final round" eco_final
eco_repair "final round" 1
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_route -end_incremental -allow_congestion
set drc_report [file join $report_dir eco_drc_final.rpt]
detailed_route -output_drc $drc_report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
set violations [router_violations $drc_report]
lappend summary "final round router violations $violations"

# antenna rounds as in the route stage, in this session so that the router changes only the nets that the
# diodes touch; one round took eco_33 from 103 nets to 5, so up to ECO_ANTENNA_ROUNDS rounds run
set antenna [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "antenna violations after the eco routes: $antenna"
for {set round 1} {$antenna > 0 && $round <= [env_or ECO_ANTENNA_ROUNDS 3]} {incr round} {
  global_route -start_incremental
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental
  set drc_report [file join $report_dir eco_drc_antenna_$round.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
  set violations [router_violations $drc_report]
  set antenna [check_antennas -report_file [file join $report_dir eco_antenna_$round.rpt]]
  puts "after antenna round $round: router violations $violations, antenna violations $antenna"
  lappend summary "antenna round $round router violations $violations, antenna violations $antenna"
}

global_connect
check_placement -verbose

extract_corners after
lappend summary [eco_line "after"]
lappend summary "router violations $violations"
lappend summary "antenna violations $antenna"
lappend summary "stage [expr {[clock seconds] - $stage_start}] s"
set out [open [file join $report_dir eco_summary.txt] w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco_checks_after.rpt]
set report [file join $report_dir eco_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
save_stage 7_1_eco.odb
