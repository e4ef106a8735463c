# scan insertion by odb: flop swap in the floorplan stage, chain stitching after global placement

# cell kinds by pin names: plain flop, scan flop, clock gate, tie, buffer or inverter, other
proc scan_master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set names {}
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {"CLK" in $names && "Q" in $names && "SCD" in $names && "SCE" in $names} {
    return scan
  }
  if {"CLK" in $names && "Q" in $names && "D" in $names} {
    return plain
  }
  if {"CLK" in $names && "GCLK" in $names} {
    return gate
  }
  if {$inputs == 0 && $outputs == 1} {
    return tie
  }
  if {$inputs == 1 && $outputs == 1} {
    return buffer
  }
  return other
}

proc scan_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::scan_kinds $name]} {
    dict set ::scan_kinds $name [scan_master_kind [$inst getMaster]]
  }
  return [dict get $::scan_kinds $name]
}
set scan_kinds [dict create]

proc scan_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock root of a net: the input port reached upstream through clock gates, buffers and inverters,
# and the active edge at the net (fall behind an odd number of inverters)
proc scan_clock_source {net} {
  set edge rise
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch [scan_kind $inst] {
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      buffer {
        if {[string match *_inv_* [[$inst getMaster] getName]]} {
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set net [scan_input_net $inst]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

# the flop, tie or port that drives a net, seen through buffers
proc scan_data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set kind [scan_kind $inst]
    if {$kind ne "buffer"} {
      return [list $kind $inst]
    }
    set net [scan_input_net $inst]
  }
  return [list none ""]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# every plain flop becomes its scan twin (the name with _sdf for _df), enable on the scan enable port;
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SCD stays open until scan_stitch_chains
proc scan_replace_flops {{enable_port scan_en}} {
  set start [clock milliseconds]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    scan_fail "scan enable port $enable_port not found"
  }
  set enable_net [$enable_term getNet]

  set plain {}
  foreach inst [$block getInsts] {
    if {[scan_kind $inst] eq "plain"} {
      lappend plain $inst
    }
  }

  set swapped [dict create]
  foreach inst $plain {
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_df} $master_name {_sdf}]]
    if {$twin eq "NULL" || [scan_master_kind $twin] ne "scan"} {
      scan_fail "no scan twin for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    dict incr swapped "$master_name -> [$twin getName]"
  }

  set remaining 0
  foreach inst [$block getInsts] {
    if {[scan_kind $inst] eq "plain"} {
      incr remaining
    }
  }
  dict for {pair count} $swapped {
    puts "scan_replace_flops: $pair $count"
  }
  puts "scan_replace_flops: [llength $plain] flops swapped, SCE on $enable_port, [expr {[clock milliseconds] - $start}] ms"
  if {$remaining > 0} {
    scan_fail "$remaining plain flops remain after the scan swap"
  }
  if {[llength $plain] == 0} {
    scan_fail "no plain flop found to swap"
  }
}

# synchronizer first stages: D from a flop of another clock, or (reset synchronizer) D from a tie with
# the reset pin straight from a port, and Q into the D pin of exactly one flop of the same clock and
# nothing else. Returns a dict first stage -> second stage
proc scan_synchronizer_pairs {flops roots} {
  set pairs [dict create]
  foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set second [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [scan_kind $second] ne "scan"} {
      continue
    }
    set clock [dict get $roots [$inst getName]]
    if {[dict get $roots [$second getName]] ne $clock} {
      continue
    }
    lassign [scan_data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "scan" && [dict get $roots [$source getName]] ne $clock} {
      dict set pairs [$inst getName] $second
    }
    set reset [$inst findITerm RESET_B]
    if {$kind eq "tie" && $reset ne "NULL" && [lindex [scan_data_source [$reset getNet]] 0] eq "port"} {
      dict set pairs [$inst getName] $second
    }
  }
  return $pairs
}

# order units {x y flops} along a U: up the west half in bands, down the east half, so that both ends
# of a chain lie at the south edge near the scan ports
proc scan_order_units {units band} {
  set sorted [lsort -real -index 0 $units]
  set half [expr {([llength $sorted] + 1) / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set order {}
  foreach side [list $west $east] direction {up down} {
    if {[llength $side] == 0} {
      continue
    }
    set y_min [tcl::mathfunc::min {*}[lmap unit $side {lindex $unit 1}]]
    set bands [dict create]
    foreach unit $side {
      dict lappend bands [expr {int(([lindex $unit 1] - $y_min) / $band)}] $unit
    }
    set indices [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set indices [lreverse $indices]
    }
    # the band at the top runs west to east on both sides, so the turn stays short
    set top [lindex [lsort -integer [dict keys $bands]] end]
    foreach index $indices {
      set row [lsort -real -index 0 [dict get $bands $index]]
      if {($top - $index) % 2 == 1} {
        set row [lreverse $row]
      }
      lappend order {*}$row
    }
  }
  return $order
}

proc scan_path_length {points} {
  set length 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    set length [expr {$length + [scan_distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]}]
  }
  return $length
}

# 2-opt on an open path with fixed ends: reverse a stretch of up to window units where that shortens it
proc scan_improve_order {units window} {
  set count [llength $units]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set before [lindex $units [expr {$i - 1}]]
      set first [lindex $units $i]
      set last_j [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last_j} {incr j} {
        set last [lindex $units $j]
        set after [lindex $units [expr {$j + 1}]]
        set gain [expr {[scan_distance $before $first] + [scan_distance $last $after]
          - [scan_distance $before $last] - [scan_distance $first $after]}]
        if {$gain > 0.01} {
          set units [lreplace $units $i $j {*}[lreverse [lrange $units $i $j]]]
          set first [lindex $units $i]
          incr improved
        }
      }
    }
    if {$improved == 0} {
      break
    }
  }
  return $units
}

# split units of one clock into chains of equal flop count (within one), west to east;
# a synchronizer pair weighs two and is never split
proc scan_split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set groups {}
  set group {}
  set deferred {}
  set index 0
  set need [expr {$base + ($index < $extra)}]
  foreach unit [lsort -real -index 0 $units] {
    set pending [concat $deferred [list $unit]]
    set deferred {}
    foreach candidate $pending {
      set weight [llength [lindex $candidate 2]]
      if {$weight > $need} {
        lappend deferred $candidate
        continue
      }
      lappend group $candidate
      incr need -$weight
      if {$need == 0} {
        lappend groups $group
        set group {}
        incr index
        set need [expr {$base + ($index < $extra)}]
      }
    }
  }
  if {[llength $deferred] > 0 || [llength $groups] != $count} {
    scan_fail "flops of one clock cannot be split into $count balanced chains"
  }
  return $groups
}

# chains per clock in plan order, scan_in[i] and scan_out[i] numbered through the plan;
# the report lists chain, clock, length, first and last flop and the wire estimate
proc scan_stitch_chains {{plan {core_clk 6 ctl_clk 1 tck 1}} {report_file ""}} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  if {$report_file eq ""} {
    set report_file [file join $::report_dir scan_chains.txt]
  }

  # scan flops by clock root
  set flops {}
  set roots [dict create]
  set edges [dict create]
  set root_of_net [dict create]
  foreach inst [$block getInsts] {
    set kind [scan_kind $inst]
    if {$kind eq "plain"} {
      scan_fail "plain flop [$inst getName] found: run scan_replace_flops first"
    }
    if {$kind ne "scan"} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      scan_fail "SCD of [$inst getName] is already connected"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      scan_fail "clock pin of [$inst getName] is open"
    }
    set net_name [$clock_net getName]
    if {![dict exists $root_of_net $net_name]} {
      dict set root_of_net $net_name [scan_clock_source $clock_net]
    }
    set source [dict get $root_of_net $net_name]
    if {$source eq ""} {
      scan_fail "no clock port found upstream of [$inst getName]"
    }
    lassign $source root edge
    dict set edges [$inst getName] $edge
    if {![dict exists $plan $root]} {
      scan_fail "flop [$inst getName] on clock $root, which has no chain in the plan"
    }
    dict set roots [$inst getName] $root
    lappend flops $inst
  }

  set pairs [scan_synchronizer_pairs $flops $roots]
  set second_of [dict create]
  dict for {first second} $pairs {
    dict set second_of [$second getName] [$block findInst $first]
    puts "scan_stitch_chains: synchronizer $first -> [$second getName]"
  }

  # units: single flops, or a synchronizer pair at its second stage
  set units [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $pairs $name]} {
      continue
    }
    lassign [scan_center $inst] x y
    if {[dict exists $second_of $name]} {
      set members [list [dict get $second_of $name] $inst]
    } else {
      set members [list $inst]
    }
    dict lappend units [dict get $roots $name] [list $x $y $members]
  }

  # chains and their order
  set chains {}
  dict for {clock count} $plan {
    if {![dict exists $units $clock]} {
      scan_fail "no scan flop on clock $clock"
    }
    foreach group [scan_split_units [dict get $units $clock] $count] {
      set xs [lmap unit $group {lindex $unit 0}]
      set ys [lmap unit $group {lindex $unit 1}]
      set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
      set band_estimate [expr {sqrt(3.0 * $area / [llength $group])}]
      set best {}
      set best_length 0.0
      foreach scale {0.5 0.7 1.0 1.4 2.0} {
        set order [scan_order_units $group [expr {max(2.0, $band_estimate * $scale)}]]
        set length [scan_path_length [lmap unit $order {lrange $unit 0 1}]]
        if {$best eq "" || $length < $best_length} {
          set best $order
          set best_length $length
        }
      }
      set best [scan_improve_order $best 40]

      # falling-edge flops lead the chain: each bit then still moves one flop per cycle
      set falling {}
      set rising {}
      foreach unit $best {
        foreach inst [lindex $unit 2] {
          if {[dict get $edges [$inst getName]] eq "fall"} {
            lappend falling $inst
          } else {
            lappend rising $inst
          }
        }
      }
      lappend chains [list $clock [concat $falling $rising] [llength $falling]]
    }
  }

  set in_ports {}
  set out_ports {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      scan_fail "scan_in or scan_out port $index not found"
    }
    lappend in_ports $in_port
    lappend out_ports $out_port
  }
  if {[$block findBTerm "scan_in\[[llength $chains]\]"] ne "NULL"} {
    scan_fail "more scan_in ports than the [llength $chains] chains of the plan"
  }

  # scan_out ports leave their tie cells
  set old_nets [dict create]
  foreach bterm $out_ports {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $bterm disconnect
    }
  }
  set ties_removed 0
  dict for {name net} $old_nets {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {[scan_kind $driver] eq "tie" && [llength [$driver getITerms]] <= 3} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }

  # stitch
  set report [open $report_file w]
  puts $report "# scan chains written by flow/scripts/scan.tcl, scan_stitch_chains"
  puts $report "chain clock length first last wire_um falling_edge"
  set index 0
  foreach chain $chains in_port $in_ports out_port $out_ports {
    lassign $chain clock sequence falling
    set paired [dict keys $pairs]

    # the last flop drives scan_out on its own Q net: no first stage and no port already on that net
    set last_net [[[lindex $sequence end] findITerm Q] getNet]
    if {$last_net ne "NULL" && [llength [$last_net getBTerms]] > 0} {
      for {set k [expr {[llength $sequence] - 2}]} {$k >= 0} {incr k -1} {
        set candidate [lindex $sequence $k]
        set name [$candidate getName]
        set q_net [[$candidate findITerm Q] getNet]
        if {$name ni $paired && ![dict exists $second_of $name] && [dict get $edges $name] eq "rise"
            && $q_net ne "NULL" && [llength [$q_net getBTerms]] == 0} {
          set sequence [concat [lreplace $sequence $k $k] [list $candidate]]
          break
        }
      }
    }

    for {set k 0} {$k < [llength $sequence]} {incr k} {
      set name [[lindex $sequence $k] getName]
      if {[dict exists $pairs $name] && [lindex $sequence [expr {$k + 1}]] ne [dict get $pairs $name]} {
        scan_fail "chain $index: synchronizer first stage $name is not followed by its second stage"
      }
    }

    if {[$in_port getNet] eq "NULL"} {
      scan_fail "port [$in_port getName] has no net"
    }
    [[lindex $sequence 0] findITerm SCD] connect [$in_port getNet]
    for {set k 1} {$k < [llength $sequence]} {incr k} {
      set previous [lindex $sequence [expr {$k - 1}]]
      set q_net [[$previous findITerm Q] getNet]
      if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "scan_q_[$previous getName]"]
        [$previous findITerm Q] connect $q_net
      }
      [[lindex $sequence $k] findITerm SCD] connect $q_net
    }
    set last [lindex $sequence end]
    set q_net [[$last findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "scan_q_[$last getName]"]
      [$last findITerm Q] connect $q_net
    }
    $out_port connect $q_net

    set points [lmap inst $sequence {scan_center $inst}]
    set in_location [scan_port_location $in_port]
    set out_location [scan_port_location $out_port]
    if {$in_location ne ""} {
      set points [concat [list $in_location] $points]
    }
    if {$out_location ne ""} {
      lappend points $out_location
    }
    set wire [scan_path_length $points]
    puts $report [format "%d %s %d %s %s %.0f %d" $index $clock [llength $sequence] \
      [[lindex $sequence 0] getName] [$last getName] $wire $falling]
    puts [format "scan_stitch_chains: chain %d %s %d flops (%d on the falling edge), wire %.0f um" \
      $index $clock [llength $sequence] $falling $wire]
    incr index
  }
  close $report
  puts "scan_stitch_chains: [llength $flops] flops on $index chains, [dict size $pairs] synchronizer pairs, $ties_removed tie cells removed, [expr {[clock milliseconds] - $start}] ms"
  puts "scan_stitch_chains: report $report_file"
}
