# SCAN ENABLE IN THE LAYOUT
# Read after func.sdc by placement and routing only. Held by case analysis, the scan_en tree
# carries no slew, so repair never sizes it. Here scan_en is left free, so that its nets carry
# slew and are repaired for it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Every path from scan_en is cut. Both sign-off modes hold scan_en constant by case analysis, so
# none of these paths is timed there, and the block has no capture mode at speed. Timed here,
# the paths to scan_out[7] and to the memory enables became the worst ends of repair, which then
# left the functional paths with less slack.
set_false_path -from [get_ports scan_en]

# HOLD AT THE INPUTS
# The top may drive an input with no driver cell and 0 ps of minimum delay. Sign-off times the
# inputs with a BUFx4 driver, which is worth at most 13.4 ps at any input of this block, so the
# layout repairs hold as if every input arrived 15 ps earlier. Setup is left as it is.
set_input_delay {*}$core_edge -min -15 $llr_inputs
set_input_delay {*}$core_edge -min -15 [get_ports {m_axis_dec_tready core_rst_n}]
set_input_delay {*}$core_edge -min -15 $core_scan_in
set_input_delay {*}$axi_edge -min -15 $axil_inputs
set_input_delay {*}$axi_edge -min -15 [get_ports {axi_rst_n scan_in[7]}]
