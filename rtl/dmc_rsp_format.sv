// Response slots in acceptance order, read data words and the east output register.
module dmc_rsp_format
  import dmc_pkg::*;
#(parameter int WORDS = BASE_WORDS) (
  input  logic              clk,
  input  logic              rst_pin,
  input  logic              scan_en,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [TAG_W-1:0]  rsp_tag,
  output logic [2:0]        rsp_status,
  output logic [DATA_W-1:0] rsp_data,

  // slot taken at dispatch, two cycles late
  input  logic              alloc,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic [TAG_W-1:0]  alloc_tag,

  // command pipeline result
  input  logic              k_done,
  input  logic [SLOT_W-1:0] k_slot,
  input  logic [2:0]        k_status,
  input  logic [15:0]       k_data,

  // column pipeline result from the readout merge register
  input  logic              col_done,
  input  logic [SLOT_W-1:0] col_slot,
  input  logic              col_read,
  input  logic [2:0]        col_status,
  input  logic [DATA_W-1:0] col_data,

  // read data word taken when a read leaves its check
  input  logic              word_claim,
  output logic              word_space,

  output logic              pop
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // RESPONSE SLOTS
  logic [SLOTS-1:0]  slot_filled;
  logic [SLOTS-1:0]  slot_read;
  logic [TAG_W-1:0]  slot_tag [SLOTS];
  logic [2:0]        slot_status [SLOTS];
  logic [15:0]       slot_small [SLOTS];
  logic [SLOT_W-1:0] head;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_filled <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (k_done & (k_slot == SLOT_W'(i))) begin
          slot_filled[i] <= 1'b1;
        end else if (col_done & (col_slot == SLOT_W'(i))) begin
          slot_filled[i] <= 1'b1;
        end else if (pop & (head == SLOT_W'(i))) begin
          slot_filled[i] <= 1'b0;
        end
      end
    end
  end

  // The tag arrives from the decoder two cycles after dispatch and is written
  // at the third edge. A slot is filled at the third edge after its dispatch
  // at the earliest, so its tag is in place when it can first leave.
  logic              alloc_q;
  logic [SLOT_W-1:0] alloc_slot_q;
  logic [TAG_W-1:0]  alloc_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_q <= alloc_slot;
    alloc_tag_q <= alloc_tag;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_q & (alloc_slot_q == SLOT_W'(i))) begin
        slot_tag[i] <= alloc_tag_q;
      end
      if (k_done & (k_slot == SLOT_W'(i))) begin
        slot_read[i] <= 1'b0;
        slot_status[i] <= k_status;
        slot_small[i] <= k_data;
      end else if (col_done & (col_slot == SLOT_W'(i))) begin
        slot_read[i] <= col_read;
        slot_status[i] <= col_status;
        slot_small[i] <= '0;
      end
    end
  end

  // READ DATA WORDS
  // Reads reach the merge register in their acceptance order, so the words
  // form a ring that is written in that order and read as their slots leave.
  // A word is counted from the check, since the bank pipeline cannot stall.
  logic [DATA_W-1:0] word_data [WORDS];
  logic [WORD_W-1:0] word_head;
  logic [WORD_W-1:0] word_tail;
  logic [WORD_W:0]   word_count;
  logic [WORD_W:0]   count_kept;
  logic [WORD_W:0]   count_released;
  logic              word_write;
  logic              word_release;

  assign word_write = col_done & col_read;
  assign word_release = pop & slot_read[head];
  assign count_kept = word_count + (WORD_W+1)'(word_claim);
  assign count_released = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
      word_space <= 1'b1;
    end else begin
      word_count <= word_release ? count_released : count_kept;
      word_space <= word_release | (count_kept < (WORD_W+1)'(WORDS));
      if (word_write) begin
        word_tail <= (word_tail == WORD_W'(WORDS - 1)) ? '0 : word_tail + 1'b1;
      end
      if (word_release) begin
        word_head <= (word_head == WORD_W'(WORDS - 1)) ? '0 : word_head + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic              data_clk;
    logic [DATA_W-1:0] word;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write & (word_tail == WORD_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= col_data;
    end

    assign word_data[i] = word;
  end

  // SLOT RELEASE
  // A slot leaves only while the skid entry is empty, so pop and the slot
  // and word pointers behind it are free of rsp_ready.
  logic              skid_valid;
  logic              skid_clk;
  logic [TAG_W-1:0]  skid_tag;
  logic [2:0]        skid_status;
  logic [DATA_W-1:0] skid_data;
  logic [DATA_W-1:0] slot_data;

  assign pop = slot_filled[head] & ~skid_valid;
  assign slot_data = slot_read[head] ? word_data[word_head] : {{(DATA_W-16){1'b0}}, slot_small[head]};

  // SKID ENTRY
  dmc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag <= slot_tag[head];
    skid_status <= slot_status[head];
    skid_data <= slot_data;
  end

  // EAST OUTPUT REGISTER
  // The load depends on rsp_ready, so these are plain enable flops rather
  // than gated ones, because a gate's enable is checked at its early clock.
  logic out_valid;
  logic out_free;
  logic out_load;

  assign out_free = ~out_valid | rsp_ready;
  assign out_load = out_free & (skid_valid | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      rsp_status <= ST_OK;
    end else begin
      if (pop) begin
        head <= (head == SLOT_W'(SLOTS - 1)) ? '0 : head + 1'b1;
      end
      out_valid <= ~out_free | skid_valid | pop;
      skid_valid <= (skid_valid | pop) & ~out_free;
      if (out_load) begin
        rsp_status <= skid_valid ? skid_status : slot_status[head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      rsp_tag <= skid_valid ? skid_tag : slot_tag[head];
      rsp_data <= skid_valid ? skid_data : slot_data;
    end
  end

  assign rsp_valid = out_valid & ~rst;

endmodule
