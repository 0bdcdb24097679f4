merge-grt-seq: where the merge's global-route stage loses its setup repair
=========================================================================

Scratch runs of the merge's global-route stage, three threads, on the clock-tree database of the trial in run merge-route-3 (frozen RTL 96af347 with ``head_context_hot`` on the free clock and the tag's status bit out of the bands, not committed). The stage's steps were run one at a time, with the worst slack noted after each, in three variants of ``flow/global_route.tcl`` (scratch scripts, not kept in the project).

Findings
--------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - slew and cap violations
   * - global route
     - -146.8
     - -3.9
     - 78 / 0
   * - repair_design
     - -146.8
     - -3.9
     - 0 / 0
   * - setup repair
     - -10.3
     - -3.9
     - 0 / 0
   * - hold repair (99 buffers)
     - -10.3
     - +10.0
     - 0 / 0
   * - detailed placement (max 7.3 um) and incremental global route
     - -214.1
     - -31.7
     - 6 / 1
   * - second setup repair
     - -6.7
     - -31.7
     - 0 / 0
   * - detailed placement and incremental global route
     - -62.5
     - -31.7
     - 69 / 0

Hold repair costs no setup slack. Run merge-route-3 put about 160 ps of the fall on hold repair, from a comparison of two whole stages; that attribution was wrong. The whole fall comes with the new global route after repair. After it the worst path ends in a 48.5 fF wire with 656 ps of slew into lane 0's head clock gate::

   1025.7 v _35332_/Y (OR2x2_ASAP7_75t_L)       48.5 fF
   1242.0 v g_lane[0].u_landing.u_head_gate.u_icg/ENA    656.0 ps slew
   -214.1   slack (VIOLATED)

Two more variants replaced the incremental route with a full second global route, the second with ``-critical_nets_percentage 10``. Both gave exactly the same figures: -10.3 ps after repair, -212.6 ps after the second route (46 slew violations), -2.5 ps after a second repair. The router also drops the non-default rule of the clock nets in the merge to relieve congestion (``GRT-0273 Disabled NDR (to reduce congestion)``), so each new route moves the clock tree too.

Diagnosis
---------

Each global route of the merge detours a different set of nets, and repair can only mend the detours of the route it sees. The merge's global route runs with M3 at 66% of its adjusted capacity (run merge-route-3), and the router goes round the crowded g-cells. The cause is the merge's congestion, not the order of the repair steps.

What follows
------------

The next build of the merge needs less crowding before the repair sequence can hold its slack: lower placement density near the landing bands and the block-ack banks, and layer adjustments judged by the stability of the route after repair, not only by overflow. The third variant was stopped before its last route to free its cores. Nothing from these runs is in the flow yet.
