// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 2;
  localparam int WATCH_CYCLES = 400;

  logic        clk = 1'b0;
  logic        clk_reg_phase = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        reg_clock = 1'b0;

  wire         desc_ready;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [16:0] scan_out;

  // 1.125 GHz core clock, rounded to the time step
  always #0.444 clk = ~clk;

  // Data buses stay unknown while their valid signals are low.
  ack_coalescer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg_phase (clk_reg_phase),
    .desc_valid    (1'b0),
    .desc_data     ('x),
    .desc_ready    (desc_ready),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (1'b1),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('x),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Toggle clk_reg_phase at every clk edge and follow the divider
  always @(posedge clk) begin
    reg_clock <= clk_reg_phase;
    clk_reg_phase <= #0.1 ~clk_reg_phase;
  end

  logic [6:0] outputs;
  assign outputs = {desc_ready, rec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  string names [7] = '{"desc_ready", "rec_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                       "s_axi_arready", "s_axi_rvalid"};
  bit    core_side [7] = '{1, 1, 0, 0, 0, 0, 0};

  int unknown [7] = '{default: 0};
  int ready_cycle = -1;
  bit core_released = 0;
  bit reg_released = 0;
  int core_cycle = 0;
  int reg_cycle = 0;

  // Watch every control output from its own reset's release on
  always @(negedge clk) begin
    for (int index = 0; index < 7; index++) begin
      bit released;
      int cycle;
      released = core_side[index] ? core_released : reg_released;
      cycle = core_side[index] ? core_cycle : reg_cycle;
      if (!released) continue;
      if ($isunknown(outputs[6 - index])) begin
        unknown[index]++;
        if (unknown[index] <= 2) begin
          $display("reset_xcheck: %s is %b in cycle %0d after its reset", names[index], outputs[6 - index], cycle);
        end
      end
    end
    if (core_released && ready_cycle < 0 && desc_ready === 1'b1) ready_cycle = core_cycle;
    if (core_released) core_cycle++;
    if (reg_released) reg_cycle++;
  end

  initial begin
    int failed;

    // Hold both resets for the minimum lengths of the specification
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1;
        $display("reset_xcheck: rst_n released after %0d clk cycles", CORE_RESET_CYCLES);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clock);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
        reg_released = 1;
        $display("reset_xcheck: s_axi_aresetn released after %0d clk_reg cycles", REG_RESET_CYCLES);
      end
    join

    repeat (WATCH_CYCLES) @(negedge clk);

    failed = 0;
    $display("reset_xcheck:          output          reset  unknown cycles  result");
    for (int index = 0; index < 7; index++) begin
      string result;
      result = unknown[index] == 0 ? "PASS" : "FAIL";
      if (unknown[index] != 0) failed++;
      $display("reset_xcheck: %15s %14s %14d  %s", names[index], core_side[index] ? "rst_n" : "s_axi_aresetn",
               unknown[index], result);
    end
    if (ready_cycle >= 0) begin
      $display("reset_xcheck: desc_ready rose %0d cycles after rst_n", ready_cycle);
    end else begin
      $display("reset_xcheck: desc_ready did not rise within %0d cycles", WATCH_CYCLES);
    end
    if (failed) begin
      $error("reset_xcheck: %0d of 7 control outputs unknown after reset", failed);
    end else begin
      $display("reset_xcheck: every control output known for %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule
