// Bank read-modify-write pipeline

module ack_bank_pipe
  import ack_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                fill_active,
  input  logic [ENTRY_W-1:0]  fill_index,
  input  logic                head_valid,
  input  arrival_t            head_data,
  output logic                head_pop,
  input  logic                tmr_valid,
  input  logic [ENTRY_W-1:0]  tmr_entry,
  output logic                tmr_take,
  output logic                tmr_busy,
  input  logic                room,
  output logic                issue,
  input  logic [TICK_W-1:0]   cur_tick,
  input  logic [TICK_W-1:0]   arm_tick,
  input  logic [MARKS_W-1:0]  cnp_threshold,
  input  logic                cnp_enable,
  input  logic [BYTES_W-1:0]  byte_threshold,
  output logic [ENTRY_W-1:0]  map_rd_entry,
  input  logic                map_rd_armed,
  output logic                map_wr_en,
  output logic [ENTRY_W-1:0]  map_wr_entry,
  output logic                map_wr_armed,
  output logic                arm_valid,
  output logic [GROUP_W-1:0]  arm_group,
  output logic                ev_valid,
  output evt_t                ev_data,
  output logic                done_quiet
);

  localparam int WAIT_W = $clog2(FORCE_WAIT + 1);

  logic                ram_ce;
  logic                ram_we;
  logic [ENTRY_W-1:0]  ram_addr;
  entry_t              ram_wdata;
  // The spare bits of the word are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  entry_t              ram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  logic [WAIT_W-1:0]   wait_count;
  logic                force_timer;
  logic                port_free;

  logic                s1_valid;
  logic                s1_timer;
  arrival_t            s1_op;
  logic                s1_hit_young;
  logic                s1_sel_young;
  logic                s1_hit_old;

  logic                s2_valid;
  logic                s2_timer;
  arrival_t            s2_op;
  logic                s2_sel_young;
  logic                s2_hit_old;
  logic                s2_armed;
  logic                s2_byte_check;
  logic [BYTES_W:0]    s2_byte_room;
  flow_state_t         read_data;

  logic                ram_clk;
  logic                op_clk;
  logic                read_clk;
  logic                update_clk;
  logic                prev_clk;

  logic                wb_write;
  logic [ENTRY_W-1:0]  wb_entry;
  flow_state_t         wb_data;
  logic                wb_armed;
  flow_state_t         prev_data;
  logic                prev_armed;

  flow_state_t         state;
  logic                armed;
  flow_state_t         next_state;
  logic                next_armed;
  logic                upd_write;
  logic                upd_arm;
  logic                upd_ev_valid;
  bank_evt_t           upd_ev;
  bank_evt_t           ev_q;

  // Choose the issue. Write-backs own the port in the cycle after the update,
  // arrivals come before timer operations unless one has waited too long.
  assign force_timer = wait_count == WAIT_W'(FORCE_WAIT);
  assign port_free = !fill_active && !wb_write && room;
  assign tmr_take = port_free && tmr_valid && (force_timer || !head_valid);
  assign head_pop = port_free && head_valid && !tmr_take;
  assign issue = tmr_take || head_pop;

  // count the wait of the pending timer operation
  always_ff @(posedge clk) begin
    if (!rst_n || !tmr_valid || tmr_take)
      wait_count <= '0;
    else if (!force_timer)
      wait_count <= wait_count + 1'b1;
  end

  // drive the SRAM port
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = tmr_take ? tmr_entry : head_data.entry;
    ram_wdata = '{spare: 2'b00, state: wb_data};
    if (fill_active) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = fill_index;
      ram_wdata = '0;
    end else if (wb_write) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = wb_entry;
    end else if (issue)
      ram_ce = 1'b1;
  end

  // The macro takes a clock edge only when its chip enable is set.
  ack_clock_gate u_ram_cg (
    .clk     (clk),
    .enable  (ram_ce),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  ack_sram_256x64 u_ram (
    .clk   (ram_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_timer <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_timer <= tmr_take;
    end
  end

  ack_clock_gate u_op_cg (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    s1_op <= head_data;
    s1_op.entry <= tmr_take ? tmr_entry : head_data.entry;
  end

  // Compare with the two older updates whose writes this read will miss, so
  // that the update stage selects from registered flags.
  assign s1_hit_young = s2_valid && s2_op.entry == s1_op.entry;
  assign s1_sel_young = s1_hit_young && upd_write;
  assign s1_hit_old = wb_write && wb_entry == s1_op.entry;
  assign map_rd_entry = s1_op.entry;

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_timer <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_timer <= s1_timer;
    end
  end

  ack_clock_gate u_read_cg (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s2_op <= s1_op;
    s2_sel_young <= s1_sel_young;
    s2_hit_old <= s1_hit_old;
    s2_armed <= map_rd_armed;
    s2_byte_check <= byte_threshold != '0;
    s2_byte_room <= {1'b0, byte_threshold} - {5'd0, s1_op.length};
  end

  // Keep the read data on the free clock beside the macro, because the
  // macro's clock is levelled against it.
  always_ff @(posedge clk) begin
    if (s1_valid)
      read_data <= ram_rdata.state;
  end

  assign tmr_busy = s1_timer;

  // forward the newer of the two updates not yet in the SRAM
  always_comb begin
    if (s2_sel_young) begin
      state = wb_data;
      armed = wb_armed;
    end else if (s2_hit_old) begin
      state = prev_data;
      armed = prev_armed;
    end else begin
      state = read_data;
      armed = s2_armed;
    end
  end

  ack_flow_update u_update (
    .is_timer       (s2_timer),
    .arrival        (s2_op),
    .state          (state),
    .armed          (armed),
    .cur_tick       (cur_tick),
    .arm_tick       (arm_tick),
    .cnp_threshold  (cnp_threshold),
    .cnp_enable     (cnp_enable),
    .byte_check     (s2_byte_check),
    .byte_room      (s2_byte_room),
    .next_state     (next_state),
    .next_armed     (next_armed),
    .write          (upd_write),
    .arm            (upd_arm),
    .ev_valid       (upd_ev_valid),
    .ev             (upd_ev)
  );

  assign arm_valid = s2_valid && upd_arm;
  assign arm_group = s2_op.entry[ENTRY_W-1 -: GROUP_W];

  // write-back and event stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write <= 1'b0;
      ev_valid <= 1'b0;
      done_quiet <= 1'b0;
    end else begin
      wb_write <= s2_valid && upd_write;
      ev_valid <= s2_valid && upd_ev_valid;
      done_quiet <= s2_valid && !upd_ev_valid;
    end
  end

  ack_clock_gate u_update_cg (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    wb_data <= next_state;
    wb_armed <= next_armed;
    ev_q <= upd_ev;
  end

  ack_clock_gate u_prev_cg (
    .clk     (clk),
    .enable  (wb_write),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_data <= wb_data;
    prev_armed <= wb_armed;
  end

  // the event register holds the entry of the write-back too
  assign wb_entry = ev_q.entry;

  assign ev_data.flags = ev_q.flags;
  assign ev_data.bytes = ev_q.bytes;
  assign ev_data.psn = ev_q.psn;
  assign ev_data.flow = {ev_q.entry, BANK};

  // The armed map is written with the SRAM, so both stay in step.
  assign map_wr_en = fill_active || wb_write;
  assign map_wr_entry = fill_active ? fill_index : wb_entry;
  assign map_wr_armed = !fill_active && wb_armed;

endmodule
