// Per-flow update rules

module ack_flow_update
  import ack_pkg::*;
(
  input  logic                    is_timer,
  input  arrival_t                arrival,
  input  flow_state_t             state,
  input  logic                    armed,
  input  logic [TICK_W-1:0]       cur_tick,
  input  logic [TICK_W-1:0]       arm_tick,
  input  logic [MARKS_W-1:0]      cnp_threshold,
  input  logic                    cnp_enable,
  input  logic                    byte_check,
  input  logic [BYTES_W:0]        byte_room,
  output flow_state_t             next_state,
  output logic                    next_armed,
  output logic                    write,
  output logic                    arm,
  output logic                    ev_valid,
  output bank_evt_t               ev
);

  logic               due;
  logic               descriptor;
  logic [PSN_W-1:0]   distance;
  logic               in_seq;
  logic               behind;
  logic               ahead;
  logic [BYTES_W:0]   bytes_sum;
  logic [BYTES_W-1:0] unacked_sum;
  logic               bytes_hit;
  logic               counted;
  logic [MARKS_W-1:0] marks_inc;
  logic               cnp;
  logic               send_ack;
  logic               send_nak;
  logic               clear;
  logic               ack_previous;

  assign descriptor = !is_timer;
  assign due = armed && state.due_tick == cur_tick;

  // classify the PSN against the expected one
  assign distance = arrival.psn - state.expected;
  assign in_seq = !state.open || arrival.psn == state.expected;
  assign behind = state.open && distance[PSN_W-1];
  assign ahead = !in_seq && !behind;

  // Add the in-sequence bytes, saturating. The threshold test compares
  // unacked with threshold - length, which the pipeline has already formed,
  // so that it does not wait for the sum.
  assign bytes_sum = {1'b0, state.unacked} + {5'd0, arrival.length};
  assign unacked_sum = bytes_sum[BYTES_W] ? '1 : bytes_sum[BYTES_W-1:0];
  assign bytes_hit = byte_check && $signed({1'b0, state.unacked}) >= $signed(byte_room);

  // Count ECN marks. The compare is >= so that a threshold lowered below the
  // running count still sends a CNP on the next mark. While the threshold is
  // 0 a mark is not counted, and marks holds its value.
  assign counted = arrival.ecn && cnp_enable;
  assign marks_inc = (&state.marks) ? state.marks : state.marks + 1'b1;
  assign cnp = descriptor && counted && marks_inc >= cnp_threshold;

  // decide the response
  always_comb begin
    send_ack = 1'b0;
    send_nak = 1'b0;
    if (is_timer)
      send_ack = due;
    else if (in_seq)
      send_ack = arrival.ack_req || bytes_hit || due;
    else if (ahead) begin
      send_nak = !state.nak_sent;
      send_ack = state.nak_sent && due;
    end else
      send_ack = 1'b1;
  end

  assign clear = send_ack || send_nak;
  assign arm = descriptor && in_seq && !clear && !armed;

  // next entry
  always_comb begin
    next_state = state;

    if (descriptor) begin
      next_state.open = 1'b1;
      if (in_seq) begin
        next_state.expected = arrival.psn + 1'b1;
        next_state.unacked = unacked_sum;
        next_state.nak_sent = 1'b0;
      end else if (send_nak)
        next_state.nak_sent = 1'b1;
      if (counted)
        next_state.marks = cnp ? '0 : marks_inc;
    end

    if (clear)
      next_state.unacked = '0;
    if (arm)
      next_state.due_tick = arm_tick;
  end

  assign next_armed = !clear && (armed || arm);

  // A timer operation that finds the flow not due leaves the entry as it is.
  assign write = descriptor || send_ack;

  // record
  assign ack_previous = is_timer || behind || (ahead && state.nak_sent && due);
  assign ev_valid = send_ack || send_nak || cnp;

  always_comb begin
    ev.entry = arrival.entry;
    ev.bytes = (descriptor && in_seq) ? unacked_sum : state.unacked;
    if (ahead && !state.nak_sent && descriptor)
      ev.psn = state.expected;
    else if (ack_previous)
      ev.psn = state.expected - 1'b1;
    else
      ev.psn = arrival.psn;
    ev.flags.ack = send_ack;
    ev.flags.nak = send_nak;
    ev.flags.cnp = cnp;
    ev.flags.due = due;
    ev.flags.dup = descriptor && behind;
    ev.flags.req = descriptor && arrival.ack_req;
    ev.flags.timer = is_timer;
    ev.flags.ecn = descriptor && arrival.ecn;
  end

endmodule
