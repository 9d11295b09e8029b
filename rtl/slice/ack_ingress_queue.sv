// Bank ingress queue

module ack_ingress_queue
  import ack_pkg::arrival_t;
#(
  parameter int QUEUE_DEPTH = ack_pkg::QUEUE_DEPTH
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  logic     push,
  input  arrival_t push_data,
  input  logic     pop,
  output logic     head_valid,
  output arrival_t head_data
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(QUEUE_DEPTH - 1);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  arrival_t           stored [QUEUE_DEPTH];

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Each entry has its own clock gate, so a stored entry needs no hold mux.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    ack_clock_gate u_cg (
      .clk     (clk),
      .enable  (push && write_ptr == PTR_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    arrival_t entry_q;

    always_ff @(posedge entry_clk)
      entry_q <= push_data;

    assign stored[i] = entry_q;
  end

  assign head_valid = count != '0;
  // Read the head as an AND-OR over the entries, so that no pointer value
  // indexes outside the array and the read is defined for every value
  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      head_data = head_data | ({$bits(arrival_t){read_ptr == PTR_W'(i)}} & stored[i]);
  end

endmodule
