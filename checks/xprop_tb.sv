// Four-state run from uninitialised registers, with every control output checked after reset.
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES   = 700;
  localparam int FILL_DELAY   = 24;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [63:0]   req_cmd = '0;
  logic [255:0]  req_wdata = '0;
  logic          rsp_valid;
  logic          rsp_ready = 1'b0;
  logic [15:0]   rsp_tag;
  logic [2:0]    rsp_status;
  logic [255:0]  rsp_data;
  logic          mem_cmd_valid;
  logic          mem_cmd_ready = 1'b0;
  logic          mem_cmd_write;
  logic [28:0]   mem_cmd_addr;
  logic [4:0]    mem_cmd_stride;
  logic          mem_fill_valid = 1'b0;
  logic          mem_fill_ready;
  logic [255:0]  mem_fill_data = '0;
  logic          mem_wdata_valid;
  logic          mem_wdata_ready = 1'b0;
  logic [255:0]  mem_wdata_data;
  logic [15:0]   scan_out;

  ostuni_dmc dut (
    .clk, .rst_n,
    .req_valid, .req_ready, .req_cmd, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_tag, .rsp_status, .rsp_data,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_stride,
    .mem_fill_valid, .mem_fill_ready, .mem_fill_data,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata_data,
    .scan_en (1'b0), .scan_in (16'h0000), .scan_out
  );

  always #0.5 clk = ~clk;

  // COMMANDS
  localparam logic [3:0] ACT = 4'd1, PRE = 4'd2, RD = 4'd3, WR = 4'd4, CFGR = 4'd9;

  function automatic logic [63:0] command(logic [3:0] opcode, logic [15:0] tag, logic [4:0] bank,
                                          logic [17:0] row, logic [5:0] beat);
    return {opcode, tag, 3'b000, bank, row, 12'h000, beat};
  endfunction

  logic [63:0] commands [0:15];
  int          command_count;

  initial begin
    commands[0]  = command(ACT,  16'd1,  5'd0,  18'd5,  6'd0);
    commands[1]  = command(ACT,  16'd2,  5'd1,  18'd7,  6'd0);
    commands[2]  = command(WR,   16'd3,  5'd0,  18'd0,  6'd3);
    commands[3]  = command(RD,   16'd4,  5'd0,  18'd0,  6'd3);
    commands[4]  = command(RD,   16'd5,  5'd1,  18'd0,  6'd10);
    commands[5]  = command(ACT,  16'd6,  5'd18, 18'd300, 6'd0);
    commands[6]  = command(WR,   16'd7,  5'd1,  18'd0,  6'd0);
    commands[7]  = command(RD,   16'd8,  5'd18, 18'd0,  6'd63);
    commands[8]  = command(PRE,  16'd9,  5'd0,  18'd0,  6'd0);
    commands[9]  = command(PRE,  16'd10, 5'd1,  18'd0,  6'd0);
    commands[10] = command(ACT,  16'd11, 5'd0,  18'd9,  6'd0);
    commands[11] = {CFGR, 16'd12, 8'h00, 4'd3, 32'h0};
    commands[12] = command(RD,   16'd13, 5'd0,  18'd0,  6'd1);
    commands[13] = command(PRE,  16'd14, 5'd0,  18'd0,  6'd0);
    commands[14] = command(PRE,  16'd15, 5'd18, 18'd0,  6'd0);
    command_count = 15;
  end

  // TRANSFERS SEEN AT EACH EDGE
  int cycle;
  int sent;
  int responses;
  int prefetches;
  int fills_due [0:63];
  int fill_head;
  int fill_beat;
  int writeback_beats;

  always @(posedge clk) begin
    if (req_valid && req_ready) sent <= sent + 1;
    if (rsp_valid && rsp_ready) responses <= responses + 1;
    if (mem_cmd_valid && mem_cmd_ready && !mem_cmd_write) begin
      fills_due[prefetches % 64] <= cycle + FILL_DELAY;
      prefetches <= prefetches + 1;
    end
    if (mem_fill_valid && mem_fill_ready) begin
      fill_beat <= (fill_beat == 63) ? 0 : fill_beat + 1;
      if (fill_beat == 63) fill_head <= fill_head + 1;
    end
    if (mem_wdata_valid && mem_wdata_ready) writeback_beats <= writeback_beats + 1;
    cycle <= cycle + 1;
  end

  // CHECKS AND STIMULUS AT THE FALLING EDGE
  int unknown;
  int checked;
  int unknown_cycles [0:6];
  int first_unknown [0:6];
  string names [0:6] = '{"req_ready", "rsp_valid", "rsp_status", "mem_cmd_valid", "mem_cmd_write",
                         "mem_fill_ready", "mem_wdata_valid"};

  task automatic check_outputs();
    logic [6:0] flags;
    flags = {^req_ready, ^rsp_valid, ^rsp_status, ^mem_cmd_valid, ^mem_cmd_write, ^mem_fill_ready,
             ^mem_wdata_valid};
    checked++;
    for (int i = 0; i < 7; i++) begin
      if (flags[6 - i] === 1'bx) begin
        if (unknown_cycles[i] == 0) first_unknown[i] = cycle;
        unknown_cycles[i]++;
        unknown++;
      end
    end
  endtask

  initial begin
    sent = 0; responses = 0; prefetches = 0; fill_head = 0; fill_beat = 0; writeback_beats = 0;
    cycle = 0; unknown = 0; checked = 0;
    for (int i = 0; i < 7; i++) unknown_cycles[i] = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
      check_outputs();

      // rsp_ready stays low for a while after reset, and drops every seventh cycle later on.
      rsp_ready = (cycle > RESET_CYCLES + 12) && (cycle % 7 != 0);
      mem_cmd_ready = (cycle % 5 != 0);
      mem_wdata_ready = (cycle % 3 != 0);

      if (!req_valid || req_ready === 1'b1) begin
        req_valid = 1'b0;
      end
      if (sent < command_count && cycle > RESET_CYCLES + 4) begin
        req_valid = 1'b1;
        req_cmd = commands[sent];
        req_wdata = {8{32'hC0DE_0000 + sent}};
      end

      if (fill_head < prefetches && cycle >= fills_due[fill_head % 64]) begin
        mem_fill_valid = 1'b1;
        mem_fill_data = {8{fill_head[15:0], 10'd0, fill_beat[5:0]}};
      end else begin
        mem_fill_valid = 1'b0;
      end
    end

    for (int i = 0; i < 7; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("%s unknown in %0d cycles, first at cycle %0d", names[i], unknown_cycles[i], first_unknown[i]);
      end
    end
    $display("%0d requests, %0d responses, %0d prefetches, %0d writeback beats", sent, responses, prefetches,
             writeback_beats);
    if (unknown > 0) begin
      $display("FAIL check-xprop: %0d unknown control outputs in %0d cycles after reset, %0d of %0d requests answered",
               unknown, checked, responses, command_count);
    end else if (sent < command_count || responses < command_count) begin
      $display("FAIL check-xprop: traffic stalled, %0d of %0d requests answered", responses, command_count);
    end else begin
      $display("PASS check-xprop: no unknown control output in %0d cycles after reset, %0d requests answered",
               checked, responses);
    end
    $finish;
  end

endmodule
