// Data bank
module l1d_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,

  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_row,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [7:0]   write_row,
  input  logic         fill_load,
  input  logic [127:0] fill_data,

  input  logic         output_load,
  input  logic         output_half,
  output logic [127:0] output_data,

  input  logic         mbist_select,
  input  logic         mbist_enable,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic [127:0] mbist_write_data,
  output logic [127:0] half0_read_data,
  output logic [127:0] half1_read_data
);

  logic         gated_clk;
  logic [127:0] fill_q;
  logic [127:0] output_q;
  logic         write0;
  logic         write1;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (core_reset || fill_load || output_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Fill register
  always_ff @(posedge gated_clk) begin
    if (fill_load) begin
      fill_q <= fill_data;
    end
  end

  // A fill write never meets a read of the same half
  assign write0 = write_enable && !write_half;
  assign write1 = write_enable && write_half;

  l1d_sram_data u_data_half0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           ((read_enable && !read_half) || write0),
    .write            (write0),
    .address          (write0 ? write_row : read_row),
    .write_data       (fill_q),
    .read_data        (half0_read_data),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_write_data (mbist_write_data)
  );

  l1d_sram_data u_data_half1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           ((read_enable && read_half) || write1),
    .write            (write1),
    .address          (write1 ? write_row : read_row),
    .write_data       (fill_q),
    .read_data        (half1_read_data),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_write_data (mbist_write_data)
  );

  // Output register, for hits and replays alike
  always_ff @(posedge gated_clk) begin
    if (output_load) begin
      if (output_half) begin
        output_q <= half1_read_data;
      end else begin
        output_q <= half0_read_data;
      end
    end
  end

  assign output_data = output_q;

endmodule
