read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch_x [expr {$::env(PITCH_X_UM) * $units}]
set pitch_y [expr {$::env(PITCH_Y_UM) * $units}]
set columns [expr {int(ceil([$core dx] / $pitch_x))}]
set rows [expr {int(ceil([$core dy] / $pitch_y))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]
set kinds {sdfrbpq_1 dff 0 nand2_1 nand2 0 nand2_1 nand2 1 nor2_1 nor2 0 nor2_1 nor2 1 inv_1 inv 0 inv_1 inv 1 mux2_1 mux2 0 buf_4 buf4 0}

set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $step_y)}]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tielo_0]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    [$tie findITerm L_LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset [[$tie getMaster] getWidth]
    foreach {master kind index} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_$master] spare_${group}_${kind}_${index}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    incr group
  }
}
puts "spare groups $group"
global_connect
detailed_placement -max_displacement {2000 400}
write_db $::env(OUT_ODB)
