top-route-4: the top routed to GDS by the build, and its first whole sign-off run
================================================================================

``make top-route -o early-views`` and ``make top-final -o early-views`` at commit ff4ee0f: the clock tree again (only a comment of ``cts.tcl`` had changed, and it gave the same figures as run top-route-2), global route with the txrd wires routed apart (run top-route-3) and hold repair, detailed route on six threads, then the finishing stage on the final views of the lane (run lane-route-3) and the merge (run merge-route-4), and the GDS with both partitions' GDS merged in.

.. image:: ../doc/images/ulrx_top_final.png

The routed top, drawn by ``flow/ulrx_top/image.py``: the txrd wires on M7 over column A, partitions in black.

Routing
-------

Global route converged with no overflow; repair then found 79 hold endpoints, inserted 116 hold buffers and left some (``RSZ-0064``). Detailed route took 56 minutes::

   iteration 0   Number of violations = 14876
   iteration 1   Number of violations = 2511
   iteration 2   Number of violations = 1816
   iteration 3   Number of violations = 64
   iteration 6   Number of violations = 0
   Total wire length on LAYER M7 = 109527 um
   Found 0 net violations.   (antennas)

.. list-table::
   :header-rows: 1

   * - corner
     - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - clock mean
     - skew
   * - SS
     - global route
     - -182.9 ps
     - -7,059.8 ps
     - -79.6 ps
     - 609.8 ps
     - 182.1 ps
   * - FF
     - global route
     - -5.9 ps
     - -5.9 ps
     - -54.5 ps
     - 349.2 ps
     - 133.7 ps
   * - SS
     - final, extracted
     - -89.8 ps
     - -11,030.4 ps
     - -22.1 ps
     - 592.4 ps
     - 181.9 ps
   * - FF
     - final, extracted
     - +54.6 ps
     - 0
     - -14.9 ps
     - 340.8 ps
     - 114.7 ps

The skew includes the txrd stations' 140 and 65 ps offsets. The failing setup endpoints at SS are the merge's scan outputs in the functional mode (-89.8 ps), the dispatch table's ``pending`` and ``in_use`` flags (-61.7 ps) and the merge's inputs. The flow report counts 342 slew violations: the register bus's read-data bits into the register block and the txrd wires between the stations (run top-route-3).

Bus plan
--------

``make bus-plan`` on the final database: the txrd pins, their order and x on both edges, the stations, and the absence of feedthroughs pass for every bus. The layer rule fails for every bus (log ``build/runlogs/bus-plan-2.log``)::

   txrd routed wires by layer (um): M2 1767, M3 5340, M4 370, M5 255, M6 227, M7 104284
   FAIL txrd: 4 of 548 held nets leave M7 away from their pins (routed wires), e.g. _02030_ 18.0 um on M4 at (112.8, 4.2)
   FAIL lane2_out: 151 of 151 held nets leave M4/M6 away from their pins (routed wires), e.g. lane_out_credit\[2\] 10.9 um on M5 at (337.2, 140.6)
   FAIL lane0_in: 88 of 91 held nets leave M4/M6 away from their pins (routed wires), e.g. _03876_ 18.0 um on M3 at (21.3, 79.0)

The router takes M2 and M3 for much of every lane bus, and M5 for the steps of lanes 2 and 3 across their channel, since the stage gives no bus a layer range of its own.

Sign-off
--------

The first whole run (top-signoff-1, commit 1393a18) was stopped in its DRC check, after every other check had run, because its LVS check had found the GDS wrong::

   FAIL  lvs   fail gds/cells: 4 cells differ between the GDS and the database: u_lane1 (ulrx_lane) is not at its place in the GDS,
               u_lane3 (ulrx_lane) is not at its place in the GDS, only the GDS has a ulrx_lane at 191.712 7.080 um, ...
   FAIL  crossings   fail unlisted/func: 307 crossings with no [[crossing]] entry: acknowledge_reg (clk) to u_ring_node.u_core_sync.first_stage[0]_reg (ring_clk), ...
   FAIL  macros      fail lef/ulrx_lane: 8 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  ir          fail drop/VSS: 7.9807 % (at most 2), 55.9 mV at u_lane1 (108.948, 50.82)
   OPEN  slack       fail setup/func/SS: -0.061738 ns, opened_lane[4]_reg/QN to u_dispatch_table.pending[59]_reg/D; 465 of 15441 endpoints miss
                     fail output_setup/func/SS: -0.10084 ns, u_lane3/scan_out[1] to scan_out[7]
                     fail hold/func/SS: -0.022095 ns, txrd_middle[64]_reg/QN to txrd_out[64]_reg/D; 307 of 15194 endpoints miss
                     fail hold/func/FF: -0.016327 ns, buf_wr_ready to u_merge/buf_wr_ready; 185 of 15194 endpoints miss
   OPEN  clocks      fail slew/func/TT: 64.11 ps (at most 60); 3 of 7159 pins over
   OPEN  electrical  fail slew/func/SS: 342 pins over; worst u_reg_block.partition_rdata[64]_reg/D 0.5585 ns (at most 0.32)

Equivalence, the RTL check, structure, placement, grid, routing, parasitics, corners, power, exceptions, the SDC checks, the bench, the gate-level bench, coverage and mutants passed. Three faults of the project were behind the failures:

* ``flow/gds.py`` left both flipped lanes (FS) one partition height below their places. It now moves each partition to its DEF location (commit 81f7aa8), and the top's GDS was written again.
* The top's sign-off configuration had no ``[[crossing]]`` entries for the ring handshake and its held address and data. They are now written (commit 1393a18).
* The top was placed and routed on the lane's early abstract, whose obstructions end 0.14 um short of the final abstract's (87.084 against 87.224 um). This stays open: the early views must carry the final outline's obstructions, or the top must be routed on the final views.

The IR drop of 7-8% against the top's 2% share is the largest miss, and its cause has not been examined in this pass.

The second whole run (top-signoff-2), on the GDS written again by the fixed merge and with the crossing entries, at commit 602e5e5::

   SIGNOFF FAIL ulrx_top (not signed off): 22 passed; failed: lvs; open: macros, ir, slack, clocks, electrical, levels
   FAIL  lvs     fail shorts: 1 shorts: net5882 to the inside of u_lane0
   PASS  drc     3 of 3 items passed (181 of the die's 903 windows)
   PASS  crossings
   OPEN  ir      fail drop/VSS: 7.2684 % (at most 2), 50.9 mV at _26257_ (84.186, 196.56)
                 fail drop/VDD: 6.8286 % (at most 2), 47.8 mV at _26280_ (79.596, 196.29)
   OPEN  levels  fail ulrx_lane: no run of its own has judged this GDS
                 fail ulrx_merge: no run of its own has judged this GDS

The cell places of the GDS now match the database, and the crossings pass. The short into lane 0 is not yet located; the early abstract's short obstructions are the first suspect. The partitions' GDS files were written again by the fixed merge script (same layout, new files), so the levels check finds no run of their own on them; runs lane-signoff-4 and merge-signoff-3 were started on these files, and the lane passes again (SIGNOFF PASS, 27 checks) while the merge's run leaves the same four checks open as before. ``scripts/check_ir_share.py`` on the three runs adds the top's drop to the worst partition's: 7.96% on VDD and 8.28% on VSS against 3.0%.
