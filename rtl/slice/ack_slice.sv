// Coalescer slice

module ack_slice
  import ack_pkg::SLICE_DESC_W;
  import ack_pkg::EVT_W;
  import ack_pkg::EVT_DEPTH;
  import ack_pkg::BANKS;
  import ack_pkg::ENTRY_W;
  import ack_pkg::GROUP_W;
  import ack_pkg::GROUP_ENTRIES;
  import ack_pkg::SLICE_FLOW_W;
  import ack_pkg::TICK_W;
  import ack_pkg::MARKS_W;
  import ack_pkg::BYTES_W;
  import ack_pkg::slice_desc_t;
  import ack_pkg::arrival_t;
  import ack_pkg::evt_t;
#(
  parameter int QUEUE_DEPTH = ack_pkg::QUEUE_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    desc_valid,
  input  logic [SLICE_DESC_W-1:0] desc_data,
  output logic [BANKS-1:0]        desc_credit,
  output logic                    desc_open,
  output logic                    evt_valid,
  output logic [EVT_W-1:0]        evt_data,
  input  logic                    evt_credit,
  input  logic                    tick,
  input  logic [TICK_W-1:0]       cfg_ack_delay,
  input  logic [MARKS_W-1:0]      cfg_cnp_threshold,
  input  logic [BYTES_W-1:0]      cfg_byte_threshold,
  input  logic                    scan_en,
  // Scan is stitched after the floorplan, which also connects these.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out
);

  localparam int CREDIT_W = $clog2(EVT_DEPTH + 1);

  logic                                rst_q;
  logic                                desc_valid_q;
  slice_desc_t                         desc_q;
  logic                                evt_credit_q;
  logic                                tick_q;
  logic [TICK_W-1:0]                   ack_delay_q;
  logic [MARKS_W-1:0]                  cnp_threshold_q;
  logic [BYTES_W-1:0]                  byte_threshold_q;
  logic                                cnp_enable;

  logic                                fill_active;
  logic [ENTRY_W-1:0]                  fill_index;
  logic [CREDIT_W-1:0]                 evt_credits;
  logic                                evt_sent;
  evt_t                                evt_q;

  arrival_t                            arrival;
  logic [BANKS-1:0]                    push;
  logic [BANKS-1:0]                    head_valid;
  arrival_t [BANKS-1:0]                head_data;
  logic [BANKS-1:0]                    head_pop;

  logic [BANKS-1:0]                    tmr_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]       tmr_entry;
  logic [BANKS-1:0]                    tmr_take;
  logic [BANKS-1:0]                    tmr_busy;
  logic [TICK_W-1:0]                   cur_tick;
  logic [TICK_W-1:0]                   arm_tick;
  logic [BANKS-1:0]                    arm_valid;
  logic [BANKS-1:0][GROUP_W-1:0]       arm_group;
  logic [GROUP_W-1:0]                  scan_group;
  logic [BANKS-1:0][GROUP_ENTRIES-1:0] group_armed;

  logic [BANKS-1:0][ENTRY_W-1:0]       map_rd_entry;
  logic [BANKS-1:0]                    map_rd_armed;
  logic [BANKS-1:0]                    map_wr_en;
  logic [BANKS-1:0][ENTRY_W-1:0]       map_wr_entry;
  logic [BANKS-1:0]                    map_wr_armed;

  logic                                room;
  logic [BANKS-1:0]                    issue;
  logic [BANKS-1:0]                    done_quiet;
  logic [BANKS-1:0]                    ev_valid;
  evt_t [BANKS-1:0]                    ev_data;

  // register the inputs
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    desc_q <= desc_data;
    ack_delay_q <= cfg_ack_delay;
    cnp_threshold_q <= cfg_cnp_threshold;
    byte_threshold_q <= cfg_byte_threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_valid_q <= 1'b0;
      evt_credit_q <= 1'b0;
      tick_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      evt_credit_q <= evt_credit;
      tick_q <= tick;
    end
  end

  // Write zero to every bank entry and wheel slot after reset, then open
  // the descriptor link.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_active <= 1'b1;
      fill_index <= '0;
      desc_open <= 1'b0;
    end else begin
      if (fill_active) begin
        fill_index <= fill_index + 1'b1;
        if (&fill_index)
          fill_active <= 1'b0;
      end
      desc_open <= !fill_active;
    end
  end

  // A threshold of 0 turns congestion notification off. The test is made
  // once here, so that each bank only gates its compare with it.
  assign cnp_enable = cnp_threshold_q != '0;

  // steer each descriptor to its bank queue
  assign arrival.ack_req = desc_q.ack_req;
  assign arrival.ecn = desc_q.ecn;
  assign arrival.length = desc_q.length;
  assign arrival.psn = desc_q.psn;
  assign arrival.entry = desc_q.flow[SLICE_FLOW_W-1:2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign push[b] = desc_valid_q && desc_q.flow[1:0] == 2'(b);

    ack_ingress_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .push       (push[b]),
      .push_data  (arrival),
      .pop        (head_pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_data[b])
    );

    ack_bank_pipe #(
      .BANK (2'(b))
    ) u_pipe (
      .clk            (clk),
      .rst_n          (rst_q),
      .scan_en        (scan_en),
      .fill_active    (fill_active),
      .fill_index     (fill_index),
      .head_valid     (head_valid[b]),
      .head_data      (head_data[b]),
      .head_pop       (head_pop[b]),
      .tmr_valid      (tmr_valid[b]),
      .tmr_entry      (tmr_entry[b]),
      .tmr_take       (tmr_take[b]),
      .tmr_busy       (tmr_busy[b]),
      .room           (room),
      .issue          (issue[b]),
      .cur_tick       (cur_tick),
      .arm_tick       (arm_tick),
      .cnp_threshold  (cnp_threshold_q),
      .cnp_enable     (cnp_enable),
      .byte_threshold (byte_threshold_q),
      .map_rd_entry   (map_rd_entry[b]),
      .map_rd_armed   (map_rd_armed[b]),
      .map_wr_en      (map_wr_en[b]),
      .map_wr_entry   (map_wr_entry[b]),
      .map_wr_armed   (map_wr_armed[b]),
      .arm_valid      (arm_valid[b]),
      .arm_group      (arm_group[b]),
      .ev_valid       (ev_valid[b]),
      .ev_data        (ev_data[b]),
      .done_quiet     (done_quiet[b])
    );
  end

  // return one credit per freed queue entry
  always_ff @(posedge clk) begin
    if (!rst_q)
      desc_credit <= '0;
    else
      desc_credit <= head_pop;
  end

  ack_armed_map u_armed (
    .clk         (clk),
    .scan_en     (scan_en),
    .wr_en       (map_wr_en),
    .wr_entry    (map_wr_entry),
    .wr_armed    (map_wr_armed),
    .rd_entry    (map_rd_entry),
    .rd_armed    (map_rd_armed),
    .group       (scan_group),
    .group_armed (group_armed)
  );

  ack_timer_wheel u_wheel (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .fill_active   (fill_active),
    .fill_index    (fill_index),
    .tick          (tick_q),
    .cfg_ack_delay (ack_delay_q),
    .arm_valid     (arm_valid),
    .arm_group     (arm_group),
    .cur_tick      (cur_tick),
    .arm_tick      (arm_tick),
    .scan_group    (scan_group),
    .group_armed   (group_armed),
    .tmr_valid     (tmr_valid),
    .tmr_entry     (tmr_entry),
    .tmr_take      (tmr_take),
    .tmr_busy      (tmr_busy)
  );

  ack_event_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_events (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .issue      (issue),
    .done_quiet (done_quiet),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .room       (room),
    .send_ok    (evt_credits != '0),
    .sent       (evt_sent),
    .evt_valid  (evt_valid),
    .evt_data   (evt_q)
  );

  assign evt_data = evt_q;

  // count the top's free event buffer entries
  always_ff @(posedge clk) begin
    if (!rst_q)
      evt_credits <= CREDIT_W'(EVT_DEPTH);
    else
      evt_credits <= evt_credits - CREDIT_W'(evt_sent) + CREDIT_W'(evt_credit_q);
  end

  assign scan_out = '0;

endmodule
