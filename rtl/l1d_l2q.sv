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

  // Requests behind the output register, in commit order
  logic         write_q [4];
  logic [47:6]  address_q [4];
  logic [7:0]   id_q [4];
  logic [511:0] data_q [4];
  logic [63:0]  mask_q [4];
  logic [1:0]   read_q;
  logic [1:0]   write_index_q;
  logic [2:0]   waiting_q;
  logic [2:0]   count_q;

  // Output register at the east pins
  logic         out_valid_q;
  logic         out_write_q;
  logic [47:6]  out_address_q;
  logic [7:0]   out_id_q;
  logic [511:0] out_data_q;
  logic [63:0]  out_mask_q;

  // Acknowledgements owed for stores that L2 has taken
  logic [7:0]   ack_id_q [4];
  logic [4:0]   ack_age_q [4];
  logic [1:0]   ack_head_q;
  logic [1:0]   ack_tail_q;
  logic [2:0]   ack_count_q;
  logic         pop_event_q;

  logic         push;
  logic         pop;
  logic         take;
  // Kept as a net of its own so that synthesis puts nothing between the ready
  // pin and the buffer tree that carries it to the 628-bit load select.
  (* keep *) logic advance;
  logic         candidate_ready;
  logic         candidate_write;
  logic         next_write;
  logic [47:6]  next_address;
  logic [7:0]   next_id;
  logic [511:0] next_data;
  logic [63:0]  next_mask;
  logic         ack_push;
  logic [2:0]   ack_reserved;
  logic [7:0]   push_id;
  logic [2:0]   count_next;
  logic [2:0]   ack_count_next;

  assign nonempty = (count_q != 3'd0);
  assign idle = (count_q == 3'd0) && (ack_count_q == 3'd0);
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

  // Misses and write-throughs enter in commit order. A miss carries its
  // entry as the L2 id, a store keeps its request id for the acknowledgement.
  assign push = d_allocate || d_store;
  assign push_id = d_store ? d_id : 8'(d_entry);

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && (write_index_q == 2'(i))) begin
        write_q[i] <= d_store;
        address_q[i] <= d_address;
        id_q[i] <= push_id;
        data_q[i] <= middle_data_q;
        mask_q[i] <= middle_mask_q;
      end
    end
  end

  // Pick the next request: the oldest waiting entry, else the one D pushes now.
  // A store moves up only when its acknowledgement has room.
  always_comb begin
    if (waiting_q != 3'd0) begin
      candidate_ready = 1'b1;
      candidate_write = write_q[read_q];
    end else begin
      candidate_ready = push;
      candidate_write = d_store;
    end
  end

  assign next_write = (waiting_q != 3'd0) ? write_q[read_q] : d_store;
  assign next_address = (waiting_q != 3'd0) ? address_q[read_q] : d_address;
  assign next_id = (waiting_q != 3'd0) ? id_q[read_q] : push_id;
  assign next_data = (waiting_q != 3'd0) ? data_q[read_q] : middle_data_q;
  assign next_mask = (waiting_q != 3'd0) ? mask_q[read_q] : middle_mask_q;

  // Send from the output register. The late ready from the east pins selects
  // the register's next value directly and reaches no enable, so the port
  // path ends on registers and the wide mux select stays one gate from the pin.
  assign l2req_valid = out_valid_q;
  assign l2req_write = out_write_q;
  assign l2req_addr = out_address_q;
  assign l2req_id = out_write_q ? 6'd0 : out_id_q[5:0];
  assign l2req_wdata = out_data_q;
  assign l2req_wmask = out_mask_q;
  assign pop = out_valid_q && l2req_ready;
  assign ack_push = pop && out_write_q;
  assign advance = !out_valid_q || l2req_ready;
  assign ack_reserved = ack_count_q + {2'd0, out_valid_q && out_write_q};
  assign take = advance && candidate_ready && (!candidate_write || (ack_reserved < 3'd4));

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      out_write_q <= next_write;
      out_address_q <= next_address;
      out_id_q <= next_id;
      out_data_q <= next_data;
      out_mask_q <= next_mask;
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
      waiting_q <= 3'd0;
      count_q <= 3'd0;
      ack_head_q <= 2'd0;
      ack_tail_q <= 2'd0;
      ack_count_q <= 3'd0;
      pop_event_q <= 1'b0;
    end else begin
      if (take && (waiting_q != 3'd0)) begin
        read_q <= read_q + 2'd1;
      end
      if (push && !(take && (waiting_q == 3'd0))) begin
        write_index_q <= write_index_q + 2'd1;
      end
      waiting_q <= waiting_q + {2'd0, push} - {2'd0, take};
      count_q <= count_next;
      if (ack_push) begin
        ack_tail_q <= ack_tail_q + 2'd1;
      end
      if (ack_grant) begin
        ack_head_q <= ack_head_q + 2'd1;
      end
      ack_count_q <= ack_count_next;
      pop_event_q <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ack_push && (ack_tail_q == 2'(i))) begin
        ack_id_q[i] <= out_id_q;
      end
    end
  end

  // Age of each owed acknowledgement from the edge L2 took its store. The
  // oldest one starves after 16 cycles, so acknowledgements queued behind it
  // have waited as long as it has and never restart their count.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (core_reset || (ack_push && (ack_tail_q == 2'(i)))) begin
        ack_age_q[i] <= 5'd0;
      end else begin
        ack_age_q[i] <= ack_age_q[i] + {4'd0, !ack_age_q[i][4]};
      end
    end
  end

  // Acknowledge through the return unit
  assign ack_request = (ack_count_q != 3'd0);
  assign ack_id = ack_id_q[ack_head_q];
  assign ack_starving = ack_request && ack_age_q[ack_head_q][4];
  assign pop_event = pop_event_q;

endmodule
