# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/constraints.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl

# GDS
# The register file has no layout in the kit and stays a black box in the merged GDS.
export GDS_ALLOW_EMPTY = fake.*
