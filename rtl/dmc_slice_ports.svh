// Port list of the slice, shared by both levels.
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [63:0]   req_cmd,
  input  logic [255:0]  req_wdata,

  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [15:0]   rsp_tag,
  output logic [2:0]    rsp_status,
  output logic [255:0]  rsp_data,

  output logic          mem_cmd_valid,
  input  logic          mem_cmd_ready,
  output logic          mem_cmd_write,
  output logic [28:0]   mem_cmd_addr,
  output logic [4:0]    mem_cmd_stride,

  input  logic          mem_fill_valid,
  output logic          mem_fill_ready,
  input  logic [255:0]  mem_fill_data,

  output logic          mem_wdata_valid,
  input  logic          mem_wdata_ready,
  output logic [255:0]  mem_wdata_data,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the layout, so the RTL leaves scan_in open.
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
