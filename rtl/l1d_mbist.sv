// March C- memory test controller
module l1d_mbist (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  // control and results
  input  logic              mbist_start,
  output logic              mbist_busy,
  output logic              mbist_done,
  output logic              mbist_pass,
  output logic [12:0]       mbist_fail,
  output logic [7:0]        mbist_fail_row,
  output logic [3:0]        mbist_fail_macro,
  output logic              mbist_fail_valid,

  // core handshake
  output logic              mbist_drain_request,
  input  logic              core_drained,
  output logic              mbist_active,
  output logic              mbist_release,

  // data macros
  output logic              data_enable,
  output logic              data_write,
  output logic [7:0]        data_address,
  output logic [127:0]      data_write_data,
  input  logic [7:0][127:0] data_read_data,

  // tag macros
  output logic              tag_read_enable,
  output logic              tag_write_enable,
  output logic [5:0]        tag_address,
  output logic [63:0]       tag_write_data,
  input  logic [3:0][63:0]  tag_read_data,

  // merged-load macro
  output logic              list_read_enable,
  output logic              list_write_enable,
  output logic [6:0]        list_address,
  output logic [63:0]       list_write_data,
  input  logic [63:0]       list_read_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_EXIT,
    STATE_RELEASE
  } state_t;

  logic        gated_clk;
  logic        busy;
  state_t      state_q;
  logic        wait_q;
  logic        select_q;
  logic        drain_request_q;
  logic        release_q;
  logic        done_q;

  logic        running_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [7:0]  address_q;
  logic        single_operation;
  logic        last_operation;
  logic        descending;
  logic        next_descending;
  logic        last_address;
  logic        march_start;
  logic        march_end;
  logic        write_operation;
  logic        read_operation;
  logic        background;
  logic        tag_in_range;
  logic        list_in_range;

  logic [2:0]  check_q;
  logic        expected_q;
  logic [7:0]  check_row_q;
  logic [12:0] mismatch;
  logic [12:0] mismatch_q;
  logic [7:0]  mismatch_row_q;
  logic [3:0]  first_macro;
  logic [12:0] fail_q;
  logic        fail_valid_q;
  logic [7:0]  fail_row_q;
  logic [3:0]  fail_macro_q;

  // Open the clock for a run, a start and reset. The start pulse comes straight from a register in the register slave.
  assign busy = (state_q != STATE_IDLE);

  l1d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | mbist_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // decode the March step
  assign single_operation = (element_q == 3'd0) | (element_q == 3'd5);
  assign last_operation = single_operation | phase_q;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign last_address = descending ? (address_q == 8'h00) : (address_q == 8'hff);
  assign march_start = (state_q == STATE_DRAIN) & core_drained;
  assign march_end = running_q & last_operation & last_address & (element_q == 3'd5);
  assign write_operation = (element_q == 3'd0) | phase_q;
  assign read_operation = ~write_operation;
  assign background = element_q[0];

  // step the sequencer
  always_ff @(posedge gated_clk) begin
    if (march_start) begin
      element_q <= 3'd0;
      phase_q <= 1'b0;
      address_q <= 8'h00;
    end else if (running_q) begin
      phase_q <= ~last_operation;
      if (last_operation && !last_address) begin
        address_q <= address_q + {{7{descending}}, 1'b1};
      end
      if (last_operation && last_address && !march_end) begin
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? 8'hff : 8'h00;
      end
    end
  end

  // sequence start, drain, run and release
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      state_q <= STATE_IDLE;
      running_q <= 1'b0;
      select_q <= 1'b0;
      drain_request_q <= 1'b0;
      release_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (mbist_start) begin
            state_q <= STATE_DRAIN;
            drain_request_q <= 1'b1;
            done_q <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (core_drained) begin
            state_q <= STATE_MARCH;
            select_q <= 1'b1;
            running_q <= 1'b1;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state_q <= STATE_FLUSH;
            running_q <= 1'b0;
          end
        end
        STATE_FLUSH: begin
          if (wait_q) begin
            state_q <= STATE_EXIT;
            select_q <= 1'b0;
          end
        end
        STATE_EXIT: begin
          if (wait_q) begin
            state_q <= STATE_RELEASE;
            drain_request_q <= 1'b0;
            release_q <= 1'b1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
          release_q <= 1'b0;
          done_q <= 1'b1;
        end
      endcase
    end
  end

  // count two cycles in flush and exit
  always_ff @(posedge gated_clk) begin
    wait_q <= ~wait_q & ((state_q == STATE_FLUSH) | (state_q == STATE_EXIT));
  end

  // The smaller macros share the 256-row counter and sit idle above their own depth.
  assign tag_in_range = (address_q[7:6] == 2'b00);
  assign list_in_range = ~address_q[7];

  assign data_enable = running_q;
  assign data_write = write_operation;
  assign data_address = address_q;
  assign data_write_data = {128{background}};

  assign tag_read_enable = running_q & tag_in_range & read_operation;
  assign tag_write_enable = running_q & tag_in_range & write_operation;
  assign tag_address = address_q[5:0];
  assign tag_write_data = {64{background}};

  assign list_read_enable = running_q & list_in_range & read_operation;
  assign list_write_enable = running_q & list_in_range & write_operation;
  assign list_address = address_q[6:0];
  assign list_write_data = {64{background}};

  // note reads whose data arrives next cycle
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      check_q <= 3'b000;
    end else begin
      check_q <= {list_read_enable, tag_read_enable, running_q & read_operation};
    end
    expected_q <= ~background;
    check_row_q <= address_q;
  end

  // compare every macro against the background
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch[i] = check_q[0] & (data_read_data[i] != {128{expected_q}});
    end
    for (int i = 0; i < 4; i++) begin
      mismatch[8 + i] = check_q[1] & (tag_read_data[i] != {64{expected_q}});
    end
    mismatch[12] = check_q[2] & (list_read_data != {64{expected_q}});
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch;
    end
    mismatch_row_q <= check_row_q;
  end

  // pick the lowest failing macro
  always_comb begin
    first_macro = 4'd0;
    for (int i = 12; i >= 0; i--) begin
      if (mismatch_q[i]) begin
        first_macro = 4'(i);
      end
    end
  end

  // collect failures, clear them at a start
  always_ff @(posedge gated_clk) begin
    if (core_reset || (state_q == STATE_IDLE && mbist_start)) begin
      fail_q <= '0;
      fail_valid_q <= 1'b0;
      fail_row_q <= 8'h00;
      fail_macro_q <= 4'd0;
    end else begin
      fail_q <= fail_q | mismatch_q;
      if (!fail_valid_q && (mismatch_q != '0)) begin
        fail_valid_q <= 1'b1;
        fail_row_q <= mismatch_row_q;
        fail_macro_q <= first_macro;
      end
    end
  end

  // report results
  assign mbist_busy = busy;
  assign mbist_done = done_q;
  assign mbist_pass = done_q & ~fail_valid_q;
  assign mbist_fail = fail_q;
  assign mbist_fail_row = fail_row_q;
  assign mbist_fail_macro = fail_macro_q;
  assign mbist_fail_valid = fail_valid_q;
  assign mbist_drain_request = drain_request_q;
  assign mbist_active = select_q;
  assign mbist_release = release_q;

endmodule
