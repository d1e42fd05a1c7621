# PIN ORDER
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west [concat [bus s_axis_llr_tdata 96] s_axis_llr_tvalid s_axis_llr_tlast s_axis_llr_tready]
set east [concat [bus m_axis_dec_tdata 64] m_axis_dec_tvalid m_axis_dec_tlast m_axis_dec_tready]
set south [concat \
  [bus scan_in 8] scan_en \
  [bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
  core_rst_n core_clk axi_clk axi_rst_n \
  [bus s_axil_araddr 12] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready \
  irq [bus scan_out 8]]

set block [ord::get_db_block]
set listed [concat $west $east $south]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 921 "port [$bterm getName] has no place in the pin plan"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 922 "pin plan names $name, which the netlist lacks"
  }
}

# EDGES
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]

# Stream pins are spread over the band between the memory rows, ten M4 tracks apart.
set stream_pitch 0.48
set m4_offset 0.012
proc place_column {pins x middle pitch offset} {
  set first [expr {$middle - ([llength $pins] - 1) * $pitch / 2.0}]
  set first [expr {$offset + 0.048 * round(($first - $offset) / 0.048)}]
  set index 0
  foreach pin $pins {
    set y [expr {$first + $index * $pitch}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}
place_column $west 0.0 $core_middle $stream_pitch $m4_offset
place_column $east $die_width $core_middle $stream_pitch $m4_offset

# The control pins sit in the gap of the south memory row at the core centre, four M5 tracks
# apart, so the clocks enter at the south centre.
set centre [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set edges {}
lappend edges [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMin]]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
lappend edges [list [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core xMax]]]
set edges [lsort -real -index 0 $edges]
set gap_left {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left [lindex $edges [expr {$index - 1}] 1]
  set right [lindex $edges $index 0]
  if {$left <= $centre && $centre <= $right} {
    set gap_left $left
    set gap_right $right
  }
}
if {$gap_left eq {}} {
  utl::error FLW 924 "a memory of the south row covers the core centre"
}

set control_pitch 0.192
set m5_offset 0.012
set span [expr {([llength $south] - 1) * $control_pitch}]
if {$span > $gap_right - $gap_left - 2.0} {
  utl::error FLW 923 [format "control pins need %.1f um, the south gap has %.1f um" $span [expr {$gap_right - $gap_left}]]
}
set first [expr {($gap_left + $gap_right - $span) / 2.0}]
set first [expr {$m5_offset + 0.048 * round(($first - $m5_offset) / 0.048)}]
set index 0
foreach pin $south {
  set x [expr {$first + $index * $control_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.0] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
puts [format "pins: west %d, east %d, south %d from x = %.3f to %.3f" \
  [llength $west] [llength $east] [llength $south] $first [expr {$first + $span}]]
