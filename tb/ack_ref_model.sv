// Acknowledgment coalescer reference model
package ack_ref_pkg;

  localparam int FLOWS = 4096;
  localparam int BANKS = 16;
  localparam int SLICES = 4;

  localparam int KIND_ACK = 0;
  localparam int KIND_NAK = 1;
  localparam int KIND_CNP = 2;
  localparam int KIND_REC = 3;

  localparam int DEFAULT_TICK_PERIOD = 1125;
  localparam int DEFAULT_ACK_DELAY = 8;
  localparam int DEFAULT_CNP_THRESHOLD = 4;
  localparam int DEFAULT_BYTE_THRESHOLD = 65536;

  // Cycles a descriptor may wait between its transfer and its update
  // when the record link is not stalled.
  localparam int UPDATE_WAIT = 64;

  // Cycles between a tick pulse at the slice and the advance of its
  // current tick, when the scanner is not behind.
  localparam int ADVANCE_WAIT = 32;

  // Fixed part of the scanner and record-link margin of the armed check.
  localparam int LAG_BASE = 256;

  // A bank busy this long without a free cycle counts as running at full
  // rate, where the scanner of its slice may fall behind.
  localparam int BUSY_RUN = 16;

  // How far back pending tick pulses of a lagging scanner are looked for.
  localparam int LAG_WINDOW = 16384;

  // The spec's limit on the wait of one timer operation in a saturated bank.
  localparam int FORCED_WAIT = 2048;

  typedef struct packed {
    bit [9:0]  reserved;
    bit        ack_req;
    bit        ecn;
    bit [15:0] length;
    bit [23:0] psn;
    bit [11:0] flow;
  } desc_t;

  typedef struct packed {
    bit        ecn;
    bit        timer;
    bit        req;
    bit        dup;
    bit        due;
    bit        cnp;
    bit        nak;
    bit        ack;
    bit [19:0] bytes;
    bit [23:0] psn;
    bit [11:0] flow;
  } rec_t;

  typedef struct {
    bit        open;
    bit [23:0] expected;
    bit [19:0] unacked;
    bit [7:0]  marks;
    bit        nak_sent;
    bit        armed;
    longint    arm_cycle;
    int        delay_lo;
    int        delay_hi;
  } flow_t;

  typedef struct {
    desc_t  desc;
    longint cycle;
    int     byte_threshold;
    int     cnp_threshold;
    int     delay_lo;
    int     delay_hi;
  } entry_t;

  typedef struct {
    rec_t   rec;
    longint cycle;
  } expect_t;

  typedef struct {
    bit    send;
    rec_t  rec;
    flow_t next;
  } outcome_t;

  function automatic int bank_of(int flow);
    return flow & 15;
  endfunction

  function automatic int slice_of(int flow);
    return flow & 3;
  endfunction

  function automatic int ceil_int(real x);
    int n = 0;
    n = $rtoi(x);
    if (real'(n) < x) n++;
    return n;
  endfunction

  function automatic string rec_text(rec_t r);
    string flags;
    flags = "";
    if (r.ack) flags = {flags, " ack"};
    if (r.nak) flags = {flags, " nak"};
    if (r.cnp) flags = {flags, " cnp"};
    if (r.due) flags = {flags, " due"};
    if (r.dup) flags = {flags, " dup"};
    if (r.req) flags = {flags, " req"};
    if (r.timer) flags = {flags, " timer"};
    if (r.ecn) flags = {flags, " ecn"};
    return $sformatf("flow %03h psn %06h bytes %0d%s", r.flow, r.psn, r.bytes, flags);
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("flow %03h psn %06h length %0d%s%s", d.flow, d.psn, d.length,
                     d.ack_req ? " ack_req" : "", d.ecn ? " ecn" : "");
  endfunction

  class ack_ref_model;

    // flow state, resolved up to the first descriptor whose outcome depends on timing
    flow_t   flows[FLOWS];
    entry_t  pending[FLOWS][$];
    expect_t owed[FLOWS][$];
    bit      broken[FLOWS] = '{default: 0};
    longint  last_update[FLOWS] = '{default: 0};

    // register values that new descriptors and arms use
    int byte_threshold = DEFAULT_BYTE_THRESHOLD;
    int cnp_threshold = DEFAULT_CNP_THRESHOLD;
    int delay_lo = DEFAULT_ACK_DELAY;
    int delay_hi = DEFAULT_ACK_DELAY;
    int tick_period = DEFAULT_TICK_PERIOD;
    bit thresholds_changing = 0;
    longint change_begin = 0;
    int scheduled_period = 0;
    longint scheduled_at = -1;

    // time base, one entry per clk cycle
    longint now = -1;
    real    ticks = 0.0;
    int     disturbances = 0;
    longint stall_total = 0;
    real    tick_history[$];
    int     disturbance_history[$];
    longint stall_history[$];

    // bank occupancy, two SRAM cycles per descriptor, and the cycles in
    // which some bank of a slice has had no free cycle for a while
    longint backlog_end[BANKS] = '{default: 0};
    longint busy_start[BANKS] = '{default: 0};
    longint busy_total[SLICES] = '{default: 0};
    longint busy_history[SLICES][$];
    longint reset_cycle = -1000000;
    int     arms_per_tick[longint];
    int     peak_tick_arms = 0;
    int     armed_count = 0;

    // records seen since the last core reset, by slice and kind
    longint count[SLICES][4];

    // how often each case was seen
    int seen[string];

    int errors = 0;
    int error_print_limit = 40;

    function new();
      clear_flows();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR [cycle %0d] %s", now, text);
      else if (errors == error_print_limit + 1)
        $display("ERROR [cycle %0d] further errors are counted, not printed", now);
    endfunction

    function void note(string what);
      if (seen.exists(what))
        seen[what]++;
      else
        seen[what] = 1;
    endfunction

    function int seen_count(string what);
      return seen.exists(what) ? seen[what] : 0;
    endfunction

    function void clear_flows();
      for (int f = 0; f < FLOWS; f++) begin
        flows[f] = '{default: 0};
        pending[f].delete();
        owed[f].delete();
        broken[f] = 0;
        last_update[f] = -1000000;
      end
      armed_count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 4; k++)
          count[s][k] = 0;
    endfunction

    // Advance the time base by one clk cycle
    function void step(bit record_stalled);
      now++;
      if (scheduled_at == now) begin
        tick_period = scheduled_period;
        disturbances++;
        scheduled_at = -1;
      end
      if (tick_period > 0)
        ticks += 1.0 / tick_period;
      if (record_stalled)
        stall_total++;
      for (int s = 0; s < SLICES; s++)
        for (int b = s; b < BANKS; b += SLICES)
          if (backlog_end[b] >= now && now - busy_start[b] >= BUSY_RUN) begin
            busy_total[s]++;
            break;
          end
      tick_history.push_back(ticks);
      disturbance_history.push_back(disturbances);
      stall_history.push_back(stall_total);
      for (int s = 0; s < SLICES; s++)
        busy_history[s].push_back(busy_total[s]);
    endfunction

    function real ticks_at(longint c);
      if (c < 0) return 0.0;
      if (c > now) c = now;
      return tick_history[c];
    endfunction

    function int disturbances_at(longint c);
      if (c < 0) return 0;
      if (c > now) c = now;
      return disturbance_history[c];
    endfunction

    function longint stalls_at(longint c);
      if (c < 0) return 0;
      if (c > now) c = now;
      return stall_history[c];
    endfunction

    function longint busy_at(int slice, longint c);
      if (c < 0) return 0;
      if (c > now) c = now;
      return busy_history[slice][c];
    endfunction

    // Cycles in [from, to] in which the scanner of the flow's slice may have been held up
    function longint held_up(int f, longint from, longint to);
      return busy_at(slice_of(f), to) - busy_at(slice_of(f), from) + stalls_at(to) - stalls_at(from);
    endfunction

    // Register view
    function void schedule_tick_period(int period, longint at_cycle);
      scheduled_period = period;
      scheduled_at = at_cycle;
    endfunction

    function void begin_threshold_change();
      thresholds_changing = 1;
      change_begin = now;
    endfunction

    function void end_threshold_change(int bytes, int marks);
      thresholds_changing = 0;
      byte_threshold = bytes;
      cnp_threshold = marks;
    endfunction

    function void begin_delay_change(int delay);
      if (delay < delay_lo) delay_lo = delay;
      if (delay > delay_hi) delay_hi = delay;
    endfunction

    function void end_delay_change(int delay);
      delay_lo = delay;
      delay_hi = delay;
    endfunction

    function void restart_peak();
      arms_per_tick.delete();
      peak_tick_arms = 0;
    endfunction

    // Core reset, applied at the first clk edge that samples rst_n low
    function void core_reset();
      clear_flows();
      for (int b = 0; b < BANKS; b++)
        backlog_end[b] = now;
      reset_cycle = now;
      disturbances++;
    endfunction

    // Per-flow rules for one descriptor
    function outcome_t apply(flow_t s, entry_t e, bit due);
      outcome_t  o;
      desc_t     d;
      bit [23:0] distance;
      bit [23:0] psn;
      bit [20:0] sum;
      bit        ack;
      bit        nak;
      bit        dup;
      bit        cnp;
      d = e.desc;
      o.next = s;
      ack = 0;
      nak = 0;
      dup = 0;
      cnp = 0;
      psn = d.psn;

      // open the flow on its first descriptor
      if (!o.next.open) begin
        o.next.open = 1;
        o.next.expected = d.psn;
      end

      // sequence rules
      distance = d.psn - o.next.expected;
      if (distance == 0) begin
        o.next.expected = d.psn + 1;
        sum = o.next.unacked + d.length;
        o.next.unacked = sum[20] ? 20'hfffff : sum[19:0];
        o.next.nak_sent = 0;
        if (d.ack_req || due)
          ack = 1;
        if (e.byte_threshold != 0 && o.next.unacked >= e.byte_threshold)
          ack = 1;
      end else if (distance < 24'h800000) begin
        if (!o.next.nak_sent) begin
          nak = 1;
          o.next.nak_sent = 1;
          psn = o.next.expected;
        end else if (due) begin
          ack = 1;
          psn = o.next.expected - 1;
        end
      end else begin
        ack = 1;
        dup = 1;
        psn = o.next.expected - 1;
      end

      // ECN marks, none counted while CNP_THRESHOLD is 0
      if (d.ecn && e.cnp_threshold != 0) begin
        if (o.next.marks != 8'hff)
          o.next.marks++;
        if (o.next.marks >= e.cnp_threshold) begin
          cnp = 1;
          o.next.marks = 0;
        end
      end

      // build the record
      o.send = ack || nak || cnp;
      o.rec = '0;
      o.rec.flow = d.flow;
      o.rec.psn = psn;
      o.rec.bytes = o.next.unacked;
      o.rec.ack = ack;
      o.rec.nak = nak;
      o.rec.cnp = cnp;
      o.rec.due = due;
      o.rec.dup = dup;
      o.rec.req = d.ack_req;
      o.rec.ecn = d.ecn;

      // acknowledge or arm
      if (ack || nak) begin
        o.next.unacked = 0;
        o.next.armed = 0;
      end else if (distance == 0 && !s.armed) begin
        o.next.armed = 1;
        o.next.arm_cycle = e.cycle;
        o.next.delay_lo = e.delay_lo;
        o.next.delay_hi = e.delay_hi;
      end
      return o;
    endfunction

    // Timer operation for a due flow
    function outcome_t timer_op(int flow, flow_t s);
      outcome_t o;
      o.next = s;
      o.next.unacked = 0;
      o.next.armed = 0;
      o.send = 1;
      o.rec = '0;
      o.rec.flow = flow;
      o.rec.psn = s.expected - 1;
      o.rec.bytes = s.unacked;
      o.rec.ack = 1;
      o.rec.due = 1;
      o.rec.timer = 1;
      return o;
    endfunction

    function void set_flow(int f, flow_t next);
      longint index;
      if (flows[f].armed && !next.armed) armed_count--;
      if (!flows[f].armed && next.armed) begin
        armed_count++;
        index = longint'($floor(ticks_at(next.arm_cycle)));
        if (arms_per_tick.exists(index))
          arms_per_tick[index]++;
        else
          arms_per_tick[index] = 1;
        if (arms_per_tick[index] > peak_tick_arms)
          peak_tick_arms = arms_per_tick[index];
      end
      flows[f] = next;
    endfunction

    // Apply waiting descriptors while their outcome cannot depend on timing
    function void settle(int f);
      entry_t   e;
      outcome_t o;
      while (!flows[f].armed && pending[f].size() > 0) begin
        e = pending[f].pop_front();
        o = apply(flows[f], e, 0);
        if (o.send)
          owed[f].push_back('{rec: o.rec, cycle: e.cycle});
        else if (flows[f].open && e.desc.psn - flows[f].expected != 0 &&
                 e.desc.psn - flows[f].expected < 24'h800000)
          note("ahead descriptor without NAK");
        last_update[f] = e.cycle;
        set_flow(f, o.next);
      end
    endfunction

    // Descriptor transferred at the port
    function void accept(desc_t d);
      entry_t e;
      int     f;
      f = d.flow;
      e.desc = d;
      e.cycle = now;
      e.byte_threshold = byte_threshold;
      e.cnp_threshold = cnp_threshold;
      e.delay_lo = delay_lo;
      e.delay_hi = delay_hi;

      // The slice shadow of ACK_DELAY after a core reset is not specified.
      // Arms of the first tick may use the default or the register value.
      if (now - reset_cycle < UPDATE_WAIT + 2 * tick_period + ADVANCE_WAIT) begin
        if (DEFAULT_ACK_DELAY < e.delay_lo) e.delay_lo = DEFAULT_ACK_DELAY;
        if (DEFAULT_ACK_DELAY > e.delay_hi) e.delay_hi = DEFAULT_ACK_DELAY;
      end

      if (thresholds_changing && now >= change_begin + UPDATE_WAIT && (d.ecn || !d.ack_req))
        fail($sformatf("testbench sent a threshold-dependent descriptor while thresholds change: %s",
                       desc_text(d)));
      if (d.psn == 24'hffffff) note("psn wrap");
      if (backlog_end[bank_of(f)] < now) begin
        busy_start[bank_of(f)] = now;
        backlog_end[bank_of(f)] = now;
      end
      backlog_end[bank_of(f)] += 2;
      pending[f].push_back(e);
      settle(f);
    endfunction

    // Earliest tick at which an armed flow can be due. Tick pulses that
    // arrived before the arm count while the scanner was held up.
    function void check_not_early(int f, flow_t s, longint c, string what);
      longint from;
      real    elapsed;
      int     slop;
      from = s.arm_cycle - ADVANCE_WAIT - held_up(f, s.arm_cycle - LAG_WINDOW, s.arm_cycle + UPDATE_WAIT);
      elapsed = ticks_at(c) - ticks_at(from);
      slop = disturbances_at(c) - disturbances_at(from - FORCED_WAIT);
      if (ceil_int(elapsed) + slop < s.delay_lo)
        fail($sformatf("%s for flow %03h came %0.2f ticks after the arm at cycle %0d, ACK_DELAY is %0d",
                       what, f, elapsed, s.arm_cycle, s.delay_lo));
    endfunction

    function void mismatch(int f, rec_t expected, rec_t seen_rec, string where);
      fail($sformatf("flow %03h %s: expected %s, seen %s", f, where, rec_text(expected), rec_text(seen_rec)));
      broken[f] = 1;
    endfunction

    function void commit(int f, int used, flow_t next);
      for (int i = 0; i < used; i++) begin
        last_update[f] = pending[f][0].cycle;
        void'(pending[f].pop_front());
      end
      set_flow(f, next);
      settle(f);
    endfunction

    function void classify(rec_t r);
      if (r.timer) note("timer ACK");
      if (!r.timer && r.due && r.ack) note("due ACK by descriptor");
      if (r.due && !r.ack) note("due flag on NAK");
      if (r.ack && r.cnp) note("ACK with CNP");
      if (r.nak && r.cnp) note("NAK with CNP");
      if (r.cnp && !r.ack && !r.nak) note("CNP alone");
      if (r.dup) note("duplicate ACK");
      if (r.nak) note("NAK");
      if (r.ack && !r.timer && !r.req && !r.due && !r.dup) note("byte threshold ACK");
      if (r.bytes == 20'hfffff) note("saturated bytes");
    endfunction

    // Record transferred at the port
    function void record(rec_t r);
      int       f;
      int       s;
      expect_t  x;
      flow_t    state;
      entry_t   e;
      outcome_t o;
      outcome_t due_outcome;
      longint   prior;
      f = r.flow;
      s = slice_of(f);

      // count by slice and kind
      count[s][KIND_REC]++;
      if (r.ack) count[s][KIND_ACK]++;
      if (r.nak) count[s][KIND_NAK]++;
      if (r.cnp) count[s][KIND_CNP]++;

      // check the fixed flag rules
      if (r.ack && r.nak)
        fail($sformatf("record with both ack and nak: %s", rec_text(r)));
      if (!r.ack && !r.nak && !r.cnp)
        fail($sformatf("record with none of ack, nak and cnp: %s", rec_text(r)));
      if (broken[f]) return;

      // records fixed at transfer time come first
      if (owed[f].size() > 0) begin
        x = owed[f].pop_front();
        if (r != x.rec)
          mismatch(f, x.rec, r, $sformatf("record for the descriptor of cycle %0d", x.cycle));
        else
          classify(r);
        return;
      end

      // walk the descriptors whose outcome depends on the current tick
      state = flows[f];
      for (int i = 0; ; i++) begin
        if (state.armed && r.timer) begin
          o = timer_op(f, state);
          if (r == o.rec) begin
            check_not_early(f, state, now, "timer ACK");
            prior = (i > 0) ? pending[f][i - 1].cycle : last_update[f];
            if (i < pending[f].size() && pending[f][i].cycle - prior <= 24)
              note("timer ACK between close descriptors");
            classify(r);
            commit(f, i, o.next);
            return;
          end
        end
        if (i == pending[f].size()) break;
        e = pending[f][i];
        if (state.armed) begin
          due_outcome = apply(state, e, 1);
          if (due_outcome.send && r == due_outcome.rec) begin
            check_not_early(f, state, now, "due record");
            classify(r);
            commit(f, i + 1, due_outcome.next);
            return;
          end
        end
        o = apply(state, e, 0);
        if (o.send) begin
          if (r == o.rec) begin
            classify(r);
            commit(f, i + 1, o.next);
          end else begin
            mismatch(f, o.rec, r, $sformatf("record for the descriptor of cycle %0d (%s)", e.cycle,
                                            desc_text(e.desc)));
          end
          return;
        end
        state = o.next;
      end
      fail($sformatf("unexpected record: %s (flow armed %0d, %0d descriptors waiting)", rec_text(r),
                     flows[f].armed, pending[f].size()));
      broken[f] = 1;
    endfunction

    // Flag flows that stay armed past ACK_DELAY + 1 ticks and the lag margin
    function void check_armed();
      longint start;
      longint margin;
      longint upto;
      real    elapsed;
      int     slop;
      for (int f = 0; f < FLOWS; f++) begin
        if (!flows[f].armed || broken[f]) continue;
        start = flows[f].arm_cycle + UPDATE_WAIT;
        margin = LAG_BASE + 2 * peak_tick_arms + held_up(f, flows[f].arm_cycle, now);
        upto = now - margin;
        if (upto <= start) continue;
        elapsed = ticks_at(upto) - ticks_at(start);
        slop = disturbances_at(upto) - disturbances_at(start - FORCED_WAIT);
        if (elapsed >= flows[f].delay_hi + 1 + slop) begin
          fail($sformatf("flow %03h armed at cycle %0d is still unacknowledged after %0.1f ticks (ACK_DELAY %0d, margin %0d cycles)",
                         f, flows[f].arm_cycle, ticks_at(now) - ticks_at(flows[f].arm_cycle),
                         flows[f].delay_hi, margin));
          broken[f] = 1;
        end
      end
    endfunction

    // Flows that still owe a record or an ACK
    function int outstanding();
      int n;
      n = 0;
      for (int f = 0; f < FLOWS; f++)
        if (!broken[f] && (flows[f].armed || owed[f].size() > 0 || pending[f].size() > 0))
          n++;
      return n;
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      for (int f = 0; f < FLOWS; f++) begin
        if (broken[f]) continue;
        if (owed[f].size() > 0) begin
          fail($sformatf("flow %03h: record never seen, expected %s (descriptor of cycle %0d)", f,
                         rec_text(owed[f][0].rec), owed[f][0].cycle));
          broken[f] = 1;
        end else if (flows[f].armed) begin
          fail($sformatf("flow %03h armed at cycle %0d was never acknowledged (psn %06h, %0d bytes)", f,
                         flows[f].arm_cycle, flows[f].expected - 24'd1, flows[f].unacked));
          broken[f] = 1;
        end
      end
    endfunction

  endclass

endpackage
