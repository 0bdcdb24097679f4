top-eco-24: the top's ECO on the routed database of the final RTL
================================================================

The ECO of top-route-23 stopped at its start with ``GRT-0703``, so that top was finished without it and missed setup by 33.2 ps at SS, hold by 8.9 ps and slew on 94 pins. This run finds the cause, mends the step and runs the ECO on the same routed database.

Cause
-----

The top's ECO settings take the hold buffers of the earlier stages off ``buf_wr_ready``, ``desc_ready`` and ``page_valid`` with ``remove_buffers``, inside the incremental global-route session that the ECO opens before its repairs. Inside such a session the global router joins the routes of a removed buffer's input and output nets at the buffer's pin. Trials on the routed database of top-route-23 (top-eco-trial-24, four threads each) followed the chains from the ports:

::

   DIAG chain buf_wr_ready: hold6766 hold6406
   DIAG chain desc_ready: hold6761 hold5662 hold5663
   DIAG chain page_valid: hold6769

.. list-table::
   :header-rows: 1

   * - trial
     - removal
     - result
   * - A
     - one buffer a call, in port order, inside the session
     - ``GRT-0703`` at ``hold5663``, after four removals
   * - B
     - one buffer a call, last buffer of each chain first, inside the session
     - ``GRT-0703`` at ``hold5663``, after two removals
   * - C2
     - all six in one call between two sessions, the port nets' loads connected again
     - six removed, global route finished
   * - C3
     - as C2, without connecting the loads again
     - six removed, global route finished

In C2 and C3 every load of the three port nets lies inside their guides after the second session. The chains were two, three and one buffers long, and the failing removal was the last of the three-buffer chain in both orders. Which state of the joined routes the router cannot follow was not read from the tool. The step now ends the session, removes the buffers, opens a new session and connects the port nets' loads again, so that the global router routes those nets afresh (f81efda). Only the top's ECO settings changed, so the merge's ECO stage kept its fingerprint and was not run again.

ECO
---

``make top-views`` from the routed database of top-route-23, 12 threads, 48.3 minutes:

::

   ECO: 6 hold buffers taken off buf_wr_ready, desc_ready, page_valid: hold6766, hold6406, hold6761, hold5662, hold5663, hold6769
   ECO: 33 txrd drivers swapped to INVx13_ASAP7_75t_SL
        0* | ... |  -33.237 | -91.1 | -5405.1 | 446 | u_dispatch_table.pending\[62\]_reg/D
     final | ... |   10.050 |   0.0 |     0.0 |   0 | u_dispatch_xbar.first_wait\[0\]_reg/D
   [INFO RSZ-0051] Resized 30 instances: 2 up, 0 up match, 0 down, 28 VT
   [INFO RSZ-0032] Inserted 200 hold buffers.
   ECO: 15 delay buffers at flop inputs on nets that lost loads
   ECO: every signal net routed again, 544 held nets keep their wires
   ECO: 331 new or resized cells, 34733 nets to route

The setup repair closed the pending-write paths from ``opened_lane`` with 28 swaps to SLVT and two upsizes, and the hold repair closed the txrd_out endpoints with 200 buffers. The detailed router's passes gave 18,455, 2,389, 1,554, 119, 24, 8, 1, 1 and 0 markers.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS
     - setup TNS
     - hold WNS
     - slew violations
   * - top-route-23, finished without the ECO
     - -33.2 ps, 424 endpoints
     - -5,416.7 ps
     - -8.9 ps (SS), -9.4 ps (TT), -8.6 ps (FF)
     - 94
   * - top-eco-24, finishing report
     - +6.0 ps
     - 0
     - +10.7 ps (SS), +8.6 ps (FF)
     - 0

The worst path after the ECO is still the pending-write rule, ``opened_lane[2]_reg/QN`` to ``u_dispatch_table.in_use[211]_reg/D`` (19 cells). SLVT cells are 0.4% of the top's 33,826 cells (targets-18).

Flat timing and checks
----------------------

Flat timing of the three levels (flat-timing-15) passes in all four sessions: setup +2.5 ps and hold +10.7 ps in the functional mode at SS, hold +6.2 ps at FF. The bus-plan check (bus-plan-11) passes pins, order, stations and feedthroughs, and its layer rule fails as before, on 59 of 550 held txrd nets and on every lane bus.

Sign-off
--------

The first sign-off run of this database (top-signoff-16a) failed electrical and slack only on their pending rows, which nothing failed under any more:

::

   FAIL  electrical   13 of 14 items passed, 394 s
           fail pending/*: nothing fails under the pending row ulrx_top:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 400 s
           fail pending/*: nothing fails under the pending row ulrx_top:slack: remove the row

It was stopped, the rows were removed with the flat-timing row (7d8a5e9), and the whole run was started again (top-signoff-16, ``-j 8``, 38.9 minutes):

::

   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2335 s
   SIGNOFF PASS ulrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-15 (without the ECO)
     - top-signoff-16
   * - setup WNS at SS, TT, FF
     - -33.2, +129.4, +204.0 ps
     - +6.0, +152.6, +224.4 ps
   * - hold WNS at SS, TT, FF
     - -8.9, -9.4, -8.6 ps
     - +10.7, +9.1, +8.6 ps
   * - slew violations
     - 94
     - 0
   * - IR drop, worst rail
     - not read
     - 1.15% (VDD, 8.03 mV)
   * - mutants
     - not run
     - 27 of 30, 20 of 20 (28 of 30 with the ingress order test, top-signoff-18)

The targets script (targets-18) passes: SLVT is 0.4% of the top's cells, the top's clock skew over its registers is 156.0 ps at SS, and the IR share of the top and the worse partition is 1.72% on VDD and 1.79% on VSS. The scan shift simulation (scan-shift-13) passes at every level.

Mutant 19 of the top's draw survived that run. It clears bit 0 of the count that a first word in stream 1's skid entry keeps toward stream 0, so the word can leave before an older word of its user has left stream 0's ingress buffer. The stream tests did not show it, because the dispatch crossbar's own check holds such a first word while the older word is in a stage or queue, so the mutant shows only while the older word waits in its ingress buffer. The bench now has a test of that case in the cases run (``test_ingress_order``, 28ccec4). User 0 alternates between a one-subframe PSDU on the crowded stream 1 and a one-word PSDU on stream 0, each started in the cycle after the last word before it was taken, and the PHY pauses each PSDU on stream 1 for 80 cycles after its first word. In 64 of 64 rounds the first word on stream 1 was taken into the skid entry while the one-word PSDU waited in stream 0's ingress buffer. On the mutated design the run fails on five seeds:

::

   ERROR at 84242.000 ns, cycle 84242: user 0: 64 MPDUs never described, the first closed at cycle 38075
   user 0 MPDU of 89 bytes closed at cycle 38008: fcs_ok 0, expected 1

The twelve runs pass on the RTL in 25.3 s together. Survivors 11 and 21 make the changes of survivors 11 and 20 of an earlier draw (run mutants-5). The sign-off runs of the three levels were started again with this bench. The lane and the merge pass (lane-signoff-19 and merge-signoff-23, into folders of their own, with the figures of lane-signoff-17 and merge-signoff-21). The top's run beside them (top-signoff-17) failed only its ``levels`` check, which found no report of those runs yet and read lane-signoff-15 and merge-signoff-19, whose top RTL is the first form of the order hold. Run again alone, the top passes (top-signoff-18, 3ca5822), with mutant 19 caught:

::

   PASS  mutants      2 of 2 items passed, 853 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS ulrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Four-state run
--------------

The project's four-state Icarus run (latency-7) does not compile the final RTL:

::

   /work/main/rtl/top/ulrx_dispatch_order.sv:55 error: Variable 'fresh' cannot be driven by a continuous assignment/module or continuous assignment with non-default strength.

``fresh[a]`` is assigned continuously for the stream's own entry and in ``always_comb`` for the other streams. SystemVerilog allows that for separate elements, and Yosys and Verilator read it, but Icarus 13 does not. The same logic with continuous assignments alone compiles and passes the four-state run, but it synthesizes to 27,756 cells against 27,722, so the top would have to be laid out again. That build (top-route-25) reached placement at +5.6 ps and was stopped in its clock tree stage, since the layout, the ECO and the sign-off runs could not be finished in the time available. The edit was taken out again, and the four-state run stays in the pending list.

What stays open
---------------

* The txrd bits 538 to 543 at the east end of the bus still lie on adjacent M7 tracks east of the last narrow strap pair. Their hold closed in this ECO, but their loads change whenever the router moves them, and the strap pattern was not carried over them.
* The bus plan's layer rule and the four-state run, as in the pending list.
