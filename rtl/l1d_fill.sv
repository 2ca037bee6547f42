// Fill unit
module l1d_fill
  import l1d_pkg::*;
#(
  parameter  int PMT_ENTRIES = 32,
  localparam int ENTRY_BITS = index_bits(PMT_ENTRIES),
  localparam int COUNT_BITS = count_bits(PMT_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   core_reset,

  input  logic                   l2fill_valid,
  output logic                   l2fill_ready,
  input  logic [5:0]             l2fill_id,
  input  logic                   l2fill_half,
  input  logic [511:0]           l2fill_data,

  output logic [5:0]             lookup_entry,
  input  logic                   lookup_valid,
  input  logic [5:0]             lookup_set,
  input  logic [1:0]             lookup_way,
  input  logic                   lookup_closed,
  output logic [ENTRY_BITS-1:0]  fill_entry,
  input  logic [COUNT_BITS-1:0]  fill_count,
  input  logic                   fill_noinstall,
  output logic                   close_valid,
  output logic [ENTRY_BITS-1:0]  close_entry,
  output logic                   free_valid,
  output logic [ENTRY_BITS-1:0]  free_entry,
  output logic                   list_read_enable,
  output logic [6:0]             list_read_row,
  input  logic [8:0]             list_read_data,

  input  logic [5:0]             issue_set,
  output logic                   issue_to_fill_set,
  input  logic                   t_load_to_set,
  input  logic                   t_store_or_probe_to_set,
  input  logic                   d_load_hit,
  input  logic                   d_half,
  input  logic                   d_mark,
  input  logic [ENTRY_BITS-1:0]  d_entry,

  output logic                   install_valid,
  output logic                   install_keep,
  output logic [5:0]             install_set,
  output logic [1:0]             install_way,

  output logic                   bank_fill_load,
  output logic [511:0]           bank_fill_data,
  output logic                   bank_write,
  output logic                   bank_write_half,
  output logic [7:0]             bank_write_row,

  output logic                   replay_request,
  output logic [7:0]             replay_id,
  output logic                   replay_half,
  output logic [7:0]             replay_row,
  input  logic                   replay_grant,
  output logic                   replay_starving,

  output logic                   fill_starving,
  output logic                   idle,
  output logic                   busy
);

  localparam int SLOTS = list_slots(PMT_ENTRIES);

  logic                  gated_clk;
  logic                  wake_q;
  logic                  gate_enable;

  // Beat buffer at the east edge
  logic                  buffer_valid_q;
  logic                  buffer_empty_q;
  logic [5:0]            buffer_id_q;
  logic                  buffer_half_q;
  logic [511:0]          buffer_data_q;
  logic                  accept;
  logic                  discard;
  logic                  transfer;
  logic                  fill_free;

  // Beat held in the banks' fill registers until it is written
  logic                  held_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic                  half_q;
  logic [7:0]            row_q;
  logic                  second_q;
  logic                  write_now;
  logic                  read_conflict;
  logic                  replay_same_row;
  logic [4:0]            write_age_q;
  logic                  write_waiting_q;

  // Two written beats whose merged loads are walked, the oldest at 0
  logic [1:0]                 walk_valid_q;
  logic [1:0][ENTRY_BITS-1:0] walk_entry_q;
  logic [1:0]                 walk_half_q;
  logic [1:0][7:0]            walk_row_q;
  logic [1:0]                 walk_second_q;
  logic [1:0]                 walk_old_q;
  logic [COUNT_BITS-1:0]      slot_q;
  logic                       fetched_q;
  logic                       fetched_match;
  logic                       fetched_taken;
  logic                       read_now;
  logic                       walk_read;
  logic                       walk_push;
  logic                       walk_pop;
  logic                       install_ready;
  logic                       install_hold;
  logic [4:0]                 walk_age_q;
  logic                       walk_waiting_q;

  // Replay that waits for an empty return slot
  logic                  replay_valid_q;
  logic [7:0]            replay_id_q;
  logic                  replay_half_q;
  logic [7:0]            replay_row_q;
  logic                  replay_free;
  logic                  replay_load;
  logic [4:0]            replay_age_q;
  logic                  replay_waiting_q;

  // Sample the valid on the free-running clock to open the gate
  always_ff @(posedge clk) begin
    wake_q <= l2fill_valid;
  end

  assign busy = buffer_valid_q || held_q || walk_valid_q[0] || replay_valid_q;
  assign idle = !busy;
  assign gate_enable = core_reset || wake_q || busy;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Accept into the buffer, which loads whenever it is empty so that the
  // valid reaches only the buffer's valid flop
  assign l2fill_ready = !core_reset && !buffer_valid_q && (wake_q || held_q || walk_valid_q[0] || replay_valid_q);
  assign accept = l2fill_valid && l2fill_ready;

  // The wide load enable has a flop of its own, apart from the ready output
  always_ff @(posedge gated_clk) begin
    if (buffer_empty_q) begin
      buffer_id_q <= l2fill_id;
      buffer_half_q <= l2fill_half;
      buffer_data_q <= l2fill_data;
    end
  end

  // Drop a beat owed from before a core reset, else move it to the banks,
  // also at the edge at which the beat ahead of it is written
  assign lookup_entry = buffer_id_q;
  assign fill_free = !held_q || write_now;
  assign discard = buffer_valid_q && !lookup_valid;
  assign transfer = buffer_valid_q && lookup_valid && fill_free;

  // Load the banks' fill registers whenever they are free. Only a transfer
  // makes the contents count.
  assign bank_fill_load = buffer_valid_q && fill_free;
  assign bank_fill_data = buffer_data_q;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      buffer_valid_q <= 1'b0;
      buffer_empty_q <= 1'b1;
    end else if (accept) begin
      buffer_valid_q <= 1'b1;
      buffer_empty_q <= 1'b0;
    end else if (discard || transfer) begin
      buffer_valid_q <= 1'b0;
      buffer_empty_q <= 1'b1;
    end
  end

  // Flag an op in I whose set is that of any beat in the unit. The tag
  // pipeline registers the flag for T. A set covers every op to the line,
  // and the extra cases only delay a fill.
  assign issue_to_fill_set = (buffer_valid_q && (issue_set == lookup_set))
                          || (held_q && (issue_set == row_q[7:2]))
                          || (walk_valid_q[0] && (issue_set == walk_row_q[0][7:2]))
                          || (walk_valid_q[1] && (issue_set == walk_row_q[1][7:2]));

  // Write the beat into the data macros of its half when neither a hit nor
  // a replay reads that half and the walk queue has room. The first beat
  // closes the entry to merges, so it waits while a load to the set is in T.
  assign read_conflict = (d_load_hit && (d_half == half_q))
                      || (replay_grant && (replay_half_q == half_q));

  // A waiting replay may belong to a line that is already installed and
  // whose way has been taken again, so a beat for the same macro row waits
  // until the replay has read it.
  assign replay_same_row = replay_valid_q && (replay_half_q == half_q) && (replay_row_q == row_q);

  assign write_now = held_q
                  && !walk_valid_q[1]
                  && !read_conflict
                  && !replay_same_row
                  && !(!second_q && t_load_to_set);

  assign bank_write = write_now;
  assign bank_write_half = half_q;
  assign bank_write_row = row_q;
  assign close_valid = write_now && !second_q;
  assign close_entry = entry_q;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      held_q <= 1'b0;
    end else begin
      held_q <= transfer || (held_q && !write_now);
    end
  end

  // A beat whose entry closes at this edge is the second one
  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      entry_q <= ENTRY_BITS'(buffer_id_q);
      half_q <= buffer_half_q;
      row_q <= {lookup_set, lookup_way};
      second_q <= lookup_closed || (close_valid && (close_entry == ENTRY_BITS'(buffer_id_q)));
    end
  end

  // Queue the written beat for its walk
  assign walk_push = write_now;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      walk_valid_q <= 2'b00;
    end else if (walk_pop) begin
      walk_valid_q <= {walk_valid_q[1] && walk_push, walk_valid_q[1] || walk_push};
    end else if (walk_push) begin
      walk_valid_q <= {walk_valid_q[0], 1'b1};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_pop && walk_valid_q[1]) begin
      walk_entry_q[0] <= walk_entry_q[1];
      walk_half_q[0] <= walk_half_q[1];
      walk_row_q[0] <= walk_row_q[1];
      walk_second_q[0] <= walk_second_q[1];
      walk_old_q[0] <= walk_old_q[1];
    end else if (walk_pop || !walk_valid_q[0]) begin
      walk_entry_q[0] <= entry_q;
      walk_half_q[0] <= half_q;
      walk_row_q[0] <= row_q;
      walk_second_q[0] <= second_q;
      walk_old_q[0] <= write_age_q[4];
    end
    if (walk_push) begin
      walk_entry_q[1] <= entry_q;
      walk_half_q[1] <= half_q;
      walk_row_q[1] <= row_q;
      walk_second_q[1] <= second_q;
      walk_old_q[1] <= write_age_q[4];
    end
  end

  // Walk the merged loads of the oldest written beat and pass those of its
  // half to the replay register. The replay's read of the data macros then
  // starts from flops and not from the list macro.
  assign fill_entry = walk_entry_q[0];
  assign fetched_match = fetched_q && (list_read_data[8] == walk_half_q[0]);
  assign replay_free = !replay_valid_q || replay_grant;
  assign fetched_taken = fetched_q && (!fetched_match || replay_free);
  assign read_now = walk_valid_q[0] && (slot_q != fill_count) && (!fetched_q || fetched_taken);
  assign walk_read = walk_valid_q[0] && (slot_q == fill_count) && (!fetched_q || fetched_taken);

  assign list_read_enable = read_now;
  assign list_read_row = 7'(walk_entry_q[0] * SLOTS) + 7'(slot_q);

  always_ff @(posedge gated_clk) begin
    if (core_reset || walk_pop) begin
      slot_q <= '0;
      fetched_q <= 1'b0;
    end else begin
      if (read_now) begin
        slot_q <= slot_q + COUNT_BITS'(1);
      end
      fetched_q <= read_now || (fetched_q && !fetched_taken);
    end
  end

  // Replay register
  assign replay_load = fetched_match && replay_free;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= replay_load || (replay_valid_q && !replay_grant);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (replay_load) begin
      replay_id_q <= list_read_data[7:0];
      replay_half_q <= walk_half_q[0];
      replay_row_q <= walk_row_q[0];
    end
  end

  assign replay_request = replay_valid_q;
  assign replay_id = replay_id_q;
  assign replay_half = replay_half_q;
  assign replay_row = replay_row_q;

  // Install once every row of the second beat has been read, held while a
  // store or probe to the set is in T and dropped when the entry is marked
  // no-install. Its last replay may still wait in the replay register.
  assign install_ready = walk_read && walk_second_q[0];
  assign install_hold = t_store_or_probe_to_set && !fill_noinstall;
  assign install_valid = install_ready && !install_hold;
  assign install_keep = !fill_noinstall && !(d_mark && (d_entry == walk_entry_q[0]));
  assign install_set = walk_row_q[0][7:2];
  assign install_way = walk_row_q[0][1:0];
  assign free_valid = install_valid;
  assign free_entry = walk_entry_q[0];

  assign walk_pop = (walk_read && !walk_second_q[0]) || install_valid;

  // Age the beat in the fill registers from its move there, the oldest walk
  // from the edge it became oldest, and the replay from its load. Once one
  // of them is 16 cycles old, every further wait of it stops issue at once.
  // A replay of a beat that was already 16 cycles old when it was written
  // starts at that age, so that a beat pays the 16-cycle wait only once.
  always_ff @(posedge gated_clk) begin
    if (core_reset || transfer) begin
      write_age_q <= 5'd0;
    end else if (held_q) begin
      write_age_q <= write_age_q + {4'd0, !write_age_q[4]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset || walk_pop || !walk_valid_q[0]) begin
      walk_age_q <= 5'd0;
    end else begin
      walk_age_q <= walk_age_q + {4'd0, !walk_age_q[4]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      replay_age_q <= 5'd0;
    end else if (replay_load) begin
      replay_age_q <= {walk_old_q[0], 4'd0};
    end else if (!replay_valid_q) begin
      replay_age_q <= 5'd0;
    end else begin
      replay_age_q <= replay_age_q + {4'd0, !replay_age_q[4]};
    end
  end

  // A write held only by a full walk queue is not counted, because the
  // oldest walk then ages on its own
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      write_waiting_q <= 1'b0;
      walk_waiting_q <= 1'b0;
      replay_waiting_q <= 1'b0;
    end else begin
      write_waiting_q <= held_q && !write_now && !walk_valid_q[1];
      walk_waiting_q <= install_ready && install_hold;
      replay_waiting_q <= replay_valid_q && !replay_grant;
    end
  end

  assign replay_starving = replay_age_q[4];

  assign fill_starving = (write_age_q[4] && write_waiting_q)
                      || (walk_age_q[4] && walk_waiting_q)
                      || (replay_age_q[4] && replay_waiting_q);

endmodule
