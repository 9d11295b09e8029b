// Event arbiter and record output register

module ack_event_arbiter
  import ack_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic [SLICES-1:0]            evt_valid,
  input  logic [SLICES-1:0][EVT_W-1:0] evt_data,
  output logic [SLICES-1:0]            evt_credit,
  output logic                         rec_valid,
  output logic [REC_W-1:0]             rec_data,
  input  logic                         rec_ready
);

  logic [SLICES-1:0]            buffer_valid;
  logic [SLICES-1:0][EVT_W-1:0] buffer_data;
  logic [SLICES-1:0]            request;
  logic [SLICES-1:0][EVT_W-1:0] candidate;
  logic [SLICES-1:0]            chosen;
  logic [SLICES-1:0]            grant;
  logic [1:0]                   winner;
  logic [1:0]                   pointer;
  logic                         load;

  // buffer each slice, bypassed when empty
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    ack_event_buffer #(
      .WIDTH (EVT_W),
      .DEPTH (EVT_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .write      (evt_valid[s]),
      .write_data (evt_data[s]),
      .chosen     (chosen[s]),
      .load       (load),
      .head_valid (buffer_valid[s]),
      .head_data  (buffer_data[s])
    );

    assign request[s] = buffer_valid[s] || evt_valid[s];
    assign candidate[s] = buffer_valid[s] ? buffer_data[s] : evt_data[s];
  end

  assign load = !rec_valid || rec_ready;

  // choose round robin from the slice after the last winner
  always_comb begin
    chosen = '0;
    winner = pointer;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (request[pointer + 2'(k)]) begin
        winner = pointer + 2'(k);
      end
    end
    chosen[winner] = request[winner];
  end

  assign grant = load ? chosen : '0;

  // return a credit for every event that leaves
  assign evt_credit = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|grant) begin
      pointer <= winner + 1'b1;
    end
  end

  // Take the port reset directly, so that rec_valid falls at the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= |request;
    end
  end

  // insert the slice number as flow[1:0]
  always_ff @(posedge clk) begin
    if (load) begin
      rec_data <= {candidate[winner], winner};
    end
  end

endmodule
