source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
# Clock ECO stage: ctl_clk matched to core_clk at the crossing registers, at the slow and the fast corner, on the
# routed database of the local ECO stage.
# The tree stage matched the ctl_clk register mean to the core_clk register mean at the slow corner with a
# sg13g2_dlygate4sd1_1 and two sg13g2_buf_2 at the ctl_clk port (cts.tcl). The delay cell takes 1.161 ns at slow,
# 0.656 ns at typ and 0.366 ns at fast (sign-off parasitics of eco_local_8), 1.77 and 0.56 times its typ delay,
# while the core_clk tree takes 1.59 and 0.67 times its typ insertion. The crossing pairs then read +302.2 ps at
# slow and -212.1 ps at fast against the 150 ps of the specification (runs/measure.txt, eco_local_8).
# Per ctl_clk crossing register, its core_clk partners spread by at most 152 ps at slow and 93 ps at fast, so a
# delay per register meets the limit where one root delay cannot: the pairs spread by 429 ps at slow.
# 1. Each delay cell at the ctl_clk root becomes the sg13g2_buf_4 of its footprint; sg13g2_buf_2 cells, which scale
#    with the corner as the core_clk buffers do, go in front of it, as many as keep every crossing register at or
#    under its window's upper end at both corners.
# 2. A crossing register still under its window's lower end gets sg13g2_buf_1 cells in front of its clock pin, one
#    a pass, while the next one keeps it under the upper end.
# The window of a ctl_clk register at a corner: its clock latency minus that of each core_clk partner within
# match_target, the partners being the registers that a timed path joins to it in either direction.
# Latencies are the capture clock delays of hold checks at one corner (late clock, as the measurement reads).

set stage_start [clock seconds]
open_corner_session 7_2_eco_local.odb
set block $::block

set match_target [env_or CLOCK_MATCH_TARGET 0.12]
set root_master sg13g2_buf_2
set swap_master sg13g2_buf_4
set leaf_master sg13g2_buf_1
set max_root_cells 24
set max_leaf_cells 4

# the local ECO stage's last extraction is of this database; changed nets are estimated from their placement
remove_fillers
global_route -start_incremental
set input_spefs [dict create]
foreach corner {slow fast} {
  set spef [env_or IN_SPEF_[string toupper $corner] [file join $build_dir eco_local_after_$corner.spef]]
  require_file $spef "parasitics of the input database"
  dict set input_spefs $corner $spef
}
proc read_parasitics {} {
  estimate_parasitics -placement
  dict for {corner spef} $::input_spefs {
    read_spef -corner $corner $spef
  }
}
read_parasitics

set summary [list [stage_line "before"]]

# names here are the timer's (no escapes); the database instance is looked up through the timer
proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}
proc is_macro {name} {
  return [[[db_inst $name] getMaster] isBlock]
}

# clock latency of a register, or empty where its data pins have no hold check
proc latency_or_empty {name corner} {
  foreach pin_name {D SCD} {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach end [find_timing_paths -corner $corner -to $pin -path_delay min -group_path_count 1] {
      if {[$end is_check]} {
        return [expr {[$end target_clk_delay] * 1e9}]
      }
    }
  }
  return ""
}

# clock latency of a register at one corner, in ns: the capture clock delay of the worst hold check at its data pin
proc latency {name corner} {
  set value [latency_or_empty $name $corner]
  if {$value eq ""} {
    puts "ERROR: no hold check at the data pins of $name at $corner"
    exit 1
  }
  return $value
}

# the crossing pairs: for each ctl_clk register, its core_clk partners (as in the measurement script)
set partners [dict create]
foreach pin [all_registers -clock ctl_clk -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[is_macro $name]} {
    continue
  }
  set found {}
  foreach direction {from to} {
    if {$direction eq "from"} {
      set ends [find_timing_paths -from [get_cells $name] -to [get_clocks core_clk] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -from [get_clocks core_clk] -to [get_cells $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        set other [$point instance]
        if {$other eq "" || $other eq "NULL"} {
          continue
        }
        set other_name [get_full_name $other]
        if {$other_name ne $name && ![is_macro $other_name] && [lsearch -exact $found $other_name] < 0} {
          lappend found $other_name
        }
      }
    }
  }
  if {[llength $found] > 0} {
    dict set partners $name $found
  }
}
set partner_names [lsort -unique [concat {*}[dict values $partners]]]
puts "crossing registers [dict size $partners], core_clk partners [llength $partner_names]"
if {[dict size $partners] == 0} {
  puts "ERROR: no ctl_clk register has a core_clk partner"
  exit 1
}

# ctl_clk port registers, as sign-off's port skew reads them: the registers that the control port's inputs reach and
# those that drive its outputs. Leaf cells on the crossing registers among them spread their clock arrivals: on
# mend_5, s_axi_rdata[29] was 0.911 ns later than the earliest at slow against the 0.5 ns limit. A port register
# therefore takes a leaf cell only while it stays within port_skew_aim of the earliest port register
set port_skew_aim [env_or CLOCK_PORT_SKEW_AIM 0.4]
set port_registers {}
set ctl_registers [lmap cell [all_registers -clock ctl_clk -cells] {get_full_name $cell}]
set control_inputs [lmap port [all_inputs] {if {[string match s_axi_* [get_full_name $port]]} {set port} else {continue}}]
set control_outputs [lmap port [all_outputs] {if {[string match s_axi_* [get_full_name $port]] || [get_full_name $port] eq "irq"} {set port} else {continue}}]
# path objects are not held across another search, so each search is read before the next
foreach direction {in out} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $control_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $control_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach end $ends {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      set cell [$point instance]
      if {$cell eq "" || $cell eq "NULL"} {
        continue
      }
      set name [get_full_name $cell]
      if {[lsearch -exact $ctl_registers $name] >= 0 && [lsearch -exact $port_registers $name] < 0} {
        lappend port_registers $name
      }
    }
  }
}
puts "ctl_clk port registers [llength $port_registers]"
if {[llength $port_registers] == 0} {
  puts "ERROR: no ctl_clk port register found"
  exit 1
}

# the room of each port register under the earliest port register plus the aim, at the slow corner
proc port_room {} {
  set latencies [dict create]
  foreach name $::port_registers {
    set value [latency_or_empty $name slow]
    if {$value ne ""} {
      dict set latencies $name $value
    }
  }
  if {[dict size $latencies] == 0} {
    puts "ERROR: no ctl_clk port register has a hold check at slow"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  set result [dict create]
  dict for {name value} $latencies {
    dict set result $name [expr {$earliest + $::port_skew_aim - $value}]
  }
  return $result
}

# partner latencies: the core_clk tree does not change in this stage
set partner_latency [dict create]
foreach corner {slow fast} {
  foreach name $partner_names {
    dict set partner_latency $corner $name [latency $name $corner]
  }
}

# per crossing register and corner: the shift that brings it to the low and to the high end of its window
proc windows {} {
  set result [dict create]
  dict for {name found} $::partners {
    foreach corner {slow fast} {
      set own [latency $name $corner]
      set values [lmap partner $found {dict get $::partner_latency $corner $partner}]
      set low [expr {[tcl::mathfunc::max {*}$values] - $::match_target - $own}]
      set high [expr {[tcl::mathfunc::min {*}$values] + $::match_target - $own}]
      dict set result $name $corner [list $low $high [expr {$own - [tcl::mathfunc::min {*}$values]}] \
        [expr {$own - [tcl::mathfunc::max {*}$values]}]]
    }
  }
  return $result
}

proc match_line {label windows} {
  set parts {}
  foreach corner {slow fast} {
    set worst 0.0
    set short 0
    set over 0
    dict for {name by_corner} $windows {
      lassign [dict get $by_corner $corner] low high late early
      foreach value [list $late $early] {
        if {abs($value) > abs($worst)} {
          set worst $value
        }
      }
      if {$low > 1e-6} {
        incr short
      }
      if {$high < -1e-6} {
        incr over
      }
    }
    lappend parts [format "%s worst %+.1f ps, %d early and %d late against %.0f ps" $corner [expr {$worst * 1000}] \
      $short $over [expr {$::match_target * 1000}]]
  }
  set ports [port_room]
  lappend parts [format "port registers over the %.0f ps aim %d, worst %+.1f ps" [expr {$::port_skew_aim * 1000}] \
    [llength [lmap value [dict values $ports] {if {$value < -1e-6} {set value} else {continue}}]] \
    [expr {-1000 * [tcl::mathfunc::min {*}[dict values $ports]]}]]
  set line "[format %-18s $label] ctl_clk minus core_clk: [join $parts {; }]"
  puts $line
  return $line
}

set current [windows]
lappend summary [match_line "match before" $current]

# 1. the root: delay cells swapped for buffers, root buffers in front
set port_net [[$block findBTerm ctl_clk] getNet]
set root_cells {}
set net $port_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkdly_ctl_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend root_cells $next
  set net [[$next findITerm X] getNet]
}
# each delay cell becomes the buffer of its footprint, which keeps its place and drives the extracted root net
# with a steeper edge; the root buffers go in front of the first of them, on short nets beside the port
set root_xy ""
set swapped {}
foreach inst $root_cells {
  set master [$inst getMaster]
  if {![string match sg13g2_dlygate* [$master getName]]} {
    continue
  }
  set buffer [[ord::get_db] findMaster $swap_master]
  if {[$buffer getWidth] != [$master getWidth]} {
    puts "ERROR: [$inst getName] ([$master getName]) and $swap_master differ in width"
    exit 1
  }
  if {$root_xy eq ""} {
    set tree_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set root_xy [list [dbu $x] [dbu $y]]
  }
  lappend swapped "[$inst getName] ([$master getName] to $swap_master)"
  $inst swapMaster $buffer
}
if {$root_xy eq ""} {
  puts "ERROR: no delay cell at the ctl_clk root (root cells: [lmap inst $root_cells {$inst getName}])"
  exit 1
}
lappend summary "root delay cells swapped: [join $swapped {, }]"

# a root buffer takes every load of the net that drives the tree
set root_added 0
proc add_root_buffer {} {
  set loads [lmap iterm [$::tree_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}]
  set inst [add_buffer $::root_master clkdly_ctl_eco_$::root_added $::root_xy $::tree_net $loads]
  incr ::root_added
  return $inst
}
# the highest shift that every crossing register takes at each corner, less what it has taken
proc room {windows} {
  set result {}
  foreach corner {slow fast} {
    set least 1e9
    dict for {name by_corner} $windows {
      set least [expr {min($least, [lindex [dict get $by_corner $corner] 1])}]
    }
    lappend result $least
  }
  return $result
}

read_parasitics
set current [windows]
lappend summary [match_line "root delay swapped" $current]
# one buffer gives the step per buffer at each corner; the count that the room takes is then added at once,
# and the last buffer taken out again while some register is over its upper end
set root_buffers {}
lassign [room $current] slow_room fast_room
lappend root_buffers [add_root_buffer]
read_parasitics
set trial [windows]
lassign [room $trial] slow_after fast_after
set slow_step [expr {$slow_room - $slow_after}]
set fast_step [expr {$fast_room - $fast_after}]
lappend summary [format "root buffer step %.1f ps at slow, %.1f ps at fast" [expr {$slow_step * 1000}] [expr {$fast_step * 1000}]]
if {$slow_step <= 0 || $fast_step <= 0} {
  puts "ERROR: a root buffer does not delay the ctl_clk registers"
  exit 1
}
set more [expr {int(floor(min($slow_after / $slow_step, $fast_after / $fast_step)))}]
set more [expr {max(0, min($more, $max_root_cells - 1))}]
for {set k 0} {$k < $more} {incr k} {
  lappend root_buffers [add_root_buffer]
}
read_parasitics
set trial [windows]
while {[llength $root_buffers] > 0} {
  lassign [room $trial] slow_room fast_room
  if {$slow_room >= 0 && $fast_room >= 0} {
    break
  }
  # the newest buffer sits next to the port; it is the one taken out
  bypass_buffer [lindex $root_buffers end]
  set root_buffers [lrange $root_buffers 0 end-1]
  read_parasitics
  set trial [windows]
}
set current $trial
lappend summary [match_line "root matched" $current]

# 2. leaf delays for the registers still early
proc clock_iterm {name} {
  return [[db_inst $name] findITerm CLK]
}
set leaf_added 0
set leaf_cells [dict create]
set port_step 0.1
proc leaf_passes {label} {
  for {set pass 1} {$pass <= $::max_leaf_cells} {incr pass} {
    set added {}
    set ports [port_room]
    dict for {name by_corner} $::current {
      set early 0
      foreach corner {slow fast} {
        if {[lindex [dict get $by_corner $corner] 0] > 1e-6} {
          set early 1
        }
      }
      if {!$early} {
        continue
      }
      if {[dict exists $ports $name] && [dict get $ports $name] < $::port_step} {
        continue
      }
      set iterm [clock_iterm $name]
      set driver_net [$iterm getNet]
      lassign [[db_inst $name] getLocation] x y
      set inst [add_buffer $::leaf_master clkdly_ctl_leaf_$::leaf_added [list [dbu $x] [dbu $y]] $driver_net [list $iterm]]
      if {[$driver_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$driver_net getWire]
      }
      incr ::leaf_added
      dict lappend ::leaf_cells $name $inst
      lappend added $name $inst
    }
    if {[llength $added] == 0} {
      break
    }
    read_parasitics
    set trial [windows]
    # a cell that brings its register over the upper end at either corner, or a port register over the port
    # skew aim, is taken out again
    set undone 0
    set ports [port_room]
    foreach {name inst} $added {
      set over [expr {[dict exists $ports $name] && [dict get $ports $name] < -1e-6}]
      foreach corner {slow fast} {
        if {[lindex [dict get $trial $name $corner] 1] < -1e-6} {
          set over 1
        }
      }
      if {$over} {
        bypass_buffer $inst
        dict set ::leaf_cells $name [lrange [dict get $::leaf_cells $name] 0 end-1]
        incr undone
      }
    }
    if {$undone > 0} {
      read_parasitics
      set trial [windows]
    }
    set ::current $trial
    lappend ::summary "$label leaf pass $pass: [expr {[llength $added] / 2}] cells added, $undone taken out again"
    lappend ::summary [match_line "$label leaf $pass" $::current]
    if {$undone == [llength $added] / 2} {
      break
    }
  }
}
leaf_passes "round 1"
proc cell_count_line {} {
  set count 0
  set registers 0
  dict for {name cells} $::leaf_cells {
    incr count [llength $cells]
    if {[llength $cells] > 0} {
      incr registers
    }
  }
  return "root buffers ($::root_master) [llength $::root_buffers]; leaf cells ($::leaf_master) $count on $registers registers"
}
lappend summary [cell_count_line]
lappend summary [stage_line "after the changes"]

# a probe stops here, before the route
if {[env_or ECO_CLOCK_PLAN_ONLY 0]} {
  puts [join $summary "\n"]
  exit 0
}

# hold repair where the shift took the margin away: the sign-off run of eco_local_8 read the same hold slack as the
# local ECO stage's extraction (+0.091 ns), and the changes of this stage leave less
set hold_margin [env_or ECO_CLOCK_HOLD_MARGIN 0.05]
proc repair_hold {label} {
  if {[worst_slack -min -corner fast] < $::hold_margin || [worst_slack -min -corner slow] < $::hold_margin} {
    repair_timing -hold -hold_margin $::hold_margin
    lappend ::summary [stage_line "$label hold repair"]
  }
}

# legalization of the new cells only, fill, a route of the changed nets in this session, antenna rounds and an
# extraction, which the next round reads
proc route_round {label} {
  set locked {}
  foreach inst [$::block getInsts] {
    # hold buffers of the repair may be named inside a module (u_beat_arb/hold12267)
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkdly_ctl_* [$inst getName]] && ![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set start [clock seconds]
  set violations [route_changes [file join $::report_dir eco_clock_drc_$label.rpt]]
  lappend ::summary "$label detailed route [expr {[clock seconds] - $start}] s, router violations $violations"
  lappend ::summary {*}[antenna_rounds eco_clock_$label]
  set prefix [file join $::build_dir eco_clock_$label]
  extract_and_read $prefix
  set ::input_spefs [dict create slow ${prefix}_slow.spef fast ${prefix}_fast.spef]
  lappend ::summary [stage_line "$label after"]
  set ::current [windows]
  lappend ::summary [match_line "$label after" $::current]
}

repair_hold "round 1"
route_round round1

# each route moves the match (trial of this stage on eco_local_8: -118.4 ps and +84.5 ps estimated, +245.8 ps and
# +134.2 ps after the route, from the extracted root nets and leaf nets), so later rounds work on the extraction:
# root buffers out while a register is over its upper end, then its own leaf cells, then leaf cells for the early
for {set round 2} {$round <= [env_or ECO_CLOCK_ROUNDS 2]} {incr round} {
  remove_fillers
  global_route -start_incremental
  read_parasitics
  set current [windows]
  set trimmed 0
  while {[llength $root_buffers] > 0} {
    lassign [room $current] slow_room fast_room
    if {$slow_room >= 0 && $fast_room >= 0} {
      break
    }
    bypass_buffer [lindex $root_buffers end]
    set root_buffers [lrange $root_buffers 0 end-1]
    incr trimmed
    read_parasitics
    set current [windows]
  }
  lappend summary "round $round root buffers taken out $trimmed, [llength $root_buffers] left"
  set taken 0
  set ports [port_room]
  dict for {name by_corner} $current {
    set late [expr {[dict exists $ports $name] && [dict get $ports $name] < -1e-6}]
    foreach corner {slow fast} {
      if {[lindex [dict get $by_corner $corner] 1] < -1e-6} {
        set late 1
      }
    }
    if {$late && [dict exists $leaf_cells $name] && [llength [dict get $leaf_cells $name]] > 0} {
      bypass_buffer [lindex [dict get $leaf_cells $name] end]
      dict set leaf_cells $name [lrange [dict get $leaf_cells $name] 0 end-1]
      incr taken
    }
  }
  if {$taken > 0} {
    read_parasitics
    set current [windows]
  }
  lappend summary "round $round leaf cells taken out $taken"
  lappend summary [match_line "round $round trimmed" $current]
  leaf_passes "round $round"
  repair_hold "round $round"
  route_round round$round
}

lappend summary [cell_count_line]
lappend summary "stage [expr {[clock seconds] - $stage_start}] s"
set out [open [file join $report_dir eco_clock_summary.txt] w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  > [file join $report_dir eco_clock_timing.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  >> [file join $report_dir eco_clock_timing.rpt]
save_stage 7_3_eco_clock.odb
