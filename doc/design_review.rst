Design review
=============

The plan was reviewed before design work began. The reviewers had no part in the plan and received only the requirements and the plan. They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. A second review of the corrected plan found six more faults (R2-1 to R2-6). Rows R2-7 to R2-14 settle the items that the first review did not reach. The changes made after that (segment descriptors, the descriptor ordering rule, the window start on the block-ack port, the update queue, the pending dispatch writes, the ring node's reset rules and twelve contexts) were reviewed again by one reviewer with no part in them, with the results in rows R3-1 to R3-5. The back-end changes of the first full pass (the common insertion delay of 310 ps, the top's clock tree in groups with early txrd stations, the lane's 100 ps reset budget and the merge's landing bands) were reviewed by one more reviewer with no part in them, with the results in rows R4-1 to R4-6, of which R4-5 is closed. The other fixes are in the Design specification or the Interface specification, and no requirement was eased.

The last column names the test or run that covers each case. Results are kept in the run records, not here. A cover marked later has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Lane 0's 151 output wires and lane 2's 151 were to meet in a 5 um north strip of 182 M4 and M6 tracks, 302 wires in all. The merge's west pins also needed a vertical leg on layers that the bus table did not allow.
     - serious
     - Lane outputs leave the east edge at the outer end. Lanes 2 and 3 go straight into the merge's west edge, and lanes 0 and 1 climb the 152 to 164 channel and run along 7 um strips into the merge's north and south edges. The txrd pins are held to x 30 to 135, and the bus table lists the vertical layers.
     - global route of the top with no overflow, and the routed-top check against the long-bus plan (later)
   * - DR-2
     - ``buf_wr_ready`` falls for one cycle. With the ready only registered, the arbiter loads line B over line A, so A is lost and B is written twice. ``desc_ready`` had the same fault.
     - serious
     - ``buf_wr_`` and ``desc_`` leave from two-entry output buffers advanced by the ready pin, and the arbiter grants on a not-full flop.
     - backpressure run
   * - DR-3
     - Two streams send 64-word bursts for lane 0 and then for lane 1, in phase. With one queue per stream both heads wait for lane 0 while lane 1 idles, and ``input_rate_pct`` is at most 75.
     - serious
     - A queue per stream and lane in ``dispatch_xbar``, and the workload's mapping stated (two users of each stream on each lane). The burst run measures the rate that the queue depth allows in this pattern.
     - workload run (``input_rate_pct`` at least 95) and burst run
   * - DR-4
     - The core is reset alone while the ring writes dispatch entry 5. The ring node still raises the request, and the write lands after the reset. A reset just after the acknowledge can also leave a pulse shorter than a ``ring_clk`` period, so the access is repeated.
     - serious
     - The core's reset state is synchronized into ``ring_clk``. During a core reset the ring node answers at once with the error flag and raises no request, and after it ``reg_block`` acts only on a request that it has first seen low.
     - core_reset run
   * - DR-5
     - A session holds 0 to 1023 and 1300 arrives. The window becomes 277 to 1300, but only line 2 is rewritten, so lines 0 and 1 still show 1024 to 1279 as received.
     - serious
     - A valid bit per scoreboard line in flops. A window move clears the valid bits of the lines it passes over, and an invalid line reads as zeros.
     - blockack run and the Murphi block-ack model
   * - DR-6
     - User 7 is disabled by a ring write after word 200 of a 1,500-byte MPDU. Its last word never reaches context 3, the MPDU stays open, and 50 lines never get a descriptor. A PSDU that ends inside an MPDU leaves the same state.
     - serious
     - A user's binding is held from its first word to its last, and a table write takes effect after the last word. A last word inside an MPDU closes it as truncated.
     - ring run (table write in mid-PSDU) and truncated run
   * - DR-7
     - ``page_valid`` stays low. A data line of lane 0 waiting for a page blocks a finished status line behind it, so no descriptor is queued, the reader frees no page, and the streams stop for good.
     - serious
     - A page prefetch queue. A data line that finds no page drops the rest of its MPDU and flags its descriptor, and status lines wait only for the descriptor queue.
     - pages run
   * - DR-8
     - A ``lane_context`` record behind a clock gate sees no clock edge during the synchronous reset and leaves reset in its power-up state, which gate-level simulation randomizes.
     - serious
     - ``ulrx_clock_gate`` opens while its local reset is asserted.
     - gate-level runs from random starts (synthesized lane and merge, and the routed lane) and the four-state Icarus run
   * - DR-9
     - The latency table treated the staging read as combinational. Status lines raise a lane's rate to 0.2527 lines per cycle, so two credits need a loop of 7 cycles, not 8.
     - minor
     - Both paths are counted from the bank's sampling edge, status lines take no write-port slot, and the loop limit is 7 cycles with at most one station per lane bus.
     - latency testbench and the Murphi credit-link model
   * - DR-10
     - Two 84 um staging banks in an 88 um lane leave no row above or below them, so they wall the input logic off from the output logic.
     - minor
     - The banks stand side by side, flush with the lane's outer edge. The Design specification (section Inside the lane) names the functions on each side and the signals that cross over the banks on M5 and M6.
     - lane placement picture and congestion map in the lane's sign-off run record
   * - DR-11
     - A BSR write from a status line and a register read meet on the single-port 64x28 macro with no stated winner. The lane input bus was also miscounted.
     - minor
     - Write first, and the read is held a cycle. The bus count is settled in R2-14.
     - bsr run
   * - R2-1
     - ``buf_wr_ready`` is held low while ``desc_ready`` is high, and a descriptor is offered before the last lines of its MPDU have been written.
     - serious
     - A descriptor is offered only after every line taken for the write port before it has been accepted.
     - backpressure run
   * - R2-2
     - An MPDU whose lines were dropped for lack of a page still sets its block-ack bit, so the sender is told that data arrived which was never stored.
     - serious
     - A block-ack bit is set only for an MPDU with a good FCS of which no line was dropped and which was not truncated.
     - pages run
   * - R2-3
     - A session at start 0 has every bit set, 1024 to 1033 are lost, and 1034 arrives. Valid bits per line cannot move a window that starts inside a line.
     - serious
     - Masked read-modify-write on the first and last lines of the move, and the start is committed at the end.
     - blockack run and the Murphi block-ack model
   * - R2-4
     - An MPDU crosses into a new page, and the reader cannot find the rest of it from a single descriptor.
     - serious
     - One descriptor for each page segment, the last of them the final descriptor with the status.
     - pages run
   * - R2-5
     - A deferred dispatch write that names a context still in use lets two users share one context.
     - serious
     - A write that claims a context waits until the lane has taken the last word of the context's present user, and each entry has a readable pending bit.
     - ring run (context steal case)
   * - R2-6
     - The block-ack read port returns the bitmap without the window start, so the line cannot be interpreted.
     - serious
     - ``ba_resp_start``, sampled with the line.
     - blockack run
   * - R2-7
     - A block-ack read of a line that an update is writing, or of a session during a window move, had no stated outcome.
     - minor
     - The read is made in its own cycle and the update's access waits. The read returns the line without the update and with the start before it (Interface specification, section Scoreboard updates).
     - blockack run and the Murphi block-ack model
   * - R2-8
     - The plan gave the page prefetch queue no depth. With one page, the write port would wait on the page port's refill each time a context opens a page.
     - minor
     - Four pages, which cover a refill loop of about three cycles at one new page per cycle.
     - pages run
   * - R2-9
     - Frames for node 9 can come every two ``ring_clk`` cycles, but one handshake across the crossing takes about 12.
     - minor
     - One access in about 60 ns is served. A request that finds a handshake still open is answered with the error flag and touches no register.
     - ring run
   * - R2-10
     - A dispatch entry names context 12 to 15 while the lane has 12 contexts, and no record exists for it.
     - minor
     - The lane takes the word, drops it and counts it in ``context_errors``.
     - cases run
   * - R2-11
     - A chain holding both ``clk`` and ``ring_clk`` flops would shift and capture across the crossing with no timed relation between them.
     - minor
     - The chains of the crossing registers are separate by clock (chain 12 for ``ring_clk``), and no chain ends on a synchronizer's first stage.
     - scan shift simulation (later)
   * - R2-12
     - The clock insertion delays of the partitions and of the top differ, and hold at FF on the lane buses, the credit returns and the ``reg_`` bus is unknown until both levels are extracted.
     - not yet known
     - No change of the plan. The paths between levels are closed by flat timing with extracted parasitics at both levels.
     - flat timing (later)
   * - R2-13
     - The top's 2.0% share of the IR drop has not been checked against a real bump pitch.
     - not yet known
     - No change until it is measured. The top's IR run is fed from a bump pattern of a stated pitch, not over every strap.
     - IR-drop run of the top (later)
   * - R2-14
     - The lane input bus is valid, data[31:0], user[5:0], context[3:0], first and last, which make 45 signals, and ready. That is 46 wires, not 46 signals and ready as DR-11 counted.
     - minor
     - The count is corrected in the Design specification. The plan's track estimates were made with more wires, so they stand.
     - routed-top check against the long-bus plan (later)
   * - R3-1
     - Back-to-back frames of another node cross a ring reset. The header sampled at the first edge after the release is lost, its data word is kept and leaves alone, and the next node takes it for a header (a write to node 12 at address 0x0103 in the reviewer's simulation). Framing stays shifted until the ring goes idle.
     - serious
     - After its reset the ring node passes words only from the first header or idle cycle on, so a frame whose header is lost is lost whole. The rule is in the Interface specification.
     - ring_reset run, which now releases the reset with a header at the first edge (it fails on the node without the fix)
   * - R3-2
     - All four lanes at full rate with 78-byte QoS data MPDUs make 0.19 scoreboard updates a cycle. The engine takes 8 cycles an update, so the queue fills after about 125 cycles and the input falls to about 66%, with the write port at 0.63 lines a cycle. Any eligible MPDU under 121 bytes meets this limit.
     - serious
     - The lookup of the next update (match, select, fetch) now runs beside the engine's read-modify-write of the current one, and the fetch takes the commit values when the engine commits the same session at that edge. A line needs no forwarding, because the engine holds one update and the next one reads its line after the previous write. An update inside the window takes 3 cycles, so the engine serves 0.33 updates a cycle against the 0.19 that short MPDUs bring. See the Block-ack engine section of the Design specification.
     - the burst run's ``short_mpdu_rate_pct``, and the block-ack Murphi model, which also fails with the forwarding removed
   * - R3-3
     - A user stops inside a PSDU and never sends ``last`` or a new ``first``. A write that disables it, and a write that gives its context to another user, stay pending for ever.
     - minor
     - The Interface specification makes it a PHY obligation to end every PSDU with ``last`` or the user's next ``first``, and says what stays pending otherwise.
     - none needed beyond the ring run's pending-bit checks
   * - R3-4
     - Eight status lines of one session are queued, and a write that clears the session arrives while some are still queued. Which bits end up set is not predictable from the ports.
     - minor
     - The Interface specification states that the order between a session write and updates already queued is free.
     - blockack run (sessions are written only while their traffic is idle)
   * - R3-5
     - The Design specification kept the figures of eight contexts (64 lines a region, 32 lane contexts) and a ring margin of three cycles, where the header carries the error flag one edge before the data word and leaves one cycle.
     - minor
     - Figures corrected in the Design specification.
     - none
   * - R4-1
     - In the merge the 12 ``head_context_hot`` registers share their clock gate with the 145 head data and tag registers held in the edge band, so the tree under that gate spans the band and the arbiter. At global route a context register is clocked at 389.9 ps, 183.7 ps below its gate's pin (206.2 ps), where gated flops sat 65 to 88 ps below their gates before the band. The pop loop into the clock-gate enables misses by 100.1 ps. A delay at the gates' clock pins gains nothing, because the launching register and the capturing gate move together.
     - serious
     - Split leaves did not bring the context registers nearer the root (81.5 ps of port-register skew in run merge-signoff-10). Since 8d5b587 a group of a gate's registers more than 80 um from the gate's largest group gets a copy of the gate at its centre (``flow/ulrx_merge/clock.tcl``), which gives lane 0's two band groups a gate of their own. At global route the clock max fell from 414.5 to 368.2 ps at SS, and the pop loop into a copy's enable reads -12.3 ps (run merge-route-11).
     - global route of merge-route-11 (clock skew 72.6 ps against 117.8 ps); port-register skew 35.2 ps at SS in run merge-signoff-12 (passes)
   * - R4-2
     - The band holds all 17 tag bits, among them the status bit ``head_tag[4]``, which feeds the arbiter's requests, the pop and so the gate enables of all four lanes. The band registers therefore do have a path back to the arbiter.
     - serious
     - The merge's next build leaves ``head_tag[4]`` out of the band (``flow/ulrx_merge/global_place.tcl``, 289 cells a lane in run merge-cts-next).
     - global route of the merge's next build (open)
   * - R4-3
     - The common insertion delay no longer holds. The lane measures 295.7 ps extracted, the merge 319.0 ps at its tree and 335.4 ps at global route, while the top balances both to pin arrival plus 310 ps. The west region's registers can then land 35 ps after the lanes' or 34 ps before the merge's.
     - serious
     - The top's tree now brings each partition's registers to the latest partition's at SS by the insertion in its own view, with delay buffers ahead of the earlier partitions' pin buffers (``flow/ulrx_top/cts.tcl``, section Partition alignment). Balanced to the planned 310 ps, the merge's registers stood 62 to 73 ps after the lanes' at SS and 66 ps after the west region's at FF, and hold repair at the east ports broke the top's global route (run top-route-5); aligned, the partitions spread 16 ps at SS (trial top-cts-align). At FF they then lie 31 ps after the west region, because the delay buffers speed up more from SS to FF than the partitions' trees. The balance counts each partition at the middle of its pin's early and late arrivals since run top-route-7, as sign-off counts registers, where the late arrival had put the other groups 15 ps after the partitions at SS. A trial of the merge's next clock tree reaches 308.3 ps at SS (run merge-cts-next).
     - ``check_targets.tcl`` comparison (passes: lane 309.1 ps, merge 316.6 ps extracted, run targets-12); the top's balance, which since ddfd53d counts each partition at the mean register arrival that its own view session measures (merge 308.9 ps and lane 298.9 ps at SS on merge-route-12 and lane-route-10), in place of the midpoint of its view's clock tree paths, which put the merge 35 ps early (run top-route-17; trial top-cts-18b, partitions within 22 ps of one another at SS)
   * - R4-4
     - The lane's 100 ps ``rst_n`` budget counts the last reset stage's 68 ps but not the offset between its clock group and the lane's registers. With a reset group 20 ps late, as the balance allows, the top's side reaches about 114 ps at SS, and 116 ps with OCV on its branch.
     - serious if the lane's worst ``rst_n`` path has less than 16 ps of slack
     - None in this pass. Flat timing decides, and the reset groups are to be balanced to their own lanes within 5 ps if it fails.
     - flat timing (open: run flat-timing-1 lists its 20 worst paths, none of them on ``rst_n``, so it does not yet decide)
   * - R4-5
     - The sign-off tool holds registers on port paths within 50 ps of the mean. The north station is 135 ps off at SS and the south station 60 ps, so all 1,088 station registers would fail the top's clock check.
     - minor
     - The stations are listed under ``[[timing.offset]]`` in the top's sign-off configuration, with the hold reason.
     - the top's sign-off run, check ``clocks`` (passes in run top-signoff-5, 8d5b587, with the 1,088 station registers held apart by the listed offsets)
   * - R4-6
     - The top's flow counts its port budgets from its own registers' mean, and flat timing from all registers, which lie an estimated 12 to 23 ps later at FF. The south station's early clock leaves ``txrd_out`` hold at +21 ps in the flow, so flat timing may see +9 to -2 ps.
     - minor
     - The top's build now chooses its port reference against an estimate of the flat mean, with each partition counted at its registers' number, pin arrival and view insertion (Design specification, section Clock trees; run top-route-6). The register chosen stands 14.1 ps from that estimate at the worse corner, about as far as the top's own mean (9.4 ps at SS, 14.4 ps at FF), because no top register scales from SS to FF as the partitions do. Flat timing decides, and ``txrd_out`` gets hold margin if it fails. Since run top-route-7 only the west fence's registers are candidates: a mid-channel reset flop chosen 3.2 ps from the estimate sat 43 ps late at FF with another clock wire model, and hold repair then put 1,041 buffers on ``txrd_out``.
     - flat timing (open: every ``txrd_out`` port misses hold at FF by up to 7.1 ps in run flat-timing-7, c4cab35, where none did in flat-timing-6); the top's sign-off, whose reference at FF lay 18 ps before the build's (run top-signoff-8), after which the top's ECO counts from both (bf57420)
