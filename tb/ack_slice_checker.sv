// Slice state checker

module ack_slice_checker
  import ack_pkg::BANKS;
  import ack_pkg::EVT_DEPTH;
#(
  parameter int QUEUE_DEPTH = ack_pkg::QUEUE_DEPTH,
  parameter int COUNT_W = $clog2(QUEUE_DEPTH + 1),
  parameter int CREDIT_W = $clog2(EVT_DEPTH + 1)
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [BANKS-1:0]              queue_push,
  input logic [BANKS-1:0]              queue_pop,
  input logic [BANKS-1:0][COUNT_W-1:0] queue_count,
  input logic [COUNT_W-1:0]            event_count,
  input logic [2:0]                    event_writes,
  input logic [COUNT_W-1:0]            event_reserved,
  input logic                          event_sent,
  input logic [CREDIT_W-1:0]           credits,
  input logic                          credit_return
);

  // Gate-level runs start the slice from random state, so the checks wait
  // until rst_n has been low at an earlier clock edge and is high at this one.
  bit   reset_seen = 1'b0;
  logic armed;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  assign armed = reset_seen && rst_n === 1'b1;

  // ingress queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    a_queue_range: assert property (@(posedge clk)
      armed |-> queue_count[b] <= COUNT_W'(QUEUE_DEPTH))
      else $error("a_queue_range: bank %0d ingress queue holds %0d entries, QUEUE_DEPTH is %0d", b,
                  $sampled(queue_count[b]), QUEUE_DEPTH);

    a_queue_overflow: assert property (@(posedge clk)
      armed |-> !(queue_push[b] && queue_count[b] == COUNT_W'(QUEUE_DEPTH)))
      else $error("a_queue_overflow: bank %0d ingress queue pushed while full", b);

    a_queue_underflow: assert property (@(posedge clk)
      armed |-> !(queue_pop[b] && queue_count[b] == '0))
      else $error("a_queue_underflow: bank %0d ingress queue popped while empty", b);
  end

  // event credits
  a_credit_range: assert property (@(posedge clk)
    armed |-> credits <= CREDIT_W'(EVT_DEPTH))
    else $error("a_credit_range: %0d event credits, EVT_DEPTH is %0d", $sampled(credits), EVT_DEPTH);

  a_credit_return: assert property (@(posedge clk)
    armed |-> !(credit_return && !event_sent && credits == CREDIT_W'(EVT_DEPTH)))
    else $error("a_credit_return: event credit returned with all %0d credits held", EVT_DEPTH);

  a_credit_send: assert property (@(posedge clk)
    armed |-> !(event_sent && credits == '0))
    else $error("a_credit_send: event sent without an event credit");

  // event queue
  a_event_range: assert property (@(posedge clk)
    armed |-> event_count <= COUNT_W'(QUEUE_DEPTH) && event_reserved <= COUNT_W'(QUEUE_DEPTH))
    else $error("a_event_range: event queue holds %0d entries and %0d reserved, QUEUE_DEPTH is %0d",
                $sampled(event_count), $sampled(event_reserved), QUEUE_DEPTH);

  a_event_overflow: assert property (@(posedge clk)
    armed |-> int'(event_count) + int'(event_writes) <= QUEUE_DEPTH)
    else $error("a_event_overflow: %0d events written to an event queue holding %0d",
                $sampled(event_writes), $sampled(event_count));

  a_event_reserved: assert property (@(posedge clk)
    armed |-> event_count <= event_reserved)
    else $error("a_event_reserved: event queue holds %0d entries with %0d reserved",
                $sampled(event_count), $sampled(event_reserved));

endmodule
