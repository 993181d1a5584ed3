// Drains, writeback buffers and the south command port.
module dmc_wb_seq
  import dmc_pkg::*;
#(
  parameter int PF_DEPTH = 4,
  parameter int FRAMES   = 24
) (
  input  logic                clk,
  input  logic                rst_pin,
  input  logic                scan_en,

  output logic                mem_cmd_valid,
  input  logic                mem_cmd_ready,
  output logic                mem_cmd_write,
  output logic [BADDR_W-1:0]  mem_cmd_addr,
  output logic [STRIDE_W-1:0] mem_cmd_stride,

  output logic                mem_wdata_valid,
  input  logic                mem_wdata_ready,
  output logic [DATA_W-1:0]   mem_wdata_data,

  input  logic [4:0]          cfg_row_bits,
  input  logic                cfg_mapping,

  // prefetch requests from the allocator
  input  logic                pf_push,
  input  logic [FRAME_W-1:0]  pf_frame,
  input  logic [KEY_W-1:0]    pf_key,
  output logic                pf_space,

  input  logic                claim_valid,
  input  logic [FRAME_W-1:0]  claim_frame,

  output logic                pf_sent,
  output logic [FRAME_W-1:0]  pf_sent_frame,
  output logic                pf_sent_discard,
  input  logic                queue_space,

  // drains
  input  logic                drain_push,
  input  logic [FRAME_W-1:0]  drain_push_frame,
  input  logic [KEY_W-1:0]    drain_push_key,
  input  logic                drain_start,
  input  logic [FRAME_W-1:0]  drain_frame,
  input  logic [KEY_W-1:0]    drain_key,
  output logic                drain_ready,
  output logic                drain_go,
  output logic [FRAME_W-1:0]  drain_go_frame,
  output logic                drain_pause,
  output logic [FRAMES-1:0]   drain_held,
  output logic                drain_busy,
  output logic [FRAME_W-1:0]  drain_busy_frame,
  output logic [6:0]          drain_busy_beats,

  input  logic                drain_valid,
  input  logic [BEAT_W-1:0]   drain_beat,
  input  logic [DATA_W-1:0]   drain_data,

  output logic                busy
);

  localparam int PF_PTR_W = $clog2(PF_DEPTH);
  localparam int DQ_PTR_W = $clog2(FRAMES);

  localparam logic [1:0] BUF_FREE     = 2'd0;
  localparam logic [1:0] BUF_FILLING  = 2'd1;
  localparam logic [1:0] BUF_COMPLETE = 2'd2;
  localparam logic [1:0] BUF_QUEUED   = 2'd3;

  // A drain into a row slot whose old row is still leaving starts only once
  // that row's reads lead by this many beats, and the banks pause their drain
  // reads when the lead falls to PAUSE_LEAD. Both cover the four drain beats
  // between a bank read and the buffer write, and the pause register.
  localparam int START_LEAD = 8;
  localparam int PAUSE_LEAD = 5;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // PREFETCH QUEUE
  logic [FRAME_W-1:0]  pf_q_frame [PF_DEPTH];
  logic [KEY_W-1:0]    pf_q_key [PF_DEPTH];
  logic                pf_q_discard [PF_DEPTH];
  logic [PF_PTR_W-1:0] pf_head;
  logic [PF_PTR_W-1:0] pf_tail;
  logic [PF_PTR_W:0]   pf_count;
  logic                pf_pop;
  logic                pf_head_valid;
  logic [FRAME_W-1:0]  pf_head_frame;
  logic [KEY_W-1:0]    pf_head_key;
  logic                pf_head_discard;

  assign pf_space = pf_count < (PF_PTR_W+1)'(PF_DEPTH);
  assign pf_head_valid = pf_count != '0;
  assign pf_head_frame = pf_q_frame[pf_head];
  assign pf_head_key = pf_q_key[pf_head];
  assign pf_head_discard = pf_q_discard[pf_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_head <= '0;
      pf_tail <= '0;
      pf_count <= '0;
    end else begin
      if (pf_push) begin
        pf_tail <= pf_tail + 1'b1;
      end
      if (pf_pop) begin
        pf_head <= pf_head + 1'b1;
      end
      pf_count <= pf_count + (PF_PTR_W+1)'(pf_push) - (PF_PTR_W+1)'(pf_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PF_DEPTH; i++) begin
      if (pf_push & (pf_tail == PF_PTR_W'(i))) begin
        pf_q_frame[i] <= pf_frame;
        pf_q_key[i] <= pf_key;
        pf_q_discard[i] <= 1'b0;
      end else if (claim_valid & (pf_q_frame[i] == claim_frame)) begin
        pf_q_discard[i] <= 1'b1;
      end
    end
  end

  // ROW SLOTS
  // The two buffer macros hold two row slots, even beats in the first macro
  // and odd beats in the second, so a row can be drained into one slot while
  // the other row leaves for board memory without the two meeting on a macro
  // port for more than a cycle. A slot takes its next row once its writeback
  // command has been accepted, while the old row's beats are still being read
  // out ahead of the new ones.
  logic [1:0]         buf_state [2];
  logic [KEY_W-1:0]   buf_key [2];
  logic [FRAME_W-1:0] buf_frame [2];
  logic [6:0]         buf_beats [2];
  logic [1:0]         unread;                 // row sent, beats still to read
  logic               alloc_ptr;              // next slot to drain into
  logic               fill_buf;               // slot taking drain beats
  logic               cmd_ptr;                // next slot to send a command for

  // DRAIN QUEUE
  // Claimed dirty frames wait here for the drain engine in claim order. A
  // frame has at most one queued drain, because its fill waits for that
  // drain and it cannot be written before, so FRAMES entries never fill.
  logic [FRAME_W-1:0]  dq_frame [FRAMES];
  logic [KEY_W-1:0]    dq_key [FRAMES];
  logic [FRAMES-1:0]   dq_valid;
  logic [DQ_PTR_W-1:0] dq_head;
  logic [DQ_PTR_W-1:0] dq_tail;
  logic                dq_push;
  logic [FRAME_W-1:0]  dq_push_frame;
  logic [KEY_W-1:0]    dq_push_key;
  logic                dq_pop;
  logic                engine_free;
  logic                drain_any;
  logic [FRAME_W-1:0]  drain_any_frame;
  logic [KEY_W-1:0]    drain_any_key;
  logic                read_buf;              // slot being read
  logic [5:0]          read_ptr;
  logic                slot_lead;

  // Two drains can be under way, one taking beats and the next waiting in its
  // bank for the drain lane, so the lane carries one row after another with
  // no gap. engine_free starts the allocator-to-sequencer drain path, so the
  // slot's lead is taken from registers alone.
  assign slot_lead = ~unread[alloc_ptr] | ((read_buf == alloc_ptr) & (read_ptr >= 6'(START_LEAD)));
  assign engine_free = (buf_state[alloc_ptr] == BUF_FREE) & slot_lead;
  assign drain_ready = engine_free & ~(|dq_valid);

  // A claim enters the queue a cycle later, which keeps the claim decision
  // off the queue's write enables. The new row's first fill beat and a
  // prefetch of the old row both come later still.
  always_ff @(posedge clk) begin
    if (rst) begin
      dq_push <= 1'b0;
    end else begin
      dq_push <= drain_push;
    end
  end

  always_ff @(posedge clk) begin
    dq_push_frame <= drain_push_frame;
    dq_push_key <= drain_push_key;
  end

  assign dq_pop = engine_free & dq_valid[dq_head];

  assign drain_any = dq_pop | drain_start;
  assign drain_any_frame = dq_pop ? dq_frame[dq_head] : drain_frame;
  assign drain_any_key = dq_pop ? dq_key[dq_head] : drain_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_head <= '0;
      dq_tail <= '0;
      dq_valid <= '0;
    end else begin
      if (dq_push) begin
        dq_tail <= (dq_tail == DQ_PTR_W'(FRAMES - 1)) ? '0 : dq_tail + 1'b1;
      end
      if (dq_pop) begin
        dq_head <= (dq_head == DQ_PTR_W'(FRAMES - 1)) ? '0 : dq_head + 1'b1;
      end
      for (int i = 0; i < FRAMES; i++) begin
        if (dq_push & (dq_tail == DQ_PTR_W'(i))) begin
          dq_valid[i] <= 1'b1;
        end else if (dq_pop & (dq_head == DQ_PTR_W'(i))) begin
          dq_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (dq_push & (dq_tail == DQ_PTR_W'(i))) begin
        dq_frame[i] <= dq_push_frame;
        dq_key[i] <= dq_push_key;
      end
    end
  end

  // HELD FRAMES
  // Fill beats of a frame wait while its drain is queued, and while it waits
  // behind the drain taking beats. The hold ends when the drain takes its
  // first beat slot, and the slot's beat count takes over. The two causes
  // are kept apart, because a frame written while its drain waits can be
  // claimed and queued again before that drain begins. Both flags change at
  // drain_go, from registers, which keeps them off the allocator's drain
  // path. No fill beat of a background drain's frame can be due that soon.
  logic [FRAMES-1:0] queue_held;
  logic [FRAMES-1:0] wait_held;
  logic [FRAMES-1:0] queue_held_next;
  logic [FRAMES-1:0] wait_held_next;
  logic              go_queued;
  logic              go_waits;                // behind the drain taking beats
  logic              slot_done;               // last beat of the drain taking beats
  logic              next_begins;

  assign slot_done = drain_valid & (buf_state[fill_buf] == BUF_FILLING) & (buf_beats[fill_buf] == 7'd63);
  assign next_begins = slot_done & (buf_state[~fill_buf] == BUF_FILLING);

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      queue_held_next[f] = queue_held[f];
      wait_held_next[f] = wait_held[f];
      if (drain_go & go_waits & (drain_go_frame == FRAME_W'(f))) begin
        wait_held_next[f] = 1'b1;
      end
      if (next_begins & (buf_frame[~fill_buf] == FRAME_W'(f))) begin
        wait_held_next[f] = 1'b0;
      end
      if (dq_push & (dq_push_frame == FRAME_W'(f))) begin
        queue_held_next[f] = 1'b1;
      end else if (drain_go & go_queued & (drain_go_frame == FRAME_W'(f))) begin
        queue_held_next[f] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_held <= '0;
      wait_held <= '0;
      drain_held <= '0;
    end else begin
      queue_held <= queue_held_next;
      wait_held <= wait_held_next;
      drain_held <= queue_held_next | wait_held_next;
    end
  end

  // A prefetch of a row still waiting in a writeback buffer or in the drain
  // queue follows its writeback command.
  logic same_row_block;

  always_comb begin
    same_row_block = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (((buf_state[b] == BUF_FILLING) | (buf_state[b] == BUF_COMPLETE)) & (buf_key[b] == pf_head_key)) begin
        same_row_block = 1'b1;
      end
    end
    for (int i = 0; i < FRAMES; i++) begin
      if (dq_valid[i] & (dq_key[i] == pf_head_key)) begin
        same_row_block = 1'b1;
      end
    end
  end

  // SOUTH COMMAND REGISTER
  logic               cmd_valid;
  logic               cmd_write;
  logic [BADDR_W-1:0] cmd_addr;
  logic [FRAME_W-1:0] cmd_frame;
  logic               cmd_discard;
  logic               cmd_buf;
  logic               cmd_free;
  logic               cmd_done;
  logic               load_pf;
  logic               load_wb;
  logic               pf_ready;
  logic               wb_ready;
  logic               cmd_load;
  logic [KEY_W-1:0]   cmd_key;
  logic [STRIDE_W-1:0] stride;

  assign stride = cfg_mapping ? 5'd1 : 5'd16;
  assign cmd_done = cmd_valid & mem_cmd_ready;
  assign cmd_free = ~cmd_valid | mem_cmd_ready;
  // The choice between a prefetch and a writeback, and the next address,
  // come from registered state alone; mem_cmd_ready arrives late in the
  // cycle (Timing at the ports) and only gates the load.
  assign pf_ready = pf_head_valid & ~pf_head_discard & ~same_row_block & queue_space;
  assign wb_ready = buf_state[cmd_ptr] == BUF_COMPLETE;
  assign cmd_load = cmd_free & (pf_ready | wb_ready);
  assign cmd_key = pf_ready ? pf_head_key : buf_key[cmd_ptr];
  assign pf_pop = pf_head_valid & (pf_head_discard | (cmd_free & ~same_row_block & queue_space));
  assign load_pf = cmd_free & pf_ready;
  assign load_wb = cmd_free & ~pf_ready & wb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      if (load_pf | load_wb) begin
        cmd_valid <= 1'b1;
      end else if (cmd_done) begin
        cmd_valid <= 1'b0;
      end
      if (load_pf) begin
        cmd_write <= 1'b0;
      end else if (load_wb) begin
        cmd_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      cmd_addr <= row_address(cmd_key, cfg_row_bits, cfg_mapping);
    end
    if (load_pf) begin
      cmd_frame <= pf_head_frame;
      cmd_discard <= claim_valid & (claim_frame == pf_head_frame);
    end else if (load_wb) begin
      cmd_buf <= cmd_ptr;
    end else if (claim_valid & (claim_frame == cmd_frame)) begin
      cmd_discard <= 1'b1;
    end
  end

  assign mem_cmd_valid = cmd_valid & ~rst;
  assign mem_cmd_write = cmd_write;
  assign mem_cmd_addr = cmd_addr;
  assign mem_cmd_stride = stride;

  assign pf_sent = cmd_done & ~cmd_write;
  assign pf_sent_frame = cmd_frame;
  assign pf_sent_discard = cmd_discard;

  // BEAT SENDER
  // Reads stop while the output entries and the read in flight fill all
  // three entries, so read_issue never sees mem_wdata_ready. A drain beat
  // written to the same macro takes its port first.
  logic       read_issue;
  logic       read_inflight;
  logic [1:0] out_count;
  logic       out_pop;
  logic       write_macro;

  assign out_pop = (out_count != 2'd0) & mem_wdata_ready;
  assign write_macro = drain_beat[0];
  assign read_issue = unread[read_buf] & (3'(out_count) + 3'(read_inflight) < 3'd3)
                    & ~(drain_valid & (write_macro == read_ptr[0]));

  // BUFFER MEMORIES
  logic [DATA_W-1:0] buf_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic       ram_write;
    logic       ram_read;
    logic [5:0] ram_addr;

    assign ram_write = drain_valid & (write_macro == 1'(b)) & (buf_state[fill_buf] == BUF_FILLING);
    assign ram_read = read_issue & (read_ptr[0] == 1'(b));
    assign ram_addr = ram_write ? {fill_buf, drain_beat[5:1]} : {read_buf, read_ptr[5:1]};

    dmc_wb_sram u_sram (
      .clk   (clk),
      .ce    (ram_write | ram_read),
      .we    (ram_write),
      .addr  (ram_addr),
      .wdata (drain_data),
      .rdata (buf_rdata[b])
    );
  end

  logic read_from;
  logic [DATA_W-1:0] read_data;

  assign read_data = buf_rdata[read_from];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buf <= 1'b0;
      read_ptr <= '0;
      read_inflight <= 1'b0;
      out_count <= '0;
    end else begin
      read_inflight <= read_issue;
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
        if (read_ptr == 6'd63) begin
          read_buf <= ~read_buf;
        end
      end
      out_count <= out_count + 2'(read_inflight) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    read_from <= read_ptr[0];
  end

  // DRAIN PAUSE
  // A slot's new row may overwrite a beat only once the old row's beat has
  // been read. The banks hold their drain reads while either filling slot
  // runs short of that lead, and take the pause a cycle later from a
  // register of their own.
  always_comb begin
    drain_pause = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if ((buf_state[b] == BUF_FILLING) & unread[b]
          & ((read_buf != 1'(b)) | (7'(read_ptr) < buf_beats[b] + 7'(PAUSE_LEAD)))) begin
        drain_pause = 1'b1;
      end
    end
  end

  // OUTPUT ENTRIES
  // The port register and two skid entries hold beats in order. A beat read
  // from the buffer goes to the first entry left free after this cycle's pop.
  logic [DATA_W-1:0] out_head;
  logic [DATA_W-1:0] out_skid0;
  logic [DATA_W-1:0] out_skid1;
  logic              head_load;
  logic              skid0_load;
  logic              skid1_load;
  logic              skid1_clk;

  assign head_load = out_pop ? ((out_count >= 2'd2) | ((out_count == 2'd1) & read_inflight))
                             : ((out_count == 2'd0) & read_inflight);
  assign skid0_load = out_pop ? ((out_count == 2'd3) | ((out_count == 2'd2) & read_inflight))
                              : ((out_count == 2'd1) & read_inflight);

  // The second skid entry also loads when a pop sends its beat to the first,
  // which keeps mem_wdata_ready out of its clock gate.
  assign skid1_load = (out_count == 2'd2) & read_inflight;

  // head and skid0 load under mem_wdata_ready, so they are plain enable flops
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_head <= (out_count >= 2'd2) ? out_skid0 : read_data;
    end
    if (skid0_load) begin
      out_skid0 <= (out_count == 2'd3) ? out_skid1 : read_data;
    end
  end

  dmc_clock_gate u_skid1_gate (
    .clk       (clk),
    .enable    (skid1_load),
    .scan_en   (scan_en),
    .gated_clk (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    out_skid1 <= read_data;
  end

  assign mem_wdata_valid = (out_count != 2'd0) & ~rst;
  assign mem_wdata_data = out_head;

  // SLOT LIFE CYCLE
  // Slots are drained, sent and read in turn. A slot is free again once its
  // writeback command has been accepted, and its row is then marked unread
  // until the last beat has been read, since the beats still to leave wait in
  // the output entries and no longer need the memory.
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state[0] <= BUF_FREE;
      buf_state[1] <= BUF_FREE;
      unread <= '0;
      alloc_ptr <= 1'b0;
      fill_buf <= 1'b0;
      cmd_ptr <= 1'b0;
      drain_go <= 1'b0;
    end else begin
      drain_go <= drain_any;
      if (drain_any) begin
        alloc_ptr <= ~alloc_ptr;
      end
      if (slot_done) begin
        fill_buf <= ~fill_buf;
      end
      if (load_wb) begin
        cmd_ptr <= ~cmd_ptr;
      end
      for (int b = 0; b < 2; b++) begin
        if (drain_any & (alloc_ptr == 1'(b))) begin
          buf_state[b] <= BUF_FILLING;
          buf_beats[b] <= '0;
        end else if ((buf_state[b] == BUF_FILLING) & drain_valid & (fill_buf == 1'(b))) begin
          buf_beats[b] <= buf_beats[b] + 1'b1;
          if (buf_beats[b] == 7'd63) begin
            buf_state[b] <= BUF_COMPLETE;
          end
        end else if (load_wb & (cmd_ptr == 1'(b))) begin
          buf_state[b] <= BUF_QUEUED;
        end else if (cmd_done & cmd_write & (cmd_buf == 1'(b))) begin
          buf_state[b] <= BUF_FREE;
        end
        if (cmd_done & cmd_write & (cmd_buf == 1'(b))) begin
          unread[b] <= 1'b1;
        end else if (read_issue & (read_buf == 1'(b)) & (read_ptr == 6'd63)) begin
          unread[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_any) begin
      buf_key[alloc_ptr] <= drain_any_key;
      buf_frame[alloc_ptr] <= drain_any_frame;
      drain_go_frame <= drain_any_frame;
      go_queued <= dq_pop;
      go_waits <= (buf_state[fill_buf] == BUF_FILLING) & ~slot_done;
    end
  end

  // drain taking beats, for the fill hold and the victim choice
  assign drain_busy = buf_state[fill_buf] == BUF_FILLING;
  assign drain_busy_frame = buf_frame[fill_buf];
  assign drain_busy_beats = buf_beats[fill_buf];

  assign busy = dq_push | (|dq_valid) | pf_head_valid | cmd_valid
              | (buf_state[0] != BUF_FREE) | (buf_state[1] != BUF_FREE);

endmodule
