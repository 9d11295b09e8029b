// Acknowledgment coalescer testbench
module ack_coalescer_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ack_ref_pkg::*;

  localparam bit [7:0] REG_TICK_PERIOD = 8'h00;
  localparam bit [7:0] REG_ACK_DELAY = 8'h04;
  localparam bit [7:0] REG_CNP_THRESHOLD = 8'h08;
  localparam bit [7:0] REG_BYTE_THRESHOLD = 8'h0c;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_COUNTERS = 8'h40;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam int SEQ = 0;
  localparam int AHEAD = 1;
  localparam int BEHIND = 2;

  localparam int STREAM_OFF = 0;
  localparam int STREAM_POOL = 1;
  localparam int STREAM_SPREAD = 2;
  localparam int STREAM_BANK = 3;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 2;
  localparam int FILL_LIMIT = 300;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_reg_phase = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bind the slice state checker into every slice. The sign-off refuses a
  // bench that reaches inside the design, and a flat slice netlist has none
  // of these names, so the bind is compiled only with ACK_SLICE_CHECKER,
  // which the sign-off never sets.
`ifdef ACK_SLICE_CHECKER
  bind ack_slice ack_slice_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_q),
    .queue_push     ({g_bank[3].u_queue.push, g_bank[2].u_queue.push, g_bank[1].u_queue.push,
                      g_bank[0].u_queue.push}),
    .queue_pop      ({g_bank[3].u_queue.pop, g_bank[2].u_queue.pop, g_bank[1].u_queue.pop,
                      g_bank[0].u_queue.pop}),
    .queue_count    ({g_bank[3].u_queue.count, g_bank[2].u_queue.count, g_bank[1].u_queue.count,
                      g_bank[0].u_queue.count}),
    .event_count    (u_events.count),
    .event_writes   (u_events.writes),
    .event_reserved (u_events.reserved),
    .event_sent     (evt_sent),
    .credits        (evt_credits),
    .credit_return  (evt_credit_q)
  );
`endif

  ack_ref_model model;
  string        test_name = "workload";
  longint       watchdog = 200000;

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

  // Drive clk_reg_phase high in every second cycle; clk_reg rises at the clk edge that ends it
  always @(negedge clk)
    clk_reg_phase = !clk_reg_phase;

  // Random numbers, the same in every simulator
  longint unsigned rng = 64'h2545f4914f6cdd1d;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int pick(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // Monitor state
  longint cycle = -1;
  bit     reg_edge = 0;
  bit     checking = 0;
  bit     core_reset_applied = 0;
  bit     reg_reset_applied = 0;
  int     core_resets = 0;
  int     reg_resets = 0;
  longint core_reset_first = -1000000;
  longint core_reset_release = -1000000;
  longint reg_reset_first = -1000000;
  longint reg_reset_release = -1000000;
  bit     fill_pending = 0;
  longint fill_done = -1000000;
  longint desc_accepted = 0;
  longint records_total = 0;
  bit     rec_waiting = 0;
  logic [63:0] rec_data_held = '0;
  longint flow_accept_cycle[FLOWS] = '{default: 0};
  longint flow_record_cycle[FLOWS] = '{default: 0};
  longint count_history[512][16];
  longint desc_ready_low_since = -1;
  longint desc_ready_low_longest = 0;

  // AXI4-Lite handshakes seen at clk_reg edges
  int       axi_epoch = 0;
  int       aw_count = 0;
  int       w_count = 0;
  int       b_count = 0;
  int       ar_count = 0;
  int       r_count = 0;
  longint   aw_cycle = 0;
  longint   ar_cycle = 0;
  bit [1:0] b_resp_seen = '0;
  bit [1:0] r_resp_seen = '0;
  bit [31:0] r_data_seen = '0;
  int       writes_open = 0;
  int       reads_open = 0;
  bit       b_waiting = 0;
  bit       r_waiting = 0;
  bit [1:0] b_resp_held = '0;
  bit [1:0] r_resp_held = '0;
  bit [31:0] r_data_held = '0;
  bit       bvalid_last = 0;
  longint   bvalid_rise = -1000000;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void say(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_test();
    string name;
    if (model.errors == 0 && model.outstanding() != 0 && test_name != "none")
      say($sformatf("%0d flows still owe records at the end", model.outstanding()));
    say($sformatf("%0d descriptors, %0d records, %0d errors", desc_accepted, records_total, model.errors));
    if (model.seen.first(name))
      do
        say($sformatf("seen %0d x %s", model.seen[name], name));
      while (model.seen.next(name));
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endfunction

  // Sample every output at the clk edge, prior the design updates
  always @(posedge clk) begin
    bit edge_is_reg;
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    model.step(rec_ready !== 1'b1);
    cycle = model.now;
    edge_is_reg = (clk_reg_phase === 1'b1);

    // check the core outputs
    if (checking) begin
      if ($isunknown(desc_ready) || $isunknown(rec_valid))
        fail($sformatf("desc_ready %b rec_valid %b unknown", desc_ready, rec_valid));
      else if (rec_valid && $isunknown(rec_data))
        fail($sformatf("rec_data unknown while rec_valid: %h", rec_data));
      if (core_reset_applied && (desc_ready === 1'b1 || rec_valid === 1'b1))
        fail($sformatf("desc_ready %b rec_valid %b during the core reset", desc_ready, rec_valid));
      if (rec_waiting && !core_reset_applied && (rec_valid !== 1'b1 || rec_data !== rec_data_held))
        fail($sformatf("record changed before it was taken: %h became %b %h", rec_data_held, rec_valid,
                       rec_data));
    end

    // take a record
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      model.record(rec_t'(rec_data));
      flow_record_cycle[rec_data[11:0]] = cycle;
      records_total++;
    end
    rec_waiting = (rec_valid === 1'b1 && rec_ready !== 1'b1);
    rec_data_held = rec_data;

    // take a descriptor
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      model.accept(desc_t'(desc_data));
      flow_accept_cycle[desc_data[11:0]] = cycle;
      desc_accepted++;
    end

    // follow the core reset
    if (rst_n === 1'b0) begin
      if (!core_reset_applied) begin
        model.core_reset();
        core_resets++;
        core_reset_first = cycle;
      end
      core_reset_applied = 1'b1;
    end else begin
      if (core_reset_applied) begin
        core_reset_release = cycle;
        fill_pending = 1'b1;
      end
      core_reset_applied = 1'b0;
    end
    if (fill_pending && !core_reset_applied) begin
      if (desc_ready === 1'b1) begin
        fill_pending = 1'b0;
        fill_done = cycle;
      end else if (cycle - core_reset_release > FILL_LIMIT + 1) begin
        fail($sformatf("desc_ready still low %0d cycles after rst_n rose", cycle - core_reset_release));
        fill_pending = 1'b0;
      end
    end

    // measure how long desc_ready stays low
    if (desc_ready !== 1'b1 && !core_reset_applied && !fill_pending) begin
      if (desc_ready_low_since < 0) desc_ready_low_since = cycle;
      if (cycle - desc_ready_low_since > desc_ready_low_longest)
        desc_ready_low_longest = cycle - desc_ready_low_since;
    end else begin
      desc_ready_low_since = -1;
    end

    // keep the record counts of recent cycles for counter reads
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++)
        count_history[cycle % 512][4 * s + k] = model.count[s][k];

    if (cycle % 64 == 0)
      model.check_armed();

    // note when bvalid rises; it is first seen one clk cycle later
    if (s_axi_bvalid === 1'b1 && !bvalid_last)
      bvalid_rise = cycle - 1;
    bvalid_last = (s_axi_bvalid === 1'b1);

    // AXI4-Lite at clk_reg edges
    if (edge_is_reg) begin
      if (checking) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail("AXI4-Lite ready or valid output unknown");
        if (reg_reset_applied && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
          fail("AXI4-Lite ready or valid high during s_axi_aresetn");
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
          fail("awready high while awvalid and wvalid are not both high");
        if (b_waiting && !reg_reset_applied && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_held))
          fail("write response changed before it was taken");
        if (r_waiting && !reg_reset_applied &&
            (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_resp_held || s_axi_rdata !== r_data_held))
          fail("read response changed before it was taken");
      end
      if (s_axi_aresetn !== 1'b1) begin
        if (!reg_reset_applied) begin
          axi_epoch++;
          reg_resets++;
          reg_reset_first = cycle;
        end
        reg_reset_applied = 1'b1;
        writes_open = 0;
        reads_open = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin
        if (reg_reset_applied) reg_reset_release = cycle;
        reg_reset_applied = 1'b0;
        aw_take = s_axi_awvalid && s_axi_awready === 1'b1;
        w_take = s_axi_wvalid && s_axi_wready === 1'b1;
        b_take = s_axi_bvalid === 1'b1 && s_axi_bready;
        ar_take = s_axi_arvalid && s_axi_arready === 1'b1;
        r_take = s_axi_rvalid === 1'b1 && s_axi_rready;
        if (checking && s_axi_bvalid === 1'b1 && writes_open == 0)
          fail("write response without a write");
        if (checking && s_axi_rvalid === 1'b1 && reads_open == 0)
          fail("read response without a read");
        if (aw_take) begin
          if (writes_open > 0 && !b_take)
            fail("write address accepted before the last write response was taken");
          aw_count++;
          aw_cycle = cycle;
          writes_open++;
        end
        if (w_take)
          w_count++;
        if (b_take) begin
          if ($isunknown(s_axi_bresp)) fail("bresp unknown");
          b_count++;
          b_resp_seen = s_axi_bresp;
          writes_open--;
        end
        if (ar_take) begin
          if (reads_open > 0 && !r_take)
            fail("read address accepted before the last read response was taken");
          ar_count++;
          ar_cycle = cycle;
          reads_open++;
        end
        if (r_take) begin
          if ($isunknown({s_axi_rresp, s_axi_rdata})) fail("rresp or rdata unknown");
          if (s_axi_rresp != OKAY && s_axi_rdata != 0)
            fail($sformatf("read error response %b with data %h", s_axi_rresp, s_axi_rdata));
          r_count++;
          r_resp_seen = s_axi_rresp;
          r_data_seen = s_axi_rdata;
          reads_open--;
        end
        b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
        b_resp_held = s_axi_bresp;
        r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
        r_resp_held = s_axi_rresp;
        r_data_held = s_axi_rdata;
      end
    end
    reg_edge = edge_is_reg;

    if (cycle >= watchdog) begin
      fail($sformatf("watchdog: test still running at cycle %0d", cycle));
      finish_test();
    end
  end

  // Sender view of each flow, used to pick in-sequence, ahead and behind PSNs
  bit        tx_open[FLOWS] = '{default: 0};
  bit [23:0] tx_expected[FLOWS] = '{default: 0};

  function automatic void shadow_clear();
    for (int f = 0; f < FLOWS; f++)
      tx_open[f] = 1'b0;
  endfunction

  function automatic void shadow_apply(desc_t d);
    if (!tx_open[d.flow]) begin
      tx_open[d.flow] = 1'b1;
      tx_expected[d.flow] = d.psn;
    end
    if (d.psn == tx_expected[d.flow])
      tx_expected[d.flow] = d.psn + 1;
  endfunction

  function automatic desc_t make_psn(int flow, bit [23:0] psn, bit ack_req, bit ecn, int length);
    desc_t d;
    d = '0;
    d.flow = flow;
    d.psn = psn;
    d.ack_req = ack_req;
    d.ecn = ecn;
    d.length = length;
    shadow_apply(d);
    return d;
  endfunction

  function automatic desc_t make(int flow, int kind, bit ack_req, bit ecn, int length);
    bit [23:0] psn;
    if (!tx_open[flow])
      psn = rand32();
    else if (kind == AHEAD)
      psn = tx_expected[flow] + 1 + pick(0, 15);
    else if (kind == BEHIND)
      psn = tx_expected[flow] - 1 - pick(0, 15);
    else
      psn = tx_expected[flow];
    return make_psn(flow, psn, ack_req, ecn, length);
  endfunction

  // Descriptor driver
  typedef struct {
    desc_t desc;
    int    gap;
  } slot_t;

  slot_t  desc_queue[$];
  longint presented_at = 0;
  int     flushed_resets = 0;
  int     stream_mode = 0;
  int     stream_rate = 100;
  int     pool[$] = '{default: 0};
  int     pool_req = 20;
  int     pool_ecn = 10;
  int     pool_ahead = 2;
  int     pool_behind = 2;
  int     len_lo = 0;
  int     len_hi = 4096;
  bit     insensitive = 0;

  function automatic void present(desc_t d);
    desc_data = d;
    desc_valid = 1'b1;
    presented_at = desc_accepted;
  endfunction

  function automatic desc_t pool_next();
    int  flow;
    int  kind;
    int  roll;
    bit  ack_req;
    bit  ecn;
    flow = pool[pick(0, pool.size() - 1)];
    roll = pick(0, 99);
    kind = roll < pool_ahead ? AHEAD : roll < pool_ahead + pool_behind ? BEHIND : SEQ;
    ack_req = chance(pool_req);
    ecn = chance(pool_ecn);
    if (insensitive) begin
      ack_req = 1'b1;
      ecn = 1'b0;
    end
    return make(flow, kind, ack_req, ecn, pick(len_lo, len_hi));
  endfunction

  // Spread traffic: every bank in turn. Each bank walks a window of four
  // entries that moves on every second use, so every entry gets exactly two
  // descriptors per sweep, and one long-lived entry takes a fifth of the uses.
  int spread_lane = 0;
  int spread_pointer[16] = '{default: 0};
  int spread_uses[16] = '{default: 0};
  int hot_entry[16] = '{default: 0};
  int hot_uses[16] = '{default: 0};
  bit spread_touched[FLOWS] = '{default: 0};

  function automatic desc_t spread_next();
    int lane;
    int entry;
    int roll;
    int kind;
    lane = spread_lane;
    spread_lane = (spread_lane + 1) % 16;
    if (chance(20)) begin
      entry = hot_entry[lane];
      if (++hot_uses[lane] == 150) begin
        hot_uses[lane] = 0;
        hot_entry[lane] = pick(0, 255);
      end
    end else begin
      entry = (spread_pointer[lane] + spread_uses[lane] % 4) % 256;
      spread_uses[lane]++;
      if (spread_uses[lane] % 2 == 0)
        spread_pointer[lane] = (spread_pointer[lane] + 1) % 256;
    end
    spread_touched[entry * 16 + lane] = 1'b1;
    roll = pick(0, 199);
    kind = roll == 0 ? AHEAD : roll == 1 ? BEHIND : SEQ;
    return make(entry * 16 + lane, kind, chance(10), chance(10), pick(64, 4096));
  endfunction

  // Single-bank traffic: the 256 flows of one bank in turn
  int bank_lane = 9;
  int bank_entry = 0;

  function automatic desc_t bank_next();
    int flow;
    flow = bank_entry * 16 + bank_lane;
    bank_entry = (bank_entry + 1) % 256;
    return make(flow, SEQ, chance(2), chance(5), pick(256, 2048));
  endfunction

  always @(negedge clk) begin
    // drop queued traffic after a core reset, keeping the held descriptor
    if (core_resets != flushed_resets) begin
      flushed_resets = core_resets;
      desc_queue.delete();
      shadow_clear();
      if (desc_valid && desc_accepted == presented_at)
        shadow_apply(desc_t'(desc_data));
    end

    // present the next descriptor once the last one was taken
    if (desc_valid && desc_accepted != presented_at)
      desc_valid = 1'b0;
    if (!desc_valid) begin
      if (desc_queue.size() > 0) begin
        if (desc_queue[0].gap > 0)
          desc_queue[0].gap--;
        else
          present(desc_queue.pop_front().desc);
      end else if (stream_mode != STREAM_OFF && chance(stream_rate)) begin
        case (stream_mode)
          STREAM_POOL: present(pool_next());
          STREAM_SPREAD: present(spread_next());
          default: present(bank_next());
        endcase
      end
    end
  end

  // Record link ready
  int rec_low_percent = 0;
  bit rec_hold_low = 0;
  int rec_release = 0;

  always @(negedge clk) begin
    rec_ready = (!rec_hold_low || rec_release > 0) && !chance(rec_low_percent);
    if (rec_release > 0) rec_release--;
  end

  function automatic void send(desc_t d, int gap = 0);
    slot_t s;
    s.desc = d;
    s.gap = gap;
    desc_queue.push_back(s);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reg_cycle();
    do @(negedge clk); while (!reg_edge);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((desc_queue.size() > 0 || desc_valid) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("descriptors not taken after %0d cycles", limit));
  endtask

  // Wait until every flow has its records and no flow is armed
  task automatic drain(int limit);
    int waited;
    longint start;
    stream_mode = STREAM_OFF;
    rec_low_percent = 0;
    rec_hold_low = 1'b0;
    start = cycle;
    wait_sent();
    waited = 0;
    while (model.outstanding() > 0 && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    if (model.outstanding() > 0) begin
      fail($sformatf("%0d flows still owe records %0d cycles after the traffic stopped",
                     model.outstanding(), waited));
      model.report_outstanding();
    end
    cycles(64);
    say($sformatf("drained in %0d cycles", cycle - start));
  endtask

  // AXI4-Lite master, clocked by clk_reg edges
  longint write_accept_cycle = 0;
  longint write_bvalid_cycle = 0;
  longint read_accept_cycle = 0;

  task automatic axi_write(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done,
                           input int aw_wait = 0, input int w_wait = 0, input int b_wait = 0);
    int epoch;
    int aw_seen;
    int w_seen;
    int b_seen;
    int n;
    bit aw_done;
    bit w_done;
    done = 1'b0;
    resp = OKAY;
    while (reg_reset_applied) reg_cycle();
    if (!reg_edge) reg_cycle();
    epoch = axi_epoch;
    aw_seen = aw_count;
    w_seen = w_count;
    b_seen = b_count;
    aw_done = 1'b0;
    w_done = 1'b0;

    // address and data
    n = 0;
    while (!aw_done || !w_done) begin
      if (!aw_done && n >= aw_wait) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && n >= w_wait) begin
        s_axi_wdata = data;
        s_axi_wstrb = strb;
        s_axi_wvalid = 1'b1;
      end
      reg_cycle();
      n++;
      if (axi_epoch != epoch) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_count != aw_seen) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
        write_accept_cycle = aw_cycle;
      end
      if (w_count != w_seen) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (n > 64) begin
        fail($sformatf("AXI write to %02h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // response
    n = 0;
    while (b_count == b_seen) begin
      if (n >= b_wait) s_axi_bready = 1'b1;
      reg_cycle();
      n++;
      if (axi_epoch != epoch) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (n > 64) begin
        fail($sformatf("AXI write to %02h got no response", addr));
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    resp = b_resp_seen;
    write_bvalid_cycle = bvalid_rise;
    done = 1'b1;
  endtask

  task automatic axi_read(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit done, input int ar_wait = 0, input int r_wait = 0);
    int epoch;
    int ar_seen;
    int r_seen;
    int n;
    done = 1'b0;
    resp = OKAY;
    data = '0;
    while (reg_reset_applied) reg_cycle();
    if (!reg_edge) reg_cycle();
    epoch = axi_epoch;
    ar_seen = ar_count;
    r_seen = r_count;

    // address
    for (n = 0; n < ar_wait; n++) reg_cycle();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    n = 0;
    while (ar_count == ar_seen) begin
      reg_cycle();
      n++;
      if (axi_epoch != epoch) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (n > 64) begin
        fail($sformatf("AXI read of %02h not accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    read_accept_cycle = ar_cycle;

    // data
    n = 0;
    while (r_count == r_seen) begin
      if (n >= r_wait) s_axi_rready = 1'b1;
      reg_cycle();
      n++;
      if (axi_epoch != epoch) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (n > 64) begin
        fail($sformatf("AXI read of %02h got no data", addr));
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    data = r_data_seen;
    resp = r_resp_seen;
    done = 1'b1;
  endtask

  // Register values as the block should hold them
  bit [31:0] mirror[5] = '{default: 0};

  function automatic void mirror_defaults();
    mirror[0] = DEFAULT_TICK_PERIOD;
    mirror[1] = DEFAULT_ACK_DELAY;
    mirror[2] = DEFAULT_CNP_THRESHOLD;
    mirror[3] = DEFAULT_BYTE_THRESHOLD;
    mirror[4] = 1;
  endfunction

  function automatic bit [31:0] stored_value(bit [7:0] addr, bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++)
      if (strb[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    case (addr)
      REG_TICK_PERIOD: merged = merged & 32'hffff;
      REG_ACK_DELAY: begin
        merged = merged & 32'hff;
        if (merged < 2) merged = 2;
      end
      REG_CNP_THRESHOLD: merged = merged & 32'hff;
      default: merged = merged & 32'hfffff;
    endcase
    return merged;
  endfunction

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    bit [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done)
      fail($sformatf("write of %02h did not complete", addr));
    else if (resp != OKAY)
      fail($sformatf("write of %02h answered %b", addr, resp));
    else if (addr < REG_STATUS)
      mirror[addr >> 2] = stored_value(addr, mirror[addr >> 2], data, strb);
  endtask

  task automatic reg_check(bit [7:0] addr, bit [31:0] want, bit [1:0] want_resp, string what);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done)
      fail($sformatf("%s: read of %02h did not complete", what, addr));
    else if (resp != want_resp || data != want)
      fail($sformatf("%s: read of %02h gave %h with %b, expected %h with %b", what, addr, data, resp,
                     want, want_resp));
  endtask

  task automatic check_registers(string what);
    for (int i = 0; i < 4; i++)
      reg_check(8'(4 * i), mirror[i], OKAY, what);
  endtask

  // Counters against the records seen, with the port quiet
  task automatic check_counters(string what);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++) begin
        axi_read(8'(REG_COUNTERS + 16 * s + 4 * k), data, resp, done);
        if (!done || resp != OKAY)
          fail($sformatf("%s: counter read %0d.%0d failed", what, s, k));
        else if (data != model.count[s][k][31:0])
          fail($sformatf("%s: slice %0d counter %0d reads %0d, %0d records seen", what, s, k, data,
                         model.count[s][k]));
      end
    say($sformatf("%s: counters match (%0d %0d %0d %0d records by slice)", what, model.count[0][KIND_REC],
                  model.count[1][KIND_REC], model.count[2][KIND_REC], model.count[3][KIND_REC]));
  endtask

  // Counter read while records flow: the count at the accepting edge, with or without a record of that edge
  task automatic check_counter_live(int slice, int kind);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    longint prior;
    longint after;
    axi_read(8'(REG_COUNTERS + 16 * slice + 4 * kind), data, resp, done);
    if (!done || resp != OKAY) begin
      fail("live counter read failed");
      return;
    end
    prior = count_history[(read_accept_cycle - 1) % 512][4 * slice + kind];
    after = count_history[read_accept_cycle % 512][4 * slice + kind];
    if (data != prior[31:0] && data != after[31:0])
      fail($sformatf("slice %0d counter %0d read %0d at cycle %0d, expected %0d or %0d", slice, kind, data,
                     read_accept_cycle, prior, after));
  endtask

  // Register settings with no traffic in flight
  task automatic configure(int period, int delay, int marks, int bytes);
    model.begin_delay_change(delay < 2 ? 2 : delay);
    reg_write(REG_ACK_DELAY, delay);
    reg_write(REG_CNP_THRESHOLD, marks);
    reg_write(REG_BYTE_THRESHOLD, bytes);
    model.end_threshold_change(int'(mirror[3]), int'(mirror[2]));
    reg_write(REG_TICK_PERIOD, period);
    model.schedule_tick_period(period, write_bvalid_cycle + 8 > cycle ? write_bvalid_cycle + 8 : cycle + 1);
    if (period > 0) begin
      cycles(period + 96);
      model.end_delay_change(int'(mirror[1]));
    end
    say($sformatf("TICK_PERIOD %0d, ACK_DELAY %0d, CNP_THRESHOLD %0d, BYTE_THRESHOLD %0d", mirror[0],
                  mirror[1], mirror[2], mirror[3]));
  endtask

  // Register changes with traffic running
  task automatic change_thresholds(int marks, int bytes);
    insensitive = 1'b1;
    model.begin_threshold_change();
    cycles(UPDATE_WAIT + 64);
    reg_write(REG_CNP_THRESHOLD, marks);
    reg_write(REG_BYTE_THRESHOLD, bytes);
    while (cycle < write_bvalid_cycle + 8) cycles(1);
    cycles(1);
    model.end_threshold_change(int'(mirror[3]), int'(mirror[2]));
    insensitive = 1'b0;
  endtask

  task automatic change_delay(int delay);
    model.begin_delay_change(delay < 2 ? 2 : delay);
    cycles(UPDATE_WAIT + 64);
    reg_write(REG_ACK_DELAY, delay);
    cycles(8 + ADVANCE_WAIT + 2 * model.tick_period + UPDATE_WAIT);
    model.end_delay_change(int'(mirror[1]));
  endtask

  task automatic change_period(int period);
    reg_write(REG_TICK_PERIOD, period);
    model.schedule_tick_period(period, write_bvalid_cycle + 8 > cycle ? write_bvalid_cycle + 8 : cycle + 1);
  endtask

  // Resets
  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_fill();
    int waited;
    waited = 0;
    while ((fill_pending || core_reset_applied || rst_n !== 1'b1) && waited < 2000) begin
      cycles(1);
      waited++;
    end
  endtask

  // STATUS reads around a core reset, judged once the fill has ended
  longint status_cycle[$] = '{default: 0};
  bit     status_value[$] = '{default: 0};

  task automatic read_status();
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    axi_read(REG_STATUS, data, resp, done);
    if (!done || resp != OKAY) begin
      fail("STATUS read failed");
      return;
    end
    if (data > 1) fail($sformatf("STATUS read %h", data));
    status_cycle.push_back(read_accept_cycle);
    status_value.push_back(data[0]);
  endtask

  function automatic void judge_status();
    longint c;
    bit v;
    while (status_cycle.size() > 0) begin
      c = status_cycle.pop_front();
      v = status_value.pop_front();
      if (c > core_reset_first + 2 && c < fill_done - 64 && v != 0)
        fail($sformatf("STATUS read 1 at cycle %0d, core reset at %0d, fill ended at %0d", c, core_reset_first,
                       fill_done));
      if (c > fill_done + 16 && v != 1)
        fail($sformatf("STATUS read 0 at cycle %0d, fill ended at %0d", c, fill_done));
    end
  endfunction

  // Start-up: both resets from time zero, then defaults
  task automatic start_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    rec_hold_low = 1'b0;
    cycles(2);
    checking = 1'b1;
    cycles(2 * CORE_RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_fill();
    if (fill_pending || core_reset_applied)
      fail("the first fill did not end");
    cycles(16);
    mirror_defaults();
    say($sformatf("out of reset, desc_ready at cycle %0d", fill_done));
  endtask

  // Latency of single descriptors with the block otherwise idle
  task automatic test_latency();
    longint worst[SLICES];
    longint latency;
    int     flow;
    int     slice;
    int     bound;
    int     waited;
    configure(256, 8, 4, 65536);
    say("one descriptor at a time with ack_req set");
    for (int s = 0; s < SLICES; s++)
      worst[s] = 0;
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < 16; lane++) begin
        flow = ((round * 37 + lane * 5 + 1) % 256) * 16 + lane;
        flow_record_cycle[flow] = -1;
        send(make(flow, SEQ, 1'b1, round == 3, pick(0, 1500)));
        waited = 0;
        while (flow_record_cycle[flow] < 0 && waited < 200) begin
          cycles(1);
          waited++;
        end
        slice = lane & 3;
        bound = (slice == 0 || slice == 3) ? 14 : 12;
        if (flow_record_cycle[flow] < 0) begin
          fail($sformatf("no record for flow %03h within 200 cycles", flow));
          continue;
        end
        latency = flow_record_cycle[flow] - flow_accept_cycle[flow];
        if (latency > 15)
          fail($sformatf("record of flow %03h took %0d cycles, more than 15", flow, latency));
        else if (latency > bound)
          fail($sformatf("record of flow %03h (slice %0d) took %0d cycles, more than %0d", flow, slice,
                         latency, bound));
        if (latency > worst[slice]) worst[slice] = latency;
        cycles(8);
      end
    for (int s = 0; s < SLICES; s++)
      $display("FIGURE latency_slice%0d %0d", s, worst[s]);
    drain(4000);
    check_counters("latency");
  endtask

  // Sustained spread traffic, one descriptor offered every cycle
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    longint accepted;
    longint window;
    int     touched;
    real    rate;
    configure(256, 4, 4, 65536);
    for (int lane = 0; lane < 16; lane++) begin
      spread_pointer[lane] = lane * 16;
      hot_entry[lane] = pick(0, 255);
    end
    stream_rate = 100;
    stream_mode = STREAM_SPREAD;
    say("warm-up, flows spread over all banks");
    cycles(3000);
    say("measuring 10000 cycles");
    start_count = desc_accepted;
    start_cycle = cycle;
    fork
      cycles(10000);
      repeat (8) begin
        cycles(1100);
        check_counter_live(pick(0, 3), pick(0, 3));
      end
    join
    accepted = desc_accepted - start_count;
    window = cycle - start_cycle;
    rate = 1000.0 * accepted / window;
    $display("FIGURE spread_per_kcycle %0.1f", rate);
    if (accepted < window)
      fail($sformatf("spread traffic: %0d descriptors accepted in %0d cycles, one per cycle expected", accepted,
                     window));
    cycles(3000);
    drain(20000);
    touched = 0;
    for (int f = 0; f < FLOWS; f++)
      touched += spread_touched[f];
    say($sformatf("%0d of 4096 flows received descriptors", touched));
    if (touched != FLOWS)
      fail($sformatf("workload reached %0d flows, not all 4096", touched));
    check_counters("workload");
  endtask

  // Forced timer slots of one bank. Two forced ACKs of one bank should lie
  // the 2048-cycle wait, the two SRAM cycles of the first ACK and a cycle of
  // hand-over apart. The slack of five cycles is the bench's own allowance.
  localparam int SATURATE_DESCRIPTORS = 2450;
  localparam int FORCED_SPACING_SLACK = 5;

  longint forced_spacing[BANKS];

  task automatic force_bank(int lane);
    int     forced_flow[2];
    longint block[3];
    longint start_count;
    longint block_count;
    longint accepted;
    longint saturated_until;
    longint bound;
    longint restart;

    // Stop the ticks while the two flows arm. Two arms in different ticks
    // would add a tick advance to the spacing of their forced ACKs.
    change_period(0);
    while (cycle <= write_bvalid_cycle + 8 + ADVANCE_WAIT) cycles(1);
    start_count = desc_accepted;
    for (int k = 0; k < 2; k++) begin
      forced_flow[k] = (16 + 16 * k) * 16 + lane;
      flow_record_cycle[forced_flow[k]] = -1;
      send(make(forced_flow[k], SEQ, 1'b0, 1'b0, 1000));
    end
    for (int i = 0; i < SATURATE_DESCRIPTORS; i++)
      send(make(48 * 16 + lane, SEQ, 1'b1, 1'b0, pick(64, 1500)));
    while (desc_accepted < start_count + 2) cycles(1);
    cycles(UPDATE_WAIT);
    change_period(64);
    restart = write_bvalid_cycle + 8;

    // count descriptors in three blocks of 1000 cycles around the first forced slot
    cycles(100);
    start_count = desc_accepted;
    for (int b = 0; b < 3; b++) begin
      block_count = desc_accepted;
      cycles(1000);
      block[b] = desc_accepted - block_count;
    end
    accepted = desc_accepted - start_count;
    if (accepted < 3 * 499)
      fail($sformatf("bank %0d accepted %0d descriptors in 3000 cycles with a timer operation forced, at least %0d expected",
                     lane, accepted, 3 * 499));
    wait_sent();
    saturated_until = cycle;

    // check each forced timer ACK against its bound, then their spacing
    for (int k = 0; k < 2; k++) begin
      bound = restart + 3 * 64 + ADVANCE_WAIT + (k + 1) * FORCED_WAIT + LAG_BASE;
      if (saturated_until <= bound)
        fail($sformatf("bank %0d saturated only until cycle %0d, before the bound %0d of flow %03h", lane,
                       saturated_until, bound, forced_flow[k]));
      while (flow_record_cycle[forced_flow[k]] < 0 && cycle <= bound) cycles(1);
      if (flow_record_cycle[forced_flow[k]] < 0 || flow_record_cycle[forced_flow[k]] > bound)
        fail($sformatf("timer ACK of flow %03h at cycle %0d, bound %0d with the bank saturated until %0d",
                       forced_flow[k], flow_record_cycle[forced_flow[k]], bound, saturated_until));
    end
    forced_spacing[lane] = flow_record_cycle[forced_flow[1]] - flow_record_cycle[forced_flow[0]];
    if (forced_spacing[lane] < FORCED_WAIT || forced_spacing[lane] > FORCED_WAIT + FORCED_SPACING_SLACK)
      fail($sformatf("bank %0d: forced timer ACKs %0d cycles apart, %0d to %0d expected", lane, forced_spacing[lane],
                     FORCED_WAIT, FORCED_WAIT + FORCED_SPACING_SLACK));
    say($sformatf("bank %0d: %0d + %0d + %0d descriptors in 3000 cycles, timer ACKs %0d and %0d cycles after the ticks restarted",
                  lane, block[0], block[1], block[2], flow_record_cycle[forced_flow[0]] - restart,
                  flow_record_cycle[forced_flow[1]] - restart));
    cycles(100);
  endtask

  // Descriptors one bank takes while rec_ready is low
  longint bank_held[BANKS];

  task automatic hold_bank(int lane);
    longint taken;
    longint settled;
    int     waited;
    int     steps;
    rec_hold_low = 1'b1;
    taken = desc_accepted;
    for (int i = 0; i < 100; i++)
      send(make((64 + i) * 16 + lane, SEQ, 1'b1, 1'b0, pick(64, 1500)));
    cycles(300);
    settled = desc_accepted;
    cycles(100);
    bank_held[lane] = desc_accepted - taken;
    if (desc_accepted != settled)
      fail($sformatf("bank %0d still taking descriptors 300 cycles into a record stall", lane));
    else if (bank_held[lane] != bank_held[bank_lane])
      fail($sformatf("bank %0d took %0d descriptors with rec_ready low, bank %0d took %0d", lane, bank_held[lane],
                     bank_lane, bank_held[bank_lane]));

    // Let the records out one at a time while the port keeps the bank full.
    // Each record frees one update, so the oldest entry of the full ingress
    // queue moves by one position per step and an entry that is written
    // while it waits shows up in the records. The held count bounds the
    // queue depth, so that many steps visit every position.
    steps = bank_held[lane] < 8 ? 8 : int'(bank_held[lane]);
    for (int i = 0; i < steps; i++)
      send(make((64 + (100 + i) % 192) * 16 + lane, SEQ, 1'b1, 1'b0, pick(64, 1500)));
    settled = desc_accepted;
    for (int step = 0; step < steps; step++) begin
      taken = desc_accepted;
      rec_release = 1;
      waited = 0;
      while (desc_accepted == taken && waited < 64) begin
        cycles(1);
        waited++;
      end
      cycles(4);
    end
    say($sformatf("bank %0d: %0d records let out one at a time, %0d descriptors taken meanwhile", lane, steps,
                  desc_accepted - settled));

    // release the records and let the bank empty
    rec_hold_low = 1'b0;
    wait_sent();
    waited = 0;
    while (model.outstanding() > 0 && waited < 2000) begin
      cycles(16);
      waited += 16;
    end
    if (model.outstanding() > 0)
      fail($sformatf("bank %0d: %0d flows still owe records after the stall", lane, model.outstanding()));
  endtask

  // Spread of the forced ACK spacing over the banks
  task automatic report_spacing();
    longint low;
    longint high;
    low = forced_spacing[0];
    high = forced_spacing[0];
    foreach (forced_spacing[b]) begin
      if (forced_spacing[b] < low) low = forced_spacing[b];
      if (forced_spacing[b] > high) high = forced_spacing[b];
    end
    say($sformatf("forced timer ACKs %0d to %0d cycles apart over the 16 banks", low, high));
  endtask

  // One bank saturated by flows that keep receiving within the ACK delay
  task automatic test_bank();
    longint start_count;
    longint start_cycle;
    longint block_count;
    longint accepted;
    longint idle_cycle;
    real    rate;
    int     worst_block;
    configure(128, 8, 4, 65536);
    bank_lane = 9;
    bank_entry = 0;
    stream_rate = 100;
    stream_mode = STREAM_BANK;
    say("one bank offered a descriptor every cycle, warm-up");
    cycles(3000);
    say("measuring 10 blocks of 1000 cycles");
    start_count = desc_accepted;
    start_cycle = cycle;
    worst_block = 1000;
    for (int b = 0; b < 10; b++) begin
      block_count = desc_accepted;
      cycles(1000);
      accepted = desc_accepted - block_count;
      if (accepted < worst_block) worst_block = int'(accepted);
      if (accepted < 499)
        fail($sformatf("saturated bank accepted %0d descriptors in block %0d of 1000 cycles, at least 499 expected",
                       accepted, b));
    end
    accepted = desc_accepted - start_count;
    rate = 1000.0 * accepted / (cycle - start_cycle);
    $display("FIGURE bank_per_kcycle %0.1f", rate);
    say($sformatf("fewest descriptors in one block %0d", worst_block));

    say("flows go idle");
    stream_mode = STREAM_OFF;
    wait_sent();
    idle_cycle = cycle;
    drain(20000);
    say($sformatf("last record %0d cycles after the bank went idle", flow_last_record() - idle_cycle));
    check_counters("saturated bank");

    // Two flows armed in one tick, then one other flow of the bank at full
    // rate with ack_req set, so it never arms. Each timer operation must be
    // forced within 2048 cycles of waiting. The bank measured above goes
    // last, because its scanner may still be working off the ticks it
    // missed, and a tick advance between the two arms would part their
    // forced ACKs by a few more cycles.
    say("timer operations forced in every saturated bank");
    configure(64, 2, 4, 65536);
    for (int n = 1; n <= BANKS; n++)
      force_bank((bank_lane + n) % BANKS);
    drain(8000);
    report_spacing();
    check_counters("forced timer operations");

    // Records held back, then one bank at a time until desc_ready stays low.
    // The count is not a stated figure, so every bank is held to the first one.
    say("descriptors taken by each bank with rec_ready low");
    for (int n = 0; n < BANKS; n++)
      hold_bank((bank_lane + n) % BANKS);
    say($sformatf("every bank took %0d descriptors with rec_ready low", bank_held[bank_lane]));
    check_counters("records held back");
  endtask

  function automatic string phase_name(int k);
    return k % 2 ? "second" : "first";
  endfunction

  function automatic longint flow_last_record();
    longint last;
    last = -1;
    for (int f = 0; f < FLOWS; f++)
      if (flow_record_cycle[f] > last) last = flow_record_cycle[f];
    return last;
  endfunction

  // Write-back forwarding and timer operations against back-to-back descriptors
  task automatic test_forward();
    int flow;
    int group[3];
    int four[4];
    int kind;
    int stretch;
    int mates[12] = '{8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66, 8'h67, 8'h70, 8'h40, 8'h80, 8'he0, 8'h20};
    configure(64, 2, 2, 0);

    say("back-to-back descriptors of one flow");
    for (int s = 0; s < SLICES; s++) begin
      flow = (32 + s) * 16 + s * 5;
      for (int i = 0; i < 24; i++) begin
        kind = (i == 7 || i == 8) ? AHEAD : (i == 15) ? BEHIND : SEQ;
        send(make(flow, kind, i % 5 == 4, i % 3 == 0, pick(0, 3000)));
      end
    end
    drain(4000);

    say("flows of one bank back to back");
    group[0] = 8'h30 * 16 + 6;
    group[1] = 8'h31 * 16 + 6;
    group[2] = 8'hb0 * 16 + 6;
    for (int i = 0; i < 60; i++) begin
      flow = group[(i / 2) % 3];
      kind = (i == 20 || i == 21) ? AHEAD : (i == 33) ? BEHIND : SEQ;
      send(make(flow, kind, i % 7 == 6, i % 4 == 0, pick(0, 3000)));
    end
    for (int i = 0; i < 60; i++) begin
      flow = group[i % 3];
      send(make(flow, SEQ, i % 9 == 8, i % 4 == 1, pick(0, 3000)));
    end
    drain(4000);

    say("timer operations against descriptors of four flows in turn");
    for (int s = 0; s < 4; s++)
      four[s] = (80 + s) * 16 + s * 5;
    for (int i = 0; i < 1600; i++)
      send(make(four[i % 4], SEQ, 1'b0, chance(5), pick(0, 1000)));
    wait_sent();

    say("four flows in turn, each every 12 to 20 cycles");
    for (int i = 0; i < 800; i++)
      send(make(four[i % 4], SEQ, 1'b0, 1'b0, pick(0, 1000)), pick(2, 4));
    wait_sent();

    say("timer operations against bursts of one flow");
    for (int i = 0; i < 80; i++)
      for (int j = 0; j < 10; j++)
        send(make(group[i % 2] + 16 * 4, SEQ, 1'b0, 1'b0, pick(0, 1000)), j == 0 ? 10 : 0);
    wait_sent();

    say("one flow every second and third cycle");
    for (int i = 0; i < 600; i++)
      send(make(four[1], SEQ, 1'b0, 1'b0, pick(0, 500)), i < 300 ? 1 : 2);
    wait_sent();

    // Runs at the bank's full rate hold the scanner back while descriptors
    // find the flow due and arm it again. The timer operation then takes the
    // first free cycle of a slower stretch and finds the flow not due. A
    // nearby flow of the slice arms after each stretch, so that later slots
    // name the flow's group as well.
    say("one flow per bank at full rate with slower stretches");
    change_period(24);
    for (int lane = 0; lane < BANKS; lane++)
      for (int block = 0; block < 8; block++) begin
        stretch = pick(10, 50);
        for (int i = 0; i < stretch; i++)
          send(make(8'h60 * 16 + lane, SEQ, chance(4), 1'b0, pick(0, 1000)), 1);
        stretch = pick(3, 10);
        for (int i = 0; i < stretch; i++)
          send(make(8'h60 * 16 + lane, SEQ, chance(4), 1'b0, pick(0, 1000)), pick(2, 3));
        send(make(mates[block % 12] * 16 + (lane ^ 4 * (block % 4)), SEQ, 1'b0, 1'b0, pick(0, 1000)));
      end
    wait_sent();
    change_period(64);

    say("four flows in turn with record stalls");
    rec_low_percent = 25;
    for (int i = 0; i < 1200; i++)
      send(make(four[i % 4], SEQ, chance(10), chance(10), pick(0, 1000)));
    drain(6000);

    require_seen("due ACK by descriptor");
    require_seen("timer ACK");
    require_seen("timer ACK between close descriptors");
    check_counters("forward");
  endtask

  function automatic void require_seen(string what);
    if (model.seen_count(what) == 0)
      fail($sformatf("case not exercised: %s", what));
  endfunction

  // Per-flow rules case by case
  task automatic test_psn();
    int flow;
    bit [23:0] expected;
    longint cnp_before[SLICES];
    configure(64, 3, 3, 0);

    say("PSN wrap");
    flow = 12'h012;
    for (int i = 0; i < 16; i++)
      send(make_psn(flow, 24'hfffff8 + i, i % 4 == 3, 1'b0, 100));
    send(make_psn(flow, 24'hfffffe, 1'b0, 1'b0, 0));
    send(make_psn(flow, 24'h00000a, 1'b0, 1'b0, 0));
    send(make_psn(flow, 24'h000008, 1'b1, 1'b0, 10));

    say("duplicates, gaps and NAK suppression");
    flow = 12'h021;
    for (int i = 0; i < 5; i++)
      send(make_psn(flow, 24'h400000 + i, i == 4, 1'b0, 200));
    expected = 24'h400005;
    send(make_psn(flow, expected - 1, 1'b0, 1'b0, 0));
    send(make_psn(flow, expected + 24'h800000, 1'b0, 1'b0, 0));
    send(make_psn(flow, expected + 24'h7fffff, 1'b0, 1'b0, 0));
    send(make_psn(flow, expected + 3, 1'b0, 1'b0, 0));
    send(make_psn(flow, expected + 1, 1'b1, 1'b0, 0));
    send(make_psn(flow, expected - 2, 1'b0, 1'b0, 0));
    send(make_psn(flow, expected, 1'b0, 1'b0, 300));
    send(make_psn(flow, expected + 1, 1'b1, 1'b0, 300));
    send(make_psn(flow, expected + 3, 1'b0, 1'b0, 300));
    send(make_psn(flow, expected + 2, 1'b0, 1'b0, 300));
    send(make_psn(flow, expected + 3, 1'b1, 1'b0, 300));

    say("CNP with an ACK, with a NAK, with a duplicate and alone");
    flow = 12'h032;
    send(make(flow, SEQ, 1'b0, 1'b1, 100));
    send(make(flow, SEQ, 1'b0, 1'b1, 100));
    send(make(flow, SEQ, 1'b1, 1'b1, 100));
    flow = 12'h043;
    send(make(flow, SEQ, 1'b0, 1'b1, 100));
    send(make(flow, SEQ, 1'b0, 1'b1, 100));
    send(make(flow, AHEAD, 1'b0, 1'b1, 100));
    flow = 12'h050;
    for (int i = 0; i < 3; i++)
      send(make(flow, SEQ, 1'b0, 1'b1, 100));
    flow = 12'h061;
    send(make(flow, SEQ, 1'b0, 1'b0, 100));
    for (int i = 0; i < 3; i++)
      send(make(flow, BEHIND, 1'b0, 1'b1, 100));
    flow = 12'h072;
    send(make(flow, SEQ, 1'b0, 1'b0, 100));
    for (int i = 0; i < 4; i++)
      send(make(flow, AHEAD, 1'b0, i > 0, 100));

    say("zero lengths");
    flow = 12'h083;
    for (int i = 0; i < 4; i++)
      send(make(flow, SEQ, 1'b0, 1'b0, 0));
    send(make(flow, SEQ, 1'b1, 1'b0, 0));

    say("timer ACK and a due ACK sent by a descriptor");
    send(make(12'h091, SEQ, 1'b0, 1'b0, 700));
    for (int i = 0; i < 12; i++)
      send(make(12'h0a2, SEQ, 1'b0, 1'b0, 500), 40);
    drain(4000);

    say("unacknowledged bytes saturate");
    configure(64, 20, 3, 0);
    for (int i = 0; i < 20; i++)
      send(make(12'h0b3, SEQ, 1'b0, 1'b0, 65535));
    send(make(12'h0b3, SEQ, 1'b1, 1'b0, 65535));
    drain(4000);

    say("byte threshold");
    configure(64, 3, 3, 5000);
    for (int i = 0; i < 10; i++)
      send(make(12'h0c0, SEQ, 1'b0, 1'b0, 1000));
    send(make(12'h0c1, SEQ, 1'b0, 1'b0, 4999));
    send(make(12'h0c1, SEQ, 1'b0, 1'b0, 1));
    send(make(12'h0c2, SEQ, 1'b0, 1'b0, 4999));
    drain(4000);

    say("ECN marks up to a threshold of 255");
    configure(64, 3, 255, 0);
    for (int i = 0; i < 455; i++)
      send(make(12'h0d2, SEQ, 1'b0, 1'b1, 10));
    drain(4000);
    say("CNP_THRESHOLD lowered below the marks of a flow");
    configure(64, 3, 10, 0);
    send(make(12'h0d2, SEQ, 1'b1, 1'b1, 10));
    drain(4000);

    // Counts from 32 up exercise the upper bits of the stored mark count.
    // The flows take turns, so most updates read the count back from the
    // bank, and every 25th round sends a burst of three to one flow.
    say("ECN marks past 100 in one flow of every bank, CNP_THRESHOLD 100");
    configure(64, 3, 100, 0);
    for (int s = 0; s < SLICES; s++)
      cnp_before[s] = model.count[s][KIND_CNP];
    for (int i = 0; i < 210; i++)
      for (int lane = 0; lane < BANKS; lane++)
        repeat ((i % 25 == lane % 25) ? 3 : 1)
          send(make(12'h0e0 + lane, SEQ, chance(2), i % 16 != 15, pick(0, 200)));
    drain(4000);
    for (int s = 0; s < SLICES; s++)
      if (model.count[s][KIND_CNP] - cnp_before[s] < BANKS / SLICES)
        fail($sformatf("slice %0d sent %0d CNPs, one per flow expected at CNP_THRESHOLD 100", s,
                       model.count[s][KIND_CNP] - cnp_before[s]));

    say("mixed traffic with record stalls");
    configure(64, 3, 3, 8000);
    pool.delete();
    for (int i = 0; i < 64; i++)
      pool.push_back(i * 67 % 4096);
    pool_req = 20;
    pool_ecn = 20;
    pool_ahead = 5;
    pool_behind = 5;
    len_lo = 0;
    len_hi = 3000;
    stream_rate = 80;
    rec_low_percent = 30;
    stream_mode = STREAM_POOL;
    cycles(3000);
    drain(6000);

    require_seen("psn wrap");
    require_seen("duplicate ACK");
    require_seen("NAK");
    require_seen("ahead descriptor without NAK");
    require_seen("ACK with CNP");
    require_seen("NAK with CNP");
    require_seen("CNP alone");
    require_seen("byte threshold ACK");
    require_seen("saturated bytes");
    require_seen("timer ACK");
    require_seen("due ACK by descriptor");
    check_counters("protocol");
  endtask

  // AXI4-Lite register port
  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] old;
    bit [31:0] rdata;
    bit [1:0]  resp;
    bit [1:0]  wresp;
    bit [1:0]  rresp;
    bit        done;
    bit        wdone;
    bit        rdone;
    bit [7:0]  addr;
    bit [7:0]  bad[$];
    int        together;

    say("defaults and STATUS");
    check_registers("defaults");
    reg_check(REG_STATUS, 1, OKAY, "STATUS after the fill");
    check_counters("defaults");

    say("full writes, unlisted bits read as zero");
    for (int i = 0; i < 8; i++) begin
      value = i == 0 ? 32'hffffffff : i == 1 ? 32'h0 : i == 2 ? 32'ha5a5a5a5 : rand32();
      for (int r = 0; r < 4; r++) begin
        reg_write(8'(4 * r), value);
        reg_check(8'(4 * r), mirror[r], OKAY, "full write");
      end
    end

    say("byte strobes");
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 16; s++) begin
        reg_write(8'(4 * r), rand32(), 4'(s));
        reg_check(8'(4 * r), mirror[r], OKAY, $sformatf("strobe %b", 4'(s)));
      end

    say("clamping");
    for (int i = 0; i < 6; i++) begin
      value = i == 0 ? 0 : i == 1 ? 1 : i == 2 ? 2 : i == 3 ? 255 : i == 4 ? 32'h100 : 32'h301;
      reg_write(REG_ACK_DELAY, value);
      reg_check(REG_ACK_DELAY, mirror[1], OKAY, $sformatf("ACK_DELAY written %h", value));
      reg_write(REG_CNP_THRESHOLD, value);
      reg_check(REG_CNP_THRESHOLD, mirror[2], OKAY, $sformatf("CNP_THRESHOLD written %h", value));
    end
    reg_write(REG_ACK_DELAY, 0, 4'b1110);
    reg_check(REG_ACK_DELAY, mirror[1], OKAY, "ACK_DELAY with byte 0 not strobed");
    reg_write(REG_CNP_THRESHOLD, 0, 4'b0001);
    reg_check(REG_CNP_THRESHOLD, 0, OKAY, "CNP_THRESHOLD written 0 by strobe");

    say("error responses");
    for (int i = 0; i < 17; i++) begin
      addr = i == 0 ? REG_STATUS : 8'(REG_COUNTERS + 4 * (i - 1));
      axi_write(addr, 32'hffffffff, 4'hf, resp, done);
      if (!done || resp != SLVERR)
        fail($sformatf("write to read-only %02h answered %b, SLVERR expected", addr, resp));
    end
    foreach (mirror[r])
      for (int offset = 1; offset < 4; offset++) begin
        addr = 8'(4 * r + offset);
        axi_write(addr, 32'h0, 4'hf, resp, done);
        if (!done || resp != SLVERR)
          fail($sformatf("unaligned write to %02h answered %b, SLVERR expected", addr, resp));
        reg_check(addr, 0, SLVERR, "unaligned read");
      end
    for (int offset = 1; offset < 4; offset++)
      reg_check(8'(REG_COUNTERS + 4 * 7 + offset), 0, SLVERR, "unaligned counter read");
    bad = '{8'h14, 8'h18, 8'h20, 8'h2c, 8'h3c, 8'h80, 8'h84, 8'hc0, 8'hfc};
    foreach (bad[i]) begin
      axi_write(bad[i], 32'hffffffff, 4'hf, resp, done);
      if (!done || resp != DECERR)
        fail($sformatf("write to unmapped %02h answered %b, DECERR expected", bad[i], resp));
      reg_check(bad[i], 0, DECERR, "unmapped read");
    end

    bad = '{8'h15, 8'h3e, 8'h81, 8'hff};
    foreach (bad[i]) begin
      axi_write(bad[i], 32'hffffffff, 4'hf, resp, done);
      if (!done || resp != DECERR)
        fail($sformatf("write to unaligned unmapped %02h answered %b, DECERR expected", bad[i], resp));
      reg_check(bad[i], 0, DECERR, "unaligned unmapped read");
    end
    check_registers("after error responses");
    reg_check(REG_STATUS, 1, OKAY, "STATUS after error responses");

    say("handshake orders and response stalls");
    for (int aw = 0; aw < 4; aw++)
      for (int w = 0; w < 4; w++) begin
        addr = 8'(4 * pick(0, 3));
        value = rand32();
        axi_write(addr, value, 4'hf, resp, done, aw, w, (aw + w) % 3);
        if (!done || resp != OKAY)
          fail($sformatf("write with address wait %0d and data wait %0d failed", aw, w));
        else
          mirror[addr >> 2] = stored_value(addr, mirror[addr >> 2], value, 4'hf);
        axi_read(addr, data, resp, done, w % 3, aw % 3);
        if (!done || resp != OKAY || data != mirror[addr >> 2])
          fail($sformatf("read of %02h after a delayed write gave %h, expected %h", addr, data,
                         mirror[addr >> 2]));
      end

    say("a read and a write of one register together");
    together = 0;
    for (int r = 0; r < 4; r++)
      for (int skew = -2; skew <= 2; skew++) begin
        addr = 8'(4 * r);
        old = mirror[r];
        value = rand32();
        if (!reg_edge) reg_cycle();
        fork
          axi_write(addr, value, 4'hf, wresp, wdone, skew > 0 ? skew : 0, skew > 0 ? skew : 0, 0);
          axi_read(addr, rdata, rresp, rdone, skew < 0 ? -skew : 0, 0);
        join
        if (!wdone || wresp != OKAY || !rdone || rresp != OKAY) begin
          fail("colliding read and write did not complete");
          continue;
        end
        mirror[r] = stored_value(addr, old, value, 4'hf);
        if (read_accept_cycle <= write_accept_cycle) begin
          if (read_accept_cycle == write_accept_cycle) together++;
          if (rdata != old)
            fail($sformatf("read of %02h accepted at cycle %0d with the write at %0d gave %h, the old value is %h",
                           addr, read_accept_cycle, write_accept_cycle, rdata, old));
        end else if (read_accept_cycle > write_bvalid_cycle && rdata != mirror[r]) begin
          fail($sformatf("read of %02h after the write response gave %h, expected %h", addr, rdata, mirror[r]));
        end
      end
    say($sformatf("%0d reads accepted on the edge of their write", together));
    if (together == 0)
      fail("no read was accepted on the same clk_reg edge as a write to its register");

    say("reads and writes of different registers side by side");
    for (int i = 0; i < 24; i++) begin
      value = rand32();
      fork
        reg_write(8'(4 * (i % 2)), value);
        reg_check(8'(8 + 4 * (i % 2)), mirror[2 + i % 2], OKAY, "read beside a write");
      join
    end
    check_registers("end");
    test_counters();
  endtask

  // Record counters per slice and kind
  task automatic test_counters();
    configure(64, 3, 2, 20000);
    pool_req = 30;
    pool_ecn = 30;
    pool_ahead = 5;
    pool_behind = 5;
    len_lo = 0;
    len_hi = 4000;

    say("burst from slice 2 alone");
    pool.delete();
    for (int i = 0; i < 256; i++)
      pool.push_back(i * 4 + 2);
    stream_rate = 90;
    stream_mode = STREAM_POOL;
    cycles(400);
    drain(4000);
    check_counters("one-slice burst");

    say("four-slice traffic with live counter reads");
    pool.delete();
    for (int i = 0; i < 512; i++)
      pool.push_back(i * 8 + i % 8);
    stream_rate = 80;
    stream_mode = STREAM_POOL;
    repeat (40)
      check_counter_live(pick(0, 3), pick(0, 3));
    drain(4000);
    check_counters("four-slice traffic");

    say("live reads with record stalls");
    rec_low_percent = 40;
    stream_mode = STREAM_POOL;
    repeat (30)
      check_counter_live(pick(0, 3), pick(0, 3));
    drain(6000);
    check_counters("record stalls");
  endtask

  // Register changes with traffic running
  task automatic test_regs();
    int timer_acks;
    configure(64, 4, 3, 20000);
    pool.delete();
    for (int i = 0; i < 384; i++)
      pool.push_back(i * 11 % 4096);
    pool_req = 15;
    pool_ecn = 15;
    pool_ahead = 2;
    pool_behind = 2;
    len_lo = 0;
    len_hi = 4096;
    stream_rate = 60;
    stream_mode = STREAM_POOL;
    cycles(1000);

    say("ACK_DELAY 4 to 10");
    change_delay(10);
    cycles(1000);
    say("ACK_DELAY 10 to 0, stored as 2");
    change_delay(0);
    cycles(600);
    say("ACK_DELAY 2 to 6");
    change_delay(6);
    cycles(600);

    say("BYTE_THRESHOLD 20000 to 3000, CNP_THRESHOLD 3 to 1");
    change_thresholds(1, 3000);
    cycles(800);
    say("BYTE_THRESHOLD off, CNP_THRESHOLD 0 turns CNPs off");
    change_thresholds(0, 0);
    cycles(800);
    say("BYTE_THRESHOLD 50000, CNP_THRESHOLD 8");
    change_thresholds(8, 50000);
    cycles(800);

    say("TICK_PERIOD 64 to 40");
    change_period(40);
    cycles(800);
    say("TICK_PERIOD 0 stops the ticks");
    change_period(0);
    cycles(600);
    timer_acks = model.seen_count("timer ACK");
    cycles(800);
    if (model.seen_count("timer ACK") != timer_acks)
      fail($sformatf("%0d timer ACKs while the ticks were stopped", model.seen_count("timer ACK") - timer_acks));
    say("TICK_PERIOD 96");
    change_period(96);
    cycles(1500);
    drain(8000);
    check_registers("reconfig");
    check_counters("reconfig");
  endtask

  // Records and marked descriptors seen by the CNP test
  bit   watching = 0;
  rec_t watch_seen[FLOWS][$];
  int   marked_per_bank[BANKS] = '{default: 0};

  always @(posedge clk)
    if (watching) begin
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        watch_seen[rec_data[11:0]].push_back(rec_t'(rec_data));
      if (desc_valid === 1'b1 && desc_ready === 1'b1 && desc_data[52])
        marked_per_bank[desc_data[3:0]]++;
    end

  function automatic void watch_restart();
    for (int f = 0; f < FLOWS; f++)
      watch_seen[f].delete();
    for (int b = 0; b < BANKS; b++)
      marked_per_bank[b] = 0;
  endfunction

  // CNP_THRESHOLD 0 with traffic running. Five probe flows in every bank
  // hold 0, 2, 3, 5 and 7 marks when the threshold drops from 8 to 0, take
  // marked descriptors while it is 0, and then see it rise to 4. Each probe
  // must send its next CNP at the marked descriptor that takes its held
  // count to 4, or at the first one where the held count is 3 or more. A
  // counted or cleared count moves that CNP. One silent flow per bank has a
  // NAK outstanding, so its marked descriptors send nothing but a CNP alone.
  localparam int OFF_BEFORE = 8;
  localparam int OFF_AFTER = 4;
  localparam int OFF_PROBES = 5;
  localparam int OFF_MARKS = 3;
  localparam int ON_MARKS = 4;
  localparam int SILENT_MARKS = 4;

  function automatic int probe_flow(int probe, int lane);
    return (8'h80 + probe) * 16 + lane;
  endfunction

  function automatic int silent_flow(int lane);
    return 8'h90 * 16 + lane;
  endfunction

  task automatic test_cnp_off();
    int        held[OFF_PROBES] = '{0, 2, 3, 5, 7};
    int        flow;
    int        marked;
    int        want;
    int        found;
    int        cnps;
    int        fewest;
    int        good;
    int        quiet;
    bit        right;
    longint    cnp_before[SLICES];
    bit [31:0] counter_before[SLICES];
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    desc_t     last_silent[BANKS];

    // start every flow from zero marks
    say("core reset, so that every flow starts with no marks");
    rst_n = 1'b0;
    cycles(2 * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_fill();
    configure(64, 4, OFF_BEFORE, 0);

    // background traffic with ECN marks in every bank
    pool.delete();
    for (int f = 0; f < 512; f++)
      pool.push_back(f);
    pool_req = 25;
    pool_ecn = 25;
    pool_ahead = 2;
    pool_behind = 2;
    len_lo = 0;
    len_hi = 2000;
    stream_rate = 40;
    stream_mode = STREAM_POOL;
    cycles(300);

    // give each probe its held count and each silent flow its NAK
    say($sformatf("marks 0, 2, 3, 5 and 7 in five flows of every bank, CNP_THRESHOLD %0d", OFF_BEFORE));
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int p = 0; p < OFF_PROBES; p++) begin
        send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b0, pick(0, 1000)));
        for (int i = 0; i < held[p]; i++)
          send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b1, pick(0, 1000)));
      end
      send(make(silent_flow(lane), SEQ, 1'b1, 1'b0, pick(0, 1000)));
      send(make(silent_flow(lane), AHEAD, 1'b0, 1'b0, pick(0, 1000)));
    end
    wait_sent();

    // threshold 0 in mid-traffic
    say("CNP_THRESHOLD 0 with traffic running");
    change_thresholds(0, 0);
    reg_check(REG_CNP_THRESHOLD, 0, OKAY, "CNP_THRESHOLD written 0");
    for (int s = 0; s < SLICES; s++) begin
      cnp_before[s] = model.count[s][KIND_CNP];
      axi_read(8'(REG_COUNTERS + 16 * s + 8), counter_before[s], resp, done);
      if (!done || resp != OKAY)
        fail($sformatf("CNP_COUNT of slice %0d not read", s));
    end
    watch_restart();
    watching = 1'b1;

    // marked descriptors while the threshold is 0
    say($sformatf("%0d marked descriptors to every probe and %0d to every silent flow", OFF_MARKS, SILENT_MARKS));
    for (int i = 0; i < OFF_MARKS; i++)
      for (int lane = 0; lane < BANKS; lane++)
        for (int p = 0; p < OFF_PROBES; p++)
          send(make(probe_flow(p, lane), i == 1 ? BEHIND : SEQ, i != 1, 1'b1, pick(0, 1000)));
    for (int i = 0; i < SILENT_MARKS; i++)
      for (int lane = 0; lane < BANKS; lane++)
        send(make(silent_flow(lane), AHEAD, chance(50), 1'b1, pick(0, 1000)));
    wait_sent();
    cycles(300);

    // every bank took marked descriptors
    marked = 0;
    fewest = marked_per_bank[0];
    for (int b = 0; b < BANKS; b++) begin
      marked += marked_per_bank[b];
      if (marked_per_bank[b] < fewest) fewest = marked_per_bank[b];
      if (marked_per_bank[b] == 0)
        fail($sformatf("no marked descriptor reached bank %0d while CNP_THRESHOLD was 0", b));
    end
    say($sformatf("%0d marked descriptors taken with CNP_THRESHOLD 0, at least %0d in each of the %0d banks",
                  marked, fewest, BANKS));

    // back on, at the held count plus one of the third probe
    say($sformatf("CNP_THRESHOLD %0d with traffic running", OFF_AFTER));
    change_thresholds(OFF_AFTER, 0);
    cnps = 0;
    for (int s = 0; s < SLICES; s++)
      cnps += model.count[s][KIND_CNP] - cnp_before[s];
    say($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));
    if (cnps != 0)
      fail($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));
    for (int s = 0; s < SLICES; s++) begin
      axi_read(8'(REG_COUNTERS + 16 * s + 8), data, resp, done);
      if (!done || resp != OKAY)
        fail($sformatf("CNP_COUNT of slice %0d not read", s));
      else if (data != counter_before[s])
        fail($sformatf("CNP_COUNT of slice %0d went from %0d to %0d while CNP_THRESHOLD was 0", s,
                       counter_before[s], data));
    end

    // records of the off phase: one ACK per probe descriptor, ecn kept, none from silent flows
    good = 0;
    quiet = 0;
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int p = 0; p < OFF_PROBES; p++) begin
        flow = probe_flow(p, lane);
        right = watch_seen[flow].size() == OFF_MARKS;
        if (!right)
          fail($sformatf("flow %03h sent %0d records for %0d marked descriptors with CNP_THRESHOLD 0", flow,
                         watch_seen[flow].size(), OFF_MARKS));
        for (int i = 0; i < watch_seen[flow].size(); i++)
          if (!watch_seen[flow][i].ack || watch_seen[flow][i].cnp || !watch_seen[flow][i].ecn) begin
            fail($sformatf("flow %03h with CNP_THRESHOLD 0: %s, an ACK with ecn and without cnp expected", flow,
                           rec_text(watch_seen[flow][i])));
            right = 0;
          end
        good += right;
      end
      flow = silent_flow(lane);
      if (watch_seen[flow].size() != 0)
        fail($sformatf("flow %03h answered a marked descriptor with CNP_THRESHOLD 0: %s", flow,
                       rec_text(watch_seen[flow][0])));
      else
        quiet++;
    end
    say($sformatf("%0d of %0d probe flows sent an ACK with ecn and without cnp for each descriptor", good,
                  BANKS * OFF_PROBES));
    say($sformatf("%0d of %0d silent flows sent no record", quiet, BANKS));

    // marked descriptors with counting resumed
    watch_restart();
    say($sformatf("%0d marked descriptors to every probe and silent flow", ON_MARKS));
    for (int i = 0; i < ON_MARKS; i++)
      for (int lane = 0; lane < BANKS; lane++) begin
        for (int p = 0; p < OFF_PROBES; p++)
          send(make(probe_flow(p, lane), SEQ, 1'b1, 1'b1, pick(0, 1000)));
        last_silent[lane] = make(silent_flow(lane), AHEAD, 1'b0, 1'b1, pick(0, 1000));
        send(last_silent[lane]);
      end
    drain(8000);
    watching = 1'b0;

    // the CNP of each flow comes at the descriptor that reaches the threshold
    good = 0;
    quiet = 0;
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int p = 0; p < OFF_PROBES; p++) begin
        flow = probe_flow(p, lane);
        want = held[p] + 1 >= OFF_AFTER ? 1 : OFF_AFTER - held[p];
        found = 0;
        cnps = 0;
        for (int i = 0; i < watch_seen[flow].size(); i++)
          if (watch_seen[flow][i].cnp) begin
            if (found == 0) found = i + 1;
            cnps++;
          end
        if (watch_seen[flow].size() != ON_MARKS || found != want || cnps != 1)
          fail($sformatf("flow %03h held %0d marks: %0d CNPs in %0d records, the first at marked descriptor %0d, one at %0d expected",
                         flow, held[p], cnps, watch_seen[flow].size(), found, want));
        else
          good++;
      end
      flow = silent_flow(lane);
      if (watch_seen[flow].size() != 1 || !watch_seen[flow][0].cnp || watch_seen[flow][0].ack ||
          watch_seen[flow][0].nak || watch_seen[flow][0].psn != last_silent[lane].psn)
        fail($sformatf("silent flow %03h sent %0d records, one CNP alone at marked descriptor %0d expected", flow,
                       watch_seen[flow].size(), SILENT_MARKS));
      else
        quiet++;
    end
    say($sformatf("%0d of %0d probe flows sent their CNP at the marked descriptor that reached %0d", good,
                  BANKS * OFF_PROBES, OFF_AFTER));
    say($sformatf("%0d of %0d silent flows sent one CNP alone, at marked descriptor %0d", quiet, BANKS,
                  SILENT_MARKS));
    check_registers("threshold 0");
    check_counters("threshold 0");
  endtask

  // Traffic for the reset tests
  task automatic reset_traffic(int rate);
    pool.delete();
    for (int i = 0; i < 512; i++)
      pool.push_back(i * 8 + (i >> 6));
    pool_req = 20;
    pool_ecn = 10;
    pool_ahead = 2;
    pool_behind = 2;
    len_lo = 0;
    len_hi = 4096;
    stream_rate = rate;
    stream_mode = STREAM_POOL;
  endtask

  // Hold one descriptor on the port through a reset; it must be taken at the first desc_ready
  int held_flow = 0;

  task automatic hold_descriptor();
    stream_mode = STREAM_OFF;
    if (desc_valid) begin
      held_flow = desc_data[11:0];
    end else begin
      held_flow = pick(0, 255) * 16 + pick(0, 15);
      send(make(held_flow, SEQ, 1'b1, 1'b0, 100));
    end
    flow_accept_cycle[held_flow] = -1;
  endtask

  task automatic check_held_descriptor();
    if (flow_accept_cycle[held_flow] != fill_done)
      fail($sformatf("descriptor held through the reset taken at cycle %0d, desc_ready rose at %0d",
                     flow_accept_cycle[held_flow], fill_done));
  endtask

  // AXI4-Lite transfer that a reset may meet at any cycle
  longint transfer_start = 0;

  task automatic transfer_in_progress(bit [7:0] addr, bit expect_complete, output bit completed);
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    bit [31:0] prior;
    int        epoch;
    epoch = axi_epoch;
    transfer_start = cycle;
    prior = mirror[addr >> 2];
    axi_write(addr, prior, 4'hf, resp, done, 0, 0, 1);
    completed = done;
    if (expect_complete && (!done || resp != OKAY))
      fail($sformatf("AXI write to %02h in progress at the core reset did not complete (%b)", addr, resp));
    if (!done || axi_epoch != epoch) return;
    axi_read(addr, data, resp, done, 0, 1);
    completed = done;
    if (expect_complete && (!done || resp != OKAY || data != prior))
      fail($sformatf("AXI read of %02h in progress at the core reset gave %h (%b), expected %h", addr, data,
                     resp, prior));
    if (!expect_complete && done && data != prior)
      fail($sformatf("AXI read of %02h before s_axi_aresetn gave %h, expected %h", addr, data, prior));
    if (done)
      say($sformatf("write accepted at +%0d, bvalid at +%0d, read accepted at +%0d, data taken at +%0d",
                    write_accept_cycle - transfer_start, write_bvalid_cycle - transfer_start,
                    read_accept_cycle - transfer_start, cycle - transfer_start));
  endtask

  // Core reset alone, at each cycle of an AXI4-Lite transfer
  task automatic test_reset_core();
    bit done;
    int refills;
    longint fill_length;
    configure(48, 8, 3, 20000);
    reset_traffic(50);
    cycles(600);
    for (int k = 0; k < 15; k++) begin

      // Some resets come while every bank is busy. A record stall with every
      // descriptor asking for a record stops the update pipelines with work
      // in them, and descriptors offered in every cycle keep them moving.
      if (k % 3 == 1) begin
        pool_req = 100;
        stream_rate = 100;
        rec_hold_low = 1'b1;
        cycles(200);
        say("record stall with every descriptor asking for a record");
      end else if (k % 3 == 2) begin
        stream_rate = 100;
        cycles(100);
        say("descriptors offered in every cycle");
      end

      if (!reg_edge) reg_cycle();
      say($sformatf("core reset %0d: rst_n falls %0d cycles into an AXI write and read (%s clk_reg phase)", k, k,
                    phase_name(k)));
      fork
        transfer_in_progress(k % 2 ? REG_CNP_THRESHOLD : REG_BYTE_THRESHOLD, 1'b1, done);
        begin
          cycles(k);
          rst_n = 1'b0;
          cycles(2);
          rec_hold_low = 1'b0;
          hold_descriptor();
          while (rst_n === 1'b0 && cycle - core_reset_first < CORE_RESET_CYCLES - 1) cycles(1);
          rst_n = 1'b1;
        end
      join

      // access the block in the first cycle after the reset
      while (core_reset_applied) cycles(1);
      read_status();
      reg_check(8'(REG_COUNTERS + 16 * (k % 4) + 12), 0, OKAY, "REC_COUNT after the core reset");
      check_registers("after a core reset");
      wait_fill();
      judge_status();
      check_held_descriptor();
      cycles(32);
      read_status();
      judge_status();
      reset_traffic(50);
      cycles(300 + pick(0, 200));
    end

    // Two banks share a descriptor every cycle, so the update pipeline of
    // each is busy in most cycles when rst_n falls. Every bank is in two
    // pairs, and each descriptor asks for a record, so an update that
    // outlives the reset shows as a record nobody owes.
    refills = 0;
    for (int first = 0; first < BANKS; first++) begin
      fill_length = fill_done - core_reset_release;
      pool.delete();
      for (int i = 0; i < 64; i++) begin
        pool.push_back((4 * i + 1) * 16 + first);
        pool.push_back((4 * i + 2) * 16 + (first + 5) % BANKS);
      end
      pool_req = 100;
      pool_ecn = 0;
      pool_ahead = 0;
      pool_behind = 0;
      stream_rate = 100;
      stream_mode = STREAM_POOL;
      cycles(64 + pick(0, 7));
      say($sformatf("core reset with banks %0d and %0d taking a descriptor every cycle", first,
                    (first + 5) % BANKS));
      rst_n = 1'b0;
      cycles(2);
      hold_descriptor();
      while (cycle - core_reset_first < CORE_RESET_CYCLES - 1) cycles(1);
      rst_n = 1'b1;

      // Meet every second state fill with another reset, timed by the
      // length of the last fill. The fill length is not a stated figure,
      // so a fill that ends first is only counted.
      if (first % 2) begin
        cycles(pick(2, fill_length > 10 ? int'(fill_length) - 8 : 2));
        if (fill_pending) begin
          say("second core reset during the state fill");
          refills++;
          rst_n = 1'b0;
          cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end else begin
          say("the state fill ended before the second core reset");
        end
      end
      wait_fill();
      check_held_descriptor();
      cycles(100);
    end
    if (refills < BANKS / 4)
      fail($sformatf("a second core reset met the state fill %0d times, at least %0d expected", refills,
                     BANKS / 4));
    drain(8000);
    check_counters("core reset");
  endtask

  // Wait out the minimum s_axi_aresetn: two clk_reg edges see it low
  longint taken_in_reg_reset = 0;

  task automatic reg_reset_pulse(bit late_rise);
    int     seen;
    longint taken;
    s_axi_aresetn = 1'b0;
    seen = reg_resets;
    while (reg_resets == seen) cycles(1);
    taken = desc_accepted;
    model.schedule_tick_period(DEFAULT_TICK_PERIOD, cycle + 8);
    reg_cycle();
    if (late_rise) cycles(1);
    s_axi_aresetn = 1'b1;
    cycles(1);
    taken_in_reg_reset = desc_accepted - taken;
  endtask

  task automatic restore_registers(int period, int delay, int marks, int bytes);
    reg_write(REG_CNP_THRESHOLD, marks);
    reg_write(REG_BYTE_THRESHOLD, bytes);
    while (cycle < write_bvalid_cycle + 8) cycles(1);
    cycles(1);
    model.end_threshold_change(int'(mirror[3]), int'(mirror[2]));
    insensitive = 1'b0;
    reg_write(REG_ACK_DELAY, delay);
    cycles(8 + ADVANCE_WAIT + 2 * period + UPDATE_WAIT);
    model.end_delay_change(int'(mirror[1]));
  endtask

  // Register reset alone, with descriptors flowing
  task automatic test_reset_reg();
    bit     done;
    configure(64, 5, 2, 20000);
    reset_traffic(60);
    cycles(500);
    for (int k = 0; k < 12; k++) begin
      insensitive = 1'b1;
      model.begin_threshold_change();
      model.begin_delay_change(DEFAULT_ACK_DELAY);
      cycles(UPDATE_WAIT + 64);
      stream_rate = 100;
      if (!reg_edge) reg_cycle();
      say($sformatf("register reset %0d: s_axi_aresetn falls %0d cycles into an AXI write (%s phase, rises in the %s)",
                    k, k, phase_name(k), phase_name(k / 2)));
      fork
        transfer_in_progress(REG_ACK_DELAY, 1'b0, done);
        begin
          cycles(k);
          reg_reset_pulse(k / 2 % 2);
        end
      join
      if (taken_in_reg_reset == 0)
        fail("no descriptor accepted while s_axi_aresetn was low");
      say($sformatf("%0d descriptors taken while s_axi_aresetn was low", taken_in_reg_reset));
      mirror_defaults();

      // access the registers in the first cycle after the reset
      while (reg_reset_applied) cycles(1);
      if (k % 2) begin
        reg_check(REG_TICK_PERIOD, DEFAULT_TICK_PERIOD, OKAY, "first read after s_axi_aresetn");
        change_period(64);
      end else begin
        change_period(64);
        reg_check(REG_TICK_PERIOD, 64, OKAY, "first write after s_axi_aresetn");
      end
      check_registers("after s_axi_aresetn");
      stream_rate = 60;
      restore_registers(64, 5, 2, 20000);
      cycles(300 + pick(0, 200));
    end
    drain(8000);
    check_counters("register reset");
  endtask

  // Both resets together and close together
  task automatic test_reset_both();
    bit done;
    int reg_first;
    configure(48, 8, 3, 20000);
    reset_traffic(50);
    cycles(500);
    for (int k = 0; k < 10; k++) begin
      insensitive = 1'b1;
      model.begin_threshold_change();
      cycles(UPDATE_WAIT + 64);
      reg_first = k == 8 ? 3 : k == 9 ? -3 : 0;
      if (!reg_edge) reg_cycle();
      say($sformatf("both resets %0d: falling %0d cycles into an AXI write, s_axi_aresetn %0d cycles earlier", k,
                    k % 8, reg_first));
      fork
        transfer_in_progress(REG_BYTE_THRESHOLD, 1'b0, done);
        begin
          cycles(k % 8 + (reg_first > 0 ? reg_first : 0));
          rst_n = 1'b0;
          cycles(2);
          hold_descriptor();
          while (rst_n === 1'b0 && cycle - core_reset_first < CORE_RESET_CYCLES - 1) cycles(1);
          rst_n = 1'b1;
        end
        begin
          cycles(k % 8 + (reg_first < 0 ? -reg_first : 0));
          if (k % 4 < 2 || reg_first != 0) begin
            reg_reset_pulse(k % 2);
          end else begin
            s_axi_aresetn = 1'b0;
            while (rst_n === 1'b1) cycles(1);
            while (rst_n === 1'b0) cycles(1);
            s_axi_aresetn = 1'b1;
            model.schedule_tick_period(DEFAULT_TICK_PERIOD, cycle + 1);
          end

          // access the registers in the first cycle after s_axi_aresetn
          while (reg_reset_applied || s_axi_aresetn !== 1'b1) cycles(1);
          reg_check(REG_TICK_PERIOD, DEFAULT_TICK_PERIOD, OKAY, "first read after both resets");
          read_status();
          reg_check(8'(REG_COUNTERS + 16 * (k % 4) + 12), 0, OKAY, "REC_COUNT after both resets");
        end
      join
      mirror_defaults();
      wait_fill();
      judge_status();
      check_held_descriptor();
      change_period(48);
      check_registers("after both resets");
      reset_traffic(50);
      restore_registers(48, 8, 3, 20000);
      cycles(300 + pick(0, 200));
    end
    drain(8000);
    check_counters("both resets");
  endtask

  // Record-link stall longer than many ticks, with a wheel slot that marks every group
  task automatic test_stall();
    longint resumed;
    longint last;
    configure(64, 3, 4, 65536);
    change_period(0);
    cycles(400);
    say("ticks stopped, arming all 4096 flows in one tick");
    for (int f = 0; f < FLOWS; f++)
      send(make(f, SEQ, 1'b0, 1'b0, pick(64, 1500)));
    wait_sent();
    cycles(64);
    say($sformatf("%0d flows armed, rec_ready low, ticks every 64 cycles", model.armed_count));
    rec_hold_low = 1'b1;
    change_period(64);
    pool.delete();
    for (int f = 0; f < FLOWS; f++)
      pool.push_back(f);
    pool_req = 100;
    pool_ecn = 0;
    pool_ahead = 0;
    pool_behind = 0;
    stream_rate = 100;
    stream_mode = STREAM_POOL;
    desc_ready_low_longest = 0;
    cycles(3000);
    stream_mode = STREAM_OFF;
    say($sformatf("desc_ready stayed low for up to %0d cycles", desc_ready_low_longest));
    if (desc_ready_low_longest < 1000)
      fail("the record stall did not fill the queues");
    say("rec_ready high again");
    resumed = cycle;
    rec_hold_low = 1'b0;
    drain(12000);
    last = flow_last_record();
    say($sformatf("last record %0d cycles (%0d ticks) after rec_ready rose", last - resumed, (last - resumed) / 64));
    if (last - resumed >= 256 * 64)
      fail("records arrived 256 ticks or more after the stall ended");
    check_counters("stall");

    // One arm per slice in every tick for 256 ticks, so the arms of every
    // slice land in every wheel slot. With an ACK delay above 128 ticks the
    // scanner passes the slot 128 away from each due slot while the arm waits.
    say("ACK_DELAY 200, arms in each of 256 ticks in every slice");
    configure(16, 200, 4, 65536);
    model.restart_peak();
    for (int t = 0; t < 256; t++)
      for (int s = 0; s < SLICES; s++)
        send(make(t * 16 + 4 * (t % 4) + s, SEQ, 1'b0, 1'b0, pick(64, 1500)), 3);
    wait_sent();
    say($sformatf("%0d flows armed", model.armed_count));
    drain(8000);
    check_counters("every wheel slot");
  endtask

  // Core reset with the current tick away from 0. Arms made before the first
  // tick advance are due at tick ACK_DELAY, so each flow's timer ACK must
  // come after the ACK_DELAY-th tick pulse and before the next one.
  localparam int TICK_RESET_PERIOD = 128;
  localparam int TICK_RESET_DELAY = 4;

  task automatic test_reset_tick();
    int     flows[BANKS];
    longint period_earliest;
    longint period_latest;
    longint low;
    longint high;
    longint seen_at;
    longint earliest;
    longint latest;

    // advance every slice's current tick, then stop the ticks
    configure(16, TICK_RESET_DELAY, 4, 65536);
    cycles(40 * 16);
    change_period(0);
    cycles(64 + ADVANCE_WAIT);
    say("core reset with the current tick of every slice near 40 and the ticks stopped");
    rst_n = 1'b0;
    cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_fill();

    // arm one flow per bank in tick 0, then send it a second descriptor
    for (int lane = 0; lane < BANKS; lane++) begin
      flows[lane] = (8'h40 + lane) * 16 + lane;
      flow_record_cycle[flows[lane]] = -1;
      send(make(flows[lane], SEQ, 1'b0, 1'b0, 100 + lane));
    end
    for (int lane = 0; lane < BANKS; lane++)
      send(make(flows[lane], SEQ, 1'b0, 1'b0, 200), 2);
    wait_sent();
    cycles(UPDATE_WAIT + 200);
    foreach (flows[lane])
      if (flow_record_cycle[flows[lane]] >= 0)
        fail($sformatf("flow %03h answered at cycle %0d with the ticks stopped, due at tick %0d",
                       flows[lane], flow_record_cycle[flows[lane]], TICK_RESET_DELAY));

    // start the ticks and wait for the timer ACKs
    change_period(TICK_RESET_PERIOD);
    period_earliest = write_accept_cycle;
    period_latest = write_bvalid_cycle + 8;
    low = period_earliest + TICK_RESET_DELAY * TICK_RESET_PERIOD - 1;
    high = period_latest + (TICK_RESET_DELAY + 1) * TICK_RESET_PERIOD;
    while (cycle <= high) cycles(1);
    earliest = high;
    latest = low;
    foreach (flows[lane]) begin
      seen_at = flow_record_cycle[flows[lane]];
      if (seen_at < low || seen_at > high)
        fail($sformatf("timer ACK of flow %03h at cycle %0d, expected from %0d to %0d (tick %0d of %0d cycles)",
                       flows[lane], seen_at, low, high, TICK_RESET_DELAY, TICK_RESET_PERIOD));
      if (seen_at < earliest) earliest = seen_at;
      if (seen_at > latest) latest = seen_at;
    end
    say($sformatf("timer ACKs at cycles %0d to %0d, allowed %0d to %0d", earliest, latest, low, high));
    drain(4000);
    check_counters("current tick after a core reset");
  endtask

  // Core resets while the bank pipelines are full. The record link is held
  // until every ingress queue is full, then released, so that all four
  // banks of each slice issue together, and rst_n falls a sweep of cycles
  // later. Descriptors to the same flows must then find them cleared.
  task automatic test_reset_pipe();
    int flows[$];
    int offset;
    configure(64, 8, 4, 65536);
    for (int i = 0; i < 4; i++)
      for (int lane = 0; lane < BANKS; lane++)
        flows.push_back((8'h20 + 16 * i + lane) * 16 + lane);
    for (int k = 0; k < 24; k++) begin
      offset = k < 12 ? k : 3 * k - 24;
      pool = flows;
      pool_req = 100;
      pool_ecn = 0;
      pool_ahead = 0;
      pool_behind = 0;
      len_lo = 0;
      len_hi = 2000;
      stream_rate = 100;
      rec_hold_low = 1'b1;
      stream_mode = STREAM_POOL;
      cycles(250);
      rec_hold_low = 1'b0;
      cycles(offset);
      say($sformatf("core reset %0d cycles after the record link opened on full queues", offset));
      rst_n = 1'b0;
      cycles(2);
      hold_descriptor();
      while (cycle - core_reset_first < CORE_RESET_CYCLES - 1) cycles(1);
      rst_n = 1'b1;
      wait_fill();
      check_held_descriptor();

      // descriptors to the flows that were in the pipelines
      foreach (flows[i])
        send(make(flows[i], SEQ, 1'b0, 1'b0, 300));
      foreach (flows[i])
        send(make(flows[i], SEQ, 1'b1, 1'b0, 500));
      drain(4000);
    end
    check_counters("resets with full pipelines");
  endtask

  // A timer operation that finds its flow armed but not due writes nothing.
  // Flow G of a group arms in tick n and flow F of the same group and bank
  // in tick n + 1, so the scan of tick n + 2 (ACK_DELAY 2) gives G its ACK
  // and F an operation that writes nothing, about eight cycles after the
  // tick pulse. One descriptor to each F is sent in a burst that starts at
  // a swept offset around the pulse, so that in some tick it issues in the
  // cycle right behind F's timer operation.
  localparam int QUIET_PERIOD = 128;
  localparam int QUIET_TICKS = 40;

  task automatic test_quiet_timer();
    longint reference;
    int     group;
    configure(QUIET_PERIOD, 2, 4, 65536);
    reference = write_bvalid_cycle + 8;
    say($sformatf("%0d ticks of armed and not-due flows in every bank", QUIET_TICKS));
    for (int n = 1; n <= QUIET_TICKS; n++) begin

      // descriptors to the F flows scanned at tick n
      while (cycle < reference + n * QUIET_PERIOD - 24 + n % 32) cycles(1);
      if (n >= 3) begin
        group = (n - 2) % 32;
        for (int lane = 0; lane < BANKS; lane++)
          send(make((8 * group + 1) * 16 + lane, SEQ, 1'b0, 1'b0, pick(0, 1000)));
      end

      // arm G of this tick's group and F of the last tick's group
      while (cycle < reference + n * QUIET_PERIOD + 48) cycles(1);
      if (n <= QUIET_TICKS - 2) begin
        group = n % 32;
        for (int lane = 0; lane < BANKS; lane++)
          send(make((8 * group) * 16 + lane, SEQ, 1'b0, 1'b0, pick(0, 1000)));
      end
      if (n >= 2 && n <= QUIET_TICKS - 1) begin
        group = (n - 1) % 32;
        for (int lane = 0; lane < BANKS; lane++)
          send(make((8 * group + 1) * 16 + lane, SEQ, 1'b0, 1'b0, pick(0, 1000)));
      end
    end
    drain(4000);
    require_seen("timer ACK");
    check_counters("quiet timer operations");
  endtask

  // Model-check counterexamples from tests/cases, one file per case
  string  case_lines[$];
  string  case_name = "";
  int     case_vars[string];
  int     case_period = DEFAULT_TICK_PERIOD;
  rec_t   case_seen[FLOWS][$];
  int     case_used[FLOWS] = '{default: 0};
  bit     case_closed[FLOWS] = '{default: 0};
  bit [23:0] case_last_psn[FLOWS] = '{default: 0};
  longint case_bytes_in[FLOWS] = '{default: 0};
  bit     case_recording = 0;

  always @(posedge clk)
    if (case_recording && rec_valid === 1'b1 && rec_ready === 1'b1)
      case_seen[rec_data[11:0]].push_back(rec_t'(rec_data));

  typedef string words_t[$];

  function automatic words_t split_words(string line);
    words_t words;
    int     start;
    bit     space;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      space = i == line.len() || line[i] == "#" || line[i] == " " || line[i] == "\t" || line[i] == "\n" ||
              line[i] == 8'd13;
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
      if (i < line.len() && line[i] == "#") break;
    end
    return words;
  endfunction

  function automatic bit split_pair(string word, string mark, output string left, output string right);
    for (int i = 0; i + mark.len() <= word.len(); i++)
      if (word.substr(i, i + mark.len() - 1) == mark) begin
        left = word.substr(0, i - 1);
        right = word.substr(i + mark.len(), word.len() - 1);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit is_number(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  // Evaluate a number, a hex number or a loop variable
  function automatic longint case_factor(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return longint'(text.substr(2, text.len() - 1).atohex());
    if (is_number(text))
      return longint'(text.atoi());
    if (case_vars.exists(text))
      return case_vars[text];
    fail($sformatf("case %s: cannot read the value '%s'", case_name, text));
    return 0;
  endfunction

  // Evaluate a product of factors, left to right
  function automatic longint case_value(string text);
    string  left;
    string  right;
    string  rest;
    longint product;
    product = 1;
    rest = text;
    while (split_pair(rest, "*", left, right)) begin
      product = product * case_factor(left);
      rest = right;
    end
    return product * case_factor(rest);
  endfunction

  function automatic bit case_field(string words[$], string key, output string value);
    string left;
    string right;
    foreach (words[i])
      if (split_pair(words[i], "=", left, right) && left == key) begin
        value = right;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int case_flow_list(string words[$], ref int flows[$]);
    string text;
    string low;
    string high;
    string step_text;
    longint step;
    flows.delete();
    if (case_field(words, "flow", text)) begin
      flows.push_back(int'(case_value(text)));
    end else if (case_field(words, "flows", text) && split_pair(text, "..", low, high)) begin
      step = case_field(words, "step", step_text) ? case_value(step_text) : 1;
      for (longint f = case_value(low); f <= case_value(high); f += step)
        flows.push_back(int'(f));
    end
    return flows.size();
  endfunction

  task automatic case_desc(string words[$]);
    string text;
    desc_t d;
    int    flow;
    bit [23:0] psn;
    flow = case_field(words, "flow", text) ? int'(case_value(text)) : -1;
    if (flow < 0 || !case_field(words, "psn", text)) begin
      fail($sformatf("case %s: descriptor without flow or psn", case_name));
      return;
    end
    psn = text == "next" ? case_last_psn[flow] + 1 : 24'(case_value(text));
    case_last_psn[flow] = psn;
    if (!tx_open[flow] || psn == tx_expected[flow])
      case_bytes_in[flow] += case_field(words, "length", text) ? case_value(text) : 0;
    d = make_psn(flow, psn, case_field(words, "ack_req", text) ? case_value(text) != 0 : 1'b0,
                 case_field(words, "ecn", text) ? case_value(text) != 0 : 1'b0,
                 case_field(words, "length", text) ? int'(case_value(text)) : 0);
    send(d);
  endtask

  // Wait for the next record of a flow and compare the fields the case names
  task automatic case_expect(string words[$]);
    string text;
    string left;
    string right;
    int    flow;
    int    waited;
    rec_t  r;
    longint want;
    longint seen_value;
    flow = case_field(words, "flow", text) ? int'(case_value(text)) : -1;
    if (flow < 0) begin
      fail($sformatf("case %s: expect without flow", case_name));
      return;
    end
    waited = 0;
    while (case_seen[flow].size() <= case_used[flow] && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (case_seen[flow].size() <= case_used[flow]) begin
      fail($sformatf("case %s: no record %0d for flow %03h", case_name, case_used[flow] + 1, flow));
      return;
    end
    r = case_seen[flow][case_used[flow]];
    case_used[flow]++;
    for (int i = 1; i < words.size(); i++) begin
      if (!split_pair(words[i], "=", left, right)) begin
        fail($sformatf("case %s: cannot read '%s'", case_name, words[i]));
        continue;
      end
      want = case_value(right);
      case (left)
        "flow": seen_value = r.flow;
        "psn": seen_value = r.psn;
        "bytes": seen_value = r.bytes;
        "ack": seen_value = r.ack;
        "nak": seen_value = r.nak;
        "cnp": seen_value = r.cnp;
        "due": seen_value = r.due;
        "dup": seen_value = r.dup;
        "req": seen_value = r.req;
        "timer": seen_value = r.timer;
        "ecn": seen_value = r.ecn;
        default: begin
          fail($sformatf("case %s: unknown record field '%s'", case_name, left));
          seen_value = want;
        end
      endcase
      if (seen_value != want)
        fail($sformatf("case %s: record %0d of flow %03h has %s %0d, expected %0d (%s)", case_name, case_used[flow],
                       flow, left, seen_value, want, rec_text(r)));
    end
  endtask

  function automatic bit case_fully_acked(int flow);
    foreach (case_seen[flow][i])
      if ((case_seen[flow][i].ack || case_seen[flow][i].nak) &&
          case_seen[flow][i].psn == (case_seen[flow][i].nak ? tx_expected[flow] : tx_expected[flow] - 24'd1))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_check(string words[$]);
    int     flows[$];
    int     waited;
    int     limit;
    string  text;
    bit [23:0] last;
    longint bytes;
    if (words.size() < 2 || case_flow_list(words, flows) == 0) begin
      fail($sformatf("case %s: cannot read the check '%s'", case_name, words.size() > 1 ? words[1] : ""));
      return;
    end
    case (words[1])
      "acked_within": begin
        limit = case_field(words, "cycles", text) ? int'(case_value(text)) : 0;
        waited = 0;
        foreach (flows[i])
          while (!case_fully_acked(flows[i]) && waited < limit) begin
            cycles(1);
            waited++;
          end
        foreach (flows[i])
          if (!case_fully_acked(flows[i]))
            fail($sformatf("case %s: flow %03h not acknowledged through psn %06h within %0d cycles", case_name,
                           flows[i], tx_expected[flows[i]] - 24'd1, limit));
      end
      "acked_psn_never_decreases": begin
        drain(8000);
        foreach (flows[i]) begin
          last = 0;
          foreach (case_seen[flows[i]][j])
            if (case_seen[flows[i]][j].ack) begin
              if (j > 0 && case_seen[flows[i]][j].psn - last >= 24'h800000)
                fail($sformatf("case %s: flow %03h acknowledged %06h after %06h", case_name, flows[i],
                               case_seen[flows[i]][j].psn, last));
              last = case_seen[flows[i]][j].psn;
            end
        end
      end
      "bytes_acked_equal_bytes_received": begin
        drain(8000);
        foreach (flows[i]) begin
          bytes = 0;
          foreach (case_seen[flows[i]][j])
            if (case_seen[flows[i]][j].ack || case_seen[flows[i]][j].nak)
              bytes += case_seen[flows[i]][j].bytes;
          if (bytes != case_bytes_in[flows[i]])
            fail($sformatf("case %s: flow %03h acknowledged %0d bytes of %0d received in sequence", case_name,
                           flows[i], bytes, case_bytes_in[flows[i]]));
        end
      end
      default: fail($sformatf("case %s: unknown check '%s'", case_name, words[1]));
    endcase
  endtask

  task automatic case_config(string words[$]);
    string text;
    int    period;
    int    delay;
    int    marks;
    int    bytes;
    period = case_field(words, "TICK_PERIOD", text) ? int'(case_value(text)) : DEFAULT_TICK_PERIOD;
    delay = case_field(words, "ACK_DELAY", text) ? int'(case_value(text)) : DEFAULT_ACK_DELAY;
    marks = case_field(words, "CNP_THRESHOLD", text) ? int'(case_value(text)) : DEFAULT_CNP_THRESHOLD;
    bytes = case_field(words, "BYTE_THRESHOLD", text) ? int'(case_value(text)) : DEFAULT_BYTE_THRESHOLD;
    case_period = period;
    configure(period, delay, marks, bytes);
  endtask

  // Run the lines of the case, with repeat and sweep loops on a stack.
  // The loops are not recursive, because a recursive task that waits on time does not build in C++.
  task automatic case_run_lines();
    string  words[$];
    string  inner[$];
    string  low;
    string  high;
    string  name;
    string  text;
    int     loop_begin[$];
    int     loop_end[$];
    string  loop_name[$];
    longint loop_value[$];
    longint loop_high[$];
    longint loop_step[$];
    longint step;
    int     depth;
    int     stop;
    int     top;
    int     i;
    i = 0;
    while (i < case_lines.size()) begin

      // close or repeat the innermost loop at its end line
      top = loop_end.size() - 1;
      if (top >= 0 && i == loop_end[top]) begin
        loop_value[top] += loop_step[top];
        if (loop_value[top] <= loop_high[top]) begin
          case_vars[loop_name[top]] = int'(loop_value[top]);
          i = loop_begin[top];
        end else begin
          i = loop_end[top] + 1;
          void'(loop_begin.pop_back());
          void'(loop_end.pop_back());
          void'(loop_name.pop_back());
          void'(loop_value.pop_back());
          void'(loop_high.pop_back());
          void'(loop_step.pop_back());
        end
        continue;
      end

      words = split_words(case_lines[i]);
      if (words.size() == 0) begin
        i++;
        continue;
      end

      // open a loop: find its end line and push it
      if (words[0] == "repeat" || words[0] == "sweep") begin
        depth = 0;
        stop = -1;
        for (int j = i + 1; j < case_lines.size() && stop < 0; j++) begin
          inner = split_words(case_lines[j]);
          if (inner.size() > 0 && (inner[0] == "repeat" || inner[0] == "sweep")) depth++;
          if (inner.size() > 0 && inner[0] == "end") begin
            if (depth == 0) stop = j;
            else depth--;
          end
        end
        if (words.size() < 2 || stop < 0 || !split_pair(words[1], "=", name, text) ||
            !split_pair(text, "..", low, high)) begin
          fail($sformatf("case %s: cannot read the loop '%s'", case_name, case_lines[i]));
          return;
        end
        step = case_field(words, "step", text) ? case_value(text) : 1;
        if (case_value(low) > case_value(high)) begin
          i = stop + 1;
          continue;
        end
        loop_begin.push_back(i + 1);
        loop_end.push_back(stop);
        loop_name.push_back(name);
        loop_value.push_back(case_value(low));
        loop_high.push_back(case_value(high));
        loop_step.push_back(step);
        case_vars[name] = int'(case_value(low));
        i++;
        continue;
      end

      case (words[0])
        "config": case_config(words);
        "desc": case_desc(words);
        "idle": cycles(words.size() > 1 ? int'(case_value(words[1])) : 0);
        "wait_ticks": cycles((words.size() > 1 ? int'(case_value(words[1])) : 0) * (case_period > 0 ? case_period : 1));
        "rec_ready": rec_hold_low = words.size() > 1 && case_value(words[1]) == 0;
        "expect": case_expect(words);
        "expect_none": begin
          if (words.size() > 1 && case_field(words, "flow", text))
            case_closed[int'(case_value(text))] = 1'b1;
          else
            fail($sformatf("case %s: cannot read '%s'", case_name, case_lines[i]));
        end
        "check": case_check(words);
        default: fail($sformatf("case %s: cannot read the line '%s'", case_name, case_lines[i]));
      endcase
      i++;
    end
  endtask

  task automatic run_case(string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    case_lines.delete();
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) > 0) begin
        while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == 8'd13))
          line = line.substr(0, line.len() - 2);
        case_lines.push_back(line);
      end
    end
    $fclose(fd);
    case_name = path;
    for (int i = 0; i < case_lines.size(); i++)
      if (case_lines[i].len() > 2 && case_lines[i].substr(0, 1) == "# ") begin
        say($sformatf("%s: %s", path, case_lines[i].substr(2, case_lines[i].len() - 1)));
        break;
      end

    // start every case from a core reset, so its flows are closed
    rst_n = 1'b0;
    cycles(2 * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_fill();
    for (int f = 0; f < FLOWS; f++) begin
      case_seen[f].delete();
      case_used[f] = 0;
      case_closed[f] = 1'b0;
      case_bytes_in[f] = 0;
    end
    case_vars.delete();
    case_recording = 1'b1;
    case_run_lines();
    drain(8000);
    case_recording = 1'b0;
    for (int f = 0; f < FLOWS; f++)
      if (case_closed[f] && case_seen[f].size() > case_used[f])
        fail($sformatf("case %s: flow %03h sent %0d records after the expected ones, first %s", case_name, f,
                       case_seen[f].size() - case_used[f], rec_text(case_seen[f][case_used[f]])));
  endtask

  task automatic test_cases();
    int    fd;
    string line;
    string words[$];
    int    count;
    fd = $fopen("tests/cases/model_cases.list", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/model_cases.list");
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) <= 0) continue;
      words = split_words(line);
      if (words.size() == 0) continue;
      run_case({"tests/cases/", words[0]});
      count++;
    end
    $fclose(fd);
    say($sformatf("%0d cases run", count));
    if (count == 0)
      fail("no case listed in tests/cases/model_cases.list");
  endtask

  // Bad-input runs of the slice state checker, which are no sign-off runs.
  // Each plants one fault in slice 1 (bank 2 for the queue faults) with a
  // force, which exists only with ACK_SLICE_FAULTS because it names state
  // inside the design. +fault=none runs the same traffic with no fault.
  localparam int FAULT_LANE = 9;

  task automatic plant_fault(string name);
`ifdef ACK_SLICE_FAULTS
    say($sformatf("planting fault %s", name));
    case (name)
      "queue_range": begin
        force dut.u_slice1.g_bank[2].u_queue.count = 5'd23;
        cycles(2);
        release dut.u_slice1.g_bank[2].u_queue.count;
      end
      "queue_overflow": begin
        force dut.u_slice1.g_bank[2].u_queue.count = 5'd22;
        cycles(40);
        release dut.u_slice1.g_bank[2].u_queue.count;
      end
      "queue_underflow": begin
        force dut.u_slice1.g_bank[2].u_queue.pop = 1'b1;
        cycles(1);
        release dut.u_slice1.g_bank[2].u_queue.pop;
      end
      "credit_range": begin
        force dut.u_slice1.evt_credits = 4'd9;
        cycles(2);
        release dut.u_slice1.evt_credits;
      end
      "credit_return": begin
        force dut.u_slice1.evt_credit_q = 1'b1;
        cycles(1);
        release dut.u_slice1.evt_credit_q;
      end
      "credit_send": begin
        force dut.u_slice1.evt_credits = 4'd0;
        force dut.u_slice1.u_events.sent = 1'b1;
        cycles(1);
        release dut.u_slice1.u_events.sent;
        release dut.u_slice1.evt_credits;
      end
      "event_range": begin
        force dut.u_slice1.u_events.reserved = 5'd23;
        cycles(2);
        release dut.u_slice1.u_events.reserved;
      end
      "event_overflow": begin
        force dut.u_slice1.u_events.count = 5'd22;
        force dut.u_slice1.u_events.reserved = 5'd22;
        force dut.u_slice1.u_events.writes = 3'd1;
        cycles(2);
        release dut.u_slice1.u_events.writes;
        release dut.u_slice1.u_events.reserved;
        release dut.u_slice1.u_events.count;
      end
      "event_reserved": begin
        force dut.u_slice1.u_events.count = 5'd5;
        cycles(2);
        release dut.u_slice1.u_events.count;
      end
      "none": ;
      default: fail($sformatf("unknown fault %s", name));
    endcase
`else
    if (name != "none")
      fail($sformatf("fault %s needs a build with ACK_SLICE_FAULTS", name));
`endif
  endtask

  task automatic test_fault();
    string name;
    name = "none";
    void'($value$plusargs("fault=%s", name));
    configure(64, 4, 4, 65536);
    pool.delete();
    for (int i = 0; i < 32; i++)
      pool.push_back(i * 16 + FAULT_LANE);
    pool_req = 100;
    pool_ecn = 0;
    pool_ahead = 0;
    pool_behind = 0;
    len_lo = 0;
    len_hi = 2000;
    stream_rate = 50;
    stream_mode = STREAM_POOL;
    cycles(200);

    // the queue overflow needs pushes to the bank under the fault
    if (name == "queue_overflow") plant_fault(name);
    stream_mode = STREAM_OFF;
    wait_sent();
    cycles(100);
    if (name != "queue_overflow") plant_fault(name);
    cycles(100);
    say("fault run finished");
    finish_test();
  endtask

  function automatic longint test_budget(string name);
    return name == "latency" ? 12000 : name == "axi" ? 20000 :
           name == "workload" || name == "stall" || name == "regs" || name == "reset_both" ? 40000 :
           name == "bank" ? 200000 : name == "cases" ? 100000 : name == "forward" ? 40000 :
           name == "reset_tick" || name == "fault" ? 8000 : name == "quiet_timer" ? 12000 :
           name == "reset_pipe" ? 24000 : name == "cnp_off" ? 20000 : 30000;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "bank": test_bank();
      "forward": test_forward();
      "psn": test_psn();
      "latency": test_latency();
      "axi": test_axi();
      "regs": test_regs();
      "cnp_off": test_cnp_off();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "stall": test_stall();
      "cases": test_cases();
      "reset_tick": test_reset_tick();
      "reset_pipe": test_reset_pipe();
      "quiet_timer": test_quiet_timer();
      "fault": test_fault();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run takes one test or a comma-separated list, each after the last
  function automatic words_t test_list(string text);
    words_t names;
    int     start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  initial begin
    int     seed;
    words_t names;
    model = new();
    for (int f = 0; f < FLOWS; f++) begin
      flow_accept_cycle[f] = -1;
      flow_record_cycle[f] = -1;
    end
    for (int i = 0; i < 512; i++)
      for (int j = 0; j < 16; j++)
        count_history[i][j] = 0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (longint'(seed) * 64'h9e3779b97f4a7c15);
    repeat (4) void'(rand32());
    say($sformatf("seed %0d", seed));
    names = test_list(test_name);
    watchdog = 0;
    foreach (names[i])
      watchdog += test_budget(names[i]);
    start_up();
    foreach (names[i]) begin
      if (names.size() > 1) say($sformatf("test %s", names[i]));
      run_test(names[i]);
    end
    finish_test();
  end

endmodule
