// Register clock divider

module ack_clock_divider (
  input  logic clk,
  input  logic clk_reg_phase,
  output logic clk_reg
);

  logic phase_q;

  // Leave this flip-flop without a reset, so that clk_reg runs through both resets.
  always_ff @(posedge clk) begin
    phase_q <= clk_reg_phase;
  end

  // Pass the clk edge after a low phase. The test enable stays low, so that clk_reg runs at
  // half the shift clock while the chains shift.
  ack_clock_gate u_gate (
    .clk     (clk),
    .enable  (!phase_q),
    .scan_en (1'b0),
    .gclk    (clk_reg)
  );

endmodule
