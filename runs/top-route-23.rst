top-route-23: order of a user's words over streams, whole header fields, and every level laid out again
=======================================================================================================

Two faults of the RTL were mended and every level was built again on a new machine from an empty build folder: the lane (lane-route-11) for the header fields, the merge unchanged (merge-route-16), and the top (top-route-23) for the dispatch order. The sign-off configurations of the lane and the merge now add 0.2 mW to each 256x128 macro in their power and IR runs, and ``make signoff`` fails unless every level ends ``SIGNOFF PASS``.

Faults
------

* A user's next PSDU may start on another stream as soon as the last word of its previous one has been taken at the port. The dispatch path kept order only within a stream (ingress buffer, lookup stage, per-lane queues, round-robin lane arbiter), so the new first word could reach the lane ahead of the old PSDU's last words. The old MPDU was closed as truncated and the rest of the old PSDU was parsed as the start of the new one. The table's open-PSDU flag, set and cleared at lookup, was also cleared by the late last word while the new PSDU was open.
* ``lane_header`` captures the bytes of Sequence Control, QoS Control and HT Control as they arrive, and ``lane_pack`` put them into the status line whatever the length, so a field cut by the end of a short MPDU was reported from its received bytes (a sequence number, a TID, or a BSR entry written from part of the FCS).

The three new bench runs fail at 16c65bc, the last commit before the mends:

::

   user 11 MPDU of 23 bytes closed at cycle 458: sequence number 7, expected 0
   user 11 MPDU of 25 bytes closed at cycle 473: TID 9, expected 0
   BSR of user 11 after a management frame cut inside its HT Control: register 504b reads 080276cb, expected 00000000
   user 0 MPDU of 114 bytes closed at cycle 1141: fcs_ok 0, expected 1 / truncated 1, expected 0 / 7 lines described, expected 8
   user 0 MPDU of 57 bytes closed at cycle 1654: fcs_ok 0, expected 1 / truncated 1, expected 0 / TID 13, expected 3

``stream_change`` and ``stream_error`` fail in the same way with ``LANE_CONTEXTS`` set to 6 (a local edit, not committed).

Mends
-----

* ``dispatch_order`` holds a first word at lookup until the older words of its user have left the other streams' ingress buffers, and ``dispatch_xbar`` then holds it until no word of its user is in another stream's stage or queues (Design specification, section Pipeline).
* ``lane_pack`` clears each field, with its flag, when it ends past the bytes received.

The first form of the hold (7786e4b) put the compares between the ingress registers and the dispatch table's entry writes. Its global route (top-route-23a) missed setup by 224.6 ps at SS on 643 endpoints, 576 of them the table's ``in_use``, ``pending`` and ``open`` flops:

::

   worst path  g_stream[3].u_phy_ingress.main_word[34]_reg/QN -> u_dispatch_table.in_use[408]_reg/D  (23 cells)

The decision was then registered (7b86549), so a first word new at the lookup waits one cycle and the 78-byte QoS run drops from 100% to 98% (bench-mend-1). That build (top-route-23b) still missed by 25.4 ps after the clock tree and by 83.1 ps at global route, on the path from the ingress register's user bits through the table read into the stage clock gate, where the user bits drove the 51 order compares through a tree of seven buffers. The compares now read ``first_user``, a copy of a first word's user (6a05345), and the clock tree stage of that build gives +7.5 ps at SS on the same path.

.. list-table::
   :header-rows: 1

   * - build
     - placement
     - clock tree
     - global route
   * - top-route-23a (7786e4b)
     - not read
     - +1.2 ps
     - -224.6 ps, 643 endpoints
   * - top-route-23b (7b86549)
     - -4.5 ps
     - -25.4 ps
     - -83.1 ps
   * - top-route-23 (6a05345)
     - -1.8 ps
     - +7.5 ps
     - -21.7 ps, 161 endpoints

Layout of the final RTL
-----------------------

``make top-views`` on lane-route-11 and merge-route-16, 6 threads for the detailed route:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - setup TNS
     - hold WNS
     - other
   * - clock tree
     - +7.5 ps
     - 0
     - +8.2 ps (FF)
     -
   * - global route
     - -21.7 ps
     - -1,160.8 ps
     - -50.3 ps
     - no overflow
   * - detailed route (finished without ECO)
     - -33.2 ps, 424 endpoints
     - -5,417.9 ps
     - -8.9 ps, 18 endpoints
     - 0 router markers, 94 slew violations

The worst path at global route and after routing runs from ``opened_lane[4]_reg`` to ``u_dispatch_table.pending[62]_reg/D`` (19 cells), the pending-write rule that top-route-22's ECO closed from -24.2 ps.

The ECO stopped at its start:

::

   ECO: non-default rules taken off 0 nets
   scan output branches: 0 buffers removed
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 70 GRT-0703

The error falls between the log lines of two steps of the top's ECO settings, and we take it to come from the one that takes the hold buffers of the earlier stages off ``buf_wr_ready``, ``desc_ready`` and ``page_valid`` with one ``remove_buffers`` call. A diagnosis run on the same routed database removed the first hold buffer on each of the three inputs (``hold6766``, ``hold6761``, ``hold6769``) one at a time without the error, and did not follow the chains further, so which buffer or which pair of buffers in one call the incremental global route cannot follow was not found. With the session's time left the ECO was not run again. The top was finished from its routed database instead (``make top-views ECO_BLOCKS=merge``), so its GDS, views and sign-off run below are of a database whose last repair is the global-route stage's.

Sign-off bench
--------------

The first sign-off run of this top (top-signoff-15a, stopped) failed its design check on the bench's run count (``fail bench/runs: 15 runs (at most 12)``). The three new checks had been added as runs of their own, and the partitions' bench lists still held the twelve earlier runs, so lane-signoff-17 and merge-signoff-21 passed without them. The checks now follow ``test_interleave`` in the interleave run, after every block-ack session is disabled, and ``test_cases`` in the cases run (93eed9f), and all twelve runs pass on the RTL in 24.6 s together. They were shown to fail on the old RTL as runs of their own and were not run on it again in this form. The top's sign-off was started again with this bench, and the partitions' bench, gate-level and mutant checks were run again into folders of their own, so that the top's IR run keeps reading the partitions' power from lane-signoff-15 and merge-signoff-19 (12.90 and 21.37 mW, the same layout and workload).

What stays open
---------------

* The top's ECO on the routed database of the final RTL, with the fault above, and then the top's setup, hold and slew.
* The two hold misses of top-route-22 at the east end of the txrd bus (bits 538 to 543 packed east of the last narrow strap pair) are not mended, and that database was not rebuilt.
* The order hold has no model check, and is covered by the three bench runs only.
* The bench's reference parser does not follow words of a context with no open PSDU (Interface specification, section Truncation), and no run sends such words to a judged user.
* Lane mutant 109 (the reset of ``request_valid`` in ``lane_registers``) survives. The lane and the register block leave reset on the same edge through equal reset pipelines, and a sweep of a core reset over a lane register access showed identical port traces with and without it, so no port shows it at the top.
