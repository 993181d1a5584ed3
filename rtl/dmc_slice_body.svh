// Body of the slice, shared by both levels.

  localparam int NF = 4 * FRAME_BANKS;

  // RESET AT THE PINS
  logic rst_pin;

  always_ff @(posedge clk) begin
    rst_pin <= ~rst_n;
  end

  assign scan_out = '0;

  // INTERCONNECT
  logic                 k_enter;
  logic [3:0]           k_op;
  logic                 k_rank;
  logic [3:0]           k_bank;
  logic [ROW_W-1:0]     k_row;
  logic [3:0]           k_reg;
  logic [15:0]          k_value;
  logic [SLOT_W-1:0]    k_slot;
  logic [WAIT_W-1:0]    k_age;
  logic                 pre_candidate;
  logic [MBANK_W-1:0]   pre_candidate_bank;
  logic                 k1_ready;
  logic                 table_busy;
  logic                 cmd_table_busy;
  logic                 k_inert;
  logic                 k1_pre;
  logic                 k2_pre;
  logic                 k1_recent;
  logic                 k2_recent;
  logic                 k1_bank_valid;
  logic [MBANK_W-1:0]   k1_mbank;
  logic                 k2_bank_valid;
  logic [MBANK_W-1:0]   k2_mbank;
  logic                 cfg_done;
  logic                 cfg_we;
  logic [3:0]           cfg_reg;
  logic [15:0]          cfg_value;
  logic                 cfg_two_ranks;
  logic [4:0]           cfg_row_bits;
  logic                 cfg_mapping;
  logic [9:0]           cfg_window;
  logic [15:0]          holds;
  logic                 timer_set;
  logic [MBANK_W-1:0]   timer_bank;
  logic [TIMER_W-1:0]   timer_value;
  logic                 col_table_read;
  logic [MBANK_W-1:0]   col_table_bank;
  logic [FRAME_W-1:0]   col_table_frame;
  logic [31:0]          bank_open;
  logic [NF-1:0][CNT_W-1:0] fill_count;
  logic [NF-1:0]        fill_inc;
  logic                 mark_dirty;
  logic [FRAME_W-1:0]   mark_frame;
  logic                 col_issue;
  logic                 col_access;
  logic                 col_we;
  logic [FRAME_W-1:0]   col_frame;
  logic [BEAT_W-1:0]    col_beat;
  logic [SLOT_W-1:0]    col_slot;
  logic [2:0]           col_status;
  logic [DATA_W-1:0]    col_wdata;
  logic                 rob_alloc;
  logic [SLOT_W-1:0]    rob_alloc_slot;
  logic [TAG_W-1:0]     rob_alloc_tag;
  logic                 rob_pop;
  logic                 word_claim;
  logic                 word_space;
  logic                 few_clean;
  logic                 drain_starved;
  logic                 decoder_busy;
  logic                 claim_valid;
  logic [FRAME_W-1:0]   claim_frame;
  logic                 pf_push;
  logic [FRAME_W-1:0]   pf_frame;
  logic [KEY_W-1:0]     pf_key;
  logic                 pf_space;
  logic                 drain_push;
  logic [FRAME_W-1:0]   drain_push_frame;
  logic [KEY_W-1:0]     drain_push_key;
  logic                 drain_start;
  logic [FRAME_W-1:0]   drain_frame;
  logic [KEY_W-1:0]     drain_key;
  logic                 drain_ready;
  logic                 others_busy;
  logic                 k_done;
  logic [SLOT_W-1:0]    k_done_slot;
  logic [2:0]           k_done_status;
  logic [15:0]          k_done_data;
  logic                 pf_sent;
  logic [FRAME_W-1:0]   pf_sent_frame;
  logic                 pf_sent_discard;
  logic                 queue_space;
  logic                 fill_valid;
  logic [FRAME_W-1:0]   fill_frame;
  logic [BEAT_W-1:0]    fill_beat;
  logic                 fill_discard;
  logic [DATA_W-1:0]    fill_data;
  logic                 fill_take;
  logic                 fill_seq_busy;
  logic                 drain_go;
  logic [FRAME_W-1:0]   drain_go_frame;
  logic                 drain_pause;
  logic [FRAME_W-1:0]   drain_busy_frame;
  logic [NF-1:0]        drain_held;
  logic                 drain_busy;
  logic [6:0]           drain_busy_beats;
  logic                 drain_valid;
  logic [BEAT_W-1:0]    drain_beat;
  logic [DATA_W-1:0]    drain_data;
  logic                 wb_busy;
  logic                 col_done;
  logic [SLOT_W-1:0]    col_done_slot;
  logic                 col_done_read;
  logic [2:0]           col_done_status;
  logic [DATA_W-1:0]    col_done_data;
  logic                 bank_fill_busy;
  logic                 crossbar_busy;
  logic                 stage_issue;
  logic                 stage_access;
  logic                 stage_we;
  logic [FRAME_W-1:0]   stage_frame;
  logic [BEAT_W-1:0]    stage_beat;
  logic [SLOT_W-1:0]    stage_slot;
  logic [2:0]           stage_status;
  logic [DATA_W-1:0]    stage_wdata;

  assign others_busy = decoder_busy | crossbar_busy | fill_seq_busy | bank_fill_busy | wb_busy;
  assign word_claim = col_access & ~col_we;

  // COMMAND DECODER
  dmc_cmd_decoder #(
    .FRAME_BANKS (FRAME_BANKS)
  ) u_decoder (
    .clk                (clk),
    .rst_pin            (rst_pin),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_cmd            (req_cmd),
    .req_wdata          (req_wdata),
    .k_enter            (k_enter),
    .k_op               (k_op),
    .k_rank             (k_rank),
    .k_bank             (k_bank),
    .k_row              (k_row),
    .k_reg              (k_reg),
    .k_value            (k_value),
    .k_slot             (k_slot),
    .k_age              (k_age),
    .k_inert            (k_inert),
    .pre_candidate      (pre_candidate),
    .pre_candidate_bank (pre_candidate_bank),
    .k1_ready           (k1_ready),
    .table_busy         (table_busy),
    .cmd_table_busy     (cmd_table_busy),
    .k1_bank_valid      (k1_bank_valid),
    .k1_mbank           (k1_mbank),
    .k2_bank_valid      (k2_bank_valid),
    .k2_mbank           (k2_mbank),
    .k1_pre             (k1_pre),
    .k2_pre             (k2_pre),
    .k1_recent          (k1_recent),
    .k2_recent          (k2_recent),
    .cfg_done           (cfg_done),
    .cfg_we             (cfg_we),
    .cfg_reg            (cfg_reg),
    .cfg_value          (cfg_value),
    .cfg_two_ranks      (cfg_two_ranks),
    .cfg_row_bits       (cfg_row_bits),
    .cfg_mapping        (cfg_mapping),
    .cfg_window         (cfg_window),
    .holds              (holds),
    .timer_set          (timer_set),
    .timer_bank         (timer_bank),
    .timer_value        (timer_value),
    .col_table_read     (col_table_read),
    .col_table_bank     (col_table_bank),
    .col_table_frame    (col_table_frame),
    .bank_open          (bank_open),
    .fill_count         (fill_count),
    .fill_inc           (fill_inc),
    .mark_dirty         (mark_dirty),
    .mark_frame         (mark_frame),
    .col_issue          (col_issue),
    .col_access         (col_access),
    .col_we             (col_we),
    .col_frame          (col_frame),
    .col_beat           (col_beat),
    .col_slot           (col_slot),
    .col_status         (col_status),
    .col_wdata          (col_wdata),
    .rob_alloc          (rob_alloc),
    .rob_alloc_slot     (rob_alloc_slot),
    .rob_alloc_tag      (rob_alloc_tag),
    .rob_pop            (rob_pop),
    .word_space         (word_space),
    .few_clean          (few_clean),
    .drain_starved      (drain_starved),
    .busy               (decoder_busy)
  );

  // FRAME ALLOCATOR
  dmc_frame_alloc #(
    .FRAME_BANKS (FRAME_BANKS),
    .BANK_STAGE  (BANK_STAGE)
  ) u_alloc (
    .clk                (clk),
    .rst_pin            (rst_pin),
    .k_enter            (k_enter),
    .k_op               (k_op),
    .k_rank             (k_rank),
    .k_bank             (k_bank),
    .k_row              (k_row),
    .k_reg              (k_reg),
    .k_value            (k_value),
    .k_slot             (k_slot),
    .k_age              (k_age),
    .k_inert            (k_inert),
    .pre_candidate      (pre_candidate),
    .pre_candidate_bank (pre_candidate_bank),
    .k1_ready           (k1_ready),
    .table_busy         (table_busy),
    .cmd_table_busy     (cmd_table_busy),
    .k1_bank_valid      (k1_bank_valid),
    .k1_mbank           (k1_mbank),
    .k2_bank_valid      (k2_bank_valid),
    .k2_mbank           (k2_mbank),
    .k1_pre             (k1_pre),
    .k2_pre             (k2_pre),
    .k1_recent          (k1_recent),
    .k2_recent          (k2_recent),
    .cfg_done           (cfg_done),
    .cfg_two_ranks      (cfg_two_ranks),
    .cfg_row_bits       (cfg_row_bits),
    .cfg_mapping        (cfg_mapping),
    .cfg_window         (cfg_window),
    .holds              (holds),
    .cfg_we             (cfg_we),
    .cfg_reg            (cfg_reg),
    .cfg_value          (cfg_value),
    .timer_set          (timer_set),
    .timer_bank         (timer_bank),
    .timer_value        (timer_value),
    .col_table_read     (col_table_read),
    .col_table_bank     (col_table_bank),
    .col_table_frame    (col_table_frame),
    .bank_open          (bank_open),
    .fill_count         (fill_count),
    .fill_inc           (fill_inc),
    .mark_dirty         (mark_dirty),
    .mark_frame         (mark_frame),
    .claim_valid        (claim_valid),
    .claim_frame        (claim_frame),
    .pf_push            (pf_push),
    .pf_frame           (pf_frame),
    .pf_key             (pf_key),
    .pf_space           (pf_space),
    .drain_push         (drain_push),
    .drain_push_frame   (drain_push_frame),
    .drain_push_key     (drain_push_key),
    .drain_start        (drain_start),
    .drain_frame        (drain_frame),
    .drain_key          (drain_key),
    .drain_ready        (drain_ready),
    .drain_busy         (drain_busy),
    .drain_busy_frame   (drain_busy_frame),
    .others_busy        (others_busy),
    .k_done             (k_done),
    .k_done_slot        (k_done_slot),
    .k_done_status      (k_done_status),
    .k_done_data        (k_done_data),
    .few_clean          (few_clean)
  );

  // FILL SEQUENCER
  dmc_fill_seq #(
    .FRAMES     (NF)
  ) u_fill (
    .clk             (clk),
    .rst_pin         (rst_pin),
    .scan_en         (scan_en),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_data   (mem_fill_data),
    .pf_sent         (pf_sent),
    .pf_sent_frame   (pf_sent_frame),
    .pf_sent_discard (pf_sent_discard),
    .queue_space     (queue_space),
    .claim_valid     (claim_valid),
    .claim_frame     (claim_frame),
    .drain_held      (drain_held),
    .drain_busy      (drain_busy),
    .drain_busy_frame (drain_busy_frame),
    .drain_busy_beats (drain_busy_beats),
    .fill_valid      (fill_valid),
    .fill_frame      (fill_frame),
    .fill_beat       (fill_beat),
    .fill_discard    (fill_discard),
    .fill_data       (fill_data),
    .fill_take       (fill_take),
    .busy            (fill_seq_busy)
  );

  // WRITEBACK SEQUENCER
  dmc_wb_seq #(
    .FRAMES (NF)
  ) u_writeback (
    .clk             (clk),
    .rst_pin         (rst_pin),
    .scan_en         (scan_en),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (mem_cmd_ready),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_cmd_stride  (mem_cmd_stride),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata_data  (mem_wdata_data),
    .cfg_row_bits    (cfg_row_bits),
    .cfg_mapping     (cfg_mapping),
    .pf_push         (pf_push),
    .pf_frame        (pf_frame),
    .pf_key          (pf_key),
    .pf_space        (pf_space),
    .claim_valid     (claim_valid),
    .claim_frame     (claim_frame),
    .pf_sent         (pf_sent),
    .pf_sent_frame   (pf_sent_frame),
    .pf_sent_discard (pf_sent_discard),
    .queue_space     (queue_space),
    .drain_push      (drain_push),
    .drain_push_frame (drain_push_frame),
    .drain_push_key  (drain_push_key),
    .drain_start     (drain_start),
    .drain_frame     (drain_frame),
    .drain_key       (drain_key),
    .drain_ready     (drain_ready),
    .drain_go        (drain_go),
    .drain_go_frame  (drain_go_frame),
    .drain_pause     (drain_pause),
    .drain_held      (drain_held),
    .drain_busy      (drain_busy),
    .drain_busy_frame (drain_busy_frame),
    .drain_busy_beats (drain_busy_beats),
    .drain_valid     (drain_valid),
    .drain_beat      (drain_beat),
    .drain_data      (drain_data),
    .busy            (wb_busy)
  );

  // BANK STAGE
  // The column access is registered once more after its check, in front of
  // every frame bank alike, so accesses still reach the banks in check order.
  // The crossbar's response tokens start behind the stage and keep step.
  // The crossbar's port map picks its column inputs by BANK_STAGE, because an
  // alias of the check's outputs reorders the synthesis input and changes the
  // six-bank netlist.
  if (BANK_STAGE) begin : g_bank_stage
    logic rst;
    logic wdata_clk;

    always_ff @(posedge clk) begin
      rst <= rst_pin;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_issue <= 1'b0;
      end else begin
        stage_issue <= col_issue;
      end
    end

    always_ff @(posedge clk) begin
      stage_access <= col_access;
      stage_we <= col_we;
      stage_frame <= col_frame;
      stage_beat <= col_beat;
      stage_slot <= col_slot;
      stage_status <= col_status;
    end

    dmc_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (col_access & col_we),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      stage_wdata <= col_wdata;
    end
  end else begin : g_no_bank_stage
    // unused, tied off
    assign stage_issue = 1'b0;
    assign stage_access = 1'b0;
    assign stage_we = 1'b0;
    assign stage_frame = '0;
    assign stage_beat = '0;
    assign stage_slot = '0;
    assign stage_status = '0;
    assign stage_wdata = '0;
  end

  // CROSSBAR
  dmc_crossbar #(
    .FRAME_BANKS (FRAME_BANKS)
  ) u_crossbar (
    .clk           (clk),
    .rst_pin       (rst_pin),
    .scan_en       (scan_en),
    .col_issue     (BANK_STAGE ? stage_issue : col_issue),
    .col_access    (BANK_STAGE ? stage_access : col_access),
    .col_we        (BANK_STAGE ? stage_we : col_we),
    .col_frame     (BANK_STAGE ? stage_frame : col_frame),
    .col_beat      (BANK_STAGE ? stage_beat : col_beat),
    .col_slot      (BANK_STAGE ? stage_slot : col_slot),
    .col_status    (BANK_STAGE ? stage_status : col_status),
    .col_wdata     (BANK_STAGE ? stage_wdata : col_wdata),
    .fill_valid    (fill_valid),
    .fill_frame    (fill_frame),
    .fill_beat     (fill_beat),
    .fill_discard  (fill_discard),
    .fill_data     (fill_data),
    .fill_take     (fill_take),
    .claim_valid   (claim_valid),
    .claim_frame   (claim_frame),
    .drain_go      (drain_go),
    .drain_frame   (drain_go_frame),
    .drain_pause   (drain_pause),
    .rsp_valid     (col_done),
    .rsp_slot      (col_done_slot),
    .rsp_read      (col_done_read),
    .rsp_status    (col_done_status),
    .rsp_data      (col_done_data),
    .drain_valid   (drain_valid),
    .drain_beat    (drain_beat),
    .drain_data    (drain_data),
    .fill_inc      (fill_inc),
    .fill_busy     (bank_fill_busy),
    .drain_starved (drain_starved),
    .busy          (crossbar_busy)
  );

  // RESPONSE FORMATTER
  dmc_rsp_format #(
    .WORDS (BASE_WORDS + BANK_STAGE)
  ) u_response (
    .clk        (clk),
    .rst_pin    (rst_pin),
    .scan_en    (scan_en),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .rsp_data   (rsp_data),
    .alloc      (rob_alloc),
    .alloc_slot (rob_alloc_slot),
    .alloc_tag  (rob_alloc_tag),
    .k_done     (k_done),
    .k_slot     (k_done_slot),
    .k_status   (k_done_status),
    .k_data     (k_done_data),
    .col_done   (col_done),
    .col_slot   (col_done_slot),
    .col_read   (col_done_read),
    .col_status (col_done_status),
    .col_data   (col_done_data),
    .word_claim (word_claim),
    .word_space (word_space),
    .pop        (rob_pop)
  );
