// Page prefetch queue and the page state of every lane context.
module merge_page
  import ulrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // page allocation port
  input  logic                    page_valid,
  output logic                    page_ready,
  input  logic [11:0]             page_id,

  // lane heads and grants
  input  logic [LANES-1:0][LANE_CONTEXTS-1:0] head_context_hot,
  input  logic [LANES-1:0][5:0]   head_user,
  input  logic [LANES-1:0][9:0]   head_index,
  input  logic [LANES-1:0]        data_grant,
  input  logic [LANES-1:0]        status_grant,
  output logic [LANES-1:0]        segment_needed,

  // granted data line
  output logic                    line_write,
  output logic [18:0]             line_address,

  // segment descriptor of the granted data line
  output logic                    segment_write,
  output logic [5:0]              segment_user,
  output logic [11:0]             segment_page,
  output logic [6:0]              segment_first_line,

  // final descriptor of the granted status line
  output logic                    final_write,
  output logic [5:0]              final_user,
  output logic                    final_have_page,
  output logic                    final_full,
  output logic [11:0]             final_page,
  output logic [6:0]              final_offset,
  output logic [6:0]              final_segment_start,
  output logic                    final_dropped
);

  localparam int QUEUE_DEPTH = 4;

  // CONTEXT STATE
  logic [LANES-1:0][LANE_CONTEXTS-1:0]       have_page;
  logic [LANES-1:0][LANE_CONTEXTS-1:0]       full;            // last line written, segment still open
  logic [LANES-1:0][LANE_CONTEXTS-1:0]       dropping;
  logic [LANES-1:0][LANE_CONTEXTS-1:0][11:0] page;
  logic [LANES-1:0][LANE_CONTEXTS-1:0][6:0]  offset;          // next free line
  logic [LANES-1:0][LANE_CONTEXTS-1:0][6:0]  segment_start;

  // PAGE QUEUE
  logic [11:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        page_available;
  logic [11:0] queue_head;
  logic [QUEUE_DEPTH-1:0] queue_write_select;     // entry of the next push, none while page_ready is low

  // HEAD VIEWS
  logic [LANES-1:0]        view_have_page;
  logic [LANES-1:0]        view_full;
  logic [LANES-1:0]        view_dropping;
  logic [LANES-1:0][11:0]  view_page;
  logic [LANES-1:0][6:0]   view_offset;
  logic [LANES-1:0][6:0]   view_segment_start;
  logic [LANES-1:0]        first_line;
  logic [LANES-1:0]        dropping_now;
  logic [LANES-1:0]        needs_page;
  logic [LANES-1:0]        take_page;
  logic [LANES-1:0]        drop;
  logic [LANES-1:0][18:0]  address;

  for (genvar k = 0; k < LANES; k++) begin : g_view
    logic [LANE_CONTEXTS-1:0] hot;
    logic                     lane_have_page;
    logic                     lane_full;
    logic                     lane_dropping;
    logic [11:0]              lane_page;
    logic [6:0]               lane_offset;
    logic [6:0]               lane_segment_start;

    assign hot = head_context_hot[k];

    // Record of the head's context
    always_comb begin
      lane_have_page = 1'b0;
      lane_full = 1'b0;
      lane_dropping = 1'b0;
      lane_page = '0;
      lane_offset = '0;
      lane_segment_start = '0;
      for (int c = 0; c < LANE_CONTEXTS; c++) begin
        lane_have_page = lane_have_page | (hot[c] & have_page[k][c]);
        lane_full = lane_full | (hot[c] & full[k][c]);
        lane_dropping = lane_dropping | (hot[c] & dropping[k][c]);
        lane_page = lane_page | (page[k][c] & {12{hot[c]}});
        lane_offset = lane_offset | (offset[k][c] & {7{hot[c]}});
        lane_segment_start = lane_segment_start | (segment_start[k][c] & {7{hot[c]}});
      end
    end

    assign view_have_page[k] = lane_have_page;
    assign view_full[k] = lane_full;
    assign view_dropping[k] = lane_dropping;
    assign view_page[k] = lane_page;
    assign view_offset[k] = lane_offset;
    assign view_segment_start[k] = lane_segment_start;

    // DATA LINE DECISIONS
    assign first_line[k] = head_index[k] == 10'd0;
    assign dropping_now[k] = view_dropping[k] & ~first_line[k];
    assign needs_page[k] = ~view_have_page[k] | view_full[k];
    assign take_page[k] = ~dropping_now[k] & needs_page[k] & page_available;
    assign drop[k] = dropping_now[k] | (needs_page[k] & ~page_available);
    assign address[k] = take_page[k] ? {queue_head, 7'd0} : {view_page[k], view_offset[k]};
  end

  assign segment_needed = view_full;

  always_comb begin
    line_address = '0;
    for (int k = 0; k < LANES; k++) begin
      line_address = line_address | (address[k] & {19{data_grant[k]}});
    end
  end

  assign line_write = |(data_grant & ~drop);
  assign queue_pop = |(data_grant & take_page);

  // DESCRIPTOR FIELDS
  logic [LANES-1:0] segment_lane;

  assign segment_lane = data_grant & segment_needed;
  assign segment_write = |segment_lane;
  assign final_write = |status_grant;

  always_comb begin
    segment_user = '0;
    segment_page = '0;
    segment_first_line = '0;
    final_user = '0;
    final_have_page = 1'b0;
    final_full = 1'b0;
    final_page = '0;
    final_offset = '0;
    final_segment_start = '0;
    final_dropped = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      segment_user = segment_user | (head_user[k] & {6{segment_lane[k]}});
      segment_page = segment_page | (view_page[k] & {12{segment_lane[k]}});
      segment_first_line = segment_first_line | (view_segment_start[k] & {7{segment_lane[k]}});
      final_user = final_user | (head_user[k] & {6{status_grant[k]}});
      final_have_page = final_have_page | (view_have_page[k] & status_grant[k]);
      final_full = final_full | (view_full[k] & status_grant[k]);
      final_page = final_page | (view_page[k] & {12{status_grant[k]}});
      final_offset = final_offset | (view_offset[k] & {7{status_grant[k]}});
      final_segment_start = final_segment_start | (view_segment_start[k] & {7{status_grant[k]}});
      // The status tag's index is the MPDU's number of data lines, and an
      // MPDU without data lines never inherits the flag of the one before.
      final_dropped = final_dropped | (view_dropping[k] & ~first_line[k] & status_grant[k]);
    end
  end

  // NEXT RECORD OF EACH LANE
  // A lane has one line granted per cycle at most, so the next record is
  // built once per lane and loaded into the one context whose gate opens.
  // Reset clears the flags the same way, while every gate is open.
  logic [LANES-1:0]       next_have_page;
  logic [LANES-1:0]       next_full;
  logic [LANES-1:0]       next_dropping;
  logic [LANES-1:0][11:0] next_page;
  logic [LANES-1:0][6:0]  next_offset;
  logic [LANES-1:0][6:0]  next_segment_start;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      next_have_page[k] = view_have_page[k];
      next_full[k] = view_full[k];
      next_dropping[k] = view_dropping[k];
      next_page[k] = view_page[k];
      next_offset[k] = view_offset[k];
      next_segment_start[k] = view_segment_start[k];
      if (data_grant[k]) begin
        if (take_page[k]) begin
          next_have_page[k] = 1'b1;
          next_full[k] = 1'b0;
          next_dropping[k] = 1'b0;
          next_page[k] = queue_head;
          next_offset[k] = 7'd1;
          next_segment_start[k] = 7'd0;
        end else if (drop[k]) begin
          next_have_page[k] = 1'b0;
          next_full[k] = 1'b0;
          next_dropping[k] = 1'b1;
        end else begin
          next_full[k] = view_offset[k] == 7'(PAGE_LINES - 1);
          next_dropping[k] = 1'b0;
          next_offset[k] = view_offset[k] + 7'd1;
        end
      end else if (view_full[k]) begin
        next_have_page[k] = 1'b0;
        next_full[k] = 1'b0;
      end else begin
        next_segment_start[k] = view_offset[k];
      end
      if (!rst_n) begin
        next_have_page[k] = 1'b0;
        next_full[k] = 1'b0;
        next_dropping[k] = 1'b0;
      end
    end
  end

  // CONTEXT RECORDS
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar c = 0; c < LANE_CONTEXTS; c++) begin : g_context
      logic        context_clk;
      logic        record_have_page;
      logic        record_full;
      logic        record_dropping;
      logic [11:0] record_page;
      logic [6:0]  record_offset;
      logic [6:0]  record_segment_start;

      ulrx_clock_gate u_gate (
        .clk         (clk),
        .enable      ((data_grant[k] | status_grant[k]) & head_context_hot[k][c]),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (context_clk)
      );

      always_ff @(posedge context_clk) begin
        record_have_page     <= next_have_page[k];
        record_full          <= next_full[k];
        record_dropping      <= next_dropping[k];
        record_page          <= next_page[k];
        record_offset        <= next_offset[k];
        record_segment_start <= next_segment_start[k];
      end

      assign have_page[k][c] = record_have_page;
      assign full[k][c] = record_full;
      assign dropping[k][c] = record_dropping;
      assign page[k][c] = record_page;
      assign offset[k][c] = record_offset;
      assign segment_start[k][c] = record_segment_start;
    end
  end

  // PAGE QUEUE
  assign queue_push = page_valid & page_ready;
  assign page_available = queue_count != 3'd0;
  assign queue_head = queue[queue_read_pointer];
  // The pop arrives late in the cycle and only selects between results.
  logic [2:0] queue_count_pushed;
  logic       queue_full_unless_pop;

  assign queue_count_pushed = queue_count + {2'd0, queue_push};
  assign queue_count_next = queue_pop ? queue_count_pushed - 3'd1 : queue_count_pushed;
  assign queue_full_unless_pop = queue_count_pushed == 3'(QUEUE_DEPTH);

  // The write select is registered, so that page_valid reaches each entry
  // through one gate. It equals page_ready and the decoded write pointer in
  // every cycle.
  logic [QUEUE_DEPTH-1:0] select_if_push;
  logic [QUEUE_DEPTH-1:0] select_if_idle;
  logic [1:0]             pointer_after_push;

  assign pointer_after_push = queue_write_pointer + 2'd1;
  assign select_if_push = (queue_count + 3'd1 != 3'(QUEUE_DEPTH)) | queue_pop ? QUEUE_DEPTH'(1) << pointer_after_push : '0;
  assign select_if_idle = (queue_count != 3'(QUEUE_DEPTH)) | queue_pop ? QUEUE_DEPTH'(1) << queue_write_pointer : '0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (page_valid & queue_write_select[entry]) begin
        queue[entry] <= page_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
      page_ready          <= 1'b0;
      queue_write_select  <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {1'b0, queue_push};
      queue_read_pointer  <= queue_read_pointer + {1'b0, queue_pop};
      queue_count         <= queue_count_next;
      page_ready          <= ~queue_full_unless_pop | queue_pop;
      queue_write_select  <= queue_push ? select_if_push : select_if_idle;
    end
  end

endmodule
