source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
clock_report cts_tree

# MEMORY CLOCK TAPS
# Each memory gets a buffer of its own on the register tree, fed from the tree net at which the
# memory pins come closest to MEMORY_CLOCK_LEAD ahead of the bank's input registers. The early
# clock meets the memories' hold with few buffers and is paid by the read path. The buffer
# stands beside the net's driver, halfway or beside the memory, whichever comes closest. Wire
# on the tree net shifts the registers below it, so the nearer places win a tie.
# The lead is measured at the fast corner, where the memories' hold is checked. A long tap is
# mostly wire, which does not speed up with the corner as the tree's cells do, so a tap chosen
# at the slow corner can arrive after the registers at the fast one.

# Tree nets from the leaf that clocks most of the pins, up to MEMORY_CLOCK_LEVELS of them. The
# nets nearer the root span the die, and a memory's load there shifts thousands of registers.
proc tree_nets_above {pins} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin $pins {
    dict incr leaves [[[$block findITerm $pin] getNet] getName]
  }
  set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set nets {}
  for {set depth 0} {$depth < $::env(MEMORY_CLOCK_LEVELS) && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

proc move_tap {buffer net share memory} {
  set block [ord::get_db_block]
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL" && [$old getName] ne $net} {
    disconnect_pin [$old getName] [$buffer getName]/A
  }
  if {$old eq "NULL" || [$old getName] ne $net} {
    connect_pin $net [$buffer getName]/A
  }
  # The far end lies 2 um outside the memory's pin edge, clear of its halo.
  set pin [[$block findITerm $memory/rclk] getBBox]
  set macro [[$block findInst $memory] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] < ([$macro xMin] + [$macro xMax]) / 2} {
    set pin_x [expr {[$macro xMin] - [ord::microns_to_dbu 2.0]}]
  } else {
    set pin_x [expr {[$macro xMax] + [ord::microns_to_dbu 2.0]}]
  }
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
      $buffer setPlacementStatus PLACED
    }
  }
}

proc tap_target {memory lead} {
  expr {[mean [lmap pin [bank_input_clock_pins $memory] {rise_arrival $pin core_clk fast}]] - $lead}
}

proc choose_tap {memory buffer target} {
  set best {}
  foreach net [tree_nets_above [bank_input_clock_pins $memory]] {
    foreach share {0.0 0.5 1.0} {
      move_tap $buffer $net $share $memory
      estimate_parasitics -placement
      set arrival [rise_arrival $memory/rclk core_clk fast]
      if {$arrival eq ""} {
        continue
      }
      set score [expr {abs($arrival - $target) + 5.0 * $share}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [list $score $net $share $arrival]
      }
    }
  }
  lassign $best score net share arrival
  move_tap $buffer $net $share $memory
  puts [format "cts memory tap: %-22s on %-26s at %.1f, fast pin %6.1f ps for %6.1f ps" \
    $memory $net $share $arrival $target]
}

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
  choose_tap $memory $buffer [tap_target $memory $lead]
}

# Legalizing moves the buffers and the first round's loads shift the registers, so taps that
# then miss by over 5 ps are chosen again.
detailed_placement
estimate_parasitics -placement
dict for {memory buffer} $buffers {
  set target [tap_target $memory $lead]
  if {abs([rise_arrival $memory/rclk core_clk fast] - $target) > 5.0} {
    choose_tap $memory $buffer $target
  }
}
detailed_placement
estimate_parasitics -placement
clock_report cts_taps

# SETUP AND HOLD
# Setup is repaired first, so that hold buffers are counted alone.
scene_slacks cts_before_repair
repair_timing_helper -setup
set buffers_before [expr {[cell_count BUF*] + [cell_count HB*]}]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper -hold
set hold_buffers [expr {[cell_count BUF*] + [cell_count HB*] - $buffers_before}]
puts "cts hold repair: $hold_buffers buffers added, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells in all"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
scene_slacks cts_final
clock_report cts_final
threshold_mix cts_final
