top-route-17: the top on merge-route-12's views, finished without its ECO
=========================================================================

Commits b014c07 to c4cab35. The top was built from its floorplan on the views of lane-route-10 and of merge-route-12 (its first ECO, b014c07), with the station chain closed by a regular flop (d938cfc). Sign-off is top-signoff-6, flat timing flat-timing-7, the bus-plan check bus-plan-5 and the targets targets-13, all on this database. The merge's final files that flat timing and sign-off read are those of its second ECO (merge-eco-12, 3a0f923), whose LEF is the same and whose change is one scan-enable net inside the merge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-15 (merge-route-10 views)
     - this build
   * - tree
     - balanced to 633.5 ps at SS, 84 delay buffers
     - balanced to 561.4 ps at SS, 59 delay buffers
   * - global route
     - setup -21.7 ps, no overflow
     - setup -5.6 ps, hold -40.4 ps before the txrd wires are extracted, no overflow
   * - detailed route
     - 46.5 min, 2 markers
     - 26.7 min, 1 marker (M4 spacing, ``net3069`` against ``u_lane0`` at x 38.15 um)
   * - routed (flow, SS)
     - setup -46.0 ps, hold -8.2 ps
     - setup -27.2 ps (390 endpoints, the dispatch table), hold +4.0 ps at SS and +0.2 ps at FF
   * - ECO
     - 151 hold buffers, rerouted in 38 min
     - two attempts stopped (below)
   * - final (flow)
     - setup -46.8 ps, hold -7.6 ps, no slew violation
     - setup -27.2 ps, hold +0.2 ps at FF, 239 slew violations

The tree's target fell by 72 ps. The top counts a partition's insertion midway between the minimum and maximum clock tree paths of its view, and merge-route-12's view gives 195.9 and 351.3 ps at SS, a midpoint of 273.6 ps, where merge-route-10's gave 325.3 ps. The merge's registers average 316.6 ps (targets-12), and its earliest sinks are the macros' clock pins (205.7 ps). The top therefore places the merge's registers about 43 ps earlier than they are, which gives the east inputs setup time and takes as much hold from them and from the lane buses into the merge. The midpoint is a weak estimate for a block whose macros are clocked early, and the mean from the block's own build would serve better. At global route the east inputs no longer lead the setup misses.

ECO attempts
------------

The first ECO ran with a hold margin of 20 ps, set after top-route-15 lost 17.6 ps of hold on a txrd station path in its reroute. Hold repair then found 4,289 endpoints under the margin and inserted 4,653 buffers. We stopped it before its reroute and set the margin back to 10 ps (c4cab35).

The second ECO sized 13 cells and added one buffer for setup (the worst endpoint went to +1.1 ps) and 82 hold buffers, 164 changed cells in all. Its detailed route began with 1,414 markers, stopped on a pin without an access point, and the retry that takes that net's wires out stayed at about 1,450 markers through seven passes::

   [ERROR DRT-1231] Pin u_reg_block.partition_rdata\[110\]_reg/SE does not have access point
   [INFO DRT-0199]   Number of violations = 1453.
   [INFO DRT-0199]   Number of violations = 1448.
   [INFO DRT-0199]   Number of violations = 1444.

Most markers were shorts and end-of-line keep-outs in the west region between x 10 and 40 um and y 50 and 80 um, with VSS, VDD and two txrd nets among the most frequent. The same ECO script converged on top-route-15 with 151 hold buffers, and top-route-7's ECO failed in this way after the same error. We did not find the cause in this session. The block was finished from the routed database without the ECO, so its setup misses in the dispatch table and its slew violations stay.
