top-route-6: the top on the final views and the new grid, routed, signed off, and repaired by ECO
=================================================================================================

``make top-final`` at commit f08379e (the flow files as they stand there), from the floorplan (the SDC had changed), on the partitions' final views of runs lane-views-5 and merge-views-5, with the grid, chain ends and txrd drivers of run top-route-5 and the partition alignment of trial top-cts-align-2. Placement repeats run top-route-5 exactly (the same ``3_place.odb``, byte for byte). Detailed route ran on six threads beside the merge's ECO trial on eight (run merge-eco-3).

.. image:: ../doc/images/ulrx_top_final.png

The routed top, drawn by ``flow/ulrx_top/image.py``: M7 over column A carries the txrd wires, partitions in black, the narrow M7 column straps beside every second txrd bit.

Port reference
--------------

The port budgets count from the register nearest the mean clock arrival. In the top's build the partitions are timing views, so that mean was the top's own 7,159 registers', where sign-off averages over all 33,649. The build now estimates the flat mean, each partition counted with its registers at its pin's arrival plus its view's insertion, and chooses the top register nearest it at both corners in the clock tree stage (``flow/ulrx_top/port_reference.tcl``)::

   port reference of clk: u_dispatch_xbar.g_stream[0].g_queue[0].u_queue.push_entry[3]_reg/CLK,
     14.1 ps from the flat mean (SS 626.3, FF 380.2)

The top's own mean was 635.7 ps at SS and 365.8 ps at FF (``4_cts.corners.rpt``), so the new choice stands about as far from the flat mean as the old one. No top register scales from SS to FF as the partitions' registers do. The clock tree's hold repair came out the same as in the alignment trial (1,647 hold buffers against 1,652, the east ports at +6.1 ps at FF against +6.0 ps).

The choice is kept as a property of the block, because a stage that reads the SDC before its parasitics would choose again from arrivals without wires. A first version estimated placement parasitics ahead of the SDC in the global-route stage instead, which stopped the stage after global route with ``EST-0104 inconsistent parasitics state``.

Global route and detailed route
-------------------------------

Global route converged with no overflow at the derate of 0.20, and its repair needed 71 hold buffers, where trial top-grt-align, on the tree of the fixed-step alignment and with the SDC read before any parasitics, had needed 634 and left -17.0 ps. Which of the two differences made the gain was not tried apart::

   Total          3432885        706959           20.59%             0 /  0 /  0
   setup   -50.257 ps at scan_out[9]        ->  -7.658 ps at scan_out[8]
   hold    -12.040 ps at u_merge/page_valid ->  -12.040 ps (71 hold buffers, RSZ-0064)
   detailed placement: 1,390 cells moved, at most 59.7 um, HPWL +2%

The incremental route of the moved cells' nets now ended at once. The east ports' hold at the merge is held by their setup, which is 6.5 ps at ``page_valid`` and -3.5 ps at ``buf_wr_ready`` at SS, so repair cannot add delay there. The stage's own final report reads hold -58.3 ps on the txrd stations, because the txrd wires have no global route and no parasitics at that stage.

Detailed route took 91 minutes on six threads (56 in run top-route-4, which ran alone)::

   iteration 0   Number of violations = 15594
   iteration 1   Number of violations = 2718
   iteration 3   Number of violations = 103
   iteration 11  Number of violations = 0

.. list-table:: The routed top in the flow's own report (``6_final.corners.rpt``)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - clock mean
     - skew
   * - SS
     - -61.0 ps
     - -2046.1 ps
     - -5.0 ps
     - 631.2 ps
     - 195.8 ps
   * - FF
     - +138.4 ps
     - 0.0 ps
     - -5.3 ps
     - 364.3 ps
     - 123.3 ps

Sign-off of the routed top (run top-signoff-3)
----------------------------------------------

``signoff run signoff/ulrx_top.toml -j 8`` on the routed top, 45 minutes, 39 of them in drc::

   SIGNOFF FAIL ulrx_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
   crossings, macros, power, lvs, parasitics, record; open: ir, slack, clocks, electrical, levels

* ``lvs`` and ``macros`` now pass, and fail only because their pending rows had nothing left to cover. The short of run top-signoff-2 and the eight abstract differences are gone with the final views. ``drc`` passes.
* Every netlist check stopped in yosys: ``Cannot add cell `\txrd_arrival_0' because a signal with the same name was already created``. Placement names each txrd arrival buffer and its output net alike, which a Verilog netlist cannot hold, and ``parasitics`` missed the same 524 nets. This stopped ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``gatesim`` and, through the activity, ``ir``, so the new grid's drop was not measured.
* slack: setup -61.0 ps at ``scan_out[8]`` in the functional mode and -35.2 ps inside (``opened_lane[2]_reg`` to the dispatch table's flags, 114 endpoints); hold -5.0 to -5.4 ps on 13 to 16 txrd station paths (``txrd_middle`` to ``txrd_out``) at every corner.
* electrical: 355 slew pins at SS, the worst 360.8 ps on wide select nets in the dispatch crossbar's queues.
* clocks: clock slew 69.4 ps at TT on 6 dispatch queue registers, against 60 ps.
* record: the figures of runs/signoff.csv were those of top-signoff-2.

The scan output path shows what the chain ends left: the chain-end flop stands beside its port on the west edge, but repair in the clock tree stage buffered its output as one tree with its functional loads, and the port's branch ran east to x 273 um and back through eight buffers::

   u_dispatch_xbar.g_stream[1].g_queue[0].u_queue.push_entry[12]_reg/QN   778.8
   wire2826/Y (BUFx12_ASAP7_75t_L)   at x 273.6 um                          1092.7
   output1180/A   slew 273.6 ps                                             1241.6
   scan_out[8]                                                              1301.6   slack -61.0

ECO on the routed top
---------------------

``make top-final ECO_BLOCKS=ulrx_top`` adds the partitions' ECO stage to the top (``flow/extract.tcl``, ``flow/eco.tcl``) with a hook of the top's own (``flow/ulrx_top/eco.tcl``) that renames the 544 arrival nets, moves each scan output's buffer onto its chain-end flop's own output net (35 buffers removed on scan_out[4] to scan_out[9]), and joins the new cells to the fence they stand in. Repair then gave::

   slew     12 nets, 24 buffers
   setup    -4.652 ps left at u_merge/buf_wr_ready (14 resized, 2 inserted)
   hold     -5.263 ps at txrd_out[92]_reg/D -> +9.439 ps (185 hold buffers, margin 10 ps)
   ECO: 221 new or resized cells, 1693 nets to route

A first try stopped in detailed placement (``DPL-0036``, 79 of 206 cells without a legal site), because the new cells inside the fences had joined none, and a second one on the region check (``DPL-0033``), because every cell outside a group had joined one, the locked ones too. Only new and resized cells now join.

The third try routed the 1,693 nets to no violation in five passes and about 40 minutes on six threads::

   iteration 0   Number of violations = 3464
   iteration 1   Number of violations = 272
   iteration 2   Number of violations = 176
   iteration 3   Number of violations = 46
   iteration 4   Number of violations = 0

and then stopped on ``ODB-0269 Unable to open $build/reports/5_3_eco.drc.rpt to write markers``: the router's command went to ``tee`` in braces, so ``$build`` reached it unsubstituted, and the routed result was lost with the session. The command is now built in quotes, and the stage ran again on twelve threads (``TOP_ECO_THREADS``), since nothing else runs beside it in a build. It gave the same passes (3464, 272, 176, 46, 0) in 29 minutes for the whole stage, and the finishing stage then read:

.. list-table:: The flow's own report before and after the ECO (``5_3_eco_before`` and ``6_final.corners.rpt``)
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup WNS at SS
     - -61.0 ps (116 endpoints)
     - -5.4 ps (3 endpoints)
   * - setup TNS at SS
     - -2046.1 ps
     - -6.6 ps
   * - hold WNS at SS and FF
     - -5.0 and -5.3 ps (16 endpoints)
     - -4.4 and -4.6 ps (2 endpoints)
   * - slew violations at SS
     - 355
     - 5
   * - clock skew at SS
     - 195.8 ps
     - 196.6 ps

What is left: ``buf_wr_ready`` into the merge at -5.4 ps, the east port whose hold and setup windows meet (above); two dispatch table flags from a PHY ingress reset flop at -0.7 and -0.5 ps; hold on ``txrd_out[141]`` and ``[541]`` at -4.6 and -4.4 ps; slew at the inputs of two arrival buffers at the end of their txrd wires (322.2 and 320.8 ps), which the ECO does not touch since the wires are fixed, and on three queue entries (up to 320.1 ps).

Sign-off after the ECO (run top-signoff-4)
------------------------------------------

``signoff run signoff/ulrx_top.toml -j 10 --record`` at commit 4c235c4 on the top after its ECO, 47 minutes::

   SIGNOFF FAIL ulrx_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, levels

With the arrival nets renamed, every netlist check passes (``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``gatesim``, ``parasitics``), and so do ``lvs``, ``macros``, ``drc`` and ``routing``. ``ir`` fails only because its pending row had nothing left to cover, and the row is gone. The changed grid holds the top's drop within its share::

   VDD   Worstcase IR drop: 8.11e-03 V   Percentage drop  : 1.16 %    (6.83% on the old grid, top-signoff-2)
   VSS   Worstcase IR drop: 6.78e-03 V   Percentage drop  : 0.97 %    (7.27%)

* slack: setup -6.4 ps at SS on ``buf_wr_ready`` into the merge (4 endpoints); hold -4.4 ps at SS, -5.0 ps at TT and -4.6 ps at FF on ``txrd_middle[141]`` and ``[541]`` to ``txrd_out``, the two paths that the ECO's reroute left short.
* electrical: 5 slew pins at SS, the worst 322.2 ps at ``txrd_arrival_5/A``.
* clocks: 70.3 ps at TT on the same 6 dispatch queue registers.
* levels: the merge's own run is OPEN.

The project's IR-share check then passes with the merge as the worst partition (2.29% on VDD and 1.97% on VSS against 3%, run targets-7).

Not run or not measured
-----------------------

* A second ECO round for the last two hold paths, the east port's setup and the slew pins.
* The clock slew of the dispatch queue registers is not repaired by the ECO, which leaves clock nets alone.
* The build still names the arrival nets alike in placement (``flow/ulrx_top/place.tcl``), and the ECO stage renames them. A top built without the ECO stage fails every netlist check.
* The clock tree stage now sources ``flow/ulrx_top/fences.tcl`` in place of its own copy of the two procedures (commit after f7817a0). The procedures are the same, with an optional list of cells whose default is every cell, so the top's stages from the clock tree on are stale by their inputs and will run again, which was not done in this run.
* The top's views (``make top-views``) were written from the top after its ECO; the FF model gives a minimum clock tree path of 269.4 ps above its maximum of 179.2 ps.
* The clock tree stage counts a partition's registers at its clk pin's late arrival plus its view's insertion when it aligns and balances the groups, while the port reference and sign-off count every register at the middle of its early and late arrivals. With the 5% derates that puts the partitions some 15 ps later at SS in the balance than in the port reference. This was found by reading the scripts and was not changed in this run.
* The top's east ports into the merge meet by the merge's views in the build but miss setup by up to 25.7 ps in flat timing (run flat-timing-4); their budget window was not worked on.
