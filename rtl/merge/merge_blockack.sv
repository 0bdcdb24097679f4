// Block-ack session table, scoreboard update engine and read port.
module merge_blockack
  import ulrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_enable,

  // status line
  input  logic         update_take,
  input  logic [5:0]   update_user,
  input  logic [3:0]   update_tid,
  input  logic [11:0]  update_sequence,
  input  logic         update_eligible,
  output logic         update_ready,

  // session register access, held until acknowledged
  input  logic         session_request,
  input  logic         session_write,
  input  logic [5:0]   session_index,
  input  logic         session_enable,
  input  logic [5:0]   session_user,
  input  logic [3:0]   session_tid,
  input  logic [11:0]  session_start,
  output logic         session_ack,
  output logic [31:0]  session_read_data,

  // read port
  input  logic         ba_req_valid,
  output logic         ba_req_ready,
  input  logic [5:0]   ba_req_session,
  input  logic [2:0]   ba_req_line,
  output logic         ba_resp_valid,
  output logic [127:0] ba_resp_data,
  output logic [11:0]  ba_resp_start
);

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    MATCH,
    SELECT,
    FETCH
  } lookup_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    READ,
    MODIFY,
    WRITE
  } engine_state_t;

  // SESSION TABLE
  logic [SESSIONS-1:0]       table_enable;
  logic [SESSIONS-1:0][5:0]  table_user;
  logic [SESSIONS-1:0][3:0]  table_tid;
  logic [SESSIONS-1:0][11:0] table_start;
  logic [SESSIONS-1:0][7:0]  table_valid;   // one bit per scoreboard line

  // UPDATE QUEUE
  // Status lines must leave their landing buffers at once, or the lanes'
  // credit loops stretch behind the engine, so updates wait here instead.
  localparam int QUEUE_DEPTH = 8;
  logic [QUEUE_DEPTH-1:0][21:0] queue_entry;
  logic [2:0]                   queue_read;
  logic [2:0]                   queue_write;
  logic [3:0]                   queue_count;
  logic [3:0]                   queue_count_next;
  logic                         queue_push;
  logic                         queue_pop;
  logic [5:0]                   queue_user;
  logic [3:0]                   queue_tid;
  logic [11:0]                  queue_sequence;

  // LOOKUP REGISTERS
  lookup_state_t       lookup_state;
  lookup_state_t       lookup_state_next;
  logic [5:0]          lookup_user;
  logic [3:0]          lookup_tid;
  logic [11:0]         lookup_sequence;
  logic [SESSIONS-1:0] hit;
  logic                lookup_hit;
  logic [5:0]          lookup_session;
  logic [SESSIONS-1:0] lookup_hot;

  // ENGINE REGISTERS
  engine_state_t       state;
  engine_state_t       state_next;
  logic                last;                // working on the line of s
  logic [11:0]         sequence_number;
  logic [5:0]          session;
  logic [SESSIONS-1:0] session_hot;
  logic [11:0]         start;
  logic [7:0]          valid_row;
  logic                move;
  logic                same_line;
  logic                wrap;
  logic [127:0]        wdata;

  // READ PORT REGISTERS
  logic         request_valid;
  logic [5:0]   request_session;
  logic [SESSIONS-1:0] request_hot;
  logic [2:0]   request_line;
  logic         sample_valid;
  logic         sample_bank;
  logic         sample_line_valid;
  logic [11:0]  sample_start;

  // BANKS
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][127:0]  bank_rdata;

  // ENGINE CONTROL
  logic [2:0]   first_line;
  logic [6:0]   first_bit;
  logic [2:0]   last_line;
  logic [6:0]   last_bit;
  logic [2:0]   op_line;
  logic         op_bank;
  logic         lookup_busy;
  logic         write_apply;
  logic         cancel;
  logic         lookup_cancel;
  logic         bank_free;
  logic         engine_go;
  logic         commit;
  logic         engine_free;
  logic         first_partial;

  assign first_line = start[9:7];
  assign first_bit = start[6:0];
  assign last_line = sequence_number[9:7];
  assign last_bit = sequence_number[6:0];
  assign op_line = last ? last_line : first_line;
  assign op_bank = op_line[0];
  assign first_partial = move & ~same_line & (first_bit != 7'd0);

  // A session access waits only while the lookup matches and selects,
  // whose results a write would make stale. A write to a session that an
  // update has already selected drops that update, whose result the write
  // would clear anyway.
  assign lookup_busy = (lookup_state == MATCH) | (lookup_state == SELECT);
  assign session_ack = session_request & ~lookup_busy;
  assign write_apply = session_ack & session_write;
  assign cancel = write_apply & (state != ENGINE_IDLE) & (session == session_index);
  assign lookup_cancel = write_apply & (lookup_state == FETCH) & lookup_hit & (lookup_session == session_index);

  // Read requests own their bank in their cycle, and the engine waits. The
  // engine's writes also wait for a cycle without a session write, so that
  // the two never load session records in one cycle.
  assign bank_free = ~(request_valid & (request_line[0] == op_bank));
  assign engine_go = bank_free & ~((state == WRITE) & write_apply);
  assign commit = (state == WRITE) & engine_go & last;
  assign engine_free = (state == ENGINE_IDLE) | commit;

  // LOOKUP
  localparam int LOOKUP_LEVELS = $clog2(SESSIONS);

  logic [SESSIONS-1:0] hit_below;
  logic [SESSIONS-1:0] hit_lowest;
  logic [5:0]          lowest_index;

  // Two enabled sessions with one user and TID are a software error, and
  // the lower-numbered one is updated.
  always_comb begin
    hit_below = hit << 1;
    for (int level = 0; level < LOOKUP_LEVELS; level++) begin
      hit_below = hit_below | (hit_below << (1 << level));
    end
    hit_lowest = hit & ~hit_below;
    lowest_index = '0;
    for (int j = 0; j < SESSIONS; j++) begin
      lowest_index = lowest_index | (6'(j) & {6{hit_lowest[j]}});
    end
  end

  // TABLE READS
  // The 64-way reads select with one-hot flops or decodes, so that no
  // select bit drives every record.
  logic [SESSIONS-1:0] index_hot;
  logic [SESSIONS-1:0] table_hot;
  logic [11:0]         table_read_start;
  logic [7:0]          table_read_valid;
  logic [11:0]         request_start;
  logic [7:0]          request_row;

  always_comb begin
    for (int j = 0; j < SESSIONS; j++) begin
      index_hot[j] = session_index == 6'(j);
    end
  end

  // One read serves the fetch and the register bus, which reads back the
  // start alone. The bus takes it in every cycle of its request, and the
  // fetch waits.
  assign table_hot = session_request ? index_hot : lookup_hot;

  always_comb begin
    table_read_start = '0;
    table_read_valid = '0;
    request_start = '0;
    request_row = '0;
    for (int j = 0; j < SESSIONS; j++) begin
      table_read_start = table_read_start | (table_start[j] & {12{table_hot[j]}});
      table_read_valid = table_read_valid | (table_valid[j] & {8{table_hot[j]}});
      request_start = request_start | (table_start[j] & {12{request_hot[j]}});
      request_row = request_row | (table_valid[j] & {8{request_hot[j]}});
    end
  end

  assign session_read_data = {20'd0, table_read_start};

  // MASKS
  logic [127:0] from_first;
  logic [127:0] below_last;
  logic [127:0] clear_mask;
  logic [127:0] set_mask;
  logic [127:0] old_line;

  assign from_first = {128{1'b1}} << first_bit;
  assign below_last = ~({128{1'b1}} << last_bit);

  always_comb begin
    set_mask = '0;
    if (!last) begin
      clear_mask = from_first;
    end else begin
      set_mask[last_bit] = 1'b1;
      if (!move) begin
        clear_mask = '0;
      end else if (!same_line) begin
        clear_mask = below_last;
      end else if (wrap) begin
        clear_mask = from_first | below_last;
      end else begin
        clear_mask = from_first & below_last;
      end
    end
  end

  assign old_line = bank_rdata[op_bank] & {128{valid_row[op_line]}};

  // COMMIT VALUES
  logic [7:0]  lines_from_first;
  logic [7:0]  lines_below_last;
  logic [7:0]  lines_cleared;
  logic [7:0]  lines_set;
  logic [7:0]  commit_valid;
  logic [11:0] commit_start;

  assign lines_from_first = 8'hFF << first_line;
  assign lines_below_last = ~(8'hFF << last_line);

  always_comb begin
    lines_cleared = '0;
    if (move) begin
      if ((last_line < first_line) | (same_line & wrap)) begin
        lines_cleared = lines_from_first | lines_below_last;
      end else begin
        lines_cleared = lines_from_first & lines_below_last;
      end
    end
    lines_set = 8'd1 << last_line;
    if (first_partial) begin
      lines_set[first_line] = 1'b1;
    end
  end

  assign commit_valid = (valid_row & ~lines_cleared) | lines_set;
  assign commit_start = move ? sequence_number - 12'd1023 : start;

  // FETCH AND CLASSIFY
  // The fetch reads its record again in every cycle that it waits for the
  // engine, and leaves while the engine is idle or at the edge where it
  // commits. The record of the session being committed is still old at
  // that edge, so the commit values are taken instead.
  logic        forward;
  logic [11:0] fetch_start;
  logic [7:0]  fetch_valid;
  logic [11:0] distance;
  logic        distance_move;
  logic        distance_old;
  logic        fetch_load;
  logic        lookup_done;
  logic        issue;

  assign forward = (state == WRITE) & last & (session == lookup_session);
  assign fetch_start = forward ? commit_start : table_read_start;
  assign fetch_valid = forward ? commit_valid : table_read_valid;
  assign distance = lookup_sequence - fetch_start;
  assign distance_move = (distance >= 12'd1024) & (distance < 12'd2048);
  assign distance_old = distance >= 12'd2048;

  // The engine registers load whenever an update could issue, so that the
  // old-number test stays off their enables.
  assign fetch_load = (lookup_state == FETCH) & lookup_hit & ~session_request & engine_free;
  assign issue = fetch_load & ~distance_old;
  assign lookup_done = (lookup_state == FETCH) & (~lookup_hit | lookup_cancel | fetch_load);

  // LOOKUP STAGES
  always_comb begin
    lookup_state_next = lookup_state;
    case (lookup_state)
      MATCH: begin
        lookup_state_next = SELECT;
      end
      SELECT: begin
        lookup_state_next = FETCH;
      end
      FETCH: begin
        if (lookup_done) begin
          lookup_state_next = LOOKUP_IDLE;
        end
      end
      default: begin
        lookup_state_next = LOOKUP_IDLE;
      end
    endcase
    if (queue_pop) begin
      lookup_state_next = MATCH;
    end
  end

  // ENGINE
  always_comb begin
    state_next = state;
    case (state)
      READ: begin
        if (engine_go) begin
          state_next = MODIFY;
        end
      end
      MODIFY: begin
        state_next = WRITE;
      end
      WRITE: begin
        if (engine_go && last) begin
          state_next = ENGINE_IDLE;
        end else if (engine_go) begin
          state_next = READ;
        end
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
    if (cancel) begin
      state_next = ENGINE_IDLE;
    end
    if (issue) begin
      state_next = READ;
    end
  end

  // Only updates that can set a bit are queued
  assign queue_push = update_take & update_eligible;
  assign queue_pop = ((lookup_state == LOOKUP_IDLE) | lookup_done) & (queue_count != 4'd0);
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_pop);
  assign {queue_user, queue_tid, queue_sequence} = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {update_user, update_tid, update_sequence};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read   <= '0;
      queue_write  <= '0;
      queue_count  <= '0;
      update_ready <= 1'b0;
    end else begin
      queue_read   <= queue_read + 3'(queue_pop);
      queue_write  <= queue_write + 3'(queue_push);
      queue_count  <= queue_count_next;
      update_ready <= queue_count_next < 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      state        <= ENGINE_IDLE;
    end else begin
      lookup_state <= lookup_state_next;
      state        <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_user     <= queue_user;
      lookup_tid      <= queue_tid;
      lookup_sequence <= queue_sequence;
    end
    if (lookup_state == MATCH) begin
      for (int j = 0; j < SESSIONS; j++) begin
        hit[j] <= table_enable[j] & (table_user[j] == lookup_user) & (table_tid[j] == lookup_tid);
      end
    end
    if (lookup_state == SELECT) begin
      lookup_hit     <= |hit;
      lookup_session <= lowest_index;
      lookup_hot     <= hit_lowest;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WRITE) & engine_go) begin
      last <= 1'b1;
    end
    if (fetch_load) begin
      sequence_number <= lookup_sequence;
      session         <= lookup_session;
      session_hot     <= lookup_hot;
      start           <= fetch_start;
      valid_row       <= fetch_valid;
      move            <= distance_move;
      same_line       <= lookup_sequence[9:7] == fetch_start[9:7];
      wrap            <= lookup_sequence[6:0] < fetch_start[6:0];
      last            <= ~(distance_move & (lookup_sequence[9:7] != fetch_start[9:7]) & (fetch_start[6:0] != 7'd0));
    end
  end

  logic wdata_clk;

  ulrx_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (state == MODIFY),
    .reset       (~rst_n),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= (old_line & ~clear_mask) | set_mask;
  end

  // SESSION RECORDS
  // A session write and a commit never meet in one cycle, so every record
  // loads the same next value and only its clock gates select it. Reset
  // goes the same way, through the next value while every gate is open.
  logic        record_enable_next;
  logic [5:0]  record_user_next;
  logic [3:0]  record_tid_next;
  logic [11:0] record_start_next;
  logic [7:0]  record_valid_next;

  always_comb begin
    record_enable_next = session_enable;
    record_user_next = session_user;
    record_tid_next = session_tid;
    record_start_next = write_apply ? session_start : commit_start;
    record_valid_next = write_apply ? 8'd0 : commit_valid;
    if (!rst_n) begin
      record_enable_next = 1'b0;
      record_user_next = '0;
      record_tid_next = '0;
      record_start_next = '0;
      record_valid_next = '0;
    end
  end

  for (genvar j = 0; j < SESSIONS; j++) begin : g_session
    logic        write_hit;
    logic        setup_clk;
    logic        state_clk;
    logic        record_enable;
    logic [5:0]  record_user;
    logic [3:0]  record_tid;
    logic [11:0] record_start;
    logic [7:0]  record_valid;

    assign write_hit = write_apply & index_hot[j];

    ulrx_clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (write_hit),
      .reset       (~rst_n),
      .test_enable (test_enable),
      .gated_clk   (setup_clk)
    );

    ulrx_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (write_hit | (commit & session_hot[j])),
      .reset       (~rst_n),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge setup_clk) begin
      record_enable <= record_enable_next;
      record_user   <= record_user_next;
      record_tid    <= record_tid_next;
    end

    always_ff @(posedge state_clk) begin
      record_start <= record_start_next;
      record_valid <= record_valid_next;
    end

    assign table_enable[j] = record_enable;
    assign table_user[j] = record_user;
    assign table_tid[j] = record_tid;
    assign table_start[j] = record_start;
    assign table_valid[j] = record_valid;
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;

    assign read_here = request_valid & (request_line[0] == 1'(b));
    assign bank_enable[b] = read_here
                          | (((state == READ) | (state == WRITE)) & engine_go & (op_bank == 1'(b)));
    assign bank_write[b] = ~read_here & (state == WRITE);
    assign bank_addr[b] = read_here ? {request_session, request_line[2:1]}
                                    : {session, op_line[2:1]};

    ulrx_sram_256x128 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .addr      (bank_addr[b]),
      .wdata     (wdata),
      .rdata     (bank_rdata[b])
    );
  end

  // READ PORT
  // Taken in cycle t, the bank is read in t+1 with the line's valid bit and
  // the start, and the response leaves its register in t+3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_req_ready  <= 1'b0;
      request_valid <= 1'b0;
      sample_valid  <= 1'b0;
      ba_resp_valid <= 1'b0;
    end else begin
      ba_req_ready  <= 1'b1;
      request_valid <= ba_req_valid & ba_req_ready;
      sample_valid  <= request_valid;
      ba_resp_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ba_req_valid & ba_req_ready) begin
      request_session <= ba_req_session;
      for (int j = 0; j < SESSIONS; j++) begin
        request_hot[j] <= ba_req_session == 6'(j);
      end
      request_line    <= ba_req_line;
    end
    if (request_valid) begin
      sample_bank       <= request_line[0];
      sample_line_valid <= request_row[request_line];
      sample_start      <= request_start;
    end
  end

  logic response_clk;

  ulrx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .reset       (~rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ba_resp_data  <= bank_rdata[sample_bank] & {128{sample_line_valid}};
    ba_resp_start <= sample_start;
  end

endmodule
