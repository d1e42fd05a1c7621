# DIE AND CORE FROM THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The width steps by 1.728 um and the height by 8.64 um so that every third M7 track, the
# sites and the rows repeat exactly across the die. Of the sizes within 2% of the aspect
# ratio, the one whose core comes closest to the target area is taken.
set width_step 1.728
set height_step 8.64
set best {}
for {set rows 4} {$rows < 200} {incr rows} {
  set height [expr {$rows * $height_step}]
  set columns [expr {int(round($aspect * $height / $width_step))}]
  for {set k [expr {$columns - 3}]} {$k <= $columns + 3} {incr k} {
    set width [expr {$k * $width_step}]
    if {abs($width / $height / $aspect - 1.0) > 0.02} {
      continue
    }
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    set error [expr {abs($core / $core_target - 1.0)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $width $height]
    }
  }
}
lassign $best error die_width die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core target %.1f um2" \
  $cell_area $macro_area $core_target]
puts [format "floorplan: die %.3f x %.3f um, core %s, starting utilization %.1f%%" \
  $die_width $die_height $::env(CORE_AREA) [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
