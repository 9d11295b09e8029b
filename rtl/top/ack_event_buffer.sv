// Event buffer

module ack_event_buffer #(
  parameter int WIDTH = 62,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             chosen,
  input  logic             load,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W-1:0]          write_index;
  logic [INDEX_W:0]            count;
  logic [INDEX_W-1:0]          read_index_step;
  logic [INDEX_W-1:0]          write_index_step;
  logic                        pop_if_load;
  logic                        push_if_load;
  logic [INDEX_W-1:0]          read_index_load;
  logic [INDEX_W-1:0]          write_index_load;
  logic [INDEX_W:0]            count_load;
  logic [INDEX_W-1:0]          write_index_idle;
  logic [INDEX_W:0]            count_idle;

  assign head_valid = (count != '0);
  assign head_data = entries[read_index];

  assign read_index_step = (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign write_index_step = (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;

  // An event that is chosen while the buffer is empty bypasses it.
  assign pop_if_load = chosen && head_valid;
  assign push_if_load = write && !(chosen && !head_valid);

  // Prepare the next state for both values of load, which arrives late from rec_ready.
  assign read_index_load = pop_if_load ? read_index_step : read_index;
  assign write_index_load = push_if_load ? write_index_step : write_index;
  assign count_load = count + push_if_load - pop_if_load;
  assign write_index_idle = write ? write_index_step : write_index;
  assign count_idle = count + write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else if (load) begin
      read_index <= read_index_load;
      write_index <= write_index_load;
      count <= count_load;
    end else begin
      write_index <= write_index_idle;
      count <= count_idle;
    end
  end

  // Store every arriving event at the tail, also one that bypasses the buffer, so that
  // rec_ready does not reach the entry enables. The credits keep the tail entry free.
  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_index] <= write_data;
    end
  end

endmodule
