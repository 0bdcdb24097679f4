top-route-buses: lane bus guides on the plan's layers (trial)
=============================================================

A trial in a folder of its own on the top's clock tree database of trial top-cts-18b (commit ddfd53d), to see whether the routed top can meet the bus plan's layer rule. The change was not taken into the flow.

Cause
-----

The flow gives no net its own layer range, so the global router takes the lowest free layer for the lane buses.

* Each lane 0 and 1 output bit is three nets: the lane pin, two BUFx12 repeaters in the strip over column B, and the merge pin. The nets between repeaters have M1 pins at both ends in the same strip rows and run straight on M2 (8,984 um of lane 0's guides), the last repeater adds 6,506 um of M2 to the merge, and the climb up the channel at x 179.7 to 191.7 um goes on M3 (2,048 um).
* Lane 2's ``out_`` pins are on M6 at x 332.99 um, y 151.5 to 193.4 um, and the merge's ``lane2_`` pins on M4 at x 345.26 um, y 140.6 to 155.0 um. Every bit is 10.9 to 38.4 um apart in y (mean 24.6 um) across the 12 um channel, and lane 3 is 2.7 to 59.0 um apart (mean 30.8 um). Each bit therefore needs a vertical leg, and the router put 3,725 um on M5 and M7 where the plan lists M4 and M6 only.
* The drivers of the lane 0 and 1 input buses in the west region sit 20.5 um (mean) in y from the lane pins, so M4 and M6 alone cannot carry them either.

Trial
-----

After global route, each lane bus net (found from the lanes' ``in_`` and ``out_`` pins through buffers and inverters, 1,756 nets) kept the router's guides in its pins' own gcells, with M1 to M7 added there, and every other guide moved to the bus layers of its direction (M4 and M6 horizontal, M5 and M7 vertical), with an M4 to M7 stack where the router changed layer.

.. list-table::
   :header-rows: 1

   * - figure
     - without the change
     - with it
   * - global route overflow
     - 0
     - 0
   * - guides against the layer rule (lane 0, 1, 2, 3 out)
     - 345, 340, 151, 144 nets
     - pass, pass, 151, 144
   * - guides against the layer rule (lane 0, 1, 2, 3 in)
     - 88, 71, 120, 103 nets
     - 88, 71, pass, pass
   * - lane 0 out, routed wire by layer
     - M2 17,584, M3 2,722, M4 to M7 14,297 um (bus-plan-5)
     - M2 556, M3 423, M4 to M7 34,223 um
   * - routed nets against the layer rule (lane 0 and 1 out, lane 2 and 3 in)
     - 326, 329, 128, 99 (bus-plan-5)
     - 82, 83, 40, 28
   * - detailed route
     - 26.7 min on 6 threads, 1 marker (top-route-17)
     - 64.8 min on 4 threads, 1 marker

The "without" routed figures are from bus-plan-5 on top-route-17, not a route of the same database.

What stays open
---------------

* The detailed router still takes short M2 and M3 jogs of 1 to 5.3 um off the guide layers, about 300 um a bus, and the check allows 1 um.
* Global route does not count the moved wires. Across the strips 142 to 151 bus wires now share 144 M4 and 108 M6 tracks, the router's first pass met about twice the usual markers, and the route took longer.
* Lanes 2 and 3 out and lanes 0 and 1 in cannot pass the layer rule until the merge's west pins move into the lanes' y range, or the plan lists M5 and M7 for their legs.
* The check's walk back from the lane input pins passes through inverters into west-region logic (``_03832_`` and ``_03876_``, up to 9 pins), so it holds some logic nets to the bus layers.
