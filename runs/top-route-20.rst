top-route-20: the top balanced after the partitions, on merge-route-15
=====================================================================

Commit d070965, built with ``make top-views`` in a folder of its own on lane-route-10 (rebuilt) and merge-route-15. The record files and the README changed up to b2d2a1a, which names the row. Sign-off is top-signoff-11 and flat timing flat-timing-10, both at b8fe8cb.

Changes and reasons
-------------------

flat-timing-9 (top-route-19) found the top's own registers 48 ps before the partitions' at SS and 47 ps at FF. Three hold buffers on each ready and page input at the top came from that gap, and they cost flat setup (see top-route-19). Three changes followed:

* The top's groups are balanced 33 ps after the partitions' registers at SS (``partition_clock_allowance`` in the top's setup). The figure is the gap that routing added in top-route-19: the top's registers came 16.9 ps earlier than the tree stage had them, and the partitions' 16.1 ps later.
* The merge's SDC gives its ready and page inputs 615 ps of input delay in place of 600, so that the top keeps 35 ps (merge-route-15).
* The ECO gives a hold endpoint that its repair left under the margin delay buffers at the pin, when the endpoint has 100 ps of setup slack or more. It found none in the merge and none in this top.

merge-route-15
--------------

The merge met the tighter budget at global route (+1.0 ps) and finished at +7.4 ps of setup and +8.7 ps of hold in the flow. merge-signoff-17 passes every check with setup +16.2 ps, hold +8.4 ps and 51.1% utilization.

Build and sign-off
------------------

The groups were balanced to 646.9 ps at SS against the partitions' 613.9 ps. Global route read -24.2 ps (``opened_lane[4]`` into the dispatch table, inside the top) and no overflow. Detailed route and the ECO's full reroute ended at 0 markers. The flow's final report read setup -3.9 ps and hold +1.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-19
     - top-route-20
   * - sign-off setup at SS
     - +4.4 ps
     - -3.9 ps (``g_stream[3].u_phy_ingress.main_word[32]`` into the dispatch queue, 2 endpoints)
   * - sign-off hold, worst corner
     - -3.9 ps at TT (``txrd_out[173]``)
     - +1.3 ps at FF
   * - slew pins over
     - 0
     - 1 (``txrd_arrival_2/A``, 321.7 ps)
   * - router markers
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 1.10%, 0.90%
     - 1.17%, 0.93%
   * - flat setup at SS (func)
     - -29.7 ps, 11 endpoints
     - -6.5 ps, 6 endpoints
   * - flat hold
     - -3.4 ps at SS, -2.8 ps at FF
     - met, +1.3 ps at FF

::

   fail setup/func/SS: -0.00393 ns (at least 0), g_stream[3].u_phy_ingress.main_word[32]_reg/QN to u_dispatch_xbar.g_stream[3].g_queue[0].u_queue.push_entry[44]_reg/D; 2 of 15441 endpoints miss
   fail slew/func/SS: 1 pins over; worst txrd_arrival_2/A 0.3217 ns (at most 0.32)
   flat timing func SS: setup WNS -6.5 ps, TNS -27.2 ps, 6 failing endpoints; hold WNS 7.3 ps, TNS 0.0 ps, 0 failing endpoints: FAIL

The flat misses are ``buf_wr_ready`` into the write port's head gate (-6.5 ps), ``desc_ready`` (-6.3 ps), ``page_valid`` (-5.8 ps) and the top path above. The slew pin is at the end of a held txrd wire. The router packs some of these wires onto neighbouring tracks, and those carry 52 fF against 23 fF for a wire with free tracks beside it (trial txrd-tracks, in runs.csv).

Not run on these databases: the project's targets script, the bus-plan check, the scan shift simulation and the latency bench.
