// Word queue from one stream to one lane.
module ulrx_dispatch_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 45
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             has_word,
  output logic             full,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] contents
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign has_word = count != '0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ulrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];
  assign contents = entry;

  // An entry holds a word when it lies fewer than count places after the head
  for (genvar i = 0; i < DEPTH; i++) begin : g_occupied
    logic [POINTER_BITS:0] distance;

    assign distance = (POINTER_BITS'(i) >= read_pointer) ? (POINTER_BITS + 1)'(i) - read_pointer : (POINTER_BITS + 1)'(i + DEPTH) - read_pointer;
    assign occupied[i] = distance < count;
  end

endmodule
