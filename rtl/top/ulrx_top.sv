// Top level of the receive block.
module ulrx_top
  import ulrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // PHY STREAMS
  input  logic         phy0_valid,
  output logic         phy0_ready,
  input  logic [31:0]  phy0_data,
  input  logic [5:0]   phy0_user,
  input  logic         phy0_first,
  input  logic         phy0_last,

  input  logic         phy1_valid,
  output logic         phy1_ready,
  input  logic [31:0]  phy1_data,
  input  logic [5:0]   phy1_user,
  input  logic         phy1_first,
  input  logic         phy1_last,

  input  logic         phy2_valid,
  output logic         phy2_ready,
  input  logic [31:0]  phy2_data,
  input  logic [5:0]   phy2_user,
  input  logic         phy2_first,
  input  logic         phy2_last,

  input  logic         phy3_valid,
  output logic         phy3_ready,
  input  logic [31:0]  phy3_data,
  input  logic [5:0]   phy3_user,
  input  logic         phy3_first,
  input  logic         phy3_last,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // SHARED BUFFER WRITE
  output logic         buf_wr_valid,
  input  logic         buf_wr_ready,
  output logic [18:0]  buf_wr_addr,
  output logic [127:0] buf_wr_data,

  // PAGE ALLOCATION
  input  logic         page_valid,
  output logic         page_ready,
  input  logic [11:0]  page_id,

  // DESCRIPTORS
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  // BLOCK-ACK READ
  input  logic         ba_req_valid,
  output logic         ba_req_ready,
  input  logic [5:0]   ba_req_session,
  input  logic [2:0]   ba_req_line,
  output logic         ba_resp_valid,
  output logic [127:0] ba_resp_data,
  output logic [11:0]  ba_resp_start,

  // PASS-THROUGH
  input  logic [543:0] txrd_in,
  output logic [543:0] txrd_out,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  logic                       core_sync_rst_n;
  logic                       ring_sync_rst_n;
  logic [LANES-1:0]           lane_rst_n;
  logic                       merge_rst_n;
  logic                       top_rst_n;

  logic [STREAMS-1:0]         phy_valid;
  logic [STREAMS-1:0]         phy_ready;
  logic [STREAMS-1:0][31:0]   phy_data;
  logic [STREAMS-1:0][5:0]    phy_user;
  logic [STREAMS-1:0]         phy_first;
  logic [STREAMS-1:0]         phy_last;

  logic [STREAMS-1:0]         word_valid;
  logic [STREAMS-1:0]         word_take;
  logic [STREAMS-1:0][31:0]   word_data;
  logic [STREAMS-1:0][5:0]    word_user;
  logic [STREAMS-1:0]         word_first;
  logic [STREAMS-1:0]         word_last;
  logic [STREAMS-1:0]         held_valid;
  logic [STREAMS-1:0][5:0]    held_user;
  logic [STREAMS-1:0]         held_first;
  logic [STREAMS-1:0]         taken;
  logic [STREAMS-1:0][5:0]    first_user;

  logic [STREAMS-1:0][6:0]    binding;
  logic [STREAMS-1:0]         user_open;
  logic [STREAMS-1:0]         opened;
  logic [STREAMS-1:0][1:0]    opened_lane;
  logic [STREAMS-1:0][3:0]    opened_context;
  logic [LANES-1:0]           released;
  logic [LANES-1:0][3:0]      released_context;
  logic [STREAMS-1:0][31:0]   dropped_words;

  logic [LANES-1:0]           lane_in_valid;
  logic [LANES-1:0]           lane_in_ready;
  logic [LANES-1:0][31:0]     lane_in_data;
  logic [LANES-1:0][5:0]      lane_in_user;
  logic [LANES-1:0][3:0]      lane_in_context;
  logic [LANES-1:0]           lane_in_first;
  logic [LANES-1:0]           lane_in_last;

  logic [LANES-1:0]           lane_out_valid;
  logic [LANES-1:0][20:0]     lane_out_tag;
  logic [LANES-1:0][127:0]    lane_out_data;
  logic [LANES-1:0]           lane_out_credit;

  logic                       ring_request;
  logic                       ring_write;
  logic [15:0]                ring_address;
  logic [31:0]                ring_wdata;
  logic                       acknowledge;
  logic [31:0]                read_data;
  logic                       ring_ready;

  logic                       top_valid;
  logic                       top_write;
  logic [11:0]                top_address;
  logic [6:0]                 top_wdata;
  logic [31:0]                table_value;

  logic [LANES:0]             reg_valid;
  logic [LANES:0]             reg_write;
  logic [LANES:0][11:0]       reg_addr;
  logic [LANES:0][31:0]       reg_wdata;
  logic [LANES:0]             reg_done;
  logic [LANES:0][31:0]       reg_rdata;

  logic [543:0]               txrd_middle;
  logic [2*LANES-1:0]         lane_scan_out;
  logic [1:0]                 merge_scan_out;

  // RESETS
  ulrx_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  ulrx_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (scan_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Equal depth for every destination, so all leave reset in one cycle
  ulrx_reset_pipeline u_lane0_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (lane_rst_n[0])
  );

  ulrx_reset_pipeline u_lane1_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (lane_rst_n[1])
  );

  ulrx_reset_pipeline u_lane2_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (lane_rst_n[2])
  );

  ulrx_reset_pipeline u_lane3_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (lane_rst_n[3])
  );

  ulrx_reset_pipeline u_merge_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (merge_rst_n)
  );

  ulrx_reset_pipeline u_top_reset_pipeline (
    .clk        (clk),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (top_rst_n)
  );

  // PHY INGRESS
  assign phy_valid = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};
  assign phy_data = {phy3_data, phy2_data, phy1_data, phy0_data};
  assign phy_user = {phy3_user, phy2_user, phy1_user, phy0_user};
  assign phy_first = {phy3_first, phy2_first, phy1_first, phy0_first};
  assign phy_last = {phy3_last, phy2_last, phy1_last, phy0_last};
  assign {phy3_ready, phy2_ready, phy1_ready, phy0_ready} = phy_ready;

  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    ulrx_phy_ingress u_phy_ingress (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .phy_valid  (phy_valid[n]),
      .phy_ready  (phy_ready[n]),
      .phy_data   (phy_data[n]),
      .phy_user   (phy_user[n]),
      .phy_first  (phy_first[n]),
      .phy_last   (phy_last[n]),
      .word_valid (word_valid[n]),
      .word_take  (word_take[n]),
      .word_data  (word_data[n]),
      .word_user  (word_user[n]),
      .word_first (word_first[n]),
      .word_last  (word_last[n]),
      .held_valid (held_valid[n]),
      .held_user  (held_user[n]),
      .held_first (held_first[n]),
      .taken      (taken[n]),
      .first_user (first_user[n])
    );
  end

  // DISPATCH
  ulrx_dispatch_table u_dispatch_table (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .write            (top_valid & top_write & (top_address[11:6] == 6'd0)),
    .write_user       (top_address[5:0]),
    .write_value      (top_wdata),
    .read_user        (top_address[5:0]),
    .read_value       (table_value),
    .lookup           (word_take),
    .lookup_user      (word_user),
    .lookup_first     (word_first),
    .lookup_last      (word_last),
    .binding          (binding),
    .user_open        (user_open),
    .opened           (opened),
    .opened_lane      (opened_lane),
    .opened_context   (opened_context),
    .released         (released),
    .released_context (released_context)
  );

  ulrx_dispatch_xbar u_dispatch_xbar (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_take        (word_take),
    .word_data        (word_data),
    .word_user        (word_user),
    .word_first       (word_first),
    .word_last        (word_last),
    .held_valid       (held_valid),
    .held_user        (held_user),
    .held_first       (held_first),
    .taken            (taken),
    .first_user       (first_user),
    .binding          (binding),
    .user_open        (user_open),
    .opened           (opened),
    .opened_lane      (opened_lane),
    .opened_context   (opened_context),
    .released         (released),
    .released_context (released_context),
    .dropped_words    (dropped_words),
    .lane_valid       (lane_in_valid),
    .lane_ready       (lane_in_ready),
    .lane_data        (lane_in_data),
    .lane_user        (lane_in_user),
    .lane_context     (lane_in_context),
    .lane_first       (lane_in_first),
    .lane_last        (lane_in_last)
  );

  // REGISTER RING
  ulrx_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_ready      (ring_ready),
    .request         (ring_request),
    .request_write   (ring_write),
    .request_address (ring_address),
    .request_wdata   (ring_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  ulrx_reg_block u_reg_block (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .ring_request  (ring_request),
    .ring_write    (ring_write),
    .ring_address  (ring_address),
    .ring_wdata    (ring_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .ring_ready    (ring_ready),
    .top_valid     (top_valid),
    .top_write     (top_write),
    .top_address   (top_address),
    .top_wdata     (top_wdata),
    .table_value   (table_value),
    .dropped_words (dropped_words),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  // LANES
  ulrx_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .reg_valid  (reg_valid[0]),
    .reg_write  (reg_write[0]),
    .reg_addr   (reg_addr[0]),
    .reg_wdata  (reg_wdata[0]),
    .reg_done   (reg_done[0]),
    .reg_rdata  (reg_rdata[0]),
    .in_valid   (lane_in_valid[0]),
    .in_ready   (lane_in_ready[0]),
    .in_data    (lane_in_data[0]),
    .in_user    (lane_in_user[0]),
    .in_context (lane_in_context[0]),
    .in_first   (lane_in_first[0]),
    .in_last    (lane_in_last[0]),
    .out_valid  (lane_out_valid[0]),
    .out_tag    (lane_out_tag[0]),
    .out_data   (lane_out_data[0]),
    .out_credit (lane_out_credit[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (lane_scan_out[1:0])
  );

  ulrx_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .reg_valid  (reg_valid[1]),
    .reg_write  (reg_write[1]),
    .reg_addr   (reg_addr[1]),
    .reg_wdata  (reg_wdata[1]),
    .reg_done   (reg_done[1]),
    .reg_rdata  (reg_rdata[1]),
    .in_valid   (lane_in_valid[1]),
    .in_ready   (lane_in_ready[1]),
    .in_data    (lane_in_data[1]),
    .in_user    (lane_in_user[1]),
    .in_context (lane_in_context[1]),
    .in_first   (lane_in_first[1]),
    .in_last    (lane_in_last[1]),
    .out_valid  (lane_out_valid[1]),
    .out_tag    (lane_out_tag[1]),
    .out_data   (lane_out_data[1]),
    .out_credit (lane_out_credit[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (lane_scan_out[3:2])
  );

  ulrx_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .reg_valid  (reg_valid[2]),
    .reg_write  (reg_write[2]),
    .reg_addr   (reg_addr[2]),
    .reg_wdata  (reg_wdata[2]),
    .reg_done   (reg_done[2]),
    .reg_rdata  (reg_rdata[2]),
    .in_valid   (lane_in_valid[2]),
    .in_ready   (lane_in_ready[2]),
    .in_data    (lane_in_data[2]),
    .in_user    (lane_in_user[2]),
    .in_context (lane_in_context[2]),
    .in_first   (lane_in_first[2]),
    .in_last    (lane_in_last[2]),
    .out_valid  (lane_out_valid[2]),
    .out_tag    (lane_out_tag[2]),
    .out_data   (lane_out_data[2]),
    .out_credit (lane_out_credit[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (lane_scan_out[5:4])
  );

  ulrx_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .reg_valid  (reg_valid[3]),
    .reg_write  (reg_write[3]),
    .reg_addr   (reg_addr[3]),
    .reg_wdata  (reg_wdata[3]),
    .reg_done   (reg_done[3]),
    .reg_rdata  (reg_rdata[3]),
    .in_valid   (lane_in_valid[3]),
    .in_ready   (lane_in_ready[3]),
    .in_data    (lane_in_data[3]),
    .in_user    (lane_in_user[3]),
    .in_context (lane_in_context[3]),
    .in_first   (lane_in_first[3]),
    .in_last    (lane_in_last[3]),
    .out_valid  (lane_out_valid[3]),
    .out_tag    (lane_out_tag[3]),
    .out_data   (lane_out_data[3]),
    .out_credit (lane_out_credit[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (lane_scan_out[7:6])
  );

  // MERGE
  ulrx_merge u_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .reg_valid      (reg_valid[LANES]),
    .reg_write      (reg_write[LANES]),
    .reg_addr       (reg_addr[LANES]),
    .reg_wdata      (reg_wdata[LANES]),
    .reg_done       (reg_done[LANES]),
    .reg_rdata      (reg_rdata[LANES]),
    .lane0_valid    (lane_out_valid[0]),
    .lane0_tag      (lane_out_tag[0]),
    .lane0_data     (lane_out_data[0]),
    .lane0_credit   (lane_out_credit[0]),
    .lane1_valid    (lane_out_valid[1]),
    .lane1_tag      (lane_out_tag[1]),
    .lane1_data     (lane_out_data[1]),
    .lane1_credit   (lane_out_credit[1]),
    .lane2_valid    (lane_out_valid[2]),
    .lane2_tag      (lane_out_tag[2]),
    .lane2_data     (lane_out_data[2]),
    .lane2_credit   (lane_out_credit[2]),
    .lane3_valid    (lane_out_valid[3]),
    .lane3_tag      (lane_out_tag[3]),
    .lane3_data     (lane_out_data[3]),
    .lane3_credit   (lane_out_credit[3]),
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (merge_scan_out)
  );

  // PASS-THROUGH BUS
  ulrx_txrd_station u_txrd_north (
    .clk      (clk),
    .data_in  (txrd_in),
    .data_out (txrd_middle)
  );

  ulrx_txrd_station u_txrd_south (
    .clk      (clk),
    .data_in  (txrd_middle),
    .data_out (txrd_out)
  );

  // SCAN
  // Chains 10 to 12 run through the top's own flops and are stitched after
  // synthesis, so their ports are left open here.
  assign scan_out = {3'b000, merge_scan_out, lane_scan_out};

endmodule
