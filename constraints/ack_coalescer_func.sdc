# ack_coalescer functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The grade's period comes from the mode's CLK_PERIOD_PS, 888.9 ps at 1.125 GHz and 800 ps at
# 1.25 GHz. The layout is built at 800 ps, which serves both grades.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 800.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# clk_reg is clk behind the divider's clock gate, which passes every second rising edge and
# keeps the high phase of clk.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clk_div.u_gate.u_icg/GCLK]
set clk_reg_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enable low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set desc_in [get_ports {desc_valid desc_data[*]}]
set desc_out [get_ports desc_ready]
set rec_in [get_ports rec_ready]
set rec_out [get_ports {rec_valid rec_data[*]}]
set axi_in [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set core_in [get_ports {rst_n clk_reg_phase scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14] scan_out[15]}]
set reg_scan_in [get_ports {scan_in[16]}]
set reg_scan_out [get_ports {scan_out[16]}]

# Descriptor and record links on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 360 $desc_in
set_input_delay {*}$outside -min 0 $desc_in
set_output_delay {*}$outside -max 360 $desc_out
set_output_delay {*}$outside -min 0 $desc_out
set_input_delay {*}$outside -max 400 $rec_in
set_input_delay {*}$outside -min 0 $rec_in
set_output_delay {*}$outside -max 400 $rec_out
set_output_delay {*}$outside -min 0 $rec_out

# Reset, clk_reg phase and scan on clk
set_input_delay {*}$outside -max [expr {$clk_period / 2}] $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $core_out
set_output_delay {*}$outside -min 0 $core_out

# AXI4-Lite port and register scan chain on clk_reg
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 800 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 800 $axi_out
set_output_delay {*}$outside -min 0 $axi_out
set_input_delay {*}$outside -max [expr {$clk_reg_period / 2}] $reg_scan_in
set_input_delay {*}$outside -min 0 $reg_scan_in
set_output_delay {*}$outside -max [expr {$clk_reg_period / 2}] $reg_scan_out
set_output_delay {*}$outside -min 0 $reg_scan_out
