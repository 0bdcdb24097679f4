lane-route-2 and lane-signoff-1: the lane to GDS and its first whole sign-off run
===================================================================================

Runs of ``make lane-views`` at commit 0dc463c (flow) on the RTL of 83902a3, four threads up to global route and eight in detailed route, then ``signoff run signoff/ulrx_lane.toml -j 3`` on the result. This is the first partition to reach GDS.

Scan chains in leaf order
-------------------------

The chains are now stitched twice: by location after placement, so that the placed database can be checked, and again after the clock tree in the order of its leaves (``flow/scan_restitch.tcl``). Each chain keeps a leaf's flops together and takes the nearest flop next::

   scan chain 0: 2530 flops on 434 leaves
   scan chain 1: 2516 flops on 393 leaves
   scan chains traced: 5046 flops

.. list-table::
   :header-rows: 1

   * - figure
     - lane-grt-1 (chains by location)
     - lane-route-2 (chains by leaf)
   * - hold buffers at the clock tree
     - about 9,600
     - 2,664
   * - cells at global route
     - 29,654
     - 22,310
   * - setup WNS at SS, global route
     - -8.2 ps
     - -7.1 ps (26 endpoints, -69.8 ps TNS)
   * - hold WNS at FF, global route
     - +6.4 ps
     - +7.6 ps
   * - overflow
     - 0
     - 0

The lane's ``out_`` pins moved to M6 beside its ``in_`` pins, so that in a mirrored copy every pin lands on the top's M6 tracks (run top-grt-1 found the M6 pins 8 nm off track).

Detailed route
--------------

Detailed route took 58 minutes on eight threads and ended clean::

   iteration 0   Completing 100% with 5631 violations
   iteration 1   Completing 100% with 703 violations
   iteration 2   Number of violations = 589
   iteration 3   Number of violations = 17
   ...           Number of violations = 0

After extraction the lane has +2.7 ps of setup at SS and +5.3 ps of hold at FF, with a mean insertion delay of 272.8 ps at SS (target 275) and 30.5 ps of skew at the registers.

Sign-off
--------

The whole run took about 26 minutes. Every check of layout, timing, power and function passed: equivalence, gate-level simulation of both netlists from random starts, crossings, placement, macros, grid, routing, antennas, DRC (0 beyond the stock cells' markers), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), parasitics, setup and hold in func and shift at SS, TT and FF, clocks and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +2.7 ps
   * - hold slack, func FF
     - +5.3 ps
   * - clock skew
     - 30.5 ps
   * - port skew
     - 16.4 ps
   * - IR drop, worst rail
     - 6.0 mV (0.86%, limit 1.0%)
   * - power (typical, workload run)
     - 12.5 mW, 5.7 mW of it in the two banks
   * - utilization
     - 54.1%
   * - SLVT share
     - 0%

Three items failed:

- ``electrical/port_buffers``: ten inputs reach logic with no buffer between (``in_context[3]``, ``in_valid``, ``reg_addr[3]``, ``reg_addr[4]``, ``reg_addr[10]`` and five more). The floorplan stage removes the synthesis buffers, and placement repair buffers long nets only. The placement stage must buffer every input, which means a new pass from placement.
- ``mutants``: 13 of 30 and 10 of 20 in control were caught, because the lane's design description gave the bench's workload run only. With all twelve runs the draw catches 25 of 30 (bar 26) and passes control (run mutants-4 answers the survivors).
- ``record``: no row in ``runs/signoff.csv`` yet.

Tried and dropped: an ECO stage on the routed lane (port buffers and hold repair on extracted parasitics, incremental global route, then detailed route). Its edits were small (11 port buffers, 58 hold buffers, 137 nets to reroute), but the detailed router saw 310,824 violations at 40% of its first pass and was stopped. It is not part of the flow.
