// Congestion threshold testbench

// Threshold history and flow checker. A class, so that simulators that inline
// tasks keep one copy of each method.
class ack_threshold_checker;

  localparam int FLOWS = 4096;
  localparam int LANES = 16;             // slice = lane[1:0], bank = lane[3:2]
  // Event arrays have a power-of-two size: Verilator 5.046 loses a push_back to a
  // queue in an array whose index it must bound-check.
  localparam int MAX_EVENTS = 15;
  localparam int BAND = 64;              // exact descriptors this close to a window are reported
  localparam int ERROR_PRINT_LIMIT = 10;  // per case
  localparam longint NEVER = 64'sh3fffffffffffffff;

  localparam int SEQ = 0;
  localparam int AHEAD = 1;
  localparam int BEHIND = 2;

  localparam int STEP_SILENT = 0;
  localparam int STEP_MATCH = 1;
  localparam int STEP_ERROR = 2;

  typedef int ints_t[$];

  typedef struct {
    ack_ref_pkg::desc_t desc;
    longint             cycle;
  } pend_t;

  // run state
  longint cycle = 0;
  string  case_name = "start";
  int     errors = 0;
  int     case_errors = 0;
  string  first_error = "";
  string  case_first_error = "";

  // ---------------------------------------------------------------------------
  // Threshold history: the values that an update starting in a given cycle may use
  //
  // Value j holds from the write (or register reset) that set it. An update may
  // use it from the cycle in which that write was first presented, and until the
  // cycle that ends the next write's window (s_axi_bvalid rise + 8, or the first
  // clk_reg edge of the next register reset + 8), from which the next value holds.
  // An update that starts before a write is presented cannot use its value.

  int     ev_count = 0;
  int     ev_value[MAX_EVENTS + 1];
  longint ev_start[MAX_EVENTS + 1];      // first cycle the value may apply
  longint ev_settle[MAX_EVENTS + 1];     // first cycle from which it must apply
  string  ev_name[MAX_EVENTS + 1];

  // per event: window descriptors by lane, and what the window descriptors showed
  int     win_lane[MAX_EVENTS + 1][LANES];
  int     win_old[MAX_EVENTS + 1];
  int     win_new[MAX_EVENTS + 1];
  int     win_both[MAX_EVENTS + 1];
  int     exact_after[MAX_EVENTS + 1];
  longint exact_to[MAX_EVENTS + 1][$];   // record cycles of descriptors checked against value j alone

  // ---------------------------------------------------------------------------
  // Flows: the state is known exactly except marks, which is kept as the set of
  // counts that the records seen so far allow. A record is matched with the
  // oldest descriptor of its flow that has no record yet; descriptors before it
  // that send no record under every allowed value and count are applied
  // silently. The per-flow rules are the reference model's apply().

  ack_ref_pkg::ack_ref_model refm;
  ack_ref_pkg::flow_t        st[FLOWS];
  bit [255:0]                marks_set[FLOWS];
  bit                        broken[FLOWS];
  pend_t                     pend[FLOWS][$];
  ack_ref_pkg::rec_t         watch[FLOWS][$];
  bit                        watching = 0;

  longint desc_count = 0;
  longint rec_count = 0;
  longint cnp_count = 0;
  int     exact_count = 0;
  int     window_count = 0;

  // sender view of each flow
  bit              tx_open[FLOWS];
  bit [23:0]       tx_expected[FLOWS];
  longint unsigned rng = 64'hbb67ae8584caa73b;

  function new();
    refm = new();
    for (int f = 0; f < FLOWS; f++) begin
      tx_open[f] = 1'b0;
      tx_expected[f] = '0;
    end
    flows_clear();
    history_clear(ack_ref_pkg::DEFAULT_CNP_THRESHOLD);
  endfunction

  // Each case prints its first errors; the rest are counted
  function void fail(string text);
    string line;
    errors++;
    case_errors++;
    line = $sformatf("ERROR [%0d] %s: %s", cycle, case_name, text);
    if (first_error == "") first_error = line;
    if (case_first_error == "") case_first_error = line;
    if (case_errors <= ERROR_PRINT_LIMIT)
      $display("%s", line);
    else if (case_errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR [%0d] %s: further errors of this case are counted, not printed", cycle, case_name);
  endfunction

  function void start_case(string name);
    case_name = name;
    case_errors = 0;
    case_first_error = "";
  endfunction

  function void end_case();
    say($sformatf("%0d errors", case_errors));
    if (case_errors != 0)
      say($sformatf("first error of the case: %s", case_first_error));
  endfunction

  function void say(string text);
    $display("[%0d] %s: %s", cycle, case_name, text);
  endfunction

  // Random numbers, the same in every simulator
  function int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function ack_ref_pkg::desc_t make(int flow, int kind, bit ack_req, bit ecn);
    ack_ref_pkg::desc_t d;
    d = '0;
    d.flow = 12'(flow);
    d.length = 16'(rand32() % 1500);
    d.ack_req = ack_req;
    d.ecn = ecn;
    if (!tx_open[flow]) begin
      tx_open[flow] = 1'b1;
      tx_expected[flow] = 24'(rand32());
    end
    case (kind)
      SEQ: begin
        d.psn = tx_expected[flow];
        tx_expected[flow] = tx_expected[flow] + 24'd1;
      end
      AHEAD: d.psn = tx_expected[flow] + 24'd5;
      default: d.psn = tx_expected[flow] - 24'd3;
    endcase
    return d;
  endfunction

  // ---------------------------------------------------------------------------
  // History

  function void history_clear(int value);
    ev_count = 0;
    ev_value[0] = value;
    ev_start[0] = -NEVER;
    ev_settle[0] = -NEVER;
    ev_name[0] = "reset";
    exact_to[0].delete();
  endfunction

  function int add_event(int value, longint start, string name);
    if (ev_count == MAX_EVENTS) begin
      fail("too many threshold events for the bench");
      return ev_count;
    end
    ev_count++;
    ev_value[ev_count] = value;
    ev_start[ev_count] = start;
    ev_settle[ev_count] = NEVER;
    ev_name[ev_count] = name;
    for (int l = 0; l < LANES; l++) win_lane[ev_count][l] = 0;
    win_old[ev_count] = 0;
    win_new[ev_count] = 0;
    win_both[ev_count] = 0;
    exact_after[ev_count] = 0;
    exact_to[ev_count].delete();
    return ev_count;
  endfunction

  // Indices of the values that an update starting in [from, to] may use
  function ints_t allowed(longint from, longint to);
    ints_t  found;
    longint stop;
    for (int j = 0; j <= ev_count; j++) begin
      stop = (j == ev_count) ? NEVER : ev_settle[j + 1];
      if (ev_start[j] <= to && from < stop)
        found.push_back(j);
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Flows

  function void flows_clear();
    for (int f = 0; f < FLOWS; f++) begin
      st[f] = '{default: 0};
      marks_set[f] = 256'd1;
      broken[f] = 0;
      pend[f].delete();
      watch[f].delete();
    end
  endfunction

  function string marks_text(bit [255:0] set);
    string text;
    text = "";
    for (int m = 0; m < 256; m++)
      if (set[m]) begin
        if (text != "") text = {text, ","};
        text = {text, $sformatf("%0d", m)};
      end
    if (text == "") text = "none";
    return text;
  endfunction

  function string values_text(ints_t idx);
    string text;
    text = "";
    for (int i = 0; i < idx.size(); i++) begin
      if (i > 0) text = {text, " or "};
      text = {text, $sformatf("%0d", ev_value[idx[i]])};
    end
    return text;
  endfunction

  function int count_marks(bit [255:0] set);
    int n;
    n = 0;
    for (int m = 0; m < 256; m++) n += set[m];
    return n;
  endfunction

  function int armed_flows();
    int n;
    n = 0;
    for (int f = 0; f < FLOWS; f++) n += st[f].armed && !broken[f];
    return n;
  endfunction

  function string first_text(int f);
    if (watch[f].size() == 0) return "";
    return {", the first ", ack_ref_pkg::rec_text(watch[f][0])};
  endfunction

  // Apply the oldest waiting descriptor of flow f, whose update fell in [its transfer, to]
  function int step_flow(int f, longint to, bit have_rec, ack_ref_pkg::rec_t rec);
    pend_t                 p;
    ints_t                 idx;
    ack_ref_pkg::entry_t   e;
    ack_ref_pkg::flow_t    s;
    ack_ref_pkg::flow_t    next;
    ack_ref_pkg::outcome_t o;
    bit [255:0]            silent_next;
    bit [255:0]            match_next;
    bit                    any_send;
    bit                    any_silent;
    bit                    old_fits;
    bit                    new_fits;
    int                    lane;
    int                    only;
    string                 want;
    p = pend[f][0];
    idx = allowed(p.cycle, to);
    e.desc = p.desc;
    e.cycle = p.cycle;
    e.byte_threshold = ack_ref_pkg::DEFAULT_BYTE_THRESHOLD;
    e.delay_lo = ack_ref_pkg::DEFAULT_ACK_DELAY;
    e.delay_hi = ack_ref_pkg::DEFAULT_ACK_DELAY;
    silent_next = '0;
    match_next = '0;
    any_send = 0;
    any_silent = 0;
    old_fits = 0;
    new_fits = 0;
    want = "";
    next = st[f];
    for (int m = 0; m < 256; m++) begin
      if (!marks_set[f][m]) continue;
      for (int i = 0; i < idx.size(); i++) begin
        s = st[f];
        s.marks = 8'(m);
        e.cnp_threshold = ev_value[idx[i]];
        o = refm.apply(s, e, 1'b0);
        next = o.next;
        if (o.send) begin
          any_send = 1;
          if (have_rec && o.rec == rec) begin
            match_next[o.next.marks] = 1'b1;
            if (i == 0) old_fits = 1;
            if (i == idx.size() - 1) new_fits = 1;
          end else if (want == "") begin
            want = ack_ref_pkg::rec_text(o.rec);
          end
        end else begin
          any_silent = 1;
          silent_next[o.next.marks] = 1'b1;
        end
      end
    end
    void'(pend[f].pop_front());

    if (any_send && any_silent) begin
      fail($sformatf("flow %03h: the bench let the record of %s (cycle %0d) depend on when CNP_THRESHOLD %s applied",
                     f, ack_ref_pkg::desc_text(p.desc), p.cycle, values_text(idx)));
      broken[f] = 1;
      return STEP_ERROR;
    end

    if (!any_send) begin
      st[f] = next;
      marks_set[f] = silent_next;
      return STEP_SILENT;
    end

    if (!have_rec) begin
      fail($sformatf("flow %03h: no record for %s (cycle %0d), CNP_THRESHOLD %s, marks %s: expected %s", f,
                     ack_ref_pkg::desc_text(p.desc), p.cycle, values_text(idx), marks_text(marks_set[f]), want));
      broken[f] = 1;
      return STEP_ERROR;
    end

    if (match_next == '0) begin
      fail($sformatf("flow %03h: record for %s (cycle %0d), CNP_THRESHOLD %s, marks %s: seen %s, expected %s", f,
                     ack_ref_pkg::desc_text(p.desc), p.cycle, values_text(idx), marks_text(marks_set[f]),
                     ack_ref_pkg::rec_text(rec), want));
      broken[f] = 1;
      return STEP_ERROR;
    end

    // statistics of the windows
    lane = f & 15;
    if (idx.size() == 1) begin
      exact_count++;
      if (idx[0] > 0 && p.cycle >= ev_settle[idx[0]] && p.cycle < ev_settle[idx[0]] + BAND)
        exact_after[idx[0]]++;
      only = idx[0];
      exact_to[only].push_back(to);
    end else begin
      window_count++;
      for (int j = 1; j <= ev_count; j++)
        if (ev_start[j] <= to && p.cycle < ev_settle[j]) begin
          win_lane[j][lane]++;
          if (old_fits && new_fits) win_both[j]++;
          else if (old_fits) win_old[j]++;
          else win_new[j]++;
        end
    end
    st[f] = next;
    marks_set[f] = match_next;
    return STEP_MATCH;
  endfunction

  function void on_record(ack_ref_pkg::rec_t r);
    int f;
    int result;
    f = r.flow;
    rec_count++;
    if (r.cnp) cnp_count++;
    if (watching) watch[f].push_back(r);
    if (r.ack && r.nak)
      fail($sformatf("record with both ack and nak: %s", ack_ref_pkg::rec_text(r)));
    if (!r.ack && !r.nak && !r.cnp)
      fail($sformatf("record with none of ack, nak and cnp: %s", ack_ref_pkg::rec_text(r)));
    if (broken[f]) return;
    forever begin
      if (pend[f].size() == 0) begin
        fail($sformatf("flow %03h: unexpected record %s (marks %s)", f, ack_ref_pkg::rec_text(r),
                       marks_text(marks_set[f])));
        broken[f] = 1;
        return;
      end
      result = step_flow(f, cycle, 1'b1, r);
      if (result != STEP_SILENT) return;
    end
  endfunction

  function void on_descriptor(ack_ref_pkg::desc_t d);
    desc_count++;
    if (!broken[d.flow])
      pend[d.flow].push_back('{desc: d, cycle: cycle});
  endfunction

  // With the port quiet, every waiting descriptor has been updated and owes no record
  function void flush();
    int result;
    for (int f = 0; f < FLOWS; f++)
      while (!broken[f] && pend[f].size() > 0) begin
        result = step_flow(f, cycle, 1'b0, '0);
        if (result != STEP_SILENT) break;
      end
  endfunction

  // Every bank had a descriptor whose update could fall in the window of event j
  function void report_window(int j, bit need_all_banks);
    int fewest;
    int near;
    near = 0;
    for (int i = 0; i < exact_to[j - 1].size(); i++)
      if (exact_to[j - 1][i] < ev_start[j] && exact_to[j - 1][i] >= ev_start[j] - BAND) near++;
    fewest = win_lane[j][0];
    for (int l = 1; l < LANES; l++)
      if (win_lane[j][l] < fewest) fewest = win_lane[j][l];
    say($sformatf("%s (%0d to %0d): %0d descriptors checked against %0d alone with records in the %0d cycles before, %0d in the window (%0d fit only %0d, %0d only %0d, %0d either), %0d against %0d alone taken in the %0d cycles after; at least %0d in the window in every bank",
                  ev_name[j], ev_value[j - 1], ev_value[j], near, ev_value[j - 1], BAND,
                  win_old[j] + win_new[j] + win_both[j], win_old[j], ev_value[j - 1], win_new[j], ev_value[j],
                  win_both[j], exact_after[j], ev_value[j], BAND, fewest));
    if (need_all_banks && fewest == 0)
      for (int l = 0; l < LANES; l++)
        if (win_lane[j][l] == 0)
          fail($sformatf("%s: no descriptor of slice %0d bank %0d was in flight in its window", ev_name[j], l % 4,
                         l / 4));
  endfunction

endclass

module ack_threshold_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ack_ref_pkg::desc_t;
  import ack_ref_pkg::rec_t;
  import ack_ref_pkg::rec_text;
  import ack_ref_pkg::DEFAULT_TICK_PERIOD;
  import ack_ref_pkg::DEFAULT_ACK_DELAY;
  import ack_ref_pkg::DEFAULT_CNP_THRESHOLD;
  import ack_ref_pkg::DEFAULT_BYTE_THRESHOLD;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 16;
  localparam int FILL_LIMIT = 300;
  localparam int SETTLE = 8;             // clk cycles from bvalid (or the reset) to the new value
  localparam int QUIET = 64;             // idle cycles after which every update has been made

  localparam bit [7:0] REG_TICK_PERIOD = 8'h00;
  localparam bit [7:0] REG_ACK_DELAY = 8'h04;
  localparam bit [7:0] REG_CNP_THRESHOLD = 8'h08;
  localparam bit [7:0] REG_BYTE_THRESHOLD = 8'h0c;
  localparam bit [1:0] OKAY = 2'b00;

  localparam int SEQ = 0;
  localparam int AHEAD = 1;
  localparam int BEHIND = 2;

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
    .scan_en       (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out)
  );

  ack_threshold_checker chk;
  string  test_name = "threshold";
  longint cycle = 0;
  longint watchdog = 60000;
  bit     checking = 0;

  // Clock, 0.8 ns unless +period_ns says otherwise
  initial begin
    real period;
    period = 0.8;
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period * 0.5 * 1ns) clk = 1'b1;
      #(period * 0.5 * 1ns) clk = 1'b0;
    end
  end

  // High in every second clk cycle: clk_reg rises at the clk edge that ends it
  always @(negedge clk)
    clk_reg_phase = !clk_reg_phase;

  function automatic void fail(string text);
    chk.fail(text);
  endfunction

  function automatic void say(string text);
    chk.say(text);
  endfunction

  function automatic void finish_test();
    chk.case_name = "end";
    say($sformatf("%0d descriptors, %0d records; %0d descriptors checked against one threshold value, %0d against two; %0d errors",
                  chk.desc_count, chk.rec_count, chk.exact_count, chk.window_count, chk.errors));
    if (chk.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("first error: %s", chk.first_error);
      $display("BENCH FAIL %0d errors", chk.errors);
      $fatal(1, "ack_threshold_tb: %0d errors", chk.errors);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitor, sampled at each clk edge before the design updates

  bit     took = 0;
  bit     reg_edge = 0;
  bit     in_reg_reset = 0;
  int     reg_reset_edges = 0;
  bit     bvalid_last = 0;
  longint bvalid_rise = -1;
  int     open_write = -1;               // threshold event waiting for s_axi_bvalid
  int     open_reset = -1;               // threshold event waiting for the first clk_reg edge of the reset
  int     aw_count = 0;
  int     b_count = 0;
  int     ar_count = 0;
  int     r_count = 0;
  bit [1:0]  b_resp_seen = '0;
  bit [1:0]  r_resp_seen = '0;
  bit [31:0] r_data_seen = '0;

  always @(posedge clk) begin
    bit edge_is_reg;
    cycle++;
    chk.cycle = cycle;
    edge_is_reg = (clk_reg_phase === 1'b1);
    if (checking && rst_n === 1'b1 && $isunknown({desc_ready, rec_valid}))
      fail($sformatf("desc_ready %b rec_valid %b unknown", desc_ready, rec_valid));

    // records first, then descriptors: a record never answers a descriptor of the same edge
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if ($isunknown(rec_data))
        fail($sformatf("rec_data unknown: %h", rec_data));
      else
        chk.on_record(rec_t'(rec_data));
    end
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      chk.on_descriptor(desc_t'(desc_data));
      took = 1'b1;
    end

    // s_axi_bvalid is first seen one clk cycle after the edge that raised it
    if (s_axi_bvalid === 1'b1 && !bvalid_last) begin
      bvalid_rise = cycle - 1;
      if (open_write >= 0) begin
        chk.ev_settle[open_write] = bvalid_rise + SETTLE;
        open_write = -1;
      end
    end
    bvalid_last = (s_axi_bvalid === 1'b1);

    // AXI4-Lite at clk_reg edges
    if (edge_is_reg) begin
      if (s_axi_aresetn !== 1'b1) begin
        if (checking && in_reg_reset &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
             s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail("AXI4-Lite ready or valid not low during s_axi_aresetn");
        if (!in_reg_reset && open_reset >= 0) begin
          chk.ev_settle[open_reset] = cycle + SETTLE;
          open_reset = -1;
        end
        in_reg_reset = 1'b1;
        reg_reset_edges++;
      end else begin
        in_reg_reset = 1'b0;
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
          aw_count++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          b_count++;
          b_resp_seen = s_axi_bresp;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          ar_count++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          r_count++;
          r_resp_seen = s_axi_rresp;
          r_data_seen = s_axi_rdata;
        end
      end
    end
    reg_edge = edge_is_reg;

    if (cycle >= watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_test();
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor driver: a queue, one descriptor presented at a time

  desc_t txq[$];

  always @(negedge clk) begin
    if (took) begin
      desc_valid = 1'b0;
      took = 1'b0;
    end
    if (!desc_valid && txq.size() > 0) begin
      desc_data = txq.pop_front();
      desc_valid = 1'b1;
    end
  end

  function automatic void send(int flow, int kind, bit ack_req, bit ecn);
    txq.push_back(chk.make(flow, kind, ack_req, ecn));
  endfunction

  function automatic int flow_of(int entry, int lane);
    return 16 * entry + lane;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reg_cycle();
    do @(negedge clk); while (!reg_edge);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while ((txq.size() > 0 || desc_valid) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 20000) fail("descriptors not taken after 20000 cycles");
  endtask

  // Let every descriptor reach its update and its record out, then settle the silent ones
  task automatic quiesce();
    wait_sent();
    cycles(QUIET);
    chk.flush();
  endtask

  task automatic wait_taken(longint n);
    int waited;
    waited = 0;
    while (chk.desc_count < n && waited < 20000) begin
      cycles(1);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on clk_reg edges: inputs change at the clk falling edge
  // after a clk_reg edge, outputs are sampled at clk_reg edges

  task automatic axi_write(bit [7:0] addr, bit [31:0] data, output bit [1:0] resp, output bit done);
    int n;
    int aw_seen;
    int b_seen;
    done = 1'b0;
    resp = OKAY;
    if (!reg_edge) reg_cycle();
    aw_seen = aw_count;
    b_seen = b_count;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    if (addr == REG_CNP_THRESHOLD)
      open_write = chk.add_event(int'(data[7:0]), cycle + 1, $sformatf("write of %0d", data[7:0]));
    n = 0;
    while (aw_count == aw_seen && n < 64) begin
      reg_cycle();
      n++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (aw_count == aw_seen) begin
      fail($sformatf("AXI write to %02h not accepted", addr));
      return;
    end
    s_axi_bready = 1'b1;
    n = 0;
    while (b_count == b_seen && n < 64) begin
      reg_cycle();
      n++;
    end
    s_axi_bready = 1'b0;
    if (b_count == b_seen) begin
      fail($sformatf("AXI write to %02h got no response", addr));
      return;
    end
    resp = b_resp_seen;
    done = 1'b1;
  endtask

  task automatic axi_read(bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    int n;
    int ar_seen;
    int r_seen;
    done = 1'b0;
    data = '0;
    resp = OKAY;
    if (!reg_edge) reg_cycle();
    ar_seen = ar_count;
    r_seen = r_count;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    n = 0;
    while (ar_count == ar_seen && n < 64) begin
      reg_cycle();
      n++;
    end
    s_axi_arvalid = 1'b0;
    if (ar_count == ar_seen) begin
      fail($sformatf("AXI read of %02h not accepted", addr));
      return;
    end
    s_axi_rready = 1'b1;
    n = 0;
    while (r_count == r_seen && n < 64) begin
      reg_cycle();
      n++;
    end
    s_axi_rready = 1'b0;
    if (r_count == r_seen) begin
      fail($sformatf("AXI read of %02h got no data", addr));
      return;
    end
    data = r_data_seen;
    resp = r_resp_seen;
    done = 1'b1;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_write(addr, data, resp, done);
    if (done && resp != OKAY)
      fail($sformatf("write of %0d to %02h answered %b", data, addr, resp));
  endtask

  task automatic reg_check(bit [7:0] addr, bit [31:0] want, string what);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done)
      fail($sformatf("%s: read of %02h did not complete", what, addr));
    else if (resp != OKAY || data != want)
      fail($sformatf("%s: read of %02h gave %08h with %b, expected %08h with 00", what, addr, data, resp, want));
    else
      say($sformatf("%s: %02h reads %0d", what, addr, data));
  endtask

  // A threshold write with no descriptor in flight, then the window waited out
  task automatic set_threshold_quiet(int value);
    quiesce();
    reg_write(REG_CNP_THRESHOLD, value);
    while (cycle < chk.ev_settle[chk.ev_count] + 2) cycles(1);
    say($sformatf("CNP_THRESHOLD %0d written with the port quiet, s_axi_bvalid at cycle %0d", value, bvalid_rise));
  endtask

  // ---------------------------------------------------------------------------
  // Start-up: both resets, then the ticks stopped, so that no flow is ever due

  task automatic start_up();
    int waited;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < FILL_LIMIT + 100) begin
      cycles(1);
      waited++;
    end
    if (desc_ready !== 1'b1)
      fail($sformatf("desc_ready still low %0d cycles after the reset", waited));
    reg_write(REG_TICK_PERIOD, 0);
    cycles(32);
    say("out of reset, desc_ready high, TICK_PERIOD 0");
  endtask

  // ---------------------------------------------------------------------------
  // Case 1: the update window of writes to 0 and back, in all 16 banks

  localparam int WIN_FIRST = 1;          // entries 1 to 12 of every lane
  localparam int WIN_ENTRIES = 12;
  localparam int WIN_T1 = 5;
  localparam int WIN_T2 = 3;
  localparam int WIN_LEAD = 64;          // descriptors of the stream before the write

  task automatic stream_with_write(bit reverse, int value, output int event_index);
    longint start;
    int     e;
    start = chk.desc_count;
    for (int r = 0; r < WIN_ENTRIES; r++) begin
      e = WIN_FIRST + (reverse ? WIN_ENTRIES - 1 - r : r);
      for (int lane = 0; lane < LANES; lane++)
        send(flow_of(e, lane), SEQ, 1'b1, 1'b1);
    end
    wait_taken(start + WIN_LEAD);
    reg_write(REG_CNP_THRESHOLD, value);
    event_index = chk.ev_count;
    say($sformatf("CNP_THRESHOLD %0d written after %0d descriptors of the stream, s_axi_bvalid at cycle %0d, %0d descriptors still to send",
                  value, WIN_LEAD, bvalid_rise, txq.size()));
    wait_sent();
    if (chk.desc_count - start != WIN_ENTRIES * LANES)
      fail($sformatf("stream took %0d descriptors, %0d sent", chk.desc_count - start, WIN_ENTRIES * LANES));
    quiesce();
  endtask

  task automatic test_window();
    int k;
    int f;
    int to_zero;
    int back;
    int single;
    int flows;
    chk.start_case("window");
    say($sformatf("CNP_THRESHOLD %0d, then flows of every bank brought to %0d or %0d marks", WIN_T1, WIN_T1 - 1,
                  WIN_T1 - 2));
    set_threshold_quiet(WIN_T1);

    // even entries one below the threshold (a CNP at the next mark), odd ones two below
    for (int i = 0; i < WIN_T1; i++)
      for (int r = 0; r < WIN_ENTRIES; r++) begin
        k = (r % 2 == 0) ? WIN_T1 - 1 : WIN_T1 - 2;
        for (int lane = 0; lane < LANES; lane++)
          if (i == 0) send(flow_of(WIN_FIRST + r, lane), SEQ, 1'b1, 1'b0);
          else if (i <= k) send(flow_of(WIN_FIRST + r, lane), SEQ, 1'b1, 1'b1);
      end
    quiesce();

    // a marked descriptor to every flow, one a cycle over the 16 banks, across the write of 0
    say("marked stream across the write of 0");
    stream_with_write(1'b0, 0, to_zero);

    // a marked descriptor to every flow, entries in the other order, across the write back
    say($sformatf("marked stream across the write of %0d", WIN_T2));
    stream_with_write(1'b1, WIN_T2, back);

    // marks afterwards: four marked descriptors to every flow under the new value
    say($sformatf("four marked descriptors to every flow under CNP_THRESHOLD %0d", WIN_T2));
    for (int i = 0; i < 4; i++)
      for (int r = 0; r < WIN_ENTRIES; r++)
        for (int lane = 0; lane < LANES; lane++)
          send(flow_of(WIN_FIRST + r, lane), SEQ, 1'b1, 1'b1);
    quiesce();

    chk.report_window(to_zero, 1'b1);
    chk.report_window(back, 1'b1);
    single = 0;
    flows = 0;
    for (int r = 0; r < WIN_ENTRIES; r++)
      for (int lane = 0; lane < LANES; lane++) begin
        f = flow_of(WIN_FIRST + r, lane);
        flows++;
        if (!chk.broken[f] && chk.count_marks(chk.marks_set[f]) == 1) single++;
      end
    say($sformatf("%0d of %0d flows end with one possible marks count", single, flows));
    if (single != flows && chk.case_errors == 0)
      fail($sformatf("%0d flows still have more than one possible marks count", flows - single));
    chk.end_case();
  endtask

  // ---------------------------------------------------------------------------
  // Case 2: marks held at 254 while the threshold is 0, CNP at the next mark under 255

  localparam int HOLD_ENTRY = 100;
  localparam int HOLD_FLOWS = 8;
  // flows A (254 marks): slice s, bank s; flows B (253 marks): slice (s + 3) % 4, bank s
  localparam int HOLD_LANES[HOLD_FLOWS] = '{0, 5, 10, 15, 3, 4, 9, 14};

  task automatic test_hold();
    int    f;
    int    marks;
    int    n;
    int    cnps;
    desc_t first_on[HOLD_FLOWS];
    chk.start_case("hold");
    set_threshold_quiet(255);

    // 254 marked descriptors to flows A, 253 to flows B, all with ack_req
    say("254 marks in four flows (A) and 253 in four (B), CNP_THRESHOLD 255");
    cnps = chk.cnp_count;
    for (int i = 0; i < 254; i++)
      for (int h = 0; h < HOLD_FLOWS; h++)
        if (i < (h < 4 ? 254 : 253))
          send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b1, 1'b1);
    quiesce();
    if (chk.cnp_count != cnps)
      fail($sformatf("%0d CNP records before any flow reached 255 marks", chk.cnp_count - cnps));

    // threshold 0: stored as written
    set_threshold_quiet(0);
    reg_check(REG_CNP_THRESHOLD, 0, "CNP_THRESHOLD written 0");

    // six marked descriptors to each flow: ACK, two that send nothing, duplicate ACK, NAK, ACK
    say("six marked descriptors to each flow with CNP_THRESHOLD 0");
    chk.watching = 1'b1;
    for (int h = 0; h < HOLD_FLOWS; h++) chk.watch[flow_of(HOLD_ENTRY, HOLD_LANES[h])].delete();
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b1, 1'b1);
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b0, 1'b1);
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b0, 1'b1);
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), BEHIND, 1'b1, 1'b1);
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), AHEAD, 1'b0, 1'b1);
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b1, 1'b1);
    quiesce();
    chk.watching = 1'b0;
    cnps = 0;
    for (int h = 0; h < HOLD_FLOWS; h++) begin
      f = flow_of(HOLD_ENTRY, HOLD_LANES[h]);
      n = 0;
      for (int i = 0; i < chk.watch[f].size(); i++) begin
        if (chk.watch[f][i].cnp) cnps++;
        if (!chk.watch[f][i].cnp && chk.watch[f][i].ecn && (chk.watch[f][i].ack || chk.watch[f][i].nak)) n++;
      end
      if (chk.watch[f].size() != 4 || n != 4)
        fail($sformatf("flow %03h with CNP_THRESHOLD 0: %0d records, %0d of them an ACK or NAK with ecn and without cnp; 4 and 4 expected%s",
                       f, chk.watch[f].size(), n, chk.first_text(f)));
    end
    say($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));
    if (cnps != 0)
      fail($sformatf("%0d CNP records while CNP_THRESHOLD was 0", cnps));

    // 255 again: A (254 held) sends the CNP at the next marked descriptor, B (253) at the second
    set_threshold_quiet(255);
    reg_check(REG_CNP_THRESHOLD, 255, "CNP_THRESHOLD written 255");
    say("two marked descriptors to each flow: the first without ack_req, the second with it");
    chk.watching = 1'b1;
    for (int h = 0; h < HOLD_FLOWS; h++) chk.watch[flow_of(HOLD_ENTRY, HOLD_LANES[h])].delete();
    for (int h = 0; h < HOLD_FLOWS; h++) begin
      first_on[h] = chk.make(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b0, 1'b1);
      txq.push_back(first_on[h]);
    end
    for (int h = 0; h < HOLD_FLOWS; h++) send(flow_of(HOLD_ENTRY, HOLD_LANES[h]), SEQ, 1'b1, 1'b1);
    quiesce();
    chk.watching = 1'b0;
    for (int h = 0; h < HOLD_FLOWS; h++) begin
      f = flow_of(HOLD_ENTRY, HOLD_LANES[h]);
      marks = h < 4 ? 254 : 253;
      if (h < 4) begin
        // a CNP alone for the first, then a plain ACK
        if (chk.watch[f].size() != 2 || !chk.watch[f][0].cnp || chk.watch[f][0].ack || chk.watch[f][0].nak ||
            chk.watch[f][0].psn != first_on[h].psn || chk.watch[f][1].cnp || !chk.watch[f][1].ack)
          fail($sformatf("flow %03h held %0d marks: %0d records; a CNP alone at the first marked descriptor and an ACK without cnp at the second expected%s",
                         f, marks, chk.watch[f].size(), chk.first_text(f)));
        else
          say($sformatf("flow %03h held %0d marks: a CNP alone at the first marked descriptor under 255", f, marks));
      end else begin
        // nothing for the first, an ACK with the CNP at the second
        if (chk.watch[f].size() != 1 || !chk.watch[f][0].cnp || !chk.watch[f][0].ack)
          fail($sformatf("flow %03h held %0d marks: %0d records; one ACK with cnp at the second marked descriptor expected%s",
                         f, marks, chk.watch[f].size(), chk.first_text(f)));
        else
          say($sformatf("flow %03h held %0d marks: no record at the first marked descriptor, an ACK with cnp at the second",
                        f, marks));
      end
    end
    if (chk.armed_flows() != 0)
      fail($sformatf("%0d flows left armed", chk.armed_flows()));
    chk.end_case();
  endtask

  // ---------------------------------------------------------------------------
  // Case 3: register reset while the threshold is 0, with the core running

  localparam int REG_C_ENTRY = 150;      // 2 marks before the threshold goes to 0
  localparam int REG_D_ENTRY = 151;      // no marks
  localparam int REG_S_FIRST = 160;      // stream flows, 3 marks
  localparam int REG_S_ENTRIES = 8;
  localparam int REG_LEAD = 48;

  task automatic reg_reset_pulse(output int event_index);
    int seen;
    if (!reg_edge) reg_cycle();
    s_axi_aresetn = 1'b0;
    event_index = chk.add_event(DEFAULT_CNP_THRESHOLD, cycle + 1, "register reset");
    open_reset = event_index;
    seen = reg_reset_edges;
    while (reg_reset_edges < seen + 3) cycles(1);
    s_axi_aresetn = 1'b1;
    cycles(1);
    say($sformatf("s_axi_aresetn low for 3 clk_reg edges, the first at cycle %0d", chk.ev_settle[event_index] - SETTLE));
  endtask

  task automatic test_reg_reset();
    longint start;
    int     f;
    int     found;
    int     cnps;
    int     good;
    int     reset_event;
    chk.start_case("reg_reset");
    set_threshold_quiet(255);

    say("flows C with 2 marks, D with none, S with 3, in every bank, CNP_THRESHOLD 255");
    for (int lane = 0; lane < LANES; lane++) begin
      send(flow_of(REG_C_ENTRY, lane), SEQ, 1'b1, 1'b1);
      send(flow_of(REG_D_ENTRY, lane), SEQ, 1'b1, 1'b0);
    end
    for (int lane = 0; lane < LANES; lane++)
      send(flow_of(REG_C_ENTRY, lane), SEQ, 1'b1, 1'b1);
    for (int i = 0; i < 3; i++)
      for (int r = 0; r < REG_S_ENTRIES; r++)
        for (int lane = 0; lane < LANES; lane++)
          send(flow_of(REG_S_FIRST + r, lane), SEQ, 1'b1, 1'b1);

    set_threshold_quiet(0);
    reg_check(REG_CNP_THRESHOLD, 0, "CNP_THRESHOLD written 0");
    say("two marked descriptors to every flow C and D with CNP_THRESHOLD 0");
    for (int i = 0; i < 2; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        send(flow_of(REG_C_ENTRY, lane), SEQ, 1'b1, 1'b1);
        send(flow_of(REG_D_ENTRY, lane), SEQ, 1'b1, 1'b1);
      end
    quiesce();
    if (chk.armed_flows() != 0)
      fail($sformatf("%0d flows armed before the register reset, which restarts the ticks", chk.armed_flows()));

    // the register reset in the middle of a marked stream to flows S
    say("marked stream to flows S across s_axi_aresetn");
    start = chk.desc_count;
    for (int r = 0; r < REG_S_ENTRIES; r++)
      for (int lane = 0; lane < LANES; lane++)
        send(flow_of(REG_S_FIRST + r, lane), SEQ, 1'b1, 1'b1);
    wait_taken(start + REG_LEAD);
    reg_reset_pulse(reset_event);
    wait_sent();
    if (chk.desc_count - start != REG_S_ENTRIES * LANES)
      fail($sformatf("stream took %0d descriptors, %0d sent", chk.desc_count - start, REG_S_ENTRIES * LANES));
    quiesce();

    // the registers are back at their defaults
    reg_check(REG_CNP_THRESHOLD, DEFAULT_CNP_THRESHOLD, "after s_axi_aresetn");
    reg_check(REG_TICK_PERIOD, DEFAULT_TICK_PERIOD, "after s_axi_aresetn");
    reg_check(REG_ACK_DELAY, DEFAULT_ACK_DELAY, "after s_axi_aresetn");
    reg_check(REG_BYTE_THRESHOLD, DEFAULT_BYTE_THRESHOLD, "after s_axi_aresetn");

    // counting against the default 4: C (2 held) at its 2nd marked descriptor, D (0 held) at its 4th
    say("four marked descriptors to every flow C, D and S under the default threshold");
    chk.watching = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      chk.watch[flow_of(REG_C_ENTRY, lane)].delete();
      chk.watch[flow_of(REG_D_ENTRY, lane)].delete();
    end
    for (int i = 0; i < 4; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send(flow_of(REG_C_ENTRY, lane), SEQ, 1'b1, 1'b1);
        send(flow_of(REG_D_ENTRY, lane), SEQ, 1'b1, 1'b1);
      end
      for (int r = 0; r < REG_S_ENTRIES; r++)
        for (int lane = 0; lane < LANES; lane++)
          send(flow_of(REG_S_FIRST + r, lane), SEQ, 1'b1, 1'b1);
    end
    quiesce();
    chk.watching = 1'b0;
    good = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < 2; c++) begin
        f = flow_of(c == 0 ? REG_C_ENTRY : REG_D_ENTRY, lane);
        found = 0;
        cnps = 0;
        for (int i = 0; i < chk.watch[f].size(); i++)
          if (chk.watch[f][i].cnp) begin
            if (found == 0) found = i + 1;
            cnps++;
          end
        if (chk.watch[f].size() != 4 || found != (c == 0 ? 2 : 4) || cnps != 1)
          fail($sformatf("flow %03h held %0d marks: %0d CNPs in %0d records, the first at marked descriptor %0d; one at %0d expected",
                         f, c == 0 ? 2 : 0, cnps, chk.watch[f].size(), found, c == 0 ? 2 : 4));
        else
          good++;
      end
    say($sformatf("%0d of %0d flows C and D sent their one CNP at the marked descriptor that reached 4", good,
                  2 * LANES));
    chk.report_window(reset_event, 1'b1);
    chk.end_case();
  endtask

  // ---------------------------------------------------------------------------

  typedef string words_t[$];

  // One name or a comma-separated list; threshold stands for all three cases
  function automatic words_t test_list(string text);
    words_t names;
    string  word;
    int     start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start) begin
          word = text.substr(start, i - 1);
          if (word == "threshold") begin
            names.push_back("window");
            names.push_back("hold");
            names.push_back("reg_reset");
          end else begin
            names.push_back(word);
          end
        end
        start = i + 1;
      end
    return names;
  endfunction

  initial begin
    words_t names;
    chk = new();
    void'($value$plusargs("test=%s", test_name));
    names = test_list(test_name);
    start_up();
    foreach (names[i])
      case (names[i])
        "window": test_window();
        "hold": test_hold();
        "reg_reset": test_reg_reset();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    finish_test();
  end

endmodule
