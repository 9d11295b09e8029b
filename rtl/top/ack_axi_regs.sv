// Register block

module ack_axi_regs
  import ack_pkg::*;
(
  input  logic                         clk_reg,
  input  logic                         s_axi_aresetn,
  input  logic                         scan_en,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [7:0]                   s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  // Data bits and strobes above the widest register are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [7:0]                   s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  input  logic [SLICES-1:0][3:0][31:0] counts,
  input  logic                         status_open,
  output logic [15:0]                  tick_period,
  output logic [TICK_W-1:0]            ack_delay,
  output logic [MARKS_W-1:0]           cnp_threshold,
  output logic [BYTES_W-1:0]           byte_threshold
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0]        TICK_PERIOD_DEFAULT = 16'd1125;
  localparam logic [TICK_W-1:0]  ACK_DELAY_DEFAULT = 8'd8;
  localparam logic [TICK_W-1:0]  ACK_DELAY_MIN = 8'd2;
  localparam logic [MARKS_W-1:0] CNP_THRESHOLD_DEFAULT = 8'd4;
  localparam logic [BYTES_W-1:0] BYTE_THRESHOLD_DEFAULT = 20'd65536;

  logic               write_ready;
  logic               write_accept;
  logic               read_accept;
  logic               read_mapped;
  logic [31:0]        read_value;
  logic [1:0]         read_resp;
  logic               write_mapped;
  logic               write_writable;
  logic [1:0]         write_resp;
  logic [BYTES_W-1:0] write_mask;
  logic [15:0]        tick_period_merged;
  logic [TICK_W-1:0]  ack_delay_merged;
  logic [MARKS_W-1:0] cnp_threshold_merged;
  logic [BYTES_W-1:0] byte_threshold_merged;
  logic               config_write;
  logic [3:0]         config_clk;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  // decode the read address
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    if (s_axi_araddr[7:6] == 2'b01) begin
      read_value = counts[s_axi_araddr[5:4]][s_axi_araddr[3:2]];
    end else if (s_axi_araddr[7:6] == 2'b00) begin
      case (s_axi_araddr[5:2])
        4'd0: read_value = 32'(tick_period);
        4'd1: read_value = 32'(ack_delay);
        4'd2: read_value = 32'(cnp_threshold);
        4'd3: read_value = 32'(byte_threshold);
        4'd4: read_value = 32'(status_open);
        default: read_mapped = 1'b0;
      endcase
    end else begin
      read_mapped = 1'b0;
    end
  end

  // An unmapped word answers DECERR even when the address is also misaligned.
  always_comb begin
    if (!read_mapped) begin
      read_resp = DECERR;
    end else if (s_axi_araddr[1:0] != 2'b00) begin
      read_resp = SLVERR;
    end else begin
      read_resp = OKAY;
    end
  end

  // decode the write address
  assign write_mapped = (s_axi_awaddr[7:6] == 2'b01) || (s_axi_awaddr[7:6] == 2'b00 && s_axi_awaddr[5:2] <= 4'd4);
  assign write_writable = (s_axi_awaddr[7:6] == 2'b00) && (s_axi_awaddr[5:2] <= 4'd3);

  always_comb begin
    if (!write_mapped) begin
      write_resp = DECERR;
    end else if (s_axi_awaddr[1:0] != 2'b00 || !write_writable) begin
      write_resp = SLVERR;
    end else begin
      write_resp = OKAY;
    end
  end

  // merge the write data by byte strobe
  assign write_mask = {{4{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  assign tick_period_merged = (s_axi_wdata[15:0] & write_mask[15:0]) | (tick_period & ~write_mask[15:0]);
  assign ack_delay_merged = (s_axi_wdata[TICK_W-1:0] & write_mask[TICK_W-1:0]) | (ack_delay & ~write_mask[TICK_W-1:0]);
  assign cnp_threshold_merged = (s_axi_wdata[MARKS_W-1:0] & write_mask[MARKS_W-1:0]) | (cnp_threshold & ~write_mask[MARKS_W-1:0]);
  assign byte_threshold_merged = (s_axi_wdata[BYTES_W-1:0] & write_mask[BYTES_W-1:0]) | (byte_threshold & ~write_mask[BYTES_W-1:0]);

  // accept address and data together
  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && (!s_axi_bvalid || s_axi_bready);
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_accept) begin
      s_axi_bresp <= write_resp;
    end
  end

  // Clock each configuration register only in reset and on its own write.
  assign config_write = write_accept && write_resp == OKAY;

  for (genvar r = 0; r < 4; r++) begin : g_config
    ack_clock_gate u_cg (
      .clk     (clk_reg),
      .enable  (!s_axi_aresetn || (config_write && s_axi_awaddr[3:2] == 2'(r))),
      .scan_en (scan_en),
      .gclk    (config_clk[r])
    );
  end

  // store the written values, ACK_DELAY clamped
  always_ff @(posedge config_clk[0]) begin
    if (!s_axi_aresetn)
      tick_period <= TICK_PERIOD_DEFAULT;
    else
      tick_period <= tick_period_merged;
  end

  always_ff @(posedge config_clk[1]) begin
    if (!s_axi_aresetn)
      ack_delay <= ACK_DELAY_DEFAULT;
    else
      ack_delay <= (ack_delay_merged < ACK_DELAY_MIN) ? ACK_DELAY_MIN : ack_delay_merged;
  end

  always_ff @(posedge config_clk[2]) begin
    if (!s_axi_aresetn)
      cnp_threshold <= CNP_THRESHOLD_DEFAULT;
    else
      cnp_threshold <= cnp_threshold_merged;
  end

  always_ff @(posedge config_clk[3]) begin
    if (!s_axi_aresetn)
      byte_threshold <= BYTE_THRESHOLD_DEFAULT;
    else
      byte_threshold <= byte_threshold_merged;
  end

  // hold one read response at a time
  always_ff @(posedge clk_reg) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (read_accept) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b1;
    end else if (!s_axi_rvalid || s_axi_rready) begin
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_accept) begin
      s_axi_rdata <= (read_resp == OKAY) ? read_value : '0;
      s_axi_rresp <= read_resp;
    end
  end

endmodule
