// Frame directory, activate and precharge pipeline, victim choice and open-row tables.
module dmc_frame_alloc
  import dmc_pkg::*;
#(
  parameter int FRAME_BANKS = 8,
  parameter bit BANK_STAGE  = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_pin,

  // dispatch into the command pipeline
  input  logic                       k_enter,
  input  logic [3:0]                 k_op,
  input  logic                       k_rank,
  input  logic [3:0]                 k_bank,
  input  logic [ROW_W-1:0]           k_row,
  input  logic [3:0]                 k_reg,
  input  logic [15:0]                k_value,
  input  logic [SLOT_W-1:0]          k_slot,
  input  logic [WAIT_W-1:0]          k_age,
  input  logic                       k_inert,
  input  logic                       pre_candidate,
  input  logic [MBANK_W-1:0]         pre_candidate_bank,
  output logic                       k1_ready,
  output logic                       table_busy,
  output logic                       cmd_table_busy,
  output logic                       k1_bank_valid,
  output logic [MBANK_W-1:0]         k1_mbank,
  output logic                       k2_bank_valid,
  output logic [MBANK_W-1:0]         k2_mbank,
  output logic                       k1_pre,
  output logic                       k2_pre,
  output logic                       k1_recent,
  output logic                       k2_recent,
  output logic                       cfg_done,

  // configuration
  input  logic                       cfg_two_ranks,
  input  logic [4:0]                 cfg_row_bits,
  input  logic                       cfg_mapping,
  input  logic [9:0]                 cfg_window,
  input  logic [15:0]                holds,
  output logic                       cfg_we,
  output logic [3:0]                 cfg_reg,
  output logic [15:0]                cfg_value,

  // window timers
  output logic                       timer_set,
  output logic [MBANK_W-1:0]         timer_bank,
  output logic [TIMER_W-1:0]         timer_value,

  // column pipeline
  input  logic                       col_table_read,
  input  logic [MBANK_W-1:0]         col_table_bank,
  output logic [FRAME_W-1:0]         col_table_frame,
  output logic [31:0]                bank_open,
  output logic [4*FRAME_BANKS-1:0][CNT_W-1:0] fill_count,
  input  logic [4*FRAME_BANKS-1:0]   fill_inc,
  input  logic                       mark_dirty,
  input  logic [FRAME_W-1:0]         mark_frame,

  // reclaim, prefetch and drains
  output logic                       claim_valid,
  output logic [FRAME_W-1:0]         claim_frame,
  output logic                       pf_push,
  output logic [FRAME_W-1:0]         pf_frame,
  output logic [KEY_W-1:0]           pf_key,
  input  logic                       pf_space,
  output logic                       drain_push,
  output logic [FRAME_W-1:0]         drain_push_frame,
  output logic [KEY_W-1:0]           drain_push_key,
  output logic                       drain_start,
  output logic [FRAME_W-1:0]         drain_frame,
  output logic [KEY_W-1:0]           drain_key,
  input  logic                       drain_ready,
  input  logic                       drain_busy,
  input  logic [FRAME_W-1:0]         drain_busy_frame,

  // work in flight, for configuration changes
  input  logic                       others_busy,

  // command results
  output logic                       k_done,
  output logic [SLOT_W-1:0]          k_done_slot,
  output logic [2:0]                 k_done_status,
  output logic [15:0]                k_done_data,

  output logic                       few_clean
);

  localparam int NF = 4 * FRAME_BANKS;
  localparam int KEYSORT_W = 3 + RANK_W;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // DIRECTORY
  logic [NF-1:0]            dir_valid;
  logic [NF-1:0]            dir_open;
  logic [NF-1:0]            dir_dirty;
  logic [KEY_W-1:0]         dir_key [NF];
  logic [CNT_W-1:0]         dir_count [NF];
  logic [RANK_W-1:0]        dir_rank [NF];    // 0 for the frame closed last
  logic [31:0]              open_flag;

  assign bank_open = open_flag;

  for (genvar f = 0; f < NF; f++) begin : g_count
    assign fill_count[f] = dir_count[f];
  end

  // COMMAND PIPELINE, COMPARE STAGE
  logic                k1_valid;
  logic [3:0]          k1_op;
  logic                k1_rank;
  logic [3:0]          k1_bank;
  logic [ROW_W-1:0]    k1_row;
  logic [3:0]          k1_reg;
  logic [15:0]         k1_value;
  logic [SLOT_W-1:0]   k1_slot;
  logic [WAIT_W-1:0]   k1_age;
  logic                k1_fresh;
  logic                k1_inert;
  logic [FRAME_W-1:0]  k1_table_hold;
  logic [KEY_W-1:0]    k1_key;
  logic [NF-1:0]       k1_hit_vec;
  logic                k1_hit;
  logic [FRAME_W-1:0]  k1_hit_frame;
  logic                k1_advance;

  assign k1_key = {k1_rank, k1_bank, k1_row};

  always_comb begin
    k1_hit = 1'b0;
    k1_hit_frame = '0;
    for (int f = 0; f < NF; f++) begin
      k1_hit_vec[f] = dir_valid[f] & (dir_key[f] == k1_key);
      k1_hit = k1_hit | k1_hit_vec[f];
      k1_hit_frame = k1_hit_frame | (FRAME_W'(f) & {FRAME_W{k1_hit_vec[f]}});
    end
  end

  // COMMAND PIPELINE, DECISION STAGE
  logic                k2_valid;
  logic [3:0]          k2_op;
  logic                k2_rank;
  logic [3:0]          k2_bank;
  logic [ROW_W-1:0]    k2_row;
  logic [3:0]          k2_reg;
  logic [15:0]         k2_value;
  logic [SLOT_W-1:0]   k2_slot;
  logic [WAIT_W-1:0]   k2_age;
  logic                k2_inert;
  logic                k2_hit_q;
  logic [FRAME_W-1:0]  k2_hit_frame;
  logic [FRAME_W-1:0]  k2_pre_frame;
  logic                k2_hit;
  logic                k2_done;

  assign k1_advance = k1_valid & (~k2_valid | k2_done);
  assign k1_ready = ~k1_valid | k1_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      k1_valid <= 1'b0;
      k1_fresh <= 1'b0;
    end else begin
      if (k_enter) begin
        k1_valid <= 1'b1;
      end else if (k1_advance) begin
        k1_valid <= 1'b0;
      end
      k1_fresh <= k_enter;
    end
  end

  always_ff @(posedge clk) begin
    if (k_enter) begin
      k1_op <= k_op;
      k1_rank <= k_rank;
      k1_bank <= k_bank;
      k1_row <= k_row;
      k1_reg <= k_reg;
      k1_value <= k_value;
      k1_slot <= k_slot;
      k1_inert <= k_inert;
      k1_age <= (k_age == '1) ? k_age : k_age + 1'b1;
    end else if (k1_age != '1) begin
      k1_age <= k1_age + 1'b1;
    end
  end

  // command table read data, held while the stage waits
  /* verilator lint_off UNUSEDSIGNAL */
  // the tables keep only the frame in their low bits
  logic [TBL_W-1:0] cmd_table_rdata;
  logic [TBL_W-1:0] col_table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FRAME_W-1:0] cmd_frame;

  always_ff @(posedge clk) begin
    if (k1_fresh) begin
      k1_table_hold <= cmd_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k2_valid <= 1'b0;
    end else if (k1_advance) begin
      k2_valid <= 1'b1;
    end else if (k2_done) begin
      k2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (k1_advance) begin
      k2_op <= k1_op;
      k2_rank <= k1_rank;
      k2_bank <= k1_bank;
      k2_row <= k1_row;
      k2_reg <= k1_reg;
      k2_value <= k1_value;
      k2_slot <= k1_slot;
      k2_inert <= k1_inert;
      k2_age <= (k1_age == '1) ? k1_age : k1_age + 1'b1;
      k2_hit_q <= k1_hit;
      k2_hit_frame <= k1_hit_frame;
      k2_pre_frame <= k1_fresh ? cmd_frame : k1_table_hold;
    end else begin
      k2_hit_q <= k2_hit;
      if (k2_age != '1) begin
        k2_age <= k2_age + 1'b1;
      end
    end
  end

  logic k1_is_bank_op;
  logic k2_is_bank_op;

  assign k1_is_bank_op = (k1_op == OP_ACT) | (k1_op == OP_PRE);
  assign k2_is_bank_op = (k2_op == OP_ACT) | (k2_op == OP_PRE);
  // An activate that the decoder found refused in advance changes no table
  // entry, so no command of its bank waits for it.
  assign k1_bank_valid = k1_valid & k1_is_bank_op & ~k1_inert;
  assign k1_mbank = {k1_rank, k1_bank};
  assign k2_bank_valid = k2_valid & k2_is_bank_op & ~k2_inert;
  assign k2_mbank = {k2_rank, k2_bank};
  assign k1_pre = k1_valid & (k1_op == OP_PRE);
  assign k2_pre = k2_valid & (k2_op == OP_PRE);
  // accepted few enough cycles ago that a column command accepted two cycles
  // ago lies inside the window this command would start
  assign k1_recent = k1_age <= WAIT_W'(cfg_window) + WAIT_W'(1);
  assign k2_recent = k2_age <= WAIT_W'(cfg_window) + WAIT_W'(1);

  // READY VICTIMS
  // Two victims in different frame banks are kept ready. They are chosen from
  // the directory two cycles before use, and a frame can only leave the
  // eligible set by being opened, so each is checked against the frames
  // opened since. A bank whose best frame was opened at the last edge offers
  // its second best instead.
  logic [FRAME_W-1:0] victim_frame [2];
  logic               victim_valid [2];
  logic               victim_clean [2];
  logic               last_claim_valid;
  logic [FRAME_W-1:0] last_claim_frame;
  logic               last_open_valid;
  logic [FRAME_W-1:0] last_open_frame;

  logic [NF-1:0]      eligible;
  logic [NF-1:0]      clean;
  logic [FRAME_BANKS-1:0] bank_quiet;

  // A frame written again during its own drain waits for that drain to end,
  // so that it never has a running and a queued drain at once. The running
  // drain is taken a cycle late, which only holds a frame back for longer.
  logic [NF-1:0] drain_running;
  logic [NF-1:0] redirtied;

  always_ff @(posedge clk) begin
    for (int f = 0; f < NF; f++) begin
      drain_running[f] <= drain_busy & (drain_busy_frame == FRAME_W'(f));
    end
  end

  always_comb begin
    for (int f = 0; f < NF; f++) begin
      clean[f] = ~dir_valid[f] | ~dir_dirty[f];
      redirtied[f] = drain_running[f] & ~clean[f];
      eligible[f] = ~(dir_valid[f] & dir_open[f]) & (clean[f] | (dir_count[f] == 7'd64)) & ~redirtied[f];
    end
    for (int k = 0; k < FRAME_BANKS; k++) begin
      bank_quiet[k] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (dir_valid[4*k+s] & (dir_open[4*k+s] | (dir_count[4*k+s] != 7'd64))) begin
          bank_quiet[k] = 1'b0;
        end
      end
    end
  end

  // stage A, best and second best frame of each bank
  logic [KEYSORT_W-1:0] frame_sort [NF];
  logic [KEYSORT_W-1:0] bank_best_sort [FRAME_BANKS];
  logic [1:0]           bank_best_slot [FRAME_BANKS];
  logic [KEYSORT_W-1:0] bank_next_sort [FRAME_BANKS];
  logic [1:0]           bank_next_slot [FRAME_BANKS];

  // Open and empty frames are given the greatest rank before the compare, so
  // that empty frames are taken in frame order. An empty frame always ranks
  // above every closed row, so the forced rank never hides a row's order.
  always_comb begin
    for (int f = 0; f < NF; f++) begin
      frame_sort[f] = {eligible[f], clean[f], bank_quiet[f/4], dir_rank[f] | {RANK_W{~dir_valid[f] | dir_open[f]}}};
    end
  end

  // The second best of a bank is the loser of the winning pair or the winner
  // of the other pair. Both compares run beside the final one.
  for (genvar k = 0; k < FRAME_BANKS; k++) begin : g_bank_best
    logic [KEYSORT_W-1:0] pair_sort [2];
    logic                 pair_slot [2];
    logic [KEYSORT_W-1:0] loser_sort [2];
    logic                 upper_wins;
    logic [1:0]           cross_wins;
    logic [KEYSORT_W-1:0] best_sort;
    logic [1:0]           best_slot;
    logic [KEYSORT_W-1:0] next_sort;
    logic [1:0]           next_slot;

    assign pair_slot[0] = frame_sort[4*k+1] > frame_sort[4*k];
    assign pair_sort[0] = pair_slot[0] ? frame_sort[4*k+1] : frame_sort[4*k];
    assign loser_sort[0] = pair_slot[0] ? frame_sort[4*k] : frame_sort[4*k+1];
    assign pair_slot[1] = frame_sort[4*k+3] > frame_sort[4*k+2];
    assign pair_sort[1] = pair_slot[1] ? frame_sort[4*k+3] : frame_sort[4*k+2];
    assign loser_sort[1] = pair_slot[1] ? frame_sort[4*k+2] : frame_sort[4*k+3];
    assign upper_wins = pair_sort[1] > pair_sort[0];
    assign cross_wins[0] = loser_sort[0] > pair_sort[1];
    assign cross_wins[1] = loser_sort[1] > pair_sort[0];

    assign best_slot = upper_wins ? {1'b1, pair_slot[1]} : {1'b0, pair_slot[0]};
    assign best_sort = upper_wins ? pair_sort[1] : pair_sort[0];

    always_comb begin
      if (upper_wins) begin
        next_sort = cross_wins[1] ? loser_sort[1] : pair_sort[0];
        next_slot = cross_wins[1] ? {1'b1, ~pair_slot[1]} : {1'b0, pair_slot[0]};
      end else begin
        next_sort = cross_wins[0] ? loser_sort[0] : pair_sort[1];
        next_slot = cross_wins[0] ? {1'b0, ~pair_slot[0]} : {1'b1, pair_slot[1]};
      end
    end

    always_ff @(posedge clk) begin
      bank_best_sort[k] <= best_sort;
      bank_best_slot[k] <= best_slot;
      bank_next_sort[k] <= next_sort;
      bank_next_slot[k] <= next_slot;
    end
  end

  // stage B, best and second best bank
  logic [KEYSORT_W-1:0]   masked_sort [FRAME_BANKS];
  logic [1:0]             masked_slot [FRAME_BANKS];
  logic [FRAME_BANKS-1:0] is_best;
  logic [FRAME_BANKS-1:0] is_second;
  logic                   beats [FRAME_BANKS][FRAME_BANKS];
  logic [FRAME_W-1:0]     best_frame;
  logic [FRAME_W-1:0]     second_frame;
  logic                   best_clean;
  logic                   second_clean;
  logic                   best_found;
  logic                   second_found;

  always_comb begin
    for (int k = 0; k < FRAME_BANKS; k++) begin
      if (last_open_valid & (last_open_frame == FRAME_W'({3'(k), bank_best_slot[k]}))) begin
        masked_sort[k] = bank_next_sort[k];
        masked_slot[k] = bank_next_slot[k];
      end else begin
        masked_sort[k] = bank_best_sort[k];
        masked_slot[k] = bank_best_slot[k];
      end
    end
    for (int i = 0; i < FRAME_BANKS; i++) begin
      for (int j = 0; j < FRAME_BANKS; j++) begin
        beats[i][j] = (masked_sort[i] > masked_sort[j]) | ((masked_sort[i] == masked_sort[j]) & (i < j));
      end
    end
    for (int i = 0; i < FRAME_BANKS; i++) begin
      is_best[i] = masked_sort[i][KEYSORT_W-1];
      for (int j = 0; j < FRAME_BANKS; j++) begin
        if (j != i) begin
          is_best[i] = is_best[i] & beats[i][j];
        end
      end
    end
    for (int i = 0; i < FRAME_BANKS; i++) begin
      is_second[i] = masked_sort[i][KEYSORT_W-1] & ~is_best[i];
      for (int j = 0; j < FRAME_BANKS; j++) begin
        if (j != i) begin
          is_second[i] = is_second[i] & (beats[i][j] | is_best[j]);
        end
      end
    end
    best_frame = '0;
    second_frame = '0;
    best_clean = 1'b0;
    second_clean = 1'b0;
    for (int k = 0; k < FRAME_BANKS; k++) begin
      best_frame = best_frame | ({3'(k), masked_slot[k]} & {FRAME_W{is_best[k]}});
      second_frame = second_frame | ({3'(k), masked_slot[k]} & {FRAME_W{is_second[k]}});
      best_clean = best_clean | (masked_sort[k][KEYSORT_W-2] & is_best[k]);
      second_clean = second_clean | (masked_sort[k][KEYSORT_W-2] & is_second[k]);
    end
    best_found = |is_best;
    second_found = |is_second;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid[0] <= 1'b0;
      victim_valid[1] <= 1'b0;
    end else begin
      victim_valid[0] <= best_found;
      victim_valid[1] <= second_found;
    end
  end

  always_ff @(posedge clk) begin
    victim_frame[0] <= best_frame;
    victim_frame[1] <= second_frame;
    victim_clean[0] <= best_clean;
    victim_clean[1] <= second_clean;
  end

  // RECENT DRAINS
  // The ready victims miss the last two cycles of directory changes. A drain
  // started in that time has made its frame clean, so a victim seen dirty is
  // taken as clean when its drain is among them.
  logic               drain_recent_valid [2];
  logic [FRAME_W-1:0] drain_recent_frame [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_recent_valid[0] <= 1'b0;
      drain_recent_valid[1] <= 1'b0;
    end else begin
      drain_recent_valid[0] <= drain_start;
      drain_recent_valid[1] <= drain_recent_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    drain_recent_frame[0] <= drain_frame;
    drain_recent_frame[1] <= drain_recent_frame[0];
  end

  // DECISION
  logic [KEY_W-1:0]    k2_key;
  logic [MBANK_W-1:0]  k2_mb;
  logic                rank_bad;
  logic                row_bad;
  logic                any_closed;
  logic                victim_usable [2];
  logic                victim_dirty [2];
  logic                victim_drained [2];
  logic [KEY_W-1:0]    victim_key [2];
  logic                use_victim;
  logic                use_second;
  logic [FRAME_W-1:0]  victim;
  logic                victim_is_dirty;
  logic                any_dirty;
  logic                any_open_bank;
  logic                value_bad;
  logic                reg_bad;

  assign k2_key = {k2_rank, k2_bank, k2_row};
  assign k2_mb = {k2_rank, k2_bank};
  assign k2_hit = k2_hit_q & ~(last_claim_valid & (last_claim_frame == k2_hit_frame));
  assign rank_bad = k2_rank & ~cfg_two_ranks;
  assign row_bad = (ROW_W'(k2_row) >> cfg_row_bits) != '0;
  assign any_closed = |(~(dir_valid & dir_open));
  assign any_dirty = |(dir_valid & dir_dirty);
  assign any_open_bank = |open_flag;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      victim_drained[v] = (drain_recent_valid[0] & (drain_recent_frame[0] == victim_frame[v]))
                        | (drain_recent_valid[1] & (drain_recent_frame[1] == victim_frame[v]));
      victim_dirty[v] = ~victim_clean[v] & ~victim_drained[v];
      victim_usable[v] = victim_valid[v] & ~(last_open_valid & (last_open_frame == victim_frame[v])) & pf_space;
      victim_key[v] = dir_key[victim_frame[v]];
    end
  end

  // RECENTLY CLOSED FRAMES
  // A frame closed in the last two cycles is not yet among the ready victims.
  // It is taken, as the most recently used, only when neither ready victim
  // can be, so that a miss behind the precharge that frees its frame is not
  // held for the victim pipeline. Its eligibility is taken at the precharge,
  // and a frame opened since is left out as the ready victims are.
  logic               closed_valid [2];
  logic [FRAME_W-1:0] closed_frame [2];
  logic               closed_eligible [2];
  logic               closing_eligible;
  logic               closed_usable [2];
  logic               closed_dirty [2];
  logic [KEY_W-1:0]   closed_key [2];
  logic               use_closed;
  logic               use_older;
  logic [FRAME_W-1:0] ready_frame;
  logic [FRAME_W-1:0] recent_frame;
  logic               ready_dirty;
  logic               recent_dirty;
  logic [KEY_W-1:0]   ready_key;
  logic [KEY_W-1:0]   recent_key;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      closed_usable[c] = closed_valid[c] & closed_eligible[c] & ~(last_open_valid & (last_open_frame == closed_frame[c])) & pf_space;
      closed_dirty[c] = ~clean[closed_frame[c]];
      closed_key[c] = dir_key[closed_frame[c]];
    end
  end

  assign closing_eligible = (clean[k2_pre_frame] | (dir_count[k2_pre_frame] == 7'd64)) & ~redirtied[k2_pre_frame];

  assign use_victim = victim_usable[0] | victim_usable[1] | closed_usable[0] | closed_usable[1];
  assign use_second = ~victim_usable[0];
  assign use_closed = ~victim_usable[0] & ~victim_usable[1];
  assign use_older = closed_usable[1];

  assign ready_frame = use_second ? victim_frame[1] : victim_frame[0];
  assign ready_dirty = use_second ? victim_dirty[1] : victim_dirty[0];
  assign ready_key = use_second ? victim_key[1] : victim_key[0];
  assign recent_frame = use_older ? closed_frame[1] : closed_frame[0];
  assign recent_dirty = use_older ? closed_dirty[1] : closed_dirty[0];
  assign recent_key = use_older ? closed_key[1] : closed_key[0];

  assign victim = use_closed ? recent_frame : ready_frame;
  assign victim_is_dirty = use_closed ? recent_dirty : ready_dirty;
  assign drain_push_key = use_closed ? recent_key : ready_key;

  // register and value checks
  always_comb begin
    reg_bad = 1'b0;
    value_bad = 1'b0;
    case (k2_reg)
      REG_GEOMETRY: begin
        value_bad = ((k2_value & 16'he0fe) != '0) | (k2_value[12:8] < 5'd12) | (k2_value[12:8] > 5'd18);
      end
      REG_MAPPING: begin
        value_bad = k2_value[15:1] != '0;
      end
      REG_WINDOW: begin
        value_bad = (k2_value[15:10] != '0) | (k2_value[9:0] < WINDOW_MIN);
      end
      REG_HOLDS: begin
        value_bad = 1'b1;
      end
      REG_FRAMES: begin
        value_bad = 1'b1;
      end
      default: begin
        reg_bad = 1'b1;
      end
    endcase
  end

  logic [15:0] read_value;

  always_comb begin
    case (k2_reg)
      REG_GEOMETRY: read_value = {3'b0, cfg_row_bits, 7'b0, cfg_two_ranks};
      REG_MAPPING:  read_value = {15'b0, cfg_mapping};
      REG_WINDOW:   read_value = {6'b0, cfg_window};
      REG_HOLDS:    read_value = holds;
      default:      read_value = 16'(4 * FRAME_BANKS);
    endcase
  end

  logic               act_ok;
  logic               act_hit;
  logic               act_claim;
  logic               pre_close;
  logic               cfg_flush;
  logic               cfg_write;
  logic               k2_wait;
  logic [2:0]         status;
  logic [15:0]        data;
  logic               is_config_change;

  assign is_config_change = (k2_op == OP_CFGW) & ((k2_reg == REG_GEOMETRY) | (k2_reg == REG_MAPPING));

  always_comb begin
    status = ST_OK;
    data = '0;
    act_hit = 1'b0;
    act_claim = 1'b0;
    pre_close = 1'b0;
    cfg_flush = 1'b0;
    cfg_write = 1'b0;
    k2_wait = 1'b0;
    case (k2_op)
      OP_ACT: begin
        if (rank_bad | row_bad) begin
          status = ST_BAD_COMMAND;
        end else if (open_flag[k2_mb]) begin
          status = ST_BANK_OPEN;
        end else if (k2_hit) begin
          act_hit = 1'b1;
        end else if (~any_closed) begin
          status = ST_NO_FRAME;
        end else if (use_victim) begin
          act_claim = 1'b1;
        end else begin
          k2_wait = 1'b1;
        end
      end
      OP_PRE: begin
        if (rank_bad) begin
          status = ST_BAD_COMMAND;
        end else if (open_flag[k2_mb]) begin
          pre_close = 1'b1;
        end
      end
      OP_CFGR: begin
        if (reg_bad) begin
          status = ST_BAD_COMMAND;
        end else begin
          data = read_value;
        end
      end
      OP_CFGW: begin
        if (reg_bad | value_bad) begin
          status = ST_BAD_COMMAND;
        end else if (is_config_change & any_open_bank) begin
          status = ST_CONFIG_BUSY;
        end else if (is_config_change & (others_busy | any_dirty)) begin
          k2_wait = 1'b1;
        end else begin
          cfg_write = 1'b1;
          cfg_flush = is_config_change;
        end
      end
      default: begin
        status = ST_BAD_COMMAND;
      end
    endcase
  end

  assign k2_done = k2_valid & ~k2_wait;
  assign act_ok = k2_done & (act_hit | act_claim);
  assign cfg_we = k2_done & cfg_write;
  assign cfg_reg = k2_reg;
  assign cfg_value = k2_value;
  assign cfg_done = k2_done & is_config_change;

  assign k_done = k2_done;
  assign k_done_slot = k2_slot;
  assign k_done_status = status;
  assign k_done_data = data;

  // claims, prefetches and drains
  logic [FRAME_W-1:0] act_frame;
  logic               dirty_claim;
  logic [NF-1:0]      drain_candidates;
  logic               drain_candidate_found;
  logic [FRAME_W-1:0] drain_candidate;
  logic               background_drain;

  assign act_frame = act_hit ? k2_hit_frame : victim;
  assign claim_valid = k2_done & act_claim;
  assign claim_frame = victim;
  assign dirty_claim = claim_valid & victim_is_dirty;
  assign drain_push = dirty_claim;
  assign drain_push_frame = victim;
  assign pf_push = claim_valid;
  assign pf_frame = victim;
  assign pf_key = k2_key;

  always_comb begin
    drain_candidate_found = 1'b0;
    drain_candidate = '0;
    for (int f = NF - 1; f >= 0; f--) begin
      drain_candidates[f] = dir_valid[f] & dir_dirty[f] & ~dir_open[f] & (dir_count[f] == 7'd64) & ~drain_running[f];
      if (drain_candidates[f]) begin
        drain_candidate_found = 1'b1;
        drain_candidate = FRAME_W'(f);
      end
    end
  end

  // Background drains run only while no claimed frame waits for its drain,
  // and not beside an activate, which may claim the same frame. A frame
  // written during its own drain waits for that drain to end, since the
  // engine can start the next drain while one still takes beats. The term
  // comes from a register, at the head of the path to the sequencer.
  if (BANK_STAGE) begin : g_drain_stage
    // On the long die the search and the key it selects are registered, and the frame found is
    // checked again when its drain starts, because a claim, an activate or a write may have
    // changed it in between. A claim always opens the frame, so a key that changed never passes.
    logic               search_found;
    logic [FRAME_W-1:0] search_frame;
    logic [KEY_W-1:0]   search_key;

    always_ff @(posedge clk) begin
      if (rst) begin
        search_found <= 1'b0;
      end else begin
        search_found <= drain_candidate_found;
      end
    end

    always_ff @(posedge clk) begin
      search_frame <= drain_candidate;
      search_key <= dir_key[drain_candidate];
    end

    assign background_drain = drain_ready & search_found & drain_candidates[search_frame]
                            & ~(k2_valid & (k2_op == OP_ACT));
    assign drain_frame = search_frame;
    assign drain_key = search_key;
  end else begin : g_drain_search
    assign background_drain = drain_ready & drain_candidate_found & ~(k2_valid & (k2_op == OP_ACT));
    assign drain_frame = drain_candidate;
    assign drain_key = dir_key[drain_candidate];
  end
  assign drain_start = background_drain;

  // window timer of the activated bank
  logic [TIMER_W:0] window_left;

  assign window_left = (TIMER_W+1)'(cfg_window) + 1'b1 - (TIMER_W+1)'(k2_age);
  assign timer_set = act_ok;
  assign timer_bank = k2_mb;
  assign timer_value = window_left[TIMER_W] ? '0 : window_left[TIMER_W-1:0];

  // DIRECTORY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      dir_valid <= '0;
      dir_open <= '0;
      dir_dirty <= '0;
      open_flag <= '0;
      last_claim_valid <= 1'b0;
      last_open_valid <= 1'b0;
      closed_valid[0] <= 1'b0;
      closed_valid[1] <= 1'b0;
    end else begin
      last_claim_valid <= claim_valid;
      last_open_valid <= act_ok;
      closed_valid[0] <= k2_done & pre_close;
      closed_valid[1] <= closed_valid[0];
      if (k2_done & cfg_flush) begin
        dir_valid <= '0;
      end
      if (act_ok) begin
        open_flag[k2_mb] <= 1'b1;
      end
      if (k2_done & pre_close) begin
        open_flag[k2_mb] <= 1'b0;
      end
      for (int f = 0; f < NF; f++) begin
        if (claim_valid & (victim == FRAME_W'(f))) begin
          dir_valid[f] <= 1'b1;
          dir_open[f] <= 1'b1;
          dir_dirty[f] <= 1'b0;
        end else begin
          if (act_ok & act_hit & (k2_hit_frame == FRAME_W'(f))) begin
            dir_open[f] <= 1'b1;
          end
          if (k2_done & pre_close & (k2_pre_frame == FRAME_W'(f))) begin
            dir_open[f] <= 1'b0;
          end
          if (mark_dirty & (mark_frame == FRAME_W'(f))) begin
            dir_dirty[f] <= 1'b1;
          end else if (drain_start & (drain_frame == FRAME_W'(f))) begin
            dir_dirty[f] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      last_claim_frame <= victim;
    end
    if (act_ok) begin
      last_open_frame <= act_frame;
    end
    closed_frame[0] <= k2_pre_frame;
    closed_frame[1] <= closed_frame[0];
    closed_eligible[0] <= closing_eligible;
    closed_eligible[1] <= closed_eligible[0];
    for (int f = 0; f < NF; f++) begin
      if (claim_valid & (victim == FRAME_W'(f))) begin
        dir_key[f] <= k2_key;
        dir_count[f] <= '0;
      end else if (fill_inc[f]) begin
        dir_count[f] <= dir_count[f] + 1'b1;
      end
    end
  end

  // RECENCY RANKS
  // The ranks stay a permutation of the frames. A closing frame takes rank 0
  // and every frame below its old rank moves up by one, open and empty frames
  // included.
  logic [RANK_W-1:0] closing_rank;

  assign closing_rank = dir_rank[k2_pre_frame];

  always_ff @(posedge clk) begin
    for (int f = 0; f < NF; f++) begin
      if (rst) begin
        dir_rank[f] <= RANK_W'(NF - 1 - f);
      end else if (k2_done & pre_close) begin
        if (k2_pre_frame == FRAME_W'(f)) begin
          dir_rank[f] <= '0;
        end else if (dir_rank[f] < closing_rank) begin
          dir_rank[f] <= dir_rank[f] + 1'b1;
        end
      end
    end
  end

  // clean closed frames for the request throttle
  logic [NF-1:0] clean_closed;
  logic          two_clean;

  always_comb begin
    logic seen_one;
    seen_one = 1'b0;
    two_clean = 1'b0;
    for (int f = 0; f < NF; f++) begin
      clean_closed[f] = eligible[f] & clean[f];
      two_clean = two_clean | (seen_one & clean_closed[f]);
      seen_one = seen_one | clean_closed[f];
    end
  end

  always_ff @(posedge clk) begin
    few_clean <= ~two_clean;
  end

  // OPEN-ROW TABLES
  logic               table_write;
  logic [MBANK_W-1:0] table_write_bank;
  logic [FRAME_W-1:0] table_write_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= act_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (act_ok) begin
      table_write_bank <= k2_mb;
      table_write_frame <= act_frame;
    end
  end

  assign table_busy = table_write;

  // The read of a precharge entering the command pipeline goes ahead of a
  // table write, which waits in the pending register, so a precharge behind
  // a burst of activates is not held for their writes. The read takes the
  // frame of a pending or colliding write to its own bank.
  logic               cmd_read;
  logic               cmd_write;
  logic               pending_write;
  logic [MBANK_W-1:0] pending_bank;
  logic [FRAME_W-1:0] pending_frame;
  logic               write_hit;
  logic               pending_hit;
  logic               forward_valid;
  logic [FRAME_W-1:0] forward_frame;

  assign cmd_table_busy = pending_write & table_write;
  assign cmd_read = pre_candidate & ~cmd_table_busy;
  assign cmd_write = (pending_write | table_write) & ~cmd_read;
  assign write_hit = table_write & (table_write_bank == pre_candidate_bank);
  assign pending_hit = pending_write & (pending_bank == pre_candidate_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= table_write ? (pending_write | cmd_read) : (pending_write & cmd_read);
    end
  end

  always_ff @(posedge clk) begin
    if (table_write & (pending_write | cmd_read)) begin
      pending_bank <= table_write_bank;
      pending_frame <= table_write_frame;
    end
    forward_valid <= write_hit | pending_hit;
    forward_frame <= write_hit ? table_write_frame : pending_frame;
  end

  assign cmd_frame = forward_valid ? forward_frame : cmd_table_rdata[FRAME_W-1:0];

  // pre_candidate arrives late from the decoder's parking choice, which is
  // on the dispatch path, and selects the port's address as well as before.
  dmc_table_sram u_cmd_table (
    .clk   (clk),
    .ce    (cmd_read | cmd_write),
    .we    (cmd_write),
    .addr  (cmd_write ? (pending_write ? pending_bank : table_write_bank) : pre_candidate_bank),
    .wdata ({(TBL_W-FRAME_W)'(0), pending_write ? pending_frame : table_write_frame}),
    .rdata (cmd_table_rdata)
  );

  dmc_table_sram u_col_table (
    .clk   (clk),
    .ce    (table_write | col_table_read),
    .we    (table_write),
    .addr  (table_write ? table_write_bank : col_table_bank),
    .wdata ({(TBL_W-FRAME_W)'(0), table_write_frame}),
    .rdata (col_table_rdata)
  );

  assign col_table_frame = col_table_rdata[FRAME_W-1:0];

endmodule
