// Ostuni-DMC slice, the DRAM model cache of one board-memory channel.
module ostuni_dmc
  import dmc_pkg::*;
#(
  parameter int FRAME_BANKS = 6,
  parameter bit BANK_STAGE  = 1'b0
) (
`include "dmc_slice_ports.svh"
);

`include "dmc_slice_body.svh"

endmodule
