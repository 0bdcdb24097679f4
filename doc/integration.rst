Integration notes
=================

``ulrx_top`` is integrated as one hard block of about 380 x 202 um, with the PHY streams and the register ring on its west edge, the shared-buffer, page, descriptor and block-ack ports on its east edge, and the transmit path's read-data bus passing from its north edge to its south edge. The ports themselves are specified in the Interface specification. These notes give what the chip integration needs beyond them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - source
     - notes
   * - ``clk``
     - 1.0 GHz
     - the SoC core clock
     - Every port but ``ring_*`` and ``scan_*`` is timed on it. The block's clock root is in the west region beside the pin, and the partitions are clocked from it.
   * - ``ring_clk``
     - 200 MHz
     - the register ring clock, the one that the neighbouring ring nodes use
     - Asynchronous to ``clk``. ``ring_in_`` is captured and ``ring_out_`` launched on it, so it must be the ring's own clock and not a copy derived from ``clk``.

In the shift mode both pins carry the 100 MHz shift clock.

Resets
------

Both resets are asynchronous and active low, and each has its own synchronizer inside the block. Either can be asserted alone at any time, and the other domain keeps running. The clocks must run while a reset is low, because every flop behind the synchronizers has a synchronous reset.

Core reset (``rst_n``):

* The core leaves reset on the fifth or sixth rising edge of ``clk`` after ``rst_n`` rises, and the partitions leave it on the same edge.
* Hold ``rst_n`` low for at least 10 cycles of ``clk``, two periods of ``ring_clk``. A shorter pulse still resets the core, but the ring node may miss it and then cannot answer accesses with the error flag during it.
* The dispatch table and the block-ack sessions are cleared, so all users are disabled until software writes the table again over the ring.
* Pages taken from ``page_`` before the reset are never returned by the block, so the page allocator must take them back at its own reset.
* ``txrd_out`` keeps following ``txrd_in``.

Ring reset (``ring_rst_n``):

* It clears only the ring node. Frames on the ring during the reset are lost, and ``ring_out_valid`` stays low until the reset ends.
* The core and every other port carry on. A core access in progress completes, and its result is dropped.

What each port does during and after each reset is given in the Interface specification, section Clocks and resets.

Port timing budgets
-------------------

Each budget is the delay outside the block. It is set as the maximum input or output delay, with a minimum of 0, counted from the mean clock arrival at the block's port registers. The block uses the rest of the period. Every output leaves from a flop and every input reaches a flop through a short path, and each port has a buffer in a top-level row beside it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside, in and out
     - minimum
   * - ``phy0_`` to ``phy3_``
     - ``clk``
     - 400 ps
     - 0
   * - ``buf_wr_``, ``page_``, ``desc_``
     - ``clk``
     - 550 ps
     - 0
   * - ``ba_``
     - ``clk``
     - 450 ps
     - 0
   * - ``txrd_in``, ``txrd_out``
     - ``clk``
     - 450 ps on each side
     - 0
   * - ``ring_``
     - ``ring_clk``
     - 2.0 ns
     - 0

The ready inputs (``buf_wr_ready``, ``desc_ready``) drive the enables of two-entry output buffers directly, so their paths inside the block are short but not single flops. The scan ports are timed only in the shift mode.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``phy0_`` to ``phy3_`` (168), ``ring_`` (66), ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` (4), ``scan_`` (28)
     - 266
   * - east
     - ``buf_wr_`` (149), ``page_`` (14), ``desc_`` (66), ``ba_`` (152)
     - 381
   * - north
     - ``txrd_in[543:0]``
     - 544
   * - south
     - ``txrd_out[543:0]``
     - 544

The exact pin positions and layers are in the hand-off LEF.

Pass-through bus
----------------

The bus enters on the north edge as ``txrd_in`` and leaves on the south edge as ``txrd_out``, two cycles of ``clk`` later, through two stations of 544 flops inside the block. It has no reset and no enable, so ``txrd_out`` is unknown for the first two cycles after ``clk`` starts. In the shift mode the station flops are in the scan chains, and ``txrd_out`` then carries shift data.

Bit 0 is at the west end of both edges, and the bits ascend eastward at the same x on both edges. The pins are on M7, three M7 tracks (0.192 um) a bit, from x 30 to 135 um, so bit ``i`` lies at about x = 30 + 0.192 ``i`` um. Both neighbours keep this order, and the bus takes 450 ps outside the block on each side.

Register ring node
------------------

The block is node 5'd9 on the register ring. Every ring word passes from ``ring_in_`` to ``ring_out_`` exactly eight cycles of ``ring_clk`` later, whether it is a request for this node, a frame for another node or a response, so the block adds a fixed eight cycles to the ring's round trip. A request for node 9 leaves as the response in the same slot.

The node serves one access in 12 ``ring_clk`` cycles (60 ns), because each access is a handshake across the clock crossing. A request that arrives before the previous one has finished, or while the core is in reset, comes back with the error flag and touches no register, so software must retry an access that returns the error flag. The frame format and the register map are given in the Interface specification, section Register ring.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``ring_clk`` 200 MHz
   * - shift
     - 1
     - 1
     - both at 10 ns

``scan_en`` is also the test enable of every clock gate. ``scan_mode`` bypasses the two reset synchronizers with ``rst_n`` and ``ring_rst_n`` and holds the chip enables of the 12 macros off, so the macros are not written during scan. There are 13 chains. Chains 0 to 7 pass through the lanes, 8 and 9 through the merge, 10 and 11 through the top's ``clk`` flops, and 12 through its ``ring_clk`` flops. Each of chains 0 to 9 ends on one top flop beside its ``scan_out`` port, so that no port is driven across the die in the functional mode. No chain mixes the two clocks. The chain lengths are those of the chain reports of the final databases (``build/LEVEL/reports/scan_chains.rpt``), which the scan shift run checks.

Hand-off views
--------------

``make handoff`` builds the partitions' views from their routed databases, ``make top-final`` the top's layout and ``make top-views`` the top's own abstract and timing models. Each Liberty file is written in a session of its own, one corner at a time, from the partition's SDC without its input drivers, derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - view
     - ``ulrx_lane``, ``ulrx_merge``
     - ``ulrx_top``
   * - GDS
     - ``build/LEVEL/6_final.gds``
     - ``build/ulrx_top/6_final.gds``, with the partitions' GDS merged in
   * - LEF
     - ``build/LEVEL/views/LEVEL.lef``, the abstract that the top places
     - ``build/ulrx_top/views/ulrx_top.lef``
   * - Liberty
     - ``build/LEVEL/views/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/ulrx_top/views/ulrx_top_ss.lib``, ``_tt.lib``, ``_ff.lib``, with the partitions as their views
   * - netlist
     - ``build/LEVEL/6_final.v``, scan inserted
     - ``build/ulrx_top/6_final.v``, scan inserted
   * - SPEF
     - ``build/LEVEL/6_final.spef``
     - ``build/ulrx_top/6_final.spef``
   * - SDC
     - ``constraints/LEVEL.func.sdc`` and ``.shift.sdc``; the view's own copy in ``views/``
     - ``constraints/ulrx_top.func.sdc`` and ``.shift.sdc``

The top's timing models read the partitions' views of the same corner, and the port reference register that the top's clock tree stage chose. Its FF model gives a minimum clock tree path (269.4 ps) above its maximum (179.2 ps), as OpenSTA wrote it for the top of run top-route-6 (and 249.6 against 186.1 ps on that of top-route-4), and we have not traced why. The chip should time the block flat, with the netlists and SPEF of all three levels, as the flat timing does. Figures in the views that rest on the typical-only macro models are estimates.

Flat timing
-----------

The paths between levels are closed by flat timing. We time ``ulrx_top`` with the four lanes and the merge linked as their own gate netlists, not as their Liberty views, so that a path from a lane flop through the top to a merge flop is timed cell by cell on the parasitics of every level it crosses. Each mode and corner is one OpenSTA session, because figures of several corners in one session would mix. ``make flat-timing`` runs the four sessions, two at a time with one thread each, and ``make flat-timing-func_SS`` runs one of them.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - parasitics
     - read at
   * - ``ulrx_top``
     - ``build/ulrx_top/6_final.v``
     - ``build/ulrx_top/6_final.spef``
     - the top
   * - ``ulrx_lane``
     - ``build/ulrx_lane/6_final.v``
     - ``build/ulrx_lane/6_final.spef``
     - ``u_lane0`` to ``u_lane3``, one read for each copy
   * - ``ulrx_merge``
     - ``build/ulrx_merge/6_final.v``
     - ``build/ulrx_merge/6_final.spef``
     - ``u_merge``

The session reads the LVT and SLVT standard-cell Liberty of one corner (SS or FF) and the typical Liberty of the three macros. The constraints are the top's SDC of the mode (func or shift), with its 5% derates and its uncertainty. The macros get a 10% cell derate on top of that, as in sign-off, because their only view is typical. The partitions' own SDCs are not read. The clocks are propagated, and the tree is declared built before the SDC is read, so the port budgets count from the mean clock arrival over every register of the flat design, partitions included.

A session fails (exit 1) on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - inputs
     - a netlist, SPEF, SDC or Liberty file is missing
   * - link
     - a partition is not linked as its module, or any instance has no Liberty cell (taps, fillers and decaps without pins aside)
   * - parasitics
     - a SPEF line names an object that the netlist lacks, or a driver with loads has no parasitics or misses some of its loads
   * - constrained
     - ``check_setup`` finds an unconstrained endpoint whose checks are not all disabled by the mode's case analysis
   * - slack
     - setup or hold WNS is negative

Note that a full false path in the SDC would show as an unconstrained endpoint and fail the session. The top's SDCs have none. In the shift mode, OpenSTA disables the unconditional ``CLK`` to ``GCLK`` arc of the ICGx cells once case analysis sets their ``SE`` pin to 1, although the cell then passes the clock, and only a conditional falling arc is left. The session therefore moves the SDC's case analysis on ``scan_en`` from the port to the loads at the ends of its buffer tree (33,645 scan flops' ``SE`` pins, the only other loads being the 333 clock gates' ``SE`` pins) and leaves the gates' ``SE`` free, so that each gate keeps the clock arcs of an enabled gate and every gated register is clocked from its root. The setup and hold checks of the gates' ``ENA`` and ``SE`` pins are left out in the shift mode, because with ``SE`` high the gate ignores ``ENA`` and ``SE`` is steady while the chains shift, and the report says so in a NOTE. An earlier version gave each gate's output a generated clock of its own, and with 333 of them the session never left ``check_setup`` (run flat-timing-2-shift). The reset pipelines' first stages, whose only paths in the shift mode start at ``rst_n`` through the scan-mode bypass, are listed by ``check_setup`` although their ``set_max_delay`` bounds them, and are counted apart in a NOTE. After a link or parasitics failure the session stops before timing. A negative slack is printed as a FAIL line with its figure, and the reports are still written in full.

Each session writes ``build/flat_timing/MODE_CORNER.rpt`` with the inputs, what was read, the instance count, any drivers without loads, any unconstrained endpoints, then for setup and for hold the WNS, the TNS, the number of failing endpoints and the 20 worst paths across all path groups. Its last line is the summary, one line for each mode and corner, which ``make flat-timing`` prints for all four. The log ``MODE_CORNER.log`` beside it gives the time of each step, and the run time and peak memory of the session. No figures are given here until the finished levels have been timed.

The target runs the script in OpenSTA (``sta``). OpenROAD can run it as well, but its hierarchical link is still marked as in development, and on the development inputs it left drivers in ``u_lane0`` and at the top without parasitics, which the parasitics check reports.

Until the finished levels exist, ``FLAT_TIMING_DEV=DIR`` points the script at ``DIR/LEVEL.v`` and ``DIR/LEVEL.spef`` instead, and the reports are written in ``DIR``. ``scripts/flat_timing_dev.tcl`` (with ``LEVEL`` set) writes such inputs into ``build/flat_timing/dev`` from each level's placed database, with the parasitics that placement estimates. No level has a clock tree at that stage, so those sessions show only that the script runs, and their slacks mean nothing. ``tests/faults/flat_timing_fails.sh`` checks that a session fails on a missing SPEF, on the merge left as a black box and on top nets without parasitics.
