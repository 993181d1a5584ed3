// Ostuni-DMC slice, the DRAM model cache of one board-memory channel, eight frame banks.
module ostuni_dmc_b8
  import dmc_pkg::*;
#(
  parameter int FRAME_BANKS = 8,
  parameter bit BANK_STAGE  = 1'b1
) (
`include "dmc_slice_ports.svh"
);

`include "dmc_slice_body.svh"

endmodule
