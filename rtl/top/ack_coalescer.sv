// Acknowledgment coalescer

module ack_coalescer
  import ack_pkg::*;
  import ack_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg_phase,
  input  logic        desc_valid,
  // Bits 63:54 are reserved and ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        desc_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  // Chain 16 is stitched through the register block by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  localparam int DESC_LINK_W = $bits(desc_link_t);
  localparam int CREDIT_LINK_W = $bits(credit_link_t);
  localparam int EVT_LINK_W = $bits(evt_link_t);
  localparam int CFG_LINK_W = $bits(cfg_link_t);

  logic                         clk_reg;
  logic                         core_rst_n;
  logic                         port_rst_n;
  logic [SLICES-1:0]            rst_spine;
  logic                         rst_corr0;
  logic                         rst_corr3;

  logic                         head_valid;
  logic [SLICE_DESC_W+1:0]      head_data;
  logic                         head_pop;
  logic [SLICES-1:0]            dispatch_valid;
  logic [SLICE_DESC_W-1:0]      dispatch_data;
  logic [SLICES-1:0][BANKS-1:0] credit_return;
  logic [SLICES-1:0]            slice_open;
  logic                         all_open;

  logic [SLICES-1:0]            evt_valid;
  logic [SLICES-1:0][EVT_W-1:0] evt_data;
  logic [SLICES-1:0]            evt_credit;
  logic [SLICES-1:0][3:0][31:0] counts;

  logic [15:0]                  tick_period;
  logic [TICK_W-1:0]            ack_delay;
  logic [MARKS_W-1:0]           cnp_threshold;
  logic [BYTES_W-1:0]           byte_threshold;
  logic [15:0]                  cfg_tick_period;
  logic [TICK_W-1:0]            cfg_ack_delay;
  logic [MARKS_W-1:0]           cfg_cnp_threshold;
  logic [BYTES_W-1:0]           cfg_byte_threshold;
  logic                         tick;
  cfg_link_t                    cfg_link;

  desc_link_t   [SLICES-1:0]    desc_spine;
  desc_link_t                   desc_corr0;
  desc_link_t                   desc_corr3;
  logic         [SLICES-1:0]    evt_credit_spine;
  logic                         evt_credit_corr0;
  logic                         evt_credit_corr3;
  cfg_link_t    [SLICES-1:0]    cfg_spine;
  cfg_link_t                    cfg_corr0;
  cfg_link_t                    cfg_corr3;
  evt_link_t    [SLICES-1:0]    evt_slice;
  evt_link_t                    evt_corr0;
  evt_link_t                    evt_corr3;
  evt_link_t    [SLICES-1:0]    evt_spine;
  credit_link_t [SLICES-1:0]    credit_slice;
  credit_link_t                 credit_corr0;
  credit_link_t                 credit_corr3;
  credit_link_t [SLICES-1:0]    credit_spine;
  logic         [SLICES-1:0][7:0] slice_scan_out;

  // Clocks

  ack_clock_divider u_clk_div (
    .clk           (clk),
    .clk_reg_phase (clk_reg_phase),
    .clk_reg       (clk_reg)
  );

  // Core reset pipeline

  ack_station #(.WIDTH(1)) u_rst_in (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  // The port flip-flops also take the raw reset, so that they fall at its first edge.
  assign port_rst_n = rst_n && core_rst_n;

  // A reset station clears with its own input, which leaves a plain flip-flop. Every other
  // station is cleared by the reset station at its place, so that a core reset drops the links.
  ack_station #(.WIDTH(1)) u_rst_spine0 (.clk(clk), .rst_n(core_rst_n), .d(core_rst_n), .q(rst_spine[0]));
  ack_station #(.WIDTH(1)) u_rst_spine1 (.clk(clk), .rst_n(core_rst_n), .d(core_rst_n), .q(rst_spine[1]));
  ack_station #(.WIDTH(1)) u_rst_spine2 (.clk(clk), .rst_n(core_rst_n), .d(core_rst_n), .q(rst_spine[2]));
  ack_station #(.WIDTH(1)) u_rst_spine3 (.clk(clk), .rst_n(core_rst_n), .d(core_rst_n), .q(rst_spine[3]));
  ack_station #(.WIDTH(1)) u_rst_corr0 (.clk(clk), .rst_n(rst_spine[0]), .d(rst_spine[0]), .q(rst_corr0));
  ack_station #(.WIDTH(1)) u_rst_corr3 (.clk(clk), .rst_n(rst_spine[3]), .d(rst_spine[3]), .q(rst_corr3));

  // Descriptor path

  ack_desc_input #(
    .WIDTH (SLICE_DESC_W + 2)
  ) u_desc_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .open       (all_open),
    .desc_valid (desc_valid),
    .desc_data  (desc_data[SLICE_DESC_W+1:0]),
    .desc_ready (desc_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  ack_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .credit_return (credit_return),
    .slice_valid   (dispatch_valid),
    .slice_data    (dispatch_data)
  );

  // ignore credits from a slice that is not open
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign slice_open[s] = credit_spine[s].open;
    assign credit_return[s] = credit_spine[s].open ? credit_spine[s].credit : '0;
  end

  assign all_open = &slice_open;

  // Record path

  for (genvar s = 0; s < SLICES; s++) begin : g_evt
    assign evt_valid[s] = evt_spine[s].valid;
    assign evt_data[s] = evt_spine[s].data;
  end

  ack_event_arbiter u_event_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_credit (evt_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  ack_record_counters u_record_counters (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .counts    (counts)
  );

  // Registers

  // STATUS also takes the raw reset, so that it reads 0 from the first clk_reg edge of a core reset.
  ack_axi_regs u_axi_regs (
    .clk_reg        (clk_reg),
    .s_axi_aresetn  (s_axi_aresetn),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .counts         (counts),
    .status_open    (all_open && rst_n),
    .tick_period    (tick_period),
    .ack_delay      (ack_delay),
    .cnp_threshold  (cnp_threshold),
    .byte_threshold (byte_threshold)
  );

  // re-register the configuration on clk
  always_ff @(posedge clk) begin
    cfg_tick_period <= tick_period;
    cfg_ack_delay <= ack_delay;
    cfg_cnp_threshold <= cnp_threshold;
    cfg_byte_threshold <= byte_threshold;
  end

  ack_tick_gen u_tick_gen (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .period (cfg_tick_period),
    .tick   (tick)
  );

  assign cfg_link = '{
    ack_delay:      cfg_ack_delay,
    cnp_threshold:  cfg_cnp_threshold,
    byte_threshold: cfg_byte_threshold,
    tick:           tick
  };

  // Spine stations

  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_spine0 (.clk(clk), .rst_n(rst_spine[0]), .scan_en(scan_en), .d({dispatch_data, dispatch_valid[0]}), .q(desc_spine[0]));
  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_spine1 (.clk(clk), .rst_n(rst_spine[1]), .scan_en(scan_en), .d({dispatch_data, dispatch_valid[1]}), .q(desc_spine[1]));
  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_spine2 (.clk(clk), .rst_n(rst_spine[2]), .scan_en(scan_en), .d({dispatch_data, dispatch_valid[2]}), .q(desc_spine[2]));
  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_spine3 (.clk(clk), .rst_n(rst_spine[3]), .scan_en(scan_en), .d({dispatch_data, dispatch_valid[3]}), .q(desc_spine[3]));

  ack_station #(.WIDTH(1)) u_evt_credit_spine0 (.clk(clk), .rst_n(rst_spine[0]), .d(evt_credit[0]), .q(evt_credit_spine[0]));
  ack_station #(.WIDTH(1)) u_evt_credit_spine1 (.clk(clk), .rst_n(rst_spine[1]), .d(evt_credit[1]), .q(evt_credit_spine[1]));
  ack_station #(.WIDTH(1)) u_evt_credit_spine2 (.clk(clk), .rst_n(rst_spine[2]), .d(evt_credit[2]), .q(evt_credit_spine[2]));
  ack_station #(.WIDTH(1)) u_evt_credit_spine3 (.clk(clk), .rst_n(rst_spine[3]), .d(evt_credit[3]), .q(evt_credit_spine[3]));

  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_spine0 (.clk(clk), .rst_n(rst_spine[0]), .d(cfg_link), .q(cfg_spine[0]));
  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_spine1 (.clk(clk), .rst_n(rst_spine[1]), .d(cfg_link), .q(cfg_spine[1]));
  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_spine2 (.clk(clk), .rst_n(rst_spine[2]), .d(cfg_link), .q(cfg_spine[2]));
  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_spine3 (.clk(clk), .rst_n(rst_spine[3]), .d(cfg_link), .q(cfg_spine[3]));

  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_spine0 (.clk(clk), .rst_n(rst_spine[0]), .scan_en(scan_en), .d(evt_corr0), .q(evt_spine[0]));
  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_spine1 (.clk(clk), .rst_n(rst_spine[1]), .scan_en(scan_en), .d(evt_slice[1]), .q(evt_spine[1]));
  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_spine2 (.clk(clk), .rst_n(rst_spine[2]), .scan_en(scan_en), .d(evt_slice[2]), .q(evt_spine[2]));
  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_spine3 (.clk(clk), .rst_n(rst_spine[3]), .scan_en(scan_en), .d(evt_corr3), .q(evt_spine[3]));

  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_spine0 (.clk(clk), .rst_n(rst_spine[0]), .d(credit_corr0), .q(credit_spine[0]));
  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_spine1 (.clk(clk), .rst_n(rst_spine[1]), .d(credit_slice[1]), .q(credit_spine[1]));
  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_spine2 (.clk(clk), .rst_n(rst_spine[2]), .d(credit_slice[2]), .q(credit_spine[2]));
  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_spine3 (.clk(clk), .rst_n(rst_spine[3]), .d(credit_corr3), .q(credit_spine[3]));

  // Corridor stations of the outer slices

  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_corr0 (.clk(clk), .rst_n(rst_corr0), .scan_en(scan_en), .d(desc_spine[0]), .q(desc_corr0));
  ack_gated_station #(.WIDTH(DESC_LINK_W)) u_desc_corr3 (.clk(clk), .rst_n(rst_corr3), .scan_en(scan_en), .d(desc_spine[3]), .q(desc_corr3));

  ack_station #(.WIDTH(1)) u_evt_credit_corr0 (.clk(clk), .rst_n(rst_corr0), .d(evt_credit_spine[0]), .q(evt_credit_corr0));
  ack_station #(.WIDTH(1)) u_evt_credit_corr3 (.clk(clk), .rst_n(rst_corr3), .d(evt_credit_spine[3]), .q(evt_credit_corr3));

  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_corr0 (.clk(clk), .rst_n(rst_corr0), .d(cfg_spine[0]), .q(cfg_corr0));
  ack_station #(.WIDTH(CFG_LINK_W)) u_cfg_corr3 (.clk(clk), .rst_n(rst_corr3), .d(cfg_spine[3]), .q(cfg_corr3));

  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_corr0 (.clk(clk), .rst_n(rst_corr0), .scan_en(scan_en), .d(evt_slice[0]), .q(evt_corr0));
  ack_gated_station #(.WIDTH(EVT_LINK_W)) u_evt_corr3 (.clk(clk), .rst_n(rst_corr3), .scan_en(scan_en), .d(evt_slice[3]), .q(evt_corr3));

  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_corr0 (.clk(clk), .rst_n(rst_corr0), .d(credit_slice[0]), .q(credit_corr0));
  ack_station #(.WIDTH(CREDIT_LINK_W)) u_desc_credit_corr3 (.clk(clk), .rst_n(rst_corr3), .d(credit_slice[3]), .q(credit_corr3));

  // Slices, west to east

  ack_slice u_slice0 (
    .clk                (clk),
    .rst_n              (rst_corr0),
    .desc_valid         (desc_corr0.valid),
    .desc_data          (desc_corr0.data),
    .desc_credit        (credit_slice[0].credit),
    .desc_open          (credit_slice[0].open),
    .evt_valid          (evt_slice[0].valid),
    .evt_data           (evt_slice[0].data),
    .evt_credit         (evt_credit_corr0),
    .tick               (cfg_corr0.tick),
    .cfg_ack_delay      (cfg_corr0.ack_delay),
    .cfg_cnp_threshold  (cfg_corr0.cnp_threshold),
    .cfg_byte_threshold (cfg_corr0.byte_threshold),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (slice_scan_out[0])
  );

  ack_slice u_slice1 (
    .clk                (clk),
    .rst_n              (rst_spine[1]),
    .desc_valid         (desc_spine[1].valid),
    .desc_data          (desc_spine[1].data),
    .desc_credit        (credit_slice[1].credit),
    .desc_open          (credit_slice[1].open),
    .evt_valid          (evt_slice[1].valid),
    .evt_data           (evt_slice[1].data),
    .evt_credit         (evt_credit_spine[1]),
    .tick               (cfg_spine[1].tick),
    .cfg_ack_delay      (cfg_spine[1].ack_delay),
    .cfg_cnp_threshold  (cfg_spine[1].cnp_threshold),
    .cfg_byte_threshold (cfg_spine[1].byte_threshold),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_out[0]),
    .scan_out           (slice_scan_out[1])
  );

  ack_slice u_slice2 (
    .clk                (clk),
    .rst_n              (rst_spine[2]),
    .desc_valid         (desc_spine[2].valid),
    .desc_data          (desc_spine[2].data),
    .desc_credit        (credit_slice[2].credit),
    .desc_open          (credit_slice[2].open),
    .evt_valid          (evt_slice[2].valid),
    .evt_data           (evt_slice[2].data),
    .evt_credit         (evt_credit_spine[2]),
    .tick               (cfg_spine[2].tick),
    .cfg_ack_delay      (cfg_spine[2].ack_delay),
    .cfg_cnp_threshold  (cfg_spine[2].cnp_threshold),
    .cfg_byte_threshold (cfg_spine[2].byte_threshold),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_out[3]),
    .scan_out           (slice_scan_out[2])
  );

  ack_slice u_slice3 (
    .clk                (clk),
    .rst_n              (rst_corr3),
    .desc_valid         (desc_corr3.valid),
    .desc_data          (desc_corr3.data),
    .desc_credit        (credit_slice[3].credit),
    .desc_open          (credit_slice[3].open),
    .evt_valid          (evt_slice[3].valid),
    .evt_data           (evt_slice[3].data),
    .evt_credit         (evt_credit_corr3),
    .tick               (cfg_corr3.tick),
    .cfg_ack_delay      (cfg_corr3.ack_delay),
    .cfg_cnp_threshold  (cfg_corr3.cnp_threshold),
    .cfg_byte_threshold (cfg_corr3.byte_threshold),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (slice_scan_out[3])
  );

  // Scan chains through the slices

  assign scan_out[7:0] = slice_scan_out[1];
  assign scan_out[15:8] = slice_scan_out[2];
  assign scan_out[16] = 1'b0;

endmodule
