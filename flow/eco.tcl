source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_reports.tcl]

# ROUTED DATABASE
read_db $::env(ECO_SOURCE)
source [file join [file dirname [info script]] constraints.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is taken where a sign-off run has left one for each corner. Else
# the routed database is extracted here with the kit's rules, once, and read for each corner.
set parasitics {}
foreach {scene signoff_corner} {slow SS fast FF} {
  set spef [file join $::env(ECO_PARASITICS) $signoff_corner.spef]
  if {[file exists $spef]} {
    dict set parasitics $scene $spef
  }
}
if {[dict size $parasitics] != 2} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_before.spef
  write_spef $spef
  set parasitics [dict create slow $spef fast $spef]
}
dict for {scene spef} $parasitics {
  puts "eco parasitics: $scene from $spef"
  read_spef -corner $scene $spef
}
scene_slacks eco_before

# CELLS BEFORE THE EDIT
# Fillers leave no room for new cells, so they come out first and go back after routing.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS)

# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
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
set removed 0
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco cells: [llength $changed] new or resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a new, resized or moved cell are taken out for the router.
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
puts "eco nets: [dict size $touched] rerouted"

# ROUTE
global_route -end_incremental
set route_args {}
if {[env_var_exists_and_non_empty ECO_ROUTE_ARGS]} {
  set route_args $::env(ECO_ROUTE_ARGS)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
# The DEF and the database are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# A route with shorts cannot be extracted. The results stay written, and the status says why
# the round has no timing after it.
set status [open $::env(RESULTS_DIR)/eco.status w]
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "eco extraction: $message"
  puts $status "fail extraction"
} else {
  write_spef $::env(RESULTS_DIR)/6_final.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
  }
  scene_slacks eco_after
  puts $status pass
}
close $status
