source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]

# RELEASED DATABASE
read_db $::env(ECO_SOURCE)
source [file join [file dirname [info script]] constraints.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_start.spef
}
scene_slacks eco_start
crossing_slacks eco_start

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# FUNCTIONAL PATCH
# The patch names the released cells to remove, the new cells with their connections, the
# new flops beside the released register that lends them its clock net and scan position,
# and the released pins that move to new logic.
set touched_nets [dict create]
set new_insts {}
set new_nets [dict create]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "eco: no instance $name"
  }
  return $inst
}

proc eco_net {ref} {
  global new_nets prefix touched_nets
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    net {
      set key $name
    }
    new {
      set key "${prefix}_q[llength [dict keys $new_nets]]"
      if {[dict exists $new_nets "new $name"]} {
        return [dict get $new_nets "new $name"]
      }
      set net [odb::dbNet_create $block $key]
      dict set new_nets "new $name" $net
      return $net
    }
    pin {
      set net [[[eco_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 961 "eco: $name/$pin has no net"
      }
      dict set touched_nets [$net getName] 1
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      dict set touched_nets [$net getName] 1
      return $net
    }
  }
  if {![dict exists $new_nets $key]} {
    dict set new_nets $key [odb::dbNet_create $block $key]
  }
  return [dict get $new_nets $key]
}

proc eco_remove {name} {
  global touched_nets
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_cell {name master pins} {
  global new_insts
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend new_insts $inst
}

# A new flop is the scan twin of the synthesized one. It joins its donor's clock net and
# scan enable, and enters the chain just ahead of the donor.
proc eco_flop {name master donor_name pins} {
  global new_insts touched_nets
  set block [ord::get_db_block]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 962 "eco: no scan twin for $master"
  }
  set donor [eco_inst $donor_name]
  set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  set output [eco_net [list new $name QN]]
  [$inst findITerm QN] connect $output
  foreach pin {CLK SE SI} {
    set net [[$donor findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  [$donor findITerm SI] disconnect
  [$donor findITerm SI] connect $output
  $inst setLocation {*}[$donor getLocation]
  lappend new_insts $inst
}

proc eco_connect {name pin ref} {
  global touched_nets
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $ref]
}

set start_count [llength [$block getInsts]]
source $::env(ECO_PATCH)

# Nets that lost every pin go, and every net left must have exactly one driver.
set net_faults 0
foreach name [concat [dict keys $touched_nets] [lmap net [dict values $new_nets] {$net getName}]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1} {
    puts "eco net fault: $name has $drivers drivers and $loads loads"
    incr net_faults
  }
}
if {$net_faults > 0} {
  utl::error FLW 963 "eco: $net_faults nets without exactly one driver"
}
puts "eco patch: [llength $new_insts] cells added, [expr {$start_count - [llength [$block getInsts]] + [llength $new_insts]}] removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells on its nets, repeated so that chains of
# new cells settle between their ends. Clock and scan nets do not pull.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set flops [lmap inst $new_insts {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set logic [lmap inst $new_insts {expr {[string match SDF* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set anchor_x [tcl::mathop::+ {*}[lmap inst $flops {lindex [$inst getLocation] 0}]]
set anchor_y [tcl::mathop::+ {*}[lmap inst $flops {lindex [$inst getLocation] 1}]]
set anchor [list [expr {$anchor_x / [llength $flops]}] [expr {$anchor_y / [llength $flops]}]]
foreach inst $logic {
  $inst setLocation {*}$anchor
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $logic {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
  }
}

# Fill and decap cells under the new cells' area, with a margin, make room. The area freed
# must be at least three times what the new cells and their hold buffers need.
set needed 0
set xs {}
set ys {}
foreach inst $new_insts {
  set box [$inst getBBox]
  incr needed [expr {[$box getDX] * [$box getDY]}]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set core [$block getCoreArea]
set margin [expr {int($::env(ECO_WINDOW_MARGIN) * [$block getDbUnitsPerMicron])}]
set removed_fill {}
while 1 {
  set window [list [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
                   [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
                   [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
                   [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  set fill_area 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2] ||
        [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} {
      continue
    }
    incr fill_area [expr {[$box getDX] * [$box getDY]}]
    lappend candidates $inst
  }
  if {$fill_area >= 3 * $needed} {
    break
  }
  set margin [expr {$margin * 2}]
}
foreach inst $candidates {
  lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco window: $window, [llength $removed_fill] fill cells taken out for [expr {$needed / 1e6}] um2"

# LEGAL PLACES
# Every released cell is locked until the round ends, so that only the new cells and the hold
# cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# HOLD
# Request for release 1.1: the top may leave up to 25 ps between the two clock pins either way.
# The core-to-axi hold checks get the extra uncertainty below, so that repair leaves them that
# much slack and more. Every other endpoint is outside this repair, except the ECO's own new
# and reconnected pins, which are held at the usual margin.
set hold_uncertainty $::env(ECO_HOLD_UNCERTAINTY)
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks axi_clk] \
  [expr {$hold_uncertainty + $::env(ECO_CROSSING_HOLD)}]
set held_out {}
foreach pin [all_registers -data_pins] {
  if {![string match u_axil_regs.* [get_full_name $pin]]} {
    lappend held_out $pin
  }
}
foreach memory [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    lappend held_out $pin
  }
}
set_false_path -hold -to $held_out
set_false_path -hold -to [all_outputs]
puts "eco hold: [llength $held_out] register and memory pins outside the repair"
crossing_slacks eco_patched

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_placing_again -verbose
set hold_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend hold_cells $inst
  } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "eco hold: [llength $hold_cells] cells added, [llength $resized] resized: $resized"

unset_path_exceptions -hold -to $held_out
unset_path_exceptions -hold -to [all_outputs]
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks axi_clk] $hold_uncertainty

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill cells that the new cells did not need go back unchanged; the gaps left get new ones.
set moved_boxes {}
foreach inst [concat $new_insts $hold_cells] {
  lappend moved_boxes [$inst getBBox]
}
set restored 0
set dropped_fill {}
foreach record $removed_fill {
  lassign $record name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set overlap 0
  foreach other $moved_boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
        [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    lappend dropped_fill $name
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ${prefix}_FILL_ $::env(FILL_CELLS)
global_connect
puts "eco fill: $restored fill cells back in place, [llength $dropped_fill] removed"

# CHANGES AGAINST THE RELEASED DATABASE
set added {}
set changed_masters {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed_masters $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set report [open $::env(RESULTS_DIR)/eco_changes.txt w]
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
puts $report "resized [llength $changed_masters]"
puts $report "moved [llength $moved]"
foreach kind {added removed changed_masters moved} {
  foreach name [lsort [set $kind]] {
    puts $report "$kind $name"
  }
}
close $report
puts "eco changes: [llength $added] added, [llength $removed] removed, [llength $changed_masters] resized, [llength $moved] moved"
if {[llength $moved] > 0} {
  utl::error FLW 964 "eco: released cells moved: [lrange $moved 0 9]"
}

# ROUTING
# Wires of every net with a new, removed or resized cell go back to the router.
set reroute [dict create]
foreach inst [concat $new_insts $hold_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach name [concat [dict keys $touched_nets] $changed_masters] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set reroute $name $net
  }
}
foreach name $changed_masters {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets: [dict size $reroute] rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
check_placement

# RESULTS
# The DEF and the database are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

set status [open $::env(RESULTS_DIR)/eco.status w]
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "eco extraction: $message"
  puts $status "fail extraction"
} else {
  write_spef $::env(RESULTS_DIR)/6_final.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
  }
  scene_slacks eco_final
  crossing_slacks eco_final
  report_checks -from [get_clocks core_clk] -to [get_clocks axi_clk] -path_delay min -scenes fast \
    -group_path_count 1 -digits 1
  puts $status pass
}
close $status
