source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FINAL DATABASE AT ONE CORNER
# Each corner's timing view is written in a session of its own, because with both corners
# loaded the fast view takes the slow corner's clock-to-output delays.
set scene [lindex $::env(CORNERS) 0]
# The parasitics come first, so that the port budgets count from the register at the mean
# clock arrival on extracted wires, as in sign-off.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$scene -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$scene.lib
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# ABSTRACT
# The abstract blocks every layer over the whole die. The M7 blockage is opened on the top's
# reserved tracks afterwards by scripts/abstract_reserve.py.
if {$scene eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_full.lef
}
