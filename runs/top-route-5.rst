top-route-5: the top on the final views, stopped in global route
================================================================

``make top-final`` at commits 06981ee and 4fe5b17: the top built from its floorplan on the partitions' final views (run lane-views-5 and merge-views-5), with the changes that the misses of run top-signoff-2 called for:

* the final abstracts in place of the early ones, whose obstructions end 0.14 um short of the lane's outline (the macro check's eight differences, and the first suspect for the LVS short of ``net5882``, a repair buffer's net that ends beside lane 0);
* narrow M7 straps on the free tracks beside every second txrd bit, M8 straps in VSS and VDD pairs so that both strips hold both nets, and a core-grid halo of 0.9 um, which reaches the rail at the top of each band of rows below a partition (Design specification, section Power grid and IR drop);
* partition scan chains that end on a top flop beside their ports;
* INVx8 drivers on the txrd wires, each ending on a buffer beside its south flop.

IR drop of the new grid
-----------------------

OpenROAD's own static analysis (run ir-grid-trials, ``analyze_power_grid``, sources on the M9 straps, the top's cells only, M8 and M9 given the extraction rules' resistance) on the placed trial database, in scratch sessions:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - where
   * - as in top-route-4 (no column straps, halo 1.08 um)
     - 28.5 mV
     - 57.7 mV
     - VSS: the rail at y 106.38 um, fed only from the column's ends
   * - column straps every fourth bit, halo 0.54 um
     - 13.4 mV
     - 11.1 mV
     - north station
   * - and M8 pairs
     - 12.8 mV
     - 15.4 mV
     - south station
   * - every second bit, M8 pairs moved 1.2 um up (as built)
     - 12.6 mV
     - 10.5 mV
     - west region at x 36 um, beside lane 1

These figures leave out the partitions' current through the top's grid, which sign-off counts, so they serve only to compare grids. Sign-off measured 7.27% (50.9 mV) on the grid of top-route-4.

Global route
------------

A scratch trial with a grid halo of 0.54 um overflowed on 22 g-cell edges at the mid channel's east end (x 179 um), where M6 straps now ran along the lanes' pin edges. With a halo of 0.9 um and the stock derate of 0.25 the run failed the same way after 50 extra iterations::

   [INFO GRT-0096] Final congestion report:
   Total          3290474        796842           24.22%             2 /  0 / 22     (halo 0.54 um, trial)
   [ERROR GRT-0116] Global routing finished with congestion.                          (halo 0.9 um, 13 edges)

With the final views the lanes' edges are closed to the last 0.14 um, which the early abstract had left open. With a derate of 0.20 the route converged after 15 extra iterations, and repair then gave::

   setup    -52.963 ps at scan_out[8]  ->  -41.904 ps at scan_out[9]   (7 removed, 16 resized, 11 inserted)
   hold     -20.683 ps at u_merge/buf_wr_ready  ->  -13.819 ps at u_merge/page_valid   (415 hold buffers, RSZ-0064)
   detailed placement: 1,751 cells moved, at most 59.1 um, HPWL +6%

The incremental route of the moved cells' nets was still in FastRoute's maze stage (``mazeRouteMSMD`` under ``endIncremental``) after 75 minutes on one thread, where run top-route-4 had taken seconds, and the run was stopped.

Diagnosis
---------

* The worst hold endpoints are the east ports' paths into the merge (``buf_wr_ready``, ``page_valid``), which repair cannot mend: their buffers must stand in the 7 um east strip beside the merge's pins, where the port buffers already are, and detailed placement pushed cells up to 59 um away, so the incremental route had to reroute the nets of some 1,750 cells. A scratch trial of the stage with the kit's hold cells (``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*`` pattern bars) freed for hold repair (run top-grt-hb) inserted 398 buffers, left the worst endpoint at -20.7 ps, and moved 1,734 cells with the same 6% growth of wire length, so the cell type is not the cause. These inputs miss because the merge's registers lie later than the top's mean arrival at FF: the top balances every partition to the planned 310 ps at SS, while the merge's own tree measures 320.6 ps there (design review R4-3). The next build balances each partition to the insertion of its own view.
* The chain-end flops were chosen by distance alone, and ``u_dispatch_table.open_count`` flops drive their own wide fan-out, so the scan outputs still miss in the functional mode (-41.9 ps at global route, against -100.8 ps before). The chain end should be the nearest flop with a light output net.

The top stays at run top-route-4 and its sign-off run top-signoff-2 until a build of these changes is routed.

Partition alignment
-------------------

Scratch clock-tree runs from the placed database of this build, with each partition brought to the latest one's registers by its own view's insertion ahead of the other groups (``flow/ulrx_top/cts.tcl``, section Partition alignment):

.. list-table::
   :header-rows: 1

   * - trial
     - partitions at SS
     - partitions against the west region at FF
     - global route
   * - as in this build (310 ps for every partition)
     - lanes 571 to 582 ps, merge 644 ps
     - lanes +10 ps, merge +66 ps
     - 415 hold buffers, -13.8 ps left
   * - top-cts-align (fixed 25 ps step)
     - within 21 ps
     - +31 ps
     - top-grt-align: setup met (+0.3 ps), 634 hold buffers, -17.0 ps left at ``u_merge/buf_wr_ready``
   * - top-cts-align-2 (measured steps, kept)
     - within 18.5 ps
     - +31 ps
     - not run
   * - top-cts-one-loop (partitions as groups of the main loop)
     - stopped: ``clock balance stopped with channel_0 at 663.2 ps against 633.4 ps``
     -
     -

The alignment removes the SS offset between the partitions, and the scan outputs now meet setup. The east ports' hold at FF does not improve, because the delay buffers gain more from SS to FF than the partitions' trees and leave every partition 31 ps after the top's own registers at FF. That offset belongs in the partitions' input budgets: the next build gives the partitions' inputs the hold room that the top's skew needs, instead of hold buffers in the east strip.
