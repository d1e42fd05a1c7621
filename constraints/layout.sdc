# SCAN ENABLE IN THE LAYOUT
# Read after func.sdc by placement and routing only. Held by case analysis, the scan_en tree
# carries no slew, so repair never sizes it. Here scan_en is left free and timed as a core_clk
# input. It is static in both modes, so it is given no external delay, which also keeps the
# path through the scan output gates from taking the whole port budget twice.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
