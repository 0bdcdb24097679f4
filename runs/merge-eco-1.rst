merge-eco-1: repair on the routed merge, stopped in detailed route
==================================================================

``make merge-views`` at commit 0761943 with the merge in ``ECO_BLOCKS``: ``flow/eco.tcl`` on the merge's routed database of run merge-route-4, on eight threads. The script extracts the routed parasitics, repairs slew, setup and hold with them, legalizes only the new and resized cells, takes the wires off every net whose pins or cells changed, routes those nets globally and runs the detailed router.

Repair
------

The repair itself did what the global-route stage could not (run merge-grt-seq)::

   Iter | Removed | Resized | Inserted | Cloned | Pin   |  WNS     | Viol Endpts
      0*|       0 |       0 |        0 |      0 |     0 |  -85.101 |     23
   final|       0 |      19 |        0 |      3 |    12 |   -4.629 |      1
   [INFO RSZ-0032] Inserted 201 hold buffers.
   ECO: 443 nets to route

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - routed (merge-route-4)
     - after the repair, before rerouting
   * - SS
     - setup WNS
     - -85.1 ps
     - -4.6 ps
   * - FF
     - hold WNS
     - -25.3 ps
     - +10.0 ps
   * - SS
     - slew violations
     - 8 nets
     - 0

The figures after the repair rest on the extracted parasitics of the unchanged nets and on no wire at all for the 443 changed nets (``EST-0027``), so they are estimates.

Detailed route
--------------

The router read guides for every net, not only for the 443 that had lost their wires, and went through the whole die again. Its first pass found far more violations than the merge's own detailed route (run merge-route-4) had at the same point::

   [INFO DRT-0157] Number of guides:     361602
       Completing 30% with 558109 violations.     (merge-route-4: 3148)
       Completing 60% with 875880 violations.     (merge-route-4: 5253)

The run was stopped 57 minutes in, before the end of that pass. Three scratch runs of the same script on the lane, each with a hold margin of 12 ps to give it about 150 buffers and some 300 nets to route, found the cause:

.. list-table::
   :header-rows: 1

   * - variant
     - guides read by the router
     - violations at 30% of the first pass
   * - as in this run, no decap or filler placed ahead of the router
     - 232,724
     - 317,593
   * - guides cleared on every net that kept its wires
     - 1,995
     - 317,595
   * - parasitics read from a SPEF written in another session
     - 232,724
     - 77

Extraction in the repair's own session drops the router's patches from the database in memory, as the finishing stage already notes, so the router then finds every unchanged wire in breach of the rules. The guides and the decaps were not the cause.

Outcome
-------

Extraction now runs as a stage of its own (``flow/extract.tcl``, stage ``5_3_extract``), and the repair reads its SPEF. The decaps are no longer placed again ahead of the router, whose wires cross their old places; the finishing stage fills the gaps with fillers. The merge's ECO then runs again as run merge-eco-2.

Meanwhile the merge was finished from its routed database as before, and its GDS, views and sign-off run were made again (merge-signoff-4, SIGNOFF OPEN with the same four open checks), because the finishing stage now names its input database and the GDS is written without time stamps.

Second attempt (merge-eco-2)
----------------------------

``make merge-views`` at commit 2010ff9, with the parasitics from ``flow/extract.tcl`` in a session of their own. The repair gave the same figures as above, and the detailed router now behaved as in a normal route::

   Number of violations = 2663     first pass, 46 min   (merge-route-4: 13416, 38 min)
   Number of violations = 1530     second pass, 36 min  (merge-route-4: 2303, 58 min)
   Completing 40% with 1526 violations.                 (third pass)
   [ERROR DRT-1231] Pin buf_wr_data\[53\]_reg/SE does not have access point

It stopped 1 h 55 min in, in its third pass, on a pin whose net the repair had not touched: a hold buffer now abuts the flop and blocks the access that the old wire used. The ECO script now also reroutes every net of a cell that abuts a new or resized cell, and runs the router again, at most three times, after taking the wires off the net of a pin that it reports without an access point. That version has not yet run on the merge. A scratch run of it on the lane (run eco-lane-trial-4, a 12 ps hold margin, 153 new cells and 1,081 nets to route) met DRT-1231 in its third pass too, on ``u_context.context_record[1].fields[143]_reg/D``; the script read the pin from the router's log, took the net's wires off and started the router again, which had not finished at this commit. The build leaves the merge out of ``ECO_BLOCKS`` until it routes clean.

Third attempt (merge-eco-3)
---------------------------

The ECO script of commit c89c96c, with the neighbours' nets and the router's retry, in a scratch folder on the routed merge of run merge-route-4 and its SPEF from ``flow/extract.tcl``, on eight threads. The repair gave the figures above again (setup -4.6 ps, hold +10.0 ps, 201 hold buffers), and 221 new or resized cells with their neighbours gave 1,066 nets to route, against 443 in merge-eco-2::

   Number of violations = 5265     first pass
   Number of violations = 1639     second pass
   Completing 40% with 1589 violations.                 (third pass)
   [ERROR DRT-1231] Pin buf_wr_data\[53\]_reg/SE does not have access point
   ECO: buf_wr_data\[53\]_reg/SE has no access point, net873 routed again
   Completing 50% with 3329 violations.                 (retry, first pass)

The same pin stopped the router in the same pass, although its abutting cells' nets had been rerouted from the start, so the blockage is not a wire of a neighbour's net. The retry was stopped after 2 h 50 min in all, in its first pass, to give its cores to the top (run top-route-6). The pin's access, with the hold buffer beside the flop, is the next thing to look at: moving that one buffer a site away, or keeping hold buffers off the sites next to a scan flop's SE pin, before the router starts again.

Fourth attempt (merge-eco-4)
----------------------------

``make merge-eco`` at commit a4ffe69, on eight threads. The merge's second and third reroutes had both stopped on ``buf_wr_data[53]_reg/SE``, and no new cell stood within half a micron of that flop: the only change around it was the decaps that the script had taken out of the whole die ahead of legalization. The script now takes decaps and fillers out only within 4 um of a new or resized cell (5,474 of 40,355), so that every other pin keeps the neighbours of its first route. The repair gave the same figures as before (setup -4.6 ps, hold +10.0 ps, 201 hold buffers, 221 new or resized cells, 1,067 nets to route).

The first pass ended with 5,446 violations in 48 minutes, about as in merge-eco-3 (5,265), and with the same stubborn M1 spacing count::

   Viol/Layer          M1     M2     V2     M3  ...
   Metal Spacing      733    699      0    167  ...   (merge-eco-3: 712)

So the M1 markers do not come from the decaps taken out. Ten minutes into the second pass the kernel stopped the router for lack of memory (``Out of memory: Killed process 5156 (openroad.bin) ... anon-rss:16771988kB``). Beside it ran the top's global route and two whole-die runs of the router's own checker (``drt::check_drc``) on the merge's routed and ECO-placed databases, which were meant to locate the M1 markers. One of them reached 24 GB before it was stopped in turn. The checker on the ECO-placed database, before any rerouting, shows the wires of the changed nets still in place (376 M1 shorts, 220 M1 minimum-area markers) and does not answer the question. The whole-die checker is not run beside a route again on this machine (47 GB).

The stage was started again with the same inputs. Its first pass repeated the figures above exactly (5,446 violations), and its second pass ended with 1,701 (merge-eco-3: 1,639)::

   Viol/Layer          M1     M2     V2     M3     V3     M4  ...
   Metal Spacing      733    626      0     50      0      1  ...

The router's markers after that pass (``5_3_eco.drc.rpt-1.rpt``) name the cause. 1,370 of the 1,455 M1 and M2 spacing markers lie between a clock net and a rail, mostly the root nets of the gated clocks (``clknet_0_u_blockack.g_session[38].setup_clk`` against ``VDD`` at 1.31, 105.00 um), and 342 of the 394 nets that carry one of the tree builder's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_193``) have such a marker. The merge's tree was built with the builder's default rules, while the top's was built with none and its reroute converged in five passes. The router cannot mend a spacing rule against a rail at a pin, so these counts stay through every pass, and the third pass would not have ended clean. The run was stopped in its third pass, 1 h 50 min in, and did not reach DRT-1231.

Fifth attempt (merge-eco-5)
---------------------------

The ECO script now takes the non-default rule off every net ahead of its incremental global route (commit 1e90005). The existing wires keep their spacing, and the rerouted ones follow the technology's rules, which are the ones that sign-off checks.

Its detailed route then converged as the top's does, in five passes and 20 minutes on eight threads, with no DRT-1231::

   iteration 0   Number of violations = 3876      (merge-eco-4: 5446)
   iteration 1   Number of violations = 257       (merge-eco-4: 1701)
   iteration 2   Number of violations = 148
   iteration 3   Number of violations = 14
   iteration 4   Number of violations = 0
   [INFO ANT-0002] Found 0 net violations.

The session then stopped before writing its database, on ``Error: eco.tcl, 199 Ambiguous command name "p"``. The ECO script had been edited on disk while the run was in flight (the router-marker step of commit 1db0573 for the top), and OpenROAD reads its script as it goes, so it met a fragment of the new text. No script of a running stage is edited since. The stage ran again as merge-eco-6 with the script of commit 1db0573, whose marker step finds no marker in the merge's routed database, and gave the same passes (3876, 257, 148, 14, 0). The whole stage took 33.5 minutes, against 3 h 42 min for the merge's first detailed route.

Sign-off after the ECO (merge-signoff-6)
----------------------------------------

``make merge-views`` finished the ECO's database, and ``signoff run signoff/ulrx_merge.toml -j 8 --record`` judged it::

   SIGNOFF OPEN ulrx_merge (not signed off): 23 passed; open: ir, slack, clocks, electrical
   fail setup/func/SS: -0.045579 ns (at least 0), u_registers.address[9]_reg/QN to u_blockack.last_reg/D; 23 of 13195 endpoints miss
   fail slew/func/SS: 22 pins over; worst _27255_/A1 0.4397 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.053992 ns (at most 0.05) ... 166 of 4128 port registers over
   fail slew/func/TT: 172.76 ps (at most 60), g_lane[0].u_landing.tail_context_hot[0]_reg/CLK; 35 of 6306 pins over
   fail drop/VDD: 1.13 % (at most 1), 7.91 mV at u_bsr.u_table.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - routed (merge-signoff-4)
     - repair, before rerouting (estimate)
     - after the ECO (merge-signoff-6)
   * - setup WNS at SS
     - -85.1 ps, 51 endpoints
     - -4.6 ps
     - -45.6 ps, 23 endpoints
   * - hold WNS at FF
     - -25.3 ps, 18 endpoints
     - +10.0 ps
     - +9.7 ps
   * - slew pins at SS
     - 22
     - 0 (8 nets seen)
     - 22
   * - port-register skew at SS
     - 53.5 ps
     -
     - 54.0 ps

.. image:: ../doc/images/ulrx_merge_eco.png

The merge after its ECO (run merge-eco-6, 1db0573), drawn by ``flow/image.py`` from ``6_final.def`` (generated by ``make merge-views``). The block-ack banks stand in the east column, the BSR table and descriptor queue in the middle.

Hold is closed. The setup miss is the register bus's 21-cell path from ``u_registers.address`` into the block-ack engine's ``last_reg``, whose repair before rerouting rested on no wire for the changed nets, so the estimate of -4.6 ps was 41 ps too kind. The repair saw 8 slew nets where sign-off counts 22 pins, and left those pins as they were; why it saw fewer was not traced. The clock figures and the IR drop are those of the routed merge, since the ECO leaves the tree and the grid alone.
