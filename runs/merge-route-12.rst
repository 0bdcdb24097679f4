merge-route-12: the tree without its non-default rule, and the merge's clocks pass
=================================================================================

Commit b014c07, ``make merge-views`` from the placement of merge-route-11, in a build folder of its own. Sign-off is merge-signoff-12, the targets script targets-12.

Change
------

Beside the gate copies of merge-route-11, this build changes two things in the tree stage (``flow/ulrx_merge/clock.tcl``), both aimed at the cluster of block-ack session gates where merge-route-11's detailed route held 68 markers for three passes:

* The tree is built with ``-apply_ndr none``. Its root nets had carried double spacing, and every marker of merge-route-11 was on a session gate's clock net.
* Clock gates and tree buffers get four free sites on each side through the stage's legalization. A first trial with one site moved two cells out of the cluster; four sites took its cell area from 60.3 to 57.7 um2 in the 6 x 12 um box, a small change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage, SS unless named
     - merge-route-10
     - merge-route-11
     - this build
   * - tree: clock max, skew, mean
     - 338.6, 54.2, 310.1 ps
     - 330.4, 48.2, 308.4 ps
     - 330.2, 47.7, 309.1 ps
   * - global route: setup WNS, TNS
     - -72.5, -354.6 ps
     - -26.1, -73.6 ps
     - -16.6, -16.6 ps
   * - global route: hold at FF, clock skew
     - -36.4, 117.8 ps
     - -16.8, 72.6 ps
     - -2.0, 54.2 ps
   * - detailed route
     - 1 h 53 min, 0 markers
     - 3 h 26 min, 0 markers
     - 9 min, 0 markers
   * - ECO
     - 67 min, 44 passes
     - 9.7 min
     - 6.5 min, 217 hold buffers, 1,140 nets, 0 markers
   * - final (flow): setup, hold at FF
     - -97.3 ps, +0.4 ps
     - -5.0 ps, +9.3 ps
     - -2.9 ps, +9.1 ps
   * - sign-off: setup
     - -114.6 ps (98 endpoints)
     - not run
     - -2.6 ps (5 endpoints)
   * - sign-off: port-register skew at SS, clock slew at TT
     - 81.5 ps, 142.6 ps (fail)
     - not run
     - 35.2 ps, 46.3 ps (pass)

Detailed route took 545 s against 12,387 s for merge-route-11 on the same placement and the same tree apart from the rule and the padding. We did not run either change alone, so the record does not say which of the two did it. The mean insertion is 316.6 ps extracted (targets-12), inside the common 310 ps +- 10 and 7.5 ps from the lane's 309.1 ps. Utilization is 51.1%.

Sign-off
--------

merge-signoff-12 gives SIGNOFF FAIL with 24 checks passed. The clocks check passes, and fails only on its pending row, which has been removed. Open are:

* slack: ``page_valid`` to ``u_page.queue[9]_reg/D`` at -2.6 ps at SS, 5 endpoints. In merge-route-10 the ``page_valid`` path carried two hold buffers (``hold10794`` and ``hold9383``, 41.5 ps at SS) from hold repair at FF; this build's path was not read.
* electrical: one scan-enable net, ``load_slew784`` (a BUFx24) to 36 SE pins of the block-ack response registers over about 40 um, reads 0.371 ns of slew at FF against 0.32 ns. The ECO's driver sizing finds no stronger cell than BUFx24, and repair_design does not split the net on the routed wires. A split of the net's loads between two buffers is the fix, not yet written.
* record: the figures moved, and a rerun with ``--record`` renews them.

Drop, DRC, LVS, equivalence, gate-level simulation, coverage and mutants pass. IR drop is 0.57% (VDD) and 0.45% (VSS) against the partition's 1.0%.

.. image:: ../doc/images/ulrx_merge_route12.png
   :width: 200

ECO with the load split
-----------------------

The ECO was run again on the same routed database at 3a0f923 (run merge-eco-12). A slew violator whose driver is already the strongest of its family now keeps its nearer loads, and the farther half goes to a BUFx12 at their centre. It split the 36 loads of ``load_slew784``, and the finished block reads no slew, capacitance or fanout violation, with setup -2.9 ps and hold +9.1 ps as before. The LEF is unchanged. The first try of the split crashed in ``insert_buffer``'s name uniquifier (signal 11 in ``odb::_dbBlock::makeNewName``), and the buffer and its net are now named by the script.

merge-signoff-13 on this database gives SIGNOFF FAIL with 25 checks passed. Electrical passes and failed only on its pending row, which has been removed. Setup stays open at -2.6 ps on 4 endpoints, all from ``page_valid``.

.. image:: ../doc/images/ulrx_merge_eco12.png
   :width: 200

The second picture is the block after merge-eco-12.
