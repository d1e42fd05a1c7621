# Every input 40 ps ahead of the mean clock arrival, a top that the input hold check must refuse.
set_input_delay {*}$core_edge -min -40 $llr_inputs
set_input_delay {*}$core_edge -min -40 [get_ports {m_axis_dec_tready core_rst_n}]
set_input_delay {*}$core_edge -min -40 $core_scan_in
set_input_delay {*}$axi_edge -min -40 $axil_inputs
set_input_delay {*}$axi_edge -min -40 [get_ports {axi_rst_n scan_in[7]}]
