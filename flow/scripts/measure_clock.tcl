proc cannot_run {reason} {
  puts "ERROR $reason"
  exit 2
}

set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set corner $::env(MEASURE_CORNER)
switch -- $corner {
  slow { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C ; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
  default { cannot_run "unknown corner $corner, expected slow, typ or fast" }
}

foreach name {MEASURE_DB MEASURE_SDC} {
  if {![file exists $::env($name)]} {
    cannot_run "file not found: $::env($name)"
  }
}
if {[catch {read_db $::env(MEASURE_DB)} error]} {
  cannot_run "database not read: $error"
}
read_liberty [file join $platform_dir lib sg13g2_stdcell_${cell_corner}.lib]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match RM_IHPSG13_* $name] && [lsearch $macro_masters $name] < 0} {
      lappend macro_masters $name
      set path [file join $sram_lib_dir ${name}_${sram_corner}.lib]
      if {![file exists $path]} {
        cannot_run "Liberty not found: $path"
      }
      read_liberty $path
    }
  }
}
if {[catch {read_sdc $::env(MEASURE_SDC)} error]} {
  cannot_run "SDC not read: $error"
}

# parasitics
if {$::env(MEASURE_SPEF) ne ""} {
  if {![file exists $::env(MEASURE_SPEF)]} {
    cannot_run "SPEF not found: $::env(MEASURE_SPEF)"
  }
  read_spef $::env(MEASURE_SPEF)
  puts "PARASITICS spef $::env(MEASURE_SPEF)"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  puts "PARASITICS placement"
}
set_propagated_clock [all_clocks]
sta::find_timing 1

# latency of a clock pin: late arrival of its rising edge less the source edge time
proc pin_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "" || $path eq "NULL"} {
    return ""
  }
  set tag [sta::Path_tag $path]
  if {![regexp {^\S+ \S+ \S(max|min) (\S+) (\^|v)} $tag -> min_max clock edge]} {
    return ""
  }
  if {$clock ne $clock_name} {
    return ""
  }
  set edge_time 0.0
  if {$edge eq "v"} {
    set edge_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
  }
  return [expr {[sta::Path_arrival $path] * 1e9 - $edge_time}]
}

proc is_macro {inst} {
  return [string match RM_IHPSG13_* [get_property $inst ref_name]]
}

# register leaves per clock
set latency [dict create]
foreach clock_name $::env(MEASURE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    cannot_run "clock $clock_name not in the SDC"
  }
  set count 0
  set unclocked 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$pin instance]
    if {[is_macro $inst]} {
      continue
    }
    set value [pin_latency $pin $clock_name]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    dict set latency [get_full_name $inst] $value
    puts "LEAF $clock_name [get_full_name $pin] [format %.4f $value]"
    incr count
  }
  puts "REGISTERS $clock_name $count $unclocked"
}

# macro clock pins
set lead_clock $::env(MEASURE_LEAD_CLOCK)
if {$lead_clock ne ""} {
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
      if {$pin eq ""} {
        continue
      }
      set value [pin_latency $pin $lead_clock]
      if {$value eq ""} {
        puts "MACROPIN [get_full_name $pin] none"
      } else {
        puts "MACROPIN [get_full_name $pin] [format %.4f $value]"
      }
    }
  }
}

# crossing registers: data paths between the two clocks, in both directions
if {[llength $::env(MEASURE_CROSSING)] == 2} {
  lassign $::env(MEASURE_CROSSING) from_clock to_clock
  set pairs 0
  foreach pin [all_registers -clock $from_clock -clock_pins] {
    set inst [$pin instance]
    if {[is_macro $inst]} {
      continue
    }
    set name [get_full_name $inst]
    # each find_timing_paths call frees the path ends of the one before
    set partners {}
    foreach direction {from to} {
      if {$direction eq "from"} {
        set ends [find_timing_paths -from $inst -to [get_clocks $to_clock] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -from [get_clocks $to_clock] -to $inst -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      }
      foreach end $ends {
        foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
          set other [$point instance]
          if {$other eq "" || $other eq "NULL"} {
            continue
          }
          set other_name [get_full_name $other]
          if {$other_name ne $name && ![is_macro $other] && [lsearch $partners $other_name] < 0} {
            lappend partners $other_name
          }
        }
      }
    }
    foreach partner $partners {
      if {[dict exists $latency $name] && [dict exists $latency $partner]} {
        puts "PAIR $name $partner [format %.4f [dict get $latency $name]] [format %.4f [dict get $latency $partner]]"
        incr pairs
      }
    }
  }
  puts "PAIRS $pairs"
}
puts "DONE $corner"
