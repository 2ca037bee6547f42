// Data SRAM wrapper
module l1d_sram_data (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         mbist_select,
  input  logic         mbist_enable,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic [127:0] mbist_write_data
);

  logic         macro_clk;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // select test or functional access
  assign macro_enable = mbist_select ? mbist_enable : enable;
  assign macro_write = mbist_select ? mbist_write : write;
  assign macro_address = mbist_select ? mbist_address : address;
  assign macro_write_data = mbist_select ? mbist_write_data : write_data;

  // clock the macro only on an access
  l1d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
