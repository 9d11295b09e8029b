// Armed flow map

module ack_armed_map
  import ack_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [BANKS-1:0]                       wr_en,
  input  logic [BANKS-1:0][ENTRY_W-1:0]          wr_entry,
  input  logic [BANKS-1:0]                       wr_armed,
  input  logic [BANKS-1:0][ENTRY_W-1:0]          rd_entry,
  output logic [BANKS-1:0]                       rd_armed,
  input  logic [GROUP_W-1:0]                     group,
  output logic [BANKS-1:0][GROUP_ENTRIES-1:0]    group_armed
);

  localparam int WORDS = ENTRIES / MAP_WORD;
  localparam int WORD_W = $clog2(WORDS);
  localparam int INDEX_W = $clog2(MAP_WORD);

  // The state fill clears every bit through the write ports, so the map
  // needs no reset of its own.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENTRIES-1:0] armed;

    // clock each word only when it is written
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic                word_clk;
      logic [MAP_WORD-1:0] word_q;

      ack_clock_gate u_cg (
        .clk     (clk),
        .enable  (wr_en[b] && wr_entry[b][ENTRY_W-1 -: WORD_W] == WORD_W'(w)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q[wr_entry[b][INDEX_W-1:0]] <= wr_armed[b];
      end

      assign armed[w * MAP_WORD +: MAP_WORD] = word_q;
    end

    assign rd_armed[b] = armed[rd_entry[b]];
    assign group_armed[b] = armed[group * GROUP_ENTRIES +: GROUP_ENTRIES];
  end

endmodule
