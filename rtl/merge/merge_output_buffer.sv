// Two-entry output buffer whose head drives the port from flops.
module merge_output_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             not_full
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [1:0]       occupancy;
  logic [1:0]       occupancy_next;

  // The ready pin advances the entries in its own cycle, so a line is
  // never lost or repeated when ready drops.
  assign pop = valid & ready;

  // Ready reaches only the head's gate, through one gate. The head also loads
  // while it is empty and ready is high, which shows only while valid is low.
  // The tail loads on every push behind a valid head, and is kept only when
  // the head stays. A push never meets a full tail, since push waits for
  // not_full.
  assign head_load = ready | (~valid & push);
  assign tail_load = push & valid;

  assign occupancy = {valid & tail_valid, valid ^ tail_valid};
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  // ENTRIES
  ulrx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (~rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  ulrx_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .reset       (~rst_n),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      tail_valid <= 1'b0;
      not_full   <= 1'b0;
    end else begin
      valid      <= occupancy_next != 2'd0;
      tail_valid <= occupancy_next == 2'd2;
      not_full   <= occupancy_next != 2'd2;
    end
  end

endmodule
