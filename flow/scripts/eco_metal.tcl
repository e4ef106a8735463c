source [file join [file dirname [info script]] common.tcl]

set change_file [env_or ECO_CHANGE ""]
if {$change_file eq ""} {
  puts "ERROR: ECO_CHANGE names the change file"
  exit 1
}
require_file $change_file "change file"
set change_file [file normalize $change_file]
set eco_dir [file normalize [env_or ECO_DIR [file join $build_dir eco_metal]]]
# gds.sh writes its fill report into the reports folder beside the DEF
file mkdir $eco_dir [file join $eco_dir reports]
set ::env(OUT_ODB) [env_or OUT_ODB [file join $eco_dir 8_final.odb]]

set stage_start [clock seconds]
load_stage 8_final.odb
set block [ord::get_db_block]
set_signal_layers

# placement before the change, checked again at the end
proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set placement_before [placement_record]

# spares: spare_GROUP_KIND_INDEX, unused while every input is on a tie net and the output drives nothing
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        return 0
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $name"
    exit 1
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest unused spare of a kind (inv, nand2, nor2, mux2, buf4, sdff) to a point in database units
proc nearest_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [dict exists $::used [$inst getName]]} {
      continue
    }
    if {![spare_unused $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "ERROR: no unused spare of kind $kind"
    exit 1
  }
  dict set ::used [$best getName] 1
  # a taken spare becomes logic, so it loses the dont_touch that kept it out of repair
  $best setDoNotTouch 0
  puts [format "spare %s (%s) taken, %.1f um from the change" [$best getName] [[$best getMaster] getName] \
    [dbu $best_distance]]
  return [$best getName]
}
set used [dict create]

proc eco_take_spare {kind near_inst} {
  lassign [inst_centre [find_inst $near_inst]] x y
  return [nearest_spare $kind $x $y]
}

# one pin onto a net, created when it does not exist; the pin leaves its old net
proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "ERROR: $inst_name has no pin $pin"
    exit 1
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    puts "net $net_name created"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "$inst_name/$pin on $net_name"
}

# an inverter from the spares between a net and those of its loads whose instance matches a pattern
proc eco_insert_inverter {net_name load_pattern} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ERROR: no net $net_name"
    exit 1
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match $load_pattern [[$iterm getInst] getName]]} {
      lappend loads $iterm
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads] == 0} {
    puts "ERROR: net $net_name has no load matching $load_pattern"
    exit 1
  }
  set count [llength $loads]
  set spare [nearest_spare inv [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set inverted "eco_${net_name}_n"
  eco_connect $spare A $net_name
  eco_connect $spare Y $inverted
  foreach iterm $loads {
    eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $inverted
  }
}


# the change is made inside the incremental global route, so the router sees every net that it touches
global_route -start_incremental
source $change_file
if {[dict size $touched] == 0} {
  puts "ERROR: $change_file changed no connection"
  exit 1
}

# fill belongs to the streamed GDS (fill.py in gds.sh); fill that a database still carries is removed, so that
# the router does not route through it and the stream does not draw it twice
set fills [$block getFills]
puts "metal fill shapes removed: [llength $fills]"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

puts "nets of the change: [join [dict keys $touched] {, }]"
# the changed database before the route, so that a failed route loses no change
write_db [file join $eco_dir 8_final_unrouted.odb]
global_route -end_incremental -allow_congestion -congestion_report_file [file join $eco_dir eco_metal_congestion.rpt]

# every signal wire is removed and routed again from its guides: a router in a new session keeps the wires
# that it reads as fixed, and new wires cannot get past them (doc/eco.rst, ECO stage)
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "signal wires removed: $removed"
set drc_report [file join $eco_dir eco_metal_drc.rpt]
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter [env_or DRT_ITERATIONS 24] -verbose 1
puts "detailed route [expr {[clock seconds] - $start}] s"
set violations 0
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "router violations after the change: $violations"

# the change must leave every cell where it was
set moved 0
set placement_after [placement_record]
foreach name [lsort -unique [concat [dict keys $placement_before] [dict keys $placement_after]]] {
  if {![dict exists $placement_before $name] || ![dict exists $placement_after $name] ||
      [dict get $placement_before $name] ne [dict get $placement_after $name]} {
    puts "placement changed: $name"
    incr moved
  }
}
if {$moved > 0} {
  puts "ERROR: $moved cells added, removed, moved or resized by a metal-only change"
  exit 1
}
puts "placement unchanged: [dict size $placement_after] cells"

global_connect

save_stage 8_final.odb
write_def [file join $eco_dir 8_final.def]
write_verilog [file join $eco_dir 8_final.v]
puts "eco stage [expr {[clock seconds] - $stage_start}] s"
