// Port probe P1 of ack_coalescer's RTL, kept as the record of that run and
// not part of the test suite: the coalesced ACK window, the tick advance lag,
// the scanner under record back-pressure, an ACK_DELAY write during the state
// fill, STATUS at the end of the fill, a BYTE_THRESHOLD write in mid-traffic
// and a counter read in a core reset. Edge numbers count clk rising edges.
`timescale 1ns/1ps
module port_probe;
  logic clk = 0, rst_n = 0, clk_reg_phase = 0;
  logic desc_valid = 0; logic [63:0] desc_data = 0; wire desc_ready;
  wire rec_valid; wire [63:0] rec_data; logic rec_ready = 1;
  logic aresetn = 0, awvalid = 0, wvalid = 0, bready = 1, arvalid = 0, rready = 1;
  logic [7:0] awaddr = 0, araddr = 0; logic [31:0] wdata = 0; logic [3:0] wstrb = 4'hf;
  wire awready, wready, bvalid, arready, rvalid; wire [1:0] bresp, rresp; wire [31:0] rdata;
  logic scan_en = 0; logic [16:0] scan_in = 0; wire [16:0] scan_out;

  ack_coalescer dut (
    .clk(clk), .rst_n(rst_n), .clk_reg_phase(clk_reg_phase),
    .desc_valid(desc_valid), .desc_data(desc_data), .desc_ready(desc_ready),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_ready(rec_ready),
    .s_axi_aresetn(aresetn),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  real period = 0.8;
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin #(period * 0.5 * 1ns) clk = 1; #(period * 0.5 * 1ns) clk = 0; end
  end
  always @(negedge clk) clk_reg_phase = !clk_reg_phase;

  // Number of the clk edge being sampled: blocks on posedge read the number of
  // their own edge, blocks on negedge read that of the edge before plus one.
  longint cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // tick edges at the top and tick advances in each slice
  longint tick_edges[$];
  longint adv_cycle[4][256];
  int     adv_seen[4];
  longint lag_min[4], lag_max[4];
  logic [3:0] adv;
  logic [7:0] cts[4];
  assign adv = {dut.u_slice3.u_wheel.advance, dut.u_slice2.u_wheel.advance,
                dut.u_slice1.u_wheel.advance, dut.u_slice0.u_wheel.advance};
  assign cts[0] = dut.u_slice0.u_wheel.cur_tick;
  assign cts[1] = dut.u_slice1.u_wheel.cur_tick;
  assign cts[2] = dut.u_slice2.u_wheel.cur_tick;
  assign cts[3] = dut.u_slice3.u_wheel.cur_tick;
  initial for (int s = 0; s < 4; s++) begin lag_min[s] = 1 << 30; lag_max[s] = -1; end
  always @(posedge clk) begin
    if (dut.tick) tick_edges.push_back(cyc);
    for (int s = 0; s < 4; s++) if (adv[s]) begin
      longint lag;
      adv_cycle[s][8'(cts[s] + 1)] = cyc;
      adv_seen[s]++;
      if (tick_edges.size() > 0) begin
        lag = cyc - tick_edges[$];
        if (lag < lag_min[s]) lag_min[s] = lag;
        if (lag > lag_max[s]) lag_max[s] = lag;
      end
    end
  end

  // descriptors: a queue of words, offered back to back
  logic [63:0] dq[$];
  longint desc_cycle[4096];
  int     desc_tick[4096];
  always @(posedge clk) if (desc_valid && desc_ready) begin
    desc_cycle[desc_data[11:0]] = cyc;
    desc_tick[desc_data[11:0]] = int'(cts[desc_data[1:0]]);
    void'(dq.pop_front());
  end
  always @(negedge clk) begin
    desc_valid = dq.size() != 0;
    desc_data = desc_valid ? dq[0] : 64'd0;
  end
  function automatic logic [63:0] desc(int flow, int psn, int len, bit ack_req);
    return {10'd0, ack_req, 1'b0, 16'(len), 24'(psn), 12'(flow)};
  endfunction

  // records
  longint rec_cycle[4096];
  longint rec_cycle_any[4096];
  int     rec_timer[4096];
  int     timer_records = 0;
  int     records = 0;
  int     errors = 0;
  bit     rec_toggle = 0;
  always @(posedge clk) if (rec_valid && rec_ready) begin
    records++;
    rec_cycle_any[rec_data[11:0]] = cyc;
    if (rec_data[62]) begin
      timer_records++;
      rec_timer[rec_data[11:0]]++;
      rec_cycle[rec_data[11:0]] = cyc;
      if (!rec_data[59] || !rec_data[56]) begin
        $display("ERROR timer record of flow %0d without ack and due", rec_data[11:0]);
        errors++;
      end
    end
  end
  always @(negedge clk) if (rec_toggle) rec_ready = !rec_ready;

  task automatic cycles(int n); repeat (n) @(negedge clk); endtask

  // AXI4-Lite write and read: returns the clk edge that accepted the address
  task automatic axi_write(input logic [7:0] a, input logic [31:0] d, output longint acc);
    awaddr = a; wdata = d; awvalid = 1; wvalid = 1;
    do @(posedge dut.clk_reg); while (!awready);
    acc = cyc;
    @(negedge clk); awvalid = 0; wvalid = 0;
  endtask

  task automatic axi_read(input logic [7:0] a, output longint acc, output logic [31:0] d);
    araddr = a; arvalid = 1;
    do @(posedge dut.clk_reg); while (!arready);
    acc = cyc;
    @(negedge clk); arvalid = 0;
    while (!rvalid) @(negedge clk);
    d = rdata;
  endtask

  task automatic wait_tick();
    int n;
    n = tick_edges.size();
    while (tick_edges.size() == n) @(negedge clk);
  endtask

  task automatic report_lag();
    for (int s = 0; s < 4; s++)
      $display("slice %0d: %0d tick advances, %0d to %0d clk edges after the last tick", s, adv_seen[s], lag_min[s], lag_max[s]);
  endtask

  string which = "window";
  int    start = 0;
  int    offset = 0;
  longint acc, ready_edge;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("case=%s", which));
    void'($value$plusargs("start=%d", start));
    void'($value$plusargs("offset=%d", offset));
    cycles(20); aresetn = 1;
    cycles(offset); rst_n = 1;

    if (which == "fill") begin
      // ACK_DELAY 5 written near the end of the state fill
      while (cyc < start) @(negedge clk);
      axi_write(8'h04, 5, acc);
      while (!desc_ready) @(negedge clk);
      ready_edge = cyc - 1;
      $display("fill: bvalid rises on edge %0d, desc_ready on edge %0d (%0d before); first arm slot per slice %0d %0d %0d %0d",
        acc, ready_edge, ready_edge - acc, dut.u_slice0.u_wheel.arm_tick, dut.u_slice1.u_wheel.arm_tick,
        dut.u_slice2.u_wheel.arm_tick, dut.u_slice3.u_wheel.arm_tick);
    end else if (which == "status") begin
      // STATUS read near the end of the state fill
      while (cyc < start) @(negedge clk);
      axi_read(8'h10, acc, value);
      while (!desc_ready) @(negedge clk);
      ready_edge = cyc - 1;
      $display("status: read accepted on edge %0d returns %0d; desc_ready rises on edge %0d", acc, value, ready_edge);
    end else begin
      while (!desc_ready) @(negedge clk);
      $display("desc_ready rises on edge %0d", cyc - 1);
    end

    if (which == "window") begin
      // register defaults; 24 fresh flows at 24 phases of one tick period, twice
      wait_tick(); wait_tick();
      for (int p = 0; p < 2; p++) begin
        longint t0;
        wait_tick(); t0 = tick_edges[$];
        for (int i = 0; i < 24; i++) begin
          while (cyc < t0 + 1 + 47 * i + 23 * p) @(negedge clk);
          dq.push_back(desc(16 + 24 * p + i, 100, 64, 0));
        end
      end
      while (timer_records < 48 && cyc < 40000) @(negedge clk);
      begin
        longint d, dmin, dmax;
        int under;
        dmin = 1 << 30; dmax = 0; under = 0;
        for (int f = 16; f < 64; f++) begin
          d = rec_cycle[f] - desc_cycle[f];
          if (rec_timer[f] != 1) begin
            $display("ERROR flow %0d has %0d timer records", f, rec_timer[f]);
            errors++;
          end
          if (d < dmin) dmin = d;
          if (d > dmax) dmax = d;
          if (d < 9000) under++;
        end
        $display("window: %0d timer records of 48 flows, %0d records in all; descriptor to timer ACK %0d to %0d cycles; %0d of 48 under 9,000",
                 timer_records, records, dmin, dmax, under);
      end
      report_lag();
    end else if (which == "pressure") begin
      // TICK_PERIOD 1000, ACK_DELAY 2; one flow armed in each bank right after a
      // tick, then ack_req descriptors to every bank in turn, rec_ready in every
      // second cycle
      int psn[16];
      longint late, late_min, late_max, due_adv;
      late_min = 1 << 30; late_max = 0;
      axi_write(8'h00, 1000, acc);
      cycles(4);
      axi_write(8'h04, 2, acc);
      wait_tick(); wait_tick();
      cycles(10);
      for (int k = 0; k < 16; k++) dq.push_back(desc(16 + k, 0, 64, 0));
      while (dq.size() != 0) @(negedge clk);
      rec_toggle = 1;
      for (int k = 0; k < 16; k++) psn[k] = 0;
      fork
        forever begin
          @(negedge clk);
          if (dq.size() < 2)
            for (int k = 0; k < 16; k++) begin dq.push_back(desc(32 + k, psn[k], 64, 1)); psn[k]++; end
        end
      join_none
      while (timer_records < 16 && cyc < 40000) @(negedge clk);
      for (int f = 16; f < 32; f++) begin
        due_adv = adv_cycle[f % 4][8'(desc_tick[f] + 2)];
        if (rec_timer[f] != 1) begin
          $display("ERROR flow %0d has %0d timer records", f, rec_timer[f]);
          errors++;
        end else begin
          late = rec_cycle[f] - due_adv;
          if (late < late_min) late_min = late;
          if (late > late_max) late_max = late;
        end
      end
      $display("pressure: %0d timer records of 16; due tick advance to timer ACK %0d to %0d cycles; %0d records by edge %0d",
               timer_records, late_min, late_max, records, cyc);
      report_lag();
    end else if (which == "thresh") begin
      // fresh flows of 64 bytes, one per cycle; BYTE_THRESHOLD 64 acknowledges each at once
      longint new_min, old_max;
      fork
        for (int k = 0; k < 600; k++) begin
          dq.push_back(desc(16 + k, 7, 64, 0));
          @(negedge clk);
        end
      join_none
      while (cyc < start) @(negedge clk);
      axi_write(8'h0C, 64, acc);
      cycles(800);
      new_min = 1 << 30; old_max = -1;
      for (int f = 16; f < 616; f++) begin
        if (rec_cycle_any[f] != 0 && desc_cycle[f] < new_min) new_min = desc_cycle[f];
        if (rec_cycle_any[f] == 0 && desc_cycle[f] > old_max) old_max = desc_cycle[f];
      end
      $display("thresh: bvalid rises on edge %0d; old value up to a descriptor transferred on edge %0d (%0d), new value from edge %0d (%0d)",
               acc, old_max, old_max - acc, new_min, new_min - acc);
    end else if (which == "counters") begin
      // 20 ACKs from slice 0, then ACK_COUNT of slice 0 read in a core reset
      longint low;
      for (int k = 0; k < 20; k++) dq.push_back(desc(16 + 4 * k, 7, 64, 1));
      cycles(100);
      while (cyc < start) @(negedge clk);
      rst_n = 0; low = cyc;
      cycles(offset);
      axi_read(8'h40, acc, value);
      $display("counters: read accepted on edge %0d, edge %0d of those that sample rst_n low, returns %0d", acc, acc - low + 1, value);
    end
    if (errors != 0) $display("port_probe: %0d errors", errors);
    $finish;
  end
endmodule
