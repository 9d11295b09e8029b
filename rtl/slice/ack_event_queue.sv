// Slice event queue

module ack_event_queue
  import ack_pkg::BANKS;
  import ack_pkg::evt_t;
#(
  parameter int QUEUE_DEPTH = ack_pkg::QUEUE_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [BANKS-1:0]      issue,
  input  logic [BANKS-1:0]      done_quiet,
  input  logic [BANKS-1:0]      ev_valid,
  input  evt_t [BANKS-1:0]      ev_data,
  output logic                  room,
  input  logic                  send_ok,
  output logic                  sent,
  output logic                  evt_valid,
  output evt_t                  evt_data
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int SUM_W = $clog2(QUEUE_DEPTH + BANKS + 1);

  logic [PTR_W-1:0]             write_ptr;
  logic [PTR_W-1:0]             read_ptr;
  logic [COUNT_W-1:0]           count;
  logic [COUNT_W-1:0]           reserved;
  logic [COUNT_W-1:0]           reserved_next;
  logic [BANKS-1:0][PTR_W-1:0]  slot;
  logic [2:0]                   writes;
  logic [2:0]                   issues;
  logic [2:0]                   quiet;
  logic [PTR_W-1:0]             write_next;
  evt_t                         stored [QUEUE_DEPTH];

  function automatic logic [PTR_W-1:0] wrap(input logic [SUM_W-1:0] position);
    return (position >= SUM_W'(QUEUE_DEPTH)) ? PTR_W'(position - SUM_W'(QUEUE_DEPTH))
                                             : PTR_W'(position);
  endfunction

  // place each event after those of the lower banks
  always_comb begin
    writes = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot[b] = wrap(SUM_W'(write_ptr) + SUM_W'(writes));
      writes = writes + 3'(ev_valid[b]);
    end
    write_next = wrap(SUM_W'(write_ptr) + SUM_W'(writes));
  end

  // Each entry has its own clock gate and takes the event of the bank that
  // lands on it.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [BANKS-1:0] select;
    logic             entry_clk;
    evt_t             entry_data;
    evt_t             entry_q;

    always_comb begin
      entry_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        select[b] = ev_valid[b] && slot[b] == PTR_W'(i);
        if (select[b])
          entry_data = entry_data | ev_data[b];
      end
    end

    ack_clock_gate u_cg (
      .clk     (clk),
      .enable  (select != '0),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= entry_data;

    assign stored[i] = entry_q;
  end

  // send the head when the top has a free buffer entry
  assign sent = count != '0 && send_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_valid <= 1'b0;
    else
      evt_valid <= sent;
  end

  // Read the head as an AND-OR over the entries, so that no pointer value
  // indexes outside the array and the read is defined for every value
  evt_t head;

  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      head = head | ({$bits(evt_t){read_ptr == PTR_W'(i)}} & stored[i]);
  end

  always_ff @(posedge clk) begin
    if (sent)
      evt_data <= head;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_next;
      if (sent)
        read_ptr <= (read_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(writes) - COUNT_W'(sent);
    end
  end

  // Reserve an entry for every operation issued and release it when the
  // operation ends quietly or its event leaves. A bank issues only while all
  // four banks could issue at once.
  always_comb begin
    issues = '0;
    quiet = '0;
    for (int b = 0; b < BANKS; b++) begin
      issues = issues + 3'(issue[b]);
      quiet = quiet + 3'(done_quiet[b]);
    end
    reserved_next = reserved + COUNT_W'(issues) - COUNT_W'(quiet) - COUNT_W'(sent);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      room <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room <= SUM_W'(reserved_next) + SUM_W'(BANKS) <= SUM_W'(QUEUE_DEPTH);
    end
  end

endmodule
