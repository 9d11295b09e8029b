// Clock gating testbench

module ack_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ack_ref_pkg::desc_t;
  import ack_ref_pkg::rec_t;
  import ack_ref_pkg::rec_text;
  import ack_ref_pkg::desc_text;

  localparam int RESET_CYCLES = 16;
  localparam int FILL_LIMIT = 300;
  localparam int RECORD_LIMIT = 40;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_reg_phase = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b1;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [16:0] scan_out;

  ack_coalescer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg_phase (clk_reg_phase),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'h00),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'h00),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out)
  );

  string  test_name = "pulse";
  int     errors = 0;
  longint cycle = 0;
  longint watchdog = 40000;

  // Clock
  initial begin
    real period;
    period = 0.8889;
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period * 0.5 * 1ns) clk = 1'b1;
      #(period * 0.5 * 1ns) clk = 1'b0;
    end
  end

  always @(negedge clk)
    clk_reg_phase = !clk_reg_phase;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void say(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_test();
    say($sformatf("%0d errors", errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Random numbers, the same in every simulator
  longint unsigned rng = 64'h6a09e667f3bcc909;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  // Records and descriptors seen at the clk edge
  rec_t   records[$];
  longint record_cycles[$];
  longint accept_cycle = -1;
  longint desc_count = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && $isunknown({desc_ready, rec_valid}))
      fail($sformatf("desc_ready %b rec_valid %b unknown", desc_ready, rec_valid));
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      records.push_back(rec_t'(rec_data));
      record_cycles.push_back(cycle);
    end
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      accept_cycle = cycle;
      desc_count++;
    end
    if (cycle >= watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_test();
    end
  end

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // Present one descriptor and wait for its transfer
  task automatic send(desc_t d);
    longint seen;
    int waited;
    seen = desc_count;
    desc_data = d;
    desc_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (desc_count == seen && waited < FILL_LIMIT + 100);
    desc_valid = 1'b0;
    if (desc_count == seen)
      fail($sformatf("descriptor not taken: %s", desc_text(d)));
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < FILL_LIMIT + 100) begin
      cycles(1);
      waited++;
    end
    if (desc_ready !== 1'b1)
      fail($sformatf("desc_ready still low %0d cycles after the reset", waited));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_open();
    say("out of reset, desc_ready high");
  endtask

  function automatic desc_t make(int flow, bit [23:0] psn, int length);
    desc_t d;
    d = '0;
    d.flow = 12'(flow);
    d.psn = psn;
    d.length = 16'(length);
    d.ack_req = 1'b1;
    return d;
  endfunction

  // The ACK that an ack_req descriptor gets from a flow that it opens
  function automatic rec_t first_ack(desc_t d);
    rec_t r;
    r = '0;
    r.flow = d.flow;
    r.psn = d.psn;
    r.bytes = 20'(d.length);
    r.ack = 1'b1;
    r.req = 1'b1;
    return r;
  endfunction

  // The core reset pulses last one cycle, shorter than the 8-cycle minimum,
  // because from the second cycle of a slice reset the state fill stops every
  // bank from issuing, and only a one-cycle reset shows whether an operation
  // issued in the reset cycle is dropped. Each pulse comes 0 to 4 cycles after
  // the transfer of one descriptor, while the descriptor is still inside its
  // slice and no event is on its way back to the top.
  localparam int PULSE_OFFSETS = 5;

  task automatic test_pulse();
    desc_t  first;
    desc_t  second;
    longint pulse;
    int     flow;
    int     entry;
    int     dropped;
    entry = 16;
    say("one-cycle core reset pulses behind one descriptor in each bank");
    for (int lane = 0; lane < 16; lane++) begin
      dropped = 0;
      for (int k = 0; k < PULSE_OFFSETS; k++) begin
        flow = 16 * entry + lane;
        entry = entry == 255 ? 16 : entry + 1;
        first = make(flow, 24'(rand32()), 64 + k);
        records.delete();
        record_cycles.delete();

        // pulse rst_n k cycles after the transfer
        send(first);
        while (cycle < accept_cycle + k) cycles(1);
        rst_n = 1'b0;
        cycles(1);
        pulse = cycle;
        rst_n = 1'b1;
        wait_open();
        cycles(RECORD_LIMIT);

        // allow only a record taken before the pulse
        foreach (records[i])
          if (record_cycles[i] > pulse || records[i] != first_ack(first))
            fail($sformatf("slice %0d bank %0d, pulse %0d cycles after the transfer: record %0d cycles after the pulse: %s",
                           lane % 4, lane / 4, k, record_cycles[i] - pulse, rec_text(records[i])));
        if (records.size() == 0) dropped++;

        // check that the next descriptor opens the flow again
        records.delete();
        record_cycles.delete();
        second = make(flow, 24'(rand32()), 1000 + k);
        send(second);
        cycles(RECORD_LIMIT);
        if (records.size() != 1 || records[0] != first_ack(second)) begin
          fail($sformatf("slice %0d bank %0d, pulse %0d cycles after the transfer: %0d records for %s", lane % 4,
                         lane / 4, k, records.size(), desc_text(second)));
          foreach (records[i])
            say($sformatf("  seen %s", rec_text(records[i])));
        end
      end
      say($sformatf("slice %0d bank %0d: %0d pulses, %0d descriptors dropped", lane % 4, lane / 4,
                    PULSE_OFFSETS, dropped));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "pulse": test_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
