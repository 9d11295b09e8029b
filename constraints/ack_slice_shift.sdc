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

# Port budgets against the mean clock arrival. The scan chains take the top-side
# share from flat timing plus 50 ps, and less 20 ps for hold. The functional
# ports keep half the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 5180 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]

# Functional ports and the scan enable
set func_in [get_ports {scan_en desc_valid desc_data[*] evt_credit cfg_ack_delay[*] cfg_cnp_threshold[*] cfg_byte_threshold[*] tick rst_n}]
set func_out [get_ports {desc_credit[*] desc_open evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 5000 $func_in
set_input_delay {*}$outside -min 0 $func_in
set_output_delay {*}$outside -max 5000 $func_out
set_output_delay {*}$outside -min 0 $func_out
