# ack_coalescer settings

# Floorplan, in um. The slice outline comes from its LEF, and the die follows
# from four slices, two channels, the spine and the edge margins.
set edge_margin 2.0
set channel_width 10.0
set spine_width 42.0
set corridor_height 10.5
set core_margin 0.54
set slice_orients {R0 R0 MY MY}
set macro_halo {1.0 0.54}

# Taps; row pieces narrower than this, in the channels and at the die edges, are dropped
set tap_distance 25
set row_min_width 12.0

# Corridor stations of the outer slices, by slice index, corridor and instance name
set corridor_stations {
    0 south {u_desc_corr0.* u_cfg_corr0.* u_desc_credit_corr0.* u_rst_corr0.*}
    0 north {u_evt_corr0.* u_evt_credit_corr0.*}
    3 south {u_desc_corr3.* u_cfg_corr3.* u_desc_credit_corr3.* u_rst_corr3.*}
    3 north {u_evt_corr3.* u_evt_credit_corr3.*}
}

# Pins by edge and stretch: the spine's span, or the south or north corridor
set pin_sides {
    bottom spine {desc_valid desc_data[*] desc_ready}
    top spine {rec_valid rec_data[*] rec_ready}
    left south {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* scan_en scan_in[0] scan_in[1]
        scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[16] scan_out[0]
        scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
        scan_out[16]}
    left north {s_axi_arvalid s_axi_arready s_axi_araddr[*] s_axi_r*}
    right south {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
        scan_in[14] scan_in[15] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
        scan_out[13] scan_out[14] scan_out[15]}
}
# rst_n sits beside clk: from the west edge its wire took about 200 um of the path into STATUS
set middle_pins {clk clk_reg_phase rst_n}
set pin_hor_layers {M4 M6}
set pin_ver_layer M5

# Routing layers
set min_route_layer M2
set max_route_layer M7
set supply_pin_layer M9

# Power grid: rails, then width and pitch of the straps
set rail_width 0.018
set m7_straps {0.544 10.8}
set m8_straps {1.6 5.4}
set m9_straps {1.6 10.8}

# M7 over each slice, which replaces the die's M7 there: straps at the die's pitch, and a
# cluster of two straps a net over the middle. The IR analysis feeds a slice at its middle,
# along its own M6 straps (1.3 ohm/um), so the cluster is what keeps that drop down.
set slice_m7_straps {0.544 10.8}
set slice_m7_cluster {0.544 1.6 2}

# Scan: the clk_reg divider's flip-flop stays out, chain 16 takes the register domain
set scan_exclude {u_clk_div.*}
set reg_chain 16

# Placement
set place_density 0.62

# Clock tree: LVT buffers, with the nets on M5 and M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M5-M6
set clock_max_skew 30
# Leaf slew aim at the registers, in ps. The builder's own aim follows the period, and at
# 800 ps its 33.1 ps (37.5 ps at 888.9 ps) took 24 more BUFx16f into the top's tree and its clock
# network power 2.7% past the clock ratio (build F5); release 1.4's aim keeps the tree's size.
set clock_max_slew 37.5
set clock_no_inverters 1

# Build each tree as early as it can be. The tree builder otherwise delayed clk_reg's tree by
# up to 53 ps to spare hold buffers on paths from clk, which made clk_reg 645 ps late at SS.
set clock_no_hold_wait 1

# Corners on whose mean arrival the taps are balanced against the slices' flip-flops. The
# insertion and skew aims are judged at SS, where the delay cells are relatively slower than
# the slices' wire, so a balance on the mean of SS and FF left the spine 26 ps late at SS.
set clock_balance_corners {slow}
# How far the top's register groups sit after the slices' mean flip-flop at SS, in ps. A slice's
# flip-flops spread 31 ps, most of it after their mean, and with the groups on the mean the
# top's earliest registers set the flat flip-flop skew at 35.8 ps against 35 ps (build F7).
set clock_group_lag 6.0
set gate_balance_corners {slow fast}
set clock_delay_cell BUFx2_ASAP7_75t_L
set peer_delay_from 10.0
set gate_delay_step 20.0

# clk_reg's gate, and how far clk_reg's registers sit after the spine's, in ps at SS. Paths from
# clk into clk_reg need that much more hold, and the port paths into clk_reg gain it; the worst
# of them runs from rst_n into STATUS.
set register_clock_gate u_clk_div.u_gate.u_icg
set register_clock_offset 15

# clk_reg's tap runs through a chain of delay cells, which are relatively faster at FF than the
# spine's tree. Balanced at SS alone, clk_reg came 17.6 ps before the spine at FF, and the paths
# from clk_reg's configuration registers into clk took 105 hold buffers. Its offset is therefore
# held on the mean of both corners.
set register_balance_corners {slow fast}

# The flow leaves scan_en free and gives its paths 6 clk cycles (4.8 ns at 800 ps), so that its
# tree across the die stays bounded. The specification holds scan_en low in functional mode,
# and it changes only in shift mode, whose clock period is 10 ns, so the 4.8 ns bound is the
# tighter one. Sign-off holds scan_en by case analysis in both modes.
set scan_enable_cycles 6

# Timing repair, in ps
set setup_margin 10
set hold_margin 10
# Hold margin before the ECO stage, which balances the taps again on the extracted wires and
# moves clk_reg by up to 20 ps. Hold repaired to the full margin before then was up to 40 ps
# more than the final clocks needed on paths from clk into clk_reg.
set early_hold_margin -20

# Routing: the share of each layer kept back from the global router
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
