// Load duty of clock-gating candidates

package ack_duty_pkg;

  import ack_pkg::BANKS;
  import ack_pkg::ENTRIES;

  // counts of one slice
  typedef struct {
    longint cycles;
    longint ce [BANKS + 1];
    longint issue [BANKS];
    longint s1_valid [BANKS];
    longint s2_valid [BANKS];
    longint wb_write [BANKS];
    longint map_write [BANKS][ENTRIES];
    longint push [BANKS];
    longint desc_valid;
    longint ev_any;
    longint ev_sum;
    longint sent;
  } slice_counts_t;

endpackage

// Bound into each ack_slice
module ack_duty_slice
  import ack_pkg::*;
(
  input logic                         clk,
  input logic [BANKS:0]               ram_ce,
  input logic [BANKS-1:0]             issue,
  input logic [BANKS-1:0]             s1_valid,
  input logic [BANKS-1:0]             s2_valid,
  input logic [BANKS-1:0]             wb_write,
  input logic [BANKS-1:0]             wr_en,
  input logic [BANKS-1:0][ENTRY_W-1:0] wr_entry,
  input logic [BANKS-1:0]             push,
  input logic                         desc_valid,
  input logic [BANKS-1:0]             ev_valid,
  input logic                         sent
);

  // two-state counters, which start at zero
  ack_duty_pkg::slice_counts_t c;

  // X counts as low
  always @(posedge clk) begin
    c.cycles++;
    for (int m = 0; m <= BANKS; m++)
      if (ram_ce[m] === 1'b1) c.ce[m]++;
    for (int b = 0; b < BANKS; b++) begin
      if (issue[b] === 1'b1) c.issue[b]++;
      if (s1_valid[b] === 1'b1) c.s1_valid[b]++;
      if (s2_valid[b] === 1'b1) c.s2_valid[b]++;
      if (wb_write[b] === 1'b1) c.wb_write[b]++;
      if (wr_en[b] === 1'b1 && !$isunknown(wr_entry[b])) c.map_write[b][wr_entry[b]]++;
      if (push[b] === 1'b1) c.push[b]++;
      if (ev_valid[b] === 1'b1) c.ev_sum++;
    end
    if (ev_valid != '0 && !$isunknown(ev_valid)) c.ev_any++;
    if (desc_valid === 1'b1) c.desc_valid++;
    if (sent === 1'b1) c.sent++;
  end

endmodule

// Bound into ack_coalescer; prints the table
module ack_duty_probe
  import ack_pkg::*;
  import ack_top_pkg::*;
#(
  // the configuration as the top re-registers it on clk
  parameter int CFG_Q_BITS = 16 + TICK_W + MARKS_W + BYTES_W
) (
  input logic                          clk,
  input logic                          clk_reg,
  input logic [5:0]                    desc_stn,
  input logic [5:0]                    evt_stn,
  input logic [5:0]                    cfg_stn,
  input logic                          reg_resetn,
  input logic                          write_accept,
  input logic [7:0]                    awaddr,
  input logic                          read_accept,
  input logic                          head_valid,
  input logic                          head_pop,
  input logic [3:0]                    head_route,
  input logic                          skid_valid,
  input logic                          core_rst_n,
  input logic [SLICES-1:0][BANKS-1:0]  credit_return,
  input logic [SLICES-1:0]             evt_valid,
  input logic                          rec_valid,
  input logic                          rec_ready,
  input logic [REC_W-1:0]              rec_data,
  input logic [CFG_Q_BITS-1:0]        cfg_in,
  input logic [CFG_Q_BITS-1:0]        cfg_q
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int DESC_BITS = $bits(desc_link_t) - 1;
  localparam int EVT_BITS = $bits(evt_link_t) - 1;
  localparam int CFG_BITS = $bits(cfg_link_t) - 1;
  localparam int S1_BITS = $bits(arrival_t);
  localparam int S2_BITS = $bits(arrival_t) + 4 + (BYTES_W + 1) + $bits(flow_state_t);
  localparam int UPD_BITS = $bits(flow_state_t) + 1 + $bits(bank_evt_t);
  localparam int PREV_BITS = $bits(flow_state_t) + 1;
  // register widths of ack_axi_regs
  localparam int REG_BITS [4] = '{16, TICK_W, MARKS_W, BYTES_W};
  localparam string REG_NAMES [4] = '{"tick_period", "ack_delay", "cnp_threshold", "byte_threshold"};

  longint cycles = 0;
  longint reg_cycles = 0;
  longint desc_n [6] = '{default: 0};
  longint evt_n [6] = '{default: 0};
  longint cfg_n [6] = '{default: 0};
  longint reg_load [4] = '{default: 0};
  longint reg_reset = 0;
  longint accept_n = 0;
  longint read_n = 0;
  longint head_free_n = 0;
  longint skid_load_n = 0;
  longint pop_n = 0;
  longint credit_n [SLICES][BANKS] = '{default: '{default: 0}};
  longint buf_write_n [SLICES] = '{default: 0};
  longint rec_load_n = 0;
  longint counter_n [SLICES][4] = '{default: '{default: 0}};
  longint cfg_change_n = 0;

  always @(posedge clk) begin
    logic head_free;
    logic [SLICES-1:0][BANKS-1:0] take;
    logic [3:0] kind;
    cycles++;
    for (int i = 0; i < 6; i++) begin
      if (desc_stn[i] === 1'b1) desc_n[i]++;
      if (evt_stn[i] === 1'b1) evt_n[i]++;
      if (cfg_stn[i] === 1'b1) cfg_n[i]++;
    end
    head_free = !head_valid || head_pop;
    if (head_free === 1'b1) head_free_n++;
    if ((!skid_valid || head_free) === 1'b1) skid_load_n++;
    if (head_pop === 1'b1) pop_n++;
    // a credit counter moves when a return and a take differ
    take = '0;
    if (head_pop === 1'b1 && !$isunknown(head_route)) take[head_route[1:0]][head_route[3:2]] = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++)
        if (core_rst_n === 1'b0 || (credit_return[s][b] !== take[s][b] && !$isunknown(credit_return[s][b])))
          credit_n[s][b]++;
      if (evt_valid[s] === 1'b1) buf_write_n[s]++;
    end
    if ((!rec_valid || rec_ready) === 1'b1) rec_load_n++;
    // record counters: ACK, NAK, CNP, all
    kind = {1'b1, rec_data[REC_CNP], rec_data[REC_NAK], rec_data[REC_ACK]};
    if (core_rst_n === 1'b0)
      foreach (counter_n[s, k]) counter_n[s][k]++;
    else if ((rec_valid && rec_ready) === 1'b1 && !$isunknown(rec_data[1:0]))
      for (int k = 0; k < 4; k++)
        if (kind[k] === 1'b1) counter_n[rec_data[1:0]][k]++;
    if (cfg_in !== cfg_q) cfg_change_n++;
  end

  // a write loads when its response is OKAY: awaddr[7:4] zero and aligned
  always @(posedge clk_reg) begin
    logic okay;
    reg_cycles++;
    okay = write_accept === 1'b1 && awaddr[7:4] == 4'd0 && awaddr[1:0] == 2'd0;
    if (reg_resetn !== 1'b1) reg_reset++;
    for (int k = 0; k < 4; k++)
      if (reg_resetn !== 1'b1 || (okay && awaddr[3:2] == 2'(k))) reg_load[k]++;
    if (write_accept === 1'b1) accept_n++;
    if (read_accept === 1'b1) read_n++;
  end

  function automatic real frac(longint n, longint d);
    return d == 0 ? 0.0 : real'(n) / real'(d);
  endfunction

  // padding, since the standard formats pad strings only on the left
  function automatic string l(string s, int w);
    while (s.len() < w) s = {s, " "};
    return s;
  endfunction

  function automatic string r(string s, int w);
    while (s.len() < w) s = {" ", s};
    return s;
  endfunction

  function automatic string f(real x);
    return $sformatf("  %7.4f", x);
  endfunction

  function automatic string n2s(longint n);
    return $sformatf("%0d", n);
  endfunction

  ack_duty_pkg::slice_counts_t sl [SLICES];

  // one row per slice and a mean row, a column per bank and their mean
  function automatic void bank_rows(string group, string cond, int bits, int which);
    real sum [BANKS];
    for (int b = 0; b < BANKS; b++) sum[b] = 0.0;
    for (int s = 0; s <= SLICES; s++) begin
      string line;
      real mean;
      line = s == 0 ? {l(group, 24), " ", l(cond, 22), " ", r(n2s(bits), 6)} : l("", 54);
      line = {line, "  ", l(s < SLICES ? $sformatf("slice%0d", s) : "mean", 6)};
      mean = 0.0;
      for (int b = 0; b < BANKS; b++) begin
        real x;
        if (s < SLICES) begin
          longint n;
          case (which)
            0: n = sl[s].issue[b];
            1: n = sl[s].s1_valid[b];
            2: n = sl[s].s2_valid[b];
            3: n = sl[s].wb_write[b];
            default: n = sl[s].push[b];
          endcase
          x = frac(n, sl[s].cycles);
          if (which == 5) x = x / QUEUE_DEPTH;
          sum[b] += x / SLICES;
        end else
          x = sum[b];
        mean += x / BANKS;
        line = {line, f(x)};
      end
      $display("%s%s", line, f(mean));
    end
  endfunction

  // a top row: group, load condition, bits, then fractions
  function automatic void top_row(string group, string cond, int bits, string values);
    $display("%s %s %s%s", l(group, 44), l(cond, 30), r(n2s(bits), 6), values);
  endfunction

  final begin
    sl[0] = u_slice0.u_duty.c;
    sl[1] = u_slice1.u_duty.c;
    sl[2] = u_slice2.u_duty.c;
    sl[3] = u_slice3.u_duty.c;
    report();
  end

  function automatic void report();
    string test;
    string line;
    real x;
    real mean;
    real bank_mean [SLICES + 1];
    longint sum;
    longint most;
    test = "";
    void'($value$plusargs("test=%s", test));
    $display("DUTY TABLE BEGIN");
    $display("Clock-gating candidates: load duty in run test=%s, from time 0 to the end of the run", test);
    $display("clk cycles %0d, clk_reg cycles %0d; fractions of clock cycles; bits are flip-flops per instance",
             cycles, reg_cycles);

    $display("");
    $display("Slice SRAM macros: fraction of clk cycles with ram_ce high");
    $display("%s    slice0    slice1    slice2    slice3      mean", l("macro", 36));
    for (int s = 0; s <= SLICES; s++) bank_mean[s] = 0.0;
    for (int m = 0; m <= BANKS; m++) begin
      line = l(m < BANKS ? $sformatf("bank %0d 256x64, g_bank[%0d].u_pipe", m, m) : "wheel 256x32, u_wheel", 36);
      mean = 0.0;
      for (int s = 0; s < SLICES; s++) begin
        x = frac(sl[s].ce[m], sl[s].cycles);
        if (m < BANKS) bank_mean[s] += x / BANKS;
        mean += x / SLICES;
        line = {line, f(x)};
      end
      if (m < BANKS) bank_mean[SLICES] += mean / BANKS;
      if (m == BANKS) begin
        string bl;
        bl = l("bank macros, mean", 36);
        for (int s = 0; s <= SLICES; s++) bl = {bl, f(bank_mean[s])};
        $display("%s", bl);
      end
      $display("%s%s", line, f(mean));
    end

    $display("");
    $display("Slice bank registers: fraction of clk cycles in which the group loads");
    $display("%s %s %s  %s    bank0     bank1     bank2     bank3      mean", l("group", 24), l("load on", 22),
             r("bits", 6), l("slice", 6));
    bank_rows("s1_op", "issue", S1_BITS, 0);
    bank_rows("s2_*, read_data", "s1_valid", S2_BITS, 1);
    bank_rows("wb_data, wb_armed, ev_q", "s2_valid", UPD_BITS, 2);
    bank_rows("prev_data, prev_armed", "wb_write", PREV_BITS, 3);
    bank_rows("ingress queue, any entry", "push", QUEUE_DEPTH * S1_BITS, 4);
    bank_rows("ingress queue, entry", "push to it, mean", S1_BITS, 5);

    $display("");
    $display("Slice armed map words: fraction of clk cycles in which a word is written (wr_en[b] at wr_entry[b])");
    $display("%s %s    slice0    slice1    slice2    slice3      mean   busiest  (slice, bank, word)",
             r("bits", 6), r("words/bank", 10));
    for (int w = 8; w <= ENTRIES; w *= 2) begin
      real best;
      int best_s, best_b, best_w;
      best = -1.0;
      best_s = 0;
      best_b = 0;
      best_w = 0;
      line = {r(n2s(w), 6), " ", r(n2s(ENTRIES / w), 10)};
      mean = 0.0;
      for (int s = 0; s < SLICES; s++) begin
        longint total;
        total = 0;
        for (int b = 0; b < BANKS; b++)
          for (int g = 0; g < ENTRIES / w; g++) begin
            longint n;
            n = 0;
            for (int e = g * w; e < (g + 1) * w; e++) n += sl[s].map_write[b][e];
            total += n;
            if (frac(n, sl[s].cycles) > best) begin
              best = frac(n, sl[s].cycles);
              best_s = s;
              best_b = b;
              best_w = g;
            end
          end
        x = frac(total, sl[s].cycles) / (BANKS * ENTRIES / w);
        mean += x / SLICES;
        line = {line, f(x)};
      end
      $display("%s%s%s  (%0d, %0d, %0d)%s", line, f(mean), f(best), best_s, best_b, best_w,
               w == ENTRIES ? "  whole map of a bank, for reference" : "");
    end

    $display("");
    $display("Slice registers: fraction of clk cycles");
    $display("%s %s %s          slice0    slice1    slice2    slice3      mean", l("group", 24), l("load on", 22),
             r("bits", 6));
    for (int k = 0; k < 4; k++) begin
      mean = 0.0;
      case (k)
        0: line = {l("desc_q, every cycle", 24), " ", l("desc_valid high", 22), " ", r(n2s(SLICE_DESC_W), 6)};
        1: line = {l("event queue, any entry", 24), " ", l("ev_valid, any", 22), " ", r(n2s(QUEUE_DEPTH * EVT_W), 6)};
        2: line = {l("event queue, entry", 24), " ", l("ev_valid to it, mean", 22), " ", r(n2s(EVT_W), 6)};
        default: line = {l("u_events evt_data", 24), " ", l("sent", 22), " ", r(n2s(EVT_W), 6)};
      endcase
      line = {line, l("", 8)};
      for (int s = 0; s < SLICES; s++) begin
        case (k)
          0: x = frac(sl[s].desc_valid, sl[s].cycles);
          1: x = frac(sl[s].ev_any, sl[s].cycles);
          2: x = frac(sl[s].ev_sum, sl[s].cycles) / QUEUE_DEPTH;
          default: x = frac(sl[s].sent, sl[s].cycles);
        endcase
        mean += x / SLICES;
        line = {line, f(x)};
      end
      $display("%s%s", line, f(mean));
    end

    $display("");
    $display("Top stations: fraction of clk cycles with d[0] high (valid; tick for configuration)");
    $display("%s %s    spine0    spine1    spine2    spine3     corr0     corr3      mean", l("station", 10),
             r("bits", 6));
    for (int k = 0; k < 3; k++) begin
      mean = 0.0;
      line = {l(k == 0 ? "u_desc_*" : k == 1 ? "u_evt_*" : "u_cfg_*", 10), " ",
              r(n2s(k == 0 ? DESC_BITS : k == 1 ? EVT_BITS : CFG_BITS), 6)};
      for (int i = 0; i < 6; i++) begin
        x = frac(k == 0 ? desc_n[i] : k == 1 ? evt_n[i] : cfg_n[i], cycles);
        mean += x / 6;
        line = {line, f(x)};
      end
      $display("%s%s", line, f(mean));
    end

    $display("");
    $display("Register block u_axi_regs: fraction of clk_reg cycles");
    $display("%s %s %s %s   fraction", l("group", 26), l("load on", 28), r("bits", 6), r("cycles", 8));
    for (int k = 0; k < 4; k++)
      $display("%s %s %s %s%s", l(REG_NAMES[k], 26), l("reset or OKAY write to it", 28), r(n2s(REG_BITS[k]), 6),
               r(n2s(reg_load[k]), 8), f(frac(reg_load[k], reg_cycles)));
    $display("%s %s %s %s%s", l("  of these, reset", 26), l("!s_axi_aresetn", 28), r("", 6), r(n2s(reg_reset), 8),
             f(frac(reg_reset, reg_cycles)));
    $display("%s %s %s %s%s", l("s_axi_bresp", 26), l("write_accept", 28), r("2", 6), r(n2s(accept_n), 8),
             f(frac(accept_n, reg_cycles)));
    $display("%s %s %s %s%s", l("s_axi_rdata, s_axi_rresp", 26), l("arready && arvalid", 28), r("34", 6),
             r(n2s(read_n), 8), f(frac(read_n, reg_cycles)));

    $display("");
    $display("Top data registers: fraction of clk cycles");
    $display("%s %s %s       mean    busiest", l("group", 44), l("load on", 30), r("bits", 6));
    top_row("u_desc_input head_data", "!head_valid || head_pop", SLICE_DESC_W + 2, f(frac(head_free_n, cycles)));
    top_row("u_desc_input skid_data", "!skid_valid || head_free", SLICE_DESC_W + 2, f(frac(skid_load_n, cycles)));
    top_row("u_dispatcher slice_data, every cycle", "head_pop (new data)", SLICE_DESC_W, f(frac(pop_n, cycles)));
    sum = 0;
    most = 0;
    foreach (credit_n[s, b]) begin
      sum += credit_n[s][b];
      if (credit_n[s][b] > most) most = credit_n[s][b];
    end
    top_row("u_dispatcher credits, one of 16 counters", "reset or return != take", CREDIT_W,
            {f(frac(sum, cycles) / (SLICES * BANKS)), f(frac(most, cycles))});
    for (int s = 0; s < SLICES; s++)
      top_row($sformatf("event buffer %0d, any entry", s), "write (evt_valid)", EVT_DEPTH * EVT_W,
              f(frac(buf_write_n[s], cycles)));
    sum = 0;
    most = 0;
    foreach (buf_write_n[s]) begin
      sum += buf_write_n[s];
      if (buf_write_n[s] > most) most = buf_write_n[s];
    end
    top_row("event buffer entry (busiest: of a buffer)", "write to it, mean", EVT_W,
            {f(frac(sum, cycles) / (SLICES * EVT_DEPTH)), f(frac(most, cycles) / EVT_DEPTH)});
    top_row("u_event_arbiter rec_data", "!rec_valid || rec_ready", REC_W, f(frac(rec_load_n, cycles)));
    sum = 0;
    most = 0;
    foreach (counter_n[s, k]) begin
      sum += counter_n[s][k];
      if (counter_n[s][k] > most) most = counter_n[s][k];
    end
    top_row("u_record_counters, one of 16 counters", "reset or transfer of its kind", 32,
            {f(frac(sum, cycles) / (SLICES * 4)), f(frac(most, cycles))});
    top_row("cfg_* re-register, every cycle", "input differs from it", CFG_Q_BITS, f(frac(cfg_change_n, cycles)));
    $display("DUTY TABLE END");
  endfunction

endmodule

bind ack_slice ack_duty_slice u_duty (
  .clk        (clk),
  .ram_ce     ({u_wheel.ram_ce, g_bank[3].u_pipe.ram_ce, g_bank[2].u_pipe.ram_ce, g_bank[1].u_pipe.ram_ce,
                g_bank[0].u_pipe.ram_ce}),
  .issue      ({g_bank[3].u_pipe.issue, g_bank[2].u_pipe.issue, g_bank[1].u_pipe.issue, g_bank[0].u_pipe.issue}),
  .s1_valid   ({g_bank[3].u_pipe.s1_valid, g_bank[2].u_pipe.s1_valid, g_bank[1].u_pipe.s1_valid,
                g_bank[0].u_pipe.s1_valid}),
  .s2_valid   ({g_bank[3].u_pipe.s2_valid, g_bank[2].u_pipe.s2_valid, g_bank[1].u_pipe.s2_valid,
                g_bank[0].u_pipe.s2_valid}),
  .wb_write   ({g_bank[3].u_pipe.wb_write, g_bank[2].u_pipe.wb_write, g_bank[1].u_pipe.wb_write,
                g_bank[0].u_pipe.wb_write}),
  .wr_en      (u_armed.wr_en),
  .wr_entry   (u_armed.wr_entry),
  .push       ({g_bank[3].u_queue.push, g_bank[2].u_queue.push, g_bank[1].u_queue.push, g_bank[0].u_queue.push}),
  .desc_valid (desc_valid),
  .ev_valid   (u_events.ev_valid),
  .sent       (u_events.sent)
);

bind ack_coalescer ack_duty_probe u_duty (
  .clk           (clk),
  .clk_reg       (u_axi_regs.clk_reg),
  .desc_stn      ({u_desc_corr3.d[0], u_desc_corr0.d[0], u_desc_spine3.d[0], u_desc_spine2.d[0],
                   u_desc_spine1.d[0], u_desc_spine0.d[0]}),
  .evt_stn       ({u_evt_corr3.d[0], u_evt_corr0.d[0], u_evt_spine3.d[0], u_evt_spine2.d[0],
                   u_evt_spine1.d[0], u_evt_spine0.d[0]}),
  .cfg_stn       ({u_cfg_corr3.d[0], u_cfg_corr0.d[0], u_cfg_spine3.d[0], u_cfg_spine2.d[0],
                   u_cfg_spine1.d[0], u_cfg_spine0.d[0]}),
  .reg_resetn    (u_axi_regs.s_axi_aresetn),
  .write_accept  (u_axi_regs.write_accept),
  .awaddr        (u_axi_regs.s_axi_awaddr),
  .read_accept   (u_axi_regs.s_axi_arready && u_axi_regs.s_axi_arvalid),
  .head_valid    (u_desc_input.head_valid),
  .head_pop      (u_desc_input.head_pop),
  .head_route    (u_dispatcher.head_data[3:0]),
  .skid_valid    (u_desc_input.skid_valid),
  .core_rst_n    (core_rst_n),
  .credit_return (u_dispatcher.credit_return),
  .evt_valid     (u_event_arbiter.evt_valid),
  .rec_valid     (u_event_arbiter.rec_valid),
  .rec_ready     (u_event_arbiter.rec_ready),
  .rec_data      (u_event_arbiter.rec_data),
  .cfg_in        ({tick_period, ack_delay, cnp_threshold, byte_threshold}),
  .cfg_q         ({cfg_tick_period, cfg_ack_delay, cfg_cnp_threshold, cfg_byte_threshold})
);
