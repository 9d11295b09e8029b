// Armed flow map

module ack_armed_map
  import ack_pkg::*;
(
  input  logic                                   clk,
  input  logic [BANKS-1:0]                       wr_en,
  input  logic [BANKS-1:0][ENTRY_W-1:0]          wr_entry,
  input  logic [BANKS-1:0]                       wr_armed,
  input  logic [BANKS-1:0][ENTRY_W-1:0]          rd_entry,
  output logic [BANKS-1:0]                       rd_armed,
  input  logic [GROUP_W-1:0]                     group,
  output logic [BANKS-1:0][GROUP_ENTRIES-1:0]    group_armed
);

  // The state fill clears every bit through the write ports, so the map
  // needs no reset of its own.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENTRIES-1:0] armed;

    always_ff @(posedge clk) begin
      if (wr_en[b])
        armed[wr_entry[b]] <= wr_armed[b];
    end

    assign rd_armed[b] = armed[rd_entry[b]];
    assign group_armed[b] = armed[group * GROUP_ENTRIES +: GROUP_ENTRIES];
  end

endmodule
