// Descriptor dispatcher

module ack_dispatcher
  import ack_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         head_valid,
  input  logic [SLICE_DESC_W+1:0]      head_data,
  output logic                         head_pop,
  input  logic [SLICES-1:0][BANKS-1:0] credit_return,
  output logic [SLICES-1:0]            slice_valid,
  output logic [SLICE_DESC_W-1:0]      slice_data
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0][BANKS-1:0][CREDIT_W-1:0] credits;
  logic [SLICES-1:0][BANKS-1:0]               take;
  logic [1:0]                                 slice;
  logic [1:0]                                 bank;

  assign slice = head_data[1:0];
  assign bank = head_data[3:2];

  // send when the head's bank has a credit
  assign head_pop = head_valid && (credits[slice][bank] != '0);

  always_comb begin
    take = '0;
    take[slice][bank] = head_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= |take[s];
      end
    end
  end

  // strip the slice bits
  always_ff @(posedge clk) begin
    slice_data <= head_data[SLICE_DESC_W+1:2];
  end

  // count credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {SLICES * BANKS{CREDIT_W'(QUEUE_DEPTH)}};
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (credit_return[s][b] && !take[s][b]) begin
            credits[s][b] <= credits[s][b] + 1'b1;
          end else if (take[s][b] && !credit_return[s][b]) begin
            credits[s][b] <= credits[s][b] - 1'b1;
          end
        end
      end
    end
  end

endmodule
