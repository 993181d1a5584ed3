// One frame bank: two 256x128 macros used as one 256-bit word.
module dmc_frame_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,             // {frame in bank, beat}
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram_256x128 u_low (
    .rd_out  (rdata[127:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_high (
    .rd_out  (rdata[255:128]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[255:128]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
