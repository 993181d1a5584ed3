`timescale 1ns/1ps

package dmc_tb_pkg;

  // OPCODES, STATUS CODES, REGISTERS
  localparam bit [3:0] OP_ACT  = 4'd1;
  localparam bit [3:0] OP_PRE  = 4'd2;
  localparam bit [3:0] OP_RD   = 4'd3;
  localparam bit [3:0] OP_WR   = 4'd4;
  localparam bit [3:0] OP_CFGW = 4'd8;
  localparam bit [3:0] OP_CFGR = 4'd9;

  localparam bit [2:0] ST_OK          = 3'd0;
  localparam bit [2:0] ST_BAD_COMMAND = 3'd1;
  localparam bit [2:0] ST_BANK_OPEN   = 3'd2;
  localparam bit [2:0] ST_BANK_CLOSED = 3'd3;
  localparam bit [2:0] ST_NO_FRAME    = 3'd4;
  localparam bit [2:0] ST_CONFIG_BUSY = 3'd5;

  localparam int REG_GEOMETRY = 0;
  localparam int REG_MAPPING  = 1;
  localparam int REG_WINDOW   = 2;
  localparam int REG_HOLDS    = 3;
  localparam int REG_FRAMES   = 4;

  localparam int GEOMETRY_RESET = 'h1001;
  localparam int WINDOW_RESET   = 112;

  localparam int BOARD_ROUND_TRIP = 24;
  localparam int ROW_BEATS        = 64;

  // LATENCY LIMITS AND FRAME BANKS
  localparam int READ_HIT_LIMIT      = 10;
  localparam int ACT_PREFETCH_LIMIT  = 6;
  localparam int FILL_READABLE_LIMIT = 4;
  localparam int CHECK_EDGE          = 2;   // a column command leaves its check two edges after acceptance
  localparam int FRAMES_PER_BANK     = 4;
  localparam int MAX_FRAME_BANKS     = 8;
  localparam int FAR_FRAME_BANK      = 0;   // westmost, farthest from the east port

  typedef struct {
    int     count;
    int     worst;
    longint total;
  } latency_stat_t;

  function automatic void add_sample(ref latency_stat_t stat, input int cycles);
    if (stat.count == 0 || cycles > stat.worst) stat.worst = cycles;
    stat.count++;
    stat.total += cycles;
  endfunction

  function automatic string bank_label(int frame_bank);
    return $sformatf("B%0d", frame_bank);
  endfunction

  // ERROR REPORTING
  int  error_count = 0;
  longint current_edge = 0;

  function automatic void tb_error(string message);
    error_count++;
    $display("BENCH FAIL edge %0d: %s", current_edge, message);
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK:          return "OK";
      ST_BAD_COMMAND: return "BAD_COMMAND";
      ST_BANK_OPEN:   return "BANK_OPEN";
      ST_BANK_CLOSED: return "BANK_CLOSED";
      ST_NO_FRAME:    return "NO_FRAME";
      ST_CONFIG_BUSY: return "CONFIG_BUSY";
      default:        return $sformatf("STATUS_%0d", status);
    endcase
  endfunction

  function automatic string allowed_names(bit [7:0] allowed);
    string text = "";
    for (int i = 0; i < 8; i++)
      if (allowed[i]) text = {text, (text == "") ? "" : "|", status_name(3'(i))};
    return text;
  endfunction

  // REQUEST RECORD
  typedef struct {
    bit [63:0]  command;
    bit [255:0] wdata;
    longint     not_before;          // earliest transfer edge
    int         serial;              // write serial, -1 for other commands
    int         file_index;          // request number within a case file, -1 otherwise
    int         index;               // acceptance number within the run
    int         submit;              // submission number within the run
    longint     accept_edge;
  } request_t;

  // STALL WINDOWS
  typedef struct {
    longint first;
    longint last;
  } stall_window_t;

  function automatic bit in_window(stall_window_t windows [$], longint at_edge);
    foreach (windows[i])
      if (at_edge >= windows[i].first && at_edge <= windows[i].last) return 1;
    return 0;
  endfunction

  function automatic bit [3:0]  opcode_of(bit [63:0] command); return command[63:60]; endfunction
  function automatic bit [15:0] tag_of(bit [63:0] command);    return command[59:44]; endfunction
  function automatic int        bank_of(bit [63:0] command);   return int'(command[40:36]); endfunction
  function automatic bit [17:0] row_of(bit [63:0] command);    return command[35:18]; endfunction
  function automatic bit [5:0]  beat_of(bit [63:0] command);   return command[5:0]; endfunction

  function automatic bit [63:0] make_command(bit [3:0] opcode, int bank, bit [17:0] row, bit [5:0] beat);
    bit [63:0] command = '0;
    command[63:60] = opcode;
    command[40:36] = 5'(bank);
    command[35:18] = row;
    command[5:0]   = beat;
    return command;
  endfunction

  function automatic bit [63:0] make_config(bit [3:0] opcode, bit [3:0] register_index, bit [15:0] value);
    bit [63:0] command = '0;
    command[63:60] = opcode;
    command[35:32] = register_index;
    command[15:0]  = value;
    return command;
  endfunction

  function automatic string describe(bit [63:0] command);
    bit [3:0] opcode = opcode_of(command);
    case (opcode)
      OP_ACT:  return $sformatf("ACT bank %0d row %0d", bank_of(command), row_of(command));
      OP_PRE:  return $sformatf("PRE bank %0d", bank_of(command));
      OP_RD:   return $sformatf("RD bank %0d beat %0d", bank_of(command), beat_of(command));
      OP_WR:   return $sformatf("WR bank %0d beat %0d", bank_of(command), beat_of(command));
      OP_CFGW: return $sformatf("CFGW reg %0d value 0x%0h", command[35:32], command[15:0]);
      OP_CFGR: return $sformatf("CFGR reg %0d", command[35:32]);
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // DATA PATTERNS
  // Word 0 carries the identity and the other seven words are a hash of it,
  // so any beat can be traced back to the write or board address it came from.
  localparam bit [31:0] KEY_BOARD = 32'hb0a2_d5e1;
  localparam bit [31:0] KEY_WRITE = 32'h5e17_e0c3;

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [255:0] make_pattern(bit [31:0] key, bit [31:0] id);
    bit [255:0] data;
    data[31:0] = id ^ key;
    for (int i = 1; i < 8; i++)
      data[i*32 +: 32] = mix32(id * 32'h9e37_79b9 + key + 32'(i));
    return data;
  endfunction

  function automatic bit [255:0] board_pattern(bit [28:0] address);
    return make_pattern(KEY_BOARD, 32'(address));
  endfunction

  function automatic bit [255:0] write_pattern(int serial);
    return make_pattern(KEY_WRITE, 32'(serial));
  endfunction

  // 0: unknown, 1: board contents of address id, 2: write number id
  function automatic int origin_of(bit [255:0] data, output int id);
    bit [31:0] candidate;
    candidate = data[31:0] ^ KEY_BOARD;
    if (candidate < 32'h2000_0000 && make_pattern(KEY_BOARD, candidate) == data) begin
      id = int'(candidate);
      return 1;
    end
    candidate = data[31:0] ^ KEY_WRITE;
    if (make_pattern(KEY_WRITE, candidate) == data) begin
      id = int'(candidate);
      return 2;
    end
    id = -1;
    return 0;
  endfunction

  // BOARD ADDRESS MAPPING
  function automatic bit [28:0] beat0_address(bit [15:0] geometry, bit mapping, int bank, bit [17:0] row);
    longint row_bits = longint'(geometry[12:8]);
    longint rank     = longint'(bank) >> 4;
    longint modeled  = longint'(bank) & 15;
    longint address;
    if (!mapping)
      address = (((rank << row_bits) + longint'(row)) * 64) * 16 + modeled;
    else
      address = (((rank * 16 + modeled) << row_bits) + longint'(row)) * 64;
    return 29'(address);
  endfunction

  function automatic bit [4:0] stride_of(bit mapping);
    return mapping ? 5'd1 : 5'd16;
  endfunction

  function automatic int address_key(int bank, bit [17:0] row, bit [5:0] beat);
    return (bank << 24) | (int'(row) << 6) | int'(beat);
  endfunction

  function automatic int row_key(int bank, bit [17:0] row);
    return (bank << 18) | int'(row);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  class tb_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [255:0] wide();
      bit [255:0] data;
      for (int i = 0; i < 8; i++) data[i*32 +: 32] = next();
      return data;
    endfunction
  endclass

endpackage
