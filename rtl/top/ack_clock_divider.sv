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

  // The generated clock is defined on this buffer's output.
  BUFx4_ASAP7_75t_L u_buf (
    .A (phase_q),
    .Y (clk_reg)
  );

endmodule
