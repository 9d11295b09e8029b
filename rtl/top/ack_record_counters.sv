// Record counters

module ack_record_counters
  import ack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rec_valid,
  input  logic [REC_W-1:0]              rec_data,
  input  logic                          rec_ready,
  output logic [SLICES-1:0][3:0][31:0]  counts
);

  logic       transfer;
  logic [1:0] slice;
  logic [3:0] kind;

  assign transfer = rec_valid && rec_ready;
  assign slice = rec_data[1:0];
  assign kind = {1'b1, rec_data[REC_CNP], rec_data[REC_NAK], rec_data[REC_ACK]};

  // count ACK, NAK, CNP and all records of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else if (transfer) begin
      for (int k = 0; k < 4; k++) begin
        if (kind[k]) begin
          counts[slice][k] <= counts[slice][k] + 1'b1;
        end
      end
    end
  end

endmodule
