make-signoff-2: flat setup on the ready inputs, and sign-off from a clean checkout
==================================================================================

In make-signoff-1 flat timing missed setup at SS in the functional mode by 0.9 ps on one endpoint. The path ran from the port ``desc_ready`` (input delay 550 ps) through the top's ``hold6783``, ``input12`` and ``hold6784`` and the merge's input buffer to the enable of ``u_merge/u_desc.u_output.u_head_gate.u_icg_copy5``. That run also started from a build folder in which every stage was up to date.

Cause
-----

The top's ECO takes the earlier stages' hold buffers off ``buf_wr_ready``, ``desc_ready`` and ``page_valid``, and its hold repair then puts back what the routed clock needs. The repair and the top's own sign-off time these inputs up to the merge's pins by the merge's views. The flat path continues through the merge's input buffer to the enable of a clock gate near the root of the merge's tree, so the slack that the view shows at the pin is not there. The same mechanism made ``buf_wr_ready`` and ``page_valid`` miss in earlier layouts. In flat-whatif-1, with the same netlists and parasitics, the SLVT twins of the three buffers on ``desc_ready`` gave +10.0 ps and left that port's flat hold at FF at +18.6 ps.

Fix
---

Once its repair is done, the top's ECO follows each of the three inputs from its port to the merge and gives every buffer on the way its SLVT twin, which has the same footprint and pins (``flow/ulrx_top/eco.tcl``, b5bc594). The cells are found by walking the port net's single loads, not by name. Should the hold slack at the merge pin then fall below zero, the chain's hold buffers go back to LVT. Before the layout run the walk and the swap were tried in an OpenROAD session on a three-buffer chain into a macro pin, with a branch in the chain and with a hold slack that the swap takes below zero.

The top's ECO log of this run:

::

   ECO: buf_wr_ready to u_merge/buf_wr_ready through 1 buffers, 1 taken to SLVT; setup slack 29.9 to 34.4 ps, hold 12.5 to 11.1 ps
   ECO: desc_ready to u_merge/desc_ready through 3 buffers, 3 taken to SLVT; setup slack 19.0 to 28.7 ps, hold 18.6 to 15.8 ps
   ECO: page_valid to u_merge/page_valid through 1 buffers, 1 taken to SLVT; setup slack 36.5 to 40.9 ps, hold 23.2 to 21.7 ps

These slacks are the ECO session's, by the merge's views, not flat figures.

Run
---

``make -j 2 signoff`` in a fresh clone of b5bc594 with an empty build folder, 3 hours 19 minutes. The lane, merge and top were built again from synthesis. Every stage before the top's ECO gave the figures of the earlier builds (lane-route-11, merge-route-16, top-route-26), and the ECO differs from top-eco-26 only by the five swapped buffers and the routes that followed them.

::

   SIGNOFF PASS ulrx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ulrx_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ulrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing func SS: setup WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 22.1 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat timing func FF: setup WNS 195.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 4.4 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat timing shift SS: setup WNS 604.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 22.1 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   flat timing shift FF: setup WNS 763.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 6.2 ps, TNS 0.0 ps, 0 failing endpoints: PASS
   own check bus-plan: FAIL

The flat paths from the three inputs, read in session-only copies of the flat timing script on this run's netlists and parasitics (flat-probe-2):

.. list-table::
   :header-rows: 1

   * - input
     - flat endpoint at SS
     - setup at SS, make-signoff-1
     - setup at SS, make-signoff-2
     - hold at FF, make-signoff-2
   * - ``desc_ready``
     - ``u_desc.u_output.u_head_gate.u_icg_copy5/ENA``
     - -0.9 ps
     - +10.0 ps
     - +19.2 ps
   * - ``buf_wr_ready``
     - ``u_write_port.u_head_gate.u_icg/ENA``
     - met
     - +17.2 ps
     - +14.3 ps
   * - ``page_valid``
     - ``u_page.queue_count[2]_reg/D``
     - met
     - +14.8 ps
     - +23.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-1
     - make-signoff-2
   * - flat setup WNS, func SS
     - -0.9 ps
     - +5.6 ps (the top's own pending-write path)
   * - flat hold WNS, func FF
     - +4.9 ps
     - +4.4 ps
   * - top setup at SS, sign-off
     - +5.7 ps
     - +5.6 ps
   * - top hold at FF, sign-off
     - +8.9 ps
     - +8.3 ps (``phy0_data[7]`` into its skid register)
   * - top SLVT cells
     - 145 of 33,582
     - 150 of 33,582

The gate-level simulations of all three levels ran on the bench with the BSR reads after the core reset, 24 of 24 at each level.

Open
----

- The bus plan's layer rule fails as in make-signoff-1, on 55 of 547 held txrd nets and on every lane bus, so make ends with exit status 2 and the design is not signed off.
- The top's repair still sees the ready and page inputs only through the merge's views. The swap restores 10.0 to 17.2 ps of flat setup on these layouts, but a later repair that spends more than that on these chains would miss again, and only flat timing would show it.
- The top's hold at FF moved from +8.9 to +8.3 ps on a west port that the swap does not touch, after the ECO's reroute of every net. Its cause was not traced.
