merge-route-13: page queue select, gate copies on the ready inputs, ECO hold repair with setup margin
===================================================================================================

Commits 8be8a5a to f3d3f48, built from synthesis in a folder of its own. Sign-off is merge-signoff-15 (merge-signoff-14 ran before its pending row was removed).

Changes and reasons
-------------------

merge-signoff-13 missed setup by 2.6 ps on ``page_valid`` into ``u_page.queue[9]``, through six cells and a buffer to 24 loads. The queue entries are now written under a registered one-hot select that equals ``page_ready`` and the decoded write pointer in every cycle, so ``page_valid`` reaches each entry through one gate (Design specification, section RTL freeze). The sign-off bench passes 16 of 16 runs on the change.

The write port's and the descriptor port's output buffers take their gate enables from ``buf_wr_ready`` and ``desc_ready`` in the same cycle. One gate over the write port's 155 registers stood 171 ps above them at SS. Each of these four gates now gets a copy for every 24 registers, cut in halves by place (``flow/ulrx_merge/clock.tcl``), so 20 copies were added.

The first ECO's hold repair put a second hold buffer between ``desc_ready`` and its first one. The reroute placed it some way off the port, and the path to the descriptor buffer's gate went from +27.8 to -33.9 ps::

   desc_ready (in)                  939.1
   hold9988/Y (BUFx2_ASAP7_75t_L)   977.8
   hold8211/Y (BUFx2_ASAP7_75t_L)  1010.6
   ...
   -33.9   slack (VIOLATED)

Hold at that endpoint was +35.9 ps at FF with both buffers, +2.5 ps without the new one, under the 10 ps margin. The merge's ECO now passes ``-setup_margin 30`` to its hold repair (``flow/ulrx_merge/eco.tcl``), and the ECO was run again from the routed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - merge-route-12 with merge-eco-12
     - this build
   * - global route, setup at SS
     - -16.6 ps
     - -19.8 ps (``session_request`` into the block-ack engine)
   * - detailed route
     - 9 min, 0 markers
     - 7.0 min, 0 markers
   * - final, setup at SS and hold at FF (flow)
     - -2.9 ps, +9.1 ps
     - +1.7 ps, +9.6 ps
   * - sign-off slack
     - setup -2.6 ps (4 endpoints, ``page_valid``)
     - setup +1.7 ps, hold +9.7 ps, passes
   * - ``page_valid`` at SS, sign-off netlist
     - -2.6 ps
     - +36.8 ps
   * - ``buf_wr_ready`` at SS
     - +11.2 ps
     - +2.6 ps
   * - ``desc_ready`` at SS
     - +37.8 ps
     - +23.1 ps
   * - ``ba_req_valid`` at SS
     - +70.8 ps
     - +130.7 ps

The port slacks are read from each sign-off run's netlist and parasitics with the effective SDC of that run.

What it did not give
--------------------

The gate copies did not help the ready inputs. The write port's gate now sits 237 ps into the tree at SS, 72 ps later than before, but synthesis built the enable from four cells where it had three, and it fans out to eight copies through a buffer, so ``buf_wr_ready`` lost 8.6 ps and ``desc_ready`` 14.7 ps. Both still pass. At the top, the ready inputs carry hold buffers for the FF corner, and these slacks bound how many fit.
