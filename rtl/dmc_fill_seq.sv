// South fill port: skid buffer, outstanding prefetches and beat routing.
module dmc_fill_seq
  import dmc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 64,
  parameter int FRAMES      = 24
) (
  input  logic               clk,
  input  logic               rst_pin,
  input  logic               scan_en,

  input  logic               mem_fill_valid,
  output logic               mem_fill_ready,
  input  logic [DATA_W-1:0]  mem_fill_data,

  // prefetch command accepted by board memory
  input  logic               pf_sent,
  input  logic [FRAME_W-1:0] pf_sent_frame,
  input  logic               pf_sent_discard,
  output logic               queue_space,

  input  logic               claim_valid,
  input  logic [FRAME_W-1:0] claim_frame,

  // drains that still owe beats of an old row
  input  logic [FRAMES-1:0]  drain_held,
  input  logic               drain_busy,
  input  logic [FRAME_W-1:0] drain_busy_frame,
  input  logic [6:0]         drain_busy_beats,

  // head beat to the frame banks
  output logic               fill_valid,
  output logic [FRAME_W-1:0] fill_frame,
  output logic [BEAT_W-1:0]  fill_beat,
  output logic               fill_discard,
  output logic [DATA_W-1:0]  fill_data,
  input  logic               fill_take,

  output logic               busy
);

  localparam int QPTR_W = $clog2(QUEUE_DEPTH);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_pin;
  end

  // PREFETCH REGISTER
  // A prefetch enters the queue a cycle after board memory accepts it, so that
  // mem_cmd_ready drives a few flops rather than the queue's write enables. Its
  // first beat comes back 24 cycles after the command.
  logic               pf_valid;
  logic [FRAME_W-1:0] pf_frame;
  logic               pf_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= pf_sent;
    end
  end

  always_ff @(posedge clk) begin
    pf_frame <= pf_sent_frame;
    pf_discard <= pf_sent_discard | (claim_valid & (claim_frame == pf_sent_frame));
  end

  // OUTSTANDING PREFETCHES
  logic [FRAME_W-1:0] queue_frame [QUEUE_DEPTH];
  logic               queue_discard [QUEUE_DEPTH];
  logic [QPTR_W-1:0]  queue_head;
  logic [QPTR_W-1:0]  queue_tail;
  logic [QPTR_W:0]    queue_count;
  logic [BEAT_W-1:0]  beat_count;
  logic               accept;
  logic               queue_pop;

  assign accept = mem_fill_valid & mem_fill_ready;
  assign queue_pop = accept & (beat_count == 6'd63) & (queue_count != '0);
  assign queue_space = queue_count + (QPTR_W+1)'(pf_valid) < (QPTR_W+1)'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      beat_count <= '0;
    end else begin
      if (pf_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QPTR_W+1)'(pf_valid) - (QPTR_W+1)'(queue_pop);
      if (accept) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  logic [QUEUE_DEPTH-1:0] claim_hit;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      claim_hit[i] = claim_valid & (queue_frame[i] == claim_frame);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pf_valid & (queue_tail == QPTR_W'(i))) begin
        queue_frame[i] <= pf_frame;
        queue_discard[i] <= pf_discard | (claim_valid & (claim_frame == pf_frame));
      end else if (claim_hit[i]) begin
        queue_discard[i] <= 1'b1;
      end
    end
  end

  // HEAD ENTRY
  // The head's frame and discard flag are kept in registers of their own, loaded
  // with the entry that is the head after the edge, so the 64-way read is off
  // the path from the fill port into the skid buffer. The claim arrives late in
  // the cycle from the allocator, so it is compared with the two entries once
  // selected, beside the head registers, and not with every entry ahead of the
  // read, which lies with the queue.
  logic [QPTR_W-1:0]  entry_index [2];
  logic [FRAME_W-1:0] entry_frame [2];
  logic               entry_held [2];
  logic               entry_discard [2];
  logic [FRAME_W-1:0] head_frame;
  logic               head_discard;

  assign entry_index[0] = queue_head;
  assign entry_index[1] = queue_head + 1'b1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (pf_valid & (queue_tail == entry_index[k])) begin
        entry_frame[k] = pf_frame;
        entry_held[k] = pf_discard;
      end else begin
        entry_frame[k] = queue_frame[entry_index[k]];
        entry_held[k] = queue_discard[entry_index[k]];
      end
      entry_discard[k] = entry_held[k] | (claim_valid & (claim_frame == entry_frame[k]));
    end
  end

  always_ff @(posedge clk) begin
    head_frame <= queue_pop ? entry_frame[1] : entry_frame[0];
    head_discard <= queue_pop ? entry_discard[1] : entry_discard[0];
  end

  // SKID BUFFER
  logic               skid_valid [2];
  logic               skid_free [2];
  logic [FRAME_W-1:0] skid_frame [2];
  logic [BEAT_W-1:0]  skid_beat [2];
  logic               skid_discard [2];
  logic [DATA_W-1:0]  skid_data [2];
  logic               skid_head;
  logic               skid_tail;
  logic               ready_q;
  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic               head_pop;
  logic               new_discard;
  logic [FRAME_W-1:0] new_frame;

  assign new_frame = head_frame;
  assign new_discard = (queue_count == '0) | head_discard | (claim_valid & (claim_frame == new_frame));

  assign fill_valid = skid_free[skid_head];
  assign fill_frame = skid_frame[skid_head];
  assign fill_beat = skid_beat[skid_head];
  assign fill_discard = skid_discard[skid_head];
  assign fill_data = skid_data[skid_head];

  // Discarded beats leave the head without visiting a bank.
  assign head_pop = fill_valid & (fill_take | fill_discard);
  assign skid_count_next = skid_count + 2'(accept) - 2'(head_pop);

  // BEATS OWED TO A DRAIN
  // A beat may overwrite its frame only once the old row's beat has reached
  // the writeback buffer, so an entry is held while its frame's drain is
  // queued, or running and short of that beat. The hold is registered from
  // this cycle's drain state, which can only hold a beat for longer.
  logic               entry_valid [2];
  logic               entry_owed [2];
  logic               new_owed;
  logic               kept_owed [2];

  assign new_owed = drain_held[new_frame]
                  | (drain_busy & (drain_busy_frame == new_frame) & ({1'b0, beat_count} >= drain_busy_beats));

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      kept_owed[i] = drain_held[skid_frame[i]]
                   | (drain_busy & (drain_busy_frame == skid_frame[i]) & ({1'b0, skid_beat[i]} >= drain_busy_beats));
      if (accept & (skid_tail == 1'(i))) begin
        entry_valid[i] = 1'b1;
        entry_owed[i] = new_owed;
      end else begin
        entry_valid[i] = skid_valid[i] & ~(head_pop & (skid_head == 1'(i)));
        entry_owed[i] = kept_owed[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= '0;
      ready_q <= 1'b1;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      skid_free[0] <= 1'b0;
      skid_free[1] <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= skid_count_next < 2'd2;
      if (accept) begin
        skid_tail <= ~skid_tail;
      end
      if (head_pop) begin
        skid_head <= ~skid_head;
      end
      for (int i = 0; i < 2; i++) begin
        skid_valid[i] <= entry_valid[i];
        skid_free[i] <= entry_valid[i] & ~entry_owed[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept & (skid_tail == 1'(i))) begin
        skid_frame[i] <= new_frame;
        skid_beat[i] <= beat_count;
        skid_discard[i] <= new_discard;
      end else if (claim_valid & (skid_frame[i] == claim_frame)) begin
        skid_discard[i] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid_data
    logic              data_clk;
    logic [DATA_W-1:0] word;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & (skid_tail == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= mem_fill_data;
    end

    assign skid_data[i] = word;
  end

  assign mem_fill_ready = ready_q & ~rst;
  assign busy = pf_valid | (queue_count != '0) | (skid_count != '0);

endmodule
