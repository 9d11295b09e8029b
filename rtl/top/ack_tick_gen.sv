// Tick generator

module ack_tick_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] period,
  output logic        tick
);

  logic [15:0] count;

  // A period written below the running count ends the interval at once.
  assign tick = (period != '0) && (count >= period - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n || tick || period == '0) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
