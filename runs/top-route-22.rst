top-route-22: causes of the top's two hold misses, and a fix in the ECO
=======================================================================

Built on a new machine from an empty build folder: ``make -j2 handoff top-synth`` (lane-route-10c, merge-route-15a), then ``make top-views``. The floorplan, placement, clock tree, global route and detailed route repeat top-route-21 exactly (global route -24.2 ps, detailed route 46 minutes on 6 threads, 0 markers). From the ECO on, the stages were started by their own ``scripts/stage.sh`` lines as ``make -n top-views`` prints them. A change in ``flow/eco.tcl`` makes ``make`` run the merge's ECO again, and with it every stage of the top from the floorplan, because the merge's views are inputs of the top's floorplan. The merge's ECO was not run again. It has no net with dont_touch (0 held nets in its ECO log) and does not set the new variable, so the two new rules do not act on it. Commits f0e13a3 and 3a15451 change only comments in ``flow/eco.tcl``, which changes the ECO stage's fingerprint for ``make`` but none of its commands.

First attempt: a wider hold margin
----------------------------------

The record of top-route-21 put both misses down to the ECO's reroute of every net, which was thought to have taken 10 ps of hold from endpoints repaired to the 10 ps margin. The ECO was run with a 20 ps margin (top-route-22a, a280936):

::

   [INFO RSZ-0046] Found 4113 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4503 hold buffers.

The incremental global route of 37,605 nets had not ended after 30 minutes on one thread (a few minutes in top-route-21), and the run was stopped.

Causes
------

The ECO of top-route-21 was then run again in a copy of the build folder (top-route-21c, 4bb52dd), and both endpoints were timed on the routed database and on the finished one. Neither was under the margin in the ECO's view (``0 delay buffers at hold endpoints left by the repair``).

.. list-table::
   :header-rows: 1

   * - figure
     - routed database (ECO's view)
     - after the ECO's reroute
   * - ``main_word[37]_reg/QN``: loads, load, clock to output at FF
     - 13 loads, 21.5 fF, 56.9 ps
     - 2 loads, 4.7 fF, 39.2 ps
   * - hold at ``open_count[121]_reg/SI`` at FF
     - +23.7 ps
     - -0.7 ps
   * - ``txrd_middle[540]`` extracted load
     - 51.6 fF
     - 21.4 fF
   * - delay of ``txrd_arrival_540`` at SS
     - 110.8 ps
     - 68.3 ps
   * - hold at ``txrd_out[540]_reg/D`` at SS
     - +48.8 ps
     - -0.3 ps

* The ECO's setup repair moved 11 of the 13 loads of ``main_word[37]_reg/QN`` behind a new buffer and left the scan input on the flop's output. The hold repair left that endpoint above its 10 ps margin, although the extracted net gives -0.7 ps, so it timed the flop with a load that the net no longer has. We take the cause to be the routed database's parasitics kept on the net, which was not read from the tool. The clock arrivals moved by less than 1 ps.
* The ECO's reroute changed the extracted load of 24 of the 544 held txrd wires by more than 2 fF, and the bits at the east end of the bus (``txrd_middle[538]`` to ``[541]``) lost 26 to 30 fF each. The router moved those held wires too, although the ECO does not take their wires off. The M7 shapes of the routed database and of the finished one (read from their DEF) show why. In the routed database the long M7 legs of bits 538 to 543 lie east of their pins on adjacent 64 nm tracks (``txrd_middle[538]`` at x 134.416 um, with ``[541]`` 64 nm west, ``[542]`` 64 nm east and ``[543]`` 128 nm east over the full 190 um), not one bit on every third track as over the rest of the bus. After the ECO ``[538]`` and ``[540]`` run at x 134.928 and 135.056 um, with only each other 128 nm away. Over the rest of the bus the narrow VDD and VSS straps take two M7 tracks in every six (pairs 0.384 um apart), so no two txrd wires lie side by side. The last pair stands at x 134.160 and 134.224 um, and the six wires east of it (bits 538 to 543, on x 134.288 to 134.544 um in the routed database) have no strap between them.

Changes
-------

* The ECO delays every flop input (D or SI) that is left on a net that lost at least half of its loads by one BUFx2, where setup slack is 100 ps or more (``eco_buffer_stale_loads``, set by the top). In this run it buffered six scan inputs in the west region, ``open_count[121]_reg/SI`` among them.
* The ECO no longer routes a held (dont_touch) net again because a new cell lands beside one of its cells. This kept 74 nets from the script's reroute, but the detailed router still moved the txrd wires at the east end of the bus, and the loads changed as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (final report of the finishing stage)
     - top-route-21
     - top-route-22 (ECO)
   * - setup at SS
     - +5.8 ps
     - +11.7 ps
   * - hold at FF
     - -0.7 ps (``open_count[121]_reg/SI``)
     - +0.9 ps
   * - hold at SS
     - -0.3 ps (``txrd_out[540]_reg/D``)
     - -4.6 ps (``txrd_out[538]_reg/D``), -0.9 ps (``txrd_out[540]_reg/D``)
   * - hold buffers of the ECO
     - 133
     - 133 and 6 at stale loads
   * - ECO markers after the reroute
     - 0
     - 0

Hold stage trial (top-hold-22)
------------------------------

The hold stage of trial top-hold-21 came back for the txrd misses (466e2ff), since they lie in the south strip, away from the west region where its route had failed. It put one BUFx2 at each endpoint under 5 ps with ample setup slack (``txrd_out[538]``, ``[540]``, ``[47]``, ``[541]`` and ``[272]``) and routed 23 nets. The router then stopped twice on scan-enable pins far from the new cells:

::

   [ERROR DRT-1231] Pin u_reg_block.partition_rdata\[110\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin lane_in_data\[102\]_reg/SE does not have access point
   hold ECO: round 1, 22 markers, 833 nets within 3 um routed again
   hold ECO: round 2, 22 markers, 1627 nets within 6 um routed again

The stage routes such a pin's net again, and these were the scan-enable nets of the south strip and of the register block. Their new wires left 22 shorts and spacing markers, mostly against ``net3874`` in the south strip at y 3.3 to 5.5 um, and the count stayed at 22 after the first route and after each of two rounds around the markers. The run was stopped in its third round and the stage was taken out again (49e4a08). The top finishes from the ECO database.

Sign-off and flat timing
------------------------

Sign-off of the ECO database (top-signoff-14, 49e4a08) gives ``SIGNOFF OPEN``: 28 checks pass, electrical, LVS, DRC and IR drop (1.18% on VDD) among them, and slack stays open on hold at SS and TT:

::

   fail hold/func/SS: -0.004575 ns (at least 0), txrd_middle[538]_reg/QN to txrd_out[538]_reg/D; 2 of 15194 endpoints miss, by 0.005485 ns in all
   fail hold/func/TT: -0.001998 ns (at least 0), txrd_middle[538]_reg/QN to txrd_out[538]_reg/D; 2 of 15194 endpoints miss, by 0.002273 ns in all
   flat timing func SS: setup WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.6 ps, TNS -5.5 ps, 2 failing endpoints: FAIL
   flat timing func FF: setup WNS 195.7 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 0.9 ps, TNS 0.0 ps, 0 failing endpoints: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-13 / flat-timing-12 (top-route-21)
     - top-signoff-14 / flat-timing-13 (top-route-22)
   * - sign-off setup at SS, TT, FF
     - +5.8, +152.8, +224.1 ps
     - +11.7, +152.1, +223.1 ps
   * - sign-off hold at SS, TT, FF
     - -0.3, +0.1, -0.7 ps
     - -4.6, -2.0, +0.9 ps
   * - endpoints under 0 (each mode)
     - 2
     - 2 (``txrd_out[538]``, ``[540]``)
   * - flat setup at SS (func)
     - +2.7 ps
     - +1.0 ps (``desc_ready`` into the merge's head gate)
   * - flat hold
     - -0.7 ps at FF, -0.3 ps at SS
     - +0.9 ps at FF, -4.6 ps at SS

The scan input is closed by the new rule. The txrd misses moved to the bit beside, and grew, because the router's moves around the east end of the bus differ from run to run.

What stays open
---------------

* Hold on ``txrd_out[538]`` and ``[540]`` (-4.6 and -0.9 ps at SS). The best hold figure of the top is still that of top-route-21 (-0.7 ps), which was reached by the ECO without the two new rules.
* The east-end txrd bits leave the plan's spacing of one bit on every third M7 track and are packed on adjacent tracks, so their loads change whenever the router moves them. The next step is to carry the strap pattern over the last bits (the Design specification puts the straps over x 29 to 136 um) or to give those bits spaced tracks in the routing stage, and to find why the ECO's router moves held wires at all. Neither has been tried.
* The hold stage after the ECO failed twice on pin access far from its new cells, once in the west region (top-hold-21) and once on the scan-enable nets (top-hold-22).
* The rule for flop inputs on nets that lost loads works around the old parasitics instead of estimating the changed nets again. A trial session that called ``est::estimate_parasitic_net`` on the routed database ended with signal 11, and the rule's buffer insertion repeats the lines of the section before it instead of sharing a procedure.
* Keeping held nets out of the neighbour reroute did not keep the txrd wires in place, since the detailed router moved them itself. It stays in the flow because the database above was built with it.
* The merge's ECO was not run again at 7381c55 (see above).
