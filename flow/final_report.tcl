source [file join [file dirname [info script]] stage_reports.tcl]

# PARASITICS PER CORNER
# The kit has one set of extraction rules. Reading the file once leaves the fast corner with
# the slow corner's annotation, so it is read for each corner on its own.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# FINAL FIGURES
scene_slacks final
clock_report final
threshold_mix final
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 2 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 2 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
