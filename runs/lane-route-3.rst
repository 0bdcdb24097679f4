lane-route-3: the lane with port buffers, a 310 ps tree and a 100 ps reset budget
================================================================================

Runs of ``make lane-views`` from commit a172f34 on (RTL 96af347, which equals the lane RTL of run lane-route-2), four threads up to global route and six in detailed route. The lane was rebuilt for the one check that its whole sign-off run had failed (port buffers, run lane-signoff-1), and twice more for what the rebuild showed.

Port buffers
------------

The placement stage now puts a buffer on every port but the clock (95 inputs and 184 outputs), and the scan stitch gives ``scan_in`` a buffer of its own, as ``scan_out`` had. The chain checks step through them::

   [INFO RSZ-0027] Inserted 95 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 184 BUFx2_ASAP7_75t_L output buffers.
   scan chains traced: 5046 flops

Insertion delay
---------------

The common insertion delay of the partitions was raised from 275 to 310 ps at SS for the merge (run merge-route-3). The lane's tree reaches 261.7 ps and gets three delay buffers::

   insertion delay at SS 261.7 ps, target 310.0 ps
   insertion delay at SS 312.4 ps after 3 delay buffers

Reset budget
------------

The first routed lane of this pass missed setup by 26.1 ps at SS on 20 paths, all from ``rst_n``. The reset net reaches the lane's 5,046 flops through a hold buffer at the pin and a chain of six repair buffers, each after a wire of 50 to 60 ps::

   200.0  516.2 v input external delay
    25.4  544.0 v hold4208/Y (BUFx2_ASAP7_75t_L)
    32.1  576.3 v input2574/Y (BUFx6f_ASAP7_75t_L)
    63.2  687.6 v load_slew700/Y (BUFx24_ASAP7_75t_L)
   ...
    54.1 1245.9 v _26212_/Y (OA211x2_ASAP7_75t_L)

The budget of 200 ps outside the lane was a first guess. The top's placement shows the last reset pipeline stage beside each lane's ``rst_n`` pin, 67.7 ps from its clock to the pin at SS (boundary report of the top's placement). The lane's ``rst_n`` budget is now 100 ps in its SDC and its sign-off configuration, and the lane was rebuilt from global placement.

Result
------

Detailed route took 68 minutes on six threads and ended clean::

   iteration 0   Number of violations = 8333
   iteration 1   Number of violations = 999
   iteration 2   Number of violations = 562
   iteration 3   Number of violations = 2
   iteration 4   Number of violations = 0

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-2
     - lane-route-3, first build (200 ps reset budget)
     - lane-route-3 (100 ps reset budget)
   * - setup WNS at SS, final
     - +2.7 ps
     - -26.1 ps (20 reset paths)
     - +13.9 ps
   * - hold WNS at FF, final
     - +5.3 ps
     - +5.2 ps
     - +6.0 ps
   * - mean insertion at SS, registers
     - 272.8 ps (target 275)
     - 295.0 ps (target 310)
     - 295.7 ps (target 310)
   * - skew at SS, registers
     - 30.5 ps
     - 31.5 ps
     - 32.4 ps
   * - utilization (check_targets.tcl)
     - 54.1%
     -
     - 54.3%
   * - hold buffers at the clock tree
     - 2,664
     - 2,613
     -

The tree measures 312.4 ps at the clock-tree stage with placement parasitics and 295.7 ps once extracted, 14.3 ps under the common 310 ps. The comparison of the two partitions in ``check_targets.tcl`` allows 10 ps and needs the merge's final database, so it has not run. The delay buffers are set with placement parasitics, and the 17 ps that extraction takes off are not yet allowed for. Both scan chains shift through the final lane (``make scan-shift``, run scan-shift-3), and the lane's own checks in ``check_targets.tcl`` (utilization, SLVT share, insertion and skew figures) pass at SS and FF.

Sign-off (lane-signoff-2)
-------------------------

``signoff run signoff/ulrx_lane.toml -j 5 --record`` on this lane took 25 minutes and ended::

   SIGNOFF PASS ulrx_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The pending rows of the lane (port buffers, record) were taken out before the run, because the tool fails a row under which nothing fails. The run wrote the lane's figures to ``runs/signoff.csv``, so its record check compares from the next run on.

.. list-table::
   :header-rows: 1

   * - figure (sign-off tool)
     - value
   * - setup slack, func, SS / TT / FF
     - +13.9 / +137.3 / +193.1 ps
   * - hold slack, func, SS / TT / FF
     - +20.9 / +12.0 / +6.0 ps
   * - port-register skew, func, SS
     - 14.8 ps (at most 50), 0 of 1,009 port registers over
   * - IR drop, VSS / VDD
     - 0.86% / 0.45% (share 1.0%)
   * - DRC
     - 0 beyond the stock cells' markers
   * - mutants, all / control
     - 28 of 30 / 18 of 20
   * - power, workload at TT
     - 12.5 mW, 5.7 mW of it in the two staging banks
   * - placed cells, utilization
     - 22,660, 54.3%

Antenna is not applicable, because the kit has no antenna rules (the tool's own reason). The lane's figures rest on the typical-only staging-bank views where a path or the power touches the macros, so those are estimates.
