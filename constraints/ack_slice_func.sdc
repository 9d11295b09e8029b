# ack_slice functional mode

# Core clock
# The grade's period comes from the mode's CLK_PERIOD_PS, 888.9 ps at 1.125 GHz and 800 ps at
# 1.25 GHz. The layout is built at 800 ps, which serves both grades.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 800.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan held off
# Hold scan_en low in functional mode so that only the functional D paths are timed.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets come from the flat timing of the routed levels at 800 ps: the top-side
# share of each group's worst path plus 50 ps for setup, rounded up to 10 ps, and
# no more than leaves the slice's own worst path through the group its slack. The
# event link's valid and data leave through different paths on both sides, so each
# has its own budget. For hold, the earliest arrival or hold need less 20 ps, in
# steps of 10 ps and never above 0. A hold budget above 0 would hold only in this
# mode, since shift mode times the same ports with 0.

# Descriptor link
set desc_in [get_ports {desc_valid desc_data[*]}]
set desc_out [get_ports {desc_credit[*] desc_open}]
set_input_delay {*}$outside -max 280 $desc_in
set_input_delay {*}$outside -min 0 $desc_in
set_output_delay {*}$outside -max 180 $desc_out
set_output_delay {*}$outside -min -30 $desc_out

# Event link
set evt_in [get_ports evt_credit]
set evt_valid_out [get_ports evt_valid]
set evt_data_out [get_ports {evt_data[*]}]
set_input_delay {*}$outside -max 450 $evt_in
set_input_delay {*}$outside -min 0 $evt_in
set_output_delay {*}$outside -max 410 $evt_valid_out
set_output_delay {*}$outside -min -40 $evt_valid_out
set_output_delay {*}$outside -max 220 $evt_data_out
set_output_delay {*}$outside -min -40 $evt_data_out

# Configuration
set cfg_in [get_ports {cfg_ack_delay[*] cfg_cnp_threshold[*] cfg_byte_threshold[*]}]
set_input_delay {*}$outside -max 330 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in

# Tick and reset
set_input_delay {*}$outside -max 310 [get_ports tick]
set_input_delay {*}$outside -min 0 [get_ports tick]
set_input_delay {*}$outside -max 340 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan, which has no path in this mode because scan_en is held low. The hold
# budgets are those of shift mode, because the flow repairs hold on these
# constraints with scan_en free.
set scan_ins [get_ports {scan_en scan_in[*]}]
set scan_outs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 450 $scan_ins
set_input_delay {*}$outside -min -10 $scan_ins
set_output_delay {*}$outside -max 450 $scan_outs
set_output_delay {*}$outside -min -10 $scan_outs
