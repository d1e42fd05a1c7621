# CHECK-NODE UNIT REGIONS
# Each unit is held to its half of the band between the memory rows. The regions are
# inclusive, so buffers and other logic may still be placed inside them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  if {$bottom <= $core_bottom + 0.01} {
    set band_bottom [expr {max($band_bottom, $top + [lindex $::env(MACRO_PLACE_HALO) 1])}]
  } else {
    set band_top [expr {min($band_top, $bottom - [lindex $::env(MACRO_PLACE_HALO) 1])}]
  }
}
set band_height [expr {$band_top - $band_bottom}]

set region_density 0.6
set edge_band [expr {0.12 * ($core_right - $core_left)}]

# UNIT MEMBERS
set units {}
foreach unit {0 1 2} {
  set prefixes [list "g_cnu\[$unit\]." "g_cnu\[$unit\]/" "u_cnu_$unit." "u_cnu_$unit/"]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  if {[llength $members] > 0} {
    lappend units [list $unit $members $area]
  }
}
if {[llength $units] == 0} {
  utl::error FLW 911 "no cells of a check-node unit found"
}

# REGIONS
# One unit sits at the centre between the two check banks; two units split the band at
# the centre, the even-check unit to the west.
set half_width [expr {$centre - $core_left - $edge_band}]
foreach entry $units {
  lassign $entry unit members area
  set name cnu_$unit
  set width [expr {$area / $region_density / $band_height}]
  if {[llength $units] == 1} {
    set width [expr {min($width, 2.0 * $half_width)}]
    set box [list [expr {$centre - $width / 2.0}] $band_bottom [expr {$centre + $width / 2.0}] $band_top]
  } elseif {$unit == 0} {
    set width [expr {min($width, $half_width)}]
    set box [list [expr {$centre - $width}] $band_bottom $centre $band_top]
  } else {
    set width [expr {min($width, $half_width)}]
    set box [list $centre $band_bottom [expr {$centre + $width}] $band_top]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s %d cells, %.0f um2, box %.2f %.2f %.2f %.2f" $name [llength $members] $area {*}$box]
}
