# CLOCKS
set core_period 1111.0
set axi_period 2222.0

# Both waveforms start at 0, so axi_clk rises with every other core_clk edge and the paths
# between the two domains are timed as synchronous ones.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# MODE
# Scan enable is held low because shift is timed in its own mode at 100 MHz.
set_case_analysis 0 [get_ports scan_en]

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

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# soft input
set llr_inputs [get_ports {s_axis_llr_tdata[*] s_axis_llr_tvalid s_axis_llr_tlast}]
set_input_delay {*}$core_edge -max 450 $llr_inputs
set_input_delay {*}$core_edge -min 0 $llr_inputs
set_output_delay {*}$core_edge -max 450 [get_ports s_axis_llr_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_llr_tready]

# decisions
set dec_outputs [get_ports {m_axis_dec_tdata[*] m_axis_dec_tvalid m_axis_dec_tlast}]
set_output_delay {*}$core_edge -max 500 $dec_outputs
set_output_delay {*}$core_edge -min 0 $dec_outputs
set_input_delay {*}$core_edge -max 500 [get_ports m_axis_dec_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_dec_tready]

# reset
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.30 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# AXI_CLK PORTS
set axi_edge [at_mean_arrival axi_clk]

# register interface and interrupt
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axi_edge -max 1000 $axil_inputs
set_input_delay {*}$axi_edge -min 0 $axil_inputs
set_output_delay {*}$axi_edge -max 1000 $axil_outputs
set_output_delay {*}$axi_edge -min 0 $axil_outputs

# reset
set_input_delay {*}$axi_edge -max [expr {0.50 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# scan chain 7
set_input_delay {*}$axi_edge -max [expr {0.30 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max [expr {0.30 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[7]}]
