# SUPPLY PINS AT THE M7 STRAP ENDS
# The grid generator puts a pin where each M7 strap meets the die edge. The supply may enter
# only at the north and south ends, so every pin is checked for that, and every strap must
# have both. The feed points are written for the power analysis.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set sources [open $::env(LAYOUT_DIR)/power_sources.txt w]
set points [dict create VDD {} VSS {}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ends {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set at_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {[$box getTechLayer] ne $m7 || !$at_edge} {
          utl::error FLW 931 "$net_name has a pin off the north and south M7 strap ends"
        }
        dict lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] == [$die yMin]}]
      }
    }
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {![dict exists $ends $x] || [lsort -unique [dict get $ends $x]] ne {0 1}} {
        utl::error FLW 932 "M7 strap of $net_name at x [ord::dbu_to_microns $x] lacks a pin at one end"
      }
      foreach y [list [$die yMin] [$die yMax]] {
        puts $sources [format "%s M7 %.3f %.3f" $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict lappend points $net_name [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 933 "$net_name has no M7 straps"
  }
  puts "supply pins: $net_name has $straps M7 straps, each with pins at its north and south ends"
}
close $sources

# The same points as entries for the power analysis settings
set toml [open $::env(LAYOUT_DIR)/power_sources.toml w]
dict for {net_name entries} $points {
  puts $toml "sources.$net_name = \[[join $entries {, }]\]"
}
close $toml
