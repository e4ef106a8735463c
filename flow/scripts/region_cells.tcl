# standard cells per unit in named boxes of a placed database, with their area and density, to see where
# the placer put each unit. REGIONS holds name x0 y0 x1 y1 (die um) groups.
#   REGION_ODB=build/pnr/4_place.odb REGIONS="westband 0 283 1057 743" openroad -exit -no_init flow/scripts/region_cells.tcl
if {![info exists ::env(REGION_ODB)] || ![info exists ::env(REGIONS)] || [llength $::env(REGIONS)] % 5 != 0} {
  puts "ERROR: REGION_ODB and REGIONS (name x0 y0 x1 y1 ...) are needed"
  exit 1
}
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x0 y0 x1 y1} $::env(REGIONS) {
  set units [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      regsub {[./].*} [$inst getName] {} unit
      if {![string match u_* $unit] && ![string match g_* $unit]} {
        set unit other
      }
      dict incr units $unit
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set counts {}
  dict for {unit count} $units {
    lappend counts [list $count $unit]
  }
  puts [format "%s: area %.0f um2, density %.2f, cells by unit %s" $name $area \
    [expr {$area / (($x1 - $x0) * ($y1 - $y0))}] [lrange [lsort -integer -decreasing -index 0 $counts] 0 12]]
}
