source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] memory_taps.tcl]

# ECO ON THE DETAILED ROUTES
# The last repairs run on the global routes. From there to the extraction of the detailed routes
# a shift path between flops on different branches of the tree can lose 9 ps of hold, and a check
# bank 18 ps of clock lead. Where a design's settings set ROUTE_ECO_HOLD_MARGIN, the extracted
# routes are judged again: a memory whose lead at FF lies outside ROUTE_ECO_LEAD_WINDOW gets the
# tap buffer that brings the leads closest to MEMORY_CLOCK_LEAD, and the ends under the hold margin
# get delay cells. The new and resized cells are placed and routed as an ECO.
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
proc eco_route {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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

define_process_corner -ext_model_index 0 X
extract_routes drt

# MEMORY CLOCK TAPS
# A resized tap moves when it is placed again, so the leads are taken again from the routes after
# each round.
lassign $::env(ROUTE_ECO_LEAD_WINDOW) lead_min lead_max
set tap_masters [lsort -unique [concat $::env(MEMORY_CLOCK_STRONG_BUFFERS) BUFx12_ASAP7_75t_L \
  $::env(MEMORY_CLOCK_TRIM_BUFFERS)]]
for {set round 1} {$round <= 3} {incr round} {
  set before [cell_masters]
  global_route -start_incremental
  set resized 0
  foreach memory [memories] {
    set first_lead [memory_lead $memory fast]
    if {$first_lead >= $lead_min && $first_lead <= $lead_max} {
      continue
    }
    set tap [memory_tap $memory]
    set first_master [[$tap getMaster] getName]
    set best_master $first_master
    set best_score [lead_score $memory $lead_min $lead_max]
    foreach master $tap_masters {
      replace_cell [$tap getName] $master
      set score [lead_score $memory $lead_min $lead_max]
      if {[lindex $score 0] < [lindex $best_score 0] - 0.05
          || ([lindex $score 0] <= [lindex $best_score 0] + 0.05 && [lindex $score 1] < [lindex $best_score 1])} {
        set best_score $score
        set best_master $master
      }
    }
    replace_cell [$tap getName] $best_master
    puts [format "drt memory clock: round %d, %-22s lead %.1f ps, tap %s, now %s, lead %.1f ps" \
      $round $memory $first_lead $first_master $best_master [memory_lead $memory fast]]
    if {$best_master ne $first_master} {
      incr resized
    }
  }
  if {$resized == 0} {
    global_route -end_incremental
    break
  }
  eco_route $before
  extract_routes drt_taps
}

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
