# MEMORY CLOCK TAPS
# ::tap_estimate holds the commands that bring the parasitics up to date after a tap moves:
# the placement estimate at the tree, the incremental global routes after it. ::tap_stage
# names the stage in the log.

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

# Mean fast arrival at the loads of a tree net other than the tap buffer.
proc load_arrival {net buffer} {
  set arrivals {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      set arrival [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" core_clk fast]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return 0.0
  }
  return [mean $arrivals]
}

# A tap is scored by how far it misses the target and by how much it delays the rest of its
# tree net, since every register below that net moves with it.
proc choose_tap {memory buffer target late_weight} {
  set nets [tree_nets_above [bank_input_clock_pins $memory]]
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    disconnect_pin [$old getName] [$buffer getName]/A
  }
  uplevel #0 $::tap_estimate
  set base [dict create]
  foreach net $nets {
    dict set base $net [load_arrival $net $buffer]
  }
  set best {}
  foreach net $nets {
    foreach share {0.0 0.5 1.0} {
      move_tap $buffer $net $share $memory
      uplevel #0 $::tap_estimate
      set arrival [rise_arrival $memory/rclk core_clk fast]
      if {$arrival eq ""} {
        continue
      }
      set shift [expr {[load_arrival $net $buffer] - [dict get $base $net]}]
      set miss [expr {$arrival > $target ? $late_weight * ($arrival - $target) : $target - $arrival}]
      set score [expr {$miss + max($shift, 0.0) + 5.0 * $share}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [list $score $net $share $arrival $shift]
      }
    }
  }
  lassign $best score net share arrival shift
  move_tap $buffer $net $share $memory
  uplevel #0 $::tap_estimate
  puts [format "%s memory tap: %-22s on %-26s at %.1f, fast pin %6.1f ps for %6.1f ps, net delayed %4.1f ps" \
    $::tap_stage $memory $net $share $arrival $target $shift]
}


proc memory_tap {memory} {
  foreach iterm [[[[ord::get_db_block] findITerm $memory/rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "memory_tap: nothing drives the clock of $memory"
}

# A tap on the rows beside a strong tree buffer shares its supply rails; it is moved
# MEMORY_CLOCK_RAIL_OFFSET rows further from that buffer (route_repair.tcl gives the reason).
proc keep_tap_off_rails {tap} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set apart [expr {$::env(MEMORY_CLOCK_RAIL_OFFSET) * $row_height}]
  lassign [$tap getLocation] tap_x tap_y
  foreach other [$block getInsts] {
    set output [$other getFirstOutput]
    if {$other eq $tap || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || ![regexp {^BUFx(8|1[0-9]|2[0-9])} [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] x y
    if {abs($y - $tap_y) <= $row_height && abs($x - $tap_x) < [ord::microns_to_dbu 3.0]} {
      set step [expr {$tap_y >= $y ? $apart : -$apart}]
      $tap setLocation $tap_x [expr {$tap_y + $step}]
      puts "memory clock: [$tap getName] moved [expr {$step / $row_height}] rows from [$other getName]"
      return
    }
  }
}
