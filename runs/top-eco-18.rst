top-eco-18: the top's ECO with every signal net routed again
=============================================================

Commit 91a54d9, on the routed database of top-route-17 (views of lane-route-10 and merge-route-12). The finishing stage and the views ran at 357b6a4, whose changes do not reach them. Sign-off is top-signoff-7.

Cause
-----

The ECO of top-route-17 placed 164 new or resized cells, most of them hold buffers and sized gates in the west region, where the PHY ingress, the dispatch crossbar and the register block sit at the highest cell density of the top. The ECO routes again only the nets whose pins changed, the nets of cells that abut a changed cell, and nets with a router marker. Every other wire stays, and the wires of the west region's M2 and M3 pass over the new cells' pins. The router's first pass then met 1,414 markers before it had routed anything of its own, stopped on a pin with no access point, and after that pin's net was taken out it stayed at about 1,450 markers through seven passes. The markers were shorts and end-of-line keep-outs spread over the west region (x 0 to 40 um, y 10 to 130 um), against nets that the ECO had not touched::

   violation type: Short
       srcs: net:u_dispatch_xbar.g_stream\[2\].g_queue\[0\].u_queue.push_entry\[30\] net:net3713
       bbox = (3.9530, 17.9280) - (3.9990, 17.9460) on Layer M2

Fix
---

The top's ECO now routes every signal net again from the guides that the routed database keeps (``eco_reroute_every_net`` in ``flow/ulrx_top/eco.tcl``). The 544 txrd wires between the stations are held with dont_touch and keep their straight M7 routes. The merge keeps the partial reroute, which converged on it.

::

   ECO: every signal net routed again, 544 held nets keep their wires
   ECO: 164 new or resized cells, 32160 nets to route
   [INFO DRT-0199]   Number of violations = 15929.
   [INFO DRT-0199]   Number of violations = 1834.
   [INFO DRT-0199]   Number of violations = 1142.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17, finished without its ECO
     - this run
   * - detailed route of the ECO
     - stopped at about 1,450 markers
     - 14.3 min on 12 threads, 0 markers (18.1 min for the stage)
   * - setup at SS (flow, final)
     - -27.2 ps, 390 endpoints
     - +4.7 ps
   * - hold at FF (flow, final)
     - +0.2 ps
     - -1.4 ps, 1 endpoint
   * - slew, capacitance, fanout (flow, final)
     - 239, 0, 0
     - 0, 0, 0
   * - sign-off slack
     - setup -27.2 ps at SS, hold -5.6 ps at FF
     - setup +4.7 ps at SS, hold -1.6 ps at FF on ``buf_wr_ready`` into the merge (2 endpoints)
   * - sign-off routing and electrical
     - 1 marker, 239 slew pins
     - both pass

Open
----

The hold miss on ``buf_wr_ready`` is one that the hold repair reported and left (``RSZ-0064``). The merge views of this build are those of merge-route-12, whose own run misses setup by 2.6 ps, so the top is rebuilt on merge-route-13.
