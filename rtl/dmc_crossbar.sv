// Column pipeline to the frame banks, fill routing and the two readout lanes.
module dmc_crossbar
  import dmc_pkg::*;
#(
  parameter int FRAME_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     rst_pin,
  input  logic                     scan_en,

  // column access from the check stage
  input  logic                     col_issue,
  input  logic                     col_access,
  input  logic                     col_we,
  input  logic [FRAME_W-1:0]       col_frame,
  input  logic [BEAT_W-1:0]        col_beat,
  input  logic [SLOT_W-1:0]        col_slot,
  input  logic [2:0]               col_status,
  input  logic [DATA_W-1:0]        col_wdata,

  // fill beat at the head of the south skid buffer
  input  logic                     fill_valid,
  input  logic [FRAME_W-1:0]       fill_frame,
  input  logic [BEAT_W-1:0]        fill_beat,
  input  logic                     fill_discard,
  input  logic [DATA_W-1:0]        fill_data,
  output logic                     fill_take,

  input  logic                     claim_valid,
  input  logic [FRAME_W-1:0]       claim_frame,

  input  logic                     drain_go,
  input  logic [FRAME_W-1:0]       drain_frame,
  input  logic                     drain_pause,

  // readout merge register, column lane
  output logic                     rsp_valid,
  output logic [SLOT_W-1:0]        rsp_slot,
  output logic                     rsp_read,
  output logic [2:0]               rsp_status,
  output logic [DATA_W-1:0]        rsp_data,

  // readout merge register, drain lane
  output logic                     drain_valid,
  output logic [BEAT_W-1:0]        drain_beat,
  output logic [DATA_W-1:0]        drain_data,

  output logic [4*FRAME_BANKS-1:0] fill_inc,
  output logic                     fill_busy,
  output logic                     drain_starved,
  output logic                     busy
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // BANK CHANNELS
  logic [FRAME_BANKS-1:0]        bank_fill_take;
  logic [FRAME_BANKS-1:0]        bank_fill_write;
  logic [FRAME_BANKS-1:0][1:0]   bank_fill_slot;
  logic [FRAME_BANKS-1:0]        bank_fill_busy;
  logic [FRAME_BANKS-1:0]        bank_starved;
  logic [FRAME_BANKS-1:0][DATA_W-1:0] bank_col_lane;
  logic [FRAME_BANKS-1:0][DATA_W-1:0] bank_drain_lane;
  logic [FRAME_BANKS-1:0][BEAT_W-1:0] bank_drain_beat;
  logic [FRAME_BANKS-1:0]        bank_drain_sel;
  logic [FRAME_BANKS-1:0]        bank_drain_next;
  logic                          lane_free;

  // No bank holds the drain lane in the next cycle. Each channel registers it
  // before use, so the wire across the spine ends at a flop.
  assign lane_free = ~(|bank_drain_next);

  for (genvar k = 0; k < FRAME_BANKS; k++) begin : g_bank
    dmc_bank_channel u_channel (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .col_load        (col_issue & col_access & (col_frame[4:2] == 3'(k))),
      .col_we_in       (col_we),
      .col_addr_in     ({col_frame[1:0], col_beat}),
      .col_wdata_in    (col_wdata),
      .fill_offer      (fill_valid & (fill_frame[4:2] == 3'(k))),
      .fill_slot_in    (fill_frame[1:0]),
      .fill_beat_in    (fill_beat),
      .fill_discard_in (fill_discard),
      .fill_data_in    (fill_data),
      .fill_take       (bank_fill_take[k]),
      .claim_hit       (claim_valid & (claim_frame[4:2] == 3'(k))),
      .claim_slot      (claim_frame[1:0]),
      .drain_go        (drain_go & (drain_frame[4:2] == 3'(k))),
      .drain_slot_in   (drain_frame[1:0]),
      .lane_free_in    (lane_free),
      .drain_pause_in  (drain_pause),
      .drain_next      (bank_drain_next[k]),
      .fill_write      (bank_fill_write[k]),
      .fill_write_slot (bank_fill_slot[k]),
      .fill_busy       (bank_fill_busy[k]),
      .drain_starved   (bank_starved[k]),
      .col_lane        (bank_col_lane[k]),
      .drain_lane      (bank_drain_lane[k]),
      .drain_beat_lane (bank_drain_beat[k]),
      .drain_lane_valid (bank_drain_sel[k])
    );

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign fill_inc[4*k+s] = bank_fill_write[k] & (bank_fill_slot[k] == 2'(s));
    end
  end

  assign fill_take = |bank_fill_take;
  assign fill_busy = |bank_fill_busy;

  // COLUMN RESPONSE TOKENS
  logic              tok_valid [3];
  logic              tok_read [3];
  logic [SLOT_W-1:0] tok_slot [3];
  logic [2:0]        tok_status [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid[0] <= 1'b0;
      tok_valid[1] <= 1'b0;
      tok_valid[2] <= 1'b0;
    end else begin
      tok_valid[0] <= col_issue;
      tok_valid[1] <= tok_valid[0];
      tok_valid[2] <= tok_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tok_read[0] <= col_access & ~col_we;
    tok_slot[0] <= col_slot;
    tok_status[0] <= col_status;
    tok_read[1] <= tok_read[0];
    tok_slot[1] <= tok_slot[0];
    tok_status[1] <= tok_status[0];
    tok_read[2] <= tok_read[1];
    tok_slot[2] <= tok_slot[1];
    tok_status[2] <= tok_status[1];
  end

  // READOUT LANES
  logic [DATA_W-1:0] col_or;
  logic [DATA_W-1:0] drain_or;
  logic [BEAT_W-1:0] drain_beat_or;
  logic              drain_any;

  always_comb begin
    col_or = '0;
    drain_or = '0;
    drain_beat_or = '0;
    for (int k = 0; k < FRAME_BANKS; k++) begin
      col_or = col_or | bank_col_lane[k];
      drain_or = drain_or | bank_drain_lane[k];
      drain_beat_or = drain_beat_or | bank_drain_beat[k];
    end
  end

  // Only one bank drains at a time, so the lanes never collide.
  assign drain_any = |bank_drain_sel;

  // MERGE REGISTERS
  logic rsp_clk;
  logic drain_clk;

  dmc_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (tok_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  dmc_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_any),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      rsp_valid <= tok_valid[2];
      drain_valid <= drain_any;
    end
  end

  always_ff @(posedge clk) begin
    rsp_read <= tok_read[2];
    rsp_slot <= tok_slot[2];
    rsp_status <= tok_status[2];
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data <= col_or;
  end

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_or;
    drain_beat <= drain_beat_or;
  end

  assign drain_starved = |bank_starved;
  assign busy = tok_valid[0] | tok_valid[1] | tok_valid[2] | rsp_valid;

endmodule
