source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set geometry [floorplan_geometry]
set core_x [dict get $geometry core_x]
set core_y [dict get $geometry core_y]
set width [dict get $geometry width]

# snapped down, so a macro flush with the core edge stays inside it
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# place one macro with its bounding box at core coordinates x y
proc place_at {inst x y orient {pitch_y 0.42}} {
  set x [snap [expr {$::core_x + $x}] 0.48]
  set y [snap [expr {$::core_y + $y}] $pitch_y]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-32s %-2s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $orient \
    [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# keep-out in front of the pin edge: below an R0 macro, above an MX one
proc pin_halo_box {inst} {
  set box [$inst getBBox]
  set halo [um $::pin_halo]
  if {[$inst getOrient] eq "R0"} {
    return [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  }
  return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
}

# bit slices: Q west, P east, pin edges aligned
set p_rams [macros_by_index $p_master]
set q_rams [macros_by_index $q_master]
set tag_rams [macros_by_index $tag_master]
set q_h [dict get $geometry q_h]
set p_h [dict get $geometry p_h]
puts "macro placement (die coordinates, um)"
foreach k {0 1 2 3} {
  set y [lindex [dict get $geometry slice_y] $k]
  set orient [lindex [dict get $geometry slice_orient] $k]
  set q_ram [dict get $q_rams $k]
  place_at $q_ram [dict get $geometry q_x] $y $orient
  set q_box [$q_ram getBBox]
  if {$orient eq "R0"} {
    set p_y [dbu [$q_box yMin]]
  } else {
    set p_y [expr {[dbu [$q_box yMax]] - $p_h}]
  }
  place_at [dict get $p_rams $k] [dict get $geometry p_x] [expr {$p_y - $core_y}] $orient 0.005
}

# tag ways: two facing pairs on the west side
foreach w {0 1 2 3} {
  place_at [dict get $tag_rams $w] [dict get $geometry tag_x] [lindex [dict get $geometry tag_y] $w] \
    [lindex [dict get $geometry tag_orient] $w]
}

# keep-out areas: pin halos, the gap between Q and P over the macros, the gap between back-to-back tag ways
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [pin_halo_box $inst]
  }
}
foreach k {0 1 2 3} {
  set q_box [[dict get $q_rams $k] getBBox]
  set p_box [[dict get $p_rams $k] getBBox]
  lappend keepouts [list [$q_box xMax] [$q_box yMin] [$p_box xMin] [$q_box yMax]]
}
set way1 [[dict get $tag_rams 1] getBBox]
set way2 [[dict get $tag_rams 2] getBBox]
lappend keepouts [list [$way2 xMin] [$way2 yMax] [$way2 xMax] [$way1 yMin]]

# the back gap between slices 1 and 2 and the spaces behind the shorter P macros reach the channels only across
# macros: logic placed there overflowed global routing over Q1, Q2 and P2 in the first trial, so they stay empty
# and carry the east headers and handshakes to the centre column
set core_box [$block getCoreArea]
set q1 [[dict get $q_rams 1] getBBox]
set q2 [[dict get $q_rams 2] getBBox]
set p0 [[dict get $p_rams 0] getBBox]
set p1 [[dict get $p_rams 1] getBBox]
set p2 [[dict get $p_rams 2] getBBox]
lappend keepouts [list [$q2 xMin] [$q2 yMax] [$core_box xMax] [$q1 yMin]]
lappend keepouts [list [$p2 xMin] [$p2 yMax] [$core_box xMax] [$p1 yMin]]
lappend keepouts [list [$p0 xMin] [$p0 yMax] [$core_box xMax] [$core_box yMax]]
# the space behind P3, up to the top of Q3: slice 3's pins face the south band, and on the layout of commit
# c044831 (mend_2) the skid entries of data bits 96 to 127 and slice 3 cells placed there reached the south band
# and P3's pins only across P3 (about 25 nets and 475 overflowing gcell edges at the first global route)
set p3 [[dict get $p_rams 3] getBBox]
set q3 [[dict get $q_rams 3] getBBox]
lappend keepouts [list [$p3 xMin] [$p3 yMax] [$core_box xMax] [$q3 yMax]]
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}

# rows: cut around macro bodies and keep-out areas, so no rail or via stack lies in a pin halo.
# The macros' NWell reaches their left and right edges, and a row's NWell runs to its end, so the
# rows stop short of a macro by the widest PWell gap of the deck's well rules (NBL.c 3.2 um, NBL.d 2.2 um,
# NW.b1 1.8 um between wells of different nets), rounded up to whole sites
set well_clearance 3.2
set site_width_um [dbu [[[lindex [$block getRows] 0] getSite] getWidth]]
set side [um [expr {ceil($well_clearance / $site_width_um) * $site_width_um}]]
# the same clearance above and below a macro: a row whose wells come within 3.2 um of a macro's top or
# bottom edge is cut there too (NW.b1 markers at the bottom of tag way 3 and slice 3 on the layout of
# commit 0e1a441, where rows stood 2.52 um and 2.89 um away)
set end_side [um $well_clearance]
set blocked $keepouts
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end_side}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end_side}]]
  }
}
set min_sites 10
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set intervals {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < [$row_box xMax] && $x1 > [$row_box xMin]} {
      lappend intervals [list $x0 $x1]
    }
  }
  if {[llength $intervals] == 0} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set origin [$row getOrigin]
  set row_x0 [lindex $origin 0]
  set row_y [lindex $origin 1]
  set orient [$row getOrient]
  set name [$row getName]
  set free {}
  set start [$row_box xMin]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$row_box xMax]} {
    lappend free [list $start [$row_box xMax]]
  }
  odb::dbRow_destroy $row
  incr cut
  set part 0
  foreach segment $free {
    lassign $segment x0 x1
    set first [expr {int(ceil(double($x0 - $row_x0) / $site_w))}]
    set last [expr {int(floor(double($x1 - $row_x0) / $site_w))}]
    set sites [expr {$last - $first}]
    if {$sites < $min_sites} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site [expr {$row_x0 + $first * $site_w}] $row_y $orient HORIZONTAL $sites $site_w
    incr part
  }
}
puts "rows cut around macros and keep-outs: $cut"

# density caps: channel mouths lighter than channel interiors, centre column kept partly free for north-south routes
proc cap {x0 y0 x1 y1 density} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um [expr {$::core_x + $x0}]] [um [expr {$::core_y + $y0}]] \
    [um [expr {$::core_x + $x1}]] [um [expr {$::core_y + $y1}]]]
  $blockage setMaxDensity $density
}
set halo $pin_halo
set q_x [dict get $geometry q_x]
set mouth 100.0
foreach channel {channel_a channel_b} {
  lassign [dict get $geometry $channel] lo hi
  cap $q_x [expr {$lo + $halo}] [expr {$q_x + $mouth}] [expr {$hi - $halo}] 40.0
  cap [expr {$q_x + $mouth}] [expr {$lo + $halo}] $width [expr {$hi - $halo}] 60.0
}
set tag_w [dict get $geometry tag_w]
foreach channel {tag_channel_1 tag_channel_2} {
  lassign [dict get $geometry $channel] lo hi
  set tag_x [dict get $geometry tag_x]
  cap $tag_x [expr {$lo + $halo}] [expr {$tag_x + $tag_w - $mouth}] [expr {$hi - $halo}] 60.0
  cap [expr {$tag_x + $tag_w - $mouth}] [expr {$lo + $halo}] [expr {$tag_x + $tag_w}] [expr {$hi - $halo}] 40.0
}
cap [dict get $geometry column_x0] $south_band [dict get $geometry column_x1] [dict get $geometry height] 55.0

save_stage 2_2_macros.odb
