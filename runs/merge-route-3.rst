merge-route-3: the merge from the frozen RTL, landing registers along the edges
===============================================================================

Runs of ``make merge-views`` from commit a172f34 on, on the frozen RTL (96af347), four threads up to global route and six in detailed route. Three changes were needed before the merge reached detailed route, each found in a run of this pass.

Port buffers and layer adjustments
----------------------------------

The lane's first sign-off run found inputs that met logic with no buffer (run lane-signoff-1). The placement stage now gives every port but the clock a buffer at its pin (665 inputs and 393 outputs in the merge), and the scan stitch gives ``scan_in`` its own buffer. In run merge-route-2 global route had used M3 at 52% and M6 at 9%, and detailed route took 40 to 60 minutes a pass. The merge's global route now has per-layer adjustments (M2 0.50, M3 0.45, M4 0.20, M5 0.15, M6 0.10), and its routing converged in 466 s instead of 838 s.

Common insertion delay
----------------------

With the frozen RTL the clock-tree stage stopped::

   insertion delay at SS 309.3 ps, target 275.0 ps
   Error: cts.tcl, 87 the tree's insertion delay is over the target by more than 5 ps

A probe of the tree showed where the time goes. The tree builder gives the 192 clock gates a tree of their own, which reaches their clock pins at 251 ps on average, and the gated flops sit two or three levels below them:

.. list-table::
   :header-rows: 1

   * - sinks at SS, before delay buffers
     - count
     - mean (ps)
     - min (ps)
     - max (ps)
   * - clock-gate pins
     - 192
     - 250.6
     - 175.1
     - 272.7
   * - gated flops
     - 5,426
     - 315.6 to 338.3
     - 294.7
     - 349.7
   * - ungated flops
     - 880
     - 334.3
     - 324.7
     - 345.8

Larger sink clusters, level balancing and smaller clock-gate clusters moved these figures by 7 ps at most. The common insertion delay of both partitions was therefore raised to 310 ps, which the merge meets with no delay buffer and the lane with three.

Landing registers
-----------------

Global route then showed the merge's inputs far off::

   setup WNS               -169.6 ps
   setup failing ends          53 of 20352
   worst path            lane0_data[18] -> g_lane[0].u_landing.head_data[18]_reg/D

The landing register sat 117 um south of its pin, at the end of a 40.9 fF wire with 593 ps of slew, while the input budget leaves it about 350 ps. Region fences along the edges were tried first, and the global placer left the fenced cells where they were (placed setup -305.9 ps). Moving the whole landing buffers into bands along their lanes' edges after global placement, and placing the rest again around them, brought placement to -13.4 ps, but at global route the pop loop failed instead::

   setup WNS               -122.7 ps
   worst path            g_lane[2].u_landing.head_context_hot[2]_reg/QN -> g_lane[2].u_landing.u_tail_gate.u_icg/ENA

The pop decision runs from the landing buffer's valid and context registers to the arbiter and back to the buffer's clock gates in one cycle, so those must stay beside the arbiter. Only the data and tag registers (290 a lane) are now held in the bands. The status bit of the tag among them does feed the arbiter (design review, row R4-2).

Global route with the data and tag registers in the bands
--------------------------------------------------------

.. image:: ../doc/images/ulrx_merge_route3_place.png

The placed merge of this run, drawn by ``flow/image.py``: block-ack banks on the east edge, BSR table between them, descriptor queue in the middle. The lane 0 pins are on the north edge and the lane 1 pins on the south edge.

Placement met -15.8 ps and the clock tree +4.8 ps at SS and +2.6 ps of hold at FF (mean insertion 319.0 ps, skew 65.1 ps). Global route, with 0 overflow in 466 s of routing, then left the merge short again::

   corner  setup WNS  setup TNS   hold WNS  clock min       mean        max       skew
   SS         -100.1     -705.6       -8.5      302.8      335.4      405.3      102.5
   FF          121.6        0.0      -31.7      180.5      200.9      263.0       82.6

M3 carried 66% of its capacity after the layer adjustments, against 52% in run merge-route-2. The worst paths are the landing buffers' pop loop again, now from lane 0's context register to lane 2's tail clock gate, and its cause is the clock, not the wire::

   206.2 ^ g_lane[0].u_landing.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   389.9 ^ g_lane[0].u_landing.head_context_hot[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ... 15 cells through the arbiter ...
   g_lane[2].u_landing.u_tail_gate.u_icg/ENA

The launching register sits three buffers below its own clock gate and is clocked 390 ps after the edge, while the capturing clock gate's pin sees the clock at about 206 ps, so the enable path loses some 180 ps to the tree. The context registers share their clock gate with the head data and tag registers in the band, so the tree below that gate spans from the band to the arbiter, 96 to 119 ps deeper than before the band. A delay at the gates' clock pins would move the launching register and the capturing gate together and gain nothing (design review, row R4-1). The next build of the merge needs the context registers on a clock gate of their own, or the band kept off the head registers, and the status bit of the tag out of the band (row R4-2).

Detailed route
--------------

Detailed route was started on this database with six threads, for the merge's GDS however dirty::

   iteration 0   Number of violations = 13416   (about 45 minutes)
   iteration 1   Number of violations = 2303    (about 75 minutes, with the lane's route beside it)
   iteration 2   Number of violations = 1627    (about 65 minutes)

The route was in its fourth pass when the session ended, so the merge has no GDS and no sign-off run in this pass. Its global-route timing would fail sign-off in any case (rows R4-1 and R4-2 of the design review).

Trial of the review's fixes
---------------------------

A scratch build tried rows R4-1 and R4-2 of the design review without committing them: the landing's ``head_context_hot`` registers on the free clock with ``head_load`` as their enable (an RTL change of ``merge_landing.sv``), and the tag's status bit left out of the bands.

.. list-table::
   :header-rows: 1

   * - figure
     - merge-route-3
     - trial
   * - placed setup WNS at SS
     - -15.8 ps
     - +19.0 ps
   * - clock tree: setup at SS, hold at FF, skew at SS
     - +4.8 ps, +2.6 ps, 65.1 ps
     - +2.3 ps, +6.5 ps, 49.1 ps
   * - global route, before repair
     - -131.9 ps (clock-gate enable of lane 2)
     - -146.8 ps (``u_blockack.move_reg``)
   * - global route, after setup repair
     - -37.6 ps
     - -10.3 ps
   * - global route, end of stage
     - -100.1 ps, hold -31.7 ps, skew 102.5 ps
     - -214.1 ps, hold -31.7 ps, skew 79.7 ps

The pop loop is no longer the worst path before repair, so the fixes work as the review expected. But in both builds the stage loses what setup repair gained in its last step: hold repair, detailed placement and the incremental global route after it stretch the clock tree (skew 49.1 ps at the clock stage, 79.7 ps at the end) and lengthen the paths into the landing clock gates again. The global-route stage's repair sequence is therefore the next thing to change in the merge, ahead of the RTL change, which stays uncommitted.

The trial's clock-tree database was routed once more with setup repair only (a scratch copy of ``flow/global_route.tcl``). The stage then ended at -54.0 ps at SS and -32.6 ps of hold at FF, with 78.6 ps of skew. Of the fall from -10.3 ps to -214.1 ps, hold repair therefore takes about 160 ps, and the legalization and incremental route after repair about 44 ps and the growth of the skew from 49 to 79 ps.


Run merge-grt-seq later took the same stage one step at a time and found the last paragraph's split wrong: hold repair costs no setup slack, and the whole fall comes with the global route after repair.
