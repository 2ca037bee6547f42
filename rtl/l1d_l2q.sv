// L2 request queue
module l1d_l2q
  import l1d_pkg::*;
#(
  parameter  int PMT_ENTRIES = 32,
  localparam int ENTRY_BITS = index_bits(PMT_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_reset,

  input  logic                  store_in_t,
  input  logic [511:0]          store_data,
  input  logic [63:0]           store_mask,

  input  logic                  d_allocate,
  input  logic                  d_store,
  input  logic [47:6]           d_address,
  input  logic [7:0]            d_id,
  input  logic [ENTRY_BITS-1:0] d_entry,

  output logic                  space_one,
  output logic                  space_two,

  output logic                  l2req_valid,
  input  logic                  l2req_ready,
  output logic                  l2req_write,
  output logic [47:6]           l2req_addr,
  output logic [5:0]            l2req_id,
  output logic [511:0]          l2req_wdata,
  output logic [63:0]           l2req_wmask,

  output logic                  ack_request,
  output logic [7:0]            ack_id,
  input  logic                  ack_grant,
  output logic                  ack_starving,

  output logic                  pop_event,
  output logic                  nonempty,
  output logic                  idle
);

  logic         gated_clk;
  logic         gate_enable;

  // Store data midway across the die
  logic [511:0] middle_data_q;
  logic [63:0]  middle_mask_q;

  // The head request sits in the output register, the next three behind it
  logic         head_valid_q;
  logic         head_write_q;
  logic [47:6]  head_address_q;
  logic [7:0]   head_id_q;
  logic [511:0] head_data_q;
  logic [63:0]  head_mask_q;

  logic         write_q [3];
  logic [47:6]  address_q [3];
  logic [7:0]   id_q [3];
  logic [511:0] data_q [3];
  logic [63:0]  mask_q [3];
  logic [1:0]   read_q;
  logic [1:0]   write_index_q;
  logic [1:0]   backlog_q;
  logic [2:0]   count_q;

  // Acknowledgements owed for stores that L2 has taken
  logic [7:0]   ack_id_q [4];
  logic [1:0]   ack_head_q;
  logic [1:0]   ack_tail_q;
  logic [2:0]   ack_count_q;
  logic [4:0]   ack_wait_q;
  logic         pop_event_q;

  logic         push;
  logic         pop;
  logic         sendable;
  logic         refill;
  logic         refill_from_push;
  logic         ack_push;
  logic         head_from_backlog;
  logic         push_to_backlog;
  logic [7:0]   push_id;
  logic [2:0]   count_next;
  logic [2:0]   ack_count_next;

  assign nonempty = head_valid_q;
  assign idle = !head_valid_q && (ack_count_q == 3'd0);
  assign gate_enable = core_reset || !idle || d_allocate || d_store || store_in_t || pop_event_q;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Load the midway register at the edge that commits the store in T
  always_ff @(posedge gated_clk) begin
    if (store_in_t) begin
      middle_data_q <= store_data;
      middle_mask_q <= store_mask;
    end
  end

  // Send. A store waits for room to record its acknowledgement.
  assign sendable = head_valid_q && (!head_write_q || (ack_count_q != 3'd4));
  assign l2req_valid = sendable;
  assign l2req_write = head_write_q;
  assign l2req_addr = head_address_q;
  assign l2req_id = head_write_q ? 6'd0 : head_id_q[5:0];
  assign l2req_wdata = head_data_q;
  assign l2req_wmask = head_mask_q;
  assign pop = sendable && l2req_ready;
  assign ack_push = pop && head_write_q;

  // Misses and write-throughs enter in commit order. A miss carries its
  // entry as the L2 id, a store keeps its request id for the acknowledgement.
  assign push = d_allocate || d_store;
  assign push_id = d_store ? d_id : 8'(d_entry);
  // The backlog is empty whenever the output register is. The wide registers
  // load on registered conditions alone: the head while it is empty or as it
  // is popped, a free backlog entry while it waits at the write index. The push
  // and the late ready from the east pins reach only the valid bit and the
  // pointers.
  assign refill = (backlog_q != 2'd0) || push;
  assign refill_from_push = (backlog_q == 2'd0);
  assign head_from_backlog = pop && !refill_from_push;
  assign push_to_backlog = push && head_valid_q && !(pop && refill_from_push);

  // Output register
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      head_valid_q <= 1'b0;
    end else if (!head_valid_q) begin
      head_valid_q <= push;
    end else if (pop) begin
      head_valid_q <= refill;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      head_write_q <= 1'b0;
      head_id_q <= 8'd0;
    end else if (!head_valid_q || (pop && refill)) begin
      head_write_q <= refill_from_push ? d_store : write_q[read_q];
      head_id_q <= refill_from_push ? push_id : id_q[read_q];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!head_valid_q || (pop && refill)) begin
      head_address_q <= refill_from_push ? d_address : address_q[read_q];
      head_data_q <= refill_from_push ? middle_data_q : data_q[read_q];
      head_mask_q <= refill_from_push ? middle_mask_q : mask_q[read_q];
    end
  end

  // Backlog of up to three requests
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (head_valid_q && (backlog_q != 2'd3) && (write_index_q == 2'(i))) begin
        write_q[i] <= d_store;
        address_q[i] <= d_address;
        id_q[i] <= push_id;
        data_q[i] <= middle_data_q;
        mask_q[i] <= middle_mask_q;
      end
    end
  end

  // Room as the T stage needs it
  assign space_one = (count_q != 3'd4);
  assign space_two = (count_q < 3'd3);

  always_comb begin
    count_next = count_q;
    if (push) begin
      count_next = count_next + 3'd1;
    end
    if (pop) begin
      count_next = count_next - 3'd1;
    end
  end

  always_comb begin
    ack_count_next = ack_count_q;
    if (ack_push) begin
      ack_count_next = ack_count_next + 3'd1;
    end
    if (ack_grant) begin
      ack_count_next = ack_count_next - 3'd1;
    end
  end

  // Pointers
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      read_q <= 2'd0;
      write_index_q <= 2'd0;
      backlog_q <= 2'd0;
      count_q <= 3'd0;
      ack_head_q <= 2'd0;
      ack_tail_q <= 2'd0;
      ack_count_q <= 3'd0;
      ack_wait_q <= 5'd0;
      pop_event_q <= 1'b0;
    end else begin
      if (head_from_backlog) begin
        read_q <= (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
      end
      if (push_to_backlog) begin
        write_index_q <= (write_index_q == 2'd2) ? 2'd0 : write_index_q + 2'd1;
      end
      backlog_q <= backlog_q + {1'b0, push_to_backlog} - {1'b0, head_from_backlog};
      count_q <= count_next;
      if (ack_push) begin
        ack_tail_q <= ack_tail_q + 2'd1;
      end
      if (ack_grant) begin
        ack_head_q <= ack_head_q + 2'd1;
      end
      ack_count_q <= ack_count_next;
      if (ack_request && !ack_grant) begin
        ack_wait_q <= ack_wait_q + {4'd0, !ack_wait_q[4]};
      end else begin
        ack_wait_q <= 5'd0;
      end
      pop_event_q <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ack_push && (ack_tail_q == 2'(i))) begin
        ack_id_q[i] <= head_id_q;
      end
    end
  end

  // Acknowledge through the return unit
  assign ack_request = (ack_count_q != 3'd0);
  assign ack_id = ack_id_q[ack_head_q];
  assign ack_starving = ack_wait_q[4];
  assign pop_event = pop_event_q;

endmodule
