source [file join [file dirname [info script]] common.tcl]

load_stage 4_place.odb
set block [ord::get_db_block]

# one spare group: a scan flop, two NAND2, two NOR2, two inverters, a MUX2 and a BUF4, inputs tied low
set group_cells {
  sdff sg13g2_sdfrbpq_1 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  buf4 sg13g2_buf_4 1
}
set tie_master sg13g2_tielo
set target_share [env_or SPARE_SHARE 0.02]
set max_pitch 200.0

proc master_area {name} {
  lassign [master_size $name] w h
  return [expr {$w * $h}]
}

set group_area 0.0
foreach {kind master count} $group_cells {
  set group_area [expr {$group_area + $count * [master_area $master]}]
}
set group_area [expr {$group_area + [master_area $tie_master]}]

# standard cell area and row area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set rows [$block getRows]
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [dbu [$box dx]] * [dbu [$box dy]]}]
}

# grid pitch for the area share, no more than max_pitch so that every row point is within 150 um
# of a grid point (half the diagonal of a 200 um square is 141 um)
set groups_wanted [expr {$target_share * $cell_area / $group_area}]
set pitch [expr {min($max_pitch, sqrt($row_area / $groups_wanted))}]
puts [format "spares: cell area %.0f um2, group %.1f um2, %.0f groups wanted, pitch %.1f um" \
  $cell_area $group_area $groups_wanted $pitch]

# row spans by y, to snap a grid point into the nearest row space
proc nearest_row_point {x y} {
  set best ""
  set best_distance 1e12
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx0 [dbu [$box xMin]]
    set rx1 [expr {[dbu [$box xMax]] - 10.0}]
    set ry [expr {[dbu [$box yMin]] + [dbu [$box dy]] / 2}]
    if {$rx1 <= $rx0} {
      continue
    }
    set px [expr {min(max($x, $rx0), $rx1)}]
    set distance [expr {hypot($px - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px [dbu [$box yMin]]]
    }
  }
  return $best
}

set core [$block getCoreArea]
set x0 [dbu [$core xMin]]
set y0 [dbu [$core yMin]]
set width [dbu [$core dx]]
set height [dbu [$core dy]]
set columns [expr {int(ceil($width / $pitch))}]
set lines [expr {int(ceil($height / $pitch))}]
set step_x [expr {$width / $columns}]
set step_y [expr {$height / $lines}]
set tie_mterm [[[ord::get_db] findMaster $tie_master] findMTerm L_LO]
set seen [dict create]
set group 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set gx [expr {$x0 + ($i + 0.5) * $step_x}]
    set gy [expr {$y0 + ($j + 0.5) * $step_y}]
    # a grid point over a macro or a keep-out is dropped; one near a row edge snaps to the row
    set point [nearest_row_point $gx $gy]
    if {$point eq ""} {
      continue
    }
    if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) > 0.35 * $pitch} {
      continue
    }
    # two grid points that snap to one place (beside a macro) make one group
    set key "[expr {round([lindex $point 0] / 20.0)}],[expr {round([lindex $point 1] / 20.0)}]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    lassign $point px py
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_${group}_tie_0]
    $tie setLocation [um $px] [um $py]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L_LO] connect $tie_net
    set offset 2.0
    foreach {kind master count} $group_cells {
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_${kind}_$k]
        $inst setLocation [um [expr {$px + $offset}]] [um $py]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [dbu [[$inst getMaster] getWidth]]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            $iterm connect $tie_net
          }
        }
      }
    }
    incr group
  }
}
puts "spares: $group groups placed"
global_connect
detailed_placement
check_placement -verbose

# spares keep their inputs and places through later repair
set_dont_touch [get_cells spare_*]
save_stage 4_1_spares.odb
