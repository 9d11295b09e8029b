# ack_slice settings

# Floorplan
# At QUEUE_DEPTH 22 the 25,917 cells take 5,182 um2 with scan flops and taps, so the rows need 9,596 um2
# at 54%. A height of 100 um keeps the die near 5:1, and rows beside the macros and halos then need 134 um.
set die_width 134.0
set die_height 100.0
# The core margin is 0.5 um rounded up to whole rows and sites
set core_margin 0.54
set macro_halo 1.0
set wheel_x 45.8

# Pins sit between 20 and 60 um from the east end; clk at the middle of the south edge
set pin_near 20.0
set pin_far 60.0
set pin_layer M5

# Routing layers, which scripts/check_floorplan.tcl holds to the limits
set min_route_layer M2
set max_route_layer M6
set supply_pin_layer M6

# Taps
set tap_distance 25
set row_min_width 14

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.2
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.6

# Placement
set place_density 0.62

# The flow leaves scan_en free and gives its paths 6 clk cycles (4.8 ns at 800 ps), as the top
# does. A single cycle asked the scan_en tree to reach every enable, the SRAM clock gates
# beside the macros too, within 325 ps of its 450 ps input budget, which it needs only at the
# 10 ns shift period. Sign-off holds scan_en by case analysis in both modes.
set scan_enable_cycles 6

# Clock tree. LVT buffers and wires on M5 and M6 keep the insertion delay within the slice's budget.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M5-M6
# The tree builder keeps 41 to 44 ps of the skew limit back for legalizing and routing, and wants
# a limit of 49 to 53 ps. Under that it balances the tree to a few ps by splitting its leaves,
# which took a third more buffers and 25 ps more insertion delay.
set clock_max_skew 55

# Delay cells that give a bank's stage gates back their own arrival once they share one net,
# slowest first, and the least shortfall that takes one
set stage_gate_delays {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set stage_gate_delay_min 6.0

# SRAM clock lead. Each SRAM's gate and buffer copy stand in for the two buffers above the
# registers that take its read data, and the gate is hung sram_lead_levels buffers higher still.
# The copy's threshold voltage then trims the lead at SS (their mean clock less the SRAM's, in
# ps) toward sram_lead. An RVT copy gives about 33 ps, which leaves every SRAM input over twice
# the hold margin at FF without a hold buffer. The SLVT copy's 50 ps saved no buffer and cost
# 18 ps of clock spread and 6 ps of address setup.
set sram_lead_levels 2
set sram_lead 35

# Timing repair, in ps
set setup_margin 20
set hold_margin 10

# Routing: the platform's share of each layer kept back from the global router
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
