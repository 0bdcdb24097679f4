// Holds a first word until older words of its user leave the other streams' ingress buffers.
module ulrx_dispatch_order
  import ulrx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // INGRESS BUFFERS
  input  logic [STREAMS-1:0]        word_valid,
  input  logic [STREAMS-1:0][5:0]   word_user,
  input  logic [STREAMS-1:0]        word_first,
  input  logic [STREAMS-1:0]        held_valid,
  input  logic [STREAMS-1:0][5:0]   held_user,
  input  logic [STREAMS-1:0]        held_first,
  input  logic [STREAMS-1:0]        taken,        // youngest word came in last cycle
  input  logic [STREAMS-1:0]        word_take,

  output logic [STREAMS-1:0]        ingress_wait
);

  // Per stream and buffer entry, the lookups that each other stream must still
  // make before the entry's older words of the same user have left. A word that
  // came in during the same cycle is not older, so two first words of one user
  // taken together (a PHY error) never wait for each other.
  logic [STREAMS-1:0][STREAMS-1:0][1:0] main_wait;
  logic [STREAMS-1:0][STREAMS-1:0][1:0] held_wait;

  logic [STREAMS-1:0] main_older;
  logic [STREAMS-1:0] held_older;

  // OLDER ENTRIES
  for (genvar a = 0; a < STREAMS; a++) begin : g_older
    assign main_older[a] = word_valid[a] & ~(taken[a] & ~held_valid[a]);
    assign held_older[a] = held_valid[a] & ~taken[a];
  end

  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    logic                        new_in_main;
    logic                        new_in_held;
    logic [5:0]                  new_user;
    logic                        new_first;
    logic [STREAMS-1:0][1:0]     fresh;
    logic [STREAMS-1:0][1:0]     main_count;
    logic [STREAMS-1:0][1:0]     held_count;
    logic [STREAMS-1:0]          main_busy;

    // NEWLY TAKEN WORD
    assign new_in_main = taken[n] & ~held_valid[n];
    assign new_in_held = taken[n] & held_valid[n];
    assign new_user = held_valid[n] ? held_user[n] : word_user[n];
    assign new_first = held_valid[n] ? held_first[n] : word_first[n];

    for (genvar a = 0; a < STREAMS; a++) begin : g_other
      if (a == n) begin : g_self
        always_comb fresh[a] = 2'd0;
      end else begin : g_count
        always_comb begin
          if (~new_first) begin
            fresh[a] = 2'd0;
          end else if (held_older[a] & (held_user[a] == new_user)) begin
            fresh[a] = 2'd2;
          end else if (main_older[a] & (word_user[a] == new_user)) begin
            fresh[a] = 2'd1;
          end else begin
            fresh[a] = 2'd0;
          end
        end
      end

      assign main_count[a] = new_in_main ? fresh[a] : main_wait[n][a];
      assign held_count[a] = new_in_held ? fresh[a] : held_wait[n][a];
      assign main_busy[a] = main_count[a] != 2'd0;
    end

    assign ingress_wait[n] = |main_busy;

    // COUNT DOWN AND SHIFT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_wait[n] <= '0;
        held_wait[n] <= '0;
      end else begin
        for (int a = 0; a < STREAMS; a++) begin
          if (word_take[n]) begin
            main_wait[n][a] <= (held_valid[n] & (held_count[a] != 2'd0)) ? held_count[a] - 2'(word_take[a]) : 2'd0;
            held_wait[n][a] <= 2'd0;
          end else begin
            main_wait[n][a] <= (main_count[a] != 2'd0) ? main_count[a] - 2'(word_take[a]) : 2'd0;
            held_wait[n][a] <= (held_valid[n] & (held_count[a] != 2'd0)) ? held_count[a] - 2'(word_take[a]) : 2'd0;
          end
        end
      end
    end
  end

endmodule
