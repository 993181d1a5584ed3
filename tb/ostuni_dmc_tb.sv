`timescale 1ns/1ps

module ostuni_dmc_tb;
  import dmc_tb_pkg::*;
  import dmc_board_pkg::*;
  import dmc_ref_pkg::*;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         req_valid = 0;
  wire          req_ready;
  logic [63:0]  req_cmd = '0;
  logic [255:0] req_wdata = '0;
  wire          rsp_valid;
  logic         rsp_ready = 0;
  wire  [15:0]  rsp_tag;
  wire  [2:0]   rsp_status;
  wire  [255:0] rsp_data;
  wire          mem_cmd_valid;
  logic         mem_cmd_ready = 0;
  wire          mem_cmd_write;
  wire  [28:0]  mem_cmd_addr;
  wire  [4:0]   mem_cmd_stride;
  logic         mem_fill_valid = 0;
  wire          mem_fill_ready;
  logic [255:0] mem_fill_data = '0;
  wire          mem_wdata_valid;
  logic         mem_wdata_ready = 0;
  wire  [255:0] mem_wdata_data;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // DESIGN UNDER TEST
`ifdef DMC_B8
  ostuni_dmc_b8 dut (
`else
  ostuni_dmc dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_cmd         (req_cmd),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (mem_cmd_ready),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_cmd_stride  (mem_cmd_stride),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_data   (mem_fill_data),
    .mem_wdata_valid (mem_wdata_valid),
    .mem_wdata_ready (mem_wdata_ready),
    .mem_wdata_data  (mem_wdata_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
`ifdef DMC_B8
  localparam int LEVEL_FRAMES = 32;
`else
  localparam int LEVEL_FRAMES = 24;
`endif
  real    period_ns = 0.909;
  real    high_ns;
  real    low_ns;
  real    drive_ns;
  real    sample_ns;
  string  test_name = "random";
  int     seed = 1;
  bit     trace = 0;
  longint trace_ports_from = -1;
  longint trace_ports_to = -1;
  longint cycle = 0;
  longint edge_limit = 60000;
  int     frames = 0;
  event   tick;

  tb_random        random;
  dmc_board_memory board;
  dmc_ref_model    model;
  dmc_ref_model    shadow;

  // west port
  request_t  req_queue [$];
  request_t  presenting;
  bit        presenting_valid = 0;
  request_t  outstanding [$];
  bit        head_evaluated = 0;
  int        accepted_count = 0;
  int        columns_since_reset = 0;
  int        submit_count = 0;
  int        write_serial = 0;
  bit [15:0] tag_counter = 16'h0100;

  // request logs, by submission number
  longint     log_accept [int];
  longint     log_present [int];
  bit [2:0]   log_status [int];
  bit [255:0] log_data [int];
  int         log_index [int];
  int         case_expect [int];

  // east port
  int            rsp_ready_chance = 100;
  stall_window_t rsp_stalls [$];

  // reset
  bit            reset_drive = 1;
  stall_window_t reset_windows [$];
  bit            sampled_rst_n = 1;
  longint        reset_first = -1;
  longint        reset_end = -1;
  bit            checks_on = 0;

  // port history for the stability checks
  bit         last_rsp_valid = 0;
  bit         last_rsp_transfer = 0;
  bit [15:0]  last_rsp_tag;
  bit [2:0]   last_rsp_status;
  bit [255:0] last_rsp_data;
  bit         last_cmd_valid = 0;
  bit         last_cmd_transfer = 0;
  bit [34:0]  last_cmd_payload;
  bit         last_wdata_valid = 0;
  bit         last_wdata_transfer = 0;
  bit [255:0] last_wdata_data;
  longint     cmd_first_seen = -1;
  longint     last_progress = 0;

  // throughput counters
  bit     measure_on = 0;
  longint window_cycles = 0;
  longint window_columns = 0;
  longint window_fills = 0;
  bit     overall_on = 0;
  longint overall_cycles = 0;
  longint overall_columns = 0;
  longint overall_fills = 0;
  bit     offer_on = 0;
  longint offer_cycles = 0;
  longint offer_columns = 0;

  // fill port stalls and writeback commands
  bit         stall_count_on = 0;
  longint     stall_window = 0;
  longint     stall_cycles = 0;
  bit [28:0]  writeback_address_log [$];
  longint     writeback_present_log [$];

  // CLOCK
  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_ports_from=%d", trace_ports_from));
    void'($value$plusargs("trace_ports_to=%d", trace_ports_to));
    total_ps  = int'(period_ns * 1000.0);
    high_ps   = (total_ps + 1) / 2;
    high_ns   = real'(high_ps) / 1000.0;
    low_ns    = real'(total_ps - high_ps) / 1000.0;
    drive_ns  = real'(total_ps / 4) / 1000.0;
    sample_ns = real'(total_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // CYCLE LOOP
  // Inputs change a quarter period after the rising edge and outputs are read
  // a quarter period before the next one, so RTL and zero-delay gates agree.
  initial begin
    random = new(32'(seed) * 32'h2545_f491 + 32'h9e37);
    board  = new(random);
    model  = new(1);
    model.debug_holds = $test$plusargs("trace");
    shadow = new(0);
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_ns);
      drive_inputs();
      #(sample_ns);
      sample_outputs();
      ->tick;
    end
  end

  // DRIVE
  function automatic void drive_inputs();
    longint at_edge = cycle + 1;
    rst_n = !(reset_drive || in_window(reset_windows, at_edge));
    if (!presenting_valid && req_queue.size() != 0 && req_queue[0].not_before <= at_edge) begin
      presenting = req_queue.pop_front();
      presenting_valid = 1;
    end
    req_valid = presenting_valid;
    req_cmd   = presenting_valid ? presenting.command : '0;
    req_wdata = presenting_valid ? presenting.wdata : '0;
    rsp_ready = !in_window(rsp_stalls, at_edge) && random.percent(rsp_ready_chance);
    board.drive(at_edge);
    mem_cmd_ready   = board.cmd_ready;
    mem_wdata_ready = board.wdata_ready;
    mem_fill_valid  = board.fill_valid;
    mem_fill_data   = board.fill_data;
  endfunction

  // SAMPLE
  function automatic void sample_outputs();
    longint at_edge = cycle + 1;
    bit quiet;
    bit req_transfer;
    bit rsp_transfer;
    bit cmd_transfer;
    bit fill_transfer;
    bit wdata_transfer;
    bit column_offered;
    bit fill_offered;

    current_edge = at_edge;

    if (!rst_n && sampled_rst_n) begin
      reset_first = at_edge;
      reset_end   = -1;
    end
    if (reset_first >= 0 && (at_edge == reset_first || at_edge == reset_first + 1) && checks_on)
      $display("edge R%s: req %b/%b rsp %b/%b cmd %b/%b fill %b/%b wdata %b/%b (valid/ready)",
               (at_edge == reset_first) ? "" : "+1", req_valid, req_ready, rsp_valid, rsp_ready, mem_cmd_valid,
               mem_cmd_ready, mem_fill_valid, mem_fill_ready, mem_wdata_valid, mem_wdata_ready);
    if (rst_n && !sampled_rst_n) reset_end = at_edge;
    sampled_rst_n = rst_n;
    quiet = reset_first >= 0 && at_edge >= reset_first + 2 && (reset_end < 0 || at_edge <= reset_end + 1);
    if (!checks_on) begin
      if (quiet) checks_on = 1;
      else return;
    end

    // watchdogs
    if (at_edge > edge_limit) begin
      tb_error($sformatf("watchdog: run %s passed %0d edges", test_name, edge_limit));
      finish_run();
    end
    if (outstanding.size() == 0 && req_queue.size() == 0 && !presenting_valid) last_progress = at_edge;
    if (at_edge - last_progress > 4000) begin
      tb_error($sformatf("watchdog: no response for 4000 cycles with %0d requests outstanding", outstanding.size()));
      finish_run();
    end
    if (error_count > 25) finish_run();

    // PORTS IN RESET
    if (quiet) begin
      if (req_ready)       tb_error("req_ready high while in reset");
      if (rsp_valid)       tb_error("rsp_valid high while in reset");
      if (mem_cmd_valid)   tb_error("mem_cmd_valid high while in reset");
      if (mem_fill_ready)  tb_error("mem_fill_ready high while in reset");
      if (mem_wdata_valid) tb_error("mem_wdata_valid high while in reset");
      last_rsp_valid   = 0;
      last_cmd_valid   = 0;
      last_wdata_valid = 0;
      cmd_first_seen   = -1;
      last_progress    = at_edge;
      return;
    end

    req_transfer   = req_valid && req_ready;
    rsp_transfer   = rsp_valid && rsp_ready;
    cmd_transfer   = mem_cmd_valid && mem_cmd_ready;
    fill_transfer  = mem_fill_valid && mem_fill_ready;
    wdata_transfer = mem_wdata_valid && mem_wdata_ready;
    column_offered = req_valid && (opcode_of(req_cmd) == OP_RD || opcode_of(req_cmd) == OP_WR);
    fill_offered   = mem_fill_valid && !board.fill_is_junk;

    if (at_edge >= trace_ports_from && at_edge <= trace_ports_to)
      $display("%0d ports req %b%b rsp %b%b cmd %b%b fill %b%b wdata %b%b", at_edge, req_valid, req_ready, rsp_valid,
               rsp_ready, mem_cmd_valid, mem_cmd_ready, mem_fill_valid, mem_fill_ready, mem_wdata_valid, mem_wdata_ready);
    if (trace) begin
      if (req_transfer) $display("%0d west  %s tag %0d", at_edge, describe(req_cmd), tag_of(req_cmd));
      if (rsp_transfer) $display("%0d east  tag %0d %s %h", at_edge, rsp_tag, status_name(rsp_status), rsp_data[63:0]);
      if (cmd_transfer) $display("%0d south %s 0x%0h stride %0d", at_edge, mem_cmd_write ? "writeback" : "prefetch",
                                 mem_cmd_addr, mem_cmd_stride);
      if (fill_transfer) $display("%0d fill  %h", at_edge, mem_fill_data[31:0]);
      if (wdata_transfer) $display("%0d wdata %h", at_edge, mem_wdata_data[31:0]);
    end

    // VALID HELD WITH STABLE PAYLOAD
    if (last_rsp_valid && !last_rsp_transfer &&
        (!rsp_valid || rsp_tag != last_rsp_tag || rsp_status != last_rsp_status || rsp_data != last_rsp_data))
      tb_error($sformatf("response withdrawn or changed before it was taken (was tag %0d %s, now %0s tag %0d %s)",
                         last_rsp_tag, status_name(last_rsp_status), rsp_valid ? "valid" : "not valid", rsp_tag,
                         status_name(rsp_status)));
    if (last_cmd_valid && !last_cmd_transfer &&
        (!mem_cmd_valid || {mem_cmd_write, mem_cmd_addr, mem_cmd_stride} != last_cmd_payload))
      tb_error($sformatf("board-memory command withdrawn or changed before it was taken (was %s 0x%0h, now %0s %s 0x%0h)",
                         last_cmd_payload[34] ? "writeback" : "prefetch", last_cmd_payload[33:5],
                         mem_cmd_valid ? "valid" : "not valid", mem_cmd_write ? "writeback" : "prefetch", mem_cmd_addr));
    if (last_wdata_valid && !last_wdata_transfer && (!mem_wdata_valid || mem_wdata_data != last_wdata_data))
      tb_error("writeback beat withdrawn or changed before it was taken");

    // EAST
    if (rsp_valid) begin
      if (outstanding.size() == 0) tb_error("response presented with no request outstanding");
      else if (!head_evaluated) begin
        evaluate_head(at_edge - 1);
        head_evaluated = 1;
      end
    end
    if (rsp_transfer && outstanding.size() != 0) begin
      void'(outstanding.pop_front());
      head_evaluated = 0;
      last_progress  = at_edge;
    end

    // SOUTH
    if (mem_wdata_valid && model.writeback_beats_due() == 0)
      tb_error("writeback beat presented before its writeback command was taken");
    if (wdata_transfer) begin
      board.take_wdata(mem_wdata_data);
      model.observe_wdata(mem_wdata_data, at_edge);
    end
    if (mem_cmd_valid && cmd_first_seen < 0) cmd_first_seen = at_edge - 1;
    if (cmd_transfer) begin
      board.take_command(at_edge, mem_cmd_write, mem_cmd_addr, mem_cmd_stride);
      if (mem_cmd_write) begin
        model.observe_writeback(mem_cmd_addr, mem_cmd_stride, accepted_count);
        writeback_address_log.push_back(mem_cmd_addr);
        writeback_present_log.push_back(cmd_first_seen);
      end else
        model.observe_prefetch(mem_cmd_addr, mem_cmd_stride, cmd_first_seen, at_edge, accepted_count);
      cmd_first_seen = -1;
    end
    if (fill_transfer) begin
      if (board.fill_is_junk) tb_error("fill beat taken while in reset");
      else model.observe_fill(at_edge);
      board.take_fill();
    end

    // WEST
    if (req_transfer) begin
      request_t request = presenting;
      request.accept_edge    = at_edge;
      request.index          = accepted_count++;
      if (opcode_of(request.command) == OP_RD || opcode_of(request.command) == OP_WR) columns_since_reset++;
      outstanding.push_back(request);
      log_accept[request.submit] = at_edge;
      log_index[request.submit]  = request.index;
      void'(shadow.evaluate(request, at_edge, tag_of(request.command), ST_OK, '0));
      presenting_valid = 0;
    end

    // THROUGHPUT
    if (measure_on && column_offered && fill_offered) begin
      window_cycles++;
      if (req_transfer) window_columns++;
      if (fill_transfer) window_fills++;
    end
    if (overall_on) begin
      overall_cycles++;
      if (req_transfer && column_offered) overall_columns++;
      if (fill_transfer) overall_fills++;
    end
    if (offer_on && column_offered) begin
      offer_cycles++;
      if (req_transfer) offer_columns++;
    end
    if (stall_count_on) begin
      stall_window++;
      if (fill_offered && !mem_fill_ready) stall_cycles++;
    end

    last_rsp_valid      = rsp_valid;
    last_rsp_transfer   = rsp_transfer;
    last_rsp_tag        = rsp_tag;
    last_rsp_status     = rsp_status;
    last_rsp_data       = rsp_data;
    last_cmd_valid      = mem_cmd_valid;
    last_cmd_transfer   = cmd_transfer;
    last_cmd_payload    = {mem_cmd_write, mem_cmd_addr, mem_cmd_stride};
    last_wdata_valid    = mem_wdata_valid;
    last_wdata_transfer = wdata_transfer;
    last_wdata_data     = mem_wdata_data;

    // Everything taken up to edge R + 1 is abandoned with the reset.
    if (reset_first >= 0 && at_edge == reset_first + 1) abandon_all();
    model.process_checks();
  endfunction

  function automatic void evaluate_head(longint present_edge);
    request_t request = outstanding[0];
    model.columns_now = columns_since_reset;
    void'(model.evaluate(request, present_edge, rsp_tag, rsp_status, rsp_data));
    log_present[request.submit] = present_edge;
    log_status[request.submit]  = rsp_status;
    log_data[request.submit]    = rsp_data;
    if (request.file_index >= 0 && case_expect.exists(request.file_index) &&
        case_expect[request.file_index] != int'(rsp_status))
      tb_error($sformatf("case request %0d (%s): status %s, the case expects %s", request.file_index,
                         describe(request.command), status_name(rsp_status),
                         status_name(3'(case_expect[request.file_index]))));
  endfunction

  function automatic void abandon_all();
    model.checking = 0;
    foreach (outstanding[i])
      if (i > 0 || !head_evaluated) void'(model.evaluate(outstanding[i], -1, '0, ST_OK, '0));
    model.checking = 1;
    outstanding.delete();
    head_evaluated = 0;
    model.unmatched.delete();
    model.process_checks();
    board.reset_channel();
    model.reset_state(board);
    shadow.reset_state(board);
    columns_since_reset = 0;
    cmd_first_seen = -1;
  endfunction

  function automatic void finish_run();
    int counts [8] = '{default: 0};
    string summary = "";
    model.final_checks();
    foreach (log_status[submit]) counts[log_status[submit]]++;
    for (int status = 0; status < 6; status++)
      summary = {summary, $sformatf(" %s %0d", status_name(3'(status)), counts[status])};
    $display("run %s: %0d requests answered (%s), %0d prefetches, %0d writebacks, %0d edges", test_name,
             log_status.size(), summary.substr(1, summary.len() - 1), board.prefetch_commands,
             board.writeback_commands, now());
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  // STIMULUS HELPERS
  task automatic step(int count = 1);
    repeat (count) @(tick);
  endtask

  // last edge sampled; a request pushed now can transfer at now() + 1
  function automatic longint now();
    return cycle + 1;
  endfunction

  function automatic int push(bit [63:0] command, longint not_before = 0, int file_index = -1);
    request_t request;
    request.command        = command;
    request.command[59:44] = tag_counter;
    tag_counter++;
    request.not_before     = not_before;
    request.file_index     = file_index;
    request.submit         = submit_count++;
    request.index          = -1;
    request.accept_edge    = -1;
    if (opcode_of(command) == OP_WR) begin
      request.serial = write_serial++;
      request.wdata  = write_pattern(request.serial);
    end else begin
      request.serial = -1;
      request.wdata  = random.wide();
    end
    req_queue.push_back(request);
    return request.submit;
  endfunction

  function automatic int act(int bank, int row, longint not_before = 0);
    return push(make_command(OP_ACT, bank, 18'(row), 0), not_before);
  endfunction

  function automatic int pre(int bank, longint not_before = 0);
    return push(make_command(OP_PRE, bank, 0, 0), not_before);
  endfunction

  function automatic int rd(int bank, int beat, longint not_before = 0);
    return push(make_command(OP_RD, bank, 0, 6'(beat)), not_before);
  endfunction

  function automatic int wr(int bank, int beat, longint not_before = 0);
    return push(make_command(OP_WR, bank, 0, 6'(beat)), not_before);
  endfunction

  function automatic int cfgw(int register_index, int value, longint not_before = 0);
    return push(make_config(OP_CFGW, 4'(register_index), 16'(value)), not_before);
  endfunction

  function automatic int cfgr(int register_index, longint not_before = 0);
    return push(make_config(OP_CFGR, 4'(register_index), 0), not_before);
  endfunction

  task automatic wait_accepted(int submit);
    while (!log_accept.exists(submit)) step();
  endtask

  task automatic wait_presented(int submit);
    while (!log_present.exists(submit)) step();
  endtask

  task automatic wait_responses();
    while (req_queue.size() != 0 || presenting_valid || outstanding.size() != 0) step();
  endtask

  function automatic bit south_idle();
    return board.idle() && !mem_cmd_valid && !mem_wdata_valid && model.writebacks.size() == 0;
  endfunction

  task automatic wait_south_idle();
    int calm = 0;
    while (calm < 16) begin
      step();
      calm = south_idle() ? calm + 1 : 0;
    end
  endtask

  task automatic wait_quiet();
    wait_responses();
    wait_south_idle();
  endtask

  task automatic wait_fills();
    while (board.fills.size() != 0 || board.fill_valid) step();
  endtask

  task automatic wait_until(longint at_edge);
    while (now() < at_edge) step();
  endtask

  function automatic void set_ready_chances(int percent);
    rsp_ready_chance         = percent;
    board.cmd_ready_chance   = percent;
    board.wdata_ready_chance = percent;
  endfunction

  function automatic int status_of(int submit);
    if (!log_status.exists(submit)) return -1;
    return int'(log_status[submit]);
  endfunction

  function automatic longint latency_of(int submit);
    if (!log_present.exists(submit) || !log_accept.exists(submit)) return -1;
    return log_present[submit] - log_accept[submit];
  endfunction

  function automatic void expect_ok(int submit, string what);
    if (status_of(submit) != int'(ST_OK))
      tb_error($sformatf("%s: status %0d, not OK", what, status_of(submit)));
  endfunction

  function automatic int prefetch_cycles_of(int act_submit);
    if (!log_index.exists(act_submit)) return -1;
    if (!model.act_prefetch_cycles.exists(log_index[act_submit])) return -1;
    return model.act_prefetch_cycles[log_index[act_submit]];
  endfunction

  function automatic int row_of_bank(int bank);
    return int'(model.bank_row[bank]);
  endfunction

  // RUN START AND END
  task automatic start_run();
    int submit;
    reset_drive = 1;
    step(6);
    reset_drive = 0;
    step(2);
    submit = cfgr(REG_FRAMES);
    wait_responses();
    frames = model.frames;
    shadow.frames = frames;
    if (frames == 0) begin
      tb_error("FRAMES could not be read");
      finish_run();
    end
    if (frames != LEVEL_FRAMES) tb_error($sformatf("FRAMES reads %0d, the level has %0d frames", frames, LEVEL_FRAMES));
    $display("run %s: %0d frames, period %0.3f ns", test_name, frames, period_ns);
  endtask

  task automatic close_all_banks();
    wait_responses();
    for (int bank = 0; bank < 32; bank++)
      if (model.bank_open[bank]) void'(pre(bank));
    wait_responses();
  endtask

  // A GEOMETRY write of the value held writes every dirty frame back, after
  // which board memory must hold exactly the modeled contents.
  task automatic flush_and_compare();
    int submit;
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    close_all_banks();
    submit = cfgw(REG_GEOMETRY, int'(model.geometry));
    wait_responses();
    expect_ok(submit, "flush by GEOMETRY write");
    wait_south_idle();
    compare_board();
  endtask

  function automatic void compare_board();
    bit seen [int];
    int compared = 0;
    int skipped = 0;
    int mismatches = 0;
    if (model.written.size() != 0) tb_error("modeled writes left after the flush");
    foreach (model.board_image[address]) seen[address] = 1;
    foreach (board.contents[address]) seen[address] = 1;
    foreach (seen[address]) begin
      bit [255:0] expected;
      bit [255:0] actual;
      if (board.undefined.exists(address) || model.board_undefined.exists(address)) begin
        skipped++;
        continue;
      end
      expected = board_pattern(29'(address));
      if (model.board_image.exists(address)) expected = model.board_image[address];
      actual   = board.read(29'(address));
      compared++;
      if (expected != actual) begin
        mismatches++;
        if (mismatches <= 5)
          tb_error($sformatf("board memory at 0x%0h holds %h, expected %h", address, actual, expected));
      end
    end
    $display("board memory check: %0d written beats compared, %0d undefined skipped, %0d mismatches",
             compared, skipped, mismatches);
  endfunction

  // STIMULUS
  `include "dmc_tb_tests.svh"

  localparam string DIRTY_VICTIM_RUNS [9] = '{"dirty_victim_pair", "dirty_victim_three", "dirty_victim_stall",
                                               "dirty_victim_reopen", "dirty_victim_burst", "dirty_victim_burst_stall",
                                               "dirty_victim_reclaim", "dirty_victim_reclaim_late",
                                               "dirty_victim_rewrite"};

  // dirty-victim runs that follow pipeline_edges, which keeps the sign-off bench at twelve runs
  localparam string EDGE_VICTIM_RUNS [9] = '{"dirty_victim_pair", "dirty_victim_three", "dirty_victim_stall",
                                              "dirty_victim_reopen", "dirty_victim_burst", "dirty_victim_burst_stall",
                                              "dirty_victim_reclaim", "dirty_victim_reclaim_late",
                                              "dirty_victim_rewrite"};

  // A run may name several tests, separated by commas, which follow each other
  // from a reset each.
  task automatic run_test(string name);
    string victim_runs [$];
    foreach (DIRTY_VICTIM_RUNS[i])
      if (name == "dirty_victims" || name == DIRTY_VICTIM_RUNS[i]) victim_runs.push_back(DIRTY_VICTIM_RUNS[i]);
    if (name == "pipeline_edges")
      foreach (EDGE_VICTIM_RUNS[i]) victim_runs.push_back(EDGE_VICTIM_RUNS[i]);
    case (name)
      "random":            test_random();
      "latency":           test_latency();
      "read_stream":       test_read_stream();
      "act_pairs": begin
        test_act_pairs();
        test_lru_order();
      end
      "lru_order":         test_lru_order();
      "fill_conflict":     test_fill_conflict();
      "south_order":       test_south_order();
      "drain_pressure":    test_drain_pressure();
      "full_banks":        test_full_banks();
      "config":            test_config();
      "reset":             test_reset();
      "reset_alone":       test_reset_alone();
      "reset_traffic":     test_reset_traffic();
      "reset_first_cycle": test_reset_first_cycle();
      "tag_turnaround":    test_tag_turnaround();
      "fill_queue_head":   test_fill_queue_head();
      "prefetch_entry":    test_prefetch_entry();
      "claim_at_accept":   test_claim_at_accept();
      "pipeline_edges":    test_pipeline_edges();
      "cases":             test_cases();
      "workload", "workload_dirty": test_workload((name == "workload_dirty") ? 2 : 1);
      "drain_pace", "drain_pace_dirty": test_drain_pace((name == "drain_pace_dirty") ? 2 : 1);
      "act_behind_reads":  test_latency(1);
      "dirty_victims":     ;
      "miss_stream":       test_miss_stream(0);
      "miss_stream_gap":   test_miss_stream(1);
      "bank_reopen_burst": test_bank_reopen_burst();
      "act_burst_read":    test_act_burst_read();
      "bank_open_read":    test_bank_open_read();
      "act_behind_pre":    test_act_behind_pre();
      "act_wait_limits":   test_act_wait_limits();
      "read_behind_bank_ops": test_read_behind_bank_ops();
      "act_behind_parked": test_act_behind_parked();
      "drain_handover":    test_drain_handover();
      "holds_behind_act":  test_holds_behind_act();
      "holds_random":      test_holds_random();
      default: if (victim_runs.size() == 0) tb_error($sformatf("unknown test %s", name));
    endcase
    if (victim_runs.size() != 0) test_dirty_victim_cases(victim_runs);
    if (name == "workload") begin
      test_drain_pace(1);
      test_drain_pace(2);
    end
  endtask

  initial begin
    string run_name;
    string names [$];
    int from = 0;
    step(1);
    run_name = test_name;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        names.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      run_test(names[i]);
    end
    test_name = run_name;
    finish_run();
  end

endmodule
