source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] memory_taps.tcl]

# ECO ON THE DETAILED ROUTES
# The last repairs run on the global routes. From there to the extraction of the detailed routes
# a shift path between flops on different branches of the tree can lose 9 ps of hold, and a check
# bank 18 ps of clock lead. Where a design's settings set ROUTE_ECO_HOLD_MARGIN, the extracted
# routes are judged again: a memory whose lead at FF lies outside ROUTE_ECO_LEAD_WINDOW gets the
# tap buffer that brings the leads closest to MEMORY_CLOCK_LEAD, or failing that its tap hung
# elsewhere on the tree, and the ends under the hold margin get delay cells. The new, resized and
# moved cells are placed and routed as an ECO.
if {![info exists ::env(ROUTE_ECO_HOLD_MARGIN)] || $::env(ROUTE_ECO_HOLD_MARGIN) eq ""} {
  return
}

proc extract_routes {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  scene_slacks $stage
}

proc changed_cells {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells are placed among the others, which stay where they are, and every net at
# them is routed again.
# Cells in moved are placed again too, and the nets in nets routed again, such as the net that a
# moved cell has left.
proc eco_route {before {moved {}} {nets {}}} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && $inst ni $moved} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach name $nets {
    dict set touched $name [[ord::get_db_block] findNet $name]
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "drt eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# A score is better with less summed lead outside the window, or as little and the memory nearer
# its target.
proc better_score {score best} {
  expr {[lindex $score 0] < [lindex $best 0] - 0.05
    || ([lindex $score 0] <= [lindex $best 0] + 0.05 && [lindex $score 1] < [lindex $best 1])}
}

# How far the memory leads at FF lie outside the window, in ps summed over all memories, and the
# distance of one memory from its target. Taps share tree nets, so a new tap can move the others.
proc lead_score {memory lead_min lead_max} {
  set outside 0.0
  foreach other [memories] {
    set lead [memory_lead $other fast]
    set outside [expr {$outside + max(0.0, $lead_min - $lead, $lead - $lead_max)}]
  }
  list $outside [expr {abs([memory_lead $memory fast] - $::env(MEMORY_CLOCK_LEAD))}]
}

# A memory's bank registers keep their names through the ECO, so they are looked up once.
if {[info procs bank_input_clock_pins_uncached] eq ""} {
  rename bank_input_clock_pins bank_input_clock_pins_uncached
}
proc bank_input_clock_pins {memory} {
  if {![dict exists $::bank_pins $memory]} {
    dict set ::bank_pins $memory [bank_input_clock_pins_uncached $memory]
  }
  dict get $::bank_pins $memory
}
set ::bank_pins [dict create]

define_process_corner -ext_model_index 0 X
extract_routes drt

# MEMORY CLOCK TAPS
# A resized tap moves when it is placed again, so the leads are taken again from the routes after
# each round.
lassign $::env(ROUTE_ECO_LEAD_WINDOW) ::lead_min ::lead_max
set ::tap_masters [lsort -unique [concat $::env(MEMORY_CLOCK_STRONG_BUFFERS) BUFx12_ASAP7_75t_L \
  $::env(MEMORY_CLOCK_TRIM_BUFFERS)]]

proc outside_window {memory} {
  set lead [memory_lead $memory fast]
  expr {$lead < $::lead_min || $lead > $::lead_max}
}

# Gives a tap the buffer with the best score of its memory, timed in place on the routes as
# they are, and returns the buffer's name.
proc best_tap_master {memory tap} {
  set best_master [[$tap getMaster] getName]
  set best_score [lead_score $memory $::lead_min $::lead_max]
  foreach master $::tap_masters {
    replace_cell [$tap getName] $master
    set score [lead_score $memory $::lead_min $::lead_max]
    if {[better_score $score $best_score]} {
      set best_score $score
      set best_master $master
    }
  }
  replace_cell [$tap getName] $best_master
  return $best_master
}

proc resize_taps {} {
  for {set round 1} {$round <= 3} {incr round} {
    set before [cell_masters]
    global_route -start_incremental
    set resized 0
    foreach memory [memories] {
      if {![outside_window $memory]} {
        continue
      }
      set first_lead [memory_lead $memory fast]
      set tap [memory_tap $memory]
      set first_master [[$tap getMaster] getName]
      set best_master [best_tap_master $memory $tap]
      puts [format "drt memory clock: round %d, %-22s lead %.1f ps, tap %s, now %s, lead %.1f ps" \
        $round $memory $first_lead $first_master $best_master [memory_lead $memory fast]]
      if {$best_master ne $first_master} {
        incr resized
      }
    }
    if {$resized == 0} {
      global_route -end_incremental
      return
    }
    eco_route $before
    extract_routes drt_taps
  }
}

# MEMORY CLOCK TAP NETS
# A memory that no tap buffer brings into the window has its tap hung again, as the tree stage
# chose it: on each tree net that it may use (memory_taps.tcl), at the net's driver, at a quarter,
# half or three quarters of the way to the memory, or beside it. Each choice is placed, routed and
# extracted, and judged as the buffers are. A tap kept off the tree buffers' rails moves as on
# the global routes. Routing a tree net again moves the leads of the other memories hung on it,
# by up to 30 ps in the first layout that used this step, so the buffers are then chosen again
# for what is still outside.
proc tap_input_net {tap} {
  set net [[$tap findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  $net getName
}

# Hangs a tap on a tree net at a place along the way to its memory, or back at a location, and
# routes and extracts the result. The tree net that it leaves is routed again as well.
proc hang_tap {memory tap net share {location {}}} {
  set before [cell_masters]
  set old_net [tap_input_net $tap]
  global_route -start_incremental
  if {$location eq {}} {
    move_tap $tap $net $share $memory
    keep_tap_off_rails $tap
  } else {
    if {$old_net ne $net} {
      disconnect_pin $old_net [$tap getName]/A
      connect_pin $net [$tap getName]/A
    }
    $tap setLocation {*}$location
    $tap setPlacementStatus PLACED
  }
  eco_route $before [list $tap] [list $old_net]
  extract_routes drt_tap_net
}

# The score of a place counts what the buffers can still mend there: the memories then outside
# the window get their best tap buffer in place, one after another as in a round above, and the
# buffers are put back after the count. A place that leaves its own memory more than 10 ps
# outside is not worth the count.
set ::tap_net_reach 10.0

proc resized_score {memory} {
  set own [memory_lead $memory fast]
  if {$own < $::lead_min - $::tap_net_reach || $own > $::lead_max + $::tap_net_reach} {
    return [lead_score $memory $::lead_min $::lead_max]
  }
  set first_masters [dict create]
  foreach other [memories] {
    if {![outside_window $other]} {
      continue
    }
    set tap [memory_tap $other]
    dict set first_masters [$tap getName] [[$tap getMaster] getName]
    best_tap_master $other $tap
  }
  set score [lead_score $memory $::lead_min $::lead_max]
  dict for {name master} $first_masters {
    replace_cell $name $master
  }
  return $score
}

proc rehang_taps {} {
  foreach memory [memories] {
    if {![outside_window $memory]} {
      continue
    }
    set first_lead [memory_lead $memory fast]
    set tap [memory_tap $memory]
    set first_net [tap_input_net $tap]
    set best [list [resized_score $memory] $first_net [$tap getLocation]]
    foreach net [tree_nets_above [bank_input_clock_pins $memory]] {
      foreach share {0.0 0.25 0.5 0.75 1.0} {
        hang_tap $memory $tap $net $share
        set score [resized_score $memory]
        set others [lmap other [memories] {
          if {$other eq $memory || ![outside_window $other]} continue
          format "%s %.1f" $other [memory_lead $other fast]
        }]
        puts [format "drt memory tap net: %-22s on %-26s at %.2f, lead %.1f ps, %.1f ps outside with buffers; %s" \
          $memory $net $share [memory_lead $memory fast] [lindex $score 0] [join $others ", "]]
        if {[better_score $score [lindex $best 0]]} {
          set best [list $score $net [$tap getLocation]]
        }
      }
    }
    lassign $best score net location
    hang_tap $memory $tap $net {} $location
    puts [format "drt memory tap net: %-22s lead %.1f ps on %s, now on %s, lead %.1f ps" \
      $memory $first_lead $first_net $net [memory_lead $memory fast]]
  }
}

resize_taps
rehang_taps
resize_taps

# HOLD
# The paths between the two clocks keep the offset margin of the global routes and get no more
# here, since make clock-crossing judges that offset on the views. ROUTE_ECO_HOLD_ARGS holds the
# repair to the ends that miss the margin.
set before [cell_masters]
global_route -start_incremental
repair_hold drt $::env(ROUTE_ECO_HOLD_MARGIN) 0 {*}$::env(ROUTE_ECO_HOLD_ARGS)
if {[changed_cells $before] == 0} {
  global_route -end_incremental
} else {
  eco_route $before
  extract_routes drt_hold
}
clock_report drt_eco
