# MEMORY INSTANCES
set block [ord::get_db_block]
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {(?:^|[./])(u_(?:sym|msg)_bank_\d+)[./]} [$inst getName] -> bank]} {
    utl::error FLW 901 "memory [$inst getName] belongs to no bank wrapper"
  }
  dict set memories $bank $inst
}
if {[dict size $memories] != 14} {
  utl::error FLW 902 "expected 14 memories, found [dict size $memories]"
}

set master [[lindex [dict values $memories] 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# ROWS
# A group is a back-to-back pair (R0 then MY, pins facing out) or a single memory. The
# south row keeps a wider gap before the centre group for the control and clock pins. An
# anchored group starts at the given offset from the core centre, and the groups on either
# side of it are spread evenly over the rest of the row.
set north $::env(MACRO_ROW_NORTH)
set south $::env(MACRO_ROW_SOUTH)
set single_orientation {u_msg_bank_0 R0 u_msg_bank_1 MY}
set centre_gap 30.0
set grid 0.048

proc place_row {groups y centre_index anchor} {
  upvar memories memories single_orientation single_orientation centre_gap centre_gap grid grid
  upvar macro_width macro_width core_left core_left core_width core_width

  if {[llength $anchor] == 2} {
    lassign $anchor anchor_index anchor_offset
    set anchor_x [expr {$core_left + $core_width / 2.0 + $anchor_offset}]
    set west_width 0.0
    foreach group [lrange $groups 0 [expr {$anchor_index - 1}]] {
      set west_width [expr {$west_width + [llength $group] * $macro_width}]
    }
    set east_width 0.0
    foreach group [lrange $groups $anchor_index end] {
      set east_width [expr {$east_width + [llength $group] * $macro_width}]
    }
    set east_groups [expr {[llength $groups] - $anchor_index}]
    set west_gap [expr {($anchor_x - $core_left - $west_width) / ($anchor_index + 1)}]
    set east_gap [expr {($core_left + $core_width - $anchor_x - $east_width) / $east_groups}]
  } else {
    set anchor_index -1
  }

  set groups_width 0.0
  foreach group $groups {
    set groups_width [expr {$groups_width + [llength $group] * $macro_width}]
  }
  set gaps [expr {[llength $groups] + 1}]
  set gap [expr {($core_width - $groups_width) / $gaps}]
  if {$centre_index >= 0 && $gap < $centre_gap} {
    set gap [expr {($core_width - $groups_width - $centre_gap) / ($gaps - 1)}]
  }
  if {$gap < $::env(MACRO_CHANNEL)} {
    utl::error FLW 903 [format "memory channels of %.2f um are below %.1f um" $gap $::env(MACRO_CHANNEL)]
  }

  if {$anchor_index >= 0} {
    set gap $west_gap
  }
  set x [expr {$core_left + $gap}]
  set index 0
  foreach group $groups {
    if {$index == $centre_index} {
      set x [expr {$x - $gap + max($gap, $centre_gap)}]
    }
    if {$index == $anchor_index} {
      set x $anchor_x
      set gap $east_gap
    }
    if {$gap < $::env(MACRO_CHANNEL)} {
      utl::error FLW 904 [format "memory channels of %.2f um are below %.1f um" $gap $::env(MACRO_CHANNEL)]
    }
    set x [expr {$grid * round($x / $grid)}]
    if {[llength $group] == 2} {
      set orientations {R0 MY}
    } else {
      set orientations [list [dict get $single_orientation [lindex $group 0]]]
    }
    foreach bank $group orientation $orientations {
      set inst [dict get $memories $bank]

      # The pin column (M4, 24 nm in from the pin edge) sits 1.568 um into the 2.16 um M5 strap
      # period. At other phases the router left spacing faults against the supply on the pin
      # columns of half the memories. This opens a 0.584 um gap inside each back-to-back pair.
      set phase [expr {$orientation eq "R0" ? 1.568 : 1.568 - $macro_width + 0.024 + 4 * 2.16}]
      set x [expr {$phase + 2.16 * ceil(($x - $phase - 0.001) / 2.16)}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      puts [format "macros: %-14s %-3s at (%.3f, %.3f)" $bank $orientation $x $y]
      set x [expr {$x + $macro_width}]
    }
    set x [expr {$x + $gap}]
    incr index
  }
}

place_row $north [expr {$core_top - $macro_height}] $::env(MACRO_CENTRE_NORTH) $::env(MACRO_ANCHOR_NORTH)
place_row $south $core_bottom $::env(MACRO_CENTRE_SOUTH) $::env(MACRO_ANCHOR_SOUTH)

# KEEP-OUTS
# The rows under the halos are cut at tap insertion. The same halos are blocked for global
# placement, which does not look at rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [dict values $memories] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $halo_x])}] \
    [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $halo_y])}] \
    [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $halo_x])}] \
    [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $halo_y])}]
}
