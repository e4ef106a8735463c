source [file join [file dirname [info script]] common.tcl]

set in_odb [env_or IN_ODB [file join $build_dir 8_final.odb]]
set out_dir [file normalize [env_or OUT_DIR [file join $flow_root build views]]]
set step [env_or VIEWS_STEP physical]
require_file $in_odb "input database"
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
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_name.lef]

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
if {$step ne "model" || ![dict exists $corners $corner]} {
  puts "ERROR: VIEWS_STEP is physical or model, and a model needs VIEWS_CORNER slow, typ or fast"
  exit 1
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

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  [file join $out_dir ${design_name}_$corner.lib]
puts "wrote [file join $out_dir ${design_name}_$corner.lib]"
