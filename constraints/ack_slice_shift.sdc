# ack_slice scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift enabled
# Hold scan_en high in shift mode so that the chains through the scan inputs are timed.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, half the shift period, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set scan_ins [get_ports {scan_en scan_in[*]}]
set scan_outs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5000 $scan_ins
set_input_delay {*}$outside -min 0 $scan_ins
set_output_delay {*}$outside -max 5000 $scan_outs
set_output_delay {*}$outside -min 0 $scan_outs

# Functional ports
set func_in [get_ports {desc_valid desc_data[*] evt_credit cfg_ack_delay[*] cfg_cnp_threshold[*] cfg_byte_threshold[*] tick rst_n}]
set func_out [get_ports {desc_credit[*] desc_open evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 5000 $func_in
set_input_delay {*}$outside -min 0 $func_in
set_output_delay {*}$outside -max 5000 $func_out
set_output_delay {*}$outside -min 0 $func_out
