source [file join [file dirname [info script]] stage_reports.tcl]

# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair at this stage is skipped, because its hold repair can neither use the
# hold cells nor keep the margin between the two clocks. Each step below is routed again
# incrementally before the next is timed.
proc route_changes {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
scene_slacks grt_before_repair
clock_report grt_before_repair

# DESIGN RULES AND SETUP
route_changes {
  repair_design_helper
  repair_timing_helper -setup
}
scene_slacks grt_setup

# MEMORY CLOCK TAPS
# The tree stage chose each tap on the placement estimate, on which a long tap wire looks slower
# than it is once routed, and on which the wire it adds to a tree net hardly delays the
# registers below that net. Here each tap is chosen again from the same nets and places, timed
# on incremental global routes. A late pin counts three times in the score, since a pin that
# comes out early is trimmed below and a late one can't be.
source [file join [file dirname [info script]] memory_taps.tcl]
set ::tap_estimate {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
set ::tap_stage grt
global_route -start_incremental
foreach memory [memories] {
  choose_tap $memory [memory_tap $memory] [tap_target $memory $::env(MEMORY_CLOCK_LEAD)] 3.0
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
scene_slacks grt_taps

# A memory that still lags its target gets the strongest clock buffer that brings its pins
# earlier, since its tap wire is long.
foreach memory [memories] {
  set best_lead [memory_lead $memory fast]
  if {$best_lead >= $::env(MEMORY_CLOCK_LEAD_MIN)} {
    continue
  }
  set tap [memory_tap $memory]
  set best_master [[$tap getMaster] getName]
  set first_master $best_master
  foreach master $::env(MEMORY_CLOCK_STRONG_BUFFERS) {
    route_changes {
      replace_cell [$tap getName] $master
    }
    set lead [memory_lead $memory fast]
    if {$lead > $best_lead} {
      set best_lead $lead
      set best_master $master
    }
  }
  route_changes {
    replace_cell [$tap getName] $best_master
  }
  puts [format "grt memory clock: %-22s tap %s, now %s, lead %.1f ps" $memory $first_master $best_master $best_lead]
}

# TAPS OFF THE TREE BUFFERS' RAILS
# A tap buffer is among the strongest currents of the block. One that the choice above left on
# the rows beside a tree buffer shared a supply rail with it, and gave the first layout of release
# 1.2 its worst VDD drop (6.56 mV, 0.65 mV over the area around it). Such a tap is moved
# MEMORY_CLOCK_RAIL_OFFSET rows further from the tree buffer, which changes its lead by well
# under a ps. Eight rows left the tap itself the worst point at 6.18 mV; sixteen take it off
# the tree buffer's rails and into rows where the grid drops less.
route_changes {
  foreach memory [memories] {
    keep_tap_off_rails [memory_tap $memory]
  }
}

# MEMORY CLOCK TRIM
# The taps were chosen on the placement estimate, on which a long tap wire looks slower than it
# is once routed, so a memory can come out further ahead of its registers than planned. On the
# global routes, a memory that leads by more than MEMORY_CLOCK_LEAD_MAX gets the weaker tap
# buffer of MEMORY_CLOCK_TRIM_BUFFERS that brings its lead closest to MEMORY_CLOCK_LEAD. A buffer
# in front of the pins would add about 30 ps even at BUFx12, because the two clock pins of a
# memory take 50 fF, and so overshoot a lead a few ps over the bound.
foreach memory [memories] {
  set first_lead [memory_lead $memory fast]
  if {$first_lead <= $::env(MEMORY_CLOCK_LEAD_MAX)} {
    continue
  }
  set tap [memory_tap $memory]
  set first_master [[$tap getMaster] getName]
  set best_master $first_master
  set best_lead $first_lead
  foreach master $::env(MEMORY_CLOCK_TRIM_BUFFERS) {
    route_changes {
      replace_cell [$tap getName] $master
    }
    set lead [memory_lead $memory fast]
    if {abs($lead - $::env(MEMORY_CLOCK_LEAD)) < abs($best_lead - $::env(MEMORY_CLOCK_LEAD))} {
      set best_lead $lead
      set best_master $master
    }
  }
  route_changes {
    replace_cell [$tap getName] $best_master
  }
  puts [format "grt memory clock trim: %-22s lead %.1f ps, tap %s, now %s, lead %.1f ps" \
    $memory $first_lead $first_master $best_master $best_lead]
}

# SCAN ORDER ON THE GLOBAL ROUTES
# The routes move some branches of the tree by up to 20 ps against the placement estimate on
# which the chains were ordered, so the chains are ordered again on the routed arrivals. Hold
# cells that the tree stage put on shift paths alone go with their old connections.
route_changes {
  source [file join [file dirname [info script]] scan_order.tcl]
}
scene_slacks grt_scan

# DESIGN RULES AND SETUP AFTER THE RESTITCH
# The restitch loads each chain flop's output with another scan input, and the chain's last flop
# with the scan-out gate at the south pins. Where a design's settings set ROUTE_REPAIR_AFTER_SCAN,
# design rules and setup are repaired again here.
if {[info exists ::env(ROUTE_REPAIR_AFTER_SCAN)] && $::env(ROUTE_REPAIR_AFTER_SCAN) eq "1"} {
  route_changes {
    repair_design_helper
    repair_timing_helper -setup
  }
  scene_slacks grt_scan_repaired
}

# AREA AND POWER RECOVERY
# Cells on paths with slack to spare are sized down, and buffers that setup repair no longer
# needs are taken out, while setup keeps RECOVER_SETUP_MARGIN at the slow corner for the
# difference between the global routes and extraction.
set cells_before [llength [$block getInsts]]
route_changes {
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
}
puts "grt recovery: [expr {$cells_before - [llength [$block getInsts]]}] cells fewer"
scene_slacks grt_recovered

# HOLD
route_changes {
  repair_hold grt $::env(HOLD_SLACK_MARGIN)
}

# GLOBAL ROUTE FIGURES
scene_slacks grt
crossing_slacks grt
clock_report grt
threshold_mix grt
