top-route-2: the top's own clock tree, and global route short of room in the mid channel
======================================================================================

Runs of ``make top-cts -o early-views`` and ``make top-grt -o early-views`` at commit 5000a1a, four threads, on the early views of the frozen partitions (lane from run lane-route-3, merge from run merge-route-3). The outline is now 429.3 x 202.0 um, 0.9 um wider than in run top-route-1, because the frozen merge is 77.1 um wide.

Placement met +5.4 ps at SS with ideal clocks.

.. image:: ../doc/images/ulrx_top_route2_place.png

The placed top of this run, drawn by ``flow/ulrx_top/image.py`` with the early views.

Clock tree
----------

The top's tree is now built in groups (specification, section Clock trees). The first two runs of the new stage stopped in the balance step, because the target was taken again each pass as the latest group's mean, and each overshoot of a delay buffer raised it::

   west 609.5, channel_2 608.0, north 600.5, south 618.6, channel_0 615.4, channel_1 599.9, partitions 599.9
   ...
   west 680.9, channel_2 704.8, north 671.7, south 690.1, channel_0 712.2, channel_1 696.7, partitions 676.7
   Error: cts.tcl, 521 clock balance stopped with channel_2 at 707.6 ps against 693.8 ps

The target is now the partitions' mean at each pass, and a group must end within 20 ps of it, half a delay buffer and the drift of the last legalization (5 ps on the west tree)::

   groups balanced to 598.2 ps at SS with 67 delay buffers

.. list-table::
   :header-rows: 1

   * - group after repair
     - flops
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - west region
     - 5,717
     - 588.8 / 613.1 / 636.6
     - 337.1 / 350.5 / 367.6
   * - north station (140 ps early)
     - 544
     - 459.9 / 461.5 / 464.4
     - 266.5 / 268.0 / 270.1
   * - south station (65 ps early)
     - 544
     - 534.9 / 536.4 / 538.7
     - 310.7 / 312.1 / 314.0
   * - partitions (pin plus insertion)
     - 5 pins
     - 586.7 / 598.2 / 621.7
     - 355.2 / 370.9 / 416.3

.. list-table::
   :header-rows: 1

   * - figure after the clock stage
     - top-route-1
     - top-route-2
   * - setup WNS at SS
     - -193.4 ps
     - +6.3 ps
   * - hold WNS at FF
     - -150.4 ps, not repaired
     - -7.0 ps on 2 endpoints
   * - hold buffers
     - about 7,000 wanted, legalization failed
     - 1,588
   * - cells over a partition
     - 757 failed to legalize
     - none

The station offsets were set in development runs of the stage on the placement of run top-route-1 (scratch build, logs not kept in the project). With every group balanced, the txrd inputs missed hold on all 544 bits and repair could not legalize its buffers::

   txrd_in->north hold SS -85.0 FF -61.5 setup SS 410.1 FF 466.7
   [INFO RSZ-0046] Found 1197 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5417 hold buffers.
   Error: cts.tcl, 446 DPL-0036

With the north station 140 ps early and the south station 65 ps early, the same inputs had +41.1 ps of hold at FF, and repair found 656 endpoints and inserted 1,583 buffers, which legalized.

Global route
------------

Global route ran its 20 congestion iterations in 12 minutes and ended in overflow::

   M2   598729  269055  44.94%   6 / 0 / 257
   M4   605190  186173  30.76%   6 / 0 / 396
   M6   385489   57074  14.81%   5 / 0 / 2986
   Total                          19 / 3 / 3675
   [WARNING GRT-0115] Global routing finished with congestion.

Every overflowing g-cell has a horizontal capacity of 0, over a partition or at its edge. The nets that the router put there come from two places:

* The mid channel over column A (x 40 to 110 um, y 90 to 110 um), where the register bus (32 read-data bits from each of the five partitions, and the write data and address to all of them), the input buses of lanes 2 and 3 and their repair buffers share 13 um of height. The repair buffers' nets, the write data, read data and address account for about 4,800 of the overflow entries.
* The txrd wires between the two stations (2,163 entries). Each needs a short horizontal step in a strip, because a station flop stands up to 0.7 um beside its bit's M7 track, and the router took those steps over lanes 0 and 1.

The clock nets of the west region no longer appear: the west region itself has no overflow. A second global route of the same database, with M7 as the top routing layer and without the M8 setting of ``route.tcl`` (a scratch script, not part of the flow), ended with 100 overflowing g-cell edges instead of 3,675::

   M2   598729  263253  43.97%   3 / 0 / 53
   M4   605190  191351  31.62%   2 / 0 / 32
   M6   385489   76846  19.93%   1 / 0 / 10
   M7   374373   48284  12.90%   0 / 0 / 0
   Total                          7 / 1 / 100

Two more global routes of the same database (scratch scripts) separate the causes:

.. list-table::
   :header-rows: 1

   * - global route of the clock-tree database
     - overflow (g-cell edges)
   * - the flow: M7 open over every partition (M8 setting)
     - 3,675
   * - M7 open over the partitions only in the txrd band, x 30 to 140 um
     - 1,880
   * - M7 open everywhere, the 544 txrd wires between the stations taken out
     - 2,314
   * - M7 the top routing layer, closed over the partitions
     - 100

So the txrd wires are not the main users of the zero-capacity g-cells. With M7 open only in the txrd band, the remaining overflow gathers at x 30 to 50 um near the north and south ends (g-cells of 10 um: 223 entries at x 40, y 170), where the first 40 txrd bits come down over the west region, 8 um west of lane 0 in the outline as built, and meet the west region's register-bus and repair nets. The overflow lies along the lanes' edges where their pins are (west edges and the mid channel), so the router reaches partition pins from M7 above when M7 is open over a partition, and then has no horizontal track there. The M8 setting, which keeps M7 open over the partitions for the txrd bus, is the main cause: with M7 open there, the router also takes other nets over the partitions and then has no horizontal track for their steps. Without it, the txrd wires cannot stay on M7 (run top-grt-1), and the bus plan fails. The stage was stopped after global route, before its repair finished.

What follows
------------

The top is not taken into detailed route with this overflow. Two changes come before the next global route, each to be judged there:

* M7 closed over the partitions but for the txrd band, and closed along the lanes' pin edges inside that band too, or the txrd wires between the stations routed first as straight M7 wires on their pins' tracks and the rest of the top routed without the M8 setting.
* A register read bus that the partitions share, ORed near their pins in the channels, instead of 160 wires to the west region. This is an RTL change of the top's register block after the freeze, with this run as its reason, and only if the mid channel still overflows without the M8 setting.

A trial with the txrd pins starting at x 42 um, over lane 0 in the outline as built rather than over the west region, and M7 open only in their band, placed at +3.4 ps but stopped in the clock stage's last legalization (DPL-0017 on one cell), so its global route was not reached. Moving the pins changes the neighbours' pin plan and needs their agreement before it can be kept.

