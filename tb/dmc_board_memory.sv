`timescale 1ns/1ps

package dmc_board_pkg;
  import dmc_tb_pkg::*;

  class board_prefetch;
    bit [28:0]  address;
    bit [4:0]   stride;
    longint     first_edge;          // first edge at which beat 0 may transfer
    int         next_beat;
    bit [255:0] data [ROW_BEATS];
    bit         have [ROW_BEATS];
    int         wait_id [ROW_BEATS];
  endclass

  class board_writeback;
    int        id;
    bit [28:0] address;
    bit [4:0]  stride;
    int        beats;
  endclass

  class dmc_board_memory;
    bit [255:0] contents [int];
    bit         undefined [int];

    // POLICY
    tb_random random;
    int  cmd_ready_chance   = 100;
    int  wdata_ready_chance = 100;
    int  fill_gap_chance    = 0;
    bit  withdraw_fill      = 0;     // a gap may also take back a presented beat
    bit  junk_fill          = 0;     // present a beat with no prefetch behind it
    stall_window_t fill_gaps [$];
    stall_window_t cmd_stalls [$];
    stall_window_t wdata_stalls [$];

    // OPERATIONS IN FLIGHT
    board_prefetch  fills [$];
    board_writeback writebacks [$];
    int             pending_last [int];
    int             next_id = 1;

    // PORT DRIVE
    bit         cmd_ready;
    bit         wdata_ready;
    bit         fill_valid;
    bit [255:0] fill_data;
    bit         fill_is_junk;

    // COUNTERS
    longint fill_beats = 0;
    longint writeback_beats = 0;
    longint prefetch_commands = 0;
    longint writeback_commands = 0;

    function new(tb_random generator);
      random = generator;
      clear_ports();
    endfunction

    function void clear_ports();
      cmd_ready    = 0;
      wdata_ready  = 0;
      fill_valid   = 0;
      fill_data    = '0;
      fill_is_junk = 0;
    endfunction

    function bit [255:0] read(bit [28:0] address);
      if (contents.exists(int'(address))) return contents[int'(address)];
      return board_pattern(address);
    endfunction

    function bit is_undefined(bit [28:0] address);
      return undefined.exists(int'(address));
    endfunction

    function bit idle();
      return fills.size() == 0 && writebacks.size() == 0 && !fill_valid;
    endfunction

    // a fill beat is due, whether or not it is presented
    function bit fill_due(longint at_edge);
      return fills.size() != 0 && fills[0].first_edge <= at_edge;
    endfunction

    // DRIVE FOR THE NEXT EDGE
    function void drive(longint at_edge);
      bit gap;

      cmd_ready   = !in_window(cmd_stalls, at_edge) && random.percent(cmd_ready_chance);
      wdata_ready = !in_window(wdata_stalls, at_edge) && random.percent(wdata_ready_chance);

      gap = in_window(fill_gaps, at_edge) || (fill_gap_chance > 0 && random.percent(fill_gap_chance));
      if (fill_is_junk) begin
        if (!junk_fill) begin
          fill_valid   = 0;
          fill_is_junk = 0;
        end
        return;
      end
      if (fill_valid) begin
        if (gap && withdraw_fill) fill_valid = 0;
        return;
      end
      if (junk_fill) begin
        fill_valid   = 1;
        fill_is_junk = 1;
        fill_data    = random.wide();
        return;
      end
      if (gap || fills.size() == 0) return;
      if (fills[0].first_edge > at_edge || !fills[0].have[fills[0].next_beat]) return;
      fill_valid = 1;
      fill_data  = fills[0].data[fills[0].next_beat];
    endfunction

    // TRANSFERS AT AN EDGE
    // Writeback beats are taken before a command of the same edge, because the
    // writeback command that they belong to came first.
    function void take_wdata(bit [255:0] data);
      board_writeback writeback;
      bit [28:0] address;
      int key;
      if (writebacks.size() == 0) return;
      writeback = writebacks[0];
      address = 29'(writeback.address + writeback.beats * writeback.stride);
      key = int'(address);
      contents[key] = data;
      undefined.delete(key);
      if (pending_last.exists(key) && pending_last[key] == writeback.id) pending_last.delete(key);
      foreach (fills[i])
        for (int beat = 0; beat < ROW_BEATS; beat++)
          if (!fills[i].have[beat] && fills[i].wait_id[beat] == writeback.id &&
              29'(fills[i].address + beat * fills[i].stride) == address) begin
            fills[i].data[beat] = data;
            fills[i].have[beat] = 1;
          end
      writeback.beats++;
      writeback_beats++;
      if (writeback.beats == ROW_BEATS) void'(writebacks.pop_front());
    endfunction

    function void take_command(longint at_edge, bit write, bit [28:0] address, bit [4:0] stride);
      if (write) begin
        board_writeback writeback = new();
        writeback.id      = next_id++;
        writeback.address = address;
        writeback.stride  = stride;
        writeback.beats   = 0;
        for (int beat = 0; beat < ROW_BEATS; beat++)
          pending_last[int'(29'(address + beat * stride))] = writeback.id;
        writebacks.push_back(writeback);
        writeback_commands++;
      end else begin
        board_prefetch prefetch = new();
        prefetch.address    = address;
        prefetch.stride     = stride;
        prefetch.first_edge = at_edge + longint'(BOARD_ROUND_TRIP);
        prefetch.next_beat  = 0;
        for (int beat = 0; beat < ROW_BEATS; beat++) begin
          bit [28:0] beat_address = 29'(address + beat * stride);
          if (pending_last.exists(int'(beat_address))) begin
            prefetch.have[beat]    = 0;
            prefetch.wait_id[beat] = pending_last[int'(beat_address)];
          end else begin
            prefetch.have[beat]    = 1;
            prefetch.wait_id[beat] = 0;
            prefetch.data[beat]    = read(beat_address);
          end
        end
        fills.push_back(prefetch);
        prefetch_commands++;
      end
    endfunction

    function void take_fill();
      fill_valid = 0;
      if (fill_is_junk) begin
        fill_is_junk = 0;
        return;
      end
      fill_beats++;
      fills[0].next_beat++;
      if (fills[0].next_beat == ROW_BEATS) void'(fills.pop_front());
    endfunction

    // RESET OF THE CHANNEL
    // Rows whose writeback did not complete are undefined from here on.
    function void reset_channel();
      foreach (writebacks[i])
        for (int beat = 0; beat < ROW_BEATS; beat++)
          undefined[int'(29'(writebacks[i].address + beat * writebacks[i].stride))] = 1;
      writebacks.delete();
      fills.delete();
      pending_last.delete();
      fill_valid   = 0;
      fill_is_junk = 0;
    endfunction
  endclass

endpackage
