source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
clock_report cts_tree

# MEMORY CLOCK TAPS
# Each memory gets a buffer of its own on the register tree, fed from the tree net at which the
# memory pins come closest to MEMORY_CLOCK_LEAD ahead of the bank's input registers. The early
# clock meets the memories' hold with few buffers and is paid by the read path. The buffer
# stands beside the net's driver, halfway or beside the memory, whichever scores best. Wire
# on the tree net shifts the registers below it, so the nearer places win a tie.
# The lead is measured at the fast corner, where the memories' hold is checked. A long tap is
# mostly wire, which does not speed up with the corner as the tree's cells do, so a tap chosen
# at the slow corner can arrive after the registers at the fast one.

source [file join [file dirname [info script]] memory_taps.tcl]
set ::tap_estimate {estimate_parasitics -placement}
set ::tap_stage cts

set block [ord::get_db_block]
set lead $::env(MEMORY_CLOCK_LEAD)
set buffers {}
foreach memory [memories] {
  set bank [string range $memory 0 [expr {[string last . $memory] - 1}]]
  set first [lindex [tree_nets_above [bank_input_clock_pins $memory]] 0]
  connect_pin $first $memory/rclk
  connect_pin $first $memory/wclk
  set name memory_clock_[string map {. _} $bank]
  insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [list $memory/rclk $memory/wclk] \
    -buffer_name $name -net_name $name
  set driver {}
  foreach iterm [[[$block findITerm $memory/rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set buffers $memory $driver
}
dict for {memory buffer} $buffers {
  choose_tap $memory $buffer [tap_target $memory $lead] 1.0
}

# Legalizing moves the buffers and the first round's loads shift the registers, so taps that
# then miss by over 5 ps are chosen again.
detailed_placement
estimate_parasitics -placement
dict for {memory buffer} $buffers {
  set target [tap_target $memory $lead]
  if {abs([rise_arrival $memory/rclk core_clk fast] - $target) > 5.0} {
    choose_tap $memory $buffer $target 1.0
  }
}
detailed_placement
estimate_parasitics -placement
clock_report cts_taps

# AXI_CLK INSERTION
# The axi_clk tree has two levels for its 151 registers and reaches them far ahead of core_clk.
# The clocks share their rising edges, so that offset would fall on every crossing and on the
# top's view of the block. Buffers are added one at a time between the port and the tree's
# root, as long as the next one is expected to bring the worse corner's offset closer to zero.
proc axi_offsets {core_insertion} {
  lmap scene {slow fast} {
    expr {[register_insertion axi_clk $scene] - [dict get $core_insertion $scene]}
  }
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

set core_insertion [dict create]
foreach scene {slow fast} {
  dict set core_insertion $scene [register_insertion core_clk $scene]
}
# The port net drives the tree's root and any clock gate that the builder left beside it; the
# delay buffers go in front of all of them.
set root_pins [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]
if {[llength $root_pins] == 0} {
  error "axi_clk port net drives nothing"
}
set loads [lmap pin $root_pins {get_full_name $pin}]
set root [lindex [get_cells -of_objects $root_pins -filter "ref_name !~ ICG*"] 0]
if {$root eq ""} {
  error "axi_clk port net drives no tree buffer"
}
lassign [[[ord::get_db_block] findInst [get_full_name $root]] getLocation] root_x root_y
set place [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

set offsets [axi_offsets $core_insertion]
set step {}
set delay_buffers 0
while {[tcl::mathfunc::max {*}$offsets] < 0} {
  if {$step ne {}} {
    set expected [lmap offset $offsets change $step {expr {$offset + $change}}]
    if {[worst_offset $expected] >= [worst_offset $offsets]} {
      break
    }
  }
  set buffer [insert_buffer -buffer_cell $::env(AXI_CLOCK_DELAY_BUFFER) -load_pins $loads \
    -buffer_name axi_clk_delay -net_name axi_clk_delay -location $place]
  set buffer_name [get_full_name $buffer]
  [[[[ord::get_db_block] findInst $buffer_name] findITerm Y] getNet] setSigType CLOCK
  set loads [list $buffer_name/A]
  incr delay_buffers
  estimate_parasitics -placement
  set new_offsets [axi_offsets $core_insertion]
  set step [lmap new $new_offsets old $offsets {expr {$new - $old}}]
  set offsets $new_offsets
}
detailed_placement
estimate_parasitics -placement
puts [format "cts axi_clk insertion: %d buffers, offset %.1f ps slow, %.1f ps fast" $delay_buffers {*}[axi_offsets $core_insertion]]
clock_report cts_balance

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement
estimate_parasitics -placement

# CLOCK GATE DRIVE
# Each clock gate gets the smallest of CLOCK_GATE_CELLS whose output slew stays within
# CLOCK_GATE_SLEW at the slow corner, and the repairs must leave it. Left free, the repair sizes
# the gates up and swaps some to SLVT, to clock their registers earlier on paths that meet.
if {[info exists ::env(CLOCK_GATE_SLEW)] && $::env(CLOCK_GATE_SLEW) ne ""} {
  set gate_sizes [dict create]
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set output [get_pins [get_full_name $gate]/GCLK]
    foreach cell $::env(CLOCK_GATE_CELLS) {
      replace_cell $gate $cell
      if {[get_property $output slew_max_rise] <= $::env(CLOCK_GATE_SLEW)} {
        break
      }
    }
    set_dont_touch $gate
    dict incr gate_sizes $cell
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts clock gates: [lsort -stride 2 -index 0 $gate_sizes]"
}

# SETUP AND HOLD
# Setup is repaired first, so that hold cells are counted alone.
scene_slacks cts_before_repair
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
# Only misses are repaired here. The global routes move the clock arrivals by a few ps, and
# the margin is added there, so a margin here would mostly pad ends that need nothing later.
crossing_slacks cts_before_hold
repair_hold cts 0
crossing_slacks cts_after_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
scene_slacks cts_final
clock_report cts_final
threshold_mix cts_final
