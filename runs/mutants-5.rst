mutants-5: survivors of this pass's draws
=========================================

The sign-off runs of this pass (top-signoff-9 at 5f33198, merge-signoff-15 at c4043c4, lane-signoff-12 at bf57420) drew their mutants with the default seed. Every draw meets its bar (top 28 of 30 and 19 of 20, merge 28 of 30 and 20 of 20, lane 28 of 30 and 18 of 20). We worked each new survivor through the RTL and the Interface specification to find a test at the ports. None was written, and the bench is unchanged, so the figures stand as recorded.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - why no test catches it
   * - top 11 (all), ``u_reg_block.partition_rdata[91]`` stuck at 0
     - bit 27 of lane 2's read data on the register bus
     - Lane 2's registers are five read-only 32-bit counters, and bit 27 appears only after about 134 million events. A write's read data does carry the written bit, but the ring node returns the core's read data only for reads, and the next access overwrites it.
   * - top 94 (control), ``u_dispatch_table.visit_user[2]`` inverted in its increment
     - the scanner's visit order within each group of eight users (0, 5, 2, 7, 4, 1, 6, 3)
     - The scanner still visits all 64 users once every 64 cycles, which is all that the specification asks. A pending write of an odd user takes effect 4 cycles earlier or later within the round.
   * - top 20 (all), the core's reset state held off in the ring node's same-cycle completion term
     - a completion whose acknowledge reaches the ring node in the cycle that the response leaves, 6 ring cycles after the request
     - At 200 MHz on ``ring_clk`` that needs an acknowledge 15 to 20 ns after the request. The slowest seen in the ring, core-reset, bsr and blockack runs came after 8.9 ns, and a partition at its 8-cycle limit stays under 14 ns. Around a core reset the node clears the request and its done flag in both designs.
   * - merge 28 (all), ``u_page.queue_pop`` stuck at 0 in the ``page_ready`` term
     - ``page_ready`` rises one cycle later after a page leaves a full prefetch queue
     - The Interface specification (section Page allocation port) does not say when ``page_ready`` must be high, and a data line that finds no page may be dropped in both designs.
   * - merge 6, lane 4 (all), a gate's clock inverted
     - a record written at the falling edge of the same cycle with the same data
     - as in mutants-4: the next access reads it through the bypass, so no zero-delay run can tell the two apart
   * - lane 25 (all) and 91 (control)
     - a fragment number bit kept for one context, a line index bit in its increment
     - as in mutants-4: neither reaches a port of the top

The finding on top 20 rests on a monitored build of the bench that was deleted afterwards. Whether the Interface specification should fix the cycle in which ``page_ready`` rises is open.
