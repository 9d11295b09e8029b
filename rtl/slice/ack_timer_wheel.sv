// Timer wheel and scanner

module ack_timer_wheel
  import ack_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                fill_active,
  input  logic [ENTRY_W-1:0]                  fill_index,
  input  logic                                tick,
  input  logic [TICK_W-1:0]                   cfg_ack_delay,
  input  logic [BANKS-1:0]                    arm_valid,
  input  logic [BANKS-1:0][GROUP_W-1:0]       arm_group,
  output logic [TICK_W-1:0]                   cur_tick,
  output logic [TICK_W-1:0]                   arm_tick,
  output logic [GROUP_W-1:0]                  scan_group,
  input  logic [BANKS-1:0][GROUP_ENTRIES-1:0] group_armed,
  output logic [BANKS-1:0]                    tmr_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0]       tmr_entry,
  input  logic [BANKS-1:0]                    tmr_take,
  input  logic [BANKS-1:0]                    tmr_busy
);

  localparam int IDX_W = $clog2(GROUP_ENTRIES);

  typedef enum logic [2:0] {
    FILL,
    SCAN,
    FLUSH_READ,
    FLUSH_WRITE,
    SLOT_READ,
    SLOT_CLEAR
  } wheel_state_t;

  wheel_state_t                        state;
  logic [TICK_W-1:0]                   ticks_waiting;
  logic [WHEEL_W-1:0]                  arms_now;
  logic [WHEEL_W-1:0]                  merge_bits;
  logic [WHEEL_W-1:0]                  merge_next;
  logic [WHEEL_W-1:0]                  flush_bits;
  logic [TICK_W-1:0]                   flush_tick;
  logic [WHEEL_W-1:0]                  scan_bits;
  logic [WHEEL_W-1:0]                  first_bit;
  logic [GROUP_W-1:0]                  first_group;
  logic                                group_load;
  logic [BANKS-1:0][GROUP_ENTRIES-1:0] pending;
  logic [BANKS-1:0][GROUP_ENTRIES-1:0] next_bit;
  logic                                pick;
  logic                                slot_done;
  logic                                advance;

  logic                                ram_clk;
  logic                                ram_ce;
  logic                                ram_we;
  logic [TICK_W-1:0]                   ram_addr;
  logic [WHEEL_W-1:0]                  ram_wdata;
  logic [WHEEL_W-1:0]                  ram_rdata;

  // gather this cycle's arms by group
  always_comb begin
    arms_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (arm_valid[b])
        arms_now[arm_group[b]] = 1'b1;
    end
  end

  assign merge_next = merge_bits | arms_now;

  // The slot is finished once every marked group has issued its timer
  // operations and none of them is still before its update, which must see
  // the tick that it was issued for.
  assign pick = state == SCAN && scan_bits != '0 && !group_load && pending == '0;
  assign slot_done = state == SCAN && scan_bits == '0 && !group_load && pending == '0
                     && tmr_busy == '0;
  assign advance = slot_done && ticks_waiting != '0;

  // count received ticks, saturating
  always_ff @(posedge clk) begin
    if (!rst_n)
      ticks_waiting <= '0;
    else if (tick && !advance && !(&ticks_waiting))
      ticks_waiting <= ticks_waiting + 1'b1;
    else if (advance && !tick)
      ticks_waiting <= ticks_waiting - 1'b1;
  end

  // step the wheel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL;
      cur_tick <= '0;
      merge_bits <= '0;
    end else begin
      unique case (state)
        FILL:
          if (!fill_active)
            state <= SCAN;
        SCAN:
          if (advance)
            state <= FLUSH_READ;
        FLUSH_READ:
          state <= (flush_bits != '0) ? FLUSH_WRITE : SLOT_READ;
        FLUSH_WRITE:
          state <= SLOT_READ;
        SLOT_READ:
          state <= SLOT_CLEAR;
        SLOT_CLEAR:
          state <= SCAN;
        default:
          state <= FILL;
      endcase

      if (advance) begin
        cur_tick <= cur_tick + 1'b1;
        merge_bits <= '0;
      end else
        merge_bits <= merge_next;
    end
  end

  // Sample the ACK delay only when the tick advances, so that every arm of
  // one tick targets one slot.
  always_ff @(posedge clk) begin
    if (state == FILL)
      arm_tick <= cfg_ack_delay;
    else if (advance)
      arm_tick <= cur_tick + 1'b1 + cfg_ack_delay;
    if (advance) begin
      flush_bits <= merge_next;
      flush_tick <= arm_tick;
    end
  end

  // drive the wheel SRAM
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = cur_tick;
    ram_wdata = '0;
    unique case (state)
      FILL: begin
        ram_ce = fill_active;
        ram_we = 1'b1;
        ram_addr = fill_index;
      end
      FLUSH_READ: begin
        ram_ce = flush_bits != '0;
        ram_addr = flush_tick;
      end
      // The slot read in the cycle before goes straight from the macro
      // output into the merged write, without a register between.
      FLUSH_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = flush_tick;
        ram_wdata = ram_rdata | flush_bits;
      end
      SLOT_READ:
        ram_ce = 1'b1;
      SLOT_CLEAR: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
      end
      default: ;
    endcase
  end

  // The macro takes a clock edge only when its chip enable is set.
  ack_clock_gate u_ram_cg (
    .clk     (clk),
    .enable  (ram_ce),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  ack_sram_256x32 u_ram (
    .clk   (ram_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // find the lowest marked group
  assign first_bit = scan_bits & (~scan_bits + 1'b1);

  always_comb begin
    first_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (first_bit[g])
        first_group = first_group | GROUP_W'(g);
    end
  end

  // take the slot, then one group at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bits <= '0;
      group_load <= 1'b0;
    end else begin
      if (state == SLOT_CLEAR)
        scan_bits <= ram_rdata;
      else if (pick)
        scan_bits <= scan_bits & ~first_bit;
      group_load <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick)
      scan_group <= first_group;
  end

  // issue the armed flows of the group, lowest entry first in each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [IDX_W-1:0] index;

    assign next_bit[b] = pending[b] & (~pending[b] + 1'b1);

    always_comb begin
      index = '0;
      for (int i = 0; i < GROUP_ENTRIES; i++) begin
        if (next_bit[b][i])
          index = index | IDX_W'(i);
      end
    end

    assign tmr_valid[b] = pending[b] != '0;
    assign tmr_entry[b] = {scan_group, index};

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[b] <= '0;
      else if (group_load)
        pending[b] <= group_armed[b];
      else if (tmr_take[b])
        pending[b] <= pending[b] & ~next_bit[b];
    end
  end

endmodule
