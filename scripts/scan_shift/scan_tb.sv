// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 64;
  localparam int MOST = 4096;

  logic clk = 1'b0;
  logic clk_reg_phase = 1'b0;
  logic reg_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit   history [CHAINS][MOST];
  int   steps [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   unknown [CHAINS];
  logic [31:0] pattern [CHAINS];

  // 100 MHz shift clock
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  ack_coalescer dut (
    .clk           (clk),
    .clk_reg_phase (clk_reg_phase),
    .rst_n         (1'b0),
    .s_axi_aresetn (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ack_slice dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Toggle clk_reg_phase at every clk edge and follow the divider, so that the
  // register chain is stepped once per clk_reg cycle, while clk_reg is high.
  always @(posedge clk) begin
    reg_clock <= clk_reg_phase;
    clk_reg_phase <= #1 ~clk_reg_phase;
  end

  function automatic int needed(int chain);
    return (2 * LENGTH[chain] + EXTRA) * (ON_CLK_REG[chain] ? 2 : 1) + 4;
  endfunction

  // Give each chain its own known pattern from a 32-bit LFSR
  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int cycles;
    int failed;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] + EXTRA > MOST) $fatal(1, "chain %0d is longer than the history", chain);
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      steps[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (needed(chain) > cycles) cycles = needed(chain);
    end
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);

    // Sample each chain's output, then drive its next input bit
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int step;
        step = steps[chain];
        if (ON_CLK_REG[chain] && !reg_clock) continue;
        if (step >= 2 * LENGTH[chain] + EXTRA) continue;
        if (step >= LENGTH[chain] && step - LENGTH[chain] < LENGTH[chain] + EXTRA) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (history[chain][step - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d step %0d: scan_out %b, shifted in %b at step %0d",
                       chain, step, scan_out[chain], history[chain][step - LENGTH[chain]], step - LENGTH[chain]);
            end
          end
        end
        if (step < LENGTH[chain] + EXTRA) begin
          pattern[chain] = advance(pattern[chain]);
          history[chain][step] = pattern[chain][0];
          scan_in[chain] = pattern[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
        steps[chain] = step + 1;
      end
    end

    // Report each chain against its length and polarity
    failed = 0;
    $display("scan_shift: chain  length  polarity  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = (compared[chain] == LENGTH[chain] + EXTRA && mismatches[chain] == 0 && unknown[chain] == 0)
        ? "PASS" : "FAIL";
      if (result == "FAIL") failed++;
      $display("scan_shift: %5d  %6d  %8s  %8d  %10d  %7d  %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", compared[chain], mismatches[chain], unknown[chain], result);
    end
    if (failed) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains shift their pattern out after their length", CHAINS);
    end
    $finish;
  end

endmodule
