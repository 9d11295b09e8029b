// Descriptor input register

module ack_desc_input #(
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             open,
  input  logic             desc_valid,
  input  logic [WIDTH-1:0] desc_data,
  output logic             desc_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             head_free;
  logic             head_valid_next;
  logic             skid_valid_next;

  assign push = desc_valid && desc_ready;
  assign head_free = !head_valid || head_pop;

  // refill the head from the skid entry first
  always_comb begin
    if (head_free) begin
      head_valid_next = skid_valid || push;
      skid_valid_next = skid_valid && push;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : desc_data;
    end
    if (!skid_valid || head_free) begin
      skid_data <= desc_data;
    end
  end

  // Take the port reset directly, so that desc_ready falls at the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= open && !(head_valid_next && skid_valid_next);
    end
  end

endmodule
