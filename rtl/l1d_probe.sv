// Probe unit
module l1d_probe (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              por_reset,
  input  logic              core_reset,
  input  logic              mbist_active,

  input  logic              probe_valid,
  output logic              probe_ready,
  input  logic [47:7]       probe_addr,
  output logic              probe_ack_valid,
  input  logic              probe_ack_ready,
  output logic              probe_ack_hit,

  output logic              issue_valid,
  output logic [47:7]       issue_address,
  input  logic              issue_grant,
  input  logic              result_valid,
  input  logic              result_hit,

  output logic [1:0]        open_valid,
  output logic [1:0][47:7]  open_address,

  output logic              pending,
  output logic              probe_event
);

  logic        gated_clk;
  logic        wake_q;
  logic        gate_enable;

  logic        valid_q [2];
  logic        issued_q [2];
  logic        done_q [2];
  logic        hit_q [2];
  logic [47:7] address_q [2];
  logic        head_q;
  logic        event_q;

  logic        tail;
  logic        accept;
  logic        acknowledge;
  logic        flush;
  logic        head_waiting;
  logic        head_in_flight;
  logic        issue_index;
  logic        result_index;

  // Sample the valid on the free-running clock to open the gate
  always_ff @(posedge clk) begin
    wake_q <= probe_valid;
  end

  assign pending = valid_q[0] || valid_q[1];
  assign gate_enable = por_reset || pending || wake_q || event_q;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Accept
  assign probe_ready = !por_reset && !(valid_q[0] && valid_q[1]) && (pending || wake_q);
  assign accept = probe_valid && probe_ready;
  assign tail = valid_q[head_q] ? !head_q : head_q;

  // Acknowledge in probe order
  assign probe_ack_valid = valid_q[head_q] && done_q[head_q];
  assign probe_ack_hit = hit_q[head_q];
  assign acknowledge = probe_ack_valid && probe_ack_ready;

  // Answer every probe as a miss while the cache is in reset or under test,
  // since the pipeline will not return a result for it.
  assign flush = core_reset || mbist_active;

  // Issue the oldest probe not yet issued
  assign head_waiting = valid_q[head_q] && !issued_q[head_q] && !done_q[head_q];
  assign issue_index = head_waiting ? head_q : !head_q;
  assign issue_valid = valid_q[issue_index] && !issued_q[issue_index] && !done_q[issue_index];
  assign issue_address = address_q[issue_index];

  // Return the result to the oldest probe in flight
  assign head_in_flight = valid_q[head_q] && issued_q[head_q] && !done_q[head_q];
  assign result_index = head_in_flight ? head_q : !head_q;

  // Probes looked up, or answered as misses during a reset or MBIST, whose
  // acknowledgement has not been taken yet. Loads to their lines wait for it.
  assign open_valid = {valid_q[1] && (issued_q[1] || done_q[1]), valid_q[0] && (issued_q[0] || done_q[0])};
  assign open_address = {address_q[1], address_q[0]};

  // Load the tail address in every cycle with room, so that the ready
  // output does not drive the enable
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!valid_q[i] && (tail == 1'(i))) begin
        address_q[i] <= probe_addr;
      end
    end
  end

  // Entry state
  always_ff @(posedge gated_clk) begin
    if (por_reset) begin
      for (int i = 0; i < 2; i++) begin
        valid_q[i] <= 1'b0;
        issued_q[i] <= 1'b0;
        done_q[i] <= 1'b0;
        hit_q[i] <= 1'b0;
      end
      head_q <= 1'b0;
      event_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept && (tail == 1'(i))) begin
          valid_q[i] <= 1'b1;
          issued_q[i] <= 1'b0;
          done_q[i] <= flush;
          hit_q[i] <= 1'b0;
        end else if (acknowledge && (head_q == 1'(i))) begin
          valid_q[i] <= 1'b0;
        end else if (valid_q[i] && !done_q[i]) begin
          if (flush) begin
            done_q[i] <= 1'b1;
            hit_q[i] <= 1'b0;
          end else if (issue_valid && issue_grant && (issue_index == 1'(i))) begin
            issued_q[i] <= 1'b1;
          end else if (result_valid && issued_q[i] && (result_index == 1'(i))) begin
            done_q[i] <= 1'b1;
            hit_q[i] <= result_hit;
          end
        end
      end
      if (acknowledge) begin
        head_q <= !head_q;
      end
      event_q <= acknowledge;
    end
  end

  assign probe_event = event_q;

endmodule
