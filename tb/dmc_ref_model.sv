`timescale 1ns/1ps

package dmc_ref_pkg;
  import dmc_tb_pkg::*;
  import dmc_board_pkg::*;

  class prefetch_record;
    bit [28:0] address;
    bit [4:0]  stride;
    longint    present_edge;
    longint    accept_edge;
    int        accepted_before;       // requests accepted before it was presented
    int        beats;
    longint    fill_edge [ROW_BEATS];
    bit        matched;
    int        act_index;
    longint    act_edge;
  endclass

  class activate_wait;
    int        index;
    int        bank;
    int        row_key;
    bit [28:0] address;
    bit [4:0]  stride;
    longint    act_edge;
    bit        required;              // the row cannot be resident, so a prefetch must follow
  endclass

  class writeback_record;
    bit [28:0] address;
    bit [4:0]  stride;
    int        beats;
    int        accepted_before;
  endclass

  typedef struct {
    bit [28:0]  address;
    bit [255:0] data;
    int         accepted_before;
    longint     at_edge;
  } beat_check_t;

  // The model is evaluated in acceptance order, when each response is first
  // presented. The response's own status settles the few outcomes that the
  // specification leaves to timing, and the state follows that status.
  class dmc_ref_model;
    bit checking;
    bit debug_holds = 0;

    // REGISTERS
    bit [15:0] geometry;
    bit        mapping;
    bit [9:0]  window;
    int        frames;
    int        holds_floor;
    int        holds_known;
    longint    held_present [$];       // response edges of the commands known to be held
    int        columns_now;            // column commands accepted so far, set before each evaluation

    // MODELED BANKS
    bit             bank_open [32];
    bit [17:0]      bank_row [32];
    longint         bank_act_edge [32];
    int             bank_window [32];
    int             bank_act_index [32];
    bit             bank_waiting_prefetch [32];
    longint         bank_last_column [32];
    bit             bank_last_held [32];
    longint         pre_block [32];
    prefetch_record bank_prefetch [32];
    int             open_count;
    longint         last_column_present;
    longint         hold_present;           // response edge of the latest column command held at its check

    // CONTENTS
    bit [255:0] written [int];
    bit [255:0] board_image [int];
    bit         board_undefined [int];
    bit         loaded [int];
    int         serial_target [int];

    // SOUTH PORT
    prefetch_record  fill_order [$];
    prefetch_record  unmatched [$];
    activate_wait    awaiting [$];
    prefetch_record  row_prefetch [int];
    writeback_record writebacks [$];
    beat_check_t     beat_checks [$];
    int              evaluated;

    // STATISTICS
    int act_prefetch_cycles [int];
    int act_prefetch_max;
    int window_holds_total;

    function new(bit check);
      checking = check;
      frames = 0;
      evaluated = 0;
      act_prefetch_max = 0;
      window_holds_total = 0;
      reset_registers();
    endfunction

    function void reset_registers();
      geometry    = 16'(GEOMETRY_RESET);
      mapping     = 0;
      window      = 10'(WINDOW_RESET);
      holds_floor = 0;
      holds_known = 0;
      held_present.delete();
      open_count  = 0;
      last_column_present = -1;
      hold_present = -1;
      for (int bank = 0; bank < 32; bank++) begin
        bank_open[bank]             = 0;
        bank_row[bank]              = 0;
        bank_act_edge[bank]         = -1000000;
        bank_window[bank]           = 0;
        bank_act_index[bank]        = -1;
        bank_waiting_prefetch[bank] = 0;
        bank_last_column[bank]      = -1;
        bank_last_held[bank]        = 0;
        pre_block[bank]             = -1;
        bank_prefetch[bank]         = null;
      end
    endfunction

    // RESET
    // After reset the modeled contents are whatever board memory holds.
    function void reset_state(dmc_board_memory board);
      reset_registers();
      written.delete();
      board_image     = board.contents;
      board_undefined = board.undefined;
      loaded.delete();
      fill_order.delete();
      unmatched.delete();
      awaiting.delete();
      row_prefetch.delete();
      writebacks.delete();
    endfunction

    // GEOMETRY
    function int row_count();
      return 1 << geometry[12:8];
    endfunction

    function bit [28:0] beat_address(int bank, bit [17:0] row, bit [5:0] beat);
      return 29'(beat0_address(geometry, mapping, bank, row) + int'(beat) * int'(stride_of(mapping)));
    endfunction

    function bit [255:0] modeled_value(int bank, bit [17:0] row, bit [5:0] beat, output bit known);
      int key = address_key(bank, row, beat);
      bit [28:0] address;
      known = 1;
      if (written.exists(key)) return written[key];
      address = beat_address(bank, row, beat);
      if (board_undefined.exists(int'(address))) begin
        known = 0;
        return '0;
      end
      if (board_image.exists(int'(address))) return board_image[int'(address)];
      return board_pattern(address);
    endfunction

    // Precharges of other banks that may still wait behind a held column
    // command of their bank. An ACT takes effect after the PRE of its own
    // bank, so that one always frees a frame in time.
    function int pending_precharges(longint act_edge, int act_bank);
      int count = 0;
      for (int bank = 0; bank < 32; bank++)
        if (bank != act_bank && !bank_open[bank] && pre_block[bank] >= act_edge) count++;
      return count;
    endfunction

    function bit [2:0] config_write_status(bit [3:0] register_index, bit [15:0] value);
      case (int'(register_index))
        REG_GEOMETRY: begin
          if ((value & ~16'h1f01) != 0) return ST_BAD_COMMAND;
          if (value[12:8] < 12 || value[12:8] > 18) return ST_BAD_COMMAND;
          if (open_count != 0) return ST_CONFIG_BUSY;
          return ST_OK;
        end
        REG_MAPPING: begin
          if (value > 1) return ST_BAD_COMMAND;
          if (open_count != 0) return ST_CONFIG_BUSY;
          return ST_OK;
        end
        REG_WINDOW: begin
          if (value > 1023 || value < 112) return ST_BAD_COMMAND;
          return ST_OK;
        end
        default: return ST_BAD_COMMAND;
      endcase
    endfunction

    // A change of geometry or mapping writes every modeled write into board
    // memory at the old addresses and empties the directory.
    function void flush_writes();
      foreach (written[key]) begin
        int bank = key >> 24;
        bit [17:0] row = 18'((key >> 6) & 32'h3ffff);
        bit [5:0] beat = 6'(key & 63);
        int address = int'(beat_address(bank, row, beat));
        board_image[address] = written[key];
        board_undefined.delete(address);
      end
      written.delete();
      loaded.delete();
      row_prefetch.delete();
      awaiting.delete();
    endfunction

    // EVALUATION OF ONE REQUEST
    function bit [2:0] evaluate(request_t request, longint present_edge, bit [15:0] tag,
                                bit [2:0] status, bit [255:0] data);
      bit [63:0]  command  = request.command;
      bit [3:0]   opcode   = opcode_of(command);
      int         bank     = bank_of(command);
      bit [17:0]  row      = row_of(command);
      bit [5:0]   beat     = beat_of(command);
      bit         rank_bad = command[40] && !geometry[0];
      bit         row_bad  = int'(row) >= row_count();
      bit [7:0]   allowed  = '0;
      bit [255:0] expected = '0;
      bit         check_data = 1;
      string      where;

      where = $sformatf("request %0d (%s, tag %0d, accepted at edge %0d, presented at %0d)",
                        request.index, describe(command), tag_of(command), request.accept_edge, present_edge);

      case (opcode)
        OP_ACT: begin
          if (rank_bad || row_bad) allowed[ST_BAD_COMMAND] = 1;
          else if (bank_open[bank]) allowed[ST_BANK_OPEN] = 1;
          else if (frames > 0 && open_count >= frames) allowed[ST_NO_FRAME] = 1;
          else begin
            allowed[ST_OK] = 1;
            if (frames > 0 && open_count + pending_precharges(request.accept_edge, bank) >= frames)
              allowed[ST_NO_FRAME] = 1;
          end
        end
        OP_PRE:
          allowed[rank_bad ? ST_BAD_COMMAND : ST_OK] = 1;
        OP_RD, OP_WR: begin
          if (rank_bad) allowed[ST_BAD_COMMAND] = 1;
          else if (!bank_open[bank]) allowed[ST_BANK_CLOSED] = 1;
          else allowed[ST_OK] = 1;
        end
        OP_CFGW:
          allowed[config_write_status(command[35:32], command[15:0])] = 1;
        OP_CFGR:
          allowed[(command[35:32] <= 4) ? ST_OK : ST_BAD_COMMAND] = 1;
        default:
          allowed[ST_BAD_COMMAND] = 1;
      endcase

      if (!checking || !allowed[status]) begin
        if (checking)
          tb_error($sformatf("%s: status %s, expected %s", where, status_name(status), allowed_names(allowed)));
        for (int i = 7; i >= 0; i--)
          if (allowed[i]) status = 3'(i);
        check_data = 0;
      end
      if (checking && tag != tag_of(command))
        tb_error($sformatf("%s: tag %0d returned", where, tag));

      // COLUMN COMMANDS OF ANY STATUS
      // A command accepted before a held one left its check, 6 cycles or more
      // before that one's response, waits behind it.
      if ((opcode == OP_RD || opcode == OP_WR) && !rank_bad) begin
        bit own_hold = status == ST_OK && column_may_hold(request, bank, beat);
        bank_last_column[bank] = present_edge;
        bank_last_held[bank]   = own_hold || request.accept_edge + 5 < hold_present;
        if (own_hold && present_edge > hold_present) hold_present = present_edge;
      end

      if (status == ST_OK)
        case (opcode)
          OP_ACT: begin
            int key = row_key(bank, row);
            bit required = !loaded.exists(key);
            bank_open[bank]      = 1;
            bank_row[bank]       = row;
            bank_act_edge[bank]  = request.accept_edge;
            bank_window[bank]    = int'(window);
            bank_act_index[bank] = request.index;
            pre_block[bank]      = -1;
            open_count++;
            loaded[key] = 1;
            if (checking) match_activate(request.index, bank, row, request.accept_edge, required);
          end

          OP_PRE: begin
            if (bank_open[bank]) begin
              bank_open[bank] = 0;
              bank_waiting_prefetch[bank] = 0;
              open_count--;
              pre_block[bank] = bank_last_held[bank] ? bank_last_column[bank] : -1;
            end
          end

          OP_RD, OP_WR: begin
            evaluate_column(request, present_edge, bank, beat, where);
            if (opcode == OP_WR) begin
              written[address_key(bank, bank_row[bank], beat)] = request.wdata;
              serial_target[request.serial] = int'(beat_address(bank, bank_row[bank], beat));
            end else begin
              bit known;
              expected = modeled_value(bank, bank_row[bank], beat, known);
              if (!known) check_data = 0;
            end
          end

          OP_CFGW: begin
            case (int'(command[35:32]))
              REG_GEOMETRY: begin
                flush_writes();
                geometry = command[15:0];
              end
              REG_MAPPING: begin
                flush_writes();
                mapping = command[0];
              end
              REG_WINDOW:
                window = command[9:0];
              default: ;
            endcase
          end

          OP_CFGR: begin
            case (int'(command[35:32]))
              REG_GEOMETRY: expected = 256'(geometry);
              REG_MAPPING:  expected = 256'(mapping);
              REG_WINDOW:   expected = 256'(window);
              REG_HOLDS: begin
                check_data = 0;
                if (checking) check_holds(request, data, where);
              end
              REG_FRAMES: begin
                if (frames == 0 && checking) begin
                  if (data[255:6] != 0 || data[5:0] < 24 || data[5:0] > 32 || data[1:0] != 0)
                    tb_error($sformatf("%s: FRAMES reads 0x%0h, not four times 6 to 8 frame banks", where, data[31:0]));
                  else frames = int'(data[5:0]);
                end
                expected = 256'(frames);
              end
              default: ;
            endcase
          end
          default: ;
        endcase

      if (checking && check_data && data != expected)
        tb_error($sformatf("%s: data\n    got      %h\n    expected %h", where, data, expected));

      evaluated++;
      return status;
    endfunction

    // A column command to an open bank can be held at its check if it was
    // accepted inside its bank's window or its beat came too late. A beat
    // accepted up to 2 cycles before the command still counts, because it can
    // take 4 cycles to become readable.
    function bit column_may_hold(request_t request, int bank, bit [5:0] beat);
      prefetch_record prefetch = bank_prefetch[bank];
      if (request.accept_edge < bank_act_edge[bank] + longint'(bank_window[bank])) return 1;
      if (bank_waiting_prefetch[bank]) return 1;
      if (prefetch == null) return 0;
      if (prefetch.beats <= int'(beat)) return 1;
      return prefetch.fill_edge[beat] >= request.accept_edge - 2;
    endfunction

    // Timing rules of a column command that the specification fixes
    function void evaluate_column(request_t request, longint present_edge, int bank, bit [5:0] beat, string where);
      longint window_end   = bank_act_edge[bank] + longint'(bank_window[bank]);
      bit     window_hold  = request.accept_edge < window_end;
      longint release_edge = window_hold ? window_end : -1;
      prefetch_record prefetch = bank_prefetch[bank];

      if (window_hold) window_holds_total++;
      if (checking && present_edge < window_end + 8)
        tb_error($sformatf("%s: inside the window of the ACT at edge %0d (WINDOW %0d), answered before edge %0d",
                           where, bank_act_edge[bank], bank_window[bank], window_end + 8));

      if (checking && bank_waiting_prefetch[bank])
        tb_error($sformatf("%s: served before the prefetch of its row was sent", where));

      if (prefetch != null) begin
        if (prefetch.beats <= int'(beat)) begin
          if (checking)
            tb_error($sformatf("%s: served before fill beat %0d was accepted", where, beat));
        end else if (prefetch.fill_edge[beat] >= request.accept_edge + 4) begin
          if (prefetch.fill_edge[beat] > release_edge) release_edge = prefetch.fill_edge[beat];
        end
      end

      // Counted as held only when it still fails its own check once the
      // command ahead of it has left, so either reading of the count holds.
      if (release_edge >= 0 && release_edge > last_column_present - 4) begin
        holds_known++;
        held_present.push_back(present_edge);
        if (debug_holds) $display("model: held %s, release %0d", where, release_edge);
      end
      last_column_present = present_edge;
    endfunction

    // The register may be read before older held commands reach their check,
    // so only holds whose response came before the read was accepted count
    // for the lower bound, and commands accepted until the response for the
    // upper one.
    function void check_holds(request_t request, bit [255:0] data, string where);
      int value = int'(data[15:0]);
      int floor = 0;
      foreach (held_present[i])
        if (held_present[i] <= request.accept_edge) floor++;
      if (floor > 65535) floor = 65535;
      if (data[255:16] != 0)
        tb_error($sformatf("%s: HOLDS has bits set above 15", where));
      if (value < holds_floor)
        tb_error($sformatf("%s: HOLDS went down from %0d to %0d", where, holds_floor, value));
      if (value < floor)
        tb_error($sformatf("%s: HOLDS is %0d, but at least %0d column commands were held", where, value, floor));
      if (value > columns_now && value < 65535)
        tb_error($sformatf("%s: HOLDS is %0d, more than the %0d column commands accepted", where, value,
                           columns_now));
      holds_floor = value;
    endfunction

    // PREFETCH MATCHING
    function void bind_prefetch(prefetch_record prefetch, activate_wait activate);
      int cycles = int'(prefetch.present_edge - activate.act_edge);
      prefetch.matched   = 1;
      prefetch.act_index = activate.index;
      prefetch.act_edge  = activate.act_edge;
      row_prefetch[activate.row_key] = prefetch;
      if (bank_act_index[activate.bank] == activate.index) begin
        bank_prefetch[activate.bank] = prefetch;
        bank_waiting_prefetch[activate.bank] = 0;
      end
      act_prefetch_cycles[activate.index] = cycles;
      if (cycles > act_prefetch_max) act_prefetch_max = cycles;
    endfunction

    function void match_activate(int index, int bank, bit [17:0] row, longint act_edge, bit required);
      activate_wait activate = new();
      activate.index    = index;
      activate.bank     = bank;
      activate.row_key  = row_key(bank, row);
      activate.address  = beat0_address(geometry, mapping, bank, row);
      activate.stride   = stride_of(mapping);
      activate.act_edge = act_edge;
      activate.required = required;

      bank_prefetch[bank] = null;
      if (row_prefetch.exists(activate.row_key)) bank_prefetch[bank] = row_prefetch[activate.row_key];
      bank_waiting_prefetch[bank] = 0;

      foreach (unmatched[i])
        if (unmatched[i].address == activate.address && unmatched[i].stride == activate.stride &&
            unmatched[i].present_edge > act_edge) begin
          bind_prefetch(unmatched[i], activate);
          unmatched.delete(i);
          return;
        end

      for (int i = awaiting.size() - 1; i >= 0; i--)
        if (awaiting[i].row_key == activate.row_key && awaiting[i].address == activate.address) begin
          activate.required |= awaiting[i].required;
          awaiting.delete(i);
        end
      if (activate.required) begin
        bank_prefetch[bank] = null;
        bank_waiting_prefetch[bank] = 1;
      end
      awaiting.push_back(activate);
    endfunction

    // SOUTH PORT OBSERVATIONS
    function void observe_prefetch(bit [28:0] address, bit [4:0] stride, longint present_edge,
                                   longint accept_edge, int accepted_before);
      prefetch_record prefetch = new();
      prefetch.address         = address;
      prefetch.stride          = stride;
      prefetch.present_edge    = present_edge;
      prefetch.accept_edge     = accept_edge;
      prefetch.accepted_before = accepted_before;
      prefetch.beats           = 0;
      prefetch.matched         = 0;
      fill_order.push_back(prefetch);
      if (stride != 1 && stride != 16)
        tb_error($sformatf("prefetch of address 0x%0h with stride %0d", address, stride));
      for (int i = awaiting.size() - 1; i >= 0; i--)
        if (awaiting[i].address == address && awaiting[i].stride == stride && awaiting[i].act_edge < present_edge) begin
          bind_prefetch(prefetch, awaiting[i]);
          awaiting.delete(i);
          return;
        end
      unmatched.push_back(prefetch);
    endfunction

    function void observe_fill(longint at_edge);
      if (fill_order.size() == 0) begin
        tb_error("fill beat accepted with no prefetch outstanding");
        return;
      end
      fill_order[0].fill_edge[fill_order[0].beats] = at_edge;
      fill_order[0].beats++;
      if (fill_order[0].beats == ROW_BEATS) void'(fill_order.pop_front());
    endfunction

    function void observe_writeback(bit [28:0] address, bit [4:0] stride, int accepted_before);
      writeback_record writeback = new();
      writeback.address         = address;
      writeback.stride          = stride;
      writeback.beats           = 0;
      writeback.accepted_before = accepted_before;
      if (stride != 1 && stride != 16)
        tb_error($sformatf("writeback of address 0x%0h with stride %0d", address, stride));
      writebacks.push_back(writeback);
    endfunction

    function int writeback_beats_due();
      int count = 0;
      foreach (writebacks[i]) count += ROW_BEATS - writebacks[i].beats;
      return count;
    endfunction

    function void observe_wdata(bit [255:0] data, longint at_edge);
      beat_check_t check;
      if (writebacks.size() == 0) begin
        tb_error("writeback beat with no writeback command outstanding");
        return;
      end
      check.address         = 29'(writebacks[0].address + writebacks[0].beats * writebacks[0].stride);
      check.data            = data;
      check.accepted_before = writebacks[0].accepted_before;
      check.at_edge            = at_edge;
      beat_checks.push_back(check);
      writebacks[0].beats++;
      if (writebacks[0].beats == ROW_BEATS) void'(writebacks.pop_front());
    endfunction

    // A written-back beat must hold data that belongs at its board address:
    // the board contents of that address or a write that maps there.
    function void check_beat(beat_check_t check);
      int id;
      int kind = origin_of(check.data, id);
      if (kind == 2) begin
        if (!serial_target.exists(id))
          tb_error($sformatf("writeback beat at 0x%0h (edge %0d) carries write %0d, which was refused or came later",
                             check.address, check.at_edge, id));
        else if (serial_target[id] != int'(check.address))
          tb_error($sformatf("writeback beat at 0x%0h (edge %0d) carries write %0d, which belongs at 0x%0h",
                             check.address, check.at_edge, id, serial_target[id]));
      end else if (kind == 1) begin
        if (id != int'(check.address))
          tb_error($sformatf("writeback beat at 0x%0h (edge %0d) carries the board contents of 0x%0h",
                             check.address, check.at_edge, id));
      end else
        tb_error($sformatf("writeback beat at 0x%0h (edge %0d) carries unknown data %h", check.address, check.at_edge,
                           check.data));
    endfunction

    function void process_checks();
      while (beat_checks.size() != 0 && beat_checks[0].accepted_before <= evaluated)
        check_beat(beat_checks.pop_front());
      for (int i = unmatched.size() - 1; i >= 0; i--)
        if (unmatched[i].accepted_before <= evaluated) begin
          tb_error($sformatf("prefetch of address 0x%0h stride %0d at edge %0d matches no activate",
                             unmatched[i].address, unmatched[i].stride, unmatched[i].present_edge));
          unmatched.delete(i);
        end
    endfunction

    function void final_checks();
      process_checks();
      if (beat_checks.size() != 0) tb_error("writeback beats left unchecked at the end");
    endfunction

    // beat acceptance edge of the latest fill of a row, or -1
    function longint fill_edge_of(int bank, bit [17:0] row, bit [5:0] beat);
      int key = row_key(bank, row);
      if (!row_prefetch.exists(key)) return -1;
      if (row_prefetch[key].beats <= int'(beat)) return -1;
      return row_prefetch[key].fill_edge[beat];
    endfunction

    function int fill_beats_of(int bank);
      if (bank_prefetch[bank] == null) return bank_waiting_prefetch[bank] ? 0 : ROW_BEATS;
      return bank_prefetch[bank].beats;
    endfunction
  endclass

endpackage
