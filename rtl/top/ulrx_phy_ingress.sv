// Registered skid buffer for one PHY stream at the west edge.
module ulrx_phy_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PHY STREAM
  input  logic        phy_valid,
  output logic        phy_ready,
  input  logic [31:0] phy_data,
  input  logic [5:0]  phy_user,
  input  logic        phy_first,
  input  logic        phy_last,

  // TO DISPATCH
  output logic        word_valid,
  input  logic        word_take,
  output logic [31:0] word_data,
  output logic [5:0]  word_user,
  output logic        word_first,
  output logic        word_last,

  // FOR THE ORDER OF A USER'S WORDS
  output logic        held_valid,
  output logic [5:0]  held_user,
  output logic        held_first,
  output logic        taken,
  output logic [5:0]  first_user      // user of a first word at the lookup, else zero
);

  localparam int WORD_BITS = 40;

  logic                 accept;
  logic                 main_free;
  logic                 main_load;
  logic                 skid_load;
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic [WORD_BITS-1:0] phy_word;
  logic [WORD_BITS-1:0] main_word;
  logic [WORD_BITS-1:0] skid_word;
  logic                 main_clk;
  logic                 skid_clk;

  assign phy_word = {phy_last, phy_first, phy_user, phy_data};
  assign accept = phy_valid & phy_ready;

  // CONTROL
  assign main_free = ~word_valid | word_take;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = skid_load | (skid_valid & ~main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      phy_ready <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (main_free) begin
        word_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      phy_ready <= ~skid_valid_next;
      taken <= accept;
    end
  end

  // DATA
  ulrx_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  ulrx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : phy_word;
  end

  // A copy of the user for the order compares, which keeps their load off the
  // table lookup. Holding zero for other words keeps it a flop of its own.
  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      first_user <= skid_word[38] ? skid_word[37:32] : 6'd0;
    end else begin
      first_user <= phy_first ? phy_user : 6'd0;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= phy_word;
  end

  assign {word_last, word_first, word_user, word_data} = main_word;
  assign held_valid = skid_valid;
  assign held_user = skid_word[37:32];
  assign held_first = skid_word[38];

endmodule
