top-route-1: the top's clock tree misses by 300 ps of skew
===========================================================

Runs of ``make top-route`` in the back-end tree (the flow of commits e0847b1 and later, on the RTL of 83902a3), four threads, with the partitions as macros from their early views (written from the lane's and the merge's global-route databases by flow/early_views.tcl, since folded into flow/views.tcl). Their LEF obstructs M1 to M6 over the whole outline, as the final views do.

Floorplan and placement
-----------------------

The outline is 428.4 x 202.0 um (floorplan report, specification section Outline as built). Every lane pin is on M6 now, and the mirrored lanes 1 and 3 were placed on the top's M6 tracks without falling back to an exact location (y 7.080 um for an 87.48 um lane, so every mirrored pin lands at 16 nm past a multiple of 64). Placement met timing with ideal clocks: +1.6 ps at SS and +11.4 ps of hold.

.. image:: ../doc/images/ulrx_top_route1_place.png

The placed top of this run, drawn by ``flow/ulrx_top/image.py`` with the early views.

Clock tree
----------

The partitions' ``clk`` pins are fed by their own trunk along the mid channel and reach them at about 268 ps. Adding the partitions' 275 ps puts their registers at 543.6 ps, so six delay buffers took the top's own tree from 424.3 to 557.4 ps::

   top registers at 424.3 ps, partition registers at 543.6 ps
   top registers at 557.4 ps, partition registers at 560.7 ps, 6 delay buffers

The top's own tree is the problem. With the tree builder's defaults the registers' arrivals spread from 359 to 519 ps at SS before the delay buffers, across every group of the top:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - north txrd station
     - 544
     - 402.3
     - 425.1
     - 514.5
   * - south txrd station
     - 544
     - 374.6
     - 403.0
     - 449.6
   * - dispatch table and crossbar
     - 4,556
     - 367.7
     - 419.7
     - 517.2
   * - the rest on ``clk``
     - 1,178
     - 359.1
     - 398.2
     - 518.8

Hold repair at that spread wanted 6,990 buffers for 1,759 endpoints, most of them on the txrd inputs, whose budget starts at the mean arrival, and detailed placement then failed to place over a thousand of them (DPL-0036). Without hold repair it still failed on 757 tree and repair buffers placed over the partitions, where the nearest row can be 44 um away. Built obstruction-aware, the tree legalized but spread further::

   SS   setup -193.4 ps (564 endpoints)   hold -250.8 ps   clock 474.9 to 783.5 ps, skew 308.6 ps
   FF   setup +162.1 ps                   hold -150.4 ps   clock 292.6 to 495.2 ps, skew 202.6 ps

The worst hold paths run from the dispatch table into the PHY ingress registers. The top now has 36,497 cells, 9,087 of them buffers and inverters.

What follows
------------

The tree builder's own tree does not serve a die 428 um wide whose registers sit in a 38 um west region and two 7 um strips. The top needs a tree of its own design: an H-tree over the west region, a branch along each strip for the txrd stations balanced to the mean, and the partition trunk as it is. Until then the top's timing is a listed miss, and its hold is not repaired.

Global route
------------

Global route of this database did not converge. After 109 overflow iterations in 35 minutes it was stopped, so that the merge's detailed route had the cores. The router disabled the clock nets' non-default rule on 41 nets to make room, 25 of them the gated clocks of the crossbar's queue entries (``u_dispatch_xbar.g_stream[*].g_queue[*].u_queue.g_entry[*].entry_clk``) and the rest roots of the register tree, so the overflow sits in the 38 um west region, where the dispatch table and crossbar hold about 4,600 flops and 64 clock gates beside the PHY and ring ports. The strips and channels of DR-1 were not reached. A trial with the west region sized at 40% instead of 55% (52.4 um wide, die 442.7 um) placed at +4.9 ps, but its obstruction-aware tree spread the registers over 418 ps, and its global route was still in overflow iterations after 47 of them, again with the crossbar's entry clocks listed. It was stopped too, so width alone is not shown to cure it. A crossbar whose queue entries share clock gates, and a tree of the top's own design, come before another try.

The spread itself grows after the tree is built. Measured right after the tree builder, the registers' arrivals lie between 359 and 519 ps at SS; after repair and legalization with the placement stage's reach (1,000 um) they lie between 500 and 918 ps in the wide trial, with or without the obstruction-aware option. The legalizer moves tree buffers that the builder put over the partitions by tens of microns. The top's tree must therefore keep its buffers off the partitions by construction, and its stage must not legalize with a long reach.
