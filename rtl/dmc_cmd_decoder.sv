// West request port, decode and dispatch, configuration registers and the column checks.
module dmc_cmd_decoder
  import dmc_pkg::*;
#(
  parameter int FRAME_BANKS = 8,
  parameter int WDATA_DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_pin,
  input  logic                       scan_en,

  input  logic                       req_valid,
  output logic                       req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // reserved fields of the command word
  input  logic [63:0]                req_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]          req_wdata,

  // command pipeline
  output logic                       k_enter,
  output logic [3:0]                 k_op,
  output logic                       k_rank,
  output logic [3:0]                 k_bank,
  output logic [ROW_W-1:0]           k_row,
  output logic [3:0]                 k_reg,
  output logic [15:0]                k_value,
  output logic [SLOT_W-1:0]          k_slot,
  output logic [WAIT_W-1:0]          k_age,
  output logic                       k_inert,
  output logic                       pre_candidate,
  output logic [MBANK_W-1:0]         pre_candidate_bank,
  input  logic                       k1_ready,
  input  logic                       table_busy,
  input  logic                       cmd_table_busy,
  input  logic                       k1_bank_valid,
  input  logic [MBANK_W-1:0]         k1_mbank,
  input  logic                       k2_bank_valid,
  input  logic [MBANK_W-1:0]         k2_mbank,
  input  logic                       k1_pre,
  input  logic                       k2_pre,
  input  logic                       k1_recent,
  input  logic                       k2_recent,
  input  logic                       cfg_done,

  // configuration writes from the command pipeline
  input  logic                       cfg_we,
  input  logic [3:0]                 cfg_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits outside the register fields are checked zero before the write
  input  logic [15:0]                cfg_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       cfg_two_ranks,
  output logic [4:0]                 cfg_row_bits,
  output logic                       cfg_mapping,
  output logic [9:0]                 cfg_window,
  output logic [15:0]                holds,

  input  logic                       timer_set,
  input  logic [MBANK_W-1:0]         timer_bank,
  input  logic [TIMER_W-1:0]         timer_value,

  // open-row table and directory state
  output logic                       col_table_read,
  output logic [MBANK_W-1:0]         col_table_bank,
  input  logic [FRAME_W-1:0]         col_table_frame,
  input  logic [31:0]                bank_open,
  input  logic [4*FRAME_BANKS-1:0][CNT_W-1:0] fill_count,
  input  logic [4*FRAME_BANKS-1:0]   fill_inc,
  output logic                       mark_dirty,
  output logic [FRAME_W-1:0]         mark_frame,

  // column access to the crossbar
  output logic                       col_issue,
  output logic                       col_access,
  output logic                       col_we,
  output logic [FRAME_W-1:0]         col_frame,
  output logic [BEAT_W-1:0]          col_beat,
  output logic [SLOT_W-1:0]          col_slot,
  output logic [2:0]                 col_status,
  output logic [DATA_W-1:0]          col_wdata,

  // response slots
  output logic                       rob_alloc,
  output logic [SLOT_W-1:0]          rob_alloc_slot,
  output logic [TAG_W-1:0]           rob_alloc_tag,
  input  logic                       rob_pop,
  input  logic                       word_space,

  // drain pressure
  input  logic                       few_clean,
  input  logic                       drain_starved,

  output logic                       busy
);

  localparam int WPTR_W = $clog2(WDATA_DEPTH);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_two_ranks <= 1'b1;
      cfg_row_bits <= ROW_BITS_RESET;
      cfg_mapping <= 1'b0;
      cfg_window <= WINDOW_RESET;
    end else if (cfg_we) begin
      case (cfg_reg)
        REG_GEOMETRY: begin
          cfg_two_ranks <= cfg_value[0];
          cfg_row_bits <= cfg_value[12:8];
        end
        REG_MAPPING: begin
          cfg_mapping <= cfg_value[0];
        end
        REG_WINDOW: begin
          cfg_window <= cfg_value[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // WEST SKID BUFFER
  logic               accept;
  logic               ready_q;
  logic               throttle_phase;
  logic [IDX_W-1:0]   accept_idx;

  logic               skid_valid [2];
  logic [3:0]         skid_op [2];
  logic [TAG_W-1:0]   skid_tag [2];
  logic               skid_rank [2];
  logic [3:0]         skid_bank [2];
  logic [ROW_W-1:0]   skid_row [2];
  logic [3:0]         skid_reg [2];
  logic [15:0]        skid_value [2];
  logic [IDX_W-1:0]   skid_idx [2];
  logic [WAIT_W-1:0]  skid_age [2];
  logic               skid_head;
  logic               skid_tail;
  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic               dispatch;

  assign accept = req_valid & req_ready;
  assign skid_count_next = skid_count + 2'(accept) - 2'(dispatch);

  // Drains get bank cycles on alternate request slots while clean frames run short.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      throttle_phase <= 1'b0;
      accept_idx <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= '0;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
    end else begin
      throttle_phase <= ~throttle_phase;
      ready_q <= (skid_count_next < 2'd2) & ~(few_clean & drain_starved & throttle_phase);
      skid_count <= skid_count_next;
      if (accept) begin
        accept_idx <= accept_idx + 1'b1;
        skid_tail <= ~skid_tail;
      end
      if (dispatch) begin
        skid_head <= ~skid_head;
      end
      for (int i = 0; i < 2; i++) begin
        if (accept & (skid_tail == 1'(i))) begin
          skid_valid[i] <= 1'b1;
        end else if (dispatch & (skid_head == 1'(i))) begin
          skid_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept & (skid_tail == 1'(i))) begin
        skid_op[i] <= req_cmd[63:60];
        skid_tag[i] <= req_cmd[59:44];
        skid_rank[i] <= req_cmd[40];
        skid_bank[i] <= req_cmd[39:36];
        skid_row[i] <= req_cmd[35:18];
        skid_reg[i] <= req_cmd[35:32];
        skid_value[i] <= req_cmd[15:0];
        skid_idx[i] <= accept_idx;
        skid_age[i] <= '0;
      end else if (skid_age[i] != '1) begin
        skid_age[i] <= skid_age[i] + 1'b1;
      end
    end
  end

  assign req_ready = ready_q & ~rst;

  // WRITE DATA QUEUE
  logic [DATA_W-1:0] wdata_q [WDATA_DEPTH];
  logic [WPTR_W-1:0] wdata_head;
  logic [WPTR_W-1:0] wdata_tail;
  logic              wdata_push;
  logic              wdata_pop;

  assign wdata_push = accept & (req_cmd[63:60] == OP_WR);

  always_ff @(posedge clk) begin
    if (rst) begin
      wdata_head <= '0;
      wdata_tail <= '0;
    end else begin
      if (wdata_push) begin
        wdata_tail <= (wdata_tail == WPTR_W'(WDATA_DEPTH - 1)) ? '0 : wdata_tail + 1'b1;
      end
      if (wdata_pop) begin
        wdata_head <= (wdata_head == WPTR_W'(WDATA_DEPTH - 1)) ? '0 : wdata_head + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WDATA_DEPTH; i++) begin : g_wdata
    logic              word_clk;
    logic [DATA_W-1:0] word;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (wdata_push & (wdata_tail == WPTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= req_wdata;
    end

    assign wdata_q[i] = word;
  end

  assign col_wdata = wdata_q[wdata_head];

  // HEAD DECODE
  logic               head_valid;
  logic [3:0]         head_op;
  logic               head_rank;
  logic [3:0]         head_bank;
  logic [MBANK_W-1:0] head_mbank;
  logic [IDX_W-1:0]   head_idx;
  logic               head_fresh;
  logic               head_is_col;
  logic               head_is_bank_op;
  logic               head_is_pre;
  logic               head_is_change;
  logic               head_is_holds_read;

  assign head_valid = skid_valid[skid_head];
  assign head_op = skid_op[skid_head];
  assign head_rank = skid_rank[skid_head];
  assign head_bank = skid_bank[skid_head];
  assign head_mbank = {head_rank, head_bank};
  assign head_idx = skid_idx[skid_head];
  assign head_fresh = skid_age[skid_head] == '0;
  assign head_is_col = (head_op == OP_RD) | (head_op == OP_WR);
  assign head_is_bank_op = (head_op == OP_ACT) | (head_op == OP_PRE);
  assign head_is_pre = head_op == OP_PRE;
  assign head_is_change = (head_op == OP_CFGW) & ((skid_reg[skid_head] == REG_GEOMETRY) | (skid_reg[skid_head] == REG_MAPPING));
  assign head_is_holds_read = (head_op == OP_CFGR) & (skid_reg[skid_head] == REG_HOLDS);

  // COLUMN QUEUE
  logic               cq_valid [2];
  logic               cq_we [2];
  logic [MBANK_W-1:0] cq_mbank [2];
  logic [BEAT_W-1:0]  cq_beat [2];
  logic [SLOT_W-1:0]  cq_slot [2];
  logic [IDX_W-1:0]   cq_idx [2];
  logic               cq_rank_bad [2];
  logic               cq_closed [2];
  logic               cq_head;
  logic               cq_tail;
  logic [1:0]         cq_count;
  logic               cq_push;
  logic               cq_pop;

  // COLUMN STAGES
  logic               c1_valid;
  logic               c1_we;
  logic [MBANK_W-1:0] c1_mbank;
  logic [BEAT_W-1:0]  c1_beat;
  logic [SLOT_W-1:0]  c1_slot;
  logic [IDX_W-1:0]   c1_idx;
  logic               c1_rank_bad;
  logic               c1_closed;
  logic               c1_late;
  logic               c1_fresh;
  logic               c1_live;                  // valid with its table entry read
  logic               c1_stale;                 // valid, table read still to come
  logic               c1_blocked;
  logic               c1_reread;
  logic [FRAME_W-1:0] c1_frame_hold;
  logic [FRAME_W-1:0] c1_frame;
  logic               c1_advance;
  logic               c1_enter;

  logic               c2_valid;
  logic               c2_we;
  logic [MBANK_W-1:0] c2_mbank;
  logic [BEAT_W-1:0]  c2_beat;
  logic [SLOT_W-1:0]  c2_slot;
  logic [IDX_W-1:0]   c2_idx;
  logic               c2_rank_bad;
  logic               c2_late;
  logic               c2_first;
  logic [FRAME_W-1:0] c2_frame;
  logic               c2_open;
  logic               c2_window_ok;
  logic               c2_fill_ok;
  logic               c2_pass;

  logic [TIMER_W-1:0] window_left [32];
  logic [31:0]        window_near;

  // AGE ORDER
  // Acceptance indices in flight span fewer than half the index range.
  function automatic logic older(input logic [IDX_W-1:0] first, input logic [IDX_W-1:0] second);
    logic [IDX_W-1:0] difference;
    difference = first - second;
    return difference[IDX_W-1];
  endfunction

  // PARKED ACTIVATES AND PRECHARGES
  // An activate or precharge waits for every older column command to its
  // bank to pass its check, so that command sees the bank as it was. It
  // waits here, as does one that finds the command pipeline busy, so that
  // column commands and activates to other banks pass it.
  logic               park_valid [2];
  logic [3:0]         park_op [2];
  logic               park_rank [2];
  logic [3:0]         park_bank [2];
  logic [ROW_W-1:0]   park_row [2];
  logic [SLOT_W-1:0]  park_slot [2];
  logic [IDX_W-1:0]   park_idx [2];
  logic [WAIT_W-1:0]  park_age [2];
  logic               park_first;               // older of two parked entries
  logic [MBANK_W-1:0] park_mbank [2];
  logic               park_any;
  logic               park_full;

  assign park_mbank[0] = {park_rank[0], park_bank[0]};
  assign park_mbank[1] = {park_rank[1], park_bank[1]};
  assign park_any = park_valid[0] | park_valid[1];
  assign park_full = park_valid[0] & park_valid[1];

  function automatic logic col_pending_before(input logic [MBANK_W-1:0] mbank, input logic [IDX_W-1:0] idx);
    logic pending;
    pending = (c1_valid & (c1_mbank == mbank) & older(c1_idx, idx)) | (c2_valid & (c2_mbank == mbank) & older(c2_idx, idx));
    for (int i = 0; i < 2; i++) begin
      if (cq_valid[i] & (cq_mbank[i] == mbank) & older(cq_idx[i], idx)) begin
        pending = 1'b1;
      end
    end
    return pending;
  endfunction

  // Everything in the column stages is older than the head.
  logic col_pending_head;

  always_comb begin
    col_pending_head = (c1_valid & (c1_mbank == head_mbank)) | (c2_valid & (c2_mbank == head_mbank));
    for (int i = 0; i < 2; i++) begin
      if (cq_valid[i] & (cq_mbank[i] == head_mbank)) begin
        col_pending_head = 1'b1;
      end
    end
  end

  logic col_pipe_empty;

  assign col_pipe_empty = ~c1_valid & ~c2_valid & (cq_count == 2'd0);

  // A column command reads its table entry only after every older activate
  // and precharge to its bank has written it.
  function automatic logic table_ready(input logic [MBANK_W-1:0] mbank);
    return ~table_busy & ~(k1_bank_valid & (k1_mbank == mbank)) & ~(k2_bank_valid & (k2_mbank == mbank));
  endfunction

  // A precharge reads its frame from the command table as it enters the
  // command pipeline, after every older activate of its bank has decided.
  function automatic logic pre_table_ready(input logic [MBANK_W-1:0] mbank);
    return ~cmd_table_busy & ~(k1_bank_valid & (k1_mbank == mbank)) & ~(k2_bank_valid & (k2_mbank == mbank));
  endfunction

  function automatic logic park_blocks(input logic [MBANK_W-1:0] mbank, input logic [IDX_W-1:0] idx);
    logic blocks;
    blocks = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (park_valid[p] & (park_mbank[p] == mbank) & older(park_idx[p], idx)) begin
        blocks = 1'b1;
      end
    end
    return blocks;
  endfunction

  // FRAME SHORTAGE
  // An activate decides two cycles after it enters the command pipeline, and
  // up to three activates ahead of it can open frames between the count
  // below and its decision.
  localparam int FRAMES = 4 * FRAME_BANKS;

  logic [5:0] open_banks;
  logic       frames_short;

  always_comb begin
    open_banks = '0;
    for (int b = 0; b < 32; b++) begin
      open_banks = open_banks + 6'(bank_open[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_short <= 1'b0;
    end else begin
      frames_short <= (FRAMES < 32) && (open_banks > 6'(FRAMES - 4));
    end
  end

  logic check_holding;                          // command held at the check last cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      check_holding <= 1'b0;
    end else begin
      check_holding <= c2_valid & ~c2_rank_bad & c2_open & ~(c2_window_ok & c2_fill_ok);
    end
  end

  // parked entry ready to enter the command pipeline
  logic [1:0] park_col_wait;
  logic [1:0] park_pre_first;
  logic [1:0] park_ready;
  logic       park_pick;
  logic       park_go;

  // While frames run short an activate never passes a parked precharge, which
  // may free the only frame it can take. It passes one that waits behind a
  // column command held at its check, or bound to be held there because the
  // precharge's bank is still in its window.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      park_col_wait[p] = col_pending_before(park_mbank[p], park_idx[p]);
      park_pre_first[p] = frames_short & park_valid[p] & (park_op[p] == OP_PRE)
                        & ~(park_col_wait[p] & (check_holding | ~window_near[park_mbank[p]]));
    end
    for (int p = 0; p < 2; p++) begin
      park_ready[p] = park_valid[p] & ~park_col_wait[p];
      if (park_valid[1-p] & (park_mbank[1-p] == park_mbank[p]) & (park_first == 1'(1-p))) begin
        park_ready[p] = 1'b0;
      end
      if ((park_op[p] == OP_PRE) & ~pre_table_ready(park_mbank[p])) begin
        park_ready[p] = 1'b0;
      end
      if ((park_op[p] == OP_ACT) & park_pre_first[1-p] & (park_first == 1'(1-p))) begin
        park_ready[p] = 1'b0;
      end
    end
  end

  assign park_pick = park_ready[park_first] ? park_first : ~park_first;
  assign park_go = |park_ready;

  // BANKS CLOSED BY A PRECHARGE
  // A column command dispatched after a precharge of its bank, with no
  // activate of that bank between them, finds the bank closed whenever the
  // precharge takes effect. It reads no table entry and waits for no
  // activate or precharge.
  logic [31:0] closed_by_pre;
  logic        head_closed;

  assign head_closed = closed_by_pre[head_mbank];

  // DISPATCH
  logic [SLOT_W:0]   rob_count;
  logic [SLOT_W-1:0] dispatch_slot;
  logic              rob_space;
  logic              barrier;
  logic              k_dispatch;
  logic              head_direct;
  logic              head_park;
  logic              col_dispatch;
  logic              col_bypass;
  logic              cq_candidate;
  logic              head_candidate;
  logic              c1_free;
  logic              head_open;

  assign rob_space = rob_count < (SLOT_W+1)'(SLOTS);
  assign head_open = head_valid & ~barrier & rob_space;
  assign c1_free = ~c1_valid | c1_advance;
  assign cq_candidate = cq_count != 2'd0;

  // Calls of park_blocks and table_ready stay in always_comb. Icarus
  // re-evaluates an assign only when the arguments change, not when the
  // pipeline state read inside the function does.
  always_comb begin
    head_candidate = head_open & head_is_col & ~cq_candidate & (head_closed | ~park_blocks(head_mbank, head_idx));
  end

  // An activate of an open bank with no precharge of that bank in flight is
  // refused and changes nothing, so it waits for no column command and needs
  // no frame. These terms lie on the dispatch path.
  logic head_inert;
  logic head_order;

  always_comb begin
    head_inert = (head_op == OP_ACT) & bank_open[head_mbank] & ~(k1_pre & (k1_mbank == head_mbank))
               & ~(k2_pre & (k2_mbank == head_mbank));
    for (int p = 0; p < 2; p++) begin
      if (park_valid[p] & (park_op[p] == OP_PRE) & (park_mbank[p] == head_mbank)) begin
        head_inert = 1'b0;
      end
    end
    head_order = ~col_pending_head & ~park_blocks(head_mbank, head_idx) & ~((head_op == OP_ACT) & |park_pre_first);
  end

  // An activate at the head that may pass the parked commands goes ahead of
  // a parked precharge that has become ready, so an activate queued behind a
  // held read is not also held behind the precharges released with it. A
  // ready parked activate keeps its turn.
  logic head_first;
  logic park_sel;

  always_comb begin
    head_first = head_open & (head_op == OP_ACT) & (head_inert | head_order);
    for (int p = 0; p < 2; p++) begin
      if (park_ready[p] & (park_op[p] == OP_ACT)) begin
        head_first = 1'b0;
      end
    end
  end

  // Only a configuration write needs order with the parked commands.
  always_comb begin
    head_direct = 1'b0;
    head_park = 1'b0;
    if (head_open & ~head_is_col) begin
      if (head_is_bank_op) begin
        if ((head_inert | head_order) & ~park_sel & k1_ready & ~(head_is_pre & ~pre_table_ready(head_mbank))) begin
          head_direct = 1'b1;
        end else begin
          head_park = ~park_full;
        end
      end else if (~((head_op == OP_CFGW) ? park_any : park_go) & k1_ready & ~(head_is_holds_read & ~col_pipe_empty)) begin
        head_direct = 1'b1;
      end
    end
  end

  assign k_dispatch = head_direct | head_park;

  // The queue head enters the table read stage even while an older activate
  // or precharge to its bank is parked or in the command pipeline, and reads
  // its table entry there once they have passed. Otherwise a chain of parked
  // commands behind a held read keeps the queue full after the read leaves
  // its check.
  logic cq_head_blocked;

  always_comb begin
    cq_head_blocked = ~cq_closed[cq_head] & (park_blocks(cq_mbank[cq_head], cq_idx[cq_head]) | ~table_ready(cq_mbank[cq_head]));
    c1_blocked = park_blocks(c1_mbank, c1_idx) | ~table_ready(c1_mbank);
    cq_pop = cq_candidate & c1_free;
    col_bypass = head_candidate & c1_free & (head_closed | table_ready(head_mbank));
  end

  assign c1_reread = c1_stale & ~c1_blocked;

  assign cq_push = head_open & head_is_col & ~col_bypass & ((cq_count != 2'd2) | cq_pop);
  assign col_dispatch = col_bypass | cq_push;
  assign c1_enter = cq_pop | col_bypass;
  assign dispatch = k_dispatch | col_dispatch;

  // The slot's tag goes to the east in two register stages, one at each end,
  // so the wire across the die has a cycle of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      rob_alloc <= 1'b0;
    end else begin
      rob_alloc <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    rob_alloc_slot <= dispatch_slot;
    rob_alloc_tag <= skid_tag[skid_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rob_count <= '0;
      dispatch_slot <= '0;
      barrier <= 1'b0;
    end else begin
      rob_count <= rob_count + (SLOT_W+1)'(dispatch) - (SLOT_W+1)'(rob_pop);
      if (dispatch) begin
        dispatch_slot <= (dispatch_slot == SLOT_W'(SLOTS - 1)) ? '0 : dispatch_slot + 1'b1;
      end
      if (head_direct & head_is_change) begin
        barrier <= 1'b1;
      end else if (cfg_done) begin
        barrier <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_by_pre <= '0;
    end else if (k_dispatch & head_is_bank_op) begin
      closed_by_pre[head_mbank] <= head_is_pre;
    end
  end

  logic park_enter;
  logic park_slot_free;

  // park_sel is as late as head_direct, and selects the command pipeline's
  // inputs, which end in its first stage's registers.
  assign park_sel = park_go & ~head_first;
  assign park_enter = park_sel & k1_ready;
  assign park_slot_free = park_valid[0] ? 1'b1 : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid[0] <= 1'b0;
      park_valid[1] <= 1'b0;
      park_first <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_park & (park_slot_free == 1'(p))) begin
          park_valid[p] <= 1'b1;
        end else if (park_enter & (park_pick == 1'(p))) begin
          park_valid[p] <= 1'b0;
        end
      end
      if (head_park & ~park_valid[0] & ~park_valid[1]) begin
        park_first <= park_slot_free;
      end else if (park_enter & (park_pick == park_first)) begin
        park_first <= ~park_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (head_park & (park_slot_free == 1'(p))) begin
        park_op[p] <= head_op;
        park_rank[p] <= head_rank;
        park_bank[p] <= head_bank;
        park_row[p] <= skid_row[skid_head];
        park_slot[p] <= dispatch_slot;
        park_idx[p] <= head_idx;
        park_age[p] <= (skid_age[skid_head] == '1) ? skid_age[skid_head] : skid_age[skid_head] + 1'b1;
      end else if (park_age[p] != '1) begin
        park_age[p] <= park_age[p] + 1'b1;
      end
    end
  end

  assign k_enter = park_enter | head_direct;
  assign k_op = park_sel ? park_op[park_pick] : head_op;
  assign k_rank = park_sel ? park_rank[park_pick] : head_rank;
  assign k_bank = park_sel ? park_bank[park_pick] : head_bank;
  assign k_row = park_sel ? park_row[park_pick] : skid_row[skid_head];
  assign k_reg = skid_reg[skid_head];
  assign k_value = skid_value[skid_head];
  assign k_slot = park_sel ? park_slot[park_pick] : dispatch_slot;
  assign k_age = park_sel ? park_age[park_pick] : skid_age[skid_head];
  assign k_inert = ~park_sel & head_inert;

  // A parked precharge passed by the head reads the command table for nothing
  // and reads it again when it enters. This keeps the table address off the
  // later selection.
  assign pre_candidate = park_go ? (park_op[park_pick] == OP_PRE) : (head_valid & head_is_pre);
  assign pre_candidate_bank = park_go ? park_mbank[park_pick] : head_mbank;

  // table read of the next column command, repeated until it enters
  assign col_table_read = c1_stale ? c1_reread : (cq_candidate | head_candidate);
  assign col_table_bank = c1_stale ? c1_mbank : (cq_candidate ? cq_mbank[cq_head] : head_mbank);

  // column queue
  logic head_rank_bad;

  assign head_rank_bad = head_rank & ~cfg_two_ranks;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_head <= 1'b0;
      cq_tail <= 1'b0;
      cq_count <= '0;
      cq_valid[0] <= 1'b0;
      cq_valid[1] <= 1'b0;
    end else begin
      cq_count <= cq_count + 2'(cq_push) - 2'(cq_pop);
      if (cq_push) begin
        cq_tail <= ~cq_tail;
      end
      if (cq_pop) begin
        cq_head <= ~cq_head;
      end
      for (int i = 0; i < 2; i++) begin
        if (cq_push & (cq_tail == 1'(i))) begin
          cq_valid[i] <= 1'b1;
        end else if (cq_pop & (cq_head == 1'(i))) begin
          cq_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (cq_push & (cq_tail == 1'(i))) begin
        cq_we[i] <= head_op == OP_WR;
        cq_mbank[i] <= head_mbank;
        cq_beat[i] <= skid_value[skid_head][5:0];
        cq_slot[i] <= dispatch_slot;
        cq_idx[i] <= head_idx;
        cq_rank_bad[i] <= head_rank_bad;
        cq_closed[i] <= head_closed;
      end
    end
  end

  // TABLE READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_live <= 1'b0;
      c1_stale <= 1'b0;
      c1_fresh <= 1'b0;
    end else begin
      if (c1_enter) begin
        c1_valid <= 1'b1;
        c1_live <= col_bypass | ~cq_head_blocked;
        c1_stale <= cq_pop & cq_head_blocked;
      end else if (c1_advance) begin
        c1_valid <= 1'b0;
        c1_live <= 1'b0;
      end else if (c1_reread) begin
        c1_live <= 1'b1;
        c1_stale <= 1'b0;
      end
      c1_fresh <= (c1_enter & (col_bypass | ~cq_head_blocked)) | c1_reread;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_pop) begin
      c1_we <= cq_we[cq_head];
      c1_mbank <= cq_mbank[cq_head];
      c1_beat <= cq_beat[cq_head];
      c1_slot <= cq_slot[cq_head];
      c1_idx <= cq_idx[cq_head];
      c1_rank_bad <= cq_rank_bad[cq_head];
      c1_closed <= cq_closed[cq_head];
      c1_late <= 1'b1;
    end else if (col_bypass) begin
      c1_we <= head_op == OP_WR;
      c1_mbank <= head_mbank;
      c1_beat <= skid_value[skid_head][5:0];
      c1_slot <= dispatch_slot;
      c1_idx <= head_idx;
      c1_rank_bad <= head_rank_bad;
      c1_closed <= head_closed;
      c1_late <= ~head_fresh;
    end
    if (c1_fresh) begin
      c1_frame_hold <= col_table_frame;
    end
  end

  assign c1_frame = c1_fresh ? col_table_frame : c1_frame_hold;
  assign c1_advance = c1_live & (~c2_valid | c2_pass);

  // WINDOW TIMERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (rst) begin
        window_left[b] <= '0;
      end else if (timer_set & (timer_bank == MBANK_W'(b))) begin
        window_left[b] <= timer_value;
      end else if (window_left[b] != '0) begin
        window_left[b] <= window_left[b] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      window_near[b] = window_left[b] <= TIMER_W'(1);
    end
  end

  // CHECK STAGE
  function automatic logic beat_ready(input logic [FRAME_W-1:0] frame, input logic [BEAT_W-1:0] beat);
    logic [CNT_W-1:0] count;
    count = fill_count[frame];
    return (count > CNT_W'(beat)) | ((count == CNT_W'(beat)) & fill_inc[frame]);
  endfunction

  logic [MBANK_W-1:0] check_mbank;
  logic [FRAME_W-1:0] check_frame;
  logic [BEAT_W-1:0]  check_beat;

  assign check_mbank = c1_advance ? c1_mbank : c2_mbank;
  assign check_frame = c1_advance ? c1_frame : c2_frame;
  assign check_beat = c1_advance ? c1_beat : c2_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_first <= 1'b0;
    end else begin
      if (c1_advance) begin
        c2_valid <= 1'b1;
      end else if (c2_pass) begin
        c2_valid <= 1'b0;
      end
      c2_first <= c1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      c2_we <= c1_we;
      c2_mbank <= c1_mbank;
      c2_beat <= c1_beat;
      c2_slot <= c1_slot;
      c2_idx <= c1_idx;
      c2_rank_bad <= c1_rank_bad;
      c2_late <= c1_late | ~c1_fresh;
      c2_frame <= c1_frame;
      c2_open <= bank_open[c1_mbank] & ~c1_closed;
    end
    c2_window_ok <= window_near[check_mbank];
    c2_fill_ok <= beat_ready(check_frame, check_beat);
  end

  // A read that accesses its bank needs a free read data word.
  assign c2_pass = c2_valid & (c2_rank_bad | ~c2_open | (c2_window_ok & c2_fill_ok & (c2_we | word_space)));

  assign col_issue = c2_pass;
  assign col_access = c2_pass & ~c2_rank_bad & c2_open;
  assign col_we = c2_we;
  assign col_frame = c2_frame;
  assign col_beat = c2_beat;
  assign col_slot = c2_slot;
  assign col_status = c2_rank_bad ? ST_BAD_COMMAND : (c2_open ? ST_OK : ST_BANK_CLOSED);
  assign wdata_pop = c2_pass & c2_we;
  assign mark_dirty = col_access & c2_we;
  assign mark_frame = c2_frame;

  // HELD COMMANDS
  // A command counts as held when it was accepted fewer than WINDOW cycles
  // after the activate that opened its bank, or finds its beat missing. The
  // window part is sampled two cycles after acceptance. By then an older
  // activate of the bank has either set its timer or still waits in the
  // command pipeline, the parking buffer or the skid buffer, and there its
  // age gives the timer it would set. The bank's older activates and
  // precharges are followed in their order, which each bank keeps: the
  // command pipeline's decision stage, its compare stage, the older and
  // younger parked entries, the skid buffer's head and tail. An activate
  // opens the bank only after a precharge of it, or first when the bank is
  // closed; one of an open bank is refused and starts no window.
  logic               early [1 << IDX_W];
  logic               seen_valid [3];
  logic [MBANK_W-1:0] seen_mbank [3];
  logic [IDX_W-1:0]   seen_idx [3];
  logic               early_sample;
  logic               early_now;
  logic               held;

  function automatic logic recent(input logic [WAIT_W-1:0] age);
    return age <= WAIT_W'(cfg_window) + WAIT_W'(1);
  endfunction

  logic               member [6];
  logic               member_pre [6];
  logic               member_recent [6];
  logic               seen_closed;
  logic               seen_opened;
  logic               seen_opened_recent;
  logic [MBANK_W-1:0] seen_bank;
  logic [IDX_W-1:0]   seen_order;
  logic               seen_park [2];
  logic               seen_skid [2];

  assign seen_bank = seen_mbank[2];
  assign seen_order = seen_idx[2];
  assign seen_park[0] = park_first;
  assign seen_park[1] = ~park_first;
  assign seen_skid[0] = skid_head;
  assign seen_skid[1] = ~skid_head;

  always_comb begin
    member[0] = k2_bank_valid & (k2_mbank == seen_bank);
    member_pre[0] = k2_pre;
    member_recent[0] = k2_recent;
    member[1] = k1_bank_valid & (k1_mbank == seen_bank);
    member_pre[1] = k1_pre;
    member_recent[1] = k1_recent;
    for (int j = 0; j < 2; j++) begin
      member[2+j] = park_valid[seen_park[j]] & (park_mbank[seen_park[j]] == seen_bank)
                  & older(park_idx[seen_park[j]], seen_order);
      member_pre[2+j] = park_op[seen_park[j]] == OP_PRE;
      member_recent[2+j] = recent(park_age[seen_park[j]]);
      member[4+j] = skid_valid[seen_skid[j]]
                  & ((skid_op[seen_skid[j]] == OP_ACT) | (skid_op[seen_skid[j]] == OP_PRE))
                  & ({skid_rank[seen_skid[j]], skid_bank[seen_skid[j]]} == seen_bank)
                  & older(skid_idx[seen_skid[j]], seen_order);
      member_pre[4+j] = skid_op[seen_skid[j]] == OP_PRE;
      member_recent[4+j] = recent(skid_age[seen_skid[j]]);
    end
    seen_closed = ~bank_open[seen_bank];
    seen_opened = 1'b0;
    seen_opened_recent = 1'b0;
    for (int j = 0; j < 6; j++) begin
      if (member[j]) begin
        if (member_pre[j]) begin
          seen_closed = 1'b1;
        end else if (seen_closed) begin
          seen_closed = 1'b0;
          seen_opened = 1'b1;
          seen_opened_recent = member_recent[j];
        end
      end
    end
    early_sample = seen_opened ? seen_opened_recent
                               : ((window_left[seen_bank] != '0) | ~bank_open[seen_bank]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid[0] <= 1'b0;
      seen_valid[1] <= 1'b0;
      seen_valid[2] <= 1'b0;
    end else begin
      seen_valid[0] <= accept;
      seen_valid[1] <= seen_valid[0];
      seen_valid[2] <= seen_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    seen_mbank[0] <= req_cmd[40:36];
    seen_idx[0] <= accept_idx;
    seen_mbank[1] <= seen_mbank[0];
    seen_idx[1] <= seen_idx[0];
    seen_mbank[2] <= seen_mbank[1];
    seen_idx[2] <= seen_idx[1];
    if (seen_valid[2]) begin
      early[seen_idx[2]] <= early_sample;
    end
  end

  assign early_now = c2_late ? early[c2_idx] : ~c2_window_ok;
  assign held = c2_valid & c2_first & ~c2_rank_bad & c2_open & (early_now | ~c2_fill_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      holds <= '0;
    end else if (held & (holds != '1)) begin
      holds <= holds + 1'b1;
    end
  end

  assign busy = ~col_pipe_empty;

endmodule
