// Frame bank with its input registers, write select and output register.
module dmc_bank_channel
  import dmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // column access, loaded at the end of the check stage
  input  logic              col_load,
  input  logic              col_we_in,
  input  logic [7:0]        col_addr_in,
  input  logic [DATA_W-1:0] col_wdata_in,

  // fill beat from the south skid buffer
  input  logic              fill_offer,
  input  logic [1:0]        fill_slot_in,
  input  logic [BEAT_W-1:0] fill_beat_in,
  input  logic              fill_discard_in,
  input  logic [DATA_W-1:0] fill_data_in,
  output logic              fill_take,

  // reclaimed frame in this bank
  input  logic              claim_hit,
  input  logic [1:0]        claim_slot,

  // drain start, the drain lane and the buffer's pause
  input  logic              drain_go,
  input  logic [1:0]        drain_slot_in,
  input  logic              lane_free_in,
  input  logic              drain_pause_in,
  output logic              drain_next,

  output logic              fill_write,
  output logic [1:0]        fill_write_slot,
  output logic              fill_busy,
  output logic              drain_starved,
  output logic [DATA_W-1:0] col_lane,
  output logic [DATA_W-1:0] drain_lane,
  output logic [BEAT_W-1:0] drain_beat_lane,
  output logic              drain_lane_valid
);

  // COLUMN INPUT REGISTERS
  logic              col_valid;
  logic              col_we;
  logic [7:0]        col_addr;
  logic [DATA_W-1:0] col_wdata;
  logic              col_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= col_load;
    end
  end

  always_ff @(posedge clk) begin
    if (col_load) begin
      col_we <= col_we_in;
      col_addr <= col_addr_in;
    end
  end

  dmc_clock_gate u_col_gate (
    .clk       (clk),
    .enable    (col_load & col_we_in),
    .scan_en   (scan_en),
    .gated_clk (col_data_clk)
  );

  always_ff @(posedge col_data_clk) begin
    col_wdata <= col_wdata_in;
  end

  // FILL REGISTER
  logic              fill_valid;
  logic [1:0]        fill_slot;
  logic [BEAT_W-1:0] fill_beat;
  logic              fill_discard;
  logic [DATA_W-1:0] fill_data;
  logic              fill_data_clk;
  logic              fill_drop;
  logic              fill_free;

  // drain state
  logic              drain_active;
  logic              drain_armed;
  logic [1:0]        drain_slot;
  logic [1:0]        armed_slot;
  logic [BEAT_W-1:0] drain_ptr;

  // The fill sequencer sends a beat of a frame under drain only once the
  // drain has read that beat.
  assign fill_write = fill_valid & ~fill_discard & ~col_valid;
  assign fill_drop = fill_valid & fill_discard;
  assign fill_free = ~fill_valid | fill_write | fill_drop;
  assign fill_take = fill_offer & fill_free;
  assign fill_write_slot = fill_slot;
  assign fill_busy = fill_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (fill_take) begin
      fill_valid <= 1'b1;
    end else if (fill_free) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_slot <= fill_slot_in;
      fill_beat <= fill_beat_in;
      fill_discard <= fill_discard_in | (claim_hit & (claim_slot == fill_slot_in));
    end else if (claim_hit & (claim_slot == fill_slot)) begin
      fill_discard <= 1'b1;
    end
  end

  dmc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_take),
    .scan_en   (scan_en),
    .gated_clk (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data <= fill_data_in;
  end

  // DRAIN
  // A drain is armed by drain_go and takes the drain lane in the cycle after
  // the lane's last read of the drain before it, which may be in this bank.
  // Lane and pause come from registers of this channel, loaded from the
  // crossbar and the writeback sequencer a cycle earlier.
  logic lane_free;
  logic drain_pause;
  logic drain_on;
  logic drain_read;
  logic drain_last;

  assign drain_on = drain_active | (drain_armed & lane_free);
  assign drain_read = drain_on & ~drain_pause & ~col_valid & ~fill_write;
  assign drain_last = drain_read & (drain_ptr == 6'd63);
  assign drain_next = drain_on & ~drain_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_armed <= 1'b0;
      drain_ptr <= '0;
      drain_starved <= 1'b0;
      lane_free <= 1'b1;
      drain_pause <= 1'b0;
    end else begin
      lane_free <= lane_free_in;
      drain_pause <= drain_pause_in;
      drain_starved <= drain_active & col_valid;
      drain_active <= drain_next;
      if (drain_go) begin
        drain_armed <= 1'b1;
      end else if (lane_free) begin
        drain_armed <= 1'b0;
      end
      // every drain reads 64 beats, so the pointer is back at 0 for the next
      if (drain_read) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
    end
  end

  // A drain armed behind one in this bank keeps its slot aside until then.
  always_ff @(posedge clk) begin
    if (drain_go) begin
      armed_slot <= drain_slot_in;
    end
    if (drain_go & ~drain_next) begin
      drain_slot <= drain_slot_in;
    end else if (drain_last) begin
      drain_slot <= armed_slot;
    end
  end

  // FRAME MEMORY
  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [DATA_W-1:0] ram_wdata;
  logic [DATA_W-1:0] ram_rdata;

  assign ram_ce = col_valid | fill_write | drain_read;
  assign ram_we = col_valid ? col_we : fill_write;

  always_comb begin
    if (col_valid) begin
      ram_addr = col_addr;
    end else if (fill_write) begin
      ram_addr = {fill_slot, fill_beat};
    end else begin
      ram_addr = {drain_slot, drain_ptr};
    end
  end

  assign ram_wdata = col_valid ? col_wdata : fill_data;

  dmc_frame_sram u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // OUTPUT REGISTER
  logic              read_col;
  logic              read_drain;
  logic [BEAT_W-1:0] read_beat;
  logic              col_sel;
  logic              drain_sel;
  logic [BEAT_W-1:0] drain_beat;
  logic [DATA_W-1:0] out_data;
  logic              out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_col <= 1'b0;
      read_drain <= 1'b0;
      col_sel <= 1'b0;
      drain_sel <= 1'b0;
    end else begin
      read_col <= col_valid & ~col_we;
      read_drain <= drain_read;
      col_sel <= read_col;
      drain_sel <= read_drain;
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= drain_ptr;
    drain_beat <= read_beat;
  end

  dmc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_col | read_drain),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= ram_rdata;
  end

  // READOUT LANES
  assign col_lane = out_data & {DATA_W{col_sel}};
  assign drain_lane = out_data & {DATA_W{drain_sel}};
  assign drain_beat_lane = drain_beat & {BEAT_W{drain_sel}};
  assign drain_lane_valid = drain_sel;

endmodule
