source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FINAL DATABASE AT THE FAST CORNER
# Each input is timed for hold as the top may drive it: straight from a wire, with no driver cell,
# and at 0 ps of minimum delay from the mean clock arrival. INPUT_HOLD_SDC is the functional
# constraints without set_driving_cell.
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(INPUT_HOLD_SDC)
if {[info exists ::env(INPUT_HOLD_EXTRA_SDC)] && $::env(INPUT_HOLD_EXTRA_SDC) ne ""} {
  source $::env(INPUT_HOLD_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# WORST HOLD SLACK FROM EACH INPUT
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set untimed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend untimed $name
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {$slack eq "" || ![string is double -strict $slack]} {
    lappend untimed $name
    continue
  }
  lappend rows [list $name $slack [get_full_name [get_property $end endpoint]]]
}

set rows [lsort -real -index 1 $rows]
foreach row $rows {
  puts [format "input_hold: %-26s %8.2f ps  %s" {*}$row]
}
puts "input_hold: [llength $rows] timed inputs, [llength $untimed] with no hold path: [lsort $untimed]"

# VERDICT
set failures {}
if {[llength $rows] == 0} {
  lappend failures "no timed input"
}
foreach row $rows {
  if {[lindex $row 1] < 0} {
    lappend failures [lindex $row 0]
  }
}
set status [open $::env(INPUT_HOLD_STATUS) w]
if {[llength $failures] > 0} {
  puts "input_hold: FAIL [join $failures {, }]"
  puts $status "fail $failures"
} else {
  lassign [lindex $rows 0] worst_name worst_slack
  puts [format "input_hold: PASS, worst %.2f ps at %s" $worst_slack $worst_name]
  puts $status pass
}
close $status
