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

  // Two output slots at the east pins, sent in turn
  logic         slot_valid_q [2];
  logic         slot_write_q [2];
  logic [47:6]  slot_address_q [2];
  logic [7:0]   slot_id_q [2];
  logic [511:0] slot_data_q [2];
  logic [63:0]  slot_mask_q [2];
  logic         head_q;
  logic         tail_q;

  // Copies of the head pointer for the output selects
  // The pointer selects 626 output pins. Each copy selects one group of
  // pins that lie together on the east edge, so that no copy needs more than
  // a short buffer tree. Each copy toggles on its own output, so that
  // synthesis cannot merge the copies.
  localparam int DATA_GROUPS = 16;
  localparam int MASK_GROUPS = 2;
  (* keep *) logic [DATA_GROUPS-1:0] head_data_q;
  (* keep *) logic [MASK_GROUPS-1:0] head_mask_q;
  (* keep *) logic head_address_q;
  logic         out_valid;
  logic         out_write;
  logic [7:0]   out_id;

  // Copies of the read pointer and the waiting flag for the slot load selects
  // Both select 627 slot inputs between a queue entry and the midway register.
  // Each copy selects one group of them, kept apart from the others by the
  // keep attribute, so that no copy needs more than a short buffer tree.
  (* keep *) logic [1:0] read_data_q [DATA_GROUPS];
  (* keep *) logic [1:0] read_mask_q [MASK_GROUPS];
  (* keep *) logic [1:0] read_address_q;
  (* keep *) logic [DATA_GROUPS-1:0] waiting_data_q;
  (* keep *) logic [MASK_GROUPS-1:0] waiting_mask_q;
  (* keep *) logic waiting_address_q;
  logic         waiting_after;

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

  assign next_write = waiting_address_q ? write_q[read_address_q] : d_store;
  assign next_address = waiting_address_q ? address_q[read_address_q] : d_address;
  assign next_id = waiting_address_q ? id_q[read_address_q] : push_id;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : next_data_group
    assign next_data[32*g +: 32] = waiting_data_q[g] ? data_q[read_data_q[g]][32*g +: 32] : middle_data_q[32*g +: 32];
  end

  for (genvar g = 0; g < MASK_GROUPS; g++) begin : next_mask_group
    assign next_mask[32*g +: 32] = waiting_mask_q[g] ? mask_q[read_mask_q[g]][32*g +: 32] : middle_mask_q[32*g +: 32];
  end

  // Send from the head slot. A slot is loaded only while it is empty, so
  // the late ready from the east pins reaches the slot flags, the pointers and
  // the counts, but never the 628-bit slot registers.
  assign out_valid = slot_valid_q[head_q];
  assign out_write = slot_write_q[head_q];
  assign out_id = slot_id_q[head_q];
  assign l2req_valid = out_valid;
  assign l2req_write = out_write;
  assign l2req_addr = slot_address_q[head_address_q];
  assign l2req_id = slot_write_q[head_address_q] ? 6'd0 : slot_id_q[head_address_q][5:0];
  assign pop = out_valid && l2req_ready;
  assign ack_push = pop && out_write;
  assign ack_reserved = ack_count_q + {2'd0, slot_valid_q[0] && slot_write_q[0]} + {2'd0, slot_valid_q[1] && slot_write_q[1]};
  assign take = !slot_valid_q[tail_q] && candidate_ready && (!candidate_write || (ack_reserved < 3'd4));

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      slot_valid_q[0] <= 1'b0;
      slot_valid_q[1] <= 1'b0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (take && (tail_q == 1'(i))) begin
          slot_valid_q[i] <= 1'b1;
        end else if (pop && (head_q == 1'(i))) begin
          slot_valid_q[i] <= 1'b0;
        end
      end
      if (take) begin
        tail_q <= !tail_q;
      end
      if (pop) begin
        head_q <= !head_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      head_address_q <= 1'b0;
    end else if (pop) begin
      head_address_q <= !head_address_q;
    end
  end

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : data_group
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        head_data_q[g] <= 1'b0;
      end else if (pop) begin
        head_data_q[g] <= !head_data_q[g];
      end
    end

    assign l2req_wdata[32*g +: 32] = slot_data_q[head_data_q[g]][32*g +: 32];
  end

  for (genvar g = 0; g < MASK_GROUPS; g++) begin : mask_group
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        head_mask_q[g] <= 1'b0;
      end else if (pop) begin
        head_mask_q[g] <= !head_mask_q[g];
      end
    end

    assign l2req_wmask[32*g +: 32] = slot_mask_q[head_mask_q[g]][32*g +: 32];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (take && (tail_q == 1'(i))) begin
        slot_write_q[i] <= next_write;
        slot_address_q[i] <= next_address;
        slot_id_q[i] <= next_id;
        slot_data_q[i] <= next_data;
        slot_mask_q[i] <= next_mask;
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

  // Pointer and flag copies, stepped exactly as read_q and waiting_q
  assign waiting_after = (waiting_q + {2'd0, push} - {2'd0, take}) != 3'd0;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      for (int g = 0; g < DATA_GROUPS; g++) begin
        read_data_q[g] <= 2'd0;
      end
      for (int g = 0; g < MASK_GROUPS; g++) begin
        read_mask_q[g] <= 2'd0;
      end
      read_address_q <= 2'd0;
      waiting_data_q <= '0;
      waiting_mask_q <= '0;
      waiting_address_q <= 1'b0;
    end else begin
      if (take && (waiting_q != 3'd0)) begin
        for (int g = 0; g < DATA_GROUPS; g++) begin
          read_data_q[g] <= read_data_q[g] + 2'd1;
        end
        for (int g = 0; g < MASK_GROUPS; g++) begin
          read_mask_q[g] <= read_mask_q[g] + 2'd1;
        end
        read_address_q <= read_address_q + 2'd1;
      end
      waiting_data_q <= {DATA_GROUPS{waiting_after}};
      waiting_mask_q <= {MASK_GROUPS{waiting_after}};
      waiting_address_q <= waiting_after;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ack_push && (ack_tail_q == 2'(i))) begin
        ack_id_q[i] <= out_id;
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
