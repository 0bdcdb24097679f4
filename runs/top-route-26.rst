top-route-26: the top laid out again for the four-state run
===========================================================

The four-state Icarus run did not compile the final RTL, because ``fresh`` in ``ulrx_dispatch_order`` was driven by a continuous assignment for the stream's own element and by ``always_comb`` for the others. Icarus 13 rejects a variable with both kinds of driver. The stream's own element is now driven from ``always_comb`` too (ca8440f). The four-state run then passes on the RTL (fourstate-1):

::

   FOURSTATE rtl 1875 core cycles and 374 ring cycles checked, 17259 checks
   FOURSTATE rtl PASS

The bench's twelve runs pass unchanged. Top synthesis gives 27,759 cells against 27,727, so the top was laid out again on the same partition views (lane-route-11, merge-route-16), which did not change. The lane and the merge were signed off again with the new top RTL in their bench (lane-signoff-20 and merge-signoff-24, ``SIGNOFF PASS``, with the figures of lane-signoff-19 and merge-signoff-23).

Layout
------

``make top-views`` from synthesis, default thread counts. Placement closed at +1.6 ps and the clock tree at +0.7 ps. Global route had no overflow and read -65.0 ps on 43 endpoints, the worst on the reset fan-out from ``g_stream[0].u_phy_ingress.rst_n_reg`` through 14 buffers to the enable of a dispatch queue's clock gate (-21.7 ps in top-route-23). Detailed route took 59.0 minutes on six threads and ended with 0 markers.

ECO
---

The first ECO (top-eco-25) closed setup and hold on the routed estimate and then stopped in detailed placement:

::

   repair cells joined to fences: 136 of 188
   [ERROR DPL-0017] cannot place instance txrd_out\[1\]_reg.

``txrd_out[1]_reg`` was locked and unchanged. A run of the same step with the placer's debug output showed the cell that failed first:

::

   [DEBUG DPL-place] diamond move rebuffer6660 (28026, 4050) to (508, 15)
   [DEBUG DPL-place] Diamond search rebuffer6660 (508, 15) bounds (526-1007, 0-19)
   [DEBUG DPL-place] Diamond search rebuffer6660 (28026, 4050) to (0, 0)

``rebuffer6660`` stood in the south-west corner, outside every fence, and had no group. The setup repair sized it from BUFx3 to BUFx12f, and its wider box then reached 0.83 um into the ``txrd_south`` fence, which begins at x = 28.92 um. The ECO joined it to that fence by overlap, and the placer searched for a 22-site gap inside the fence alone, where only the fillers around the changed cells had been taken out. When one cell of a fence finds no site, the placer gives the whole fence to its brick placer, which moves locked cells too, and that failed on the first station flop. A resized cell now joins a fence only when its origin lies in the fence (8a72309). New cells join by overlap as before. The second ECO (top-eco-26, 38.2 minutes on 12 threads) ran through:

::

   ECO: 4 hold buffers taken off buf_wr_ready, desc_ready, page_valid: hold6326, hold6687, hold5618, hold5619
   ECO: 31 txrd drivers swapped to INVx13_ASAP7_75t_SL
   [INFO RSZ-0051] Resized 38 instances: 8 up, 0 up match, 0 down, 30 VT
   [INFO RSZ-0032] Inserted 42 hold buffers.
   repair cells joined to fences: 133 of 188
   ECO: 188 new or resized cells, 34486 nets to route

The detailed router's passes gave 18,392, 2,287, 1,621, 76, 19, 18, 18 and 0 markers.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS
     - setup TNS
     - hold WNS
     - slew violations
   * - top-route-26, routed, before the ECO
     - -66.1 ps, 180 endpoints
     - -1,806.2 ps
     - +20.2 ps (SS), +3.4 ps (FF)
     - 77
   * - top-eco-26, finishing report
     - +5.7 ps
     - 0
     - +22.5 ps (SS), +8.9 ps (FF)
     - 0

The worst path after the ECO is again the pending-write rule, ``opened_lane[4]_reg/QN`` to ``u_dispatch_table.pending[48]_reg/D`` (16 cells).

Sign-off
--------

``make signoff`` was then run once on this build folder (make-signoff-1, 4644486), in which every layout stage was up to date. It signs off each level with ``-j 8`` and then runs the project's own checks:

::

   SIGNOFF PASS ulrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ulrx_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ulrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing func SS: setup WNS -0.9 ps, TNS -0.9 ps, 1 failing endpoints; hold WNS 22.1 ps, TNS 0.0 ps, 0 failing endpoints: FAIL
   flat timing func FF: setup WNS 193.2 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 4.9 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   own check flat-timing: FAIL
   own check bus-plan: FAIL

The other own checks pass in the same run: the targets check (SLVT 145 of the top's 33,582 cells, 0.4%; the top's clock skew 156.9 ps over its registers at SS; IR share 1.73% on VDD and 1.79% on VSS against 3%), the scan shift simulation at every level, the latency bench (staging read to write port 3 cycles, credit loop 5 to 6 cycles), the four-state run, the Murphi models and the checks that must fail on faulty inputs. The bus-plan check passes pins, order, stations and feedthroughs, and its layer rule fails on 55 of the 547 held txrd nets and on every lane bus. The run took about 100 minutes and ended with exit status 1, as the target must when a check fails.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-18 (top-eco-24)
     - top-signoff-19 (top-eco-26)
   * - setup WNS at SS, TT, FF
     - +6.0, +152.6, +224.4 ps
     - +5.7, +151.9, +223.9 ps
   * - hold WNS at SS, TT, FF
     - +10.7, +9.1, +8.6 ps
     - +22.5, +14.8, +8.9 ps
   * - port-register skew at SS
     - 32.8 ps
     - 40.1 ps
   * - IR drop, VDD and VSS
     - 1.15%, 0.98%
     - 1.16%, 0.98%
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (survivors 11 and 21)
   * - flat setup WNS at SS
     - +2.5 ps (flat-timing-15)
     - -0.9 ps

The flat miss runs from ``desc_ready`` (input delay 550 ps from the port reference) through ``hold6783``, ``input12`` and ``hold6784`` in the top, 62.1 ps together, and the merge's ``hold8193`` and ``input4926`` to the enable of ``u_merge/u_desc.u_output.u_head_gate.u_icg_copy5``. The top's ECO took the hold buffers of the earlier stages off ``desc_ready``, and its hold repair put two back, which the top's own sign-off accepts, since it times the merge by its Liberty view and finds 151.9 ps to spare at the merge pin. Flat timing sees the merge's own input buffer and clock gate behind that pin. The miss stays in the pending list. No further ECO was run, since that round and the sign-off after it would not have ended within the time left. A what-if session on the same netlists and parasitics (flat-whatif-1, a copy of the flat timing script with ``replace_cell`` lines that was not committed) swapped flavours without rerouting:

.. list-table::
   :header-rows: 1

   * - cells swapped to SLVT
     - desc_ready setup at SS
     - desc_ready hold at FF
   * - none
     - -0.9 ps
     - +21.7 ps
   * - ``input12``
     - +2.5 ps
     - +20.7 ps
   * - ``input12``, ``hold6783``, ``hold6784``
     - +10.0 ps
     - +18.6 ps

The port's hold at FF keeps some 20 ps, so the two hold buffers were not needed for it in flat terms. A swap of flavour on the routed database, as the ECO already does for txrd drivers, is the next step to try. It was not laid out or signed off here.

What stays open
---------------

* Flat timing's setup miss of 0.9 ps and the bus plan's layer rule, as in the pending list. The layer rule now fails on 55 of the 547 held txrd nets (59 of 550 in bus-plan-11) and on every lane bus.
* The txrd bits 538 to 543 at the east end of the bus lie on adjacent M7 tracks east of the last narrow strap pair, and the strap pattern was not carried over them.
