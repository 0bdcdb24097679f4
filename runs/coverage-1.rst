coverage-1: line and branch coverage at the three levels
=========================================================

Runs of ``signoff run signoff/ulrx_top.toml -j 3 --only coverage``, and of the same with ``signoff/ulrx_lane.toml`` and ``signoff/ulrx_merge.toml``, first on the bench of commit 83902a3 and then on the d0ac4bc with the bench changes below. The RTL is that of 83902a3 in both. The top is judged on all twelve runs of the bench. The lane and the merge are judged on the top bench's workload run alone, through the instances ``dut.u_lane0`` and ``dut.u_merge``, because that is the bench their design descriptions give::

   PASS  coverage     3 of 3 items passed, 75 s
         note: 7 points in constant functions, or in code that constants switch off, are not counted

The first lane run did not build, because the merge inside the top bench instantiates two memories that the lane's configuration had no model for::

   error run: the bench does not build: %Error-MODMISSING: rtl/common/ulrx_regfile_128x64.sv:13:3:
   Cannot find file containing module: 'fakeregfile_128x64'

We added ``fakeram7_64x28`` and ``fakeregfile_128x64`` to the lane's configuration with their models only. The lane figures below are from that configuration.

.. list-table::
   :header-rows: 1

   * - level
     - lines, 83902a3
     - branches, 83902a3
     - lines, d0ac4bc
     - branches, d0ac4bc
   * - top
     - 99.62% (1038 of 1042)
     - 99.27% (406 of 409)
     - 99.81% (1040 of 1042)
     - 99.76% (408 of 409)
   * - lane
     - 95.83% (322 of 336)
     - 92.86% (143 of 154)
     - 95.83% (322 of 336)
     - 92.86% (143 of 154)
   * - merge
     - 97.73% (431 of 441)
     - 95.27% (141 of 148)
     - 97.73% (431 of 441)
     - 95.27% (141 of 148)

Every level was above the bar of 90% before the changes. Two points at the top were open and are now reached by new checks:

- ``ulrx_reset_sync.sv:21``, the test-mode bypass of the reset synchronizers. The core-reset run now releases one reset in the functional mode and one with ``scan_mode`` high, and requires ``ba_req_ready`` to rise exactly two edges earlier in test mode (6 and 4 edges after ``rst_n`` rises). The port-quiet window of the bench is shortened by two edges for that reset.
- ``ulrx_reg_block.sv:109``, a ring request that drops while its core access is still running. The ring-reset run now makes 24 BSR reads with the ring reset asserted in the ring cycle after the node raises its request, while short BSR MPDUs write the table. A read that waits a cycle for the table is still in the core when the request drops. Each response must be lost, and the dispatch read that follows the release must be served with the right entry (interface specification, Clocks and resets).

No exclusion is used. Every point left open can be reached by some input, so none of them qualifies.

Not reached
-----------

At the top, only ``merge_blockack.sv:307`` and ``:308`` stay open: the cancel of an update when a session register write hits the session that the engine is working on. That module was pipelined after this run (commit 96af347), so it was neither excluded nor tested here. On the frozen RTL the top reaches 99.8% of lines and of branches (run rtl-freeze-1).

At the lane and merge levels the open points are reached by the other runs at the top, and are open only because the workload run has no errors, no odd MPDU lengths and no register writes:

- lane: ``lane_context.sv:199`` and ``:208`` (partial last word, close by a new first word), ``lane_header.sv:62``, ``:63``, ``:87`` and ``:91`` (four-address frames), ``lane_ingress.sv:67``, ``:86`` and ``:89`` (skid buffer), ``lane_registers.sv:82`` and ``:85`` (register writes and unmapped reads)
- merge: ``merge_blockack.sv:224``, ``:299`` and ``:307`` (same-line wrap, multi-line move, cancel), ``merge_desc.sv:125`` and ``:209``, ``merge_page.sv:196`` (dropped lines), ``merge_registers.sv:89`` (unmapped read)

mutants-3
---------

The mutant draw before the changes, on a copy of commit 83902a3 (``--only bench,mutants -j 3``, 877 s), caught 28 of 30 over all modules and 18 of 20 in control logic, with one control mutant proved equivalent and one set aside. Four survived::

   note: survivor 11 (all): rtl/top/ulrx_reg_block.sv:170: u_reg_block.partition_rdata[91] stuck at 0
   note: survivor 21 (all): rtl/top/ulrx_ring_node.sv:102: u_ring_node.u_core_sync.second_stage[1] stuck at 0 in 'request & acknowledged & core_out_of_reset'
   note: survivor 94 (control): rtl/top/ulrx_dispatch_table.sv:142: u_dispatch_table.visit_user[2] inverted in 'visit_user + 1'b1'
   note: survivor 104 (control): rtl/lane/lane_staging.sv:224: 'read_pointer[c] == switch_pointer' inverted, in the logic of u_lane1.u_context.switch_reached

Survivor 104 inverts the switch compare of lane 1, so that a context's lines are tagged with the new user as soon as a user change is written, rather than when the read side reaches it. It shows only when the old user's lines are still staged, and the ring run made that handover on context 8 + k of lane k only. The handover is now made for every context, on the four lanes at once, with the shared buffer stalled. With the compare inverted on context 0 of every lane, the ring run fails::

   ERROR at 13646.500 ns, cycle 13647: user 34 MPDU of 204 bytes closed at cycle 12481: TID 2, expected 6

No test is written for the other three, for these reasons:

- 11: bit 27 of lane 2's read data. Lane registers are counters that reach 2^27 in no run of practical length, and a write response carries the written word.
- 21: the same-cycle acknowledge term. It decides only an acknowledge that arrives in the very ring cycle the response leaves, about 20 ns after the request. By our estimate the slowest core access (a session write behind a lookup) takes under 10 ns, and the interface specification requires that an access always completes in time.
- 94: the scanner's visiting order. The mutant still visits each entry once in 64 cycles, and the specification leaves the order free.

The draw on the d0ac4bc (``--only lock,design,bench,mutants -j 3``, the same seed) passes lock, design, bench and mutants::

   PASS  bench        16 of 16 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 853 s

It caught 28 of 30 over all modules (93%) and 19 of 20 in control logic (95%). Survivor 104 is now caught by the ring run, and 11, 21 and 94 survive as before.

Bench time
----------

The twelve runs take 15.1 s together in ``make bench THREADS=3`` (ring run 2.7 s, 64,000 cycles, up from 35,000 with the twelve handover rounds).

Not checked
-----------

- The lane and merge figures come from the workload run alone. Their configurations would need the other runs in their bench plusargs to be judged on the whole bench.
- The test-mode check covers the reset release only. The macros' chip enables held off in test mode are not checked.
- The new checks were each seen to fail on a bad input in a scratch copy of the RTL: the bypass removed from the reset synchronizer, the switch compare inverted on context 0, and the core access left busy when its request drops. The repository RTL is unchanged.
