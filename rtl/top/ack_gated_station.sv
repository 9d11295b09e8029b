// Link station with gated data

module ack_gated_station #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             valid_q;
  logic             data_clk;
  logic [WIDTH-1:1] data_q;

  // clear the valid bit in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= d[0];
    end
  end

  // Load the data only with a valid. Data under a low valid is not defined.
  ack_clock_gate u_cg (
    .clk     (clk),
    .enable  (d[0]),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= d[WIDTH-1:1];
  end

  assign q = {data_q, valid_q};

endmodule
