top-route-15: the top on the final partition views, routed, with its ECO and sign-off
====================================================================================

Commit 8d5b587, ``make top-final top-views -o handoff TOP_ECO_THREADS=6`` (route on six threads), on the final views of lane-route-10 and merge-route-10. The build was started at 763b870, and its stages up to global route match top-grt-14. The ECO stage ran with the ECO script of 8d5b587, which repairs slew with a 5% margin. Sign-off is run top-signoff-5, flat timing flat-timing-6 and the bus-plan check bus-plan-4, all on this database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-6 (old views)
     - this build
   * - global route
     - no overflow
     - no overflow, setup -21.7 ps, hold -51.9 ps before the txrd wires are extracted
   * - detailed route
     - not recorded
     - 46.5 min on six threads, 2 markers from the 8th pass to the 64th
   * - routed, before the ECO (flow, SS)
     - not recorded
     - setup -46.0 ps (131 endpoints), hold -8.2 ps at SS and -6.4 ps at FF
   * - ECO
     - 641 hold buffers
     - 79 slew buffers, 3 cells sized, 151 hold buffers, 1,512 nets rerouted in 38 min, the same 2 markers
   * - final (flow, SS)
     - setup -6.4 ps, hold -4.6 ps
     - setup -46.8 ps (3 endpoints), hold -7.6 ps (2 endpoints), no slew, capacitance or fanout violation
   * - sign-off
     - top-signoff-4: slack, clocks and electrical open
     - top-signoff-5: see below

The two markers are M4 spacing between ``reg_wdata[29]`` and ``u_lane0``, and between ``reg_rdata[52]`` and ``u_lane1``, both at x 38.18 um, the lanes' west edge, 4 um inside the lane's height from its inner edge. The ECO took both nets' wires out and routed them again, and the router put them back in the same place. The routing check of sign-off reads the router's own markers and fails on these two.

Setup
-----

The worst setup paths are the east inputs into the merge: ``buf_wr_ready`` (flow -46.8 ps, sign-off -29.0 ps) and ``page_valid`` (flat timing -38.7 ps). In the flow's path the reference register reads 682.4 ps at SS with the late derate, and the merge's clock pin 277.3 ps with the early one. The data reaches the merge's pin 25.6 ps after the port, and the merge's view asks for it 35.3 ps before its clock pin. The routed clock is balanced (table below), so the miss is the budget. The merge's SDC gives these inputs 600 ps, 50 ps after the top's 550 ps, and the top's port buffer, its wire and 5% of derate on about 640 ps of clock path on each side take more than that. The merge's SDC is to give these four inputs 650 ps in its next build from placement.

.. list-table:: Clock arrival at SS, routed (mean of each group; a partition at its pin plus its view's insertion)
   :header-rows: 1

   * - group
     - tree stage estimate
     - routed
   * - west region registers
     - 640.9 ps
     - 642.6 ps
   * - lanes 0 to 3
     - 633.5 ps (partitions together)
     - 628.2 to 633.7 ps
   * - merge
     - 633.5 ps (partitions together)
     - 619.9 ps
   * - txrd north and south stations
     - set early by design
     - 488.6 and 578.9 ps

Hold
----

``txrd_middle[481]`` to ``txrd_out[481]`` misses by 7.6 ps at SS and TT and 5.9 ps at FF, and a path from the PHY ingress into ``u_dispatch_table.open_count[121]`` by 2.1 ps at FF. The north station is clocked 90 ps before the south at SS, which the wire between them has to cover. The ECO's hold repair ended at +10.0 ps on the wires of the first route (151 buffers), and these endpoints miss again on the wires of its reroute.

Bus plan
--------

The check passes the txrd pins, order, stations and the absence of feedthroughs, and the lane buses' ends and feedthroughs. It fails the layer rule on 77 of 548 txrd nets and on every lane bus, as before. It also fails a new item: txrd bit 15 ends at ``scan_out[11]`` as well as ``txrd_out[15]``, because since d26544e the txrd stations close the clk chains, so a station flop ends chain 11. The station flop's output net of that bit also feeds the scan output's buffer (``scan_out11_buffer``).

Not run
-------

A second ECO round was not run, since the top is to be built again on the merge's next views.
