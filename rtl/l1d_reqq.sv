// Request queue
module l1d_reqq (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [47:6]  req_addr,
  input  logic [7:0]   req_id,
  input  logic [511:0] req_wdata,
  input  logic [63:0]  req_wmask,

  input  logic         mbist_drain_request,
  input  logic         mbist_active,
  input  logic         mbist_release,

  output logic         issue_valid,
  output logic         issue_write,
  output logic [47:6]  issue_address,
  output logic [7:0]   issue_id,
  input  logic         issue_grant,
  input  logic         commit,
  input  logic         reject,
  input  logic         release_event,

  output logic [511:0] store_data,
  output logic [63:0]  store_mask,

  output logic         empty
);

  logic         gated_clk;
  logic         wake_q;
  logic         mbist_hold_q;
  logic         gate_enable;
  logic         mbist_block;
  logic         accept;
  logic         full;
  logic         room_q;

  logic         write_q [4];
  logic [47:6]  address_q [4];
  logic [7:0]   id_q [4];
  logic [511:0] data_q [4];
  logic [63:0]  mask_q [4];

  logic [1:0]   head_q;
  logic [1:0]   tail_q;
  logic [2:0]   count_q;
  logic [1:0]   issue_q;
  logic         retry_wait_q;
  logic         event_delay1_q;
  logic         event_delay2_q;
  logic [1:0]   t_entry_q;

  logic [1:0]   cursor;
  logic [2:0]   outstanding;
  logic         recent_event;
  logic         waiting;
  logic [2:0]   count_next;

  // Sample the valid on the free-running clock to open the gate
  always_ff @(posedge clk) begin
    wake_q <= req_valid;
  end

  // Keep the port closed from the drain request until the release
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mbist_hold_q <= 1'b0;
    end else if (mbist_drain_request || mbist_active) begin
      mbist_hold_q <= 1'b1;
    end else if (mbist_release) begin
      mbist_hold_q <= 1'b0;
    end
  end

  assign gate_enable = core_reset || (count_q != 3'd0) || wake_q;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Accept
  assign full = (count_q == 3'd4);
  assign mbist_block = mbist_drain_request || mbist_active || mbist_hold_q;
  assign req_ready = !core_reset && ((count_q != 3'd0) || wake_q) && !full && !mbist_block;
  assign accept = req_valid && req_ready;

  // Load the tail entry only in a cycle with room and a valid request, each
  // entry behind a gate of its own. A request that is not taken writes only
  // the free tail entry. The ready output stays out of the enable, and the
  // room flop repeats the count decode for the enables alone. req_valid is the
  // only port that reaches a clock gate enable (see the specification, Power).
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_load;
    logic         control_clk;
    logic         entry_write_q;
    logic [47:6]  entry_address_q;
    logic [7:0]   entry_id_q;
    logic [511:0] entry_data_q;
    logic [63:0]  entry_mask_q;

    assign entry_load = req_valid && room_q && (tail_q == 2'(i));

    // Gate each group of 32 flops next to them
    // req_valid reaches these enables from the west pins. A gate at the root of the entry's
    // 627 flops took its clock about 320 ps before the flops and missed setup by 211 ps in
    // route-7, while a gate right above 32 flops takes it only one leaf earlier.
    l1d_clock_gate u_control_gate (
      .clk         (gated_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      entry_write_q <= req_write;
      entry_address_q <= req_addr;
      entry_id_q <= req_id;
    end

    for (genvar g = 0; g < 16; g++) begin : g_data
      logic data_clk;

      l1d_clock_gate u_data_gate (
        .clk         (gated_clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        entry_data_q[32*g +: 32] <= req_wdata[32*g +: 32];
      end
    end

    for (genvar g = 0; g < 2; g++) begin : g_mask
      logic mask_clk;

      l1d_clock_gate u_mask_gate (
        .clk         (gated_clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        entry_mask_q[32*g +: 32] <= req_wmask[32*g +: 32];
      end
    end

    assign write_q[i] = entry_write_q;
    assign address_q[i] = entry_address_q;
    assign id_q[i] = entry_id_q;
    assign data_q[i] = entry_data_q;
    assign mask_q[i] = entry_mask_q;
  end

  // Rewind to the head after a reject
  assign cursor = reject ? head_q : issue_q;
  assign outstanding = {1'b0, issue_q - head_q};

  // Hold a rejected request until the pending-miss table or the L2 queue
  // changes. Events up to two edges before the reject were not yet visible
  // to the tag stage that rejected it, so they release it at once.
  assign recent_event = release_event || event_delay1_q || event_delay2_q;
  assign waiting = retry_wait_q ? !release_event : (reject && !recent_event);

  // Offer the next request, but not in the cycle that a reject arrives, so
  // that the issue address comes from a registered pointer
  assign issue_valid = !reject && !retry_wait_q && (count_q != outstanding);
  assign issue_write = write_q[issue_q];
  assign issue_address = address_q[issue_q];
  assign issue_id = id_q[issue_q];

  // Count
  always_comb begin
    count_next = count_q;
    if (accept) begin
      count_next = count_next + 3'd1;
    end
    if (commit) begin
      count_next = count_next - 3'd1;
    end
  end

  // Pointers
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      room_q <= 1'b1;
      issue_q <= 2'd0;
      retry_wait_q <= 1'b0;
      event_delay1_q <= 1'b0;
      event_delay2_q <= 1'b0;
    end else begin
      if (accept) begin
        tail_q <= tail_q + 2'd1;
      end
      if (commit) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_next;
      room_q <= (count_next != 3'd4);
      issue_q <= cursor + {1'b0, issue_grant};
      retry_wait_q <= waiting;
      event_delay1_q <= release_event;
      event_delay2_q <= event_delay1_q;
    end
  end

  // Store data of the entry in T. The queue keeps its own copy of the
  // index it issued, so the wide select starts next to the entries.
  always_ff @(posedge gated_clk) begin
    if (issue_grant) begin
      t_entry_q <= issue_q;
    end
  end

  assign store_data = data_q[t_entry_q];
  assign store_mask = mask_q[t_entry_q];

  assign empty = (count_q == 3'd0);

endmodule
