# sourced by grt_probe.tcl (PROBE_PRE): port buffers next to their pins; a buffer that drives a macro pin moved to the macro's pin side
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_io 0; set moved_mac 0
proc is_buf {inst} { return [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] }
foreach bt [$block getBTerms] {
  set net [$bt getNet]
  if {$net eq "NULL"} continue
  set its [$net getITerms]
  if {[llength $its] != 1} continue
  set inst [[lindex $its 0] getInst]
  if {![is_buf $inst]} continue
  set bb [$bt getBBox]
  set px [expr {([$bb xMin]+[$bb xMax])/2}]; set py [expr {([$bb yMin]+[$bb yMax])/2}]
  set m [$inst getMaster]; set w [$m getWidth]; set h [$m getHeight]
  set x $px; set y $py
  if {$px <= [$core xMin]} { set x [$core xMin] }
  if {$px >= [$core xMax]} { set x [expr {[$core xMax] - $w}] }
  if {$py <= [$core yMin]} { set y [$core yMin] }
  if {$py >= [$core yMax]} { set y [expr {[$core yMax] - $h}] }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved_io
}
foreach mac [$block getInsts] {
  if {![[$mac getMaster] isBlock]} continue
  set mb [$mac getBBox]
  foreach it [$mac getITerms] {
    if {![$it isInputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set drv ""
    foreach o [$net getITerms] { if {[$o isOutputSignal]} { set drv [$o getInst] } }
    if {$drv eq "" || ![is_buf $drv]} continue
    set pb [$it getBBox]
    set south [expr {abs([$pb yMin] - [$mb yMin]) < abs([$pb yMax] - [$mb yMax])}]
    set db [$drv getBBox]
    set dy [expr {([$db yMin]+[$db yMax])/2}]
    set px [expr {([$pb xMin]+[$pb xMax])/2}]
    set h [[$drv getMaster] getHeight]
    if {$south && $dy > [$mb yMax]} {
      $drv setLocation [expr {int($px)}] [expr {[$mb yMin] - 5000 - $h}]; incr moved_mac
    } elseif {!$south && $dy < [$mb yMin]} {
      $drv setLocation [expr {int($px)}] [expr {[$mb yMax] + 5000}]; incr moved_mac
    }
  }
}
puts "probe moved: io buffers $moved_io, macro pin buffers $moved_mac"
detailed_placement
