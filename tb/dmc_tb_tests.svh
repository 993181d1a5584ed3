  // RANDOM TRAFFIC
  // Legal and illegal commands with backpressure on every port. Rows come from
  // a small set per bank so that hits, reopens and evictions all occur, and
  // columns mostly go to banks whose window has passed, so that the stream is
  // not held behind every new activate.
  function automatic int random_open_bank();
    int banks [$];
    int ready [$];
    for (int bank = 0; bank < 32; bank++)
      if (shadow.bank_open[bank]) begin
        banks.push_back(bank);
        if (now() > shadow.bank_act_edge[bank] + longint'(shadow.bank_window[bank])) ready.push_back(bank);
      end
    if (ready.size() != 0 && random.percent(98)) return ready[random.below(ready.size())];
    if (banks.size() == 0) return -1;
    return banks[random.below(banks.size())];
  endfunction

  function automatic int random_closed_bank();
    int banks [$];
    int limit = shadow.geometry[0] ? 32 : 16;
    for (int bank = 0; bank < limit; bank++)
      if (!shadow.bank_open[bank]) banks.push_back(bank);
    if (banks.size() == 0) return -1;
    return banks[random.below(banks.size())];
  endfunction

  function automatic bit [63:0] with_noise(bit [63:0] command);
    if (random.percent(30)) command[43:41] = 3'(random.next());
    if (random.percent(30)) command[17:6] = 12'(random.next());
    return command;
  endfunction

  function automatic int random_row();
    int rows = shadow.row_count();
    case (random.below(8))
      0:       return rows - 1;
      1:       return 1000 + random.below(4);
      default: return random.below(3);
    endcase
  endfunction

  function automatic void random_column(int bank, longint not_before);
    bit [63:0] command = make_command(random.percent(50) ? OP_WR : OP_RD, bank, 0, 6'(random.below(64)));
    if (random.percent(30)) command[35:18] = 18'(random.below(shadow.row_count()));
    void'(push(with_noise(command), not_before));
  endfunction

  int random_config_changes = 0;

  function automatic void random_request();
    int choice = random.below(1000);
    longint when = now();
    int bank;
    if (random.percent(25)) when += longint'(random.below(6));
    if (choice < 520) begin
      bank = random_open_bank();
      if (bank >= 0) random_column(bank, when);
      else begin
        bank = random_closed_bank();
        void'(push(with_noise(make_command(OP_ACT, bank, 18'(random_row()), 0)), when));
      end
    end else if (choice < 660) begin
      bank = random_closed_bank();
      if (bank < 0) bank = random.below(32);
      void'(push(with_noise(make_command(OP_ACT, bank, 18'(random_row()), 0)), when));
    end else if (choice < 780) begin
      bank = random.percent(85) ? random_open_bank() : random.below(32);
      if (bank < 0) bank = random.below(32);
      void'(push(with_noise(make_command(OP_PRE, bank, 0, 0)), when));
    end else if (choice < 850) begin
      case (random.below(6))
        0: begin
          bank = random_open_bank();
          if (bank < 0) bank = 0;
          void'(push(make_command(OP_ACT, bank, 18'(random_row()), 0), when));
        end
        1: begin
          bank = random_closed_bank();
          if (bank < 0) bank = 0;
          void'(push(make_command(random.percent(50) ? OP_RD : OP_WR, bank, 0, 6'(random.below(64))), when));
        end
        2: begin
          bit [3:0] opcodes [10] = '{0, 5, 6, 7, 10, 11, 12, 13, 14, 15};
          void'(push(make_command(opcodes[random.below(10)], random.below(32), 18'(random.below(4)),
                                  6'(random.below(64))), when));
        end
        3: begin
          if (shadow.row_count() < (1 << 18))
            void'(push(make_command(OP_ACT, random.below(16), 18'(shadow.row_count() + random.below(3)), 0), when));
        end
        4: begin
          if (!shadow.geometry[0])
            void'(push(make_command(random.percent(50) ? OP_ACT : OP_RD, 16 + random.below(16), 0, 0), when));
        end
        default:
          void'(push(make_config(OP_CFGR, 4'(5 + random.below(11)), 0), when));
      endcase
    end else if (choice < 900) begin
      void'(push(make_config(OP_CFGR, 4'(random.below(5)), 0), when));
    end else if (choice < 920) begin
      int value = random.percent(80) ? 112 + random.below(60) : (random.percent(50) ? random.below(112) : 1024);
      void'(push(make_config(OP_CFGW, 4'(REG_WINDOW), 16'(value)), when));
    end else if (choice < 928 && random_config_changes < 5) begin
      bit [15:0] value;
      bit mapping_change = random_config_changes % 2 == 0;
      random_config_changes++;
      if (random.percent(80))
        for (int b = 0; b < 32; b++)
          if (shadow.bank_open[b]) void'(push(make_command(OP_PRE, b, 0, 0), 0));
      if (mapping_change) value = random.percent(85) ? 16'(!shadow.mapping) : 'h0002;
      else value = {3'b000, 5'(12 + random.below(7)), 7'b0, 1'(random.below(2))};
      void'(push(make_config(OP_CFGW, mapping_change ? 4'(REG_MAPPING) : 4'(REG_GEOMETRY), value), 0));
    end else begin
      bank = random_open_bank();
      if (bank >= 0) random_column(bank, when);
    end
  endfunction

  task automatic test_random();
    longint stop;
    edge_limit = 40000;
    start_run();
    rsp_ready_chance         = 75;
    board.cmd_ready_chance   = 70;
    board.wdata_ready_chance = 65;
    board.fill_gap_chance    = 15;
    board.withdraw_fill      = 1;
    void'(cfgw(REG_WINDOW, 112));
    stop = now() + 12000;
    while (now() < stop) begin
      if (req_queue.size() < 2) random_request();
      step();
    end
    wait_responses();
    flush_and_compare();
  endtask

  // LATENCY
  // A frame's bank cannot be seen at the ports, so the misses are spaced far
  // enough apart for each claim to reach the ready victims before the next
  // decision. With every frame empty after reset, a bank with no open frame is
  // preferred and ties go to the lowest frame, so the first miss of each
  // frame bank takes its frame 0 in bank order and the later misses fill the
  // banks in order. The probe at the end confirms the grouping.
  localparam int MISS_SPACING = 8;
  localparam int READS_BEHIND = 14;    // activates between a row's activate and its reads
  localparam int PROBE_READS  = 24;

  function automatic int miss_frame_bank(int miss, int banks);
    if (miss < banks) return miss;
    return (miss - banks) / (FRAMES_PER_BANK - 1);
  endfunction

  function automatic string stat_text(string name, latency_stat_t stat);
    if (stat.count == 0) return $sformatf("%s no sample", name);
    return $sformatf("%s worst %0d mean %0.2f of %0d", name, stat.worst, real'(stat.total) / real'(stat.count),
                     stat.count);
  endfunction

  function automatic void check_latency(int frame_bank, string name, latency_stat_t stat, int limit);
    if (stat.count == 0)
      tb_error($sformatf("frame bank %s: no %s was measured", bank_label(frame_bank), name));
    else if (stat.worst > limit)
      tb_error($sformatf("frame bank %s: %s took %0d cycles, over the limit of %0d", bank_label(frame_bank), name,
                         stat.worst, limit));
  endfunction

  // With reads_between set, the reads of each row follow the activates of
  // later rows, which then wait behind reads held for their beats.
  task automatic test_latency(bit reads_between = 0);
    int acts [32];
    int rows [32];
    int reads [$];
    int read_banks [$];
    int read_beats [$];
    longint read_fills [$];
    int hits [$];
    int hit_banks [$];
    latency_stat_t read_hit [MAX_FRAME_BANKS];
    latency_stat_t act_prefetch [MAX_FRAME_BANKS];
    latency_stat_t fill_readable [MAX_FRAME_BANKS];
    latency_stat_t all_read_hit;
    latency_stat_t all_act_prefetch;
    latency_stat_t all_fill_readable;
    int count;
    int banks;
    int waited = 0;
    int fastest_hit = -1;
    longint after_check;
    int lag;
    longint start;
    longint reads_from;
    stall_window_t gap;
    edge_limit = 12000;
    start_run();
    count = frames;
    banks = frames / FRAMES_PER_BANK;

    // misses, then reads waiting for their beat
    // The fill port is held until every row's window has passed, so that
    // each row's reads wait for its fill. An ACT queued behind held reads
    // would wait for them in the west skid buffer, so every ACT goes first.
    board.fill_gap_chance = 10;
    start = now() + 2;
    reads_from = start + longint'(MISS_SPACING * (count - 1) + WINDOW_RESET + 2);
    gap.first = start;
    gap.last  = reads_from + 8;
    board.fill_gaps.push_back(gap);
    lag = reads_between ? READS_BEHIND : count;
    for (int slot = 0; slot < count + lag; slot++) begin
      int miss = slot - lag;
      if (slot < count) begin
        rows[slot] = 100 + 37 * slot;
        acts[slot] = act(slot, rows[slot], start + longint'(MISS_SPACING * slot));
      end
      if (miss >= 0) begin
        int beat = (miss * 7 + 3) % 60;
        longint when = reads_between ? start + longint'(MISS_SPACING * miss + WINDOW_RESET + 2) : reads_from;
        reads.push_back(rd(miss, beat, when));
        read_banks.push_back(miss);
        read_beats.push_back(beat);
        reads.push_back(rd(miss, 63, when));
        read_banks.push_back(miss);
        read_beats.push_back(63);
      end
    end
    wait_responses();
    wait_fills();
    board.fill_gaps.delete();
    for (int i = 0; i < reads.size(); i++) begin
      read_fills.push_back(model.fill_edge_of(read_banks[i], 18'(rows[read_banks[i]]), 6'(read_beats[i])));
      if (read_fills[i] < 0) tb_error($sformatf("no fill seen for bank %0d beat %0d", read_banks[i], read_beats[i]));
    end

    for (int miss = 0; miss < count; miss++) begin
      int cycles = prefetch_cycles_of(acts[miss]);
      if (cycles < 0) tb_error($sformatf("ACT of bank %0d has no prefetch", miss));
      else add_sample(act_prefetch[miss_frame_bank(miss, banks)], cycles);
    end

    // FRAME BANK PROBE
    // With every frame open, the first row of each frame bank is closed and
    // its modeled bank opens a new row in the next cycle, which must take the
    // frame just freed. While it fills, reads of the other three rows placed
    // in that bank take the bank's cycles, so the fill must fall behind by
    // about as many beats.
    board.fill_gap_chance = 0;
    for (int frame_bank = 0; frame_bank < banks; frame_bank++) begin
      int bank = frame_bank;
      int claim;
      int others [$];
      longint spread;
      string readers;
      for (int miss = banks; miss < count; miss++)
        if (miss_frame_bank(miss, banks) == frame_bank) others.push_back(miss);
      void'(pre(bank));
      rows[bank] += 1000;
      claim = act(bank, rows[bank]);
      wait_presented(claim);
      while (model.fill_beats_of(bank) < 8) step();
      for (int k = 0; k < PROBE_READS; k++) begin
        hits.push_back(rd(others[k % others.size()], (k * 5 + 1) % 64));
        hit_banks.push_back(others[k % others.size()]);
      end
      wait_responses();
      wait_fills();
      spread = model.fill_edge_of(bank, 18'(rows[bank]), 63) - model.fill_edge_of(bank, 18'(rows[bank]), 0);
      readers = $sformatf("%0d reads of banks %0d, %0d and %0d", PROBE_READS, others[0], others[1], others[2]);
      $display("latency: frame bank %s: ACT of bank %0d behind its PRE, prefetch after %0d, fill over %0d cycles under %s",
               bank_label(frame_bank), bank, prefetch_cycles_of(claim), spread, readers);
      if (spread < ROW_BEATS - 1 + PROBE_READS / 2)
        tb_error($sformatf("frame bank %s: %s did not delay the fill of bank %0d", bank_label(frame_bank), readers, bank));
      if (prefetch_cycles_of(claim) < 0) tb_error($sformatf("ACT of bank %0d has no prefetch", bank));
      else add_sample(act_prefetch[frame_bank], prefetch_cycles_of(claim));
    end

    // read hits
    for (int bank = 0; bank < count; bank++)
      for (int k = 0; k < 4; k++) begin
        hits.push_back(rd(bank, k * 21));
        hit_banks.push_back(bank);
      end
    for (int k = 0; k < 4; k++)
      for (int bank = 0; bank < count; bank++) begin
        hits.push_back(rd(bank, 5 + k * 19));
        hit_banks.push_back(bank);
      end
    for (int bank = 0; bank < count; bank++) begin
      void'(wr(bank, 9));
      hits.push_back(rd(bank, 9));
      hit_banks.push_back(bank);
    end
    wait_responses();
    foreach (hits[i]) begin
      int cycles = int'(latency_of(hits[i]));
      add_sample(read_hit[miss_frame_bank(hit_banks[i], banks)], cycles);
      if (fastest_hit < 0 || cycles < fastest_hit) fastest_hit = cycles;
    end

    // fill to readable
    // A read that waited for its beat leaves its check when the beat is
    // readable, and its response then takes as long as that of the fastest
    // hit after the check, so the bench follows the column path's depth.
    after_check = longint'(fastest_hit - CHECK_EDGE);
    for (int i = 0; i < reads.size(); i++) begin
      int bank = read_banks[i];
      longint fill = read_fills[i];
      longint previous = (i == 0) ? -1 : log_present[reads[i - 1]];
      if (fill < 0) continue;
      if (fill > log_accept[reads[i]] && fill >= log_accept[acts[bank]] + longint'(WINDOW_RESET) + 2 &&
          previous <= fill + after_check - 2)
        add_sample(fill_readable[miss_frame_bank(bank, banks)], int'(log_present[reads[i]] - fill - after_check));
    end

    // PER FRAME BANK
    for (int frame_bank = 0; frame_bank < banks; frame_bank++) begin
      string place = "";
      if (frame_bank == FAR_FRAME_BANK) place = " (farthest from the east port)";
      $display("latency: frame bank %s%s: %s, %s, %s", bank_label(frame_bank), place,
               stat_text("read hit", read_hit[frame_bank]), stat_text("activate to prefetch", act_prefetch[frame_bank]),
               stat_text("fill to readable", fill_readable[frame_bank]));
      check_latency(frame_bank, "read hit", read_hit[frame_bank], READ_HIT_LIMIT);
      check_latency(frame_bank, "activate to prefetch", act_prefetch[frame_bank], ACT_PREFETCH_LIMIT);
      check_latency(frame_bank, "fill to readable", fill_readable[frame_bank], FILL_READABLE_LIMIT);
      if (read_hit[frame_bank].count != 0) add_sample(all_read_hit, read_hit[frame_bank].worst);
      if (act_prefetch[frame_bank].count != 0) add_sample(all_act_prefetch, act_prefetch[frame_bank].worst);
      if (fill_readable[frame_bank].count != 0) add_sample(all_fill_readable, fill_readable[frame_bank].worst);
      waited += fill_readable[frame_bank].count;
    end

    $display("latency: %0d read hits, %0d misses, %0d reads waiting for a beat", hits.size(), count + banks,
             waited);
    if (all_read_hit.count != 0) $display("FIGURE read_hit_cycles %0d", all_read_hit.worst);
    if (all_act_prefetch.count != 0) $display("FIGURE act_prefetch_cycles %0d", all_act_prefetch.worst);
    if (all_fill_readable.count != 0) $display("FIGURE fill_readable_cycles %0d", all_fill_readable.worst);
    flush_and_compare();
  endtask

  // READ STREAM
  // Reads alone, offered one a cycle to rows that are open and filled, with the
  // south port idle. A read takes a response word at its check, so with
  // rsp_ready high a stream below one read a cycle, or a hit over its limit,
  // means that the words ran out. The streams go over every
  // frame bank, over the farthest frame bank alone and to one modeled bank,
  // and a last one with rsp_ready at half checks data alone.
  localparam int STREAM_READS = 1500;

  task automatic read_stream_phase(string what, int banks [$], int reads, output int rate, output int worst);
    int submits [$];
    offer_cycles  = 0;
    offer_columns = 0;
    offer_on      = 1;
    for (int i = 0; i < reads; i++) submits.push_back(rd(banks[random.below(banks.size())], random.below(64)));
    wait_responses();
    offer_on = 0;
    rate  = (offer_cycles == 0) ? 0 : int'((offer_columns * 1000) / offer_cycles);
    worst = 0;
    foreach (submits[i]) begin
      expect_ok(submits[i], what);
      if (latency_of(submits[i]) > worst) worst = int'(latency_of(submits[i]));
    end
    $display("read_stream: %s, %0d reads over %0d banks, %0d columns per kcycle, read hit worst %0d cycles", what,
             reads, banks.size(), rate, worst);
  endtask

  task automatic test_read_stream();
    int every [$];
    int far [$];
    int single [$];
    int banks;
    int last;
    int rate;
    int worst;
    int rate_least = 1000;
    int worst_most = 0;
    longint prefetches;
    longint writebacks;
    longint fills;
    longint start;
    edge_limit = now() + 30000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    banks = frames / FRAMES_PER_BANK;

    // every frame open, spaced as in the latency run
    start = now() + 2;
    for (int bank = 0; bank < frames; bank++) begin
      last = act(bank, 4000 + bank, start + longint'(MISS_SPACING * bank));
      every.push_back(bank);
      if (miss_frame_bank(bank, banks) == FAR_FRAME_BANK) far.push_back(bank);
    end
    single.push_back(far[0]);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    wait_south_idle();
    prefetches = board.prefetch_commands;
    writebacks = board.writeback_commands;
    fills      = board.fill_beats;

    // streams with the east port ready
    read_stream_phase("every frame bank", every, STREAM_READS, rate, worst);
    if (rate < rate_least) rate_least = rate;
    if (worst > worst_most) worst_most = worst;
    read_stream_phase($sformatf("frame bank %s alone", bank_label(FAR_FRAME_BANK)), far, STREAM_READS, rate, worst);
    if (rate < rate_least) rate_least = rate;
    if (worst > worst_most) worst_most = worst;
    read_stream_phase($sformatf("modeled bank %0d alone", single[0]), single, STREAM_READS / 2, rate, worst);
    if (rate < rate_least) rate_least = rate;
    if (worst > worst_most) worst_most = worst;

    // east port ready half the time
    rsp_ready_chance = 50;
    read_stream_phase("rsp_ready at half", every, STREAM_READS / 2, rate, worst);
    rsp_ready_chance = 100;

    if (board.prefetch_commands != prefetches || board.writeback_commands != writebacks || board.fill_beats != fills)
      tb_error("read_stream: the south port moved during a stream of reads to resident rows");
    $display("FIGURE read_stream_column_per_kcycle %0d", rate_least);
    $display("FIGURE read_stream_hit_cycles %0d", worst_most);
    if (rate_least < 990)
      tb_error($sformatf("read_stream: reads ran at %0d per kcycle with the east port ready", rate_least));
    if (worst_most > READ_HIT_LIMIT)
      tb_error($sformatf("read_stream: a read hit took %0d cycles in a stream, over the limit of %0d", worst_most,
                         READ_HIT_LIMIT));
    close_all_banks();
    flush_and_compare();
  endtask

  // ACTIVATES ONE CYCLE APART
  task automatic test_act_pairs();
    int count;
    int last;
    int chain [5];
    int reopened [$];
    int evicted [$];
    int early [$];
    int resident [$];
    int rotated [$];
    edge_limit = 24000;
    start_run();
    count = frames;

    // misses across ranks
    for (int i = 0; i < 8; i++) begin
      void'(act(i, 10 + i));
      last = act(16 + i, 20 + i);
    end
    wait_accepted(last);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 2; j++) begin
        int bank = (j == 0) ? i : 16 + i;
        void'(rd(bank, 0, log_accept[last] + longint'(WINDOW_RESET)));
        void'(rd(bank, 63));
        void'(wr(bank, 1));
        void'(rd(bank, 1));
      end
    wait_responses();

    // columns right behind ACT or PRE
    for (int i = 0; i < 8; i++) begin
      int bank = (i % 2 == 1) ? 16 + i : i;
      void'(pre(bank));
      void'(act(bank, 200 + i));
      void'(rd(bank, 7));
      void'(wr(bank, 8));
      void'(rd(bank, 8));
    end
    for (int i = 0; i < 4; i++) begin
      int bank = (i % 2 == 1) ? 16 + i : i;
      void'(pre(bank));
      void'(act(bank, 200 + i));
      void'(rd(bank, 8));
      void'(wr(bank, 40));
    end
    void'(pre(5));
    void'(rd(5, 0));
    void'(wr(5, 0));
    void'(act(5, 300));
    void'(act(5, 301));
    void'(wr(5, 2));
    void'(rd(5, 2));
    void'(pre(21));
    void'(act(21, 301));
    void'(pre(21));
    void'(act(21, 302));
    void'(rd(21, 3));
    wait_responses();

    // columns inside every bank's window
    // The rows are reopened to keep fills out of the way. Each bank is
    // activated twice, 4 cycles apart, and the window runs from the second
    // ACT. The banks are spaced 8 cycles apart because a read released with
    // the one ahead of it must still break its own window.
    for (int group = 0; group < 4; group++) begin
      longint start;
      close_all_banks();
      wait_quiet();
      for (int i = 0; i < 8; i++) last = act(8 * group + i, 2500 + i);
      wait_responses();
      wait_fills();
      for (int i = 0; i < 8; i++) void'(pre(8 * group + i));
      wait_responses();
      start = now() + 4;
      for (int i = 0; i < 8; i++) begin
        early.push_back(act(8 * group + i, 2500 + i, start + 8 * i));
        void'(pre(8 * group + i));
        early.push_back(act(8 * group + i, 2500 + i, start + 8 * i + 4));
        void'(push(make_command((i % 2 == 0) ? OP_RD : OP_WR, 8 * group + i, 0, 6'(8 * i + group))));
      end
      wait_responses();
    end
    foreach (early[i])
      if (prefetch_cycles_of(early[i]) >= 0)
        tb_error($sformatf("ACT of bank %0d fetched a row that was closed in its frame", i / 2));

    // Bank 0's row holds the least recently used frame. A new row on the last
    // bank claims it, and each following activate reopens the row whose frame
    // the one before it has just taken. The rows are left clean, so every miss
    // finds a clean victim.
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 400 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < count; bank++) void'(pre(bank));
    wait_quiet();
    chain[0] = act(count - 1, 900);
    for (int i = 1; i < 5; i++) chain[i] = act(i - 1, 400 + i - 1);
    wait_accepted(chain[4]);
    void'(rd(count - 1, 3, log_accept[chain[4]] + longint'(WINDOW_RESET)));
    for (int i = 0; i < 4; i++) begin
      void'(rd(i, 3));
      void'(rd(i, 60));
    end
    void'(rd(count - 1, 60));
    wait_responses();
    for (int i = 0; i < 5; i++) begin
      int cycles = prefetch_cycles_of(chain[i]);
      $display("act_pairs: chained ACT %0d, prefetch after %0d cycles", i, cycles);
      if (cycles < 0 || cycles > ACT_PREFETCH_LIMIT)
        tb_error($sformatf("chained ACT %0d: activate to prefetch %0d cycles", i, cycles));
    end

    // PRE and ACT pairs across ranks
    for (int i = 0; i < 4; i++) begin
      void'(pre(4 + i));
      void'(act(4 + i, 404 + i));
      void'(pre(20 + i));
      void'(act(20 + i, 420 + i));
    end
    for (int i = 0; i < 4; i++) begin
      void'(rd(4 + i, 3));
      void'(rd(20 + i, 3));
    end
    wait_responses();

    // Least recently used closed frame first. Every frame holds a clean row
    // and is closed in bank order, after which bank 0's row is used once more.
    // Four misses in turn must then take the frames of banks 1 to 4, so that
    // the other rows reopen with no prefetch.
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 1500 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < count; bank++) void'(pre(bank));
    wait_quiet();
    for (int bank = 0; bank < count; bank++) resident.push_back(act(bank, 1500 + bank));
    wait_responses();
    for (int bank = 0; bank < count; bank++) void'(pre(bank));
    void'(act(0, 1500));
    void'(pre(0));
    wait_quiet();
    foreach (resident[i])
      if (prefetch_cycles_of(resident[i]) >= 0)
        tb_error($sformatf("ACT of bank %0d fetched a row that was closed in its frame", i));
    for (int i = 0; i < 4; i++) begin
      last = act(count - 1, 1600 + i);
      wait_responses();
      wait_fills();
      void'(pre(count - 1));
      wait_quiet();
    end
    for (int bank = count - 2; bank >= 5; bank--) reopened.push_back(act(bank, 1500 + bank));
    reopened.push_back(act(0, 1500));
    for (int bank = 1; bank < 5; bank++) evicted.push_back(act(bank, 1500 + bank));
    wait_quiet();
    foreach (reopened[i])
      if (prefetch_cycles_of(reopened[i]) >= 0)
        tb_error($sformatf("ACT of bank %0d refetched a row that is not the least recently used",
                           (i == reopened.size() - 1) ? 0 : count - 2 - i));
    foreach (evicted[i])
      if (prefetch_cycles_of(evicted[i]) < 0)
        tb_error($sformatf("ACT of bank %0d found a row that should have been reclaimed", i + 1));
    $display("act_pairs: least recently used frames reclaimed, %0d rows reopened without a prefetch", reopened.size());

    // Every frame in turn holds the least recently used row. Each bank in
    // order misses on a new row and is closed again at once, so each miss
    // must take the frame that the bank's own old row left, and none of the
    // new rows may be lost.
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) void'(act(bank, 1700 + bank));
    wait_responses();
    wait_fills();
    for (int bank = 0; bank < count; bank++) void'(pre(bank));
    wait_quiet();
    for (int bank = 0; bank < count; bank++) begin
      void'(act(bank, 1800 + bank));
      void'(pre(bank));
      wait_quiet();
    end
    for (int bank = 0; bank < count; bank++) rotated.push_back(act(bank, 1800 + bank));
    wait_quiet();
    foreach (rotated[i])
      if (prefetch_cycles_of(rotated[i]) >= 0)
        tb_error($sformatf("ACT of bank %0d refetched its row after every frame had been the least recently used",
                           i));
    $display("act_pairs: misses went round all %0d frames in closing order", count);
    flush_and_compare();
  endtask

  // COLUMN ACCESSES TO A FILLING FRAME
  task automatic test_fill_conflict();
    int count;
    int target;
    int last;
    int holds;
    edge_limit = 16000;
    start_run();
    count = frames;
    target = count - 1;

    for (int bank = 0; bank < count - 1; bank++) last = act(bank, 50 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));

    for (int round = 0; round < 6; round++) begin
      int activate;
      stall_window_t gap;
      activate = act(target, 600 + round);
      gap.first = now() + 2;
      gap.last  = now() + 140 + 10 * round;
      board.fill_gaps.push_back(gap);
      wait_accepted(activate);
      wait_until(log_accept[activate] + longint'(WINDOW_RESET) - 2);
      board.fill_gap_chance = 20;
      board.withdraw_fill   = 1;
      for (int k = 0; k < 200; k++) begin
        if (req_queue.size() < 2) begin
          if (random.percent(45)) begin
            int beat = model.fill_beats_of(target) + random.below(3);
            if (beat > 63) beat = random.below(64);
            void'(push(make_command(random.percent(50) ? OP_WR : OP_RD, target, 0, 6'(beat))));
          end else
            void'(rd(random.below(count - 1), random.below(64)));
        end
        step();
      end
      board.fill_gap_chance = 0;
      wait_responses();
      board.fill_gaps.delete();
      void'(pre(target));
      wait_quiet();
    end

    holds = cfgr(REG_HOLDS);
    wait_responses();
    $display("fill_conflict: HOLDS %0d after six rows filled under column traffic", log_data[holds][15:0]);
    flush_and_compare();
  endtask

  // SOUTH PORT ORDER
  task automatic test_south_order();
    int last;
    int worst;
    int acts [$];
    int first;
    int second;
    int count;
    int reactivate;
    stall_window_t stall;
    edge_limit = 24000;
    start_run();
    count = frames;

    // writebacks ahead of prefetches
    for (int bank = 0; bank < 8; bank++) last = act(bank, 30 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 8; k++) void'(wr(bank, k * 8 + 1));
    for (int bank = 0; bank < 8; bank++) void'(pre(bank));
    wait_responses();
    step(10);
    for (int bank = 8; bank < 16; bank++) begin
      acts.push_back(act(bank, 70 + bank));
      step(9);
    end
    wait_quiet();
    worst = 0;
    foreach (acts[i]) begin
      int cycles = prefetch_cycles_of(acts[i]);
      if (cycles < 0) tb_error("miss behind writebacks has no prefetch");
      if (cycles > worst) worst = cycles;
    end
    $display("south_order: activate to prefetch with writebacks in flight, worst %0d cycles", worst);
    if (worst > ACT_PREFETCH_LIMIT) tb_error($sformatf("activate to prefetch took %0d cycles behind writebacks", worst));

    // same with writeback beats stalled
    acts.delete();
    for (int bank = 0; bank < 8; bank++) last = act(bank, 130 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 4; k++) void'(wr(bank, k * 16 + 2));
    for (int bank = 0; bank < 8; bank++) void'(pre(bank));
    wait_responses();
    stall.first = now() + 1;
    stall.last  = now() + 400;
    board.wdata_stalls.push_back(stall);
    step(150);
    for (int bank = 16; bank < 22; bank++) begin
      acts.push_back(act(bank, 90 + bank));
      step(9);
    end
    wait_quiet();
    board.wdata_stalls.delete();
    worst = 0;
    foreach (acts[i])
      if (prefetch_cycles_of(acts[i]) > worst) worst = prefetch_cycles_of(acts[i]);
    $display("south_order: activate to prefetch with writeback beats stalled, worst %0d cycles", worst);

    // two misses back to back
    first  = act(22, 500);
    second = act(23, 501);
    wait_accepted(second);
    void'(rd(23, 63, log_accept[second] + longint'(WINDOW_RESET)));
    void'(rd(23, 0));
    void'(rd(22, 63));
    void'(wr(23, 62));
    void'(rd(23, 62));
    wait_responses();
    $display("south_order: misses back to back, prefetches after %0d and %0d cycles",
             prefetch_cycles_of(first), prefetch_cycles_of(second));
    if (prefetch_cycles_of(first) > ACT_PREFETCH_LIMIT || prefetch_cycles_of(second) > ACT_PREFETCH_LIMIT ||
        prefetch_cycles_of(first) < 0 || prefetch_cycles_of(second) < 0)
      tb_error("back-to-back misses: activate to prefetch out of bounds");

    // reopen with writeback buffered
    last = act(24, 700);
    wait_accepted(last);
    for (int k = 0; k < 4; k++) void'(wr(24, k, log_accept[last] + longint'(WINDOW_RESET)));
    wait_responses();
    stall.first = now() + 1;
    stall.last  = now() + 300;
    board.cmd_stalls.push_back(stall);
    void'(pre(24));
    step(120);
    void'(act(24, 700));
    for (int k = 0; k < 4; k++) void'(rd(24, k));
    void'(wr(24, 1));
    void'(rd(24, 1));
    // reopen before the drain starts
    last = act(25, 701);
    wait_accepted(last);
    for (int k = 0; k < 4; k++) void'(wr(25, 10 + k, log_accept[last] + longint'(WINDOW_RESET)));
    void'(pre(25));
    void'(act(25, 701));
    for (int k = 0; k < 4; k++) void'(rd(25, 10 + k));
    wait_quiet();
    board.cmd_stalls.delete();

    // A dirty row is the only closed frame and is claimed by a new row of its
    // own bank, which starts its drain. It is reactivated during the drain, so
    // its prefetch must follow its writeback.
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 1200 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int k = 0; k < 8; k++) void'(wr(5, k * 8 + 3));
    void'(pre(5));
    void'(act(5, 1305));
    step(12);
    void'(pre(7));
    void'(pre(5));
    reactivate = act(5, 1205);
    wait_accepted(reactivate);
    for (int k = 0; k < 8; k++) void'(rd(5, k * 8 + 3, log_accept[reactivate] + longint'(WINDOW_RESET)));
    void'(rd(5, 4));
    wait_quiet();

    // A dirty row loses its frame while its writeback waits for a buffer and
    // is then reactivated, so its prefetch must follow its writeback.
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 1000 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int k = 0; k < 4; k++) begin
      void'(wr(1, k));
      void'(wr(2, k));
      void'(wr(3, 10 + k));
    end
    wait_responses();
    stall.first = now() + 1;
    stall.last  = now() + 500;
    board.cmd_stalls.push_back(stall);
    void'(pre(1));
    void'(pre(2));
    step(200);
    void'(pre(3));
    step(4);
    void'(act(1, 1101));
    void'(act(2, 1102));
    void'(act(3, 1103));
    void'(pre(4));
    void'(pre(3));
    reactivate = act(3, 1003);
    wait_accepted(reactivate);
    for (int k = 0; k < 4; k++) void'(rd(3, 10 + k, log_accept[reactivate] + longint'(WINDOW_RESET)));
    void'(rd(3, 20));
    void'(rd(1, 0));
    void'(rd(2, 0));
    wait_quiet();
    board.cmd_stalls.delete();

    // superseded prefetch behind a stalled command
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 1400 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    stall.first = now() + 1;
    stall.last  = now() + 300;
    board.cmd_stalls.push_back(stall);
    void'(pre(1));
    first = act(1, 1451);
    void'(pre(2));
    void'(act(2, 1452));
    void'(pre(2));
    second = act(2, 1462);
    wait_accepted(second);
    for (int k = 0; k < 4; k++) begin
      void'(rd(2, k * 20, log_accept[second] + longint'(WINDOW_RESET)));
      void'(rd(1, k * 20 + 1));
    end
    wait_quiet();
    board.cmd_stalls.delete();

    // miss of a row whose writeback waits complete in its buffer
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 1700 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int k = 0; k < 8; k++) void'(wr(3, k * 8 + 5));
    wait_responses();
    stall.first = now() + 1;
    stall.last  = now() + 400;
    board.cmd_stalls.push_back(stall);
    void'(pre(3));
    void'(act(3, 1803));
    step(120);
    void'(pre(6));
    void'(pre(3));
    reactivate = act(3, 1703);
    wait_accepted(reactivate);
    for (int k = 0; k < 8; k++) void'(rd(3, k * 8 + 5, log_accept[reactivate] + longint'(WINDOW_RESET)));
    void'(rd(3, 6));
    wait_quiet();
    board.cmd_stalls.delete();
    flush_and_compare();
  endtask

  // RESPONSE TAG TURNAROUND
  // The tag of a response slot is written at the third edge after dispatch,
  // which is also the earliest edge at which the command pipeline fills the
  // slot. Commands that it answers at once are sent back to back through all
  // slots, before and after a reset of one cycle, and each kind must be
  // presented at acceptance + 4 at least once, so that the case with no margin
  // is met. The reference model checks every tag.
  localparam int TURNAROUND_EDGES = 4;
  localparam int TURNAROUND_COLUMN_KIND = 11;       // answered by the column pipeline

  function automatic void turnaround_round(int round, ref int kind_of [int], ref string kind_names [$]);
    kind_of[cfgr(round % 5)]                                = 0;
    kind_of[cfgr(7)]                                        = 1;
    kind_of[cfgw(REG_WINDOW, WINDOW_RESET)]                 = 2;
    kind_of[cfgw(REG_FRAMES, 0)]                            = 3;
    kind_of[pre(10 + round % 4)]                            = 4;
    kind_of[act(0, 1)]                                      = 5;
    kind_of[push(make_command(OP_ACT, 5, 18'(1 << 17), 0))] = 6;
    kind_of[push(make_command(4'd6, 3, 0, 0))]              = 7;
    kind_of[act(20 + round, 40 + round)]                    = 8;
    kind_of[cfgr(REG_HOLDS)]                                = 9;
    kind_of[pre(19 + round)]                                = 10;
    kind_of[push(make_command(OP_RD, 12, 0, 6'(round)))]    = 11;
    if (kind_names.size() == 0)
      kind_names = '{"CFGR", "CFGR of an unknown register", "CFGW", "CFGW of a read-only register",
                     "PRE of a closed bank", "ACT of an open bank", "ACT of a row out of range",
                     "unknown opcode", "ACT that misses", "CFGR of HOLDS", "PRE of an open bank",
                     "RD of a closed bank"};
  endfunction

  task automatic test_tag_turnaround();
    int kind_of [int];
    string kind_names [$];
    int fastest [int];
    int abandoned [$];
    int post;
    edge_limit = 8000;
    start_run();
    set_ready_chances(100);
    void'(act(0, 1));
    wait_quiet();

    for (int round = 0; round < 6; round++) begin
      turnaround_round(round, kind_of, kind_names);
      if (round == 2) begin
        wait_accepted(submit_count - 6);

        // one-cycle reset with the slot tags of six commands in flight
        reset_drive = 1;
        step(1);
        reset_drive = 0;
        step(1);
        wait_responses();
        wait_quiet();
        foreach (log_accept[submit]) if (!log_present.exists(submit)) abandoned.push_back(submit);
        foreach (abandoned[i]) kind_of.delete(abandoned[i]);
        post = act(0, 1);
        wait_accepted(post);
      end
      wait_quiet();
    end

    foreach (kind_of[submit]) begin
      int kind = kind_of[submit];
      int cycles = int'(latency_of(submit));
      if (cycles < TURNAROUND_EDGES)
        tb_error($sformatf("%s presented %0d edges after acceptance, before its slot tag is written",
                           kind_names[kind], cycles));
      if (!fastest.exists(kind) || cycles < fastest[kind]) fastest[kind] = cycles;
    end
    foreach (kind_names[kind]) begin
      if (!fastest.exists(kind)) tb_error($sformatf("%s was never answered", kind_names[kind]));
      else begin
        $display("tag_turnaround: %-28s earliest response %0d edges after acceptance", kind_names[kind], fastest[kind]);
        if (kind != TURNAROUND_COLUMN_KIND && fastest[kind] != TURNAROUND_EDGES)
          tb_error($sformatf("%s never met its slot tag at edge %0d, so the tag margin was not tested",
                             kind_names[kind], TURNAROUND_EDGES));
      end
    end
    close_all_banks();
    flush_and_compare();
  endtask

  // FILL QUEUE HEAD
  // Board memory answers each prefetch two edges after the command, the
  // shortest round trip that the interface allows, so a prefetch reaches the
  // head of the fill queue one edge before its first beat. It does so into an empty queue, and,
  // with the second command held back, in the cycle at which the row ahead
  // takes its last beat. Beats 0, 1 and 63 of every row are read back.
  localparam int QUICK_ROUND_TRIP = 2;
  bit     quick_answer = 1;
  longint quick_prefetch_edges [$];
  longint quick_last_beat_edges [$];

  task automatic quick_board();
    longint prefetches = board.prefetch_commands;
    longint beats = board.fill_beats;
    forever begin
      step();
      if (board.prefetch_commands != prefetches) begin
        if (quick_answer) board.fills[board.fills.size() - 1].first_edge = now() + QUICK_ROUND_TRIP;
        quick_prefetch_edges.push_back(now());
        prefetches = board.prefetch_commands;
      end
      if (board.fill_beats != beats && board.fill_beats % ROW_BEATS == 0) quick_last_beat_edges.push_back(now());
      beats = board.fill_beats;
    end
  endtask

  task automatic test_fill_queue_head();
    int first;
    int second;
    int aligned = 0;
    int offsets [4] = '{0, -1, 1, 0};
    int claim_offsets [2] = '{0, 20};
    edge_limit = 20000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    fork
      quick_board();
    join_none

    foreach (offsets[round]) begin
      int bank = 2 * round;
      int prefetches = quick_prefetch_edges.size();
      longint held;
      stall_window_t window;

      // first row into an empty queue
      first = act(bank, 300 + round);
      while (quick_prefetch_edges.size() == prefetches) step();
      held = quick_prefetch_edges[prefetches];

      // second row sent at the first row's last beat
      window.first = held + 1;
      window.last  = held + ROW_BEATS - 1 + offsets[round];
      board.cmd_stalls.push_back(window);
      second = act(bank + 1, 400 + round);
      while (quick_last_beat_edges.size() < prefetches + 2) step();
      board.cmd_stalls.delete();
      if (quick_prefetch_edges[prefetches + 1] == quick_last_beat_edges[prefetches]) aligned++;
      $display("fill_queue_head: round %0d, prefetches at edges %0d and %0d, first row's last beat at %0d", round,
               quick_prefetch_edges[prefetches], quick_prefetch_edges[prefetches + 1],
               quick_last_beat_edges[prefetches]);

      foreach (offsets[k]) if (k <= round)
        for (int side = 0; side < 2; side++) begin
          void'(rd(2 * k + side, 0, log_accept[first] + longint'(WINDOW_RESET)));
          void'(rd(2 * k + side, 1));
          void'(rd(2 * k + side, 63));
        end
      wait_responses();
      expect_ok(first, "first row's ACT");
      expect_ok(second, "second row's ACT");
    end
    if (aligned == 0)
      tb_error("no prefetch was taken at the edge of the last beat ahead of it, so that case was not tested");

    // every frame but two open, at the usual round trip
    quick_answer = 0;
    for (int bank = 8; bank < frames - 2; bank++) void'(act(bank, 500 + bank));
    wait_quiet();
    wait_fills();

    // The row behind the head is closed while it waits, and reopening its
    // bank with another row reclaims its frame at the head's last beat, then
    // while it is the head itself. A written beat makes the frame dirty, so a
    // fill count left wrong by a stray beat stops its drain.
    foreach (claim_offsets[round]) begin
      int ahead = quick_prefetch_edges.size();
      int claim;
      longint last_beat;
      first  = act(frames - 2, 600 + 10 * round);
      second = act(frames - 1, 601 + 10 * round);
      void'(pre(frames - 1));
      while (quick_prefetch_edges.size() < ahead + 2) step();
      last_beat = quick_prefetch_edges[ahead] + longint'(BOARD_ROUND_TRIP) + ROW_BEATS - 1;
      claim = act(frames - 1, 602 + 10 * round, last_beat - 3 + claim_offsets[round]);
      wait_accepted(claim);
      void'(rd(frames - 1, 63));
      void'(rd(frames - 1, 0));
      void'(wr(frames - 1, 1));
      void'(rd(frames - 2, 0));
      wait_responses();
      wait_fills();
      while (quick_last_beat_edges.size() < ahead + 1) step();
      $display("fill_queue_head: reclaim accepted at edge %0d, prefetch after %0d cycles, head's last beat at %0d",
               log_accept[claim], prefetch_cycles_of(claim), quick_last_beat_edges[ahead]);
      if (log_accept[claim] + 3 != quick_last_beat_edges[ahead] + claim_offsets[round] ||
          prefetch_cycles_of(claim) != 4)
        tb_error("the frame behind the head was not reclaimed at the planned edge, so that case was not tested");
      void'(pre(frames - 2));
      void'(pre(frames - 1));
      wait_quiet();
    end
    close_all_banks();
    flush_and_compare();
  endtask

  // DRAIN PRESSURE
  task automatic stream_reads(int count, int first_bank, int bank_count, output int rate);
    offer_cycles  = 0;
    offer_columns = 0;
    offer_on      = 1;
    for (int i = 0; i < count; i++) void'(rd(first_bank + random.below(bank_count), random.below(64)));
    wait_responses();
    offer_on = 0;
    rate = (offer_cycles == 0) ? 0 : int'((offer_columns * 1000) / offer_cycles);
  endtask

  // Reads go in pairs to each bank in turn, so that some pair lands in the
  // frame bank of a draining frame and one read of it meets the throttle's
  // phase.
  task automatic paired_reads(int first_bank, int bank_count, int rounds, output int refused, output int longest);
    int run = 0;
    offer_cycles  = 0;
    offer_columns = 0;
    offer_on      = 1;
    longest       = 0;
    for (int round = 0; round < rounds; round++)
      for (int bank = first_bank; bank < first_bank + bank_count; bank++) begin
        void'(rd(bank, random.below(64)));
        void'(rd(bank, random.below(64)));
      end
    while (req_queue.size() != 0 || presenting_valid) begin
      step();
      if (req_valid && !req_ready) run++;
      else run = 0;
      if (run > longest) longest = run;
    end
    wait_responses();
    offer_on = 0;
    refused = int'(offer_cycles - offer_columns);
  endtask

  task automatic test_drain_pressure();
    int read_banks;
    int churn [$];
    int churn_open [$];
    int churn_acts [$];
    longint churn_act_edge [int];
    int next_row = 5000;
    int last;
    int worst = 0;
    int rate;
    int open_banks;
    int refused;
    int longest;
    longint stop;
    edge_limit = 40000;
    start_run();

    start_stall_count();

    // read stream with dirty evictions
    read_banks = frames - 6;
    for (int bank = 0; bank < read_banks; bank++) last = act(bank, 3000 + bank);
    for (int bank = read_banks; bank < read_banks + 6 && bank < 32; bank++) churn.push_back(bank);
    for (int i = 0; i < 4; i++) begin
      churn_acts.push_back(act(churn[i], next_row++));
      churn_open.push_back(churn[i]);
    end
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    foreach (churn_acts[i]) churn_act_edge[churn_open[i]] = log_accept[churn_acts[i]];

    stop = now() + 1600;
    while (now() < stop) begin
      if (req_queue.size() < 2) begin
        int oldest = churn_open[0];
        if (random.percent(6) && churn_act_edge.exists(oldest) && now() > churn_act_edge[oldest] + longint'(WINDOW_RESET) + 4) begin
          int spare = -1;
          foreach (churn[i]) begin
            bit used = 0;
            foreach (churn_open[j]) if (churn_open[j] == churn[i]) used = 1;
            if (!used) spare = churn[i];
          end
          void'(wr(oldest, random.below(64)));
          void'(wr(oldest, random.below(64)));
          void'(pre(oldest));
          void'(churn_open.pop_front());
          churn_act_edge.delete(oldest);
          churn_acts.push_back(act(spare, next_row++));
          churn_open.push_back(spare);
        end else
          void'(rd(random.below(read_banks), random.below(64)));
      end
      step();
      foreach (churn_open[i])
        if (!churn_act_edge.exists(churn_open[i]) && log_accept.exists(churn_acts[churn_acts.size() - 1]) &&
            i == churn_open.size() - 1)
          churn_act_edge[churn_open[i]] = log_accept[churn_acts[churn_acts.size() - 1]];
    end
    wait_quiet();
    foreach (churn_acts[i]) begin
      int cycles = prefetch_cycles_of(churn_acts[i]);
      if (cycles > worst) worst = cycles;
    end
    $display("drain_pressure: %0d misses on dirty victims under a full-rate read stream, activate to prefetch worst %0d cycles",
             churn_acts.size(), worst);
    if (worst > 320) tb_error($sformatf("activate to prefetch under drain pressure reached %0d cycles", worst));

    // column rate with every frame open
    close_all_banks();
    wait_quiet();
    open_banks = (frames < 32) ? frames : 32;
    for (int bank = 0; bank < open_banks; bank++) last = act(bank, 3100 + bank);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    wait_south_idle();
    stream_reads(800, 0, open_banks, rate);
    $display("drain_pressure: %0d banks open, read stream at %0d columns per kcycle", open_banks, rate);
    if (rate < 990) tb_error($sformatf("read stream with %0d banks open ran at %0d per kcycle", open_banks, rate));

    // The only closed frame is dirty and drains under the read stream, so
    // req_ready must fall on alternate cycles until the drain is done.
    for (int k = 0; k < 8; k++) void'(wr(0, k * 8));
    void'(pre(0));
    paired_reads(1, open_banks - 1, 4, refused, longest);
    $display("drain_pressure: drain with no clean closed frame, %0d reads refused, at most %0d in a row", refused,
             longest);
    if (refused == 0) tb_error("req_ready never fell while the only closed frame drained under column traffic");
    if (longest > 1) tb_error($sformatf("req_ready fell for %0d cycles in a row under drain pressure", longest));
    wait_quiet();
    stream_reads(400, 1, open_banks - 1, rate);
    $display("drain_pressure: after the drain, read stream at %0d columns per kcycle", rate);
    if (rate < 990) tb_error($sformatf("read stream after the drain ran at %0d per kcycle", rate));
    last = act(0, 3100);
    wait_accepted(last);
    wait_until(log_accept[last] + longint'(WINDOW_RESET));

    // drain of a claimed frame beside one or two clean closed frames
    // The dirty frame is claimed while it is the only closed one and other
    // banks are closed behind it, because a frame that is still closed while
    // it drains may count as clean or not. Each frame in turn is drained,
    // first beside one clean closed frame and then beside two.
    for (int turn = 0; turn < 2 * open_banks; turn++) begin
      int bank = turn % open_banks;
      int clean_count = 1 + turn / open_banks;
      int claim;
      int reads [$];
      int rows [2];
      for (int k = 0; k < 4; k++) void'(wr(bank, k * 16 + 7));
      void'(pre(bank));
      claim = act(bank, 3300 + turn);
      wait_presented(claim);
      for (int i = 1; i <= clean_count; i++) begin
        rows[i - 1] = row_of_bank((bank + i) % open_banks);
        void'(pre((bank + i) % open_banks));
      end
      for (int i = clean_count + 1; i < open_banks; i++) reads.push_back((bank + i) % open_banks);
      offer_cycles  = 0;
      offer_columns = 0;
      offer_on      = 1;
      for (int round = 0; round < 2; round++)
        foreach (reads[i]) begin
          void'(rd(reads[i], random.below(64)));
          void'(rd(reads[i], random.below(64)));
        end
      wait_responses();
      offer_on = 0;
      refused = int'(offer_cycles - offer_columns);
      if (clean_count == 1 && refused == 0)
        tb_error($sformatf("bank %0d: req_ready never fell during a drain with one clean closed frame", bank));
      if (clean_count == 2 && refused != 0)
        tb_error($sformatf("bank %0d: req_ready fell %0d times during a drain with two clean closed frames", bank,
                           refused));
      for (int i = 1; i <= clean_count; i++)
        last = act((bank + i) % open_banks, rows[i - 1]);
      wait_quiet();
      wait_until(log_accept[last] + longint'(WINDOW_RESET));
      wait_until(log_accept[claim] + longint'(WINDOW_RESET));
    end

    void'(pre(open_banks - 1));
    wait_quiet();
    stream_reads(800, 0, open_banks - 1, rate);
    $display("drain_pressure: %0d banks open, read stream at %0d columns per kcycle", open_banks - 1, rate);
    if (rate < 990) tb_error($sformatf("read stream with %0d banks open ran at %0d per kcycle", open_banks - 1, rate));

    // Two clean closed frames remain while a dirty one drains, so the
    // request port must not be throttled.
    void'(pre(open_banks - 2));
    wait_quiet();
    for (int k = 0; k < 8; k++) void'(wr(0, k * 8 + 1));
    void'(pre(0));
    paired_reads(1, open_banks - 3, 4, refused, longest);
    $display("drain_pressure: drain with two clean closed frames, %0d reads refused", refused);
    if (refused != 0) tb_error($sformatf("req_ready fell %0d times with two clean closed frames", refused));
    wait_quiet();
    stall_count_on = 0;
    fill_stall_figures("drain_pressure");
    flush_and_compare();
  endtask

  // EVERY MODELED BANK OPEN
  // With 32 frames, both ranks' 16 banks stay open together, each in a frame
  // of its own. Every row is written and read, all are closed and opened
  // again, and none may be fetched again, since no frame had to be reclaimed.
  // NO_FRAME must not be answered at any point in the run.
  task automatic keep_all_banks_open(ref int last);
    int reopened [32];
    int refused = 0;
    longint prefetches;
    wait_accepted(last);
    for (int bank = 0; bank < 32; bank++) begin
      void'(wr(bank, (bank * 5) % 64, log_accept[last] + longint'(WINDOW_RESET)));
      void'(rd(bank, 63));
    end
    for (int bank = 0; bank < 32; bank++) void'(rd(bank, (bank * 5) % 64));
    wait_responses();
    wait_fills();
    wait_south_idle();

    prefetches = board.prefetch_commands;
    for (int bank = 0; bank < 32; bank++) void'(pre(bank));
    for (int bank = 0; bank < 32; bank++) reopened[bank] = act(bank, 60 + bank);
    last = reopened[31];
    wait_accepted(last);
    for (int bank = 0; bank < 32; bank++) begin
      void'(rd(bank, (bank * 5) % 64, log_accept[last] + longint'(WINDOW_RESET)));
      void'(rd(bank, 0));
    end
    wait_responses();
    foreach (reopened[bank]) begin
      expect_ok(reopened[bank], $sformatf("ACT of bank %0d with every other bank open", bank));
      if (prefetch_cycles_of(reopened[bank]) >= 0)
        tb_error($sformatf("full_banks: bank %0d's row was fetched again, so a frame was reclaimed", bank));
    end
    if (board.prefetch_commands != prefetches)
      tb_error($sformatf("full_banks: %0d prefetches with every row resident", board.prefetch_commands - prefetches));

    // Each bank in turn is closed and opened again on the next edge while
    // the other 31 stay open. The ACT must wait for its own PRE and find its
    // frame, where a frame count taken before the PRE would find none.
    for (int bank = 0; bank < 32; bank++) begin
      void'(pre(bank));
      reopened[bank] = act(bank, 60 + bank);
      void'(rd(bank, (bank * 5) % 64));
      wait_responses();
    end
    wait_quiet();
    foreach (reopened[bank]) begin
      expect_ok(reopened[bank], $sformatf("ACT of bank %0d on the edge after its PRE", bank));
      if (prefetch_cycles_of(reopened[bank]) >= 0)
        tb_error($sformatf("full_banks: bank %0d's row was fetched again after its PRE and ACT", bank));
    end
    last = reopened[31];
    foreach (log_status[submit]) if (log_status[submit] == ST_NO_FRAME) refused++;
    if (refused != 0) tb_error($sformatf("full_banks: %0d activates answered NO_FRAME with 32 frames", refused));
    $display("full_banks: all 32 modeled banks open, closed and opened again with no prefetch and no NO_FRAME");
  endtask

  // FULL BANKS
  task automatic test_full_banks();
    int count;
    int acts [32];
    int last;
    int reopen;
    int claim;
    int passing;
    int holds;
    edge_limit = 40000;
    start_run();
    count = frames;

    // Frames reclaimed while their first fill is still queued. Each precharged
    // bank leaves the only closed frame, so its new row takes that frame.
    for (int bank = 0; bank < count; bank++) acts[bank] = act(bank, 20 + bank);
    wait_accepted(acts[count - 1]);
    void'(pre(count - 1, log_accept[acts[count - 1]] + longint'(WINDOW_RESET) + 10));
    claim = act(count - 1, 777);
    for (int bank = count - 2; bank >= 4; bank--) begin
      void'(pre(bank));
      last = act(bank, 800 + bank);
    end
    wait_accepted(claim);
    void'(rd(count - 1, 0, log_accept[claim] + longint'(WINDOW_RESET)));
    void'(rd(count - 1, 1));
    void'(wr(count - 1, 2));
    void'(rd(count - 1, 2));
    void'(rd(count - 1, 63));
    void'(rd(0, 5));
    wait_accepted(last);
    for (int bank = count - 2; bank >= 4; bank--) begin
      void'(rd(bank, 0, log_accept[last] + longint'(WINDOW_RESET)));
      void'(rd(bank, bank * 3 % 64));
    end
    wait_responses();
    wait_fills();
    holds = cfgr(REG_HOLDS);
    wait_responses();
    $display("full_banks: %0d frames reclaimed during their fill and read after their own, HOLDS %0d", count - 4,
             log_data[holds][15:0]);

    // With every frame open, a written row is reopened and then replaced, so
    // that the only closed frame is dirty.
    for (int k = 0; k < 6; k++) void'(wr(5, k * 10));
    void'(pre(5));
    reopen = act(5, 805);
    for (int k = 0; k < 6; k++) void'(rd(5, k * 10));
    void'(wr(5, 1));
    wait_quiet();
    if (prefetch_cycles_of(reopen) >= 0) tb_error("a row reopened in its own frame was fetched again");
    void'(pre(5));
    claim = act(5, 888);
    wait_accepted(claim);
    void'(rd(5, 0, log_accept[claim] + longint'(WINDOW_RESET)));
    void'(rd(5, 10));
    wait_responses();
    $display("full_banks: dirty-only victim with both writeback buffers free, activate to prefetch %0d cycles",
             prefetch_cycles_of(claim));
    if (prefetch_cycles_of(claim) < 0 || prefetch_cycles_of(claim) > ACT_PREFETCH_LIMIT)
      tb_error($sformatf("dirty-only victim: activate to prefetch %0d cycles", prefetch_cycles_of(claim)));
    void'(pre(5));
    last = act(5, 805);
    wait_accepted(last);
    for (int k = 0; k < 6; k++) void'(rd(5, k * 10, log_accept[last] + longint'(WINDOW_RESET)));
    void'(rd(5, 1));
    wait_responses();

    // PRE behind a held write
    void'(pre(9));
    void'(pre(10));
    wait_quiet();
    void'(act(9, 909));
    void'(wr(9, 7));
    void'(pre(9));
    passing = act(10, 910);
    claim = act(9, 919);
    wait_accepted(claim);
    void'(rd(9, 7, log_accept[claim] + longint'(WINDOW_RESET)));
    void'(rd(10, 7));
    wait_responses();
    $display("full_banks: activate passing a held write, prefetch after %0d cycles", prefetch_cycles_of(passing));
    if (prefetch_cycles_of(passing) < 0 || prefetch_cycles_of(passing) > ACT_PREFETCH_LIMIT)
      tb_error($sformatf("activate behind a held write: prefetch after %0d cycles", prefetch_cycles_of(passing)));
    void'(pre(11));
    void'(pre(9));
    last = act(9, 909);
    wait_accepted(last);
    void'(rd(9, 7, log_accept[last] + longint'(WINDOW_RESET)));
    wait_responses();

    // every frame open, and one bank more where the banks outnumber the frames
    close_all_banks();
    wait_quiet();
    for (int bank = 0; bank < count; bank++) last = act(bank, 60 + bank);
    if (count < 32) begin
      int refused = act(count, 99);
      void'(rd(count, 0));
      void'(pre(count));
      wait_responses();
      if (status_of(refused) != int'(ST_NO_FRAME)) tb_error("ACT beyond the frame count was not refused with NO_FRAME");
    end else
      keep_all_banks_open(last);

    // claim of a frame with a beat waiting behind its drain
    // Each frame in turn is the only closed one. The third row's late beats
    // are read as they arrive, with gaps between them, because a stale beat
    // counted for it would release a read one beat early.
    wait_responses();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < count; bank++) begin
      int second;
      for (int k = 0; k < 4; k++) void'(wr(bank, k * 16 + 3));
      void'(pre(bank));
      second = act(bank, 1100 + bank);
      wait_accepted(second);
      step(40);
      void'(pre(bank));
      claim = act(bank, 1200 + bank);
      wait_accepted(claim);
      board.fill_gap_chance = 30;
      for (int beat = 40; beat < 64; beat++) void'(rd(bank, beat, log_accept[claim] + longint'(WINDOW_RESET)));
      wait_responses();
      board.fill_gap_chance = 0;
      wait_quiet();
    end
    $display("full_banks: %0d frames claimed again while a beat waited behind their drain", count);
    flush_and_compare();
  endtask

  // PREFETCH ENTRY INTO THE FILL QUEUE
  // Prefetch commands are held at the south port and let go at a chosen edge,
  // so that a claim, a queue pop, a reset or a configuration write meets the
  // prefetch on its way into the fill queue.
  function automatic void hold_commands();
    stall_window_t window;
    window.first = now() + 1;
    window.last  = now() + 100000;
    board.cmd_stalls.delete();
    board.cmd_stalls.push_back(window);
  endfunction

  function automatic void release_commands(longint at_edge);
    board.cmd_stalls[0].last = at_edge - 1;
  endfunction

  task automatic wait_prefetch_presented();
    while (!(mem_cmd_valid && !mem_cmd_write)) step();
  endtask

  task automatic wait_prefetch_taken(longint expected);
    longint commands = board.prefetch_commands;
    while (board.prefetch_commands == commands && now() < expected + 50) step();
    if (now() != expected)
      tb_error($sformatf("prefetch_entry: prefetch command taken at edge %0d, not at %0d", now(), expected));
  endtask

  task automatic test_prefetch_entry();
    int count;
    int target;
    int neighbour;
    int first;
    int second;
    int submit;
    longint release_edge;
    longint reset_edge;
    longint fill_count;
    longint last_fill = -1;
    edge_limit = 40000;
    start_run();
    count = frames;
    target = count - 1;
    neighbour = count - 2;

    for (int bank = 0; bank < target; bank++) void'(act(bank, 50 + bank));
    wait_responses();
    wait_fills();

    // claim around the prefetch command
    // The target's frame is the only closed one, so its second ACT takes back
    // the frame of the first ACT's prefetch, which is still held at the port.
    // The superseded row's first beat comes two edges after its command, the
    // earliest that the interface allows, so its discard flag is needed at
    // once. The new row's prefetch is held past the window, so that a beat
    // of the old row that is wrongly kept releases the reads.
    for (int offset = 1; offset <= 8; offset++) begin
      hold_commands();
      first = act(target, 700 + 2 * offset);
      wait_prefetch_presented();
      void'(pre(target));
      second = act(target, 701 + 2 * offset);
      wait_accepted(second);
      release_edge = log_accept[second] + longint'(offset);
      release_commands(release_edge);
      wait_prefetch_taken(release_edge);
      board.fills[0].first_edge = release_edge + 2;
      hold_commands();
      for (int beat = 0; beat < 64; beat += 9) void'(rd(target, beat, log_accept[second] + longint'(WINDOW_RESET)));
      void'(rd(target, 63));
      wait_until(log_accept[second] + longint'(WINDOW_RESET) + 20);
      release_commands(now() + 1);
      wait_responses();
      expect_ok(first, "prefetch_entry: first ACT");
      expect_ok(second, "prefetch_entry: second ACT");
      void'(pre(target));
      wait_quiet();
    end
    $display("prefetch_entry: frame claimed again 1 to 8 edges after its ACT, prefetch read back each time");

    // first beat two edges after its command
    // The previous row's last beat is held so that the queue pops at the
    // command's edge, one edge later or two edges later.
    void'(pre(neighbour));
    wait_quiet();
    for (int pop_delay = 0; pop_delay <= 2; pop_delay++) begin
      stall_window_t last_beat;
      longint commands = board.prefetch_commands;
      longint first_beat;
      first = act(neighbour, 800 + pop_delay);
      while (board.prefetch_commands == commands) step();
      hold_commands();
      second = act(target, 810 + pop_delay);
      while (board.fills.size() == 0 || board.fills[0].next_beat != 63) step();
      last_beat.first = now() + 1;
      last_beat.last  = now() + 100000;
      board.fill_gaps.push_back(last_beat);
      wait_prefetch_presented();
      release_edge = now() + 2;
      release_commands(release_edge);
      board.fill_gaps[0].last = release_edge + longint'(pop_delay) - 1;
      wait_prefetch_taken(release_edge);
      board.fills[board.fills.size() - 1].first_edge = release_edge + 2;
      wait_fills();
      board.fill_gaps.delete();
      first_beat = release_edge + ((pop_delay < 2) ? 2 : 3);
      if (model.fill_edge_of(target, 18'(810 + pop_delay), 0) != first_beat)
        tb_error($sformatf("prefetch_entry: first beat taken at edge %0d, expected at %0d",
                           model.fill_edge_of(target, 18'(810 + pop_delay), 0), first_beat));
      void'(rd(neighbour, 63, log_accept[second] + longint'(WINDOW_RESET)));
      for (int beat = 0; beat < 4; beat++) void'(rd(target, beat));
      void'(rd(target, 63));
      wait_responses();
      void'(pre(neighbour));
      void'(pre(target));
      wait_quiet();
    end
    $display("prefetch_entry: first beat two edges after its command, queue popped 0 to 2 edges after it");

    // one-cycle reset around the prefetch command
    // The command is let go at R + 1, the last edge at which it can transfer,
    // or at R + 2, when ready is high while the sequencer is in reset.
    for (int late = 0; late < 2; late++) begin
      stall_window_t window;
      hold_commands();
      first = act(target, 820 + late);
      wait_prefetch_presented();
      reset_edge = now() + 2;
      window.first = reset_edge;
      window.last  = reset_edge;
      reset_windows.push_back(window);
      release_commands(reset_edge + 1 + longint'(late));
      second = act(target, 830 + late, reset_edge + 3);
      wait_accepted(second);
      reset_windows.delete();
      if (log_accept[second] != reset_edge + 3)
        tb_error($sformatf("prefetch_entry: ACT after reset taken at edge %0d, reset at edge %0d",
                           log_accept[second], reset_edge));
      for (int beat = 0; beat < 64; beat += 21) void'(rd(target, beat, log_accept[second] + longint'(WINDOW_RESET)));
      void'(rd(target, 63));
      wait_responses();
      void'(pre(target));
      wait_quiet();
    end
    $display("prefetch_entry: one-cycle reset with the prefetch command at R + 1 and R + 2");

    // configuration write behind a prefetch
    // The write must wait until the fill of the closed row has ended. The
    // reference model forgets the row's fill at the write, so the last beat's
    // edge is taken from the board memory's count.
    hold_commands();
    fill_count = board.fill_beats;
    void'(act(target, 840));
    void'(pre(target));
    submit = cfgw(REG_GEOMETRY, int'(model.geometry));
    wait_accepted(submit);
    step(4);
    release_commands(now() + 1);
    while (!log_present.exists(submit)) begin
      step();
      if (last_fill < 0 && board.fill_beats == fill_count + ROW_BEATS) last_fill = now();
    end
    wait_responses();
    board.cmd_stalls.delete();
    expect_ok(submit, "prefetch_entry: GEOMETRY write");
    if (last_fill < 0 || log_present[submit] <= last_fill)
      tb_error($sformatf("prefetch_entry: GEOMETRY write answered at edge %0d, last beat of the row at edge %0d",
                         log_present[submit], last_fill));
    $display("prefetch_entry: GEOMETRY write answered at edge %0d, after the last beat at edge %0d",
             log_present[submit], last_fill);
    wait_quiet();

    // full fill queue
    // Fills are stopped while ACT and PRE pairs each send a prefetch, until
    // the queue's space count holds the commands back. The rows of the last
    // round are then opened again and read.
    begin
      stall_window_t stopped;
      longint commands = board.prefetch_commands;
      longint last_command;
      int outstanding_most = 0;
      int reopen [32];
      stopped.first = now() + 1;
      stopped.last  = now() + 100000;
      board.fill_gaps.push_back(stopped);
      for (int round = 0; round < 4; round++)
        for (int bank = 0; bank < count; bank++) begin
          void'(act(bank, 1000 + 32 * round + bank));
          void'(pre(bank));
        end
      last_command = now();
      while (now() < last_command + 200) begin
        step();
        if (board.prefetch_commands != commands) last_command = now();
        commands = board.prefetch_commands;
        if (board.fills.size() > outstanding_most) outstanding_most = board.fills.size();
      end
      board.fill_gaps.delete();
      $display("prefetch_entry: %0d prefetches outstanding with fills stopped", outstanding_most);
      if (outstanding_most < 60 || outstanding_most > 64)
        tb_error($sformatf("prefetch_entry: %0d prefetches outstanding with fills stopped, the queue holds 64",
                           outstanding_most));
      wait_responses();
      for (int bank = 0; bank < count; bank++) reopen[bank] = act(bank, 1000 + 32 * 3 + bank);
      wait_accepted(reopen[count - 1]);
      for (int bank = 0; bank < count; bank++) begin
        void'(rd(bank, 0, log_accept[reopen[count - 1]] + longint'(WINDOW_RESET)));
        void'(rd(bank, (bank * 7) % 64));
        void'(rd(bank, 63));
      end
      wait_responses();
      close_all_banks();
      wait_quiet();
    end
    flush_and_compare();
  endtask

  // CLAIM AT THE PREFETCH ACCEPTANCE
  // The only closed frame is claimed again by an ACT one cycle behind its PRE,
  // at the edge at which board memory accepts the frame's held prefetch. Only
  // the fill sequencer's prefetch register can mark that prefetch superseded
  // then. A calibration round with no hold gives the claim's edge, one edge
  // before the new row's prefetch is presented. The old row's beat 0 comes two
  // edges after its command, and the new row's prefetch is held past the
  // window, so a kept beat of the old row would release the reads.
  task automatic test_claim_at_accept();
    int target;
    int first;
    int close;
    int second;
    int claim_cycles;
    longint claim_edge;
    longint beat_zero;
    edge_limit = now() + 5000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    target = frames - 1;
    for (int bank = 0; bank < target; bank++) void'(act(bank, 60 + bank));
    wait_responses();
    wait_fills();

    // calibration
    void'(act(target, 900));
    wait_quiet();
    close = pre(target);
    second = act(target, 901);
    wait_quiet();
    claim_cycles = prefetch_cycles_of(second) - 1;
    if (log_accept[second] != log_accept[close] + 1 || claim_cycles < 1 || claim_cycles > 5)
      tb_error($sformatf("claim_at_accept: calibration ACT taken at edge %0d after the PRE at %0d, prefetch after %0d",
                         log_accept[second], log_accept[close], prefetch_cycles_of(second)));
    void'(pre(target));
    wait_quiet();

    // claim at the acceptance edge
    hold_commands();
    first = act(target, 902);
    wait_prefetch_presented();
    close = pre(target);
    second = act(target, 903);
    wait_accepted(second);
    claim_edge = log_accept[second] + longint'(claim_cycles);
    release_commands(claim_edge);
    wait_prefetch_taken(claim_edge);
    board.fills[0].first_edge = claim_edge + 2;
    hold_commands();
    for (int beat = 0; beat < 64; beat += 7) void'(rd(target, beat, log_accept[second] + longint'(WINDOW_RESET)));
    void'(rd(target, 63));
    wait_until(log_accept[second] + longint'(WINDOW_RESET) + 20);
    release_commands(now() + 1);
    wait_responses();
    wait_fills();
    expect_ok(first, "claim_at_accept: first ACT");
    expect_ok(second, "claim_at_accept: second ACT");
    if (log_accept[second] != log_accept[close] + 1 || prefetch_cycles_of(second) != claim_cycles + 1)
      tb_error($sformatf("claim_at_accept: ACT taken at edge %0d after the PRE at %0d, prefetch after %0d, not %0d",
                         log_accept[second], log_accept[close], prefetch_cycles_of(second), claim_cycles + 1));
    if (prefetch_cycles_of(second) > ACT_PREFETCH_LIMIT)
      tb_error($sformatf("claim_at_accept: activate to prefetch %0d cycles, limit %0d", prefetch_cycles_of(second),
                         ACT_PREFETCH_LIMIT));
    beat_zero = model.fill_edge_of(target, 18'(902), 0);
    if (beat_zero != claim_edge + 2)
      tb_error($sformatf("claim_at_accept: old row's beat 0 taken at edge %0d, not at %0d", beat_zero, claim_edge + 2));
    $display("claim_at_accept: claim and prefetch acceptance at edge %0d, old row's beat 0 at %0d, prefetch after %0d",
             claim_edge, beat_zero, prefetch_cycles_of(second));

    void'(wr(target, 5));
    void'(rd(target, 5));
    void'(rd(target, 6));
    flush_and_compare();
  endtask

  // CONFIGURATION
  task automatic test_config();
    int bad_windows [5] = '{0, 111, 1024, 'h8070, 'h0470};
    int bad_geometries [6] = '{'h0b00, 'h1301, 'h1f01, 'h1003, 'h9001, 'h0000};
    bit [3:0] bad_opcodes [10] = '{0, 5, 6, 7, 10, 11, 12, 13, 14, 15};
    int submit;
    int last;
    int held;
    int early;
    int late;
    edge_limit = 30000;
    start_run();

    for (int register_index = 0; register_index < 5; register_index++) void'(cfgr(register_index));

    // changes refused while a bank is open
    last = act(3, 10);
    void'(cfgw(REG_MAPPING, 1));
    void'(cfgw(REG_GEOMETRY, GEOMETRY_RESET));
    void'(cfgw(REG_GEOMETRY, 'h1301));
    void'(cfgr(REG_MAPPING));
    void'(cfgr(REG_GEOMETRY));
    wait_accepted(last);
    void'(wr(3, 4, log_accept[last] + longint'(WINDOW_RESET)));
    void'(rd(3, 4));
    wait_responses();

    // mapping change with dirty closed frames
    for (int bank = 0; bank < 8; bank++) last = act(bank == 3 ? 19 : bank, 10 + bank);
    wait_accepted(last);
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 4; k++) void'(wr(bank == 3 ? 19 : bank, k * 9, log_accept[last] + longint'(WINDOW_RESET)));
    wait_responses();
    close_all_banks();
    board.cmd_ready_chance = 60;
    submit = cfgw(REG_MAPPING, 1);
    void'(cfgr(REG_MAPPING));
    for (int bank = 0; bank < 8; bank++) last = act(bank == 3 ? 19 : bank, 10 + bank);
    wait_accepted(last);
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 4; k++) begin
        void'(rd(bank == 3 ? 19 : bank, k * 9, log_accept[last] + longint'(WINDOW_RESET)));
        void'(wr(bank == 3 ? 19 : bank, k * 9 + 1));
      end
    wait_responses();
    expect_ok(submit, "MAPPING write with dirty closed frames");
    board.cmd_ready_chance = 100;
    close_all_banks();
    void'(cfgw(REG_MAPPING, 0));
    for (int bank = 0; bank < 8; bank++) last = act(bank == 3 ? 19 : bank, 10 + bank);
    wait_accepted(last);
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < 4; k++) void'(rd(bank == 3 ? 19 : bank, k * 9 + 1, log_accept[last] + longint'(WINDOW_RESET)));
    wait_responses();
    close_all_banks();

    // window changes apply to later activates
    void'(cfgw(REG_WINDOW, 200));
    last = act(7, 70);
    wait_accepted(last);
    held = rd(7, 0, log_accept[last] + 120);
    wait_responses();
    void'(cfgr(REG_HOLDS));
    wait_responses();
    if (log_present[held] < log_accept[last] + 208) tb_error("read inside a 200-cycle window was not held");
    early = act(8, 80);
    void'(cfgw(REG_WINDOW, 400));
    wait_accepted(early);
    late = rd(8, 0, log_accept[early] + 130);
    wait_responses();
    if (log_present[late] >= log_accept[early] + 400) tb_error("WINDOW write applied to an older activate");
    void'(cfgw(REG_WINDOW, 1023));
    last = act(9, 90);
    held = rd(9, 1);
    wait_responses();
    if (log_present[held] < log_accept[last] + 1031) tb_error("read inside a 1023-cycle window was not held");
    void'(cfgr(REG_HOLDS));
    void'(cfgw(REG_WINDOW, 112));
    void'(cfgr(REG_WINDOW));
    wait_responses();
    close_all_banks();

    // values and registers that are refused
    foreach (bad_windows[i]) void'(cfgw(REG_WINDOW, bad_windows[i]));
    foreach (bad_geometries[i]) void'(cfgw(REG_GEOMETRY, bad_geometries[i]));
    void'(cfgw(REG_MAPPING, 2));
    void'(cfgw(REG_MAPPING, 'h8000));
    void'(cfgw(REG_HOLDS, 0));
    void'(cfgw(REG_FRAMES, frames));
    for (int register_index = 5; register_index < 16; register_index++) begin
      void'(cfgw(register_index, 0));
      void'(cfgr(register_index));
    end
    foreach (bad_opcodes[i]) void'(push(make_command(bad_opcodes[i], 1, 1, 1)));
    for (int register_index = 0; register_index < 5; register_index++) void'(cfgr(register_index));
    wait_responses();

    // one rank of 4096 rows
    submit = cfgw(REG_GEOMETRY, 'h0c00);
    last = act(2, 4095);
    void'(act(18, 5));
    void'(rd(18, 0));
    void'(pre(18));
    void'(act(4, 4096));
    void'(act(4, 17));
    wait_accepted(last);
    for (int k = 0; k < 4; k++) begin
      void'(wr(2, k * 20, log_accept[last] + longint'(WINDOW_RESET)));
      void'(rd(2, k * 20 + 1));
      void'(rd(4, k));
    end
    wait_responses();
    expect_ok(submit, "GEOMETRY write of one rank");

    // two ranks of 2^18 rows
    close_all_banks();
    void'(cfgw(REG_GEOMETRY, 'h1201));
    for (int order = 0; order < 2; order++) begin
      void'(cfgw(REG_MAPPING, order));
      last = act(31, 262143);
      void'(act(16, 262142));
      void'(act(15, 131071));
      wait_accepted(last);
      void'(rd(31, 63, log_accept[last] + longint'(WINDOW_RESET)));
      void'(wr(31, 62));
      void'(rd(31, 62));
      void'(rd(16, 0));
      void'(wr(15, 33));
      void'(rd(15, 33));
      wait_responses();
      close_all_banks();
    end

    // reserved bits set
    void'(cfgw(REG_GEOMETRY, GEOMETRY_RESET));
    last = act(6, 66);
    begin
      bit [63:0] command = make_command(OP_ACT, 22, 18'd67, 6'd45);
      command[43:41] = 3'b101;
      command[17:6]  = 12'hfff;
      void'(push(command));
      wait_accepted(last);
      command = make_command(OP_RD, 22, 18'd3, 6'd7);
      command[43:41] = 3'b111;
      command[17:6]  = 12'ha5a;
      command[63:60] = OP_RD;
      void'(push(command, log_accept[last] + longint'(WINDOW_RESET) + 2));
      command[63:60] = OP_WR;
      command[5:0]   = 6'd8;
      void'(push(command));
      void'(rd(22, 8));
    end
    wait_responses();
    flush_and_compare();
  endtask

  // RESET ALONE
  // The slice is left idle with every writable register changed, a written
  // row open, a written row closed, a clean row resident and one column
  // command held. A reset with nothing in flight must bring back the reset
  // values, close every bank, empty the directory and start nothing on the
  // south port.
  task automatic test_reset_alone();
    int last;
    int holds;
    int closed;
    int reopened [3];
    int reopen_banks [3] = '{5, 17, 2};
    int reopen_rows [3] = '{42, 41, 40};
    longint prefetches;
    longint writebacks;
    longint exit_edge;
    edge_limit = now() + 8000;
    start_run();

    // state before the reset
    void'(cfgw(REG_GEOMETRY, 'h1101));
    void'(cfgw(REG_MAPPING, 1));
    void'(cfgw(REG_WINDOW, 150));
    void'(act(2, 40));
    void'(act(17, 41));
    last = act(5, 42);
    void'(rd(5, 7));
    wait_accepted(last);
    for (int k = 0; k < 4; k++) begin
      void'(wr(2, k * 9, log_accept[last] + 150));
      void'(wr(17, k * 9 + 1));
    end
    void'(pre(17));
    void'(pre(5));
    holds = cfgr(REG_HOLDS);
    wait_quiet();
    if (log_data[holds][15:0] == 0) tb_error("reset_alone: no column command was held before the reset");

    // reset with nothing in flight
    prefetches = board.prefetch_commands;
    writebacks = board.writeback_commands;
    reset_drive = 1;
    step(4);
    reset_drive = 0;
    exit_edge = now() + 1;
    step(40);
    if (board.prefetch_commands != prefetches || board.writeback_commands != writebacks)
      tb_error("reset_alone: a board-memory command followed a reset of the idle slice");

    // registers, banks and directory after it
    for (int register_index = 0; register_index < 5; register_index++) void'(cfgr(register_index));
    closed = rd(2, 0);
    foreach (reopened[i]) reopened[i] = act(reopen_banks[i], reopen_rows[i]);
    last = reopened[2];
    wait_accepted(last);
    for (int k = 0; k < 4; k++) begin
      void'(rd(2, k * 9, log_accept[last] + longint'(WINDOW_RESET)));
      void'(rd(17, k * 9 + 1));
      void'(rd(5, 7 + k));
    end
    wait_responses();
    if (status_of(closed) != int'(ST_BANK_CLOSED))
      tb_error($sformatf("reset_alone: RD to a bank open before the reset answered %s",
                         status_name(3'(status_of(closed)))));
    foreach (reopened[i])
      if (prefetch_cycles_of(reopened[i]) < 0)
        tb_error($sformatf("reset_alone: row %0d of bank %0d was still resident after the reset", reopen_rows[i],
                           reopen_banks[i]));
    $display("reset_alone: reset ended at edge %0d, HOLDS was %0d before it, %0d resident rows fetched again",
             exit_edge, log_data[holds][15:0], $size(reopened));
    flush_and_compare();
  endtask

  // RESET IN MID-TRAFFIC
  task automatic reset_traffic(int round);
    int last;
    for (int bank = 0; bank < 6; bank++) last = act(bank + 8 * (round % 2), 100 * round + bank);
    for (int bank = 0; bank < 6; bank++)
      for (int k = 0; k < 6; k++) begin
        void'(wr(bank + 8 * (round % 2), k * 10 + round, 0));
        void'(rd(bank + 8 * (round % 2), k * 10 + 5));
      end
    for (int bank = 0; bank < 3; bank++) void'(pre(bank + 8 * (round % 2)));
    for (int bank = 0; bank < 4; bank++) void'(act(24 + bank, 100 * round + 50 + bank));
  endtask

  task automatic test_reset_traffic();
    int post;
    int length;
    longint start;
    longint exit_edge;
    bit reached;
    edge_limit = now() + 24000;
    start_run();

    for (int round = 0; round < 4; round++) begin
      set_ready_chances(80);
      reset_traffic(round);
      if (round == 3) begin
        step(300);
        close_all_banks();
        void'(cfgw(REG_MAPPING, 1));
      end

      // edge with many ports busy
      start = now();
      reached = 0;
      while (!reached && now() < start + 3000) begin
        step();
        case (round)
          0: reached = mem_wdata_valid && mem_fill_valid;
          1: reached = mem_cmd_valid && !mem_cmd_write && rsp_valid;
          2: reached = rsp_valid && mem_fill_valid;
          default: reached = mem_wdata_valid;
        endcase
      end
      if (!reached) $display("reset_traffic: round %0d found no edge with every port busy", round);
      set_ready_chances(100);
      while (req_queue.size() < 2) void'(cfgr(REG_GEOMETRY));

      // One reset lasts a single cycle because a longer one also clears
      // pipelined registers that lack a reset of their own.
      length = (round == 1) ? 1 : 2 + 2 * round;
      reset_drive = 1;
      step(1);
      if (length == 1) begin
        reset_drive = 0;
        exit_edge = now() + 1;
      end
      step(1);
      if (req_queue.size() == 0 && !presenting_valid) void'(cfgr(REG_WINDOW));
      post = presenting_valid ? presenting.submit : req_queue[0].submit;
      if (length > 1) begin
        board.junk_fill = 1;
        if (length > 2) step(length - 2);
        reset_drive = 0;
        board.junk_fill = 0;
        exit_edge = now() + 1;
      end
      wait_accepted(post);
      if (log_accept[post] != exit_edge + 2)
        tb_error($sformatf("first request after reset taken at edge %0d, reset ended at edge %0d",
                           log_accept[post], exit_edge));
      $display("reset_traffic: round %0d, reset ended at edge %0d, first request taken at edge %0d", round, exit_edge,
               log_accept[post]);

      for (int register_index = 0; register_index < 5; register_index++) void'(cfgr(register_index));
      wait_quiet();
      void'(act(0, 100 * round));
      void'(act(13, 100 * round + 5));
      post = act(1, 100 * round + 1);
      wait_accepted(post);
      for (int k = 0; k < 6; k++) begin
        void'(rd(0, k * 10 + round, log_accept[post] + longint'(WINDOW_RESET)));
        void'(rd(1, k * 10 + round));
        void'(wr(13, k));
      end
      wait_responses();
      close_all_banks();
      wait_quiet();
    end
    flush_and_compare();
  endtask

  // FIRST CYCLE AFTER RESET
  // Each round ends a reset with a request presented from edge E, the first
  // edge at which rst_n is sampled high, and more queued behind it. The first
  // must be taken at exactly E + 2, when mem_fill_ready must also be high.
  // Odd rounds reset while a fill is in flight. A one-cycle reset is left to
  // reset_traffic, because its E is also the last edge R + 1 at which a
  // transfer is still taken and then abandoned.
  task automatic test_reset_first_cycle();
    string kinds [4] = '{"ACT of a written row", "RD to a bank open before", "CFGR of WINDOW", "ACT of a filling row"};
    edge_limit = now() + 12000;
    start_run();

    for (int round = 0; round < 4; round++) begin
      int first;
      int last;
      int length = 2 + round % 3;
      bit fill_ready;
      longint exit_edge;

      // traffic before the reset
      void'(cfgw(REG_WINDOW, 130 + round));
      last = act(3, 60 + round);
      void'(act(20, 70 + round));
      wait_accepted(last);
      for (int k = 0; k < 4; k++) void'(wr(3, 8 * k + round, log_accept[last] + 130 + round));
      void'(rd(20, 1));
      void'(pre(3));
      last = act(4, 80 + round);
      wait_responses();
      if (round % 2 == 0) wait_quiet();
      else while (model.fill_beats_of(4) < 8) step();

      // reset, with the first request presented from edge E
      reset_drive = 1;
      step(length);
      reset_drive = 0;
      exit_edge = now() + 1;
      case (round)
        0:       first = act(3, 60);
        1:       first = rd(20, 5);
        2:       first = cfgr(REG_WINDOW);
        default: first = act(4, 80 + round);
      endcase
      last = act(21, 90 + round);
      void'(rd(4, 0));
      wait_until(exit_edge + 2);
      fill_ready = mem_fill_ready;
      wait_accepted(first);
      if (log_accept[first] != exit_edge + 2)
        tb_error($sformatf("reset_first_cycle: %s presented from edge %0d was taken at edge %0d, not %0d", kinds[round],
                           exit_edge, log_accept[first], exit_edge + 2));
      if (!fill_ready) tb_error($sformatf("reset_first_cycle: mem_fill_ready low at edge %0d", exit_edge + 2));
      wait_accepted(last);
      void'(rd(21, 63, log_accept[last] + longint'(WINDOW_RESET)));
      if (round != 1) void'(rd(round == 0 ? 3 : 4, round, 0));
      wait_responses();

      case (round)
        1: if (status_of(first) != int'(ST_BANK_CLOSED))
             tb_error($sformatf("reset_first_cycle: RD to a bank open before the reset answered %s",
                                status_name(3'(status_of(first)))));
        2: ;
        default: if (prefetch_cycles_of(first) < 0 || prefetch_cycles_of(first) > ACT_PREFETCH_LIMIT)
                   tb_error($sformatf("reset_first_cycle: %s, activate to prefetch %0d cycles", kinds[round],
                                      prefetch_cycles_of(first)));
      endcase
      $display("reset_first_cycle: round %0d, %0d-cycle reset ended at edge %0d, %s taken at edge %0d", round, length,
               exit_edge, kinds[round], log_accept[first]);
      close_all_banks();
      wait_quiet();
    end
    flush_and_compare();
  endtask

  task automatic test_reset();
    test_reset_alone();
    test_reset_traffic();
    test_reset_first_cycle();
  endtask

  task automatic test_pipeline_edges();
    test_tag_turnaround();
    test_prefetch_entry();
    test_fill_queue_head();
    test_claim_at_accept();
    test_act_behind_pre();
    test_act_wait_limits();
    test_read_behind_bank_ops();
    test_bank_reopen_burst();
    test_bank_open_read();
    test_drain_handover();
    test_act_behind_parked();
    test_holds_behind_act();
    test_holds_random();
  endtask

  // DIRECTED CASES
  function automatic string strip(string text);
    int first = 0;
    int last;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        text = (i == 0) ? "" : text.substr(0, i - 1);
        break;
      end
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n" || text[first] == "\r"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic int parse_number(string word, output bit ok);
    ok = word.len() > 0;
    if (word.len() > 2 && word[0] == "0" && (word[1] == "x" || word[1] == "X")) begin
      for (int i = 2; i < word.len(); i++)
        if (!((word[i] >= "0" && word[i] <= "9") || (word[i] >= "a" && word[i] <= "f") ||
              (word[i] >= "A" && word[i] <= "F"))) ok = 0;
      return word.substr(2, word.len() - 1).atohex();
    end
    foreach (word[i]) if (word[i] < "0" || word[i] > "9") ok = 0;
    return word.atoi();
  endfunction

  function automatic int parse_status(string word, output bit ok);
    string names [6] = '{"OK", "BAD_COMMAND", "BANK_OPEN", "BANK_CLOSED", "NO_FRAME", "CONFIG_BUSY"};
    foreach (names[i])
      if (word == names[i]) begin
        ok = 1;
        return i;
      end
    return parse_number(word, ok);
  endfunction

  task automatic run_case(string name);
    string path = name;
    int file;
    string line;
    string words [$];
    int line_number = 0;
    int requests = 0;
    longint origin;
    longint last_window = 0;
    stall_window_t window;

    if (name.len() < 1) return;
    begin
      bit has_slash = 0;
      foreach (name[i]) if (name[i] == "/") has_slash = 1;
      if (!has_slash) path = {"tests/cases/", name};
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("case file %s cannot be opened", path));
      return;
    end
    $display("case %s", name);

    reset_drive = 1;
    step(4);
    reset_drive = 0;
    origin = now() + 3;
    case_expect.delete();

    while ($fgets(line, file) != 0) begin
      string text;
      line_number++;
      text = strip(line);
      if (text == "") continue;
      words.delete();
      begin
        string word = "";
        for (int i = 0; i < text.len(); i++)
          if (text[i] == " " || text[i] == "\t") begin
            if (word != "") words.push_back(word);
            word = "";
          end else word = {word, string'(text[i])};
        if (word != "") words.push_back(word);
      end
      begin
        bit ok = 1;
        bit good = 1;
        int values [5];
        for (int i = 1; i < words.size() && i < 6; i++) begin
          if (words[0] == "at" && i == 2) continue;
          if (words[0] == "expect_status" && i == 2) values[i - 1] = parse_status(words[i], ok);
          else values[i - 1] = parse_number(words[i], ok);
          good &= ok;
        end
        if (words[0] == "at" && words.size() >= 3) begin
          longint when = origin + longint'(values[0]);
          string opcode = words[2];
          int expected = (opcode == "ACT" || opcode == "RD" || opcode == "WR") ? 6 :
                         (opcode == "PRE" || opcode == "CFGW") ? 5 : (opcode == "CFGR") ? 4 : 0;
          if (!good || expected == 0 || words.size() != expected) begin
            tb_error($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
            continue;
          end
          case (opcode)
            "ACT":  void'(push(make_command(OP_ACT, values[2] * 16 + values[3], 18'(values[4]), 0), when, requests));
            "PRE":  void'(push(make_command(OP_PRE, values[2] * 16 + values[3], 0, 0), when, requests));
            "RD":   void'(push(make_command(OP_RD, values[2] * 16 + values[3], 0, 6'(values[4])), when, requests));
            "WR":   void'(push(make_command(OP_WR, values[2] * 16 + values[3], 0, 6'(values[4])), when, requests));
            "CFGW": void'(push(make_config(OP_CFGW, 4'(values[2]), 16'(values[3])), when, requests));
            "CFGR": void'(push(make_config(OP_CFGR, 4'(values[2]), 0), when, requests));
            default: ;
          endcase
          requests++;
        end else if (words.size() == 3 && good && words[0] == "expect_status") begin
          case_expect[values[0]] = values[1];
        end else if (words.size() == 3 && good) begin
          window.first = origin + longint'(values[0]);
          window.last  = window.first + longint'(values[1]) - 1;
          if (window.last > last_window) last_window = window.last;
          case (words[0])
            "fill_gap":    board.fill_gaps.push_back(window);
            "wdata_stall": board.wdata_stalls.push_back(window);
            "cmd_stall":   board.cmd_stalls.push_back(window);
            "rsp_stall":   rsp_stalls.push_back(window);
            "reset":       reset_windows.push_back(window);
            default:       tb_error($sformatf("%s line %0d: unknown item '%s'", path, line_number, words[0]));
          endcase
        end else
          tb_error($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
      end
    end
    $fclose(file);

    wait_responses();
    wait_until(last_window + 2);
    wait_quiet();
    foreach (case_expect[index])
      if (index >= requests) tb_error($sformatf("%s: expect_status names request %0d of %0d", path, index, requests));
    flush_and_compare();
    board.fill_gaps.delete();
    board.wdata_stalls.delete();
    board.cmd_stalls.delete();
    rsp_stalls.delete();
    reset_windows.delete();
    case_expect.delete();
    $display("case %s: %0d requests, ended at edge %0d", name, requests, now());
  endtask

  task automatic test_cases();
    int file;
    string line;
    string names [$];
    edge_limit = 200000;
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      tb_error("tests/cases/index.txt cannot be opened");
      return;
    end
    while ($fgets(line, file) != 0) begin
      string name = strip(line);
      if (name != "") names.push_back(name);
    end
    $fclose(file);
    if (names.size() == 0) tb_error("tests/cases/index.txt names no case");
    start_run();
    foreach (names[i]) run_case(names[i]);
    $display("cases: %0d case files run", names.size());
  endtask

  // WORKLOAD
  // One row is opened per phase, on a bank of its own. In phase n the columns
  // go to row n, half of them writes, while row n + 1 fills and row n - 1,
  // closed as the phase starts, drains. Row n + 2 is activated before row
  // n - 1 is closed, so its victim comes from a frame bank that holds none of
  // the rows n - 1 to n + 1 and has no fill in progress. Every row therefore
  // takes its columns in a frame bank that neither fills nor drains, and its
  // own fill and drain fall in banks that the columns of that time leave
  // alone. A cycle is measured when a column command and a fill beat are both
  // offered, which is the case that the stated throughput covers.
  //
  // With rows set to 2, each phase opens a second row on the bank four above
  // the first and dirties both, which is the dirty-heavy form of the workload.
  function automatic int phase_bank(int phase, int member = 0);
    return (phase % 4) + 4 * member + 8 * ((phase / 4) % 2) + 16 * ((phase / 8) % 2);
  endfunction

  function automatic bit row_ready(int phase, int acts [int], int rows = 1);
    for (int member = 0; member < rows; member++) begin
      int submit = acts[phase * rows + member];
      int bank = phase_bank(phase, member);
      if (!log_present.exists(submit)) return 0;
      if (now() < log_accept[submit] + longint'(WINDOW_RESET) + 2) return 0;
      if (model.bank_act_index[bank] != log_index[submit] || model.fill_beats_of(bank) != ROW_BEATS) return 0;
    end
    return 1;
  endfunction

  function automatic void fill_stall_figures(string what, string prefix = "");
    longint cycles = (stall_window == 0) ? 1 : stall_window;
    $display("%s: fill port stalled in %0d of %0d cycles", what, stall_cycles, stall_window);
    figure({prefix, "fill_port_stall_cycles"}, stall_cycles);
    figure({prefix, "fill_port_stall_per_kcycle"}, (stall_cycles * 1000) / cycles);
  endfunction

  function automatic void start_stall_count();
    stall_window   = 0;
    stall_cycles   = 0;
    stall_count_on = 1;
  endfunction

  task automatic test_workload(int rows = 1);
    string prefix = (rows > 1) ? "dirty_" : "";
    int phases = 40;
    int acts [int];
    longint phase_start;
    edge_limit = 30000;
    start_run();

    for (int phase = 0; phase < 2; phase++)
      for (int member = 0; member < rows; member++)
        acts[phase * rows + member] = act(phase_bank(phase, member), 2000 + phase);
    while (!row_ready(0, acts, rows)) step();

    measure_on = 1;
    overall_on = 1;
    start_stall_count();
    for (int phase = 0; phase < phases; phase++) begin
      int columns = 0;
      bit dirtied [int];
      dirtied.delete();
      if (phase + 2 < phases)
        for (int member = 0; member < rows; member++)
          acts[(phase + 2) * rows + member] = act(phase_bank(phase + 2, member), 2000 + phase + 2);
      if (phase >= 1)
        for (int member = 0; member < rows; member++) void'(pre(phase_bank(phase - 1, member)));
      phase_start = now();
      forever begin
        if (columns >= 32 * rows && (phase + 1 >= phases || row_ready(phase + 1, acts, rows))) break;
        if (now() > phase_start + 2000) begin
          tb_error($sformatf("workload: row %0d never became ready", phase + 1));
          break;
        end
        if (req_queue.size() < 2) begin
          int member = random.below(rows);
          bit write = !dirtied.exists(member) || random.percent(50);
          dirtied[member] = 1;
          void'(push(make_command(write ? OP_WR : OP_RD, phase_bank(phase, member), 0, 6'(random.below(64)))));
          columns++;
        end
        step();
      end
    end
    wait_responses();
    measure_on = 0;
    overall_on = 0;
    stall_count_on = 0;

    // The dirty form's figures carry a prefix of their own, so that they are
    // never taken for those of the workload.
    $display("%s: %0d rows, %0d measured cycles, %0d cycles in all", test_name, phases * rows, window_cycles,
             overall_cycles);
    if (window_cycles < 1000) tb_error($sformatf("%s: fewer than 1000 measured cycles", test_name));
    figure({prefix, "column_per_kcycle"}, (window_columns * 1000) / ((window_cycles == 0) ? 1 : window_cycles));
    figure({prefix, "fill_per_kcycle"}, (window_fills * 1000) / ((window_cycles == 0) ? 1 : window_cycles));
    figure({prefix, "column_per_kcycle_overall"}, (overall_columns * 1000) / ((overall_cycles == 0) ? 1 : overall_cycles));
    figure({prefix, "fill_per_kcycle_overall"}, (overall_fills * 1000) / ((overall_cycles == 0) ? 1 : overall_cycles));
    fill_stall_figures(test_name, prefix);
    flush_and_compare();
  endtask

  // DIRTY VICTIMS WHILE THE DRAIN ENGINE IS BUSY
  // Every frame is open and written, so each PRE leaves its own dirty frame as
  // the only closed one and the ACT behind it must claim that frame. The
  // victims of the first two ACTs share the farthest frame bank. With
  // victims = 3 a third pair follows within 64 cycles, and with wdata_stall
  // set mem_wdata_ready is low from the first PRE for WDATA_STALL cycles.
  localparam int VICTIM_BANKS [3] = '{0, 6, 1};   // B0, B0, B1 in the allocator's order after reset
  localparam int THIRD_VICTIM_DELAY = 16;
  localparam int WDATA_STALL = 300;
  localparam int VICTIM_BEATS [4] = '{0, 21, 42, 63};

  // With spaced set, the activates are placed as in the latency run, so that
  // bank n lands in frame bank miss_frame_bank(n).
  task automatic open_written_frames(bit spaced = 0);
    int last;
    longint start = now() + 2;
    for (int bank = 0; bank < frames; bank++)
      last = act(bank, 200 + bank, spaced ? start + longint'(MISS_SPACING * bank) : 0);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET));
    for (int bank = 0; bank < frames; bank++)
      foreach (VICTIM_BEATS[k]) void'(wr(bank, VICTIM_BEATS[k]));
    wait_responses();
    step(4);
  endtask

  task automatic test_dirty_victims(int victims, bit wdata_stall = 0);
    int acts [$];
    int old_rows [$];
    int new_rows [$];
    int last;
    int late = 0;
    int worst = 0;
    longint base;
    stall_window_t stall;
    edge_limit = now() + 30000;
    start_run();
    open_written_frames();

    // PRE and ACT pairs
    base = now() + 4;
    if (wdata_stall) begin
      stall.first = base;
      stall.last  = base + longint'(WDATA_STALL) - 1;
      board.wdata_stalls.push_back(stall);
    end
    for (int i = 0; i < victims; i++) begin
      int bank = VICTIM_BANKS[i];
      longint at = base + ((i < 2) ? longint'(2 * i) : longint'(THIRD_VICTIM_DELAY));
      old_rows.push_back(row_of_bank(bank));
      new_rows.push_back(600 + bank);
      void'(pre(bank, at));
      acts.push_back(act(bank, new_rows[i], at + 1));
    end

    // new rows read once filled, then the old rows back from board memory
    for (int i = 0; i < victims; i++) begin
      wait_accepted(acts[i]);
      foreach (VICTIM_BEATS[k]) void'(rd(VICTIM_BANKS[i], VICTIM_BEATS[k], log_accept[acts[i]] + longint'(WINDOW_RESET)));
    end
    wait_quiet();
    board.wdata_stalls.delete();
    for (int i = 0; i < victims; i++) begin
      int bank = VICTIM_BANKS[i];
      void'(pre(bank));
      last = act(bank, old_rows[i]);
      wait_accepted(last);
      foreach (VICTIM_BEATS[k]) void'(rd(bank, VICTIM_BEATS[k], log_accept[last] + longint'(WINDOW_RESET)));
      wait_responses();
    end

    // activate to prefetch, per ACT
    for (int i = 0; i < victims; i++) begin
      int cycles = prefetch_cycles_of(acts[i]);
      $display("%s: ACT %0d of %0d, bank %0d row %0d on the dirty frame of row %0d, accepted at edge %0d, prefetch after %0d cycles",
               test_name, i + 1, victims, VICTIM_BANKS[i], new_rows[i], old_rows[i], log_accept[acts[i]], cycles);
      if (cycles < 0) tb_error($sformatf("ACT of bank %0d has no prefetch", VICTIM_BANKS[i]));
      else if (cycles > ACT_PREFETCH_LIMIT) late++;
      if (cycles > worst) worst = cycles;
    end
    figure("act_prefetch_cycles", worst);
    if (late != 0)
      tb_error($sformatf("%0d of %0d activates on dirty victims over the activate-to-prefetch limit of %0d (worst %0d)",
                         late, victims, ACT_PREFETCH_LIMIT, worst));
    flush_and_compare();
  endtask

  // A dirty victim whose old row is activated again at once. The second
  // victim's frame is closed behind its claim and is then the only closed
  // frame, so the old row takes its own frame back while that frame's drain
  // waits for the engine. The old row's prefetch must follow its writeback
  // command, so only the two claims on dirty frames are held to the limit.
  task automatic test_dirty_victim_reopen();
    int claims [2];
    int reopen;
    int worst = 0;
    int old_row;
    longint base;
    edge_limit = now() + 30000;
    start_run();
    open_written_frames();

    base = now() + 4;
    old_row = row_of_bank(VICTIM_BANKS[1]);
    void'(pre(VICTIM_BANKS[0], base));
    claims[0] = act(VICTIM_BANKS[0], 600 + VICTIM_BANKS[0], base + 1);
    void'(pre(VICTIM_BANKS[1], base + 2));
    claims[1] = act(VICTIM_BANKS[1], 600 + VICTIM_BANKS[1], base + 3);
    void'(pre(VICTIM_BANKS[1], base + 4));
    reopen = act(VICTIM_BANKS[1], old_row, base + 5);
    wait_accepted(reopen);
    foreach (VICTIM_BEATS[k]) begin
      void'(rd(VICTIM_BANKS[1], VICTIM_BEATS[k], log_accept[reopen] + longint'(WINDOW_RESET)));
      void'(rd(VICTIM_BANKS[0], VICTIM_BEATS[k]));
    end
    wait_quiet();

    foreach (claims[i]) begin
      int cycles = prefetch_cycles_of(claims[i]);
      $display("%s: ACT bank %0d row %0d on a dirty frame, accepted at edge %0d, prefetch after %0d cycles", test_name,
               VICTIM_BANKS[i], 600 + VICTIM_BANKS[i], log_accept[claims[i]], cycles);
      if (cycles > worst) worst = cycles;
      if (cycles < 0 || cycles > ACT_PREFETCH_LIMIT)
        tb_error($sformatf("ACT of bank %0d on a dirty victim: prefetch after %0d cycles, over the limit of %0d",
                           VICTIM_BANKS[i], cycles, ACT_PREFETCH_LIMIT));
    end
    $display("%s: ACT bank %0d row %0d back into its own frame, accepted at edge %0d, prefetch after %0d cycles",
             test_name, VICTIM_BANKS[1], old_row, log_accept[reopen], prefetch_cycles_of(reopen));
    figure("act_prefetch_cycles", worst);
    if (prefetch_cycles_of(reopen) < 0) tb_error("the old row activated again has no prefetch");
    flush_and_compare();
  endtask

  // FIGURES OF COMBINED RUNS
  // A run that chains several tests keeps the worst value of each figure and
  // prints it once at the end, so that every figure appears once per run.
  bit     figures_held = 0;
  longint held_figures [string];

  function automatic void figure(string name, longint value);
    if (!figures_held) $display("FIGURE %s %0d", name, value);
    else if (!held_figures.exists(name) || value > held_figures[name]) held_figures[name] = value;
  endfunction

  function automatic void print_held_figures();
    foreach (held_figures[name]) $display("FIGURE %s %0d", name, held_figures[name]);
    held_figures.delete();
    figures_held = 0;
  endfunction

  // Every 64 beats of a row in board memory must hold the modeled contents.
  function automatic void check_board_row(int bank, int row, string what);
    int wrong = 0;
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      bit known;
      bit [255:0] expected = model.modeled_value(bank, 18'(row), 6'(beat), known);
      bit [28:0] address = model.beat_address(bank, 18'(row), 6'(beat));
      if (known && board.read(address) != expected) begin
        wrong++;
        if (wrong <= 2)
          tb_error($sformatf("%s: board memory at 0x%0h (bank %0d row %0d beat %0d) holds %h, expected %h", what,
                             address, bank, row, beat, board.read(address), expected));
      end
    end
    $display("%s: bank %0d row %0d in board memory, %0d of %0d beats wrong", what, bank, row, wrong, ROW_BEATS);
  endfunction

  // first writeback command of a row presented after an edge, or -1
  function automatic longint writeback_presented(int bank, int row, longint after);
    bit [28:0] address = beat0_address(model.geometry, model.mapping, bank, 18'(row));
    foreach (writeback_address_log[i])
      if (writeback_address_log[i] == address && writeback_present_log[i] > after) return writeback_present_log[i];
    return -1;
  endfunction

  function automatic int limit_misses(int acts [$], string what, ref int worst);
    int late = 0;
    foreach (acts[i]) begin
      int cycles = prefetch_cycles_of(acts[i]);
      expect_ok(acts[i], what);
      if (cycles < 0) tb_error($sformatf("%s: ACT %0d has no prefetch", what, i + 1));
      else if (cycles > ACT_PREFETCH_LIMIT) late++;
      if (cycles > worst) worst = cycles;
    end
    return late;
  endfunction

  // DIRTY VICTIM BURST
  // A PRE and an ACT to every open modeled bank in turn, one request a cycle,
  // so that every ACT claims the dirty frame that its PRE has just closed.
  // The banks go in frame-bank order from the farthest. With wdata_stall set
  // mem_wdata_ready is low for BURST_WDATA_STALL cycles from the first PRE,
  // so both writeback buffers fill and the drains stop behind them.
  localparam int BURST_WDATA_STALL = 1000;

  task automatic test_dirty_victim_burst(bit wdata_stall = 0);
    int order [$];
    int acts [$];
    int old_rows [$];
    int banks;
    int late;
    int worst = 0;
    longint base;
    stall_window_t stall;
    edge_limit = now() + 40000;
    start_run();
    open_written_frames(1);
    banks = frames / FRAMES_PER_BANK;
    for (int frame_bank = 0; frame_bank < banks; frame_bank++)
      for (int bank = 0; bank < frames; bank++)
        if (miss_frame_bank(bank, banks) == frame_bank) order.push_back(bank);

    // PRE and ACT pairs
    base = now() + 4;
    if (wdata_stall) begin
      stall.first = base;
      stall.last  = base + longint'(BURST_WDATA_STALL) - 1;
      board.wdata_stalls.push_back(stall);
    end
    start_stall_count();
    foreach (order[i]) begin
      old_rows.push_back(row_of_bank(order[i]));
      void'(pre(order[i], base + longint'(2 * i)));
      acts.push_back(act(order[i], 600 + order[i], base + longint'(2 * i + 1)));
    end

    // new rows, then the old rows back from board memory
    foreach (order[i]) begin
      wait_accepted(acts[i]);
      foreach (VICTIM_BEATS[k]) void'(rd(order[i], VICTIM_BEATS[k], log_accept[acts[i]] + longint'(WINDOW_RESET)));
    end
    wait_quiet();
    stall_count_on = 0;
    board.wdata_stalls.delete();
    foreach (order[i]) check_board_row(order[i], old_rows[i], test_name);
    foreach (order[i]) begin
      void'(pre(order[i]));
      void'(act(order[i], old_rows[i]));
    end
    wait_responses();
    foreach (order[i]) foreach (VICTIM_BEATS[k]) void'(rd(order[i], VICTIM_BEATS[k]));
    wait_responses();

    late = limit_misses(acts, test_name, worst);
    $display("%s: %0d activates on dirty victims in %0d cycles, frame banks %s to %s, prefetch after at most %0d cycles",
             test_name, acts.size(), log_accept[acts[acts.size() - 1]] - log_accept[acts[0]] + 1,
             bank_label(FAR_FRAME_BANK), bank_label(banks - 1), worst);
    figure("act_prefetch_cycles", worst);
    fill_stall_figures(test_name);
    if (late != 0)
      tb_error($sformatf("%0d of %0d activates on dirty victims over the activate-to-prefetch limit of %0d (worst %0d)",
                         late, acts.size(), ACT_PREFETCH_LIMIT, worst));
    flush_and_compare();
  endtask

  // FRAME CLAIMED AGAIN WITH ITS DRAIN QUEUED
  // The first claim starts its drain at once, so the second one, on frame F
  // of the farthest frame bank, finds the engine busy and queues its drain.
  // Bank X is closed at once, which leaves F clean and closed with its drain
  // still queued, and the ACT of another bank right behind must take F. The
  // superseded fill of X must not reach F, and the old row of X must still
  // reach board memory. The ACT comes gap cycles after the PRE: one in
  // dirty_victim_reclaim, three in dirty_victim_reclaim_late.
  task automatic test_dirty_victim_reclaim(int gap = 1);
    int claims [$];
    int first = VICTIM_BANKS[0];
    int x = VICTIM_BANKS[1];
    int w;
    int claim_banks [3];
    int old_first;
    int old_x;
    int late;
    int worst = 0;
    longint base;
    edge_limit = now() + 30000;
    start_run();
    open_written_frames(1);
    w = (frames < 32) ? frames : x;
    claim_banks = '{first, x, w};
    old_first = row_of_bank(first);
    old_x = row_of_bank(x);

    base = now() + 4;
    start_stall_count();
    void'(pre(first, base));
    claims.push_back(act(first, 600 + first, base + 1));
    void'(pre(x, base + 2));
    claims.push_back(act(x, 600 + x, base + 3));
    void'(pre(x, base + 4));
    claims.push_back(act(w, 700 + w, base + 4 + longint'(gap)));
    wait_accepted(claims[2]);
    for (int beat = 0; beat < ROW_BEATS; beat++)
      void'(rd(w, beat, log_accept[claims[2]] + longint'(WINDOW_RESET)));
    foreach (VICTIM_BEATS[k]) void'(rd(first, VICTIM_BEATS[k]));
    wait_quiet();
    stall_count_on = 0;
    check_board_row(x, old_x, test_name);
    check_board_row(first, old_first, test_name);

    // old row of X back through a frame
    void'(pre(w));
    void'(act(x, old_x));
    foreach (VICTIM_BEATS[k]) void'(rd(x, VICTIM_BEATS[k], now() + longint'(WINDOW_RESET) + 8));
    wait_quiet();

    late = limit_misses(claims, test_name, worst);
    foreach (claims[i])
      $display("%s: ACT %0d of 3, bank %0d, accepted at edge %0d, prefetch after %0d cycles", test_name, i + 1,
               claim_banks[i], log_accept[claims[i]], prefetch_cycles_of(claims[i]));
    figure("act_prefetch_cycles", worst);
    fill_stall_figures(test_name);
    if (late != 0)
      tb_error($sformatf("%0d of 3 activates over the activate-to-prefetch limit of %0d (worst %0d)", late,
                         ACT_PREFETCH_LIMIT, worst));
    flush_and_compare();
  endtask

  // FRAME WRITTEN UNDER ITS OWN DRAIN
  // Each frame F in turn, with X the bank whose row it holds, is written and
  // closed dirty while two clean frames of other frame banks are closed, so
  // its background drain starts and no throttle acts. Reads to the other
  // frames of its frame bank then take every bank cycle, which holds the
  // drain. X is opened again by a hit, written after its window and closed,
  // and the two clean frames are reopened by hits, so F is the only closed
  // frame. It stays unclaimable until the drain ends. The end of the drain is
  // seen at the ports as its writeback command, which is sent once the row is
  // complete in its buffer, so the wait is checked against that command. The
  // ACT behind claims F for another bank, and X then takes F back clean.
  //
  // The allocator builds the re-dirtied check separately for each frame, so
  // every frame is taken in turn. Which frame holds which bank cannot be seen
  // at the ports and rests on the allocator's order after reset.
  localparam int READS_AFTER_CLAIM = 32;
  localparam int REWRITE_EDGES     = 2000;   // watchdog allowance per frame

  // frame of a bank after open_written_frames(1)
  function automatic int spaced_frame(int bank, int banks);
    if (bank < banks) return FRAMES_PER_BANK * bank;
    return FRAMES_PER_BANK * miss_frame_bank(bank, banks) + 1 + (bank - banks) % (FRAMES_PER_BANK - 1);
  endfunction

  task automatic rewrite_under_drain(int frame, int x, int banks, ref longint worst_wait, ref longint worst_after);
    string what = $sformatf("%s, frame %0d", test_name, frame);
    int frame_bank = frame / FRAMES_PER_BANK;
    int x_row = row_of_bank(x);
    int y = (frames < 32) ? frames : x;
    int y_row = 700 + frame;
    int spares [2];
    int spare_rows [2];
    int spare_count = 0;
    int stream [$];
    int reopens [2];
    int writes [$];
    int precharge;
    int hit;
    int closing;
    int claim = -1;
    int reads_left = READS_AFTER_CLAIM;
    int stage = 0;
    int cycles;
    longint drain_end;
    longint prefetch_edge;
    longint start;

    // spares from slot 0 of two other frame banks, reads to the rest of this one
    for (int bank = 0; bank < banks && spare_count < 2; bank++)
      if (bank != frame_bank) begin
        spares[spare_count] = bank;
        spare_count++;
      end
    for (int bank = 0; bank < frames; bank++)
      if (bank != x && miss_frame_bank(bank, banks) == frame_bank) stream.push_back(bank);

    // F dirty, two clean closed frames
    foreach (VICTIM_BEATS[k]) void'(wr(x, VICTIM_BEATS[k]));
    foreach (spares[i]) begin
      spare_rows[i] = row_of_bank(spares[i]);
      void'(pre(spares[i]));
    end
    wait_quiet();

    // reads to the frame bank of F around the sequence
    start = now();
    while (stage < 5 || reads_left > 0) begin
      case (stage)
        0: if (now() >= start + 16) begin
          precharge = pre(x);
          stage = 1;
        end
        1: if (log_accept.exists(precharge) && now() >= log_accept[precharge] + 8) begin
          hit = act(x, x_row);
          stage = 2;
        end
        2: if (log_accept.exists(hit) && now() >= log_accept[hit] + longint'(WINDOW_RESET) + 2) begin
          foreach (VICTIM_BEATS[k]) writes.push_back(wr(x, VICTIM_BEATS[k]));
          closing = pre(x);
          stage = 3;
        end
        3: if (log_present.exists(closing)) begin
          foreach (spares[i]) reopens[i] = act(spares[i], spare_rows[i]);
          stage = 4;
        end
        4: if (log_present.exists(reopens[1]) && now() >= log_present[reopens[1]] + 4) begin
          claim = act(y, y_row);
          stage = 5;
        end
        default: ;
      endcase
      if (now() > start + 3000) begin
        tb_error($sformatf("%s: sequence stuck at step %0d", what, stage));
        break;
      end
      if (req_queue.size() < 2 && (stage < 5 || reads_left > 0)) begin
        void'(rd(stream[random.below(stream.size())], random.below(64)));
        if (stage == 5) reads_left--;
      end
      step();
    end
    if (claim < 0) return;
    wait_accepted(claim);
    for (int beat = 0; beat < ROW_BEATS; beat++)
      void'(rd(y, beat, log_accept[claim] + longint'(WINDOW_RESET)));
    wait_quiet();
    check_board_row(x, x_row, what);

    // the row of X back into F
    void'(pre(y));
    void'(act(x, x_row));
    foreach (VICTIM_BEATS[k]) void'(rd(x, VICTIM_BEATS[k], now() + longint'(WINDOW_RESET) + 8));
    wait_quiet();

    // wait against the end of the drain
    expect_ok(hit, $sformatf("%s: ACT of the row under drain", what));
    expect_ok(claim, $sformatf("%s: ACT on the frame written under its drain", what));
    cycles = prefetch_cycles_of(claim);
    drain_end = writeback_presented(x, x_row, log_accept[precharge]);
    $display("%s: bank %0d row %0d closed at edge %0d, written at %0d, drain writeback at %0d; ACT bank %0d row %0d at %0d, prefetch after %0d cycles",
             what, x, x_row, log_accept[precharge], log_present[writes[0]], drain_end, y, y_row, log_accept[claim],
             cycles);
    if (drain_end < 0) tb_error($sformatf("%s: the drain of the closed frame sent no writeback command", what));
    else if (drain_end <= log_present[writes[0]])
      tb_error($sformatf("%s: the drain ended at edge %0d, before the write answered at edge %0d", what, drain_end,
                         log_present[writes[0]]));
    if (cycles < 0) tb_error($sformatf("%s: the ACT on the frame written under its drain has no prefetch", what));
    else begin
      prefetch_edge = log_accept[claim] + longint'(cycles);
      if (cycles > worst_wait) worst_wait = cycles;
      if (drain_end >= 0) begin
        if (prefetch_edge - drain_end > worst_after) worst_after = prefetch_edge - drain_end;
        if (prefetch_edge < drain_end)
          tb_error($sformatf("%s: prefetch at edge %0d, before the drain's writeback command at edge %0d", what,
                             prefetch_edge, drain_end));
        if (prefetch_edge > drain_end + longint'(ACT_PREFETCH_LIMIT))
          tb_error($sformatf("%s: prefetch at edge %0d, %0d cycles after the drain's writeback command, over %0d",
                             what, prefetch_edge, prefetch_edge - drain_end, ACT_PREFETCH_LIMIT));
      end
    end
  endtask

  task automatic test_dirty_victim_rewrite();
    int bank_at [int];
    int spare_rows [3];
    int banks;
    int writebacks;
    longint worst_wait = 0;
    longint worst_after = 0;
    edge_limit = now() + 30000;
    start_run();
    open_written_frames(1);
    banks = frames / FRAMES_PER_BANK;
    edge_limit = now() + 10000 + longint'(REWRITE_EDGES * frames);
    for (int bank = 0; bank < frames; bank++) bank_at[spaced_frame(bank, banks)] = bank;
    if (bank_at.size() != frames) tb_error($sformatf("%s: %0d banks placed in %0d frames", test_name, frames, bank_at.size()));

    // slot 0 of B0 to B2 drained once, since they serve as the clean spares
    writebacks = int'(board.writeback_commands);
    foreach (spare_rows[bank]) begin
      spare_rows[bank] = row_of_bank(bank);
      void'(pre(bank));
    end
    while (board.writeback_commands < writebacks + 3) step();
    wait_quiet();
    foreach (spare_rows[bank]) void'(act(bank, spare_rows[bank]));
    wait_responses();

    start_stall_count();
    foreach (bank_at[frame]) rewrite_under_drain(frame, bank_at[frame], banks, worst_wait, worst_after);
    stall_count_on = 0;
    $display("%s: %0d frames, prefetch after at most %0d cycles, at most %0d after the drain's writeback command",
             test_name, bank_at.size(), worst_wait, worst_after);
    figure("drain_wait_prefetch_cycles", worst_wait);
    figure("drain_wait_after_writeback_cycles", worst_after);
    fill_stall_figures(test_name);
    flush_and_compare();
  endtask

  // ALL DIRTY-VICTIM CASES
  task automatic test_dirty_victim_cases(string names [$]);
    string run_name = test_name;
    figures_held = names.size() > 1;
    foreach (names[i]) begin
      test_name = names[i];
      case (names[i])
        "dirty_victim_pair", "dirty_victim_three", "dirty_victim_stall":
          test_dirty_victims((names[i] == "dirty_victim_pair") ? 2 : 3, names[i] == "dirty_victim_stall");
        "dirty_victim_reopen":
          test_dirty_victim_reopen();
        "dirty_victim_burst", "dirty_victim_burst_stall":
          test_dirty_victim_burst(names[i] == "dirty_victim_burst_stall");
        "dirty_victim_reclaim":
          test_dirty_victim_reclaim();
        "dirty_victim_reclaim_late":
          test_dirty_victim_reclaim(3);
        "dirty_victim_rewrite":
          test_dirty_victim_rewrite();
        default:
          tb_error($sformatf("unknown test %s", names[i]));
      endcase
    end
    test_name = run_name;
    if (figures_held) print_held_figures();
  endtask

  // MISS STREAM
  // Misses on rotating modeled banks, one every six cycles, with every
  // command accepted. Fills come back at full rate, or with fill_gap set none
  // come back for 2500 cycles. The interface bounds the prefetches
  // outstanding at 63, and every miss here finds a clean closed frame.
  localparam int STREAM_MISSES = 100;
  localparam int STREAM_SPACING = 6;
  localparam int STREAM_GAP = 2500;

  task automatic test_miss_stream(bit fill_gap);
    stall_window_t gap;
    int acts [$];
    int outstanding_at [int];
    int most = 0;
    longint most_edge = -1;
    int worst = 0;
    int late = 0;
    longint base;
    edge_limit = 30000;
    start_run();
    base = now() + 4;
    if (fill_gap) begin
      gap.first = base;
      gap.last  = base + longint'(STREAM_GAP);
      board.fill_gaps.push_back(gap);
    end
    for (int i = 0; i < STREAM_MISSES; i++) begin
      acts.push_back(act(i % 16, 1000 + i, base + longint'(STREAM_SPACING * i)));
      void'(pre(i % 16, base + longint'(STREAM_SPACING * i + 3)));
    end

    // prefetches outstanding at board memory
    repeat (STREAM_GAP + 500) begin
      step();
      foreach (acts[i])
        if (log_accept.exists(acts[i]) && !outstanding_at.exists(i)) outstanding_at[i] = board.fills.size();
      if (board.fills.size() > most) begin
        most = board.fills.size();
        most_edge = now();
      end
    end
    board.fill_gaps.delete();
    wait_quiet();

    foreach (acts[i]) begin
      int cycles = prefetch_cycles_of(acts[i]);
      if (cycles > ACT_PREFETCH_LIMIT) begin
        late++;
        if (late <= 3)
          $display("%s: ACT %0d, bank %0d row %0d, accepted at edge %0d with %0d prefetches outstanding, prefetch after %0d cycles",
                   test_name, i, i % 16, 1000 + i, log_accept[acts[i]], outstanding_at[i], cycles);
      end
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE prefetches_outstanding %0d", most);
    $display("FIGURE act_prefetch_cycles %0d", worst);
    if (most > 63)
      tb_error($sformatf("%0d prefetches outstanding at edge %0d, more than 63", most, most_edge));
    if (late != 0)
      tb_error($sformatf("%0d of %0d activates over the activate-to-prefetch limit of %0d (worst %0d)", late,
                         acts.size(), ACT_PREFETCH_LIMIT, worst));
  endtask

  // ACT, PRE and ACT of one idle modeled bank on consecutive edges.
  task automatic test_bank_reopen_burst();
    int first;
    int second;
    longint base;
    start_run();
    base = now() + 4;
    first = act(3, 700, base);
    void'(pre(3, base + 1));
    second = act(3, 701, base + 2);
    wait_quiet();
    $display("%s: ACT accepted at edge %0d, prefetch after %0d; ACT accepted at edge %0d, prefetch after %0d", test_name,
             log_accept[first], prefetch_cycles_of(first), log_accept[second], prefetch_cycles_of(second));
    $display("FIGURE act_prefetch_cycles %0d", prefetch_cycles_of(second));
    if (prefetch_cycles_of(second) < 0 || prefetch_cycles_of(second) > ACT_PREFETCH_LIMIT)
      tb_error($sformatf("second ACT: prefetch after %0d cycles, over the limit of %0d", prefetch_cycles_of(second),
                         ACT_PREFETCH_LIMIT));
  endtask

  // READ HITS BEHIND ACTIVATES
  // Reads of modeled bank 0, which is open, filled and past its window, so
  // every one is a read hit. The activates in front of them go to other banks
  // and succeed, on new rows or on rows whose frames are still resident.
  localparam int BURST_ACTS = 4;      // most activates in front of a read
  localparam int BURST_GAPS = 3;      // most idle edges between them and the read
  localparam int ALTERNATE_PAIRS = 6;

  function automatic int read_hit_of(int read, string what);
    int cycles = int'(latency_of(read));
    expect_ok(read, what);
    $display("%s: %s, read hit %0d cycles", test_name, what, cycles);
    if (cycles > READ_HIT_LIMIT)
      tb_error($sformatf("%s: read hit took %0d cycles, over the limit of %0d", what, cycles, READ_HIT_LIMIT));
    return cycles;
  endfunction

  task automatic close_banks_but(int keep);
    wait_responses();
    for (int bank = 0; bank < 32; bank++)
      if (bank != keep && model.bank_open[bank]) void'(pre(bank));
    wait_quiet();
  endtask

  task automatic open_read_bank(int bank, int row);
    int opener = act(bank, row);
    wait_quiet();
    wait_until(log_accept[opener] + longint'(WINDOW_RESET) + 8);
    expect_ok(opener, "ACT of the read's bank");
  endtask

  task automatic test_act_burst_read();
    int worst_by_count [BURST_ACTS + 1];
    int rows [32];
    int reopen_worst = 0;
    int alternate_worst = 0;
    int worst = 0;
    int row = 3000;
    edge_limit = now() + 20000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_read_bank(0, 7);

    // activates on new rows, then the read
    for (int count = 0; count <= BURST_ACTS; count++) begin
      worst_by_count[count] = 0;
      for (int gap = 0; gap <= BURST_GAPS; gap++) begin
        int acts [$];
        int read;
        int cycles;
        longint start;
        string what;
        close_banks_but(0);
        start = now() + 2;
        for (int k = 0; k < count; k++) begin
          rows[1 + k] = row++;
          acts.push_back(act(1 + k, rows[1 + k], start + k));
        end
        read = rd(0, (count * 4 + gap) % 64, start + count + gap);
        wait_responses();
        foreach (acts[k]) expect_ok(acts[k], $sformatf("ACT of bank %0d", 1 + k));
        if (count == 0) what = "read alone";
        else what = $sformatf("%0d ACT on new rows, read at last ACT + %0d", count,
                              log_accept[read] - log_accept[acts[count - 1]]);
        cycles = read_hit_of(read, what);
        if (cycles > worst_by_count[count]) worst_by_count[count] = cycles;
      end
    end

    // activates that find their rows still resident
    for (int count = 1; count <= BURST_ACTS - 1; count++) begin
      int acts [$];
      int read;
      int cycles;
      longint prefetches;
      longint start;
      close_banks_but(0);
      prefetches = board.prefetch_commands;
      start = now() + 2;
      for (int k = 0; k < count; k++) acts.push_back(act(1 + k, rows[1 + k], start + k));
      read = rd(0, 40 + count, start + count);
      wait_quiet();
      foreach (acts[k]) expect_ok(acts[k], $sformatf("ACT of bank %0d", 1 + k));
      cycles = read_hit_of(read, $sformatf("%0d ACT on resident rows (%0d prefetches), read at last ACT + %0d",
                                           count, board.prefetch_commands - prefetches,
                                           log_accept[read] - log_accept[acts[count - 1]]));
      if (cycles > reopen_worst) reopen_worst = cycles;
    end

    // activates and reads in turn
    begin
      int reads [$];
      longint start;
      close_banks_but(0);
      start = now() + 2;
      for (int k = 0; k < ALTERNATE_PAIRS; k++) begin
        void'(act(1 + k, row++, start + 2 * k));
        reads.push_back(rd(0, 50 + k, start + 2 * k + 1));
      end
      wait_responses();
      foreach (reads[k]) begin
        int cycles = read_hit_of(reads[k], $sformatf("ACT and read in turn, read %0d of %0d", k + 1, ALTERNATE_PAIRS));
        if (cycles > alternate_worst) alternate_worst = cycles;
      end
    end

    for (int count = 0; count <= BURST_ACTS; count++) begin
      $display("FIGURE read_hit_cycles_acts_%0d %0d", count, worst_by_count[count]);
      if (worst_by_count[count] > worst) worst = worst_by_count[count];
    end
    $display("FIGURE read_hit_cycles_resident_acts %0d", reopen_worst);
    $display("FIGURE read_hit_cycles_alternate %0d", alternate_worst);
    if (reopen_worst > worst) worst = reopen_worst;
    if (alternate_worst > worst) worst = alternate_worst;
    $display("FIGURE read_hit_cycles %0d", worst);
    close_all_banks();
    flush_and_compare();
  endtask

  // READ HIT BEHIND AN ACTIVATE OF ITS OWN BANK
  // The activate changes nothing: its bank is open (BANK_OPEN), on the same
  // row or another, or its row lies beyond the geometry (BAD_COMMAND).
  localparam int BAD_ROW = 1 << 17;   // past the 16 row bits after reset

  task automatic test_bank_open_read();
    int open_worst = 0;
    int bad_worst = 0;
    edge_limit = now() + 12000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_read_bank(0, 7);

    for (int kind = 0; kind < 3; kind++)
      for (int distance = 1; distance <= 3; distance++) begin
        int probe;
        int read;
        int cycles;
        int row = (kind == 0) ? 7 : (kind == 1) ? 9 : BAD_ROW;
        bit [2:0] expected = (kind == 2) ? ST_BAD_COMMAND : ST_BANK_OPEN;
        longint start;
        wait_quiet();
        start = now() + 2;
        probe = act(0, row, start);
        read = rd(0, kind * 8 + distance, start + distance);
        wait_responses();
        if (status_of(probe) != int'(expected))
          tb_error($sformatf("ACT of open bank 0, row %0d: status %0d, expected %s", row, status_of(probe),
                             status_name(expected)));
        cycles = read_hit_of(read, $sformatf("ACT of bank 0 row %0d answered %s, read at ACT + %0d", row,
                                             status_name(expected), log_accept[read] - log_accept[probe]));
        if (kind == 2 && cycles > bad_worst) bad_worst = cycles;
        if (kind != 2 && cycles > open_worst) open_worst = cycles;
      end

    $display("FIGURE read_hit_cycles_bank_open %0d", open_worst);
    $display("FIGURE read_hit_cycles_bad_row %0d", bad_worst);
    $display("FIGURE read_hit_cycles %0d", (open_worst > bad_worst) ? open_worst : bad_worst);
    close_all_banks();
    flush_and_compare();
  endtask

  // DRAIN PACE
  // A new row every 64 requests, on modeled banks 0 to 31 in turn. Phase k
  // starts with the ACT of row k + 2 and the PRE of row k - 1, and its other
  // requests are columns to row k, one in eight a write. Every row is dirtied,
  // so the drains must keep pace with the fill port. Every cycle from the
  // first request of phase 0 to the last fill beat is counted.
  //
  // With rows set to 2, each phase also reopens a resident row, which hits,
  // and writes it two phases later, so two rows are dirtied per phase. That
  // outruns the drain engine, and the run only checks that the fill rate
  // settles.
  localparam int PACE_PHASES = 300;
  localparam int PACE_DIRTY_PHASES = 160;
  localparam int PACE_REOPEN = 6;           // a reopened row takes its columns this many phases after its first
  localparam int PACE_FLOOR = 990;
  localparam int PACE_SETTLE_PERCENT = 90;  // last quarter against the third

  function automatic int pace_bank(int row);
    return row % 32;
  endfunction

  task automatic test_drain_pace(int rows = 1);
    string prefix = (rows > 1) ? "pace_dirty_" : "pace_";
    int phases = (rows > 1) ? PACE_DIRTY_PHASES : PACE_PHASES;
    int last_act;
    int first_request = -1;
    longint start;
    longint finish;
    longint fill_edges [$];
    longint req_low = 0;
    longint span;
    longint quarter_fills [4] = '{0, 0, 0, 0};
    int rate [4];
    int overall;
    edge_limit = now() + 200000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;

    // rows 0 and 1 open before phase 0
    void'(act(pace_bank(0), 4000));
    last_act = act(pace_bank(1), 4001);
    wait_accepted(last_act);
    wait_until(log_accept[last_act] + longint'(WINDOW_RESET) + 4);
    while (model.fill_beats_of(pace_bank(0)) != ROW_BEATS) step();

    for (int phase = 0; phase < phases; phase++) begin
      int columns = 64;
      bit reopened = rows > 1 && phase >= PACE_REOPEN;
      int submit;
      if (phase + 2 < phases) begin
        submit = act(pace_bank(phase + 2), 4000 + phase + 2);
        if (first_request < 0) first_request = submit;
        columns--;
      end
      if (rows > 1 && phase + 2 >= PACE_REOPEN && phase + 2 < phases) begin
        void'(act(pace_bank(phase + 2 - PACE_REOPEN), 4000 + phase + 2 - PACE_REOPEN));
        columns--;
      end
      if (phase >= 1) begin
        void'(pre(pace_bank(phase - 1)));
        columns--;
      end
      if (rows > 1 && phase - 1 >= PACE_REOPEN) begin
        void'(pre(pace_bank(phase - 1 - PACE_REOPEN)));
        columns--;
      end
      for (int i = 0; i < columns; i++) begin
        int member = reopened ? i % 2 : 0;
        int bank = pace_bank((member == 1) ? phase - PACE_REOPEN : phase);
        if ((i / rows) % 8 == 0) void'(wr(bank, random.below(64)));
        else void'(rd(bank, random.below(64)));
      end
    end

    wait_accepted(first_request);
    start = log_accept[first_request];
    start_stall_count();
    while (req_queue.size() != 0 || presenting_valid || outstanding.size() != 0) begin
      step();
      if (mem_fill_valid && mem_fill_ready) fill_edges.push_back(now());
      if (req_valid && !req_ready) req_low++;
    end
    stall_count_on = 0;

    // four quarters of the run by time
    finish = fill_edges[$];
    span = finish - start;
    foreach (fill_edges[i]) begin
      int quarter = int'(((fill_edges[i] - start) * 4) / ((span <= 0) ? 1 : span));
      quarter_fills[(quarter > 3) ? 3 : quarter]++;
    end
    for (int quarter = 0; quarter < 4; quarter++)
      rate[quarter] = int'((quarter_fills[quarter] * 4000) / ((span <= 0) ? 1 : span));
    overall = int'((longint'(fill_edges.size()) * 1000) / ((span <= 0) ? 1 : span));
    $display("%s: %0d phases, %0d dirty rows a phase, %0d fill beats in %0d cycles, by quarter %0d %0d %0d %0d per kcycle",
             test_name, phases, rows, fill_edges.size(), span, rate[0], rate[1], rate[2], rate[3]);
    $display("%s: req_ready low in %0d cycles with a request offered", test_name, req_low);
    figure({prefix, "fill_per_kcycle"}, overall);
    for (int quarter = 0; quarter < 4; quarter++)
      figure({prefix, $sformatf("fill_per_kcycle_q%0d", quarter + 1)}, rate[quarter]);
    figure({prefix, "req_ready_low_cycles"}, req_low);
    fill_stall_figures(test_name, prefix);
    if (rows == 1 && overall < PACE_FLOOR)
      tb_error($sformatf("%s: %0d fill beats per kcycle with one dirty row a phase, below %0d", test_name, overall,
                         PACE_FLOOR));
    if (rows > 1 && rate[3] * 100 < rate[2] * PACE_SETTLE_PERCENT)
      tb_error($sformatf("%s: fill rate still falling, %0d per kcycle in the last quarter after %0d in the third",
                         test_name, rate[3], rate[2]));
    flush_and_compare();
  endtask

  // ACTIVATES AND READS BEHIND PRECHARGES AND PARKED COMMANDS
  // Each pattern is offered on consecutive edges with every port ready, and
  // the bench checks that it was accepted that way before it checks the
  // outcome.
  function automatic void expect_edges(int first, int last, int edges, string what);
    if (log_accept[last] - log_accept[first] != longint'(edges))
      tb_error($sformatf("%s: accepted %0d edges apart, not %0d", what, log_accept[last] - log_accept[first], edges));
  endfunction

  function automatic void expect_claim(int opener, string what);
    int cycles = prefetch_cycles_of(opener);
    $display("%s: %s, %s, prefetch after %0d cycles", test_name, what,
             (status_of(opener) < 0) ? "no response" : status_name(3'(status_of(opener))), cycles);
    if (status_of(opener) != int'(ST_OK))
      tb_error($sformatf("%s: ACT answered %0d, not OK", what, status_of(opener)));
    else if (cycles < 0 || cycles > ACT_PREFETCH_LIMIT)
      tb_error($sformatf("%s: prefetch after %0d cycles, limit %0d", what, cycles, ACT_PREFETCH_LIMIT));
  endfunction

  task automatic open_banks_ready(int first, int count, int row);
    int last = -1;
    for (int bank = first; bank < first + count; bank++) last = act(bank % 32, row + bank % 32);
    wait_responses();
    wait_fills();
    wait_until(log_accept[last] + longint'(WINDOW_RESET) + 8);
    wait_quiet();
  endtask

  // Every frame but one holds an open bank, opened long ago, and the ACT
  // behind a PRE must take the frame that the PRE frees. Each pattern starts
  // from a reset with banks first up open, wrapping past 31, and 31 of them
  // with eight frame banks, so that bank first - 1 is always closed.
  task automatic fill_frames(output int banks, input int first = 0);
    edge_limit = now() + 5000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    banks = (frames < 32) ? frames : 31;
    open_banks_ready(first, banks, 1500);
  endtask

  task automatic test_act_behind_pre();
    int columns [6] = '{1, 6, 11, 16, 21, 3};
    int reopens [2] = '{8, 13};
    int misses [3] = '{4, 9, 14};
    int banks;

    // column command, PRE of its bank and ACT
    foreach (columns[k]) begin
      int x = columns[k];
      int column;
      int opener;
      longint base;
      fill_frames(banks);
      base = now() + 4;
      column = (k % 2 == 0) ? rd(x, k * 9, base) : wr(x, k * 9, base);
      void'(pre(x, base + 1));
      opener = act(31, 1700 + k, base + 2);
      wait_quiet();
      expect_edges(column, opener, 2, "column command, PRE and ACT");
      expect_ok(column, "column command of the closing bank");
      expect_claim(opener, $sformatf("%s bank %0d, PRE, ACT bank 31", (k % 2 == 0) ? "RD" : "WR", x));
      flush_and_compare();
    end

    // The decoder sums its count of open banks in bank order, so the read,
    // PRE and ACT are repeated with the open banks starting at 4.
    begin
      int column;
      int claim;
      longint base;
      fill_frames(banks, 4);
      base = now() + 4;
      column = rd(14, 4, base);
      void'(pre(14, base + 1));
      claim = act(3, 1760, base + 2);
      wait_quiet();
      expect_edges(column, claim, 2, "read, PRE and ACT");
      expect_ok(column, "read of the closing bank");
      expect_claim(claim, "banks 4 up open, RD 14, PRE, ACT bank 3");
      flush_and_compare();
    end

    // ACT that reopens a resident row, its PRE and ACT
    foreach (reopens[k]) begin
      int x = reopens[k];
      int reopen;
      int opener;
      longint base;
      fill_frames(banks);
      void'(pre(x));
      wait_quiet();
      base = now() + 4;
      reopen = act(x, 1500 + x, base);
      void'(pre(x, base + 1));
      opener = act(31, 1710 + k, base + 2);
      wait_quiet();
      expect_edges(reopen, opener, 2, "reopening ACT, PRE and ACT");
      expect_ok(reopen, "reopening ACT");
      expect_claim(opener, $sformatf("ACT bank %0d reopened, PRE, ACT bank 31", x));
      flush_and_compare();
    end

    // three misses take the closed frames, then a PRE of a bank opened long ago
    begin
      int claims [$];
      int opener;
      longint base;
      fill_frames(banks);
      foreach (misses[k]) void'(pre(misses[k]));
      wait_quiet();
      base = now() + 4;
      foreach (misses[k]) claims.push_back(act(misses[k], 1720 + k, base + k));
      void'(pre(19, base + 3));
      opener = act(31, 1730, base + 4);
      wait_quiet();
      expect_edges(claims[0], opener, 4, "three misses, PRE and ACT");
      foreach (claims[k]) expect_claim(claims[k], $sformatf("miss %0d of 3, bank %0d", k + 1, misses[k]));
      expect_claim(opener, "three misses, PRE bank 19, ACT bank 31");
      flush_and_compare();
    end
  endtask

  // An ACT of another bank behind a PRE that waits for its own bank's ACT,
  // with a configuration read, an unknown opcode, another ACT or a held write
  // in between, must still present its prefetch within the limit.
  task automatic test_act_wait_limits();
    bit [3:0] unknown [3] = '{4'd0, 4'd5, 4'd13};
    int resident = 2500;
    int row = 2600;
    edge_limit = now() + 20000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_banks_ready(0, 1, resident);
    void'(pre(0));
    wait_quiet();

    // reopen, PRE, configuration read or unknown opcode, ACT of bank 20
    for (int variant = 0; variant < 2; variant++) begin
      int reopen;
      int opener;
      longint base = now() + 4;
      reopen = act(0, resident, base);
      void'(pre(0, base + 1));
      if (variant == 0) void'(cfgr(REG_WINDOW, base + 2));
      else void'(push(make_command(4'd5, 3, 0, 0), base + 2));
      opener = act(20, row++, base + 3);
      wait_quiet();
      expect_edges(reopen, opener, 3, "reopen, PRE, other request and ACT");
      expect_claim(opener, $sformatf("ACT 0, PRE 0, %s, ACT bank 20", (variant == 0) ? "CFGR" : "opcode 5"));
      void'(pre(20));
      wait_quiet();
    end

    // reopen, miss of bank 7, PRE, ACT of a new row of bank 0
    begin
      int reopen;
      int opener;
      longint base = now() + 4;
      reopen = act(0, resident, base);
      void'(act(7, row++, base + 1));
      void'(pre(0, base + 2));
      resident = row++;
      opener = act(0, resident, base + 3);
      wait_quiet();
      expect_edges(reopen, opener, 3, "reopen, miss, PRE and ACT");
      expect_claim(opener, "ACT 0, ACT 7, PRE 0, ACT 0 on a new row");
      void'(pre(0));
      void'(pre(7));
      wait_quiet();
    end

    // reopen, write held by the window, PRE, unknown opcode, ACT of bank 20
    foreach (unknown[k]) begin
      int reopen;
      int opener;
      longint base = now() + 4;
      reopen = act(0, resident, base);
      void'(wr(0, 3, base + 1));
      void'(pre(0, base + 2));
      void'(push(make_command(unknown[k], 3, 0, 0), base + 3));
      opener = act(20, row++, base + 4);
      wait_quiet();
      expect_edges(reopen, opener, 4, "reopen, held write, PRE, unknown opcode and ACT");
      expect_claim(opener, $sformatf("ACT 0, held WR 0, PRE 0, opcode %0d, ACT bank 20", unknown[k]));
      void'(pre(20));
      wait_quiet();
    end
    flush_and_compare();
  endtask

  // Read hits behind an ACT of an open bank (BANK_OPEN) and behind a column
  // command to a bank that a PRE has just closed. A read right behind an ACT
  // of its own bank answered with an error has the listed figure of
  // bank_open_read, one cycle over the limit with the bank stage, and the
  // reads that follow it in the column pipeline carry the same cycle.
  task automatic test_read_behind_bank_ops();
    int listed;
    int worst = 0;
    edge_limit = now() + 20000;
    start_run();
    listed = READ_HIT_LIMIT + ((frames < 32) ? 0 : 1);
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_banks_ready(0, 8, 3500);

    // column command, refused ACT and read of bank 0
    for (int kind = 0; kind < 2; kind++) begin
      int column;
      int probe;
      int read;
      longint base;
      wait_quiet();
      base = now() + 4;
      column = (kind == 0) ? wr(0, 7, base) : rd(0, 7, base);
      probe = act(0, 3600, base + 1);
      read = rd(0, 8, base + 2);
      wait_responses();
      expect_edges(column, read, 2, "column command, refused ACT and read");
      if (status_of(probe) != int'(ST_BANK_OPEN)) tb_error("ACT of open bank 0 not answered BANK_OPEN");
      $display("%s: %s 0, ACT 0 refused, RD 0: read hit %0d cycles", test_name, (kind == 0) ? "WR" : "RD",
               latency_of(read));
      if (latency_of(read) > listed)
        tb_error($sformatf("read behind a refused ACT of its bank took %0d cycles, listed %0d", latency_of(read), listed));
    end

    // a stream of read hits with refused ACT and read pairs of bank 0
    begin
      int reads [$];
      int own [$];
      longint base;
      wait_quiet();
      base = now() + 4;
      for (int k = 0; k < 7; k++) reads.push_back(rd(1 + k, k, base + k));
      for (int k = 0; k < 5; k++) begin
        void'(act(0, 3600 + k, base + 7 + 2 * k));
        own.push_back(rd(0, 20 + k, base + 8 + 2 * k));
      end
      for (int k = 0; k < 7; k++) reads.push_back(rd(1 + k, 30 + k, base + 17 + k));
      wait_responses();
      expect_edges(reads[0], reads[13], 23, "read stream with refused ACT pairs");
      foreach (own[k]) if (latency_of(own[k]) > worst) worst = int'(latency_of(own[k]));
      foreach (reads[k]) if (latency_of(reads[k]) > worst) worst = int'(latency_of(reads[k]));
      $display("%s: read stream with five refused ACT and read pairs of bank 0, worst read hit %0d cycles", test_name,
               worst);
      if (worst > listed)
        tb_error($sformatf("read stream with refused ACT pairs: read hit %0d cycles, listed %0d", worst, listed));
    end

    // PRE of bank 0, column command to the closed bank, read hit of bank 1
    for (int kind = 0; kind < 2; kind++) begin
      int closer;
      int column;
      int read;
      longint base;
      wait_quiet();
      base = now() + 4;
      closer = pre(0, base);
      column = (kind == 0) ? rd(0, 9, base + 1) : wr(0, 9, base + 1);
      read = rd(1, 10, base + 2);
      wait_responses();
      expect_edges(closer, read, 2, "PRE, column command and read");
      if (status_of(column) != int'(ST_BANK_CLOSED)) tb_error("column command after the PRE not answered BANK_CLOSED");
      $display("%s: PRE 0, %s 0 closed, RD 1: read hit %0d cycles", test_name, (kind == 0) ? "RD" : "WR",
               latency_of(read));
      if (latency_of(read) > READ_HIT_LIMIT)
        tb_error($sformatf("read hit behind a column command to a closed bank took %0d cycles", latency_of(read)));
      open_banks_ready(0, 1, 3500);
    end
    close_all_banks();
    flush_and_compare();
  endtask

  // Column commands of bank 0 fill the column queue behind a read held by the
  // window, with a PRE and an ACT of bank 0 parked between them. An ACT of
  // bank 20 offered before the held read leaves its check must be accepted
  // two cycles after it leaves and present its prefetch within the limit.
  task automatic test_act_behind_parked();
    int resident = 2500;
    int held;
    int opener;
    longint base;
    longint leave;
    edge_limit = now() + 5000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_banks_ready(0, 1, resident);
    void'(pre(0));
    wait_quiet();

    base = now() + 4;
    void'(act(0, resident, base));
    held = rd(0, 1, base + 1);
    void'(pre(0, base + 2));
    void'(rd(0, 2, base + 4));
    void'(act(0, resident, base + 16));
    void'(rd(0, 3, base + 17));
    void'(rd(0, 4, base + 18));
    void'(rd(0, 5, base + 20));
    opener = act(20, 2700, base + 113);
    wait_quiet();
    leave = log_present[held] - 6 - ((frames < 32) ? 0 : 1);
    $display("%s: held read leaves its check at edge %0d, ACT of bank 20 accepted at %0d, prefetch after %0d", test_name,
             leave - base, log_accept[opener] - base, prefetch_cycles_of(opener));
    figure("act_accept_after_check", log_accept[opener] - leave);
    figure("act_prefetch_cycles", prefetch_cycles_of(opener));
    if (log_accept[opener] > leave + 2)
      tb_error($sformatf("ACT accepted %0d cycles after the held read left its check, not 2", log_accept[opener] - leave));
    expect_claim(opener, "ACT of bank 20 behind the full column queue");
    flush_and_compare();
  endtask

  // HELD COUNT BEHIND A WAITING ACT
  // Banks 1, 2 and 3 are open, their rows filled and their windows long past.
  // Bank 2 is closed and reopened, so its window starts, and a read of bank 2
  // inside it is held. A write of bank 1 behind the read only waits; a PRE of
  // bank 1 parks behind that write, and the ACT of bank 1 that reopens its row
  // waits behind the PRE: in the parking buffer in the first pattern, and at
  // the head of the skid buffer in the second, where a write and a PRE of
  // bank 3 have filled the parking buffer first. A write of bank 1 accepted
  // one edge after that ACT lies inside the window the ACT starts and counts,
  // so HOLDS rises by 2 in each pattern.
  localparam int HOLDS_WINDOWS [2] = '{112, 160};

  task automatic test_holds_behind_act();
    edge_limit = now() + 8000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    for (int pattern = 0; pattern < 2; pattern++) begin
      int first_read;
      int last_read;
      int read;
      int last;
      int opener;
      int rise;
      longint base;
      open_banks_ready(1, 3, 2600);
      first_read = cfgr(REG_HOLDS);
      wait_responses();
      wait_quiet();
      base = now() + 4;
      void'(pre(2, base));
      void'(act(2, 2602, base + 1));
      read = rd(2, 1, base + 3);
      void'(wr(1, 2, base + 4));
      void'(pre(1, base + 5));
      if (pattern == 0) begin
        opener = act(1, 2601, base + 6);
        last = wr(1, 3, base + 7);
      end else begin
        void'(wr(3, 4, base + 6));
        void'(pre(3, base + 7));
        opener = act(1, 2601, base + 8);
        last = wr(1, 3, base + 9);
      end
      wait_responses();
      last_read = cfgr(REG_HOLDS);
      wait_responses();
      expect_edges(opener, last, 1, "ACT of bank 1 and the write behind it");
      rise = int'(log_data[last_read][15:0]) - int'(log_data[first_read][15:0]);
      $display("%s: ACT of bank 1 waiting %s, held read answered at edge %0d, last write at edge %0d, HOLDS rose by %0d",
               test_name, (pattern == 0) ? "in the parking buffer" : "at the head of the skid buffer",
               log_present[read] - base, log_present[last] - base, rise);
      figure((pattern == 0) ? "holds_rise_parked" : "holds_rise_skid_head", rise);
      if (status_of(opener) != int'(ST_OK)) tb_error("ACT of bank 1 not answered OK");
      if (rise != 2)
        tb_error($sformatf("HOLDS rose by %0d with the ACT of bank 1 waiting %s, not 2", rise,
                           (pattern == 0) ? "in the parking buffer" : "at the head of the skid buffer"));
      wait_quiet();
    end
    close_all_banks();
    flush_and_compare();
  endtask

  // HELD COUNT IN A RANDOM MIX
  // Banks 1 and 2 are open on resident rows whose beats are all filled, so a
  // command is held only by its bank's window, and the reference model's
  // count of commands accepted inside the window of the ACT that opened their
  // bank is the exact rise of HOLDS. A random mix of ACTs that reopen the two
  // rows, PREs, reads and writes of the two banks, one request an edge with
  // some gaps, keeps activates waiting in the command pipeline, the parking
  // buffer and the skid buffer while column commands behind them are
  // accepted. It runs at WINDOW 112, the least, and at 160.
  task automatic test_holds_random();
    edge_limit = now() + 60000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_banks_ready(1, 2, 2700);
    foreach (HOLDS_WINDOWS[w]) begin
      int first_read;
      int last_read;
      int model_first;
      int rise;
      longint at;
      int window_write;
      window_write = cfgw(REG_WINDOW, HOLDS_WINDOWS[w]);
      for (int bank = 1; bank <= 2; bank++) begin
        void'(pre(bank));
        void'(act(bank, 2700 + bank));
      end
      wait_responses();
      wait_until(now() + 200);
      wait_quiet();
      first_read = cfgr(REG_HOLDS);
      wait_responses();
      if (status_of(window_write) != int'(ST_OK)) tb_error($sformatf("WINDOW %0d not written", HOLDS_WINDOWS[w]));
      model_first = model.window_holds_total;
      at = now() + 4;
      for (int k = 0; k < 400; k++) begin
        int bank = 1 + random.below(2);
        int pick = random.below(100);
        if (pick < 22) void'(act(bank, 2700 + bank, at));
        else if (pick < 40) void'(pre(bank, at));
        else if (pick < 70) void'(rd(bank, random.below(64), at));
        else void'(wr(bank, random.below(64), at));
        at += random.percent(75) ? 1 : 1 + random.below(6);
      end
      wait_responses();
      last_read = cfgr(REG_HOLDS);
      wait_responses();
      rise = int'(log_data[last_read][15:0]) - int'(log_data[first_read][15:0]);
      $display("%s: WINDOW %0d, 400 requests on banks 1 and 2, HOLDS rose by %0d, window holds in the model %0d",
               test_name, HOLDS_WINDOWS[w], rise, model.window_holds_total - model_first);
      figure($sformatf("holds_random_rise_window_%0d", HOLDS_WINDOWS[w]), rise);
      if (rise != model.window_holds_total - model_first)
        tb_error($sformatf("WINDOW %0d: HOLDS rose by %0d, the model counts %0d commands accepted inside a window",
                           HOLDS_WINDOWS[w], rise, model.window_holds_total - model_first));
      for (int bank = 1; bank <= 2; bank++) begin
        void'(pre(bank));
        void'(act(bank, 2700 + bank));
      end
      wait_responses();
    end
    void'(cfgw(REG_WINDOW, WINDOW_RESET));
    wait_responses();
    close_all_banks();
    flush_and_compare();
  endtask

  // DRAIN STARTED AS ANOTHER ENDS
  // Every frame is open and written. A round closes bank X and then bank W,
  // waits for both writebacks, reopens X's row and opens a new row of W, which
  // must claim W's frame, clean by then, with no fill beat held. A first round
  // with the two PREs close together gives the row time of the drain lane, R,
  // as the distance from X's writeback command to W's, and the time T from
  // X's PRE to its writeback command. W's drain starts in the cycle in which
  // X's drain takes its last beat when the PREs are R - 1 cycles apart plus
  // the time from a drain's start to its first beat. That spacing lies
  // between R - 1 and T, so the rounds sweep this range. On release 1.3 at
  // six banks R is 64, T is 73 and the drains meet at a spacing of 68.
  localparam int HANDOVER_CLOSE = 8;        // spacing of the first round
  localparam int HANDOVER_SWEEP = 24;       // most spacings swept
  localparam int HANDOVER_ROW = 1800;       // first new row of W
  localparam int HANDOVER_DEADLINE = 200;   // PRE of W to its writeback, ACT of W to its last fill beat

  function automatic bit fill_pending(int act_submit);
    return prefetch_cycles_of(act_submit) < 0 || board.fills.size() != 0 || board.fill_valid;
  endfunction

  // one round, giving the distance from X's writeback command to W's and from
  // X's PRE to its writeback command
  task automatic handover_round(int x, int w, int x_row, int spacing, int round, output longint distance,
                                output longint drain_time);
    int w_row = row_of_bank(w);
    int x_close;
    int claim;
    longint base = now() + 4;
    longint deadline;
    longint x_command;
    longint w_command;
    x_close = pre(x, base);
    void'(pre(w, base + longint'(spacing)));
    deadline = base + longint'(spacing + HANDOVER_DEADLINE);
    do begin
      step();
      x_command = writeback_presented(x, x_row, base);
      w_command = writeback_presented(w, w_row, base);
    end while ((x_command < 0 || w_command < 0) && now() < deadline);
    wait_quiet();
    distance = w_command - x_command;
    drain_time = x_command - log_accept[x_close];
    if (x_command < 0 || w_command < 0)
      tb_error($sformatf("%s: spacing %0d, writeback of bank %0d or %0d not seen by PRE + %0d", test_name, spacing, x, w,
                         HANDOVER_DEADLINE));

    // X back into its own frame, W's new row into the frame just drained
    void'(act(x, x_row));
    claim = act(w, HANDOVER_ROW + round);
    wait_accepted(claim);
    start_stall_count();
    deadline = log_accept[claim] + longint'(HANDOVER_DEADLINE);
    while (fill_pending(claim) && now() < deadline) step();
    stall_count_on = 0;
    if (stall_cycles != 0 || fill_pending(claim))
      tb_error($sformatf("%s: spacing %0d, fill of bank %0d row %0d on a clean frame stalled %0d cycles, %s at ACT + %0d",
                         test_name, spacing, w, HANDOVER_ROW + round, stall_cycles,
                         fill_pending(claim) ? "not done" : "done", now() - log_accept[claim]));
    if (fill_pending(claim)) finish_run();
    foreach (VICTIM_BEATS[k]) begin
      void'(wr(x, VICTIM_BEATS[k], log_accept[claim] + longint'(WINDOW_RESET)));
      void'(wr(w, VICTIM_BEATS[k]));
    end
    wait_responses();
  endtask

  task automatic test_drain_handover();
    int x = 0;
    int w = 1;
    int x_row;
    int round = 0;
    longint row_time;
    longint drain_time;
    longint first;
    longint last;
    longint distance;
    longint first_distance;
    longint unused;
    edge_limit = now() + 25000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    open_written_frames();
    x_row = row_of_bank(x);

    handover_round(x, w, x_row, HANDOVER_CLOSE, round++, row_time, drain_time);
    first = row_time - 1;
    last = drain_time;
    if (first < HANDOVER_CLOSE || last < first || last - first >= HANDOVER_SWEEP) begin
      tb_error($sformatf("%s: row time %0d and PRE to writeback %0d give no sweep of at most %0d spacings from %0d",
                         test_name, row_time, drain_time, HANDOVER_SWEEP, HANDOVER_CLOSE));
      flush_and_compare();
      return;
    end

    // Writebacks back to back at the first spacing and apart at the last show
    // that the sweep crosses the end of X's drain.
    for (longint spacing = first; spacing <= last; spacing++) begin
      handover_round(x, w, x_row, int'(spacing), round++, distance, unused);
      if (spacing == first) first_distance = distance;
    end
    $display("%s: row time %0d, PRE to writeback %0d, W's writeback %0d and %0d cycles after X's at spacings %0d and %0d",
             test_name, row_time, drain_time, first_distance, distance, first, last);
    if (first_distance != row_time || distance <= row_time)
      tb_error($sformatf("%s: the sweep from %0d to %0d does not cross the end of X's drain", test_name, first, last));
    flush_and_compare();
  endtask

  // EXACT LEAST-RECENTLY-USED REPLACEMENT
  // Every frame holds a clean row of its own, and the slice is quiet between
  // uses, so a miss must take the frame of the row whose precharge came
  // first. The bench keeps that order and predicts whether each ACT fetches.
  // Each round leaves two rows closed for 32 precharges or more. The second
  // round pairs the row that the first one kept with the miss that took the
  // other row's frame, so a victim choice that ties the two by frame number
  // fails one of the rounds.
  localparam int LRU_ROW = 4000;
  localparam int LRU_ROUNDS = 2;
  localparam int LRU_OTHER_USES = 32;

  int lru_order [$];      // resident rows by row_key, closed longest ago first
  int lru_acts [$];
  int lru_keys [$];
  bit lru_misses [$];

  function automatic int lru_bank(int key);
    return key >> 18;
  endfunction

  function automatic int lru_row(int key);
    return key & 32'h3ffff;
  endfunction

  // ACT and PRE of one row, with the prediction of its fetch
  task automatic lru_use(int key);
    int found [$] = lru_order.find_first_index(item) with (item == key);
    lru_keys.push_back(key);
    lru_misses.push_back(found.size() == 0);
    lru_acts.push_back(act(lru_bank(key), lru_row(key)));
    void'(pre(lru_bank(key)));
    if (found.size() == 0) begin
      void'(lru_order.pop_front());
      wait_quiet();
    end else begin
      lru_order.delete(found[0]);
      wait_responses();
    end
    lru_order.push_back(key);
  endtask

  task automatic test_lru_order();
    int older;
    int newer;
    int wrong = 0;
    edge_limit = now() + 20000;
    start_run();
    set_ready_chances(100);
    board.fill_gap_chance = 0;
    lru_order.delete();
    lru_acts.delete();
    lru_keys.delete();
    lru_misses.delete();

    // one row in every frame, closed in bank order
    for (int bank = 0; bank < frames; bank++) begin
      lru_keys.push_back(row_key(bank, 18'(LRU_ROW + bank)));
      lru_misses.push_back(1);
      lru_acts.push_back(act(bank, LRU_ROW + bank));
    end
    wait_responses();
    wait_fills();
    for (int bank = 0; bank < frames; bank++) void'(pre(bank));
    wait_quiet();
    foreach (lru_keys[i]) lru_order.push_back(lru_keys[i]);

    // two rows left behind, then a miss
    older = lru_order[0];
    newer = lru_order[1];
    for (int round = 0; round < LRU_ROUNDS; round++) begin
      int miss = row_key(lru_bank(older), 18'(LRU_ROW + 64 + round));
      lru_use(older);
      lru_use(newer);
      repeat (LRU_OTHER_USES) begin
        int others [$] = lru_order.find_first with (item != older && item != newer);
        lru_use(others[0]);
      end
      lru_use(miss);
      older = newer;
      newer = miss;
    end

    // every resident row once more
    for (int i = 0; i < frames; i++) lru_use(lru_order[0]);
    wait_quiet();

    foreach (lru_acts[i]) begin
      bit fetched = prefetch_cycles_of(lru_acts[i]) >= 0;
      string what = $sformatf("ACT %0d of bank %0d row %0d", i, lru_bank(lru_keys[i]), lru_row(lru_keys[i]));
      expect_ok(lru_acts[i], what);
      if (fetched && !lru_misses[i]) begin
        wrong++;
        tb_error($sformatf("%s at edge %0d fetched a row that is not the least recently used", what,
                           log_accept[lru_acts[i]]));
      end else if (!fetched && lru_misses[i]) begin
        wrong++;
        tb_error($sformatf("%s at edge %0d did not fetch its row, which should not be resident", what,
                           log_accept[lru_acts[i]]));
      end
    end
    $display("%s: %0d ACT over %0d frames, %0d as least-recently-used replacement predicts", test_name,
             lru_acts.size(), frames, lru_acts.size() - wrong);
  endtask
