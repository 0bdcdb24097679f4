top-route-21: SLVT in the top's ECO, trimmed hold buffers on the ready inputs, and a hold stage
===============================================================================================

Built with ``make top-views`` on lane-route-10 and merge-route-15, from 367b2f6 to the commit named in each row of ``runs/runs.csv``. The floorplan, placement, clock tree, global route and detailed route repeat top-route-20 exactly (groups at 646.9 ps against the partitions' 613.9 ps at SS, global route -24.2 ps, 0 markers), because the new settings act only from the ECO on. Sign-off of the ECO database is top-signoff-12 and its flat timing flat-timing-11.

Causes in top-route-20
----------------------

* The ECO's LVT-only repair stopped at -4.6 ps on ``g_stream[3].u_phy_ingress.main_word[32]`` into the dispatch queue (``RSZ-0062``), and sign-off read -3.9 ps there. The launching flop is clocked 40 ps after the capturing one inside the west group, and the path has 15 cells.
* Flat timing missed setup by 6.5 ps on ``buf_wr_ready`` (and ``desc_ready``, ``page_valid``) into the merge's head gates. Two hold buffers from the earlier stages sat on each of these inputs, while a sign-off session of the top read 26.5 ps of hold slack at FF there.
* ``txrd_arrival_2/A`` reached 321.7 ps of slew against 320. The txrd wires are held and cross the lanes on M7, so they get no repeater, and their driver is already the kit's largest inverter. In the sign-off session the SLVT twin of the driver gave 317.2 ps.

Changes
-------

* The top's setup reads the SLVT libraries and keeps SLVT cells out of every stage before the ECO.
* The ECO takes the hold buffers off the three inputs before its hold repair, which puts back what the routed clock needs.
* The ECO swaps a held txrd wire's driver to ``INVx13_ASAP7_75t_SL`` where the far end is within the slew margin (15 ps) of the limit at SS.
* The finishing stage adds SLVT fillers, through its own wrapper and setup section.

Attempts
--------

::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'txrd_middle\[498\]_reg/QN'.
   [ERROR DPL-0050] No fillers found for SLVTN.

The first ECO set the txrd drivers dont_touch to keep the repair off them, and the hold repair then failed to buffer a station flop ahead of one. Without it the ECO ran through. The finishing stage then found no filler of the SLVT implant.

ECO and sign-off
----------------

The repair reached +10.2 ps of setup before the reroute (37 cells swapped to SLVT, one sized up, two buffers), 6 hold buffers came off the three inputs and the hold repair put in 133 in all, and 33 txrd drivers were swapped. The reroute of every net ended at 0 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-20
     - top-route-21 (ECO database)
   * - sign-off setup at SS
     - -3.9 ps, 2 endpoints
     - +5.8 ps
   * - sign-off hold
     - +1.3 ps at FF
     - -0.7 ps at FF (``open_count[121]_reg/SI``), -0.3 ps at SS (``txrd_out[540]_reg/D``)
   * - slew pins over
     - 1 (321.7 ps)
     - 0
   * - flat setup at SS (func)
     - -6.5 ps, 6 endpoints
     - +2.7 ps
   * - flat hold
     - +1.3 ps at FF
     - -0.7 ps at FF (``open_count[121]_reg/SI``), -0.3 ps at SS (``txrd_out[540]_reg/D``)
   * - SLVT share of the top
     - 0%
     - 0.5% (172 of 32,041 cells)
   * - IR drop (worst rail)
     - 1.17%
     - 1.18%

::

   fail hold/func/FF: -0.000737 ns (at least 0), g_stream[2].u_phy_ingress.main_word[37]_reg/QN to u_dispatch_table.open_count[121]_reg/SI; 1 of 15194 endpoints miss
   fail hold/func/SS: -0.000345 ns (at least 0), txrd_middle[540]_reg/QN to txrd_out[540]_reg/D; 1 of 15194 endpoints miss
   flat timing func SS: setup WNS 2.7 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints: FAIL

Every other check of top-signoff-12 passed, electrical included. Both hold endpoints had 10 ps of slack before the ECO's reroute of every net, which moves clock and data wires alike.

Hold stage trial (top-hold-21)
------------------------------

A stage after the ECO (commits af9fb86 to bac7ee2 in the history) read the ECO database with its own extraction, put a BUFx2 at every hold endpoint under 5 ps with 100 ps of setup slack, and routed only the nets around the new cells. It found four endpoints (``txrd_out[538]``, ``[540]``, ``[541]`` and ``open_count[121]_reg/SI``). The route of the 16 nets stopped once on a pin without an access point (``DRT-1231`` on a scan enable pin) and then ended with five shorts beside the scan-input buffer in the dense west region:

::

   violation type: Short
           srcs: net:_07042_ net:_07046_
           bbox = (9.3600, 95.7480) - (9.3840, 95.8440) on Layer M5

``_07042_`` is the net from ``main_word[37]_reg/QN`` to the buffered scan input. The same five markers stayed through 20 passes, through a round with only the marked nets, and through rounds with every net within 3 um (1,157 nets) and 6 um (2,721 nets) of a marker routed again. The stage was taken out again, and the top finishes from the ECO database. The hold misses stay open in ``signoff/pending``. A fix must either keep the ECO's hold margin through its reroute, or buffer the scan input away from the west region's M5 tracks.

Final database
--------------

With the hold stage out, ``make top-views`` finished the top again from the ECO database at 067677e. Sign-off of it (top-signoff-13) gives ``SIGNOFF OPEN``: 28 checks pass and slack stays open on the two hold endpoints above, with the figures of top-signoff-12. Flat timing (flat-timing-12) repeats flat-timing-11. The targets script (targets-16), the IR share (1.75% on VDD and 1.81% on VSS with the worse partition, against 3%), the scan shift simulation (scan-shift-10) and the bus-plan check (bus-plan-8, layer rule failing as in bus-plan-6) ran on this database.
