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
