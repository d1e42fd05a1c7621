# CLOCKS
set shift_period 10000.0

create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports core_clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# MODE
# Scan enable is held high so that every scan flop takes its scan input and the memories stay disabled.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file view is typical only, so its instances get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORTS
source /opt/signoff/sdc.tcl
set port_delay [expr {0.30 * $shift_period}]

# core_clk ports and scan chains 0 to 6
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_llr_tdata[*] s_axis_llr_tvalid s_axis_llr_tlast m_axis_dec_tready core_rst_n scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_llr_tready m_axis_dec_tdata[*] m_axis_dec_tvalid m_axis_dec_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# axi_clk ports and scan chain 7
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axi_rst_n scan_in[7]}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                            s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[7]}]
set_input_delay {*}$axi_edge -max $port_delay $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max $port_delay $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
