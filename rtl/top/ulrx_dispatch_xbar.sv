// Per-stream table lookup, per-lane word queues and the lane arbiters.
module ulrx_dispatch_xbar
  import ulrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // STREAMS
  input  logic [STREAMS-1:0]         word_valid,
  output logic [STREAMS-1:0]         word_take,
  input  logic [STREAMS-1:0][31:0]   word_data,
  input  logic [STREAMS-1:0][5:0]    word_user,
  input  logic [STREAMS-1:0]         word_first,
  input  logic [STREAMS-1:0]         word_last,
  input  logic [STREAMS-1:0]         held_valid,
  input  logic [STREAMS-1:0][5:0]    held_user,
  input  logic [STREAMS-1:0]         held_first,
  input  logic [STREAMS-1:0]         taken,
  input  logic [STREAMS-1:0][5:0]    first_user,

  // DISPATCH TABLE
  input  logic [STREAMS-1:0][6:0]    binding,          // entry of word_user
  input  logic [STREAMS-1:0]         user_open,
  output logic [STREAMS-1:0]         opened,
  output logic [STREAMS-1:0][1:0]    opened_lane,
  output logic [STREAMS-1:0][3:0]    opened_context,
  output logic [LANES-1:0]           released,
  output logic [LANES-1:0][3:0]      released_context,
  output logic [STREAMS-1:0][31:0]   dropped_words,

  // LANE INPUT BUSES
  output logic [LANES-1:0]           lane_valid,
  input  logic [LANES-1:0]           lane_ready,
  output logic [LANES-1:0][31:0]     lane_data,
  output logic [LANES-1:0][5:0]      lane_user,
  output logic [LANES-1:0][3:0]      lane_context,
  output logic [LANES-1:0]           lane_first,
  output logic [LANES-1:0]           lane_last
);

  localparam int QUEUE_DEPTH = 4;

  // Queue entry: {release, context, last, first, user, data}. A release word
  // ends a PSDU that was counted against its lane context.
  localparam int ENTRY_BITS = 45;
  localparam int CONTEXT_LSB = 40;
  localparam int RELEASE_BIT = 44;

  logic [STREAMS-1:0][LANES-1:0]                 queue_push;
  logic [STREAMS-1:0][LANES-1:0]                 queue_pop;
  logic [STREAMS-1:0][LANES-1:0]                 queue_has_word;
  logic [STREAMS-1:0][LANES-1:0]                 queue_full;
  logic [STREAMS-1:0][LANES-1:0][ENTRY_BITS-1:0] queue_head;
  logic [STREAMS-1:0][LANES-1:0][QUEUE_DEPTH-1:0] queue_occupied;
  logic [STREAMS-1:0][LANES-1:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_contents;
  logic [STREAMS-1:0]                            stage_holds;
  logic [STREAMS-1:0][5:0]                       stage_user;
  logic [STREAMS-1:0]                            ingress_wait;
  logic [STREAMS-1:0]                            flight_wait;
  logic [STREAMS-1:0]                            first_wait;

  // ORDER OF A USER'S WORDS
  // A user's next PSDU can start on another stream while the end of its last
  // one is still on its way. Its first word is held at lookup until the older
  // words of that user have left the other streams' ingress buffers, and then
  // until none of that user's words remain in their stages and queues. No word
  // of a later PSDU can enter those while the first word waits, so the second
  // test needs no age.
  //
  // The decision is registered to keep the compares out of the lookup. A word
  // new at the lookup therefore waits one cycle if it is a first word, and the
  // decision is taken on the values before this cycle's lookups, which can
  // only hold a word longer.
  ulrx_dispatch_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_user    (word_user),
    .word_first   (word_first),
    .held_valid   (held_valid),
    .held_user    (held_user),
    .held_first   (held_first),
    .taken        (taken),
    .word_take    (word_take),
    .ingress_wait (ingress_wait)
  );

  for (genvar n = 0; n < STREAMS; n++) begin : g_flight
    logic [STREAMS-1:0] other_holds;

    for (genvar a = 0; a < STREAMS; a++) begin : g_other
      if (a == n) begin : g_self
        assign other_holds[a] = 1'b0;
      end else begin : g_match
        logic [LANES-1:0][QUEUE_DEPTH-1:0] match;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
          for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
            assign match[l][i] = queue_occupied[a][l][i] & (queue_contents[a][l][i][37:32] == first_user[n]);
          end
        end

        assign other_holds[a] = (|match) | (stage_holds[a] & (stage_user[a] == first_user[n]));
      end
    end

    assign flight_wait[n] = |other_holds;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_wait[n] <= 1'b1;
      end else begin
        first_wait[n] <= (word_valid[n] & ~word_take[n]) ? ingress_wait[n] | flight_wait[n] : 1'b1;
      end
    end
  end

  // LOOKUP STAGE
  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    logic                  enable;
    logic                  tracked;
    logic                  opens;
    logic                  release_word;
    logic                  push;
    logic                  load;
    logic                  stage_valid;
    logic [1:0]            stage_lane;
    logic [ENTRY_BITS-1:0] stage_entry;
    logic                  stage_clk;
    logic                  drop;

    assign enable = binding[n][6];
    assign tracked = enable & (binding[n][3:0] < 4'(LANE_CONTEXTS));
    assign opens = word_first[n] & ~user_open[n] & tracked;
    assign release_word = word_last[n] & (user_open[n] | word_first[n]) & tracked;

    assign push = stage_valid & ~queue_full[n][stage_lane];
    assign word_take[n] = word_valid[n] & ~(word_first[n] & first_wait[n]) & (~stage_valid | push);
    assign load = word_take[n] & enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        opened[n] <= 1'b0;
        drop <= 1'b0;
        dropped_words[n] <= '0;
      end else begin
        stage_valid <= load | (stage_valid & ~push);
        opened[n] <= load & opens;

        // The drop is registered ahead of the count, which keeps the table
        // lookup out of the 32-bit increment.
        drop <= word_take[n] & ~enable;
        if (drop) begin
          dropped_words[n] <= dropped_words[n] + 1'b1;
        end
      end
    end

    ulrx_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_lane <= binding[n][5:4];
      stage_entry <= {release_word, binding[n][3:0], word_last[n], word_first[n], word_user[n], word_data[n]};
    end

    assign stage_holds[n] = stage_valid;
    assign stage_user[n] = stage_entry[37:32];
    assign opened_lane[n] = stage_lane;
    assign opened_context[n] = stage_entry[CONTEXT_LSB +: 4];

    // QUEUES
    for (genvar l = 0; l < LANES; l++) begin : g_queue
      assign queue_push[n][l] = push & (stage_lane == 2'(l));

      ulrx_dispatch_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (ENTRY_BITS)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push[n][l]),
        .push_entry (stage_entry),
        .pop        (queue_pop[n][l]),
        .has_word   (queue_has_word[n][l]),
        .full       (queue_full[n][l]),
        .head       (queue_head[n][l]),
        .occupied   (queue_occupied[n][l]),
        .contents   (queue_contents[n][l])
      );
    end
  end

  // LANE ARBITERS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [STREAMS-1:0]                 request;
    logic [STREAMS-1:0]                 grant;
    logic [1:0]                         priority_stream;
    logic                               lane_free;
    logic                               any_request;
    logic [STREAMS-1:0][ENTRY_BITS-1:0] heads;
    logic [ENTRY_BITS-1:0]              selected;
    logic [ENTRY_BITS-1:0]              lane_entry;
    logic                               lane_clk;

    for (genvar n = 0; n < STREAMS; n++) begin : g_request
      assign request[n] = queue_has_word[n][l];
      assign heads[n] = queue_head[n][l];
      assign queue_pop[n][l] = grant[n];
    end

    assign lane_free = ~lane_valid[l] | lane_ready[l];
    assign any_request = |request;

    // Round robin from the stream after the last one granted
    always_comb begin
      grant = '0;
      for (int offset = STREAMS - 1; offset >= 0; offset--) begin
        if (lane_free & request[2'(priority_stream + 2'(offset))]) begin
          grant = '0;
          grant[2'(priority_stream + 2'(offset))] = 1'b1;
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int n = 0; n < STREAMS; n++) begin
        selected = selected | ({ENTRY_BITS{grant[n]}} & heads[n]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[l] <= 1'b0;
        priority_stream <= '0;
      end else begin
        if (lane_free) begin
          lane_valid[l] <= any_request;
        end
        for (int n = 0; n < STREAMS; n++) begin
          if (grant[n]) begin
            priority_stream <= 2'(n + 1);
          end
        end
      end
    end

    ulrx_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_free & any_request),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_entry <= selected;
    end

    assign lane_data[l] = lane_entry[31:0];
    assign lane_user[l] = lane_entry[37:32];
    assign lane_first[l] = lane_entry[38];
    assign lane_last[l] = lane_entry[39];
    assign lane_context[l] = lane_entry[CONTEXT_LSB +: 4];
    assign released[l] = lane_valid[l] & lane_ready[l] & lane_entry[RELEASE_BIT];
    assign released_context[l] = lane_entry[CONTEXT_LSB +: 4];
  end

endmodule
