top-route-3: the txrd wires routed apart, and the top's first global route without overflow
=========================================================================================

Runs of the top's global-route stage from the clock-tree database of run top-route-2 (5000a1a), on the early views of the frozen partitions, four threads. The stage script is that of commit 7aa4d52, run in a scratch build; the database was then taken into detailed route there (section Detailed route).

Cause
-----

Run top-route-2 ended global route with 3,675 overflowing g-cell edges. The flow gave the router M8 with no capacity, so that M7 stayed open over the partitions for the txrd bus, and the router then took other nets over the partitions on M7 too and found no horizontal track for their steps. With M7 as the top layer, which the router closes over every macro, the same database had 100 overflowing edges, nearly all of them on txrd wires that detoured round the lanes.

Fix
---

The stage now routes in two parts:

* The 544 wires between the txrd stations (``txrd_middle``) are taken off their pins, and every other net is routed with M7 as the top layer, so that M7 is closed over the partitions. Repair and the incremental route follow as before.
* The txrd wires are then connected again and get guides written by the script: a straight M7 guide from the north station cell to the south station cell, 4.6 um wide, and M1 to M6 only in the rows of the two pins. The station cells are held in place (FIRM) meanwhile.

A first try routed only the txrd wires in a session of their own, with M7 open in the band (``grt::add_net_to_route``). It ended without overflow, but the router ran the first 40 bits down over the west region on M3 and took other bits 12 um sideways to a column it found cheaper, which the bus plan's layer rule does not allow (scratch runs, not kept). The station cells stand within 1.3 um of each other in x for every bit (measured on the clock-tree database), so straight guides need no such steps. A second try routed every other net the same way, as a list given to the router, with M7 closed over the partitions, and ended with 2,522 overflowing edges, while the same nets routed clean once the txrd wires were taken off their pins instead (scratch runs, not kept).

Global route
------------

The routed nets, without the txrd wires, converged after 31 extra iterations in 10 minutes::

   M2     598729   242131   40.44%   0 / 0 / 0
   M3     785944   237129   30.17%   0 / 0 / 0
   M4     605190   151276   25.00%   0 / 0 / 0
   M5     576114    86995   15.10%   0 / 0 / 0
   M6     385489    46485   12.06%   0 / 0 / 0
   Total                             0 / 0 / 0
   txrd guides on 544 wires

This run also kept one M7 track in three for the txrd bus over the band's full height. Over the lanes, where M7 had no capacity, that region adjustment wrapped round to 65,534 tracks a g-cell (``GRT-0114 Underflow in reduce``), so M7 showed 20.3 million tracks in the resource table. Other nets used 9,865 g-cell edges of M7 in the whole die. The script now adjusts only the band's parts outside the partitions; that version is not yet run.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - overflowing g-cell edges
     - 3,675 (20 iterations, stopped)
     - 0
   * - global-route time
     - 12 minutes
     - 10 minutes
   * - setup WNS at SS after repair
     - not reached
     - -273.2 ps (317 endpoints)
   * - hold WNS at FF
     - not reached
     - -57.5 ps (hold is not repaired in this stage)

Timing at global route
----------------------

The worst paths are the merge's scan outputs in the functional mode, which cross the die from the merge to the west edge against the project's 400 ps budget::

   355.5 ^ u_merge/clk (ulrx_merge)
   898.8 v u_merge/scan_out[1] (ulrx_merge)
   ... five repeaters, two with 34.6 and 43.1 fF ...
  1503.0 v scan_out[9] (out)
  -273.2   slack (VIOLATED)

Next come the merge's inputs from the top (-70.3 ps) and the dispatch table's flags in the west region (-45 ps). After the clock tree the same paths met (+8.3 ps on ``scan_out[8]``), so the global route's longer wires in the mid channel cost about 280 ps on the longest of them. These are open, with the hold misses, and are not repaired before detailed route in this run.

Detailed route
--------------

The database of this run was routed in detail in the scratch build with ``flow/detail_route.tcl``, four threads, in 72 minutes::

   iteration 0   Number of violations = 14579
   iteration 1   Number of violations = 2315
   iteration 2   Number of violations = 1814
   iteration 3   Number of violations = 48
   iteration 6   Number of violations = 0
   Found 0 net violations.   (antennas)

M7 carries 108.6 mm of wire, 104.3 mm of it on the txrd bus. The routed database, extracted by ``flow/finish.tcl`` with the partitions' early views, has these figures:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - clock mean
     - skew
   * - SS
     - -237.1 ps
     - -11,294.3 ps
     - -28.9 ps
     - 590.7 ps
     - 177.8 ps
   * - FF
     - -44.7 ps
     - -95.7 ps
     - -19.3 ps
     - 340.0 ps
     - 105.7 ps

The failing setup endpoints are the merge's scan outputs (3, worst -237.1 ps), the merge's inputs from the top (-66.9 ps) and the dispatch table's flags (16, -61.2 ps). There are 233 slew violations: read-data bits of the register bus reach the register block with up to 612 ps against the limit of 320 ps, and the txrd wires between the stations end at 368 to 371 ps, since a single INVx4 drives each 190 um M7 wire.

Bus plan
--------

``scripts/check_bus_plan.tcl`` on the routed database (before fill) passes the txrd pins, their order and x, the stations and the absence of feedthroughs, and fails the layer rule::

   txrd routed wires by layer (um): M2 1765, M3 5360, M4 378, M5 231, M6 225, M7 104280
   FAIL txrd: 4 of 548 held nets leave M7 away from their pins (routed wires), e.g. _02030_ 16.2 um on M4 at (112.7, 4.5)
   FAIL lane0_out: 328 of 453 held nets leave M4/M5/M6/M7 away from their pins (routed wires), e.g. net2921 1.8 um on M3 at (182.4, 187.0)
   FAIL lane2_out: 151 of 151 held nets leave M4/M6 away from their pins (routed wires), e.g. lane_out_credit\[2\] 10.9 um on M5 at (337.2, 140.6)

Every lane bus fails it, because the router takes any layer from M2 to M7 for them and the stage sets no layer range for a bus. The lane 2 and 3 outputs climb to M5 across the channel where the plan has M4 and M6 only.

Second version of the stage
---------------------------

The band's region adjustment was then taken out, and hold repair added after setup repair (commit ff4ee0f). A scratch run of that stage on the same clock-tree database, three threads, also routed with no overflow and ended at -168.9 ps setup at SS and -55.3 ps hold at FF (126 hold buffers; ``RSZ-0064 Unable to repair all hold checks within margin``). It was not routed in detail; the build's own run of the stage follows as run top-route-4.
