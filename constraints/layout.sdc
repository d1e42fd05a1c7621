# SCAN ENABLE IN THE LAYOUT
# Read after func.sdc by placement and routing only. Held by case analysis, the scan_en tree
# carries no slew, so repair never sizes it. Here scan_en is left free and timed as a core_clk
# input with the budget of the other test ports. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
