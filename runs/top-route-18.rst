top-route-18: the top on merge-route-13, with measured partition insertion
=========================================================================

Commits ddfd53d to 5f33198, built from the floorplan in a folder of its own on the views of lane-route-10 and merge-route-13. The tree counts each partition at the mean register arrival that its view session measured (merge-route-13 284.5 ps and lane-route-10 298.9 ps at SS, with the pin driven ideally), in place of the midpoints of the views' clock tree paths. The ECO ran twice on the routed database: once at 80d1685 and again at bf57420, whose first round is the one ECO of 5f33198. Sign-off of the first is top-signoff-8, of the second top-signoff-9.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-17
     - this build
   * - tree
     - 561.4 ps at SS
     - 581.6 ps at SS (mean), partitions within 22 ps of one another
   * - global route
     - -5.6 ps, no overflow
     - -13.5 ps, no overflow
   * - detailed route
     - 26.7 min, 1 marker
     - 73 min beside other runs, 0 markers after 39 passes
   * - routed (flow)
     - setup -27.2 ps, hold +0.2 ps
     - setup -35.7 ps (327 endpoints, ``u_laneN/in_ready`` into ``lane_in_data``), hold -1.0 ps

First ECO and its sign-off
--------------------------

The ECO repaired setup to +0.3 ps and hold to +3.1 ps (114 hold buffers, 212 changed cells) and routed every net again in 25.3 min to 0 markers. On the new wires it missed setup by 7.0 ps (8 endpoints) and hold by 3.3 ps (2 endpoints). Sign-off then read hold on ``buf_wr_ready`` into the merge at -17.1 ps at FF on 41 endpoints::

   fail hold/func/FF: -0.017126 ns (at least 0), buf_wr_ready to u_merge/buf_wr_ready; 41 of 15194 endpoints miss

The input delay counts from a reference register. Sign-off takes the register nearest the mean of the top's own registers, one corner a session, and chose ``opened_context[12]_reg`` at 313.8 ps at FF. The build had chosen ``u_reg_block.unmapped_done_reg`` in the clock tree stage, nearest an estimate of the flat mean at both corners, which arrives at 332.3 ps at FF. With the partitions counted at their measured insertion, the flat estimate moved later, and the two references drew 18 ps apart at FF.

A second ECO round from the first one's database, routing only its own 26 changed cells, stopped on a pin with no access point and held at 996 markers in its next pass::

   [ERROR DRT-1231] Pin u_reg_block.partition_rdata\[56\]_reg/SE does not have access point

We stopped it, and the flow keeps one round.

Second ECO
----------

The ECO now reads the routed parasitics ahead of the SDC and sets every core port delay against three references: the stored one and the registers nearest the top's own mean at SS and at FF (``opened_context[14]_reg`` and ``opened_lane[4]_reg`` here). It repairs setup with 10 ps of margin for the full reroute. With the new references the routed database read hold -16.7 ps at FF, as sign-off had. The repair added 325 hold buffers and sized 43 cells (435 changed cells with the fill's neighbours) and left ``buf_wr_ready`` at -7.7 ps of hold, since its setup would not allow more. The reroute took 22.3 min and left one marker.

.. list-table::
   :header-rows: 1

   * - figure (flow, final)
     - first ECO
     - second ECO
   * - setup at SS
     - -7.0 ps, 8 endpoints (``u_lane3/in_ready``)
     - -6.9 ps, 2 endpoints (``desc_ready`` and ``buf_wr_ready`` into the merge, against the flat reference)
   * - hold at FF
     - -3.3 ps, 2 endpoints
     - -3.1 ps, 3 endpoints (``u_dispatch_table.open_count[121]``, ``txrd_out[481]``)
   * - slew
     - 1 pin (``txrd_arrival_4/A``, 321.2 ps)
     - 2 pins (``_26664_/Y`` 325.1 ps, ``txrd_arrival_4/A`` 320.4 ps)
   * - router markers
     - 0
     - 1 (M4 spacing, ``reg_rdata[52]`` against ``u_lane1`` at x 38.15 um)

Open
----

* The east ready inputs carry hold buffers for FF that cost setup at SS. The partitions' registers lie some 20 ps after the top's at FF when the tree is balanced at SS, because the trunk's wire and the partitions' trees slow less from SS to FF than the top's delay buffers. Repeaters every 25 um on the trunk did not change that at the clock tree stage (trial top-cts-18).
* The lane west-edge M4 marker has now come back in four builds at x 38.15 um.

Sign-off of the second ECO
--------------------------

top-signoff-9 meets setup at every corner in both modes, so the flat reference that the build counts from at SS was the harder one. The misses::

   FAIL  electrical   fail slew/func/SS: 2 pins over; worst _26664_/Y 0.3251 ns (at most 0.32), txrd_arrival_4/A 0.3204 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.007113 ns (at least 0), buf_wr_ready to u_merge/buf_wr_ready; 4 of 15194 endpoints miss
                      fail hold/func/TT: -0.001806 ns (at least 0), txrd_middle[481]_reg/QN to txrd_out[481]_reg/D; 2 of 15194 endpoints miss
   FAIL  routing      fail rules/Metal_Spacing/M4: 1 ... inst:u_lane1 and reg_rdata[52] at 38.177 88.092 um

The levels check failed only on its pending row, since both partitions' runs pass at this RTL (lane-signoff-12, merge-signoff-15). Clocks (port-register skew 28.8 ps at SS), LVS, DRC, IR drop (1.16% and 0.93%), gatesim, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-signoff-7 (top-eco-18, merge-route-12 views)
     - top-signoff-8 (first ECO)
     - top-signoff-9 (second ECO)
   * - setup
     - +4.7 ps
     - -7.0 ps
     - met at every corner
   * - hold
     - -1.6 ps at FF
     - -17.1 ps at FF
     - -7.1 ps at FF
   * - slew pins over
     - 0
     - 1
     - 2
   * - router markers
     - 0
     - 0
     - 1

Flat timing on this database (flat-timing-8) misses setup by 38.1 ps on ``buf_wr_ready`` and ``desc_ready`` into the merge's output-buffer gates and hold by 3.1 ps at FF. The ready inputs are squeezed from both sides: hold at FF against the top's own mean needs buffers, and setup at SS against the flat mean, some 30 ps later, has no room for them. In the merge alone these two inputs keep only 2.6 and 23.1 ps of setup (merge-signoff-15), because they reach clock gates that stand 70 to 170 ps above their registers. A trial that loads the output buffers through enables in place of gates (merge-grt-enables) read -10.8 ps on ``buf_wr_ready`` at global route, against -3.2 ps with the gate copies, because the ready then reaches 310 registers spread along the merge's east edge through two buffers of fanout 24 and 36 ps of wire. Placing each output buffer's registers together beside its ready pin is the next step.
