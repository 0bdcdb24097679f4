top-route-13: the top on early views, with the stations closing the scan chains
===============================================================================

Commit 13d0b47, ``make top-eco TOP_VIEWS=views_early -o early-views TOP_ECO_THREADS=6``, on the partitions' global-route views of lane-route-10 and merge-route-10, beside the merge's detailed route. It is a trial of the top's flow, not a build for sign-off: the early views' clock latency differs from the routed partitions'.

Two changes were under test. The scan stitch now puts the txrd stations at the end of the clk chains, south station first, because each link from an early-clocked station flop to another flop needs hold buffers for the station skew (the worst routed hold of top-route-7, -39.5 ps, was on a scan link into a dispatch queue). The stage summary now reads the core clock's worst path, because the first start of this build stopped in placement when OpenSTA crashed reading the points of the ``ring_rst_n`` crossing bound path::

   Signal 11 received
   2# sta::PathExpanded::expand(sta::Path const*, bool)
   4# sta::Properties::getProperty(sta::PathEnd*, ...)

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-7 (664bc4c, final views of ec36b08's predecessors)
     - this trial (early views)
   * - tree stage hold buffers
     - not recorded
     - 1,223 on 619 endpoints
   * - global route
     - no overflow, +0.5 ps after repair
     - no overflow, -4.7 ps, 55 hold buffers
   * - detailed route
     - 94 min, one marker to the end
     - 32 min on six threads, 14 passes to no marker
   * - routed, before the ECO
     - setup -43.3 ps, hold -39.5 ps at SS and -22.2 ps at FF
     - setup -48.2 ps, hold -8.9 ps at SS and -9.6 ps at FF
   * - ECO
     - 641 hold buffers, stopped on DRT-1231, then 1,881 markers after six passes
     - 19 cells sized, 2 cloned, 207 hold buffers, 1,634 nets rerouted to no marker in five passes, 15 min

The worst hold paths before the ECO were a scan link into ``u_lane0_reset_pipeline.stage[0]_reg`` and the txrd station paths, with no dispatch queue link among them. The worst setup path, ``u_lane0/in_ready`` into ``lane_in_data[22]_reg``, reads the lane through its global-route view.

Not run
-------

The finishing stage, views and sign-off run need the partitions' final views. The build on them is top-grt-14.
