source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FINAL DATABASE AT ONE CORNER
# The parasitics are read ahead of the constraints, as in sign-off. The port budgets count
# from the clock pin of a register at the mean clock arrival, and that register is chosen at
# each corner, so every corner gets a file of its own.
set scene [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE CONSTRAINTS, RESOLVED
source $::env(MODE_SDC)
file mkdir $::env(VIEWS_DIR)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE)_$scene.sdc
