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

Congestion beside the staging banks
-----------------------------------

The two banks stand side by side against the lane's west edge, so every wire between the ``in_`` pins, the west bank and the logic must cross the east bank on M5 or M6 or go round it. We measured the routed lane of lane-route-2 to see whether the bank side forms a wall. ``flow/congestion_map.py`` reads the final DEF and, in bins of 2.7 um, divides the signal wire length on each layer from M2 to M6 by the track length left free in the bin. The free track length is the bin's area over the layer's pitch, less the supply straps and the obstructions of the banks and the flops, each widened by the space a neighbouring wire needs. Via landing pads are not counted. The map took 35 seconds on one thread::

   $PYTHON_EXE flow/congestion_map.py build/ulrx_lane/6_final.def doc/images/ulrx_lane_congestion.png lane-route-2

The regions are exact rectangles. The banks cover x = 0.54 to 17.26 um and 21.58 to 38.30 um, and the gap lies between them. The east band runs from the east bank's edge at 38.30 um to 48.30 um over the full height, and the rest of the logic from there to the east edge. The hottest bin of a region is taken among the bins whose centre lies in it.

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - hottest bin (x, y in um)
   * - over the banks
     - blocked
     - blocked
     - blocked
     - 0.0%
     - 14.6%
     - 39.8% on M6 at (23.0, 9.4)
   * - between the banks
     - 0.0%
     - 0.2%
     - 0.8%
     - 1.7%
     - 24.9%
     - 39.8% on M6 at (20.2, 9.4)
   * - east band, 10 um
     - 17.8%
     - 23.3%
     - 22.6%
     - 3.9%
     - 12.8%
     - 71.1% on M4 at (44.5, 74.2)
   * - rest of the logic
     - 19.7%
     - 21.5%
     - 22.0%
     - 3.2%
     - 2.5%
     - 69.1% on M4 at (79.7, 33.8)

The hottest bins of the whole lane::

   hot bin M4  71.1% at ( 44.55, 74.25)
   hot bin M4  69.8% at ( 44.55, 71.55)
   hot bin M4  69.1% at ( 79.65, 33.75)
   hot bin M4  68.7% at ( 82.35, 36.45)
   hot bin M3  68.0% at ( 41.85, 68.85)
   bins over 50%: M2 0, M3 15, M4 78, M5 0, M6 0

The band east of the banks is no busier than the rest of the logic on M2 to M4, and M5 carries under 4% in every region (32.5% in its busiest bin). M6 carries 15% of its free tracks over the banks and 25% in the gap, and its busiest bins (40%) are where the ``in_`` bus crosses at the south end. The hottest bins of the lane sit 2 to 8 um east of the east bank between y = 65 and 76 um, where the staging control meets the bank's pins, and at 64 to 71% on M3 and M4 they are no hotter than the densest logic near (80, 34) um. No bin reaches 72% on any layer. Together with 0 overflow at global route and 0 violations at the end of detailed route, this shows no wall on the bank side, and the layers over the banks keep most of their tracks free.

.. image:: ../doc/images/ulrx_lane_congestion.png
   :width: 70%

Not checked:

- The global router's own g-cell usage was not read, so the map shows the detailed routes only. The global route's whole-lane figures (36% on M2, 26% on M3, 22% on M4, 4% on M5, 10% on M6) use derated g-cell capacity and pin access, and cannot be compared with these bin by bin.
- Capacity comes from uniform pitches (seven M2 tracks in a 0.27 um row), not from the DEF track grid, and via pads are left out, so the shares on M2 and M3 are understated.
- The map is not a make target yet.
