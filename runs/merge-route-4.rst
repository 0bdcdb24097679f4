merge-route-4: the merge routed in detail, to GDS and a whole sign-off run
==========================================================================

The global-route database of run merge-route-3 (frozen RTL 96af347, commit bbf4305) routed in detail again from its start, now on eight threads (``make merge-views`` at commit 7aa4d52, which sets ``ROUTE_THREADS_merge``), then finished, written to GDS and abstracted one corner a session. Run merge-route-3 had stopped in the fourth pass of the same route.

Detailed route
--------------

::

   iteration 0   Number of violations = 13416   38 minutes
   iteration 1   Number of violations = 2303    57 minutes
   iteration 2   Number of violations = 1627
   iteration 3   Number of violations = 157     30 minutes
   iteration 4   Number of violations = 1       21 minutes
   iteration 5   Number of violations = 1       2 minutes, one thread
   iteration 6   Number of violations = 0       16 minutes
   elapsed time = 03:41:48
   Found 0 net violations.   (antennas)

The last marker, left from iteration 4 to 6, was a short between a repair net and VDD on M3 at (38.79, 135.25) in the middle of the block (``5_route.drc.rpt-5.rpt``). The three hours and 42 minutes on eight threads follow from the crowding that run merge-grt-seq describes.

.. image:: ../doc/images/ulrx_merge_final.png

The routed merge, drawn by ``flow/image.py`` from ``6_final.def``.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - global route (merge-route-3)
     - extracted (flow report)
     - sign-off run merge-signoff-2
   * - setup WNS at SS
     - -100.1 ps
     - -85.1 ps, 23 endpoints
     - -85.1 ps, 51 endpoints
   * - hold WNS at FF
     - -31.7 ps
     - -25.3 ps, 41 endpoints
     - -25.3 ps, 18 endpoints
   * - clock mean at SS, skew
     - 335.4 ps, 102.5 ps
     - 320.6 ps, 86.0 ps
     -
   * - slew violations
     -
     - 29
     -

``scripts/check_targets.tcl`` on the final database gives 54.1% utilization against the specification's 52% within 2 points (a miss of 0.1 point), no SLVT cell, and a mean insertion of 320.6 ps at SS, 10.6 ps over the common 310 ps. The scan shift simulation passes both chains of the final database (3,156 and 3,150 flops, three runs each).

Sign-off
--------

The first whole run (merge-signoff-1) failed 13 checks only on pending rows under which nothing failed any more (equivalence, LVS, DRC, gate-level bench, crossings and the rest, written when the merge had no final netlist). The rows were removed, and the run was repeated as merge-signoff-2 at commit 1393a18::

   SIGNOFF OPEN ulrx_merge (not signed off): 23 passed; open: ir, slack, clocks, electrical

What stays open in both runs::

   fail setup/func/SS: -0.085101 ns, u_registers.address[8]_reg/QN to u_blockack.last_reg/D; 51 of 13195 endpoints miss
   fail hold/func/FF: -0.025298 ns, g_lane[2].u_landing.tail_tag[11]_reg/QN to u_blockack.g_session[23].record_user[1]_reg/SI; 18 of 13195 endpoints miss
   fail port_skew/func/SS/clk: 0.053526 ns (at most 0.05); 159 of 4128 port registers over
   fail slew/func/TT: 171.92 ps (at most 60), g_lane[0].u_landing.tail_context_hot[0]_reg/CLK; 37 of 6306 pins over
   fail slew/func/SS: 22 pins over; worst _27255_/A1 0.4473 ns (at most 0.32)
   fail drop/VDD: 1.13 % (at most 1), 7.91 mV at u_bsr.u_table.u_macro
   fail drop/VSS: 1.0051 % (at most 1), 7.04 mV at u_bsr.u_table.u_macro

Equivalence, LVS (metal traced to the cells' pins, as the kit has no deck), DRC, antennas, the gate-level bench, crossings, coverage and mutants pass. The hold misses are scan links from the landing bands into the block-ack session registers, which the ECO stage that the project does not yet have would mend with delay cells. The clock-pin slew is on landing-buffer registers at the end of long leaf wires from the bands. The IR drop peaks at the BSR table macro, measured from the merge's own M6 pins as ideal supplies; its cause is not yet examined.

What follows
------------

The merge's next build comes from the review's fixes (design review R4-1 and R4-2) with less crowding at global route (run merge-grt-seq), then an ECO stage for the last hold misses. Its insertion delay is to be compared with the lane's again (design review R4-3).
