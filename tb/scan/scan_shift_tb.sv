// Shift testbench that pushes a pseudo-random stream through every scan chain.
`timescale 1ps/1ps
module scan_shift_tb;

  `include "shift_setup.svh"

  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first [CHAINS];

  always #(PERIOD_PS / 2) clock = ~clock;

  // SHIFT
  // scan_in changes at the falling edge and scan_out is sampled a quarter
  // period before the rising edge, so both sides are far from the clock.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 ^ (32'h9e37_79b9 * (chain + 1));
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end else if (scan_out[chain] !== (sent[chain][cycle - chain_length(chain)] ^ chain_invert(chain))) begin
            wrong[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
      end
      #(PERIOD_PS - PERIOD_PS / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d checked %0d wrong %0d unknown %0d first %0d",
               chain, checked[chain], wrong[chain], unknown[chain], first[chain]);
    end
    $finish;
  end

endmodule
