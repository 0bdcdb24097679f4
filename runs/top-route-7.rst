top-route-7: the top rebuilt with its weaknesses mended at their source
=======================================================================

Run top-route-6 left four weaknesses that only its ECO stage covered, or that nothing covered: placement named each txrd arrival buffer and its net alike, the clock tree stage's repair buffered each partition chain's scan output into its chain end's functional tree, the clock balance counted the partitions at their pins' late arrival while the port reference counts the middle of early and late, and one leaf of a stream's stage clock served registers 88 um below its buffer (70.3 ps of clock slew at TT against 60 ps). This build mends each where it arises, on the same partition views as top-route-6 (lane-views-5, merge-views-5):

* placement names the arrival nets ``txrd_arrival_net_N`` and drives the txrd wires with INVx13 in place of INVx8. On the routes of top-route-6 the worst arrival input would read 309.8 ps in place of 322.2 ps at SS, and hold between the stations gains 4 to 7 ps, since the larger input slows the north flop by more than the wire speeds up (what-if on ``5_eco.odb`` with its parasitics);
* the clock tree stage puts each scan output's buffer back on its chain end's own net after its repair (``flow/ulrx_top/scan_outputs.tcl``, shared with the ECO stage). On the tree of top-route-6 this removed 36 buffers and took scan_out[8] from +1.7 ps to +443 ps of setup;
* ``pin_arrival`` returns the middle of a partition pin's early and late arrivals, 18 to 20 ps earlier at SS than the late one;
* leaves whose registers stand further than 40 um from their buffer are split after the west tree is built (``flow/clock_leaves.tcl``). On the tree of top-route-6 five leaves got a buffer of their own, and the worst clock slew at SS, with placement parasitics, fell from 85.2 ps to 45.8 ps.

Clock tree: three tries
-----------------------

The first try stopped in the balance::

   west 634.9, channel_2 629.0, north 624.3, south 642.6, channel_0 635.8, channel_1 620.6, partitions 629.4
   Error: cts.tcl, 473 clock balance stopped with south at 647.7 ps against 623.1 ps

A delay buffer added 36 ps on the south feed, so rounding left the station 13 ps past the target, and the single legalization after the loop then moved the station 5 ps later and the partitions 6 ps earlier. Each pass is now measured legalized, and a group may stand half its own measured step plus 5 ps from the target. The second try balanced the groups to 626.8 ps with 80 delay buffers.

Its global route then needed 874 hold buffers, all on ``txrd_out`` (-5.0 ps at ``txrd_out[400]``, 579 endpoints), and legalizing them in the south strip spread 2,119 cells up to 59 um, for 15% more wire length. Two causes were found in turn:

* The stations' skews of 140 and 65 ps had been set against the old target, which lay 15 ps late. They are now 125 and 50 ps, so that the stations keep their place against the port reference. The third try balanced to 627.4 ps with 82 delay buffers, but its global route still needed 1,041 hold buffers (-4.6 ps at ``txrd_out[385]``, 19% more wire length) and was stopped before detailed route.
* With the partitions counted earlier, the register nearest the flat mean was a reset pipeline flop in the mid channel, ``u_top_reset_pipeline.stage[1]_reg``, 3.2 ps from the mean at the tree. Its clock comes along the partition trunk, whose long wires the tree stage estimates on M5. In a session with the platform's clock wire model the same flop read 423.0 ps at FF against the flat mean of 379.3 ps, which moves every output's hold window. The port reference is now chosen among the west fence's registers only.

Global route and detailed route
-------------------------------

With the reference on the west tree (``push_entry[18]_reg`` of stream 3, 10.5 ps from the flat mean), global route converged with no overflow at the derate of 0.20 and its repair needed 69 hold buffers, as in top-route-6 (71), with 2% more wire length after legalization::

   Total          3432913        691802           20.15%             0 /  0 /  0
   setup   after repair +0.5 ps (u_dispatch_table.pending[35]_reg/D)
   hold    -4.4 ps at u_merge/page_valid, held by its setup (69 hold buffers)

The stage's own final report reads setup -33.7 ps (``opened_lane[4]_reg`` into the dispatch table, 126 ends) and hold -45.6 ps, the second on the txrd wires that have no parasitics at that stage, against -64.5 and -58.3 ps in top-route-6. The clock tree stage split five leaves and removed 36 scan-output detour buffers, and the arrival nets came out as ``txrd_arrival_net_N``.

Detailed route took 94 minutes on six threads, beside the merge's ECO on eight, and ended after 49 passes with one marker that no pass mended::

   iteration 0   Number of violations = 15460     (top-route-6: 15594)
   iteration 1   Number of violations = 2869
   iteration 3   Number of violations = 170
   iteration 5   Number of violations = 59
   then 1 to the end:  Metal Spacing on M4, reg_wdata[153] against u_lane0 at (38.15, 119.81)

The ECO stage now reroutes every net that the routing stage left with a marker. Its first start, which did not, was stopped a minute in.

ECO
---

The ECO stage on six threads beside the merge's own (``TOP_ECO_THREADS=6`` on the command line; the build's default is twelve) read the routed top at::

   corner  setup WNS  setup TNS   hold WNS
   SS          -43.3    -2928.6      -39.5
   FF          187.0        0.0      -22.2

against -61.0, -2046.1 and -5.0 ps for top-route-6. Hold is worse by about 35 ps, worst on scan links into the dispatch queues (``g_stream[3].g_queue[2].u_queue.entry[23]_reg/SI``), which the leaf splits and the earlier groups may explain; it was not traced. Repair left setup at -24.3 ps on ``u_merge/buf_wr_ready`` (-4.7 ps in top-route-6) and put in 641 hold buffers (185), for 679 new or resized cells and 2,769 nets to route, among them the marked ``reg_wdata[153]``.

The router stopped in its first pass on ``[ERROR DRT-1231] Pin dropped_words\[33\]_reg/SE does not have access point``. The script took that net's wires off and started again, and the second attempt got past the pin but converged slowly (6,018, 2,289, 2,088 and 1,895 violations in its first four passes, against 3,464, 272, 176 and 46 in top-route-6), with M2 and M3 shorts and end-of-line keep-outs the largest groups. It was stopped after its sixth pass (1,883 and 1,881), so this build has no final database, views or sign-off run. The top's last whole run stays top-signoff-4 on top-route-6.

Not run or not measured
-----------------------

* The rebuilt top's finishing stage, GDS, views and sign-off run.
* The cause of the worse hold on the routed top and of DRT-1231 on a scan-enable pin, which also stopped the merge's reroutes merge-eco-2 and merge-eco-3 while its clock nets kept their rules.
* Whether keeping decaps outside the changed cells' windows helps or hinders the top's reroute, which converged in top-route-6 with all of them taken out.
