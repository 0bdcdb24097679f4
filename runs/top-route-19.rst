top-route-19: the top on merge-route-14
=======================================

Commits 36277a4 to 7fd6f83, built with ``make top-views`` in a folder of its own on lane-route-10 (rebuilt, identical netlist) and merge-route-14. Its sign-off is top-signoff-10 and its flat timing flat-timing-9.

Changes since top-route-18
--------------------------

* M5 is blocked on the last track beside each partition's west and east edge. The router's M4 spacing marker at x 38.15 um, the lanes' west edge, had come back in four builds: an M5 wire on that track put its via's M4 pad 0.06 um from the lane's M4 obstruction.
* The ECO repairs slew with a 15% margin in the top, which routes every net again (``_26664_``, an INVx1 on ``reg_wdata[29]``, passed the 5% margin on its old wires and reached 325.1 ps on the new ones).
* The ECO repairs hold at TT as well as SS and FF (``txrd_out[481]`` at -1.8 ps at TT in top-signoff-9).
* The group balance of the tree takes delay buffers off a group that passes the target by more than half a step. Its first start stopped on channel_0 at 630.4 ps against 613.0 ps, after three buffers of 24.5 ps where the pass before had measured 22.4 ps (top-cts-19a). The buffers' own names come from ``insert_buffer``, which appends a number, and the first retry stopped on a name that it had not kept.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-18
     - this build
   * - tree
     - 581.6 ps at SS (mean)
     - 612.8 ps at SS for the groups, two delay buffers taken off again (north, channel_0)
   * - global route
     - -13.5 ps, no overflow
     - -4.4 ps, no overflow, no congested gcell in any region
   * - detailed route
     - 73 min beside other runs, 0 markers
     - 26.1 min on six threads, 0 markers
   * - ECO
     - 325 hold buffers, 1 marker after the reroute
     - 122 repair buffers, 205 hold buffers, 373 changed cells, 32,289 nets routed again in 15.8 min (stage), 0 markers
   * - final (flow)
     - setup -6.9 ps, hold -3.1 ps at FF
     - setup -2.9 ps (``buf_wr_ready`` against the flat reference), hold -3.4 ps at SS (``txrd_out[173]``)

The ECO's hold repair stopped with ``RSZ-0064`` (unable to repair all hold checks within margin) and left ``txrd_out[173]_reg/D`` under its margin. One txrd wire still misses the slew limit in the flow's own check (``_26536_``, the kit's largest inverter).

Sign-off (top-signoff-10)
-------------------------

26 checks pass. Electrical and routing pass and failed only on their pending rows, now removed; the M5 blocks took the router marker away and the slew margin the two slew pins. Levels passes on lane-signoff-13 and merge-signoff-16. The one miss is hold on one txrd bit::

   fail hold/func/SS: -0.003427 ns (at least 0), txrd_middle[173]_reg/QN to txrd_out[173]_reg/D; 1 of 15194 endpoints miss
   fail hold/func/TT: -0.003893 ns (at least 0), txrd_middle[173]_reg/QN to txrd_out[173]_reg/D
   fail hold/func/FF: -0.002758 ns (at least 0), txrd_middle[173]_reg/QN to txrd_out[173]_reg/D; 2 of 15194 endpoints miss

The path has 778.6 ps of setup slack at SS. The ECO now puts delay buffers in front of such endpoints when the repair leaves them under its margin with at least 100 ps of setup slack. A trial on this database found 50 such endpoints, ``txrd_out[173]_reg/D`` (-3.9 ps) and ``u_dispatch_table.open_count[121]_reg/SI`` (-0.9 ps) among them, and left ``u_merge/buf_wr_ready`` alone (21.3 ps of setup).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-signoff-9
     - top-signoff-10
   * - setup
     - met at every corner
     - +4.4 ps at SS, +149.3 ps at TT, +222.5 ps at FF
   * - hold
     - -7.1 ps at FF (``buf_wr_ready``), -1.8 ps at TT
     - -3.4 ps at SS, -3.9 ps at TT, -2.8 ps at FF (``txrd_out[173]``)
   * - slew pins over
     - 2
     - 0
   * - router markers
     - 1
     - 0
   * - IR drop, VDD and VSS
     - 1.16%, 0.93%
     - 1.10%, 0.90%
   * - port-register skew at SS
     - 28.8 ps
     - 32.0 ps
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Flat timing (flat-timing-9)
---------------------------

::

   flat timing func SS: setup WNS -29.7 ps, TNS -161.5 ps, 11 failing endpoints; hold WNS -3.4 ps, TNS -3.4 ps, 1 failing endpoints: FAIL
   flat timing func FF: setup WNS 183.1 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -2.8 ps, TNS -66.4 ps, 115 failing endpoints: FAIL
   flat timing shift SS: setup WNS 515.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -3.4 ps, TNS -3.4 ps, 1 failing endpoints: FAIL
   flat timing shift FF: setup WNS 713.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -2.8 ps, TNS -3.6 ps, 2 failing endpoints: FAIL

The setup misses at SS are ``page_valid`` into ``u_merge/u_page.queue_count[2]_reg`` (-29.7 ps) and ``buf_wr_ready`` into the write port's head gates (-22.6 ps). ``desc_ready`` passes. Each input passes three hold buffers and the port buffer at the top (86 ps from the pin to the merge's pin at SS), then the merge's input buffer. The hold misses at FF are ``txrd_middle[173]`` to ``txrd_out[173]`` and 114 ``txrd_out`` output ports by up to 1.7 ps against the flat reference.

The register means of the flat session, at the midpoint of their early and late arrivals at SS, show where the hold buffers come from:

.. list-table::
   :header-rows: 1

   * - group
     - tree stage
     - flat, SS
     - flat, FF
   * - the top's own registers (7,159)
     - 597.3 ps
     - 580.4 ps
     - 333.7 ps
   * - lanes 0 to 3
     - 612.8 ps (all partitions)
     - 637.4, 616.9, 626.5, 620.4 ps
     - 381.6, 369.3, 378.7, 374.5 ps
   * - merge
     - 612.8 ps (all partitions)
     - 640.6 ps
     - 395.6 ps

The top's own registers came 16.9 ps earlier than the tree stage had them and the partitions' 16.1 ps later, and the two txrd stations, early by design, put the top's mean a further 13 ps ahead. The top's sign-off counts the port budgets from its own mean, so at FF the merge's registers stood some 60 ps after that reference and the ready and page inputs took hold buffers. Flat timing counts from the flat mean, where those buffers cost setup.

Two changes follow for the next build (d070965). The top's own groups are balanced 33 ps after the partitions' registers at SS (``partition_clock_allowance``), and the merge keeps 615 ps of budget on its ready and page inputs, leaving the top 35 ps.

These register means were read with a session of the flat timing script that wrote its report over the one of flat-timing-9. The lines above are from the flat-timing make log and the reports as read before.
