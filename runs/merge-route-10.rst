merge-route-10: the merge's clock leaves, delay buffers, outline and hold repair
===============================================================================

Commits 8acb840 to 4948e6b, ``make merge-views THREADS=4`` (detailed route on eight threads) in an empty build folder, beside the lane's rebuild (lane-route-10). Sign-off run merge-signoff-10.

Run merge-signoff-9 left the merge open on setup (-71.1 ps on ``lane0_data[117]`` into lane 0's landing buffer), on port-register skew (lane 0's context registers 77.5 ps after the mean) and on utilization (54.6% against 52% +- 2). This build changes four things, each from a reading of the tree stage's database.

Split clock leaves
------------------

The tree stage hangs registers that stand more than 40 um from their leaf buffer on a buffer of their own. That buffer was fed from the leaf net, so its registers came one stage late. On the tree of merge-route-9, ``tail_data[117]_reg`` stood alone on such a buffer 40.4 ps after its leaf, and its input path then took the hold buffers that later failed setup::

   clkbuf_4_4__f_g_lane[0].u_landing.tail_clk/Y   317.1 ps
   clkbuf_split_46208/Y (BUFx4, fanout 1)          357.6 ps   at SS, placement parasitics

The split buffer now takes its input from the leaf buffer's input net. On the same placement the tree's latest register moved from 337.8 to 318.0 ps and the skew from 63.9 to 44.1 ps at SS, and every port register lies within +18 and -26 ps of the mean (run merge-cts-10a).

The hold buffers of the tree stage did not fall with it (3,479 against 3,431). Most of them (1,785) sit on the landing buffers' input paths, which need about 40 ps at FF whatever the skew: the port reference's early arrival and the register's late arrival differ by 5% of 180 ps on each side, and the uncertainty and the hold margin add 18 ps.

Outline
-------

The merge's cells grew from 3,810 um2 (synthesis with scan flops) to 4,574 um2 routed in merge-route-9, a fifth, against the 10% that the floorplan allowed. The allowance is now 1.20, and the core is 79.92 x 186.84 um (76.03 x 186.84 before). The specification's outline table follows.

Delay buffers
-------------

The wider tree read 264.9 ps at SS, and whole BUFx12 delay buffers left it at 297.7 ps against its aim of 308.4 ps, with the next step 22 ps. Each delay buffer is now sized among BUFx4, BUFx8 and BUFx12 and kept only if it brings the mean nearer the aim: a BUFx4 and a BUFx8 gave 311.3 ps. In the lane the same rule gave 331.4 ps against 326.7 ps, and 309.1 ps extracted (lane-route-10).

Hold repair at global route
---------------------------

The first global route of this build (merge-grt-10b) read lane 0's split buffers far slower than placement did::

   clkbuf_2_1_0_g_lane[0].u_landing.head_clk/Y   54.0 fF   300.5 ps
   clkbuf_split_66198/Y                                      524.3 ps   (+223.8)

so that 799 endpoints failed hold there, up to -129.5 ps, against 30 hold buffers at that stage in merge-route-9. Global route had read lane 0's landing tree late in merge-route-9 as well (283.3 ps at FF against 239.1 ps extracted). The merge now repairs hold at the tree stage and on extracted wires in the ECO stage only (``grt_hold_repair 0``); global route repairs setup alone.

Figures
-------

.. image:: ../doc/images/ulrx_merge_route10.png

.. list-table::
   :header-rows: 1

   * - stage
     - merge-route-9 (ec36b08)
     - merge-route-10 (4948e6b)
   * - utilization at the tree stage
     - 50.0% at placement, 3,431 hold buffers
     - 51.2%, 3,608 hold buffers
   * - global route, setup at SS after repair
     - -102.4 ps, 30 hold buffers
     - -72.5 ps, hold left to the ECO (-36.4 ps at FF, 92 ends), no overflow
   * - detailed route
     - 2 h 28 min, 0 markers
     - 1 h 53 min on eight threads, 0 markers
   * - routed and extracted, before the ECO
     - -94.2 ps setup
     - -48.3 ps setup, -28.2 ps hold at FF (548 ends), mean 304.2 ps, max 384.4 ps
   * - ECO
     - 171 cells, 937 nets, 0 markers
     - 703 new or resized cells, 2,639 nets, 44 passes to 0 markers in 67 min
   * - final, extracted (flow report)
     - -66.1 ps setup, +3.8 ps hold
     - -97.3 ps setup (67 ends), +0.4 ps hold, 13 slew pins
   * - mean insertion and skew at SS
     - 300.6 ps, 108.3 ps
     - 306.2 ps, 108.2 ps
   * - utilization (check_targets)
     - 54.6%, fails 52 +- 2
     - 52.0%, passes

Sign-off run merge-signoff-10 (``-j 10``)::

   FAIL  electrical   slew/func/FF: 13 pins over; worst load_slew783/A 0.337 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.11456 ns, lane0_tag[1] to g_lane[0].u_landing.head_context_hot[5]_reg/D; 98 of 13197 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.081531 ns (at most 0.05), g_lane[0].u_landing.tail_context_hot[3]_reg/CLK at 0.3878, mean 0.3062
                      slew/func/TT: 142.57 ps (at most 60), u_blockack.g_session[52].record_valid[3]_reg/CLK; 19 of 6307 pins over
   FAIL  record       core_area_um2, die_area_um2, setup_slack_ns (the figures table then took this run's figures)
   SIGNOFF FAIL ulrx_merge (not signed off): 24 passed

DRC, LVS, IR drop, gatesim, equivalence, bench, coverage and mutants pass. The electrical miss is new: one scan-enable net of the block-ack response registers, 0.337 ns of slew at FF against 0.32 ns, which the ECO's slew passes did not see at SS. The clock slew at the block-ack session registers (130.6 ps in merge-signoff-9, 142.6 ps here) was not traced.

Diagnosis
---------

The outline and the delay buffers did what they were for: utilization is back inside its band and the mean insertion is 306.2 ps against the common 310 ps. Setup and port skew are worse, and both come from one place. Lane 0's context registers (``head_context_hot`` and ``tail_context_hot``) stand about 85 um south of the rest of their clock gates' registers, which the landing band holds at the north edge. Whether their split buffer hangs on the leaf net (merge-route-9) or on the net above it (this run), a clock branch of that length reaches them, and once routed it reads far later than placement estimated. A session on ``5_route.odb`` with its SPEF read them at::

   g_lane[0].u_landing.tail_context_hot[3]_reg   +80.1 ps at SS, +65.3 ps at FF against the mean (17 port registers over 50 ps)

The ECO's hold repair then padded their input paths from ``lane0_tag`` for that skew, on top of some 100 um of wire from the north pins, and the rerouted paths miss setup::

   lane0_tag[1] -> g_lane[0].u_landing.head_context_hot[5]_reg/D   -97.3 ps at SS
   input path 407 ps, 6 hold buffers and 2 wire buffers

The ECO's own estimate before rerouting was -4.3 ps, so its buffers cost about 90 ps once placed and routed in the dense band.

Next
----

The context registers need a clock that starts near them. Either a clone of the lane's clock gate placed beside them, fed from the nearest free leaf, or the registers held near the lane's pins with the band. Neither was tried in this session.

Not run or not measured
-----------------------

* The top on these views. A trial on the global-route views is in runs top-grt-13 and top-route-13.
* The cause of the ECO's 90 ps gap between its estimate and the rerouted result was not traced path by path.
