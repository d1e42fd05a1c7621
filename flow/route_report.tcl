source [file join [file dirname [info script]] stage_reports.tcl]

# GLOBAL ROUTE FIGURES
estimate_parasitics -global_routing
scene_slacks grt
clock_report grt
