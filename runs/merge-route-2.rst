merge-route-2: the merge spread out, through global route into a slow detailed route
=====================================================================================

Runs of ``make merge-views`` with the flow of commit 5e8caab on the RTL of 83902a3 (before the block-ack engine was pipelined), four threads up to global route and eight in detailed route. The chains are stitched in leaf order at the clock tree, as in the lane (run lane-route-2).

Placement density
-----------------

The first run of this pass placed the merge at the stock density of 0.60. Its clock-tree stage was clean (-9.1 ps at SS, +7.2 ps hold at FF, 3,410 hold buffers, against 8,984 and a stop before), but global route needed 20 overflow iterations and ended far worse::

   SS    -260.1 ps   TNS -62675.0   926 failing endpoints
   FF    hold -53.9 ps, clock skew 93.2 ps

The worst paths had wire delays of 200 ps on nets of two loads. The placement picture showed why: at 0.60 the cells packed into the middle 60% of the block's height, and the rows near the north and south edges, where the lane 0 and lane 1 buses enter, stayed empty. Standard cells fill only about 40% of the area beside the macros, so the placement density was set to 0.45.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60
     - density 0.45
   * - placed setup WNS at SS
     - +22.3 ps (blockack branch rerun)
     - +20.7 ps
   * - setup at the clock tree, SS
     - -9.1 ps
     - +3.0 ps
   * - hold at the clock tree, FF
     - +7.2 ps
     - +8.2 ps
   * - global-route overflow iterations
     - 20
     - 64
   * - setup WNS at global route, SS
     - -260.1 ps (926 endpoints)
     - -26.5 ps (12 endpoints)
   * - hold WNS at global route, FF
     - -53.9 ps
     - -61.5 ps (25 endpoints)
   * - clock skew at global route, SS
     - 112.1 ps
     - 138.9 ps
   * - cells
     - 26,095
     - 26,874

.. image:: ../doc/images/ulrx_merge_route2_place.png

The merge placed at 0.45 in this run, drawn by ``flow/image.py``: block-ack banks and BSR table on the east edge, descriptor queue in the middle.

Global route still needed 64 overflow iterations and 838 s, and ended with no overflow and M3 at 52% of its capacity. The hold misses are on the block-ack session records, whose gated clock nets were routed round a detour (88.9 ps on one leaf buffer at FF). The merge is vertically congested: the lane 0 and lane 1 buses enter from the north and south edges and run half the block's height to the landing buffers, on M3 and M5 beside the supply straps.

Detailed route
--------------

Detailed route converges slowly::

   iteration 0   Number of violations = 13543
   iteration 1   Number of violations = 3268
   iteration 2   Number of violations = 2389
   iteration 3   Number of violations = 623
   iteration 4   Number of violations = 486

Each pass took 40 to 60 minutes on eight threads, against 18 for the lane, while the top's runs shared the machine. The route was still running when this record was written.

Not done here: an ECO for the hold misses (an ECO stage was tried on the routed lane and dropped, run lane-signoff-1), and a placement that reserves vertical tracks for the lane 0 and lane 1 buses. Both are the next work for this partition, together with the rebuild from the frozen RTL.
