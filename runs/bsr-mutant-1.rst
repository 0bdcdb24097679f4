bsr-mutant-1: a BSR table fault that no run caught
==================================================

A copy of the RTL with one condition inverted in ``merge_bsr`` (line 53, ``if (write_valid)`` made ``if (!(write_valid))``) passed every bench run at 4644486. With that fault the entry valid flag of the last written user is set in every cycle without a write, and not in the cycle of the write itself. Two cases tell it apart at the ports of ``ulrx_top``:

- after a core reset, the last user written before it has its entry marked valid again, so a register read returns the old report still held in the macro, where the Interface specification (section BSR table) asks for zero
- a user whose every report arrives with another status line in the next cycle is never marked valid

No run read the table after a core reset, and the core_reset run sent no BSR reports. The bsr run reads during traffic and checks the whole table at the end, but in its traffic the second case did not occur for any user, so it passed.

We added the first case to the core_reset run (dc44ea8), and then made its reads use the bench's existing table check, which expects zero for every user once the model has been cleared with the reset (72fb085). Its traffic now carries an HT Control field in 30% of the MPDUs and a BSR in 60% of those. After the release of the core reset, and before any new traffic, it reads all 64 entries and expects zero. A guard fails the run when no BSR entry had been written before the reset, so that the check cannot pass without a report to lose.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - core_reset run
   * - 4644486
     - with the fault
     - ``BENCH PASS``
   * - dc44ea8
     - with the fault
     - ``BENCH FAIL``: ``BSR of user 7 after the core reset: register 5047 reads 0fc35723, expected 00000000``, and the same failure on another user with ``+seed=11``, ``12`` and ``13``
   * - dc44ea8
     - as committed
     - ``BENCH PASS``, also with ``+seed=11`` to ``16`` and with Verilator seeds 1 to 8 and random initial values
   * - 72fb085
     - with the fault
     - ``BENCH FAIL``: ``BSR of user 7 read fc35723, expected 0000000 (0 to 0 writes pending)``, and the same failure on another user with ``+seed=11``, ``12`` and ``13``
   * - 72fb085
     - as committed
     - ``BENCH PASS``, also with ``+seed=11`` to ``16``
   * - dc44ea8, BSR share set to 0 in a scratch copy
     - as committed
     - ``BENCH FAIL``: ``bench fault: no BSR entry written ahead of the core reset``

The bench, coverage and mutant checks of the three levels were run again on dc44ea8 (function-top-1, function-lane-1, function-merge-1) and on 72fb085 (function-top-2, function-lane-2, function-merge-2). In both, all twelve runs pass, and coverage, the mutant draws and their survivors are those of make-signoff-1. The second case has no directed test: the run would need two lanes to close MPDUs with reports in consecutive cycles for a user's first report, and the new check already fails on this fault. The gate-level runs of the bench on the synthesized and final netlists were not repeated with the new check, because the build folder used here held no netlists.
