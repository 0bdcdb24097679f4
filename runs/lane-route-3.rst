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
