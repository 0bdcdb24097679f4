// Self-checking top-level testbench of the uplink receive block.
module ulrx_tb;

  import ulrx_pkg::*;
  import ulrx_tb_pkg::*;

  // SETTINGS
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 0.137;
  localparam int RING_GAP = 16;         // ring cycles from one own request to the next
  localparam int RING_SLOTS = 64;
  localparam int UPDATE_MARGIN = 200;   // cycles from a final descriptor to its table updates
  localparam int MAX_ERRORS = 20;
  localparam real WATCHDOG_NS = 120.0e3;
  localparam int PAGES = 4096;
  localparam int BURST_WORDS = 64;
  localparam int MPDUS_COUNTER = 0;
  localparam int FCS_COUNTER = 1;
  localparam int DELIMITER_COUNTER = 2;
  localparam int TRUNCATED_COUNTER = 3;
  localparam int CONTEXT_COUNTER = 4;
  localparam int KIND_NONE = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_DATA = 2;
  localparam int KIND_FOREIGN = 3;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // PORTS
  logic         phy_valid [STREAMS];
  logic         phy_ready [STREAMS];
  logic [31:0]  phy_data [STREAMS];
  logic [5:0]   phy_user [STREAMS];
  logic         phy_first [STREAMS];
  logic         phy_last [STREAMS];
  logic         buf_wr_valid;
  logic         buf_wr_ready;
  logic [18:0]  buf_wr_addr;
  logic [127:0] buf_wr_data;
  logic         page_valid;
  logic         page_ready;
  logic [11:0]  page_id;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         ba_req_valid;
  logic         ba_req_ready;
  logic [5:0]   ba_req_session;
  logic [2:0]   ba_req_line;
  logic         ba_resp_valid;
  logic [127:0] ba_resp_data;
  logic [11:0]  ba_resp_start;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [543:0] txrd_in;
  logic [543:0] txrd_out;
  logic         scan_en;
  logic         scan_mode;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  ulrx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .phy0_valid     (phy_valid[0]),
    .phy0_ready     (phy_ready[0]),
    .phy0_data      (phy_data[0]),
    .phy0_user      (phy_user[0]),
    .phy0_first     (phy_first[0]),
    .phy0_last      (phy_last[0]),
    .phy1_valid     (phy_valid[1]),
    .phy1_ready     (phy_ready[1]),
    .phy1_data      (phy_data[1]),
    .phy1_user      (phy_user[1]),
    .phy1_first     (phy_first[1]),
    .phy1_last      (phy_last[1]),
    .phy2_valid     (phy_valid[2]),
    .phy2_ready     (phy_ready[2]),
    .phy2_data      (phy_data[2]),
    .phy2_user      (phy_user[2]),
    .phy2_first     (phy_first[2]),
    .phy2_last      (phy_last[2]),
    .phy3_valid     (phy_valid[3]),
    .phy3_ready     (phy_ready[3]),
    .phy3_data      (phy_data[3]),
    .phy3_user      (phy_user[3]),
    .phy3_first     (phy_first[3]),
    .phy3_last      (phy_last[3]),
    .buf_wr_valid   (buf_wr_valid),
    .buf_wr_ready   (buf_wr_ready),
    .buf_wr_addr    (buf_wr_addr),
    .buf_wr_data    (buf_wr_data),
    .page_valid     (page_valid),
    .page_ready     (page_ready),
    .page_id        (page_id),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ba_req_valid   (ba_req_valid),
    .ba_req_ready   (ba_req_ready),
    .ba_req_session (ba_req_session),
    .ba_req_line    (ba_req_line),
    .ba_resp_valid  (ba_resp_valid),
    .ba_resp_data   (ba_resp_data),
    .ba_resp_start  (ba_resp_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .txrd_in        (txrd_in),
    .txrd_out       (txrd_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  // Loops carry the unroll_disable pragma. Tasks are inlined at every call, and
  // unrolled loops in each copy made the generated simulator tens of megabytes.
  string test_name;
  int errors;
  longint cycle;
  longint mpdus_checked;
  longint segments_seen;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CORE RESET TRACKING
  bit core_reset_seen;         // rst_n was low at the last edge
  longint reset_fall_cycle;    // first edge that saw rst_n low
  longint reset_rise_cycle;    // first edge that saw it high again
  bit core_up;                 // out of reset for sure, protocol checks on
  bit judge;                   // reset has acted once, outputs are judged
  int quiet_edges;             // edges after the release with the ports still quiet
  real reset_fall_time;
  real reset_rise_time;

  // DRIVER SETTINGS
  int pct_move;
  int pct_idle;
  bit stream_switch;
  bit burst_mode;
  bit traffic_on;
  bit case_mode;

  // USERS
  logic [33:0] user_words [USERS][$];   // {first, last, data}
  int          user_stream [USERS];
  longint      user_hold [USERS];
  int          user_psdus [USERS];      // PSDUs still to send, -1 for as long as traffic_on is set
  bit          user_cut [USERS];        // last PSDU left open for the next first
  longint      user_last_word [USERS];  // cycle of the user's last PSDU end taken
  int          user_group [USERS];
  logic [6:0]  binding [USERS];         // dispatch entry in use
  logic [6:0]  psdu_binding [USERS];
  UserParser   parsers [USERS];
  Mpdu         expected [USERS][$];
  Mpdu         model_records [USERS][$];
  Traffic      user_traffic [USERS];    // the user's own PSDU shape, null for the run's
  int          user_port [USERS];       // user index put on the port
  bit          user_unjudged [USERS];   // words taken and counted, their MPDUs not judged
  bit          user_rotate [USERS];     // each PSDU on the next stream
  int          user_follow [USERS];     // user held until this one has sent its last word
  bit          user_hold_finals [USERS];
  HeldFinal    held_finals [USERS][$];
  longint      user_first_word [USERS]; // cycle of the user's last PSDU start taken
  int          eager_users [$];         // PSDU starts offered in the first cycle allowed
  longint      eager_starts;
  longint      unjudged_mpdus;

  // STREAMS
  int          offer_user [STREAMS];
  int          stream_next [STREAMS];
  longint      stream_count [STREAMS];
  logic [41:0] stream_words [STREAMS][$]; // directed cases: {stream, user, first, last, data}
  longint      words_accepted;

  // COUNTER MODEL
  longint expect_dropped_words [STREAMS];
  longint expect_lane [LANES][5];
  bit     delimiter_floor [LANES];  // unjudged words may add delimiter errors
  longint seen_descriptors;
  longint seen_dropped;

  // SHARED BUFFER MODEL
  bit           page_owned [PAGES];
  int           page_written [PAGES];
  int           page_described [PAGES];
  logic [127:0] line_memory [int];
  int           page_pool [$];
  bit           page_dry;
  bit           drops_allowed;
  longint       refill_cycle;
  longint       completed_after_refill;
  longint       lines_written;
  logic [127:0] segment_lines [USERS][$];
  bit           user_dropped [USERS];
  bit           segment_next_at_zero [USERS];
  int           buf_ready_pct;
  int           desc_ready_pct;
  longint       buf_stall_until;
  int           buf_stall_rate;          // long stalls started per 10,000 cycles
  bit           buf_held;
  logic [146:0] buf_held_value;
  bit           desc_held;
  logic [63:0]  desc_held_value;
  bit           scan_traffic;            // scan_mode high, contents not judged
  logic [127:0] scan_lines [$];

  // BLOCK-ACK MODEL
  typedef struct {
    int session;
    int line;
    longint cycle;
  } ba_request_t;

  Session      sessions [SESSIONS];
  bit          session_writing [SESSIONS];
  longint      session_written [SESSIONS]; // cycle at which the model took the write
  ba_request_t ba_inflight [$];
  ba_request_t ba_directed [$];
  int          ba_rate;
  int          ba_burst_left;
  bit          ba_live;
  int          ba_session_pick [$];
  longint      ba_responses;

  // BSR MODEL
  logic [27:0] bsr_value [USERS];
  Mpdu         bsr_pending [USERS][$];

  // PASS-THROUGH BUS
  logic [543:0] txrd_history [4];

  // RING
  bit          ring_write [RING_SLOTS];
  logic [15:0] ring_address [RING_SLOTS];
  logic [31:0] ring_wdata [RING_SLOTS];
  logic [7:0]  ring_tag [RING_SLOTS];
  logic [31:0] ring_rdata [RING_SLOTS];
  bit          ring_error [RING_SLOTS];
  bit          ring_done [RING_SLOTS];
  bit          ring_lost [RING_SLOTS];
  bit          ring_no_gap [RING_SLOTS];
  real         ring_header_time [RING_SLOTS];
  longint      ring_header_cycle [RING_SLOTS];
  int          ring_queue [$];
  int          ring_next_slot;
  longint      ring_cycle;
  longint      ring_last_header;
  bit          ring_frame_pending;
  logic [31:0] ring_frame_data;
  int          ring_frame_kind;
  int          ring_frame_slot;
  int          ring_in_kind;
  bit          ring_in_second;        // the data word of a frame
  int          ring_in_slot;
  bit          ring_history_valid [16];
  logic [31:0] ring_history_data [16];
  int          ring_history_kind [16];
  int          ring_history_slot [16];
  bit          ring_history_lost [16];
  bit          ring_reset_seen;
  longint      ring_fall_cycle;
  longint      ring_rise_cycle;
  bit          ring_hold;
  bit          ring_background_pause;
  int          ring_foreign_pct;

  // PSDU QUEUES
  Traffic traffic;

  function automatic void queue_psdu(int user);
    Traffic source;
    bit cut;
    source = user_traffic[user] != null ? user_traffic[user] : traffic;
    if (!source.psdu(user, user_words[user], cut)) begin
      fail($sformatf("no PSDU for user %0d without an empty truncated MPDU", user));
    end
    user_cut[user] = cut;
  endfunction

  // A one-word PSDU holding a padding delimiter, used to close a PSDU left open.
  function automatic void queue_padding_psdu(int user);
    user_words[user].push_back({1'b1, 1'b1, make_delimiter(0, 1)});
    user_cut[user] = 0;
    traffic.hunting[user] = 0;
  endfunction

  // A held user starts in the cycle in which the last of the users it follows
  // has sent its last word.
  function automatic void release_follower(int user);
    int target;
    target = user_follow[user];
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (user_follow[u] == target && user_words[u].size() > 0) begin
        return;
      end
    end
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (user_follow[u] == target) begin
        user_follow[u] = -1;
      end
    end
    user_hold[target] = cycle;
  endfunction

  function automatic void refill(int user);
    if (user_follow[user] >= 0) begin
      release_follower(user);
    end
    if (user_cut[user]) begin
      if (traffic_on && user_psdus[user] != 0) begin
        queue_psdu(user);
        if (user_psdus[user] > 0) begin
          user_psdus[user]--;
        end
      end else begin
        queue_padding_psdu(user);
      end
      return;
    end
    if (!traffic_on || user_psdus[user] == 0) begin
      return;
    end
    // A user that moves to another stream waits first, because the order between
    // the words of different streams is free. A rotating user does not wait,
    // since the PHY may start its next PSDU once the last word was taken.
    if (user_rotate[user]) begin
      user_stream[user] = (user_stream[user] + 1) % STREAMS;
    end else if (chance(pct_move)) begin
      user_stream[user] = int'($urandom % STREAMS);
      user_hold[user] = cycle + 200;
    end else if (pct_move > 0) begin
      user_hold[user] = cycle + random_range(0, 100);
    end
    queue_psdu(user);
    if (user_psdus[user] > 0) begin
      user_psdus[user]--;
    end
  endfunction

  // WORD ACCEPTANCE
  function automatic void record_mpdu(int user, Mpdu record, int lane);
    expect_lane[lane][MPDUS_COUNTER]++;
    if (record.truncated) begin
      expect_lane[lane][TRUNCATED_COUNTER]++;
    end else if (!record.fcs_ok) begin
      expect_lane[lane][FCS_COUNTER]++;
    end
    if (case_mode) begin
      model_records[user].push_back(record);
      return;
    end
    expected[user].push_back(record);
    if (record.qos && record.fcs_ok && !record.truncated) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < SESSIONS; j++) begin
        if (sessions[j].enable && sessions[j].user == user && sessions[j].tid == int'(record.tid)) begin
          sessions[j].pending.push_back(record);
          break;
        end
      end
    end
    if (record.bsr_entry != 0) begin
      bsr_pending[user].push_back(record);
    end
  endfunction

  function automatic void accept_word(int stream, int user, logic [33:0] word);
    logic [6:0] entry;
    int lane;
    int errors_before;
    bit first;
    bit last;
    first = word[33];
    last = word[32];
    if (first) begin
      user_first_word[user] = cycle;
    end
    if (user_unjudged[user]) begin
      entry = binding[user_port[user]];
      words_accepted++;
      stream_count[stream]++;
      if (last) begin
        user_last_word[user] = cycle;
      end
      if (!entry[6]) begin
        expect_dropped_words[stream]++;
      end else if (int'(entry[3:0]) >= LANE_CONTEXTS) begin
        expect_lane[int'(entry[5:4])][CONTEXT_COUNTER]++;
      end
      return;
    end
    if (first) begin
      psdu_binding[user] = binding[user];
    end
    if (last) begin
      user_last_word[user] = cycle;
    end
    entry = psdu_binding[user];
    lane = int'(entry[5:4]);
    words_accepted++;
    stream_count[stream]++;
    if (!entry[6]) begin
      expect_dropped_words[stream]++;
    end else if (int'(entry[3:0]) >= LANE_CONTEXTS) begin
      expect_lane[lane][CONTEXT_COUNTER]++;
    end else begin
      errors_before = parsers[user].delimiter_errors;
      parsers[user].word(word[31:0], first, last, cycle);
      expect_lane[lane][DELIMITER_COUNTER] += parsers[user].delimiter_errors - errors_before;
      while (parsers[user].done.size() > 0) begin
        record_mpdu(user, parsers[user].done.pop_front(), lane);
      end
    end
  endfunction

  // DESCRIPTOR AND LINE CHECKS
  function automatic void free_page(int page);
    page_owned[page] = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < PAGE_LINES; i++) begin
      line_memory.delete({page[11:0], 7'(i)});
    end
    page_pool.push_back(page);
  endfunction

  function automatic void drop_updates(Mpdu record);
    /*verilator unroll_disable*/
    for (int j = 0; j < SESSIONS; j++) begin
      foreach (sessions[j].pending[i]) begin
        if (sessions[j].pending[i] == record) begin
          sessions[j].pending.delete(i);
          return;
        end
      end
    end
  endfunction

  function automatic void final_descriptor(int user, logic [63:0] descriptor);
    Mpdu record;
    int got_lines;
    logic [7:0] want;
    logic [7:0] got;
    int index;
    bit dropped;
    string where;
    if (expected[user].size() == 0) begin
      fail($sformatf("final descriptor %h for user %0d, which has no MPDU outstanding", descriptor, user));
      return;
    end
    record = expected[user].pop_front();
    dropped = descriptor[DESC_DROPPED_BIT];
    record.desc_cycle = cycle;
    where = $sformatf("user %0d MPDU of %0d bytes closed at cycle %0d", user, record.bytes, record.close_cycle);
    if (dropped) begin
      seen_dropped++;
      user_dropped[user] = 1;
      drop_updates(record);
      if (!drops_allowed) begin
        fail($sformatf("%s: dropped although free pages were offered", where));
      end else if (record.open_cycle > refill_cycle) begin
        fail($sformatf("%s: dropped although it opened at cycle %0d, after the page pool was refilled", where, record.open_cycle));
      end
    end
    if (descriptor[DESC_FCS_OK_BIT] != record.fcs_ok) begin
      fail($sformatf("%s: fcs_ok %0d, expected %0d", where, descriptor[DESC_FCS_OK_BIT], record.fcs_ok));
    end
    if (descriptor[DESC_TRUNCATED_BIT] != record.truncated) begin
      fail($sformatf("%s: truncated %0d, expected %0d", where, descriptor[DESC_TRUNCATED_BIT], record.truncated));
    end
    if (descriptor[DESC_TID_LSB +: 4] != record.tid) begin
      fail($sformatf("%s: TID %0d, expected %0d", where, descriptor[DESC_TID_LSB +: 4], record.tid));
    end
    if (descriptor[DESC_SEQ_LSB +: 12] != record.sequence_number) begin
      fail($sformatf("%s: sequence number %0d, expected %0d", where, descriptor[DESC_SEQ_LSB +: 12], record.sequence_number));
    end
    if (descriptor[DESC_TYPE_LSB +: 6] != record.type_subtype) begin
      fail($sformatf("%s: type and subtype %h, expected %h", where, descriptor[DESC_TYPE_LSB +: 6], record.type_subtype));
    end
    if (descriptor[DESC_LAST_BYTES_LSB +: 4] != 4'(record.bytes)) begin
      fail($sformatf("%s: %0d bytes in the last line, expected %0d", where, descriptor[DESC_LAST_BYTES_LSB +: 4], record.bytes % 16));
    end
    got_lines = segment_lines[user].size();
    if (dropped ? got_lines > record.lines() : got_lines != record.lines()) begin
      fail($sformatf("%s: %0d lines described, expected %0d", where, got_lines, record.lines()));
    end
    /*verilator unroll_disable*/
    for (int line = 0; line < got_lines && line < record.lines(); line++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 16; j++) begin
        index = 16 * line + j;
        want = record.at(index);
        got = segment_lines[user][line][8 * j +: 8];
        if (got !== want) begin
          fail($sformatf("%s: byte %0d is %h, expected %h", where, index, got, want));
          return;
        end
      end
    end
    if (!dropped && record.close_cycle > refill_cycle) begin
      completed_after_refill++;
    end
    mpdus_checked++;
  endfunction

  function automatic void take_descriptor(logic [63:0] descriptor);
    int user;
    int lines;
    int page;
    int first_line;
    bit page_end;
    logic [18:0] address;
    HeldFinal held;
    user = int'(descriptor[DESC_USER_LSB +: 6]);
    lines = int'(descriptor[DESC_LINES_LSB +: 8]);
    address = descriptor[DESC_ADDR_LSB +: 19];
    page = int'(address[18:7]);
    first_line = int'(address[6:0]);
    page_end = descriptor[DESC_PAGE_END_BIT];
    seen_descriptors++;
    if (lines > PAGE_LINES) begin
      fail($sformatf("descriptor %h gives %0d lines", descriptor, lines));
    end else if (lines != 0) begin
      if (!page_owned[page]) begin
        fail($sformatf("descriptor %h points at page %0d, which the block does not hold", descriptor, page));
      end else begin
        if (first_line != page_described[page]) begin
          fail($sformatf("descriptor %h starts at line %0d, but page %0d is described up to line %0d", descriptor, first_line, page, page_described[page]));
        end
        if (first_line + lines > PAGE_LINES) begin
          fail($sformatf("descriptor %h runs past the end of its page", descriptor));
        end
        if (segment_next_at_zero[user] && first_line != 0) begin
          fail($sformatf("descriptor %h continues an MPDU but does not start a page", descriptor));
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < lines && first_line + i < PAGE_LINES; i++) begin
          if (!line_memory.exists({page[11:0], 7'(first_line + i)})) begin
            fail($sformatf("descriptor %h points at line %0d, which was never written", descriptor, first_line + i));
            break;
          end
          segment_lines[user].push_back(line_memory[{page[11:0], 7'(first_line + i)}]);
        end
        page_described[page] = first_line + lines;
        if (page_end != (first_line + lines == PAGE_LINES)) begin
          fail($sformatf("descriptor %h: page_end %0d for a segment ending at line %0d", descriptor, page_end, first_line + lines - 1));
        end
        if (page_end) begin
          free_page(page);
        end
      end
    end else begin
      if (address != 0 || page_end) begin
        fail($sformatf("descriptor %h has no lines but an address or page_end", descriptor));
      end
    end
    if (!descriptor[DESC_MPDU_END_BIT]) begin
      segments_seen++;
      if (descriptor[28:0] != 0) begin
        fail($sformatf("segment descriptor %h has final fields set", descriptor));
      end
      if (lines == 0 || !page_end) begin
        fail($sformatf("segment descriptor %h does not end at its page end", descriptor));
      end
      segment_next_at_zero[user] = 1;
    end else if (user_hold_finals[user]) begin
      held = new();
      held.descriptor = descriptor;
      held.lines = segment_lines[user];
      held_finals[user].push_back(held);
      segment_lines[user].delete();
      segment_next_at_zero[user] = 0;
    end else begin
      final_descriptor(user, descriptor);
      segment_lines[user].delete();
      segment_next_at_zero[user] = 0;
    end
  endfunction

  // A context's lines keep their order, so the held finals of a user end with
  // those of its judged MPDUs. The ones before them are counted and not judged.
  function automatic void resolve_held(int user, int lane);
    HeldFinal held;
    int unjudged;
    unjudged = held_finals[user].size() - expected[user].size();
    if (unjudged < 0) begin
      fail($sformatf("user %0d: %0d final descriptors held for %0d MPDUs to judge", user, held_finals[user].size(), expected[user].size()));
      unjudged = held_finals[user].size();
    end
    while (held_finals[user].size() > 0) begin
      held = held_finals[user].pop_front();
      if (unjudged > 0) begin
        unjudged--;
        unjudged_mpdus++;
        expect_lane[lane][MPDUS_COUNTER]++;
        if (held.descriptor[DESC_TRUNCATED_BIT]) begin
          expect_lane[lane][TRUNCATED_COUNTER]++;
        end else if (!held.descriptor[DESC_FCS_OK_BIT]) begin
          expect_lane[lane][FCS_COUNTER]++;
        end
        if (held.descriptor[DESC_DROPPED_BIT]) begin
          seen_dropped++;
          fail($sformatf("user %0d: unjudged MPDU dropped although free pages were offered", user));
        end
      end else begin
        segment_lines[user] = held.lines;
        final_descriptor(user, held.descriptor);
        segment_lines[user].delete();
      end
    end
    user_hold_finals[user] = 0;
  endfunction

  // BLOCK-ACK AND BSR CHECKS
  function automatic void check_ba_response(ba_request_t request, logic [127:0] data, logic [11:0] start);
    Session session;
    window_t window;
    logic [127:0] ideal;
    logic [127:0] allowed;
    int high;
    int low;
    session = sessions[request.session];
    high = 0;
    while (high < session.pending.size() && session.pending[high].close_cycle <= request.cycle) begin
      high++;
    end
    low = 0;
    while (low < high && session.pending[low].desc_cycle >= 0 && session.pending[low].desc_cycle + UPDATE_MARGIN < request.cycle) begin
      low++;
    end
    window = session.window;
    /*verilator unroll_disable*/
    for (int k = 0; k <= high; k++) begin
      if (k > 0) begin
        window = window_update(window, int'(session.pending[k - 1].sequence_number));
      end
      if (k >= low && window.start == start) begin
        ideal = window.bits[request.line * 128 +: 128];
        allowed = '0;
        if (k < high) begin
          allowed = window_passover(window, int'(session.pending[k].sequence_number), request.line);
        end
        if ((data & ~ideal) == 0 && (ideal & ~data & ~allowed) == 0) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < k; i++) begin
            session.window = window_update(session.window, int'(session.pending[0].sequence_number));
            void'(session.pending.pop_front());
          end
          return;
        end
      end
    end
    window = session.window;
    /*verilator unroll_disable*/
    for (int k = 0; k < low; k++) begin
      window = window_update(window, int'(session.pending[k].sequence_number));
    end
    fail($sformatf("block-ack session %0d line %0d requested at cycle %0d: start %0d data %h, expected start %0d data %h (%0d to %0d updates pending)",
                   request.session, request.line, request.cycle, start, data, window.start, window.bits[request.line * 128 +: 128], low, high));
  endfunction

  function automatic void check_bsr_read(int user, logic [27:0] value, longint request_cycle, longint response_cycle);
    int high;
    int low;
    logic [27:0] candidate;
    high = 0;
    while (high < bsr_pending[user].size() && bsr_pending[user][high].close_cycle <= response_cycle) begin
      high++;
    end
    low = 0;
    while (low < high && bsr_pending[user][low].desc_cycle >= 0 && bsr_pending[user][low].desc_cycle + UPDATE_MARGIN < request_cycle) begin
      low++;
    end
    /*verilator unroll_disable*/
    for (int k = low; k <= high; k++) begin
      candidate = bsr_value[user];
      if (k > 0) begin
        candidate = bsr_pending[user][k - 1].bsr_entry;
      end
      if (candidate == value) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < k; i++) begin
          bsr_value[user] = bsr_pending[user].pop_front().bsr_entry;
        end
        return;
      end
    end
    candidate = bsr_value[user];
    if (low > 0) begin
      candidate = bsr_pending[user][low - 1].bsr_entry;
    end
    fail($sformatf("BSR of user %0d read %h, expected %h (%0d to %0d writes pending)", user, value, candidate, low, high));
  endfunction

  function automatic longint lane_sum(int counter);
    return expect_lane[0][counter] + expect_lane[1][counter] + expect_lane[2][counter] + expect_lane[3][counter];
  endfunction

  // CORE MODEL RESET
  function automatic void clear_core_model();
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      user_words[u].delete();
      user_cut[u] = 0;
      traffic.hunting[u] = 0;
      user_psdus[u] = 0;
      parsers[u].reset();
      expected[u].delete();
      model_records[u].delete();
      segment_lines[u].delete();
      segment_next_at_zero[u] = 0;
      binding[u] = '0;
      psdu_binding[u] = '0;
      bsr_value[u] = '0;
      bsr_pending[u].delete();
      held_finals[u].delete();
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      offer_user[s] = -1;
      stream_words[s].delete();
      expect_dropped_words[s] = 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        expect_lane[k][i] = 0;
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PAGES; p++) begin
      page_owned[p] = 0;
    end
    line_memory.delete();
    /*verilator unroll_disable*/
    for (int j = 0; j < SESSIONS; j++) begin
      sessions[j].write(0, 0, 0, 12'd0);
    end
    ba_inflight.delete();
    ba_directed.delete();
    seen_descriptors = 0;
    seen_dropped = 0;
    buf_held = 0;
    desc_held = 0;
  endfunction

  // CORE MONITORS
  task automatic monitor_outputs(output bit accepted [STREAMS]);
    ba_request_t request;
    int user;

    // block-ack responses
    if (core_up) begin
      if (ba_inflight.size() > 0 && ba_inflight[0].cycle < cycle - 3) begin
        fail("block-ack response missing");
        void'(ba_inflight.pop_front());
      end
      if (ba_inflight.size() > 0 && ba_inflight[0].cycle == cycle - 3) begin
        request = ba_inflight.pop_front();
        if (ba_resp_valid !== 1'b1) begin
          fail("ba_resp_valid not high three cycles after the request");
        end else if (ba_live && !session_writing[request.session] && request.cycle > session_written[request.session]) begin
          check_ba_response(request, ba_resp_data, ba_resp_start);
          ba_responses++;
        end
      end else if (ba_resp_valid === 1'b1) begin
        fail("ba_resp_valid without a request three cycles before");
      end
      if (ba_req_valid && ba_req_ready === 1'b1) begin
        request.session = int'(ba_req_session);
        request.line = int'(ba_req_line);
        request.cycle = cycle;
        ba_inflight.push_back(request);
      end
    end

    // descriptors, checked before this edge's line so that a line and its
    // descriptor in one cycle count as out of order
    if (desc_held && (desc_valid !== 1'b1 || desc_data !== desc_held_value)) begin
      fail("descriptor changed or withdrawn before it was taken");
    end
    desc_held = 0;
    if (desc_valid === 1'b1 && !scan_traffic) begin
      if (desc_data[DESC_LINES_LSB +: 8] != 0 && page_owned[desc_data[DESC_ADDR_LSB + 7 +: 12]]
          && int'(desc_data[DESC_ADDR_LSB +: 7]) + int'(desc_data[DESC_LINES_LSB +: 8]) > page_written[desc_data[DESC_ADDR_LSB + 7 +: 12]]) begin
        fail($sformatf("descriptor %h offered before all of its lines were accepted", desc_data));
      end
      if (desc_ready) begin
        take_descriptor(desc_data);
      end else begin
        desc_held = 1;
        desc_held_value = desc_data;
      end
    end

    // shared-buffer lines
    if (buf_held && (buf_wr_valid !== 1'b1 || {buf_wr_addr, buf_wr_data} !== buf_held_value)) begin
      fail("buf_wr_ line changed or withdrawn before it was taken");
    end
    buf_held = 0;
    if (buf_wr_valid === 1'b1) begin
      if (buf_wr_ready) begin
        if (!page_owned[buf_wr_addr[18:7]]) begin
          fail($sformatf("line written to %h, in a page the block does not hold", buf_wr_addr));
        end else if (int'(buf_wr_addr[6:0]) != page_written[buf_wr_addr[18:7]]) begin
          fail($sformatf("line written to %h, but the page is written up to line %0d", buf_wr_addr, page_written[buf_wr_addr[18:7]]));
        end else begin
          line_memory[int'(buf_wr_addr)] = buf_wr_data;
          page_written[buf_wr_addr[18:7]]++;
          lines_written++;
          if (scan_traffic) begin
            scan_lines.push_back(buf_wr_data);
          end
        end
      end else begin
        buf_held = 1;
        buf_held_value = {buf_wr_addr, buf_wr_data};
      end
    end

    // pages
    if (page_valid && page_ready === 1'b1) begin
      page_owned[page_id] = 1;
      page_written[page_id] = 0;
      page_described[page_id] = 0;
      void'(page_pool.pop_front());
    end

    // PHY words
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      accepted[s] = phy_valid[s] && phy_ready[s] === 1'b1;
      if (accepted[s]) begin
        if (case_mode) begin
          user = int'(stream_words[s][0][39:34]);
          accept_word(s, user, stream_words[s].pop_front()[33:0]);
        end else begin
          user = offer_user[s];
          accept_word(s, user, user_words[user].pop_front());
          if (user_words[user].size() == 0) begin
            refill(user);
          end
        end
      end
    end

  endtask

  // CORE CLOCK EDGE
  always @(posedge clk) begin : core_edge
    bit accepted [STREAMS];
    bit pick;
    int chosen;
    int eager;
    int user;
    ba_request_t request;
    logic [543:0] txrd_next;

    cycle = cycle + 1;

    // reset tracking
    if (!rst_n) begin
      if (!core_reset_seen) begin
        reset_fall_cycle = cycle;
      end
      core_reset_seen = 1;
      core_up = 0;
    end else begin
      if (core_reset_seen) begin
        reset_rise_cycle = cycle;
      end
      core_reset_seen = 0;
      if (cycle >= reset_rise_cycle + 8) begin
        core_up = 1;
      end
    end
    if (cycle == reset_fall_cycle + 6) begin
      judge = 1;
      clear_core_model();
    end

    // quiet ports during reset
    if (judge && cycle >= reset_fall_cycle + 6 && (core_reset_seen || cycle < reset_rise_cycle + quiet_edges)) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < STREAMS; s++) begin
        if (phy_ready[s] !== 1'b0) begin
          fail($sformatf("phy%0d_ready not low in reset", s));
        end
      end
      if (page_ready !== 1'b0 || ba_req_ready !== 1'b0 || buf_wr_valid !== 1'b0 || desc_valid !== 1'b0 || ba_resp_valid !== 1'b0) begin
        fail("a ready or valid output is not low in reset");
      end
    end

    // unknown control outputs
    if (judge) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < STREAMS; s++) begin
        if ($isunknown(phy_ready[s])) begin
          fail($sformatf("phy%0d_ready unknown", s));
        end
      end
      if ($isunknown({page_ready, ba_req_ready, buf_wr_valid, desc_valid, ba_resp_valid})) begin
        fail("a ready or valid output is unknown");
      end
      if (buf_wr_valid === 1'b1 && $isunknown({buf_wr_addr, buf_wr_data})) begin
        fail("buf_wr_ line unknown while valid");
      end
      if (desc_valid === 1'b1 && $isunknown(desc_data)) begin
        fail("desc_data unknown while valid");
      end
      if (ba_resp_valid === 1'b1 && $isunknown({ba_resp_data, ba_resp_start})) begin
        fail("block-ack response unknown while valid");
      end
    end
    if (core_up && ba_req_ready !== 1'b1) begin
      fail("ba_req_ready low out of reset");
    end

    // pass-through bus
    if (cycle > 3 && txrd_out !== txrd_history[(cycle - 2) % 4]) begin
      fail("txrd_out is not txrd_in of two cycles before");
    end
    txrd_history[cycle % 4] = txrd_in;

    // Nothing is judged before the first reset has acted, because gate-level
    // runs start from random flop states.
    accepted = '{default: 1'b0};
    if (judge) begin
      monitor_outputs(accepted);
    end

    // DRIVE
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      if (case_mode) begin
        phy_valid[s] <= stream_words[s].size() > 0;
        if (stream_words[s].size() > 0) begin
          phy_user[s] <= stream_words[s][0][39:34];
          phy_first[s] <= stream_words[s][0][33];
          phy_last[s] <= stream_words[s][0][32];
          phy_data[s] <= stream_words[s][0][31:0];
        end
        continue;
      end
      eager = -1;
      foreach (eager_users[i]) begin
        user = eager_users[i];
        if (user_stream[user] == s && offer_user[s] != user && user_words[user].size() > 0
            && user_words[user][0][33] && user_hold[user] <= cycle) begin
          eager = user;
        end
      end
      pick = eager >= 0 || !phy_valid[s] || accepted[s] || offer_user[s] < 0 || (stream_switch && chance(25));
      if (!pick) begin
        continue;
      end
      chosen = -1;
      if (eager >= 0) begin
        chosen = eager;
        if (user_last_word[eager] == cycle || user_hold[eager] == cycle) begin
          eager_starts++;
        end
      end else if (!chance(pct_idle)) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < USERS; i++) begin
          user = (stream_next[s] + i) % USERS;
          if (user_stream[user] == s && user_words[user].size() > 0 && user_hold[user] <= cycle
              && (!burst_mode || user_group[user] == int'((stream_count[s] / BURST_WORDS) % 2))) begin
            chosen = user;
            break;
          end
        end

        // the drain finishes whatever either group has left
        if (chosen < 0 && burst_mode && !traffic_on) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < USERS; i++) begin
            if (user_stream[i] == s && user_words[i].size() > 0) begin
              chosen = i;
              break;
            end
          end
        end
      end
      offer_user[s] = chosen;
      if (chosen >= 0) begin
        stream_next[s] = (chosen + 1) % USERS;
        phy_valid[s] <= 1'b1;
        phy_user[s] <= 6'(user_port[chosen]);
        phy_first[s] <= user_words[chosen][0][33];
        phy_last[s] <= user_words[chosen][0][32];
        phy_data[s] <= user_words[chosen][0][31:0];
      end else begin
        phy_valid[s] <= 1'b0;
        phy_data[s] <= $urandom;
      end
    end

    if (buf_stall_until <= cycle && int'($urandom % 10000) < buf_stall_rate) begin
      buf_stall_until = cycle + random_range(500, 2000);
    end
    buf_wr_ready <= buf_stall_until <= cycle && chance(buf_ready_pct);
    desc_ready <= chance(desc_ready_pct);

    page_valid <= !page_dry && page_pool.size() > 0;
    page_id <= page_pool.size() > 0 ? 12'(page_pool[0]) : 12'($urandom);

    if (core_up && ba_directed.size() > 0) begin
      request = ba_directed.pop_front();
      ba_req_valid <= 1'b1;
      ba_req_session <= 6'(request.session);
      ba_req_line <= 3'(request.line);
    end else if (core_up && ba_session_pick.size() > 0 && (ba_burst_left > 0 || chance(ba_rate))) begin
      if (ba_burst_left > 0) begin
        ba_burst_left--;
      end else if (chance(1)) begin
        ba_burst_left = random_range(20, 100);
      end
      ba_req_valid <= 1'b1;
      ba_req_session <= 6'(ba_session_pick[$urandom % ba_session_pick.size()]);
      ba_req_line <= 3'($urandom);
    end else begin
      ba_req_valid <= 1'b0;
      ba_req_session <= 6'($urandom);
      ba_req_line <= 3'($urandom);
    end

    txrd_next = txrd_in;
    /*verilator unroll_disable*/
    for (int i = 0; i < 17; i++) begin
      txrd_next[32 * i +: 32] = txrd_next[32 * i +: 32] ^ ($urandom & $urandom);
    end
    txrd_in <= txrd_next;
  end

  // RING CLOCK EDGE
  always @(posedge ring_clk) begin : ring_edge
    int index;
    int source;
    int slot;
    logic [31:0] header;

    ring_cycle = ring_cycle + 1;
    index = int'(ring_cycle & 15);

    // reset tracking, a reset clears the words in the delay line
    if (!ring_rst_n) begin
      if (!ring_reset_seen) begin
        ring_fall_cycle = ring_cycle;
        /*verilator unroll_disable*/
        for (int i = 1; i <= 8; i++) begin
          ring_history_lost[int'((ring_cycle - i) & 15)] = 1;
        end
      end
      ring_reset_seen = 1;
    end else begin
      if (ring_reset_seen) begin
        ring_rise_cycle = ring_cycle;
      end
      ring_reset_seen = 0;
    end

    // output of the word that entered eight edges ago
    source = int'((ring_cycle - 8) & 15);
    slot = ring_history_slot[source];
    if (ring_cycle >= ring_fall_cycle + 3 && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
    if (ring_history_lost[source]) begin
      if (ring_history_kind[source] == KIND_HEADER || ring_history_kind[source] == KIND_DATA) begin
        ring_lost[slot] = 1;
        ring_done[slot] = 1;
      end
      if (ring_cycle >= ring_fall_cycle + 3 && ring_out_valid !== 1'b0) begin
        fail("ring word out of a delay line that the ring reset cleared");
      end
    end else if (!ring_history_valid[source]) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high with no word eight cycles before");
      end
    end else if (ring_out_valid !== 1'b1) begin
      fail("ring word not passed on eight cycles later");
      if (ring_history_kind[source] == KIND_HEADER || ring_history_kind[source] == KIND_DATA) begin
        ring_lost[slot] = 1;
        ring_done[slot] = 1;
      end
    end else begin
      case (ring_history_kind[source])
        KIND_HEADER: begin
          if ((ring_out_data & 32'hDFFF_FFFF) !== (ring_history_data[source] | 32'h8000_0000)) begin
            fail($sformatf("response header %h for request %h", ring_out_data, ring_history_data[source]));
          end
          ring_error[slot] = ring_out_data[29];
        end
        KIND_DATA: begin
          ring_rdata[slot] = ring_out_data;
          if (ring_write[slot] && ring_out_data !== ring_wdata[slot]) begin
            fail($sformatf("write response to %h returns %h, not the written %h", ring_address[slot], ring_out_data, ring_wdata[slot]));
          end
          ring_done[slot] = 1;
        end
        default: begin
          if (ring_out_data !== ring_history_data[source]) begin
            fail($sformatf("ring word %h passed on as %h", ring_history_data[source], ring_out_data));
          end
        end
      endcase
    end

    // input of this edge
    ring_history_valid[index] = ring_in_valid;
    ring_history_data[index] = ring_in_data;
    ring_history_kind[index] = ring_in_valid ? ring_in_kind : KIND_NONE;
    ring_history_slot[index] = ring_in_slot;
    // The node leaves reset at the second edge after ring_rst_n rises, so the
    // word of the first edge is lost with the reset.
    ring_history_lost[index] = !ring_rst_n || ring_cycle < ring_rise_cycle + 1;

    // a frame whose header the reset took is lost whole
    if (ring_in_valid && ring_in_second && ring_history_lost[int'((ring_cycle - 1) & 15)]) begin
      ring_history_lost[index] = 1;
    end
    if (ring_in_valid && ring_in_kind == KIND_HEADER) begin
      ring_header_time[ring_in_slot] = $realtime;
      ring_header_cycle[ring_in_slot] = cycle;
    end

    // next word
    if (ring_frame_pending) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_frame_data;
      ring_in_kind <= ring_frame_kind;
      ring_in_second <= 1'b1;
      ring_in_slot <= ring_frame_slot;
      ring_frame_pending = 0;
    end else if (ring_queue.size() > 0 && (ring_no_gap[ring_queue[0]] || (!ring_hold && ring_cycle + 1 - ring_last_header >= RING_GAP))) begin
      slot = ring_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, ring_write[slot], 1'b0, RING_NODE, ring_tag[slot], ring_address[slot]};
      ring_in_kind <= KIND_HEADER;
      ring_in_second <= 1'b0;
      ring_in_slot <= slot;
      ring_frame_pending = 1;
      ring_frame_data = ring_write[slot] ? ring_wdata[slot] : $urandom;
      ring_frame_kind = KIND_DATA;
      ring_frame_slot = slot;
      ring_last_header = ring_cycle + 1;
    end else if (!ring_hold && chance(ring_foreign_pct)) begin
      header = $urandom;
      if (chance(25)) begin
        header[31] = 1'b1;
        header[28:24] = RING_NODE;
      end else if (!header[31] && header[28:24] == RING_NODE) begin
        header[28:24] = RING_NODE + 5'd1;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= header;
      ring_in_kind <= KIND_FOREIGN;
      ring_in_second <= 1'b0;
      ring_frame_pending = 1;
      ring_frame_data = $urandom;
      ring_frame_kind = KIND_FOREIGN;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
      ring_in_kind <= KIND_NONE;
      ring_in_second <= 1'b0;
    end
  end

  // RING ACCESS
  function automatic int ring_request(bit write, logic [15:0] address, logic [31:0] value, bit no_gap);
    int slot;
    slot = ring_next_slot;
    ring_next_slot = (ring_next_slot + 1) % RING_SLOTS;
    ring_write[slot] = write;
    ring_address[slot] = address;
    ring_wdata[slot] = value;
    ring_tag[slot] = 8'($urandom);
    ring_done[slot] = 0;
    ring_lost[slot] = 0;
    ring_error[slot] = 0;
    ring_no_gap[slot] = no_gap;
    ring_queue.push_back(slot);
    return slot;
  endfunction

  task automatic ring_wait(int slot);
    while (!ring_done[slot]) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value, input bit no_gap, output int slot);
    slot = ring_request(write, address, value, no_gap);
    ring_wait(slot);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    int slot;
    ring_access(1'b1, address, value, 1'b0, slot);
    if (ring_lost[slot] || ring_error[slot]) begin
      fail($sformatf("register write to %h answered with the error flag or lost", address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int slot;
    ring_access(1'b0, address, 32'h0, 1'b0, slot);
    value = ring_rdata[slot];
    if (ring_lost[slot] || ring_error[slot]) begin
      fail($sformatf("register read of %h answered with the error flag or lost", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // SETUP
  task automatic set_binding(int user, logic [6:0] value);
    reg_write(16'(user), {25'd0, value});
    binding[user] = value;
  endtask

  // Entries of idle users are applied at the next check, at most 64 cycles on.
  task automatic settle_bindings();
    repeat (130) @(negedge clk);
  endtask

  // Responses of a session are not judged while its register write is on the ring.
  task automatic set_session(int session, bit enable, int user, int tid, logic [11:0] start);
    session_writing[session] = 1;
    reg_write(16'h5000 + 16'(session), {enable, 9'd0, 6'(user), 4'(tid), start});
    sessions[session].write(enable, user, tid, start);
    session_written[session] = cycle;
    session_writing[session] = 0;
  endtask

  task automatic start_users(int first, int count, int psdus);
    /*verilator unroll_disable*/
    for (int u = first; u < first + count; u++) begin
      user_psdus[u] = psdus;
      if (user_words[u].size() == 0) begin
        refill(u);
      end
    end
  endtask

  // DRAIN AND FINAL CHECKS
  task automatic drain(int timeout);
    longint limit;
    bit busy;
    traffic_on = 0;
    limit = cycle + timeout;
    do begin
      @(negedge clk);
      busy = 0;
      /*verilator unroll_disable*/
      for (int u = 0; u < USERS; u++) begin
        if (user_words[u].size() > 0 || expected[u].size() > 0 || segment_lines[u].size() > 0) begin
          busy = 1;
        end
      end
      /*verilator unroll_disable*/
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_words[s].size() > 0) begin
          busy = 1;
        end
      end
    end while (busy && cycle < limit);
    if (busy) begin
      /*verilator unroll_disable*/
      for (int u = 0; u < USERS; u++) begin
        if (user_words[u].size() > 0) begin
          fail($sformatf("user %0d still has %0d words not taken", u, user_words[u].size()));
        end
        if (expected[u].size() > 0) begin
          fail($sformatf("user %0d: %0d MPDUs never described, the first closed at cycle %0d", u, expected[u].size(), expected[u][0].close_cycle));
        end
      end
    end
    repeat (UPDATE_MARGIN + 50) @(negedge clk);
    /*verilator unroll_disable*/
    for (int p = 0; p < PAGES; p++) begin
      if (page_owned[p] && page_written[p] != page_described[p]) begin
        fail($sformatf("page %0d has %0d lines written but %0d described", p, page_written[p], page_described[p]));
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        if (i == DELIMITER_COUNTER && delimiter_floor[k]) begin
          reg_read(16'h1000 * 16'(k + 1) + 16'(i), value);
          if (longint'(value) < expect_lane[k][i]) begin
            fail($sformatf("lane %0d counts %0d delimiter errors, fewer than the %0d of its judged words", k, value, expect_lane[k][i]));
          end
        end else begin
          reg_expect(16'h1000 * 16'(k + 1) + 16'(i), '1, 32'(expect_lane[k][i]), $sformatf("lane %0d counter %0d", k, i));
        end
      end
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(16'h0040 + 16'(s), '1, 32'(expect_dropped_words[s]), $sformatf("dropped_words of stream %0d", s));
    end
    reg_expect(16'h5080, '1, 32'(seen_dropped), "dropped_mpdus");
    reg_expect(16'h5081, '1, 32'(seen_descriptors), "descriptors");
  endtask

  task automatic check_scoreboards();
    ba_request_t request;
    bit live;
    live = ba_live;
    ba_live = 1;
    /*verilator unroll_disable*/
    for (int j = 0; j < SESSIONS; j++) begin
      /*verilator unroll_disable*/
      for (int line = 0; line < 8; line++) begin
        request.session = j;
        request.line = line;
        ba_directed.push_back(request);
      end
    end
    while (ba_directed.size() > 0 || ba_inflight.size() > 0) begin
      @(negedge clk);
    end
    ba_live = live;
    /*verilator unroll_disable*/
    for (int j = 0; j < SESSIONS; j++) begin
      if (sessions[j].pending.size() > 0) begin
        fail($sformatf("block-ack session %0d: %0d updates not seen after the drain", j, sessions[j].pending.size()));
      end
      if (sessions[j].enable) begin
        reg_expect(16'h5000 + 16'(j), 32'hFFF, {20'd0, sessions[j].window.start}, $sformatf("start of session %0d", j));
      end
    end
  endtask

  task automatic check_bsr_table(bit all_users);
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      if (all_users || bsr_pending[u].size() > 0 || bsr_value[u] != 0) begin
        reg_read(16'h5040 + 16'(u), value);
        check_bsr_read(u, value[27:0], cycle, cycle);
        if (bsr_pending[u].size() > 0) begin
          fail($sformatf("BSR of user %0d does not hold its last write", u));
        end
      end
    end
  endtask

  // TESTS
  `include "ulrx_tb_tests.svh"

  // RUN
  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 0);
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    errors = 0;
    cycle = 0;
    mpdus_checked = 0;
    segments_seen = 0;
    words_accepted = 0;
    eager_starts = 0;
    unjudged_mpdus = 0;
    core_reset_seen = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 1 << 40;
    core_up = 0;
    judge = 0;
    quiet_edges = 5;
    traffic_on = 0;
    case_mode = 0;
    page_dry = 0;
    drops_allowed = 0;
    lines_written = 0;
    buf_ready_pct = 100;
    desc_ready_pct = 100;
    buf_stall_until = 0;
    buf_stall_rate = 0;
    refill_cycle = 1 << 40;
    completed_after_refill = 0;
    buf_held = 0;
    desc_held = 0;
    scan_traffic = 0;
    ba_rate = 0;
    ba_burst_left = 0;
    ba_live = 1;
    ba_responses = 0;
    ring_next_slot = 0;
    ring_cycle = 0;
    ring_last_header = 0;
    ring_frame_pending = 0;
    ring_reset_seen = 0;
    ring_fall_cycle = 0;
    ring_rise_cycle = 0;
    ring_hold = 0;
    ring_background_pause = 0;
    ring_foreign_pct = 10;
    background_run = 0;
    background_busy = 0;
    traffic = new();
    pct_move = 0;
    pct_idle = 0;
    stream_switch = 0;
    burst_mode = 0;
    /*verilator unroll_disable*/
    for (int u = 0; u < USERS; u++) begin
      parsers[u] = new();
      user_stream[u] = -1;
      user_hold[u] = 0;
      user_last_word[u] = 0;
      user_group[u] = 0;
      user_dropped[u] = 0;
      user_traffic[u] = null;
      user_port[u] = u;
      user_unjudged[u] = 0;
      user_rotate[u] = 0;
      user_follow[u] = -1;
      user_hold_finals[u] = 0;
      user_first_word[u] = 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < LANES; k++) begin
      delimiter_floor[k] = 0;
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < SESSIONS; j++) begin
      sessions[j] = new();
      session_writing[j] = 0;
      session_written[j] = 0;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      phy_valid[s] = 1'b0;
      phy_data[s] = '0;
      phy_user[s] = '0;
      phy_first[s] = 1'b0;
      phy_last[s] = 1'b0;
      stream_next[s] = 0;
      stream_count[s] = 0;
      offer_user[s] = -1;
      expect_dropped_words[s] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      ring_history_valid[i] = 0;
      ring_history_data[i] = '0;
      ring_history_kind[i] = KIND_NONE;
      ring_history_slot[i] = 0;
      ring_history_lost[i] = 1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < RING_SLOTS; i++) begin
      ring_done[i] = 1;
      ring_lost[i] = 0;
      ring_error[i] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      txrd_history[i] = '0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PAGES; p++) begin
      page_owned[p] = 0;
      page_written[p] = 0;
      page_described[p] = 0;
    end
    // pages are offered in a shuffled order
    /*verilator unroll_disable*/
    for (int p = 0; p < PAGES; p++) begin
      page_pool.push_back(p);
    end
    page_pool.shuffle();
    buf_wr_ready = 1'b0;
    desc_ready = 1'b0;
    page_valid = 1'b0;
    page_id = '0;
    ba_req_valid = 1'b0;
    ba_req_session = '0;
    ba_req_line = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_kind = KIND_NONE;
    ring_in_second = 1'b0;
    ring_in_slot = 0;
    txrd_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run %s did not finish", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload":      test_workload();
      "interleave": begin
        test_interleave();

        // The mixed MPDUs of the stream error case are not judged, so no
        // session may take their sequence numbers.
        for (int j = 0; j < 64; j++) begin
          set_session(j, 1'b0, 0, 0, 12'd0);
        end
        test_stream_change();
        eager_starts = 0;
        test_stream_error();
      end
      "truncated":     test_truncated();
      "blockack":      test_blockack();
      "bsr":           test_bsr();
      "backpressure":  test_backpressure();
      "pages":         test_pages();
      "ring":          test_ring();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "burst":         test_burst();
      "cases": begin
        test_cases();
        test_short_fields();
        test_ingress_order();
      end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    if (test_name == "pages") begin
      check_pages_outcome();
    end

    $display("run %s: %0d MPDUs checked, %0d segment descriptors, %0d lines, %0d words accepted, %0d block-ack responses, %0d cycles",
             test_name, mpdus_checked, segments_seen, lines_written, words_accepted, ba_responses, cycle);
    $display("run %s: since the last reset %0d FCS errors, %0d delimiter errors, %0d truncated, %0d context errors, %0d dropped words, %0d dropped MPDUs",
             test_name, lane_sum(FCS_COUNTER), lane_sum(DELIMITER_COUNTER), lane_sum(TRUNCATED_COUNTER), lane_sum(CONTEXT_COUNTER),
             expect_dropped_words[0] + expect_dropped_words[1] + expect_dropped_words[2] + expect_dropped_words[3], seen_dropped);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
