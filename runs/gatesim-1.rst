gatesim-1: gate-level runs of the synthesized netlists
======================================================

We ran the sign-off tool's gate-level check (signoff 1.6d) at each level on the working tree of commit 83902a3, three jobs a level, one level at a time::

   signoff run signoff/ulrx_lane.toml -j 3 --only gatesim --out build/gatesim/lane
   signoff run signoff/ulrx_merge.toml -j 3 --only gatesim --out build/gatesim/merge
   signoff run signoff/ulrx_top.toml -j 3 --only gatesim --out build/gatesim/top

The check runs the bench on the synthesized netlist and on the final netlist, each from three random starts and from all ones. The lane and merge benches are the top bench with one instance replaced by the netlist (``dut.u_lane0``, ``dut.u_merge``) and the workload run only. This run was meant to show whether a record behind a clock gate still leaves reset in a known state (DR-8).

.. list-table::
   :header-rows: 1

   * - level
     - netlist (SHA-256, first 8)
     - synthesized netlist
     - final netlist
   * - ``ulrx_lane``
     - ``1_synth.v`` 623d7b13
     - passes from seed1, seed2, seed3 and ones (second run)
     - not run, no ``6_final.odb``
   * - ``ulrx_merge``
     - ``1_synth.v`` 05163c1a
     - passes from seed1, seed2, seed3 and ones
     - not run, no ``6_final.odb``
   * - ``ulrx_top``
     - ``1_synth.v`` 53b0a5b3
     - does not build, no partition views
     - not run, no ``6_final.odb``

Every level's verdict is ``SIGNOFF PARTIAL`` with ``gatesim`` open, because the pending list holds both parts.

Lane
----

The first lane run did not build the bench::

   error synth/build: the bench does not build: %Error-MODMISSING: rtl/common/ulrx_regfile_128x64.sv:13:3:
   Cannot find file containing module: 'fakeregfile_128x64'

Verilator found no model for ``fakeregfile_128x64`` or ``fakeram7_64x28``. The lane's bench is the whole top bench, whose merge instance stays RTL and holds those memories, but the lane's configuration named only its own staging bank as a macro. The working tree's lane configuration has since gained entries for the merge's two memories, and the second run built and passed::

   pass synth/test=workload: passes from seed1, seed2, seed3, ones

Each start ran 20,128 to 22,978 cycles, because the start also reseeds the bench's random traffic, and reported ``BENCH PASS`` with an input rate of 100%. The netlist holds 15 ``ICGx1_ASAP7_75t_L`` clock gates.

Merge
-----

The merge passed in 94 s, with the same lines and figures as the lane. Its netlist holds 192 clock gates. The merge's synthesis stage was rerun at 19:50, during this run. The tool recorded the hash above, which is also that of the file in place after it.

Top
---

The top's bench did not build::

   error synth/build: corner SS: there is no file build/ulrx_lane/views/ulrx_lane_ss.lib

The top's configuration takes each partition's Liberty from the partition's own ``views`` folder, which only the hand-off stage writes from a routed block. The placement views in ``build/ulrx_top/views`` are not read. The top's synthesized netlist therefore cannot be simulated until the partitions are handed off, although it would not need their timing. No simulation of the top ran.

What this shows and what it does not
------------------------------------

* On the synthesized lane and merge, the workload run passes from random starts and from all ones. Nothing that the bench checks depends on the power-up state, so the clock-gated ``lane_context`` records of lane 0 are reset, as DR-8 requires. A record bit that is written before it is ever read would not show here. The result holds for lane 0 and for the workload run only.
* The final netlists were not simulated at any level. Hold buffers, the scan chains and any resizing after synthesis are therefore not covered.
* The top's own logic (dispatch, reset pipeline, ring node) has no gate-level run.
