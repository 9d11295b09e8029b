// Link station

module ack_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic valid_q;

  // clear the valid bit in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= d[0];
    end
  end

  // carry the data above it
  if (WIDTH > 1) begin : g_data
    logic [WIDTH-1:1] data_q;

    always_ff @(posedge clk) begin
      data_q <= d[WIDTH-1:1];
    end

    assign q = {data_q, valid_q};
  end else begin : g_valid
    assign q = valid_q;
  end

endmodule
