# SCAN ENABLE IN THE LAYOUT
# Read after func.sdc by placement and routing only. Held by case analysis, the scan_en tree
# carries no slew, so repair never sizes it. Here scan_en is left free, so that its nets carry
# slew and are repaired for it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# scan_en is static in both modes and sign-off times it in neither, so its paths get four
# periods. At one period the paths to scan_out[7] and to the memory enables were at times the
# worst of the layout, and setup repair spent itself on them instead of the functional paths.
# A false path would leave the SE pins unconstrained, which the placement check refuses.
set_max_delay -from [get_ports scan_en] [expr {4 * $core_period}]
