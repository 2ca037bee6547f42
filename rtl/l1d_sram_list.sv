// Merged-load SRAM wrapper
module l1d_sram_list (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        mbist_select,
  input  logic        mbist_read_enable,
  input  logic [6:0]  mbist_read_address,
  input  logic        mbist_write_enable,
  input  logic [6:0]  mbist_write_address,
  input  logic [63:0] mbist_write_data
);

  logic        read_clk;
  logic        write_clk;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // select test or functional access
  assign macro_read_enable = mbist_select ? mbist_read_enable : read_enable;
  assign macro_read_address = mbist_select ? mbist_read_address : read_address;
  assign macro_write_enable = mbist_select ? mbist_write_enable : write_enable;
  assign macro_write_address = mbist_select ? mbist_write_address : write_address;
  assign macro_write_data = mbist_select ? mbist_write_data : write_data;

  // clock each port only on its own access
  l1d_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  l1d_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data)
  );

endmodule
