// Return unit
module l1d_ret (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,

  input  logic         d_load_hit,
  input  logic         d_half,
  input  logic [7:0]   d_id,

  input  logic         replay_request,
  input  logic [7:0]   replay_id,
  output logic         replay_grant,
  input  logic         replay_pending,
  input  logic         replay_starving,

  input  logic         ack_request,
  input  logic [7:0]   ack_id,
  input  logic         ack_starving,
  output logic         ack_grant,

  output logic         bank_output_load,
  output logic         bank_output_half,
  input  logic [511:0] bank_data,

  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic         rsp_store,
  output logic [511:0] rsp_data,

  output logic         idle
);

  logic         gated_clk;
  logic         gate_enable;

  logic         r_valid_q;
  logic         r_store_q;
  logic         r_half_q;
  logic [7:0]   r_id_q;
  logic         x_valid_q;
  logic         x_store_q;
  logic [7:0]   x_id_q;
  logic         rsp_valid_q;
  logic         rsp_store_q;
  logic [7:0]   rsp_id_q;
  logic [511:0] rsp_data_q;

  logic         slot_empty;

  assign idle = !r_valid_q && !x_valid_q && !rsp_valid_q;
  assign gate_enable = core_reset || d_load_hit || replay_pending || ack_request || !idle;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Give a slot that no load hit uses to one replay or one store
  // acknowledgement. Acknowledgements go first unless the replay has waited
  // 16 cycles and the acknowledgement has not.
  assign slot_empty = !d_load_hit;
  assign replay_grant = slot_empty && replay_request && (!ack_request || (replay_starving && !ack_starving));
  assign ack_grant = slot_empty && ack_request && !replay_grant;

  // R and X stages
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      r_valid_q <= 1'b0;
      r_store_q <= 1'b0;
      r_id_q <= 8'd0;
      x_valid_q <= 1'b0;
      x_store_q <= 1'b0;
      x_id_q <= 8'd0;
      rsp_valid_q <= 1'b0;
      rsp_store_q <= 1'b0;
      rsp_id_q <= 8'd0;
    end else begin
      r_valid_q <= d_load_hit || replay_grant || ack_grant;
      r_store_q <= ack_grant;
      if (d_load_hit) begin
        r_id_q <= d_id;
      end else if (replay_grant) begin
        r_id_q <= replay_id;
      end else begin
        r_id_q <= ack_id;
      end
      x_valid_q <= r_valid_q;
      x_store_q <= r_store_q;
      x_id_q <= r_id_q;
      rsp_valid_q <= x_valid_q;
      rsp_store_q <= x_store_q;
      rsp_id_q <= x_id_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    r_half_q <= d_half;
  end

  assign bank_output_load = r_valid_q && !r_store_q;
  assign bank_output_half = r_half_q;

  // Return register at the west edge
  always_ff @(posedge gated_clk) begin
    if (x_valid_q && !x_store_q) begin
      rsp_data_q <= bank_data;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_id = rsp_id_q;
  assign rsp_store = rsp_store_q;
  assign rsp_data = rsp_data_q;

endmodule
