source [file join [file dirname [info script]] common.tcl]

require_file $sdc_file "SDC"
load_stage 3_pdn.odb
set block [ord::get_db_block]

# the SDC sources flow/spc_clocks.tcl by a path from the project root
cd $flow_root
read_sdc $sdc_file
set_layer_parasitics
set_signal_layers

# channel groups: each slice's cells belong in the channel that its macros' pins face, the tag unit's cells
# in the two tag channels. The macros block Metal2 to Metal4, so a cell placed behind a macro (south band,
# west band) needs a vertical route across it; on the first trials global routing overflowed 6,000 to
# 17,000 gcell edges that way, most of them across P3 and the tag ways. Fences (dbRegion) stopped the
# global placer here (negative region density, GPL-0302, then GPL-0307), so the cells are placed freely
# and those outside their channel are moved to its nearest point after global placement; legalization
# and repair follow as before
set geometry [floorplan_geometry]
set cx [dict get $geometry core_x]
set cy [dict get $geometry core_y]
set channel_x0 [expr {$cx + [dict get $geometry q_x] - 50.0}]
set channel_x1 [expr {$cx + [dict get $geometry width] - 2.0}]
set tag_x1 [expr {$cx + $west_band_right}]
lassign [dict get $geometry channel_a] a_lo a_hi
lassign [dict get $geometry channel_b] b_lo b_hi
lassign [dict get $geometry tag_channel_1] t1_lo t1_hi
lassign [dict get $geometry tag_channel_2] t2_lo t2_hi
# boxes inside the pin halos
set inset [expr {$pin_halo + 2.0}]
set channel_groups [list \
  {^g_slice\\?\[[01]\\?\]} [list [list $channel_x0 [expr {$cy + $a_lo + $inset}] $channel_x1 [expr {$cy + $a_hi - $inset}]]] \
  {^g_slice\\?\[[23]\\?\]} [list [list $channel_x0 [expr {$cy + $b_lo + $inset}] $channel_x1 [expr {$cy + $b_hi - $inset}]]] \
  {^u_tag/} [list [list [expr {$cx + 2.0}] [expr {$cy + $t1_lo + $inset}] $tag_x1 [expr {$cy + $t1_hi - $inset}]] \
                  [list [expr {$cx + 2.0}] [expr {$cy + $t2_lo + $inset}] $tag_x1 [expr {$cy + $t2_hi - $inset}]]]]

# a cell outside its channel goes to the nearest channel box at its own x; the moved cells of one box are
# spread over the box's height in the order of their old y, so that legalization finds room for them
proc move_into_channels {groups} {
  set block [ord::get_db_block]
  foreach {pattern boxes} $groups {
    set moved [dict create]
    set total 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
        continue
      }
      incr total
      lassign [$inst getLocation] x y
      set x [dbu $x]
      set y [dbu $y]
      set best -1
      set best_distance 1e12
      set inside 0
      set index 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      if {!$inside} {
        dict lappend moved $best [list $y $x $inst]
      }
    }
    set count 0
    dict for {index cells} $moved {
      lassign [lindex $boxes $index] x0 y0 x1 y1
      set cells [lsort -real -index 0 $cells]
      set n [llength $cells]
      set rank 0
      foreach cell $cells {
        lassign $cell y x inst
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {$y0 + ($rank + 0.5) / $n * ($y1 - $y0 - 4.0)}]
        $inst setLocation [um $px] [um $py]
        incr rank
        incr count
      }
    }
    puts "channel group $pattern: $count of $total cells moved into the channel"
  }
}

# the channel density caps of the macro stage pushed slice and tag cells out of their channels; only the
# centre column's cap stays for global placement
set column_x0 [um [expr {$cx + [dict get $geometry column_x0]}]]
set channel_caps 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && abs([[$blockage getBBox] xMin] - $column_x0) > [um 1.0]} {
    odb::dbBlockage_destroy $blockage
    incr channel_caps
  }
}
puts "channel density caps removed before global placement: $channel_caps"

# placement density: central logic at 65%, the caps of the macro stage hold the channels lower;
# timing-driven and routability-driven modes are off for this trial
set place_density [env_or PLACE_DENSITY 0.65]
set start [clock seconds]
global_placement -density $place_density -skip_io
puts "global placement [expr {[clock seconds] - $start}] s"
# the move of the cells into their channels (move_into_channels) raised the global-route overflow from
# 17,564 to 204,053 edges after three passes: the moved cells' nets to the control logic crossed the
# macro rows instead; it stays defined for study and is not run

# scan chains by placement, per clock, before the repair buffers
source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains

# tie cells by placement (flow/scripts/ties.tcl)
source [file join [file dirname [info script]] ties.tcl]
ties_split

# the detailed placer treats a partial blockage as a hard one (DPL-0036 on 1,683 cells in the first
# trial), so the density caps are removed once global placement has used them
set caps 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr caps
  }
}
puts "density caps removed after global placement: $caps"

# electrical repair as in the stock flow's resize step: port buffers, then slew, capacitance and fanout
# of the synthesis netlist, whose buffers the floorplan stage removed
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
# the scan enable reaches every scan flop: port buffering and repair skip a net under case analysis,
# so it is freed for them
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
# the east pins level with the keep-out behind P2 and P1 (other dr_* and eg_* ports) have no row near
# them: their port buffers were legalized below P2, and their nets crossed P2, where no vertical track is
# free (on the layout of commit c044831, mend_2, about 25 such nets gave 340 overflowing gcell edges at the
# first global route, each net straight across the macro). They go to the centre column at the west end of
# the back gap, so each port net runs along the back gap and the keep-out behind P2 and P1
set p_rams [macros_by_index $p_master]
set q_rams [macros_by_index $q_master]
set back_y0 [[[dict get $q_rams 2] getBBox] yMax]
set back_y1 [[[dict get $q_rams 1] getBBox] yMin]
set back_x [expr {[[[dict get $q_rams 2] getBBox] xMin] - [um 30.0]}]
set level_y0 [[[dict get $p_rams 2] getBBox] yMax]
set level_y1 [[[dict get $p_rams 1] getBBox] yMin]
set core_box [$block getCoreArea]
set back_buffers {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < [$core_box xMax] || $y <= $level_y0 || $y >= $level_y1} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    puts "ERROR: port [$bterm getName] level with the keep-out behind P2 has [llength $iterms] cell pins, one port buffer expected"
    exit 1
  }
  lappend back_buffers [list $y [[lindex $iterms 0] getInst]]
}
set count [llength $back_buffers]
if {$count == 0} {
  puts "ERROR: no port buffer found level with the keep-out behind P2 and P1"
  exit 1
}
set rank 0
foreach entry [lsort -integer -index 0 $back_buffers] {
  set inst [lindex $entry 1]
  set y [expr {$back_y0 + round(($rank + 0.5) / $count * ($back_y1 - $back_y0))}]
  $inst setLocation [expr {$back_x - [[$inst getMaster] getWidth]}] $y
  incr rank
}
puts "port buffers moved to the west end of the back gap: $count"
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cells added by port buffering and repair: [expr {[llength [$block getInsts]] - $cells_before}]"

set start [clock seconds]
detailed_placement -max_displacement {2000 400}
puts "detailed placement [expr {[clock seconds] - $start}] s"

# setup repair at placement, worst path first; the remaining misses are reported, not hidden
estimate_parasitics -placement
puts "worst slack before repair [format %.3f [worst_slack -max]]"
set start [clock seconds]
repair_timing -setup -repair_tns 0 -skip_pin_swap
puts "repair_timing [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_placement -max_displacement {2000 400}
check_placement -verbose -report_file_name [file join $report_dir place_check.rpt]
puts "detailed placement [expr {[clock seconds] - $start}] s"

# timing at placement, slow corner, placement parasitics
estimate_parasitics -placement
set report [file join $report_dir place_timing.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary -digits 3 > $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
set summary [file join $report_dir place_timing_summary.txt]
set out [open $summary w]
puts $out [format "wns_ns %.3f" [worst_slack -max]]
puts $out [format "tns_ns %.3f" [total_negative_slack -max]]
close $out
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage 4_place.odb
