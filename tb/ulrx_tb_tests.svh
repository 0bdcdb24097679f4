// Test sequences of the top-level testbench, included inside module ulrx_tb.

  // BACKGROUND RING READS
  typedef struct {
    real header_time;
    bit error;
    bit lost;
    logic [31:0] data;
  } ring_result_t;

  bit           background_run;
  bit           background_busy;
  ring_result_t background_results [$];
  longint       case_lane_totals [LANES][5];

  // COMMON STEPS
  task automatic power_up();
    repeat (20) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    while (!core_up) begin
      @(negedge clk);
    end
  endtask

  // Users 0 to 31, eight on each stream, two of each stream's users on each lane.
  task automatic map_workload_users();
    int stream;
    int index;
    /*verilator unroll_disable*/
    for (int u = 0; u < 32; u++) begin
      stream = u / 8;
      index = u % 8;
      user_stream[u] = stream;
      set_binding(u, {1'b1, 2'((index + stream) % 4), 4'(2 * stream + index / 4)});
    end
  endtask

  // Users 0 to count-1 on context u / 4 of a lane that rotates with u / 4 and
  // u / 16, so that 48 users fill every context and each lane sees both values
  // of every user bit.
  task automatic map_plain_users(int count);
    /*verilator unroll_disable*/
    for (int u = 0; u < count; u++) begin
      user_stream[u] = int'($urandom % STREAMS);
      set_binding(u, {1'b1, 2'((u + u / 4 + u / 16) % 4), 4'(u / 4)});
    end
  endtask

  // LANE COUNTERS PAST 512
  task automatic send_short_mpdus();
    traffic.defaults();
    traffic.mpdus_min = 8;
    traffic.mpdus_max = 8;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 20;
    traffic.pct_qos = 0;
    pct_move = 0;
    traffic_on = 1;
    start_users(0, 48, 7);
    wait_users_done(200000);
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      if (expect_lane[k][MPDUS_COUNTER] < 600) begin
        fail($sformatf("bench fault: lane %0d counted only %0d MPDUs", k, expect_lane[k][MPDUS_COUNTER]));
      end
    end
  endtask

  task automatic give_sessions(int first_user, int users, int tids_each);
    int session;
    int tid;
    session = 0;
    /*verilator unroll_disable*/
    for (int u = first_user; u < first_user + users; u++) begin
      traffic.tids[u] = '0;
      /*verilator unroll_disable*/
      for (int t = 0; t < tids_each; t++) begin
        do begin
          tid = int'($urandom % 8);
        end while (traffic.tids[u][tid]);
        traffic.tids[u][tid] = 1'b1;
        set_session(session, 1'b1, u, tid, traffic.next_numbers[u][tid] - 12'(random_range(0, 300)));
        ba_session_pick.push_back(session);
        session++;
      end
    end
  endtask

  task automatic wait_users_done(int timeout);
    longint limit;
    bit busy;
    limit = cycle + timeout;
    do begin
      @(negedge clk);
      busy = 0;
      /*verilator unroll_disable*/
      for (int u = 0; u < USERS; u++) begin
        if (user_psdus[u] > 0 || (user_psdus[u] < 0 && traffic_on) || user_words[u].size() > 0 || user_cut[u]) begin
          busy = 1;
        end
      end
    end while (busy && cycle < limit);
    if (busy) begin
      fail("the streams did not take all PSDUs in time");
    end
  endtask

  task automatic finish_checks();
    drain(30000);
    background_run = 0;
    while (background_busy) begin
      @(negedge clk);
    end
    check_scoreboards();
    check_bsr_table(test_name == "bsr");
    check_counters();
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint first_words;
    longint first_cycle;
    int rate;
    traffic.mpdus_min = 2;
    traffic.mpdus_max = 6;
    traffic.length_min = 1500;
    traffic.length_max = 1500;
    traffic.pct_padding = 5;
    traffic.pct_htc = 10;
    traffic.pct_bsr = 50;
    map_workload_users();
    give_sessions(0, 8, 1);
    settle_bindings();
    ba_rate = 10;

    traffic_on = 1;
    start_users(0, 32, -1);
    repeat (2000) @(negedge clk);
    first_words = words_accepted;
    first_cycle = cycle;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    repeat (4000) @(negedge clk);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = int'((words_accepted - first_words) * 100 / (4 * (cycle - first_cycle)));
    $display("FIGURE input_rate_pct %0d", rate);
    if (rate < 95) begin
      fail($sformatf("input rate %0d%% is below 95%%", rate));
    end
  endtask

  // INTERLEAVED USERS AND ERRORS
  task automatic test_interleave();
    int order [$];
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 2000;
    traffic.pct_padding = 15;
    traffic.pct_garbage = 8;
    traffic.pct_corrupt = 5;
    traffic.pct_bad_fcs = 8;
    traffic.pct_qos = 70;
    traffic.pct_management = 10;
    traffic.pct_control = 5;
    traffic.pct_htc = 25;
    traffic.pct_bsr = 40;
    traffic.pct_addr4 = 15;
    pct_move = 30;
    pct_idle = 5;
    stream_switch = 1;
    ring_foreign_pct = 20;

    // 32 users on the 32 contexts in a random order, one disabled user and one
    // with a context code past the last context
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      order.push_back(i);
    end
    order.shuffle();
    /*verilator unroll_disable*/
    for (int u = 0; u < 32; u++) begin
      user_stream[u] = int'($urandom % STREAMS);
      set_binding(u, {1'b1, 2'(order[u] % 4), 4'(order[u] / 4)});
    end
    user_stream[40] = 1;
    user_stream[41] = 2;
    set_binding(41, {1'b1, 2'd3, 4'(LANE_CONTEXTS + $urandom % (16 - LANE_CONTEXTS))});
    give_sessions(0, 8, 2);
    settle_bindings();
    ba_rate = 20;

    traffic_on = 1;
    start_users(0, 32, 3);
    start_users(40, 2, 2);
    wait_users_done(200000);
  endtask

  // TRUNCATED PSDUS
  task automatic test_truncated();
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 1500;
    traffic.pct_truncate = 30;
    traffic.pct_cut = 25;
    traffic.pct_padding = 10;
    traffic.pct_garbage = 5;
    traffic.pct_bad_fcs = 5;
    traffic.pct_qos = 80;
    traffic.pct_htc = 20;
    traffic.pct_bsr = 50;
    pct_move = 20;
    map_plain_users(48);
    give_sessions(0, 6, 1);
    settle_bindings();
    ba_rate = 10;

    traffic_on = 1;
    start_users(0, 48, 3);
    wait_users_done(200000);
    send_short_mpdus();
  endtask

  // BLOCK-ACK SCOREBOARDS
  task automatic test_blockack();
    int session;
    logic [11:0] starts [16][4];
    traffic.mpdus_min = 3;
    traffic.mpdus_max = 10;
    traffic.length_min = 40;
    traffic.length_max = 300;
    traffic.sequence_jumps = 1;
    traffic.pct_bad_fcs = 5;
    traffic.pct_truncate = 10;
    traffic.pct_qos = 92;
    traffic.pct_management = 4;
    traffic.pct_htc = 10;
    pct_move = 20;
    stream_switch = 1;
    map_plain_users(16);
    give_sessions(0, 16, 2);

    // windows that wrap through 4095 to 0
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      session = 2 * j;
      traffic.next_numbers[sessions[session].user][sessions[session].tid] = 12'd4090;
      set_session(session, 1'b1, sessions[session].user, sessions[session].tid, 12'(random_range(3100, 4095)));
    end

    // a disabled session and sessions of users that send nothing stay clear
    set_session(40, 1'b0, 0, int'($urandom % 8), 12'd100);
    set_session(41, 1'b1, 50, 0, 12'd0);
    ba_session_pick.push_back(40);
    ba_session_pick.push_back(41);
    ba_session_pick.push_back(63);
    settle_bindings();
    ba_rate = 40;

    traffic_on = 1;
    start_users(0, 15, 6);
    start_users(15, 1, 2);
    wait_users_done(200000);

    // a rewritten session starts clear at its new start
    while (expected[15].size() > 0) begin
      @(negedge clk);
    end
    repeat (UPDATE_MARGIN + 20) @(negedge clk);
    session = ba_session_pick[30];
    set_session(session, 1'b1, 15, sessions[session].tid, traffic.next_numbers[15][sessions[session].tid] + 12'd5);
    traffic_on = 1;
    start_users(0, 16, 3);
    wait_users_done(200000);

    // Updates of one fresh session wait behind reads of their bank and then
    // leave back to back, so that every fetch meets the commit of the update
    // before it. The first update of a line sets its valid bit, and the next
    // one must see it, or the first bit is lost.
    while (expected[0].size() > 0) begin
      @(negedge clk);
    end
    repeat (UPDATE_MARGIN + 20) @(negedge clk);
    session = 0;
    traffic.tids[0] = '0;
    traffic.tids[0][sessions[session].tid] = 1'b1;
    traffic.next_numbers[0][sessions[session].tid] = 12'd200;
    traffic.mpdus_min = 12;
    traffic.mpdus_max = 12;
    traffic.length_min = 40;
    traffic.length_max = 40;
    traffic.pct_bad_fcs = 0;
    traffic.pct_truncate = 0;
    traffic.pct_qos = 100;
    traffic.pct_management = 0;
    pct_move = 0;
    ba_rate = 0;
    set_session(session, 1'b1, 0, sessions[session].tid, 12'd190);
    /*verilator unroll_disable*/
    for (int k = 0; k < 150; k++) begin
      ba_directed.push_back('{session: session, line: 1, cycle: 0});
    end
    traffic_on = 1;
    start_users(0, 1, 1);
    wait_users_done(200000);

    // Every line of every session. Session 4u + r belongs to user u and TID r.
    // In round r each user sends two PSDUs of eight MPDUs of TID r, whose
    // numbers step by 128 from the session's start and then from 64 past it.
    // Each line takes two updates, eight updates apart, so that the second
    // one reads the line from the table and not from the forwarding path.
    while (expected[0].size() > 0) begin
      @(negedge clk);
    end
    repeat (UPDATE_MARGIN + 20) @(negedge clk);
    traffic.mpdus_min = 8;
    traffic.mpdus_max = 8;
    traffic.sequence_jumps = 0;
    traffic.sequence_step = 128;
    ba_rate = 20;
    /*verilator unroll_disable*/
    for (int u = 0; u < 16; u++) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < 4; r++) begin
        starts[u][r] = 12'($urandom);
        traffic.next_numbers[u][r] = starts[u][r];
        set_session(4 * u + r, 1'b1, u, r, starts[u][r]);
      end
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      /*verilator unroll_disable*/
      for (int pass = 0; pass < 2; pass++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 16; u++) begin
          traffic.tids[u] = 16'(1) << r;
          traffic.next_numbers[u][r] = starts[u][r] + 12'(64 * pass);
        end
        traffic_on = 1;
        start_users(0, 16, 1);
        wait_users_done(200000);
      end
    end
    traffic.sequence_step = 1;
  endtask

  // BUFFER-STATUS REPORTS
  task automatic test_bsr();
    traffic.mpdus_min = 2;
    traffic.mpdus_max = 6;
    traffic.length_min = 40;
    traffic.length_max = 200;
    traffic.pct_qos = 70;
    traffic.pct_management = 20;
    traffic.pct_htc = 85;
    traffic.pct_bsr = 80;
    traffic.pct_bad_fcs = 10;
    traffic.pct_truncate = 5;
    map_workload_users();
    settle_bindings();

    background_run = 1;
    fork
      begin
        int user;
        int slot;
        while (background_run) begin
          background_busy = 1;
          user = int'($urandom % 32);
          ring_access(1'b0, 16'h5040 + 16'(user), 32'h0, 1'b0, slot);
          if (ring_lost[slot] || ring_error[slot]) begin
            fail($sformatf("BSR read of user %0d answered with the error flag or lost", user));
          end else begin
            check_bsr_read(user, ring_rdata[slot][27:0], ring_header_cycle[slot], cycle);
          end
          if (ring_rdata[slot][31:28] != 0) begin
            fail($sformatf("BSR read of user %0d sets bits 31 to 28", user));
          end
          background_busy = 0;
        end
      end
    join_none

    traffic_on = 1;
    start_users(0, 32, 4);
    wait_users_done(200000);
  endtask

  // READY STALLS
  task automatic test_backpressure();
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 2000;
    traffic.pct_padding = 5;
    traffic.pct_bad_fcs = 5;
    traffic.pct_garbage = 3;
    traffic.pct_htc = 10;
    traffic.pct_bsr = 50;
    pct_move = 20;
    stream_switch = 1;
    map_workload_users();
    give_sessions(0, 4, 1);
    settle_bindings();
    ba_rate = 10;
    buf_ready_pct = 60;
    desc_ready_pct = 70;
    buf_stall_rate = 4;

    traffic_on = 1;
    start_users(0, 32, 3);
    repeat (3000) @(negedge clk);

    // lines held back while descriptors are taken at once
    desc_ready_pct = 100;
    buf_stall_until = cycle + 3000;
    repeat (3000) @(negedge clk);

    // descriptors held back
    desc_ready_pct = 0;
    repeat (1500) @(negedge clk);
    desc_ready_pct = 70;
    wait_users_done(300000);
    buf_ready_pct = 100;
    desc_ready_pct = 100;
    buf_stall_rate = 0;
  endtask

  // PAGE POOL HELD DRY
  task automatic test_pages();
    longint first_words;
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = 200;
    traffic.length_max = 2000;
    traffic.pct_htc = 10;
    traffic.pct_bsr = 50;
    map_workload_users();

    // contexts 8 to 11 of lane 0 as well
    /*verilator unroll_disable*/
    for (int u = 32; u < 36; u++) begin
      user_stream[u] = u % STREAMS;
      set_binding(u, {1'b1, 2'd0, 4'(u - 24)});
    end
    give_sessions(0, 8, 1);
    settle_bindings();
    drops_allowed = 1;
    ba_rate = 10;

    // block-ack content is checked after the drain, once every dropped flag is known
    ba_live = 0;
    traffic_on = 1;
    start_users(0, 36, -1);
    repeat (2000) @(negedge clk);
    // Long enough for every context to fill the page it holds
    page_dry = 1;
    first_words = words_accepted;
    repeat (8000) @(negedge clk);
    if (words_accepted - first_words < 16000) begin
      fail($sformatf("only %0d words taken in 8000 cycles without pages", words_accepted - first_words));
    end
    page_dry = 0;
    refill_cycle = cycle + 500;
    repeat (4000) @(negedge clk);
  endtask

  task automatic check_pages_outcome();
    int contexts;
    if (seen_dropped == 0) begin
      fail("no MPDU was dropped while the page pool was dry");
    end
    if (completed_after_refill == 0) begin
      fail("no MPDU completed after the page pool was refilled");
    end
    if (segments_seen == 0) begin
      fail("no MPDU crossed a page boundary");
    end
    contexts = 0;
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (user_dropped[u] && binding[u][6] && binding[u][5:4] == 2'd0) begin
        contexts++;
      end
    end
    $display("pages: %0d MPDUs dropped, %0d completed after the refill, drops in %0d contexts of lane 0", seen_dropped, completed_after_refill, contexts);
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [31:0] value;
    logic [15:0] address;
    int user;
    int bsr_slot;
    int first_slot;
    int second_slot;
    int words_before;
    int polls;
    ring_foreign_pct = 30;

    // register map
    reg_expect(16'h0005, '1, 32'h0, "dispatch entry after reset");
    reg_expect(16'h0044, '1, 32'h0, "unmapped address");
    reg_expect(16'h0FFF, '1, 32'h0, "unmapped address");
    reg_expect(16'h1005, '1, 32'h0, "unmapped address");
    reg_expect(16'h5100, '1, 32'h0, "unmapped address");
    reg_expect(16'h6000, '1, 32'h0, "unmapped address");
    reg_expect(16'hF000, '1, 32'h0, "unmapped address");
    reg_write(16'h0050, 32'hFFFF_FFFF);
    reg_expect(16'h0050, '1, 32'h0, "write to an unmapped address");
    reg_write(16'h1000, 32'h0000_FFFF);
    reg_expect(16'h1000, '1, 32'h0, "write to a lane counter");

    // writes to every partition
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      address = 16'h1000 * 16'(k + 1) + 16'($urandom % 5);
      value = $urandom;
      reg_write(address, value);
      reg_write(address, ~value);
      reg_expect(address, '1, 32'h0, $sformatf("write to lane %0d counters", k));
    end
    value = $urandom;
    reg_write(16'h5080, value);
    reg_write(16'h5080, ~value);
    reg_expect(16'h5080, '1, 32'h0, "write to dropped_mpdus");
    reg_write(16'h0041, 32'h0000_0077);
    reg_expect(16'h0041, '1, 32'h0, "write to dropped_words");
    reg_write(16'h5043, 32'h0FFF_FFFF);
    reg_expect(16'h5043, '1, 32'h0, "write to a BSR entry");
    reg_write(16'h5081, 32'h0000_0010);
    reg_expect(16'h5081, '1, 32'h0, "write to descriptors");
    reg_write(16'h001E, 32'h0000_0045);
    reg_read(16'h001E, value);
    if (value[31] ? value[14:8] != 7'h45 || value[6:0] != 7'h00 : value[6:0] != 7'h45) begin
      fail($sformatf("dispatch entry 30 reads %h after a write of 45", value));
    end
    settle_bindings();
    reg_expect(16'h001E, 32'h8000_007F, 32'h0000_0045, "dispatch entry 30 after it settled");
    binding[30] = 7'h45;
    set_session(10, 1'b1, 2, 3, 12'd100);
    reg_expect(16'h500A, 32'hFFF, 32'd100, "session start");

    // a request right behind another one finds the node busy
    first_slot = ring_request(1'b1, 16'h500C, {1'b1, 9'd0, 6'd4, 4'd1, 12'd300}, 1'b0);
    second_slot = ring_request(1'b1, 16'h500D, {1'b1, 9'd0, 6'd4, 4'd2, 12'd777}, 1'b1);
    ring_wait(first_slot);
    ring_wait(second_slot);
    if (ring_error[first_slot] || ring_lost[first_slot]) begin
      fail("first of two close requests answered with the error flag");
    end
    if (!ring_error[second_slot] || ring_lost[second_slot]) begin
      fail("request two cycles behind another one served without the error flag");
    end
    sessions[12].write(1'b1, 4, 1, 12'd300);
    reg_expect(16'h500C, 32'hFFF, 32'd300, "session written by the first close request");
    reg_expect(16'h500D, 32'hFFF, 32'd0, "session written by a request refused as busy");

    // background users, user 5 on lane 0 context 3 and user 9 on lane 2 context 1
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 3;
    traffic.length_min = 100;
    traffic.length_max = 1500;
    traffic.pct_padding = 5;
    /*verilator unroll_disable*/
    for (int u = 0; u < 4; u++) begin
      user_stream[u] = u;
      set_binding(u, {1'b1, 2'(u), 4'd6});
    end
    set_binding(5, 7'h43);
    set_binding(9, 7'h61);
    set_binding(21, {1'b1, 2'd2, 4'(LANE_CONTEXTS + 1)});
    settle_bindings();
    traffic.pct_htc = 80;
    traffic.pct_bsr = 80;
    traffic_on = 1;
    start_users(0, 4, -1);

    // BSR reads during BSR writes
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      user = int'($urandom % 4);
      ring_access(1'b0, 16'h5040 + 16'(user), 32'h0, 1'b0, bsr_slot);
      if (ring_lost[bsr_slot] || ring_error[bsr_slot]) begin
        fail($sformatf("BSR read of user %0d answered with the error flag or lost", user));
      end else begin
        check_bsr_read(user, ring_rdata[bsr_slot][27:0], ring_header_cycle[bsr_slot], cycle);
      end
    end

    // User 5 moves to lane 1 context 0 in mid-PSDU. Its words come irregularly, so
    // that the table's periodic check of the entry also finds cycles without them.
    stream_switch = 1;
    pct_idle = 30;
    traffic.mpdus_min = 3;
    traffic.mpdus_max = 3;
    traffic.length_min = 1500;
    traffic.length_max = 1500;
    user_stream[5] = 0;
    queue_psdu(5);
    words_before = user_words[5].size();
    while (user_words[5].size() > words_before - 100) begin
      @(negedge clk);
    end
    reg_write(16'h0005, 32'h50);
    repeat (3) begin
      reg_expect(16'h0005, 32'h8000_7F7F, 32'h8000_5043, "entry of user 5 in mid-PSDU");
      repeat (50) @(negedge clk);
    end

    // its context goes to user 9, which starts at once on another stream
    reg_write(16'h0009, 32'h43);
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 2;
    traffic.length_min = 200;
    traffic.length_max = 600;
    user_stream[9] = 1;
    queue_psdu(9);
    reg_expect(16'h0009, 32'h8000_7F7F, 32'h8000_4361, "entry of user 9 while its new context is busy");
    if (user_words[5].size() == 0) begin
      fail("user 5 finished its PSDU before the entries were read");
    end

    // words of a disabled user and of a context past the last one
    user_stream[20] = 2;
    queue_psdu(20);
    user_stream[21] = 3;
    queue_psdu(21);

    while (user_words[5].size() > 0 || user_words[9].size() > 0) begin
      @(negedge clk);
    end
    polls = 0;
    do begin
      repeat (20) @(negedge clk);
      reg_read(16'h0005, value);
      polls++;
    end while (value[31] && polls < 20);
    if (value[31] || value[6:0] != 7'h50) begin
      fail($sformatf("entry of user 5 reads %h after its last word", value));
    end
    polls = 0;
    do begin
      repeat (20) @(negedge clk);
      reg_read(16'h0009, value);
      polls++;
    end while (value[31] && polls < 20);
    if (value[31] || value[6:0] != 7'h43) begin
      fail($sformatf("entry of user 9 reads %h after its last word", value));
    end
    binding[5] = 7'h50;
    binding[9] = 7'h43;

    // new PSDUs on the new bindings; user 5 waits for its old context to empty
    user_stream[9] = 2;
    queue_psdu(9);
    while (expected[5].size() > 0) begin
      @(negedge clk);
    end
    user_stream[5] = 3;
    queue_psdu(5);
    repeat (500) @(negedge clk);
    traffic_on = 0;
    wait_users_done(100000);

    hand_over_contexts();
    switch_twice();

    // idle users rewritten
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      value = {25'd0, 1'b0, 6'($urandom)};
      reg_write(16'(u), value);
      repeat (40) @(negedge clk);
      reg_expect(16'(u), 32'h8000_007F, value, $sformatf("entry of idle user %0d after a write", u));
      binding[u] = value[6:0];
    end

    // unmapped lane addresses
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      reg_expect(16'h1005 + 16'h1000 * 16'(k), '1, 32'h0, "unmapped lane address");
      reg_expect(16'h1006 + 16'h1000 * 16'(k), '1, 32'h0, "unmapped lane address");
      reg_expect(16'h1008 + 16'h1000 * 16'(k), '1, 32'h0, "unmapped lane address");
      reg_expect(16'h1000 * 16'(k + 1) + 16'(random_range(9, 4094)), '1, 32'h0, "unmapped lane address");
      reg_expect(16'h1FFF + 16'h1000 * 16'(k), '1, 32'h0, "unmapped lane address");
    end
  endtask

  // CONTEXT HANDOVER
  // In round c, user 24 + k leaves context c of lane k to user 32 + k in
  // mid-PSDU, on the four lanes at once. The shared buffer is stalled over the
  // handover, so that the new user's words reach the context while the old
  // user's lines are still staged. Every context gets a round, because the
  // switch point is kept per context.
  task automatic hand_over_contexts();
    int slot;
    int left;
    logic [6:0] entry [LANES];
    pct_idle = 0;

    // no other user keeps a context
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (binding[u][6]) begin
        set_binding(u, 7'h0);
      end
    end

    /*verilator unroll_disable*/
    for (int c = 0; c < LANE_CONTEXTS; c++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        entry[k] = {1'b1, 2'(k), 4'(c)};
        user_stream[24 + k] = k;
        set_binding(24 + k, entry[k]);
      end
      settle_bindings();
      while (buf_stall_until > cycle) begin
        @(negedge clk);
      end

      // Leaving users. A short MPDU comes first, so that a status line
      // follows the switch point closely. The 248 lines in all put the
      // arriving user's switch point away from offset 0 of the region, where
      // the switch pointer of another context would pass unseen.
      traffic.mpdus_min = 1;
      traffic.mpdus_max = 1;
      traffic.length_min = 100;
      traffic.length_max = 100;
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        queue_psdu(24 + k);
      end
      traffic.mpdus_min = 2;
      traffic.mpdus_max = 2;
      traffic.length_min = 1900;
      traffic.length_max = 1900;
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        queue_psdu(24 + k);
      end
      do begin
        @(negedge clk);
        left = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < LANES; k++) begin
          left = user_words[24 + k].size() > left ? user_words[24 + k].size() : left;
        end
      end while (left > 900);
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        reg_write(16'(32 + k), {25'd0, entry[k]});
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        reg_write(16'(24 + k), 32'h0);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        if (user_words[24 + k].size() < 40) begin
          fail($sformatf("bench fault: user %0d finished its PSDU before the handover", 24 + k));
        end
      end
      do begin
        @(negedge clk);
        left = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < LANES; k++) begin
          left = user_words[24 + k].size() > left ? user_words[24 + k].size() : left;
        end
      end while (left > 40);
      buf_stall_until = cycle + 1500;
      do begin
        @(negedge clk);
        left = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < LANES; k++) begin
          left += user_words[24 + k].size();
        end
      end while (left > 0);

      // entries applied after the last word, then the arriving users start
      traffic.mpdus_min = 1;
      traffic.mpdus_max = 2;
      traffic.length_min = 200;
      traffic.length_max = 600;
      /*verilator unroll_disable*/
      for (int k = 0; k < LANES; k++) begin
        do begin
          ring_access(1'b0, 16'(32 + k), 32'h0, 1'b0, slot);
          if (ring_lost[slot] || ring_error[slot]) begin
            fail($sformatf("read of the entry of user %0d answered with the error flag or lost", 32 + k));
          end
        end while (ring_rdata[slot][31] && ring_header_cycle[slot] < user_last_word[24 + k] + 200);
        if (ring_rdata[slot][31] || ring_rdata[slot][6:0] != entry[k]) begin
          fail($sformatf("entry of user %0d reads %h 200 cycles after user %0d left its context", 32 + k, ring_rdata[slot], 24 + k));
        end
        binding[24 + k] = 7'h0;
        binding[32 + k] = entry[k];
        user_stream[32 + k] = (k + 1) % STREAMS;
        queue_psdu(32 + k);
      end
      if (buf_stall_until <= cycle) begin
        fail("bench fault: the shared buffer stall ended before the new users started");
      end
      do begin
        @(negedge clk);
        left = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < LANES; k++) begin
          left += user_words[32 + k].size();
        end
      end while (left > 0);
    end
    wait_users_done(100000);
  endtask

  // SWITCH BEHIND A PENDING SWITCH
  task automatic wait_entry_applied(int user, logic [6:0] entry);
    int slot;
    int polls;
    polls = 0;
    do begin
      repeat (20) @(negedge clk);
      ring_access(1'b0, 16'(user), 32'h0, 1'b0, slot);
      polls++;
    end while ((ring_lost[slot] || ring_error[slot] || ring_rdata[slot][31]) && polls < 20);
    if (ring_lost[slot] || ring_error[slot] || ring_rdata[slot][31] || ring_rdata[slot][6:0] != entry) begin
      fail($sformatf("entry of user %0d reads %h after its context was freed", user, ring_rdata[slot]));
    end
  endtask

  // Users 44, 45 and 46 take a context of lane 0 in turn, with the shared
  // buffer stalled throughout. User 45's switch point lies behind user 44's
  // staged lines, so user 46's first word must wait for the read side to reach
  // it, or user 45's lines go out under user 44. Every context gets a round.
  task automatic switch_twice();
    logic [6:0] entry;
    int words_before;
    pct_idle = 0;
    /*verilator unroll_disable*/
    for (int u = 44; u < 47; u++) begin
      user_stream[u] = u - 44;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < LANE_CONTEXTS; c++) begin
      entry = {1'b1, 2'd0, 4'(c)};
      while (buf_stall_until > cycle) begin
        @(negedge clk);
      end
      set_binding(44, entry);
      settle_bindings();
      buf_stall_until = cycle + 2500;

      // first user, about 20 lines staged
      traffic.mpdus_min = 1;
      traffic.mpdus_max = 1;
      traffic.length_min = 300;
      traffic.length_max = 300;
      queue_psdu(44);
      while (user_words[44].size() > 0) begin
        @(negedge clk);
      end
      set_binding(44, 7'h0);
      set_binding(45, entry);
      wait_entry_applied(45, entry);

      // second user, a short PSDU
      traffic.length_min = 40;
      traffic.length_max = 40;
      queue_psdu(45);
      while (user_words[45].size() > 0) begin
        @(negedge clk);
      end
      set_binding(45, 7'h0);
      set_binding(46, entry);
      wait_entry_applied(46, entry);

      // third user, held at the lane until the stall ends
      queue_psdu(46);
      words_before = user_words[46].size();
      repeat (100) @(negedge clk);
      if (buf_stall_until <= cycle || user_words[46].size() == words_before) begin
        fail($sformatf("bench fault: user 46 did not start inside the shared buffer stall in context %0d", c));
      end
      wait_users_done(20000);
      set_binding(46, 7'h0);
    end
  endtask

  // CORE RESET ALONE
  // scan_mode bypasses the two flops of the reset synchronizer, so the core
  // must leave reset two edges earlier than in the functional mode.
  task automatic timed_reset(input bit test_mode, output int edges);
    scan_mode = test_mode;
    quiet_edges = test_mode ? 3 : 5;
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (ba_req_ready !== 1'b1 && edges < 20);
    while (!core_up) begin
      @(negedge clk);
    end
    scan_mode = 1'b0;
    quiet_edges = 5;
  endtask

  // TRAFFIC IN TEST MODE
  // scan_mode holds the staging macros off, so the lines of an MPDU that
  // reach the shared buffer must not carry its bytes. Descriptors and tables
  // then hold stale words, which a core reset clears afterwards.
  task automatic send_in_test_mode();
    int lines;
    int edges;
    logic [127:0] line;
    int saved [4];
    saved = '{traffic.mpdus_min, traffic.mpdus_max, traffic.length_min, traffic.length_max};
    traffic.mpdus_min = 2;
    traffic.mpdus_max = 2;
    traffic.length_min = 200;
    traffic.length_max = 200;
    user_stream[47] = 1;
    set_binding(47, 7'h40);
    settle_bindings();
    scan_lines.delete();
    scan_traffic = 1;
    ba_live = 0;
    scan_mode = 1'b1;
    queue_psdu(47);
    while (user_words[47].size() > 0) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    scan_mode = 1'b0;

    lines = 0;
    foreach (expected[47][i]) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < expected[47][i].lines(); n++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++) begin
          line[8 * j +: 8] = expected[47][i].at(16 * n + j);
        end
        foreach (scan_lines[k]) begin
          if (scan_lines[k] == line) begin
            fail($sformatf("line %0d of an MPDU of user 47 reached the shared buffer in test mode", n));
          end
        end
        lines++;
      end
    end
    if (scan_lines.size() == 0 || lines == 0) begin
      fail("bench fault: no line of user 47 left the block in test mode");
    end
    $display("test mode: %0d lines out for %0d lines sent", scan_lines.size(), lines);

    timed_reset(1'b0, edges);
    repeat (60) @(negedge clk);
    scan_traffic = 0;
    ba_live = 1;
    traffic.mpdus_min = saved[0];
    traffic.mpdus_max = saved[1];
    traffic.length_min = saved[2];
    traffic.length_max = saved[3];
  endtask

  task automatic test_core_reset();
    int bsr_written;
    int functional_edges;
    int test_edges;
    int slot;
    real out_time;
    real ring_window_end;
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 1500;
    traffic.pct_padding = 5;
    traffic.pct_bad_fcs = 5;
    traffic.pct_htc = 30;
    traffic.pct_bsr = 60;
    map_workload_users();
    give_sessions(0, 4, 1);
    settle_bindings();
    ba_rate = 10;

    background_run = 1;
    background_busy = 0;
    fork
      begin
        int background_slot;
        logic [15:0] address;
        ring_result_t result;
        while (background_run) begin
          if (ring_background_pause) begin
            background_busy = 0;
            @(negedge clk);
          end else begin
            background_busy = 1;
            // top, lane and merge registers that read zero
            case ($urandom % 4)
              0: address = 16'h7000;
              1: address = 16'h003F;
              2: address = 16'h1000 * 16'(1 + $urandom % LANES) + 16'(4 + $urandom % 2);
              default: address = chance(50) ? 16'h5080 : 16'h507F;
            endcase
            ring_access(1'b0, address, 32'h0, 1'b0, background_slot);
            result.header_time = ring_header_time[background_slot];
            result.error = ring_error[background_slot];
            result.lost = ring_lost[background_slot];
            result.data = ring_rdata[background_slot];
            background_results.push_back(result);
            background_busy = 0;
          end
        end
      end
    join_none

    traffic_on = 1;
    start_users(0, 32, -1);
    repeat (3000) @(negedge clk);

    // a write whose data word arrives 3 ns before the reset
    ring_background_pause = 1;
    while (background_busy) begin
      @(negedge clk);
    end
    slot = ring_request(1'b1, 16'h003E, 32'h45, 1'b1);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #3.0;
    bsr_written = 0;
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      foreach (bsr_pending[u][k]) begin
        if (bsr_pending[u][k].desc_cycle >= 0) begin
          bsr_written++;
        end
      end
    end
    if (bsr_written == 0) begin
      fail("bench fault: no BSR entry written ahead of the core reset");
    end
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    traffic_on = 0;
    ring_background_pause = 0;
    while (!ring_done[slot]) begin
      @(negedge clk);
    end
    if (!ring_error[slot] || ring_lost[slot]) begin
      fail("a write in progress when the core reset came was answered without the error flag");
    end
    repeat (40) @(negedge clk);

    // release, with a PHY word waiting and a ring request in the first ring cycle out of reset
    ring_background_pause = 1;
    while (background_busy) begin
      @(negedge clk);
    end
    queue_padding_psdu(3);
    user_stream[3] = 0;

    // Other nodes' frames are held off from here, so that none is still
    // running on the ring when the aimed request is picked up.
    while (ring_queue.size() != 0) begin
      @(negedge clk);
    end
    ring_hold = 1;

    // The ring node takes the core as in reset for 17 clk and four ring_clk
    // cycles more than the core itself, so the request goes to the first ring
    // cycle after that window.
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    out_time = $realtime + period_ns / 2.0 + 6.0 * period_ns;
    ring_window_end = out_time + 17.0 * period_ns + 4.0 * RING_PERIOD_NS;

    // Aim from the ring_clk edges rather than from their nominal times. The
    // request is queued at the falling edge ahead of the edge that pops it,
    // and its header is sampled at the edge after that.
    @(posedge ring_clk);
    while ($realtime + 2.0 * RING_PERIOD_NS <= ring_window_end) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    if (ring_queue.size() != 0 || ring_frame_pending) begin
      fail("bench fault: ring driver busy ahead of the request after the core reset");
    end
    slot = ring_request(1'b0, 16'h003E, 32'h0, 1'b1);
    ring_hold = 0;
    ring_wait(slot);
    if (ring_header_time[slot] <= ring_window_end || ring_header_time[slot] > ring_window_end + RING_PERIOD_NS) begin
      fail($sformatf("bench fault: request header at %0t, ring window ends at %0t", ring_header_time[slot], ring_window_end));
    end
    if (ring_error[slot] || ring_lost[slot]) begin
      fail("request in the first ring cycle after the core reset window answered with the error flag");
    end else if (ring_rdata[slot] != 0) begin
      fail($sformatf("dispatch entry 62 reads %h after the core reset", ring_rdata[slot]));
    end
    if (user_words[3].size() != 0) begin
      fail("PHY word offered from the end of the core reset not taken");
    end
    ring_background_pause = 0;

    // ring results against the reset window
    background_run = 0;
    while (background_busy) begin
      @(negedge clk);
    end
    foreach (background_results[i]) begin
      if (background_results[i].lost) begin
        fail("ring request lost during a core reset");
      end else if (background_results[i].header_time > reset_fall_time + 20.0 && background_results[i].header_time < reset_rise_time) begin
        if (!background_results[i].error) begin
          fail($sformatf("request with its header at %0t ns, in core reset, answered without the error flag", background_results[i].header_time));
        end
      end else if (background_results[i].header_time > ring_window_end || background_results[i].header_time < reset_fall_time - 60.0) begin
        if (background_results[i].error) begin
          fail($sformatf("request with its header at %0t ns, out of core reset, answered with the error flag", background_results[i].header_time));
        end else if (background_results[i].data != 0) begin
          fail($sformatf("request with its header at %0t ns read %h", background_results[i].header_time, background_results[i].data));
        end
      end
    end

    // BSR table after the reset
    // The model was cleared with the reset, so every entry must read as zero,
    // although the macro still holds the entries written ahead of it.
    check_bsr_table(1'b1);

    // release in the functional and test modes
    timed_reset(1'b0, functional_edges);
    timed_reset(1'b1, test_edges);
    $display("core reset release: ba_req_ready high %0d edges after rst_n rises, %0d in test mode", functional_edges, test_edges);
    if (test_edges != functional_edges - 2) begin
      fail($sformatf("ba_req_ready high %0d edges after the release in test mode, %0d in the functional mode", test_edges, functional_edges));
    end
    repeat (60) @(negedge clk);
    send_in_test_mode();

    // clean traffic after the reset
    map_workload_users();
    give_sessions(0, 4, 1);
    settle_bindings();
    traffic_on = 1;
    start_users(0, 32, 2);
    wait_users_done(200000);
  endtask

  // RING RESET ALONE
  task automatic test_ring_reset();
    int slot;
    int write_slot;
    int next_slot;
    int user;
    traffic.mpdus_min = 1;
    traffic.mpdus_max = 4;
    traffic.length_min = MPDU_MIN_BYTES;
    traffic.length_max = 1500;
    traffic.pct_padding = 5;
    traffic.pct_bad_fcs = 5;
    ring_foreign_pct = 30;
    map_workload_users();
    give_sessions(0, 4, 1);
    settle_bindings();
    ba_rate = 10;

    background_run = 1;
    background_busy = 0;
    fork
      begin
        int background_slot;
        int user;
        while (background_run) begin
          if (ring_background_pause) begin
            background_busy = 0;
            @(negedge clk);
          end else begin
            background_busy = 1;
            user = int'($urandom % 32);
            ring_access(1'b0, 16'(user), 32'h0, 1'b0, background_slot);
            if (!ring_lost[background_slot]) begin
              if (ring_error[background_slot]) begin
                fail("ring read answered with the error flag around a ring reset");
              end else if (ring_rdata[background_slot][6:0] != binding[user]) begin
                fail($sformatf("entry of user %0d reads %h", user, ring_rdata[background_slot]));
              end
            end
            background_busy = 0;
          end
        end
      end
    join_none

    traffic_on = 1;
    start_users(0, 32, -1);
    repeat (2000) @(negedge clk);

    // a write whose frame came in three cycles before the reset completes in the core
    ring_background_pause = 1;
    while (background_busy) begin
      @(negedge clk);
    end
    @(negedge ring_clk);
    write_slot = ring_request(1'b1, 16'h0032, 32'h07, 1'b1);
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_background_pause = 0;
    repeat (8) @(negedge ring_clk);

    // release with a request in the first ring cycle after it
    ring_background_pause = 1;
    while (background_busy) begin
      @(negedge clk);
    end
    // Other nodes' frames run back to back across the release, so that one
    // of them loses its header to the reset and must be lost whole.
    ring_foreign_pct = 100;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    while (!(ring_in_valid && !ring_in_second)) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_foreign_pct = 30;
    ring_hold = 1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    slot = ring_request(1'b0, 16'h0001, 32'h0, 1'b1);
    ring_hold = 0;
    while (!ring_done[slot]) begin
      @(negedge clk);
    end
    if (ring_lost[slot] || ring_error[slot]) begin
      fail("request in the first ring cycle after the ring reset not served");
    end else if (ring_rdata[slot][6:0] != binding[1]) begin
      fail($sformatf("entry of user 1 reads %h after the ring reset", ring_rdata[slot]));
    end
    if (!ring_lost[write_slot]) begin
      fail("response to a frame cut by the ring reset came out");
    end
    ring_background_pause = 0;
    settle_bindings();
    reg_expect(16'h0032, 32'h7F, 32'h07, "entry written by the access in progress at the ring reset");
    binding[50] = 7'h07;

    // Ring resets inside core accesses. The BSR reads meet table writes from
    // short BSR MPDUs, so that some of them wait a cycle for the macro and are
    // still running in the core when the node drops its request.
    traffic.length_min = 40;
    traffic.length_max = 120;
    traffic.pct_htc = 90;
    traffic.pct_bsr = 90;
    repeat (500) @(negedge clk);
    ring_background_pause = 1;
    while (background_busy) begin
      @(negedge clk);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      ring_hold = 1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      slot = ring_request(1'b0, 16'h5040 + 16'($urandom % 32), 32'h0, 1'b1);
      // header in at the next edge, data word at the one after, request raised at the third
      @(negedge ring_clk);
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      user = int'($urandom % 32);
      next_slot = ring_request(1'b0, 16'(user), 32'h0, 1'b1);
      ring_hold = 0;
      ring_wait(slot);
      ring_wait(next_slot);
      if (!ring_lost[slot]) begin
        fail("response to a request cut by the ring reset came out");
      end
      if (ring_lost[next_slot] || ring_error[next_slot]) begin
        fail("request after a ring reset that cut a core access not served");
      end else if (ring_rdata[next_slot][6:0] != binding[user]) begin
        fail($sformatf("entry of user %0d reads %h after a ring reset", user, ring_rdata[next_slot]));
      end
    end
    ring_background_pause = 0;

    repeat (2000) @(negedge clk);
    background_run = 0;
    while (background_busy) begin
      @(negedge clk);
    end
  endtask

  // BURSTS FOR TWO LANES
  task automatic test_burst();
    longint first_words;
    longint first_cycle;
    int rate;
    traffic.mpdus_min = 2;
    traffic.mpdus_max = 6;
    traffic.length_min = 1500;
    traffic.length_max = 1500;
    burst_mode = 1;
    /*verilator unroll_disable*/
    for (int u = 0; u < 16; u++) begin
      user_stream[u] = u / 8;
      user_group[u] = (u / 4) % 2;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      set_binding(i, {1'b1, 2'd0, 4'(i)});
      set_binding(4 + i, {1'b1, 2'd1, 4'(i)});
      set_binding(8 + i, {1'b1, 2'd1, 4'(4 + i)});
      set_binding(12 + i, {1'b1, 2'd0, 4'(4 + i)});
    end
    settle_bindings();

    traffic_on = 1;
    start_users(0, 16, -1);
    repeat (2000) @(negedge clk);
    first_words = stream_count[0] + stream_count[1];
    first_cycle = cycle;
    repeat (4000) @(negedge clk);
    rate = int'((stream_count[0] + stream_count[1] - first_words) * 100 / (2 * (cycle - first_cycle)));
    $display("FIGURE burst_rate_pct %0d", rate);
    if (rate < 95) begin
      fail($sformatf("burst rate %0d%% is below 95%%", rate));
    end
    traffic_on = 0;
    wait_users_done(100000);

    // Short QoS MPDUs on all four streams. The rate is reported and not judged.
    burst_mode = 0;
    traffic.length_min = 78;
    traffic.length_max = 78;
    map_workload_users();
    give_sessions(0, 32, 1);
    settle_bindings();
    traffic_on = 1;
    start_users(0, 32, -1);
    repeat (2000) @(negedge clk);
    first_words = words_accepted;
    first_cycle = cycle;
    repeat (4000) @(negedge clk);
    rate = int'((words_accepted - first_words) * 100 / (4 * (cycle - first_cycle)));
    $display("FIGURE short_mpdu_rate_pct %0d", rate);
  endtask

  // FIELDS PAST THE RECEIVED BYTES
  // A short frame is drawn again until its FCS puts the given bits into the
  // byte named, so that a field read in part would carry them.
  function automatic void short_subframe(ref logic [31:0] words[$], input logic [15:0] frame_control,
                                         input logic [11:0] number, input logic [15:0] qos_control, input int length,
                                         input int position, input logic [7:0] mask, input logic [7:0] value);
    byte unsigned body [$];
    int attempts;
    attempts = 0;
    do begin
      header_frame(body, frame_control, number, qos_control, length);
      attempts++;
    end while (position >= 0 && (body[position] & mask) != value && attempts < 10000);
    if (position >= 0 && (body[position] & mask) != value) begin
      fail($sformatf("bench fault: no %0d-byte frame found with byte %0d at %h under mask %h", length, position, value, mask));
    end
    words.push_back(make_delimiter(length, 1'b0));
    traffic.push_body(words, body);
  endfunction

  task automatic wait_described(int user, int timeout);
    longint limit;
    limit = cycle + timeout;
    while ((user_words[user].size() > 0 || expected[user].size() > 0) && cycle < limit) begin
      @(negedge clk);
    end
    if (user_words[user].size() > 0 || expected[user].size() > 0) begin
      fail($sformatf("user %0d: %0d words not taken and %0d MPDUs not described in time", user, user_words[user].size(), expected[user].size()));
    end
  endtask

  // User 11 on lane 1 context 0, with sessions for TIDs 0 and 9. The frames
  // cut inside Sequence Control, QoS Control or HT Control carry non-zero bits
  // where the cut field would lie, and the TID 9 bits of the cut QoS Control
  // would send their updates to session 1.
  task automatic test_short_fields();
    logic [31:0] words [$];
    int user;
    user = 11;
    user_stream[user] = 1;
    set_binding(user, {1'b1, 2'd1, 4'd0});
    set_session(0, 1'b1, user, 0, 12'd0);
    set_session(1, 1'b1, user, 9, 12'd0);
    settle_bindings();

    // whole headers, one update for each session
    short_subframe(words, 16'h0088, 12'd5, 16'h0009, 60, -1, 8'h00, 8'h00);
    short_subframe(words, 16'h0088, 12'd6, 16'h0000, 60, -1, 8'h00, 8'h00);

    // Sequence Control cut after its first byte, then whole in the FCS
    short_subframe(words, 16'h0088, 12'd0, 16'h0000, 23, 22, 8'hF0, 8'h70);
    short_subframe(words, 16'h0088, 12'd0, 16'h0000, 24, -1, 8'h00, 8'h00);

    // QoS Control cut after its first byte, then whole in the FCS
    short_subframe(words, 16'h0088, 12'd0, 16'h0000, 25, 24, 8'h0F, 8'h09);
    short_subframe(words, 16'h0088, 12'd0, 16'h0000, 26, -1, 8'h00, 8'h00);
    short_subframe(words, 16'h0388, 12'd7, 16'h0000, 31, 30, 8'h0F, 8'h09);
    short_subframe(words, 16'h0388, 12'd8, 16'h0000, 32, -1, 8'h00, 8'h00);

    // management frame with Order, HT Control cut after three bytes of a BSR control
    short_subframe(words, 16'h80D0, 12'd9, 16'h0000, 27, 24, 8'h3F, 8'h0F);

    foreach (words[i]) begin
      user_words[user].push_back({i == 0, i == words.size() - 1, words[i]});
    end
    wait_described(user, 20000);
    repeat (UPDATE_MARGIN) @(negedge clk);
    reg_expect(16'h5040 + 16'(user), '1, 32'h0, "BSR of user 11 after a management frame cut inside its HT Control");
  endtask

  // LANE 0 CROWDED
  // Users 1 to 3 send PSDUs of 800 to 1500 bytes on streams 1 to 3 in every
  // cycle, all into lane 0, whose queues then stay full. User 0 has context 0.
  localparam int STREAM_CHANGES = 300;
  localparam int ERROR_ROUNDS = 24;

  task automatic crowd_lane_zero();
    Traffic long_psdus;
    long_psdus = new();
    long_psdus.mpdus_min = 1;
    long_psdus.mpdus_max = 1;
    long_psdus.length_min = 796;
    long_psdus.length_max = 1496;
    /*verilator unroll_disable*/
    for (int u = 1; u < 4; u++) begin
      user_stream[u] = u;
      user_traffic[u] = long_psdus;
      set_binding(u, {1'b1, 2'd0, 4'(u)});
    end
    set_binding(0, {1'b1, 2'd0, 4'd0});
  endtask

  function automatic bit crowded();
    return (phy_valid[1] && !phy_ready[1]) || (phy_valid[2] && !phy_ready[2]) || (phy_valid[3] && !phy_ready[3]);
  endfunction

  // USER CHANGING STREAMS
  // Each PSDU of user 0 holds one subframe and goes on the stream after that
  // of the one before, starting in the cycle after its last word was taken.
  task automatic test_stream_change();
    Traffic short_psdus;
    longint start;
    longint held_off;
    longint limit;
    short_psdus = new();
    short_psdus.mpdus_min = 1;
    short_psdus.mpdus_max = 1;
    short_psdus.length_min = MPDU_MIN_BYTES;
    short_psdus.length_max = 200;
    crowd_lane_zero();
    user_traffic[0] = short_psdus;
    user_stream[0] = STREAMS - 1;
    user_rotate[0] = 1;
    eager_users.push_back(0);
    settle_bindings();

    traffic_on = 1;
    start_users(1, 3, -1);
    repeat (200) @(negedge clk);
    start = cycle;
    held_off = 0;
    limit = cycle + 100000;
    start_users(0, 1, STREAM_CHANGES);
    while ((user_psdus[0] > 0 || user_words[0].size() > 0) && cycle < limit) begin
      @(negedge clk);
      held_off += longint'(crowded());
    end
    if (user_words[0].size() > 0) begin
      fail("user 0 did not send all of its PSDUs in time");
    end
    traffic_on = 0;
    wait_users_done(20000);

    $display("stream change: %0d PSDUs of user 0, %0d started in the cycle after the last word before them, streams 1 to 3 held off in %0d of %0d cycles",
             STREAM_CHANGES, eager_starts, held_off, cycle - start);
    if (eager_starts != STREAM_CHANGES - 1) begin
      fail($sformatf("bench fault: %0d of %0d PSDUs started in the cycle after the last word before them", eager_starts, STREAM_CHANGES - 1));
    end
    if (2 * held_off < cycle - start) begin
      fail("bench fault: lane 0 was not crowded for half of the run");
    end
  endtask

  // A PHY ERROR AND THE PSDU AFTER IT
  // User 0 opens a PSDU on stream A and, before its last word, another one on
  // stream B. They are sent as users 60 and 61, which put user 0 on the port
  // and whose MPDUs are counted but not judged. User 0's next PSDU starts on a
  // third stream in the cycle after the later of the two last words, and every
  // MPDU of it is judged.
  function automatic bit lines_match(Mpdu record, HeldFinal held);
    if (held.lines.size() != record.lines()) begin
      return 0;
    end
    foreach (held.lines[n]) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 16; j++) begin
        if (held.lines[n][8 * j +: 8] != record.at(16 * n + j)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic test_stream_error();
    Traffic error_psdus;
    Traffic next_psdus;
    int streams [$];
    int half;
    int errors_made;
    longint limit;
    bit arrived;
    error_psdus = new();
    error_psdus.mpdus_min = 2;
    error_psdus.mpdus_max = 3;
    error_psdus.length_min = MPDU_MIN_BYTES;
    error_psdus.length_max = 200;
    next_psdus = new();
    next_psdus.mpdus_min = 1;
    next_psdus.mpdus_max = 3;
    next_psdus.length_min = MPDU_MIN_BYTES;
    next_psdus.length_max = 200;
    crowd_lane_zero();
    user_traffic[0] = next_psdus;
    /*verilator unroll_disable*/
    for (int u = 60; u < 62; u++) begin
      user_traffic[u] = error_psdus;
      user_port[u] = 0;
      user_unjudged[u] = 1;
    end
    eager_users.push_back(0);
    delimiter_floor[0] = 1;
    settle_bindings();

    traffic_on = 1;
    start_users(1, 3, -1);
    repeat (200) @(negedge clk);
    errors_made = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < ERROR_ROUNDS; round++) begin
      streams = '{0, 1, 2, 3};
      streams.shuffle();
      user_stream[60] = streams[0];
      user_stream[61] = streams[1];
      user_stream[0] = streams[2];
      user_hold_finals[0] = 1;
      limit = cycle + 20000;

      // second PSDU opened halfway through the first
      queue_psdu(60);
      half = user_words[60].size() / 2;
      while (user_words[60].size() > half && cycle < limit) begin
        @(negedge clk);
      end
      queue_psdu(61);
      user_hold[0] = limit;
      queue_psdu(0);
      user_follow[60] = 0;
      user_follow[61] = 0;

      // next PSDU, held until both last words are taken
      while ((user_hold[0] > cycle || user_words[0].size() > 0) && cycle < limit) begin
        @(negedge clk);
      end
      if (user_words[0].size() > 0 || user_words[60].size() > 0 || user_words[61].size() > 0) begin
        fail($sformatf("round %0d: the streams did not take the PSDUs of user 0 in time", round));
      end
      if (user_first_word[61] < user_last_word[60]) begin
        errors_made++;
      end

      // the last final descriptor held must carry the last MPDU of the next PSDU
      limit = cycle + 4000;
      do begin
        @(negedge clk);
        arrived = held_finals[0].size() >= expected[0].size() && segment_lines[0].size() == 0
                  && (expected[0].size() == 0 || (held_finals[0].size() > 0 && lines_match(expected[0][$], held_finals[0][$])));
      end while (!arrived && cycle < limit);
      if (!arrived) begin
        fail($sformatf("round %0d: no final descriptor carrying the last MPDU of the next PSDU within 4000 cycles", round));
      end
      repeat (UPDATE_MARGIN) @(negedge clk);
      resolve_held(0, 0);
    end
    traffic_on = 0;
    wait_users_done(20000);

    $display("stream error: %0d rounds, %0d with user 0 open on two streams at once, %0d MPDUs not judged, %0d next PSDUs started in the cycle after the last word before them",
             ERROR_ROUNDS, errors_made, unjudged_mpdus, eager_starts);
    if (2 * errors_made < ERROR_ROUNDS) begin
      fail($sformatf("bench fault: only %0d of %0d rounds opened user 0 on two streams at once", errors_made, ERROR_ROUNDS));
    end
    if (eager_starts != ERROR_ROUNDS) begin
      fail($sformatf("bench fault: %0d of %0d next PSDUs started in the cycle after the last word before them", eager_starts, ERROR_ROUNDS));
    end
  endtask

  // FIRST WORD BEHIND ANOTHER STREAM'S INGRESS
  // User 0 alternates between a PSDU of one subframe on the crowded stream 1
  // and a one-word PSDU on stream 0, each started right after the last word
  // before it was taken. The one-word PSDU waits in the ingress buffer of
  // stream 0 until the PSDU before it has left stream 1 for lane 0. The next
  // PSDU on stream 1 is usually taken into the skid entry while stream 1 is
  // stopped, and its first word must stay behind the one-word PSDU. The PHY
  // pauses that PSDU after its first word, so that a one-word PSDU let through
  // late would land inside it.
  localparam int INGRESS_ROUNDS = 64;
  localparam int INGRESS_PAUSE = 80;

  task automatic test_ingress_order();
    Traffic short_psdus;
    int reached;
    bit skid;
    longint last_taken;
    longint words_before;
    longint limit;
    short_psdus = new();
    short_psdus.mpdus_min = 1;
    short_psdus.mpdus_max = 1;
    short_psdus.length_min = MPDU_MIN_BYTES;
    short_psdus.length_max = 200;
    crowd_lane_zero();
    user_traffic[0] = short_psdus;
    eager_users.push_back(0);
    settle_bindings();

    traffic_on = 1;
    start_users(1, 3, -1);
    repeat (200) @(negedge clk);
    reached = 0;
    limit = cycle + 60000;
    user_stream[0] = 1;
    user_psdus[0] = 0;
    queue_psdu(0);
    user_hold[0] = cycle;
    while (user_words[0].size() > 0 && cycle < limit) begin
      @(negedge clk);
    end

    // The stream advances from 0 to 1 when the one-word PSDU is taken, so
    // that the next PSDU is offered in the following cycle.
    user_rotate[0] = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < INGRESS_ROUNDS && cycle < limit; round++) begin
      words_before = stream_count[1];
      user_stream[0] = 0;
      user_psdus[0] = 1;
      queue_padding_psdu(0);
      user_hold[0] = cycle;
      while (user_stream[0] == 0 && cycle < limit) begin
        @(negedge clk);
      end
      last_taken = user_last_word[0];
      while (user_first_word[0] <= last_taken && cycle < limit) begin
        @(negedge clk);
      end
      user_hold[0] = cycle + INGRESS_PAUSE;

      // Stream 1 full in the cycle after the take and in the next one, with
      // nothing taken between the two PSDUs, puts the last word of the earlier
      // PSDU in the main entry and the first word in the skid entry. The
      // one-word PSDU cannot have been looked up by then.
      skid = phy_ready[1] === 1'b0 && stream_count[1] == words_before + 1;
      @(negedge clk);
      if (skid && phy_ready[1] === 1'b0) begin
        reached++;
      end
      while (user_words[0].size() > 0 && cycle < limit) begin
        @(negedge clk);
      end
    end
    user_rotate[0] = 0;
    if (user_words[0].size() > 0 || cycle >= limit) begin
      fail("user 0 did not send all of its PSDUs in time");
    end
    traffic_on = 0;
    wait_users_done(20000);
    eager_users.pop_back();

    $display("ingress order: %0d rounds, %0d with the first word on stream 1 held in its skid entry behind the last word of the PSDU before",
             INGRESS_ROUNDS, reached);
    if (2 * reached < INGRESS_ROUNDS) begin
      fail($sformatf("bench fault: only %0d of %0d rounds held the first word in the skid entry of stream 1", reached, INGRESS_ROUNDS));
    end
  endtask

  // DIRECTED CASES
  logic [63:0] case_words [65536];
  logic [31:0] case_mpdus [65536];
  logic [31:0] case_counts [20];
  logic [6:0]  case_table [USERS];

  function automatic bit case_file_missing(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1;
    end
    $fclose(handle);
    return 0;
  endfunction

  task automatic run_case(string name);
    string prefix;
    Mpdu record;
    Mpdu reference [USERS][$];
    Mpdu model;
    longint model_before [LANES][5];
    int index;
    int user;
    logic [27:0] last_bsr [USERS];
    bit has_bsr [USERS];
    prefix = {"tests/cases/", name};
    if (case_file_missing({prefix, "_words.mem"}) || case_file_missing({prefix, "_mpdus.mem"})
        || case_file_missing({prefix, "_counts.mem"}) || case_file_missing({prefix, "_table.mem"})) begin
      return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 65536; i++) begin
      case_words[i] = 64'h8000_0000_0000_0000;
      case_mpdus[i] = 32'hFFFF_FFFF;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      case_counts[i] = '0;
    end
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      case_table[u] = '0;
      has_bsr[u] = 0;
    end
    $readmemh({prefix, "_words.mem"}, case_words);
    $readmemh({prefix, "_mpdus.mem"}, case_mpdus);
    $readmemh({prefix, "_counts.mem"}, case_counts);
    $readmemh({prefix, "_table.mem"}, case_table);

    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (case_table[u] != binding[u]) begin
        set_binding(u, case_table[u]);
      end
    end
    settle_bindings();

    index = 0;
    while (case_mpdus[index] != 32'hFFFF_FFFF) begin
      record = new();
      user = int'(case_mpdus[index][31:26]);
      record.fcs_ok = case_mpdus[index][25];
      record.truncated = case_mpdus[index][24];
      record.bsr = case_mpdus[index][23];
      record.qos = case_mpdus[index][22];
      record.bytes = int'(case_mpdus[index][13:0]);
      record.tid = case_mpdus[index + 1][31:28];
      record.sequence_number = case_mpdus[index + 1][27:16];
      record.type_subtype = case_mpdus[index + 1][15:10];
      record.bsr_entry = case_mpdus[index + 2][27:0];
      record.close_cycle = cycle;
      /*verilator unroll_disable*/
      for (int i = 0; i < record.bytes; i++) begin
        record.data.push_back(case_mpdus[index + 3 + i / 4][8 * (i % 4) +: 8]);
      end
      index += 3 + (record.bytes + 3) / 4;
      expected[user].push_back(record);
      reference[user].push_back(record);
      if (record.bsr_entry != 0) begin
        last_bsr[user] = record.bsr_entry;
        has_bsr[user] = 1;
      end
    end

    model_before = expect_lane;
    index = 0;
    while (!case_words[index][63]) begin
      stream_words[case_words[index][41:40]].push_back(case_words[index][41:0]);
      index++;
    end
    $display("case %s: %0d words", name, index);
    drain(40000);

    // the bench's own parser against the reference records
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (model_records[u].size() != reference[u].size()) begin
        fail($sformatf("case %s: the bench model gives %0d MPDUs for user %0d, the case file %0d", name, model_records[u].size(), u, reference[u].size()));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < model_records[u].size() && i < reference[u].size(); i++) begin
        model = model_records[u][i];
        record = reference[u][i];
        if (model.bytes != record.bytes || model.fcs_ok != record.fcs_ok || model.truncated != record.truncated
            || model.qos != record.qos || model.bsr != record.bsr || model.tid != record.tid
            || model.sequence_number != record.sequence_number || model.type_subtype != record.type_subtype
            || model.bsr_entry != record.bsr_entry || !same_bytes(model, record)) begin
          fail($sformatf("case %s: the bench model and the case file disagree on MPDU %0d of user %0d", name, i, u));
        end
      end
      model_records[u].delete();
    end

    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        case_lane_totals[k][i] += case_counts[5 * k + i];
        if (expect_lane[k][i] - model_before[k][i] != case_counts[5 * k + i]) begin
          fail($sformatf("case %s: the bench model counts %0d for lane %0d counter %0d, the case file %0d",
                         name, expect_lane[k][i] - model_before[k][i], k, i, case_counts[5 * k + i]));
        end
        reg_expect(16'h1000 * 16'(k + 1) + 16'(i), '1, 32'(case_lane_totals[k][i]), $sformatf("case %s: lane %0d counter %0d", name, k, i));
      end
    end
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (has_bsr[u]) begin
        reg_expect(16'h5040 + 16'(u), 32'h0FFF_FFFF, {4'd0, last_bsr[u]}, $sformatf("case %s: BSR of user %0d", name, u));
      end
    end
  endtask

  function automatic bit same_bytes(Mpdu first, Mpdu second);
    if (first.data.size() != second.data.size()) begin
      return 0;
    end
    foreach (first.data[i]) begin
      if (first.data[i] != second.data[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_cases();
    string names [$];
    string list;
    int start;
    names = '{"good_lengths", "qos_addr4", "htc_bsr", "padding", "bad_signature", "bad_crc8", "bad_length",
              "bad_fcs", "truncated_last", "truncated_first", "disabled_user", "context_error", "interleaved",
              "short_fields"};
    if ($value$plusargs("cases=%s", list)) begin
      names.delete();
      start = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        case_lane_totals[k][i] = 0;
      end
    end
    case_mode = 1;
    foreach (names[i]) begin
      run_case(names[i]);
    end
    case_mode = 0;
  endtask
