source [file join [file dirname [info script]] common.tcl]

set in_odb [env_or IN_ODB [file join $build_dir 8_final.odb]]
set out_dir [file normalize [env_or OUT_DIR [file join $flow_root build views]]]
set step [env_or VIEWS_STEP physical]
if {$step ne "flat"} {
  require_file $in_odb "input database"
}
file mkdir $out_dir

# corners: libraries and the rc scale against the nominal extraction rules
# the scales are the median ratios of the kit's max and min openrcx rule sets to its nominal set
# (libs.tech/librelane/openrcx): wire resistance, coupling and ground capacitance
set corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macros slow_1p08V_125C resistance 1.17 coupling 1.10 ground 1.15}
  typ {cells sg13g2_stdcell_typ_1p20V_25C macros typ_1p20V_25C resistance 1.0 coupling 1.0 ground 1.0}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macros fast_1p32V_m55C resistance 0.83 coupling 0.90 ground 0.85}
}
set rcx_rules [file join $platform_dir rcx_patterns.rules]

proc corner_value {corner key} {
  return [dict get $::corners $corner $key]
}

proc read_corner_libraries {corner} {
  read_liberty [file join $::platform_dir lib [corner_value $corner cells].lib]
  foreach master $::macro_masters {
    read_liberty [file join $::sram_dir lib ${master}_[corner_value $corner macros].lib]
  }
}

proc spef_file {corner} {
  return [file join $::out_dir ${::design_name}_$corner.spef]
}

# a driver without parasitics is timed as a bare pin load, which makes its paths early;
# a driver whose net has no load has nothing to extract
proc require_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "ERROR: report_parasitic_annotation not parsed"
    exit 1
  }
  set missing {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$section eq "partially unannotated"} {
      lappend missing $name
      continue
    }
    # a driver that is not found counts as missing
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    # an unconnected pin gives NULL
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend missing $name
    }
  }
  puts "parasitics: $unannotated drivers without, $partial partly without, [llength $missing] of them with loads"
  if {[llength $missing] > 0} {
    puts "ERROR: [llength $missing] loaded drivers lack parasitics in $spef, first [lrange $missing 0 9]"
    exit 1
  }
}

# layer rc of the platform, scaled for one corner, for estimated parasitics
proc set_corner_layer_rc {corner} {
  set resistance_scale [corner_value $corner resistance]
  set capacitance_scale [corner_value $corner ground]
  set file [open [file join $::platform_dir setRC.tcl]]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    foreach {option scale} [list -resistance $resistance_scale -capacitance $capacitance_scale] {
      set index [lsearch -exact $words $option]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
    }
    {*}$words
  }
  close $file
}

# lef, netlists and parasitics
if {$step eq "physical"} {
  read_corner_libraries slow
  read_db $in_odb
  set block [ord::get_db_block]
  puts "loaded $in_odb"

  # the supply pins are on TopMetal1 and the chip owns TopMetal2, so every layer that the
  # block uses is closed as a whole and the top reaches only the pins
  set lef_file [file join $out_dir $design_name.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # topmetal2 fill covers the interior in the gds, but the database has no topmetal2 shape: the
  # abstract closes the interior and leaves free the strips over the tap buses, where the chip's
  # straps land. the fill keeps the kit's TM2.bR space to each strip, and so does the obstruction
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
  set south_top ""
  set north_bottom ""
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $topmetal1} {
          continue
        }
        if {[$box getDX] <= [$die dx] / 2 || [$box getDY] >= [$box getDX]} {
          continue
        }
        if {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2} {
          if {$south_top eq "" || [$box yMax] > $south_top} {
            set south_top [$box yMax]
          }
        } elseif {$north_bottom eq "" || [$box yMin] < $north_bottom} {
          set north_bottom [$box yMin]
        }
      }
    }
  }
  if {$south_top eq "" || $north_bottom eq ""} {
    puts "ERROR: no TopMetal1 tap bus on the south or north edge of $in_odb"
    exit 1
  }
  set rule_file [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech klayout tech drc rule_decks \
                   sg13g2_tech_default.json]
  require_file $rule_file "rule table of the kit"
  set rule_channel [open $rule_file]
  set rule_text [read $rule_channel]
  close $rule_channel
  if {![regexp {"TM2_bR"\s*:\s*([\d.]+)} $rule_text -> clearance]} {
    puts "ERROR: no TM2_bR in $rule_file"
    exit 1
  }
  set obstruction [format "%.3f %.3f %.3f %.3f" 0.0 \
                     [expr {double($south_top - [$die yMin]) / $unit + $clearance}] \
                     [expr {double([$die dx]) / $unit}] \
                     [expr {double($north_bottom - [$die yMin]) / $unit - $clearance}]]

  # the block's own layers are closed over the whole die: -bloat_occupied_layers ends them at
  # the bounding box of the block's shapes, the top of the north macros, short of the die edge
  set die_rect [format "%.3f %.3f %.3f %.3f" 0.0 0.0 [expr {double([$die dx]) / $unit}] \
                  [expr {double([$die dy]) / $unit}]]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
  set block_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level} {
      lappend block_layers [$layer getName]
    }
  }
  set lines {}
  foreach layer $block_layers {
    lappend lines "    LAYER $layer ;" "      RECT $die_rect ;"
  }
  lappend lines "    LAYER TopMetal2 ;" "      RECT $obstruction ;"
  set lines [join $lines "\n"]

  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  set macro_end [string first "\nEND $design_name" $lef]
  set obs_start [string last "\n  OBS\n" $lef $macro_end]
  if {$obs_start < 0} {
    set lef [string replace $lef $macro_end $macro_end "\n  OBS\n$lines\n  END\n"]
  } else {
    set obs_end [string first "\n  END\n" $lef $obs_start]
    # no obstruction of another layer is dropped
    foreach {all layer} [regexp -all -inline {LAYER\s+(\S+)} [string range $lef $obs_start $obs_end]] {
      if {$layer ni $block_layers} {
        puts "ERROR: write_abstract_lef wrote an obstruction on $layer, which views.tcl does not replace"
        exit 1
      }
    }
    set lef [string replace $lef $obs_start $obs_end "\n  OBS\n$lines\n"]
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $lef
  close $channel
  puts "obstructions on [join $block_layers {, }]: $die_rect um, the die"
  puts "TopMetal2 obstruction $obstruction um: tap buses end at y [expr {double($south_top) / $unit}] and\
    start at y [expr {double($north_bottom) / $unit}] um, $clearance um clear (TM2.bR)"

  # fill and decap hold no logic; the kit has no tap cell
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} [file join $out_dir $design_name.v]
  # with supplies, for the chip's lvs and power-aware simulation: decap stays, fill has no device
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} [file join $out_dir $design_name.pg.v]

  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  puts "nets with routed wires: $wired of [llength [$block getNets]]"
  set parasitics [env_or VIEWS_PARASITICS extract]

  if {$parasitics eq "extract"} {
    if {$wired == 0} {
      puts "ERROR: $in_odb has no routed net to extract; VIEWS_PARASITICS=estimate serves a placed test database"
      exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    # adjust_rc scales the extracted values, not the last adjusted ones
    foreach corner {typ slow fast} {
      adjust_rc -res_factor [corner_value $corner resistance] \
        -cc_factor [corner_value $corner coupling] -gndc_factor [corner_value $corner ground]
      write_spef [spef_file $corner]
      puts "wrote [spef_file $corner] (extracted)"
    }
  } elseif {$parasitics eq "estimate"} {
    # estimated from placement: a test database without routing
    foreach corner {typ slow fast} {
      set_corner_layer_rc $corner
      estimate_parasitics -placement -spef_file [spef_file $corner]
      puts "wrote [spef_file $corner] (estimated from placement)"
    }
  } else {
    puts "ERROR: VIEWS_PARASITICS is extract or estimate, not $parasitics"
    exit 1
  }
  exit 0
}

# timing model of one corner, alone in its session
set corner [env_or VIEWS_CORNER ""]
if {$step ni {model flat} || ![dict exists $corners $corner]} {
  puts "ERROR: VIEWS_STEP is physical, model or flat, and a model or flat run needs VIEWS_CORNER slow, typ or fast"
  exit 1
}

# port timing of the written netlist and parasitics of one corner, without the model, for views_check.py;
# run by opensta (sta), since it reads no database. the figures are those that write_timing_model puts
# into the arcs: no port delay, port load, derate or uncertainty, inputs ideal, clocks propagated
if {$step eq "flat"} {
  set views_dir [file normalize [env_or VIEWS_DIR $out_dir]]
  set table [env_or VIEWS_FLAT_TABLE [file join $views_dir flat_$corner.txt]]
  set load [env_or VIEWS_FLAT_LOAD 0.010]
  read_corner_libraries $corner
  read_verilog [file join $views_dir $design_name.v]
  link_design $design_name

  # the port budgets are taken out below, so the sdc needs no mean clock arrival
  set ::clock_tree_built 0
  cd $flow_root
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }
  set_input_transition 0 [all_inputs]
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set_load $load [all_outputs]

  # parasitics after the last load change: opensta keeps the reduced parasitics of the first delay
  # calculation, so a load set after it is timed on the old reduction until the spef is read again
  set spef [file join $views_dir ${design_name}_$corner.spef]
  read_spef $spef
  puts "loaded [file join $views_dir $design_name.v] with $spef"
  require_annotation $spef

  # the model names each arc by the clock's port, not by the clock
  set clock_ports {}
  set clock_port_of [dict create]
  foreach clock [all_clocks] {
    dict set clock_port_of [get_name $clock] [get_name $clock]
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
      dict set clock_port_of [get_name $clock] [get_full_name $source]
    }
  }

  set file [open $table w]
  puts $file "# kind port clock edge transition value_ns (output load $load pF)"

  # inputs: setup and hold against each clock that captures them, launched by that clock, as data
  # delay less capture clock delay plus the check's margin (hold: the reverse), worst end
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach min_max {max min} {
          set worst [dict create]
          foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set edge [$path_end target_clk_edge]
            if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock_name} {
              continue
            }
            # the path's own arrival: the path end's adds the cycle shift of a check on the other edge
            set path [$path_end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            set margin [$path_end margin]
            if {$min_max eq "max"} {
              set value [expr {$delay - $latency + $margin}]
            } else {
              set value [expr {$latency - $delay + $margin}]
            }
            set key [$edge transition]
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
              dict set worst $key $value
            }
          }
          dict for {edge value} $worst {
            puts $file [format "%s %s %s %s %s %.5f" [expr {$min_max eq "max" ? "setup" : "hold"}] \
                          $name [dict get $clock_port_of $clock_name] $edge $transition [expr {$value * 1e9}]]
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }

  # outputs: latest and earliest arrival after the launching clock edge
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival -digits 6 $port
    set text [sta::redirect_string_end]
    foreach {all clock edge rise_min rise_max fall_min fall_max} [regexp -all -inline \
        {\((\S+) ([\^v])\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} $text] {
      set period [get_property [get_clocks $clock] period]
      set edge_time [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
      foreach {kind transition value} [list output_max rise $rise_max output_max fall $fall_max \
                                         output_min rise $rise_min output_min fall $fall_min] {
        puts $file [format "%s %s %s %s %s %.5f" $kind $name [dict get $clock_port_of $clock] $edge $transition \
                      [expr {$value - $edge_time}]]
      }
    }
  }
  close $file
  puts "wrote $table"
  exit 0
}
require_file [spef_file $corner] "parasitics of corner $corner"
read_corner_libraries $corner
read_db $in_odb
read_spef [spef_file $corner]
puts "loaded $in_odb with [spef_file $corner]"

set ::clock_tree_built 1
cd $flow_root
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc -no_timestamp [file join $out_dir $design_name.sdc]
}

# the arcs must not hold the driving cell of the sdc (write_timing_model counts it into every
# arc from a port): opensta has no unset command, so the drive cell is set to none and the
# inputs get an ideal transition; write_sdc after this line would dereference the empty cell
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
set_input_transition 0 [all_inputs]
require_annotation [spef_file $corner]

# write_timing_model takes the output loads of the sdc away, but the reduced parasitics of the
# sdc's mean-arrival timing still hold them: read again, the output arcs no longer count the
# 10 ff load twice
read_spef [spef_file $corner]
set lib_file [file join $out_dir ${design_name}_$corner.lib]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file
puts "wrote $lib_file"

# output arcs measured at the ports. write_timing_model steps the driving cell's own table from
# the port net's load to the chip's, so it leaves out the delay of the port net's resistance to
# the chip's load (up to 1.5 ps/ff on the egress nets) and the driver's shielding by it; each
# table is timed again at the port for these loads beyond the port net, and each value read
# with the spef read anew, since the load changed
unset_timing_derate
set output_loads {0.0 0.005 0.02 0.05 0.1 0.2}
set measured [dict create]
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef [spef_file $corner]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival -digits 6 $port
    set text [sta::redirect_string_end]
    foreach {all clock edge rise_min rise_max fall_min fall_max} [regexp -all -inline \
        {\((\S+) ([\^v])\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} $text] {
      set period [get_property [get_clocks $clock] period]
      set edge_time [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
      set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set edge_name [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
      dict lappend measured [list $name $clock_port $edge_name cell_rise] [expr {$rise_max - $edge_time}]
      dict lappend measured [list $name $clock_port $edge_name cell_fall] [expr {$fall_max - $edge_time}]
    }
    dict lappend measured [list $name rise_transition] [get_property $port slew_max_rise]
    dict lappend measured [list $name fall_transition] [get_property $port slew_max_fall]
  }
}

# tables of the model's output pins replaced: index is the port net's own load plus each load
set channel [open $lib_file]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set own_load 0.0
set clock_port ""
set edge_name ""
set table ""
set replaced 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock_port ""
    set edge_name ""
  } elseif {[regexp {^\s*capacitance : ([-\d.]+);} $line -> value] && $pin ne ""} {
    set own_load $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock_port]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> edge_name]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> found]} {
    set table [expr {$edge_name in {rising_edge falling_edge} ? $found : ""}]
    set indexed 0
  } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
    set indexed 1
    set index {}
    foreach load $output_loads {
      lappend index [format "%.5f" [expr {$own_load + $load}]]
    }
    set line "${indent}index_1(\"[join $index {, }]\");"
  } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    if {!$indexed} {
      puts "ERROR: $table table of pin $pin has no load index"
      exit 1
    }
    set key [expr {[string match cell_* $table] ? [list $pin $clock_port $edge_name $table] : [list $pin $table]}]
    if {![dict exists $measured $key] || [llength [dict get $measured $key]] != [llength $output_loads]} {
      puts "ERROR: no port timing of $key for the model's $table table"
      exit 1
    }
    set values {}
    foreach value [dict get $measured $key] {
      lappend values [format "%.5f" $value]
    }
    set line "${indent}values(\"[join $values ,]\");"
    set table ""
    incr replaced
  }
  lappend out $line
}
set channel [open $lib_file w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "output tables measured at the ports: $replaced, at loads $output_loads pF"
