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
  input  logic                   replay_grant,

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

  // Beat held in the banks' fill registers
  logic                  held_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic                  half_q;
  logic [7:0]            row_q;
  logic                  second_q;
  logic                  written_q;
  logic [COUNT_BITS-1:0] slot_q;
  logic                  row_valid_q;
  logic [4:0]            beat_age_q;
  logic                  waiting_q;

  logic                  write_now;
  logic                  row_half;
  logic                  resolve;
  logic                  walking;
  logic                  read_now;
  logic                  walk_finished;
  logic                  beat_done;
  logic                  install_ready;
  logic                  install_hold;
  logic                  release_held;

  // Sample the valid on the free-running clock to open the gate
  always_ff @(posedge clk) begin
    wake_q <= l2fill_valid;
  end

  assign busy = buffer_valid_q || held_q;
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
  assign l2fill_ready = !core_reset && !buffer_valid_q && (wake_q || held_q);
  assign accept = l2fill_valid && l2fill_ready;

  // The wide load enable has a flop of its own, apart from the ready output
  always_ff @(posedge gated_clk) begin
    if (buffer_empty_q) begin
      buffer_id_q <= l2fill_id;
      buffer_half_q <= l2fill_half;
      buffer_data_q <= l2fill_data;
    end
  end

  // Drop a beat owed from before a core reset, else move it to the banks
  assign lookup_entry = buffer_id_q;
  assign discard = buffer_valid_q && !lookup_valid;
  assign transfer = buffer_valid_q && lookup_valid && !held_q;

  // Load the banks' fill registers whenever they are free. Only a transfer
  // makes the contents count.
  assign bank_fill_load = buffer_valid_q && !held_q;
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

  // Flag an op in I whose set is that of the held beat or of the beat that
  // may move up at this edge. The tag pipeline registers the flag for T. A
  // set covers every op to the line, and the extra cases only delay a fill.
  assign issue_to_fill_set = (held_q && (issue_set == row_q[7:2]))
                          || (buffer_valid_q && (issue_set == lookup_set));

  // Write the beat into the data macros of its half when the D-stage op
  // does not read that half. The first beat closes the entry to merges, so
  // it waits while a load to the same line may be in T.
  assign fill_entry = entry_q;
  assign write_now = held_q
                  && !written_q
                  && !(d_load_hit && (d_half == half_q))
                  && !(!second_q && t_load_to_set);

  assign bank_write = write_now;
  assign bank_write_half = half_q;
  assign bank_write_row = row_q;
  assign close_valid = write_now && !second_q;
  assign close_entry = entry_q;

  // Walk the merged loads once the entry is closed and answer those of this half
  assign row_half = list_read_data[8];
  assign replay_id = list_read_data[7:0];
  assign replay_request = row_valid_q && (row_half == half_q);
  assign resolve = row_valid_q && ((row_half != half_q) || replay_grant);
  assign walking = held_q && (written_q || second_q);
  assign read_now = walking && (slot_q != fill_count) && (!row_valid_q || resolve);
  assign walk_finished = walking && (slot_q == fill_count) && !row_valid_q;

  assign list_read_enable = read_now;
  assign list_read_row = 7'(entry_q * SLOTS) + 7'(slot_q);

  // Install after the second beat, held while a store or probe to the line
  // is in T and dropped when the entry is marked no-install
  assign beat_done = written_q && walk_finished;
  assign install_ready = beat_done && second_q;
  assign install_hold = t_store_or_probe_to_set && !fill_noinstall;
  assign install_valid = install_ready && !install_hold;
  assign install_keep = !fill_noinstall && !(d_mark && (d_entry == entry_q));
  assign install_set = row_q[7:2];
  assign install_way = row_q[1:0];
  assign free_valid = install_valid;
  assign free_entry = entry_q;

  assign release_held = (beat_done && !second_q) || install_valid;

  // Fill register control
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      held_q <= 1'b0;
      written_q <= 1'b0;
      row_valid_q <= 1'b0;
      slot_q <= '0;
    end else if (transfer) begin
      held_q <= 1'b1;
      written_q <= 1'b0;
      row_valid_q <= 1'b0;
      slot_q <= '0;
    end else begin
      if (release_held) begin
        held_q <= 1'b0;
      end
      if (write_now) begin
        written_q <= 1'b1;
      end
      if (read_now) begin
        slot_q <= slot_q + COUNT_BITS'(1);
      end
      row_valid_q <= read_now || (row_valid_q && !resolve);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      entry_q <= ENTRY_BITS'(buffer_id_q);
      half_q <= buffer_half_q;
      row_q <= {lookup_set, lookup_way};
      second_q <= lookup_closed;
    end
  end

  // Age the held beat from the edge it reached the fill registers. Its write,
  // its replays and its install all wait from that edge, so once it is 16
  // cycles old every further wait of the beat stops issue at once.
  always_ff @(posedge gated_clk) begin
    if (core_reset || transfer) begin
      beat_age_q <= 5'd0;
    end else if (held_q) begin
      beat_age_q <= beat_age_q + {4'd0, !beat_age_q[4]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= (held_q && !written_q && !write_now)
                || (install_ready && install_hold)
                || (replay_request && !replay_grant);
    end
  end

  assign fill_starving = beat_age_q[4] && waiting_q;

endmodule
