// Shared widths, opcodes, status codes and address mapping of the slice.
package dmc_pkg;

  // WIDTHS
  localparam int DATA_W     = 256;
  localparam int TAG_W      = 16;
  localparam int ROW_W      = 18;
  localparam int MBANK_W    = 5;                // modeled bank {rank, bank}
  localparam int KEY_W      = 1 + 4 + ROW_W;    // {rank, bank, row}
  localparam int BEAT_W     = 6;
  localparam int FRAME_W    = 5;
  localparam int CNT_W      = 7;                // fill count 0..64
  localparam int RANK_W     = 5;                // recency rank of a frame
  localparam int BADDR_W    = 29;
  localparam int STRIDE_W   = 5;
  localparam int SLOT_W     = 4;                // response slot
  localparam int SLOTS      = 12;
  localparam int BASE_WORDS = 6;                // read data words without the bank stage
  localparam int WORD_W     = 3;
  localparam int IDX_W      = 5;                // acceptance index
  localparam int WAIT_W     = 11;               // request age, saturating
  localparam int TIMER_W    = 11;
  localparam int TBL_W      = 46;

  // OPCODES
  localparam logic [3:0] OP_ACT  = 4'd1;
  localparam logic [3:0] OP_PRE  = 4'd2;
  localparam logic [3:0] OP_RD   = 4'd3;
  localparam logic [3:0] OP_WR   = 4'd4;
  localparam logic [3:0] OP_CFGW = 4'd8;
  localparam logic [3:0] OP_CFGR = 4'd9;

  // STATUS CODES
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_BAD_COMMAND = 3'd1;
  localparam logic [2:0] ST_BANK_OPEN   = 3'd2;
  localparam logic [2:0] ST_BANK_CLOSED = 3'd3;
  localparam logic [2:0] ST_NO_FRAME    = 3'd4;
  localparam logic [2:0] ST_CONFIG_BUSY = 3'd5;

  // REGISTERS
  localparam logic [3:0] REG_GEOMETRY = 4'd0;
  localparam logic [3:0] REG_MAPPING  = 4'd1;
  localparam logic [3:0] REG_WINDOW   = 4'd2;
  localparam logic [3:0] REG_HOLDS    = 4'd3;
  localparam logic [3:0] REG_FRAMES   = 4'd4;

  localparam logic [4:0] ROW_BITS_RESET = 5'd16;
  localparam logic [9:0] WINDOW_RESET   = 10'd112;
  localparam logic [9:0] WINDOW_MIN     = 10'd112;

  // BOARD ADDRESS OF BEAT 0
  // rcb: ((r * 2^R + w) * 64) * 16 + b, brc: ((r * 16 + b) * 2^R + w) * 64
  function automatic logic [BADDR_W-1:0] row_address(input logic [KEY_W-1:0] key,
                                                     input logic [4:0] row_bits,
                                                     input logic mapping_brc);
    logic rank;
    logic [3:0] bank;
    logic [ROW_W-1:0] row;
    logic [BADDR_W-1:0] rank_part;
    logic [BADDR_W-1:0] addr;
    rank = key[KEY_W-1];
    bank = key[KEY_W-2 -: 4];
    row = key[ROW_W-1:0];
    rank_part = BADDR_W'(rank) << (row_bits + 5'd10);
    if (mapping_brc) begin
      addr = rank_part | (BADDR_W'(bank) << (row_bits + 5'd6)) | (BADDR_W'(row) << 6);
    end else begin
      addr = rank_part | (BADDR_W'(row) << 10) | BADDR_W'(bank);
    end
    return addr;
  endfunction

endpackage
