mutants-4: mutant draws of the lane and the merge
=================================================

The lane and the merge are judged on the top bench, with all twelve runs, through the instances ``dut.u_lane0`` and ``dut.u_merge``. We ran ``signoff run signoff/ulrx_lane.toml -j 3 --only bench,mutants`` and the same with ``signoff/ulrx_merge.toml``, default seed, on the RTL of 96af347. The "before" figures are from the bench of 96af347, the "after" figures from the 7d03df5 with the bench changes below. The merge had not been drawn before. The RTL is not changed.

Before::

   ulrx_lane   OPEN  mutants  1 of 2 items passed, 520 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ulrx_merge  OPEN  mutants  1 of 2 items passed, 316 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

After, both bars are met at both levels. The one item that fails is the pending row of each level, which is still in place::

   ulrx_lane   FAIL  mutants  2 of 3 items passed, 461 s
               fail pending/*: nothing fails under the pending row ulrx_lane:mutants: remove the row
   ulrx_merge  FAIL  mutants  2 of 3 items passed, 286 s
               fail pending/*: nothing fails under the pending row ulrx_merge:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - bar
   * - lane
     - all
     - 25 of 30
     - 28 of 30
     - 26
   * - lane
     - control
     - 14 of 20
     - 18 of 20
     - 14
   * - merge
     - all
     - 25 of 30
     - 28 of 30
     - 26
   * - merge
     - control
     - 19 of 20
     - 20 of 20
     - 14

Lane
----

Eleven lane mutants survived. Seven of them now fail a run.

- 98 (control) and 1 (all) both remove the hold of a first word that changes a context's user while the read side has not yet reached the previous change (the hold term, and the pending flag of context 0). No run ever made two user changes on one context within the staging depth. The ring run now does so on every context of lane 0: users 44, 45 and 46 take the context in turn with the shared buffer stalled for 2,500 cycles, user 44 with about 20 lines, user 45 with one short MPDU. Every descriptor must carry its own user (interface specification, Descriptor port). Both mutants give user 45's lines to user 44::

     ERROR at 49644.500 ns, cycle 49645: final descriptor acf81340711d8e88 for user 44, which has no MPDU outstanding

- 100 (control) loads the switch pointer of region 10 at the user changes of the other contexts. In the handover of the ring run each leaving user sent two MPDUs of 2,000 bytes, which take 252 lines, exactly three laps of the 42-line region. Every switch pointer was therefore 0, and a stale pointer of another context matched. The leaving users now send an MPDU of 100 bytes ahead of two of 1,900 bytes, 248 lines in all. Note that a wrong user on a data line shows only in a segment descriptor, so the short MPDU is what exposes the mutant: its status line is still tagged with the old user::

     ERROR at 41385.500 ns, cycle 41386: final descriptor 8098a000f1606684 for user 0, which has no MPDU outstanding

- 7 (all) and 103 (control) hold a bit of a context's line index at 1, so no data line is ever taken by the merge as the first of its MPDU. This matters only after a drop, when the context then drops every later MPDU. The pages run allowed drops up to its end. The interface specification (Page allocation port) says that the next MPDU of the context tries again, so the bench now fails an MPDU with ``dropped`` set whose delimiter was taken more than 500 cycles after the page pool was refilled. The run also maps users 32 to 35 to contexts 8 to 11 of lane 0, and keeps the pool dry for 8,000 cycles instead of 4,000 so that the contexts use up the page they hold. In our run 11 of the 12 contexts of lane 0 dropped an MPDU::

     ERROR at 18567.500 ns, cycle 18568: user 0 MPDU of 793 bytes closed at cycle 18534: dropped although it opened at cycle 16146, after the page pool was refilled

- 10 (all) and 105 (control) leave the chip enable of one staging bank on in test mode. The interface specification (Scan) holds the macros' chip enables off while ``scan_mode`` is high. The core-reset run now sends two MPDUs of 200 bytes through context 0 of lane 0 with ``scan_mode`` high and ``scan_en`` low. No line written to the shared buffer in that window may equal a line of those MPDUs. Descriptors and block-ack responses are not judged there, and a core reset follows, because the tables then hold stale words. The correct design sent all 26 lines with stale data. Both mutants fail::

     ERROR at 7032.000 ns, cycle 7032: line 0 of an MPDU of user 47 reached the shared buffer in test mode

Four lane mutants are left, and no test is written for them:

- 4 (all) inverts the clock of the gate of context record 8. The record is then written at the falling edge of the same cycle, with the same data. The next word of that context reads it through the bypass, so no zero-delay run can tell the two apart.
- 25 (all) holds bit 1 of the Sequence Control kept for context 5, a fragment number bit. It goes into the status line only. No descriptor field, counter or table takes it, and status lines are not written to the shared buffer.
- 91 (control) drops bit 5 of context 10's line index from the increment. The index then counts 0 to 32 and 1 to 32 again. The merge reads only whether the index is 0, and that answer is unchanged, so the mutant shows on the lane's ``out_tag`` and at no port of the top.
- 109 (control) takes the reset off the lane's register request. A request raised in the cycle before the reset edge then completes one cycle inside the reset, where the register block of the top is also held in reset. The read data it leaves is overwritten by the next access before it is used.

Merge
-----

Six merge mutants survived the first draw. Four of them now fail the blockack run:

- 13 (all): the valid bit of line 6 of session 61 on the read path.
- 16 (all): the lookup hit of session 53.
- 24 (all): the valid bit of line 2 of session 15 on the update path.
- 108 (control): the state gate of session 63 never opens.

The blockack run used sessions 0 to 31, and 40, 41 and 63 for reads only, with random sequence jumps. It now ends with a round over all 64 sessions. Session 4u + r belongs to user u and TID r. For each TID, every user sends two PSDUs of eight MPDUs whose numbers step by 128 from the session's start, and then from 64 past it. Every line then takes two updates, eight updates apart, so that the second one reads the line from the table and not from the forwarding path. The read-back of all 512 lines after the drain checks the result::

   ERROR at 29049.500 ns, cycle 29050: block-ack session 15 line 2 requested at cycle 29047: start 2285 data 00000000000000000000000000000000, expected s...

Two merge mutants are left:

- 6 (all) inverts the clock of the state gate of session 18, the same half-cycle shift as lane mutant 4. We did not try a read of session 18 timed at the exact cycle of one of its window moves, which is the only place it could show.
- 28 (all) keeps ``page_ready`` low for one cycle after a pop from a full page queue. The queue is refilled a cycle later. With at most one pop a cycle it never runs empty, so no line is dropped. The interface specification fixes the queue depth but not the cycle in which ``page_ready`` rises, and the bench cannot see the pop, because the line reaches ``buf_wr_`` after the output buffer with no latency given.

Bench time and other checks
---------------------------

``make bench THREADS=3`` passes all twelve runs. Run one after another, they took 25.4 s together, against 15.1 s recorded for the bench before, but the machine carried a load average of 11 from other jobs during our timing, and the same runs took between 22 and 27 s on repeats. The simulated cycles of the twelve runs grew by 14% (370,246 to 421,931). The ring run grew most, from 64,000 to 98,000 cycles, for the twelve double handovers, then blockack (24,500 to 36,900) and pages (21,800 to 27,000).

The top still passes ``signoff run signoff/ulrx_top.toml -j 3 --only lock,design,bench,mutants,coverage``, 860 s for the mutants. Lines are at 99.81% and branches at 99.76%, and the draw catches 28 of 30 and 19 of 20 in control, the same survivors as in rtl-freeze-1 (11, 21 and 94, see mutants-3). ``make cases-check`` passes, and the case files are not changed.

Not done here:

- The pending rows ``ulrx_lane:mutants`` and ``ulrx_merge:mutants`` are not removed, so the mutants item of both levels still fails on them.
- Gate-level runs were not repeated with the new bench. The test-mode check relies on the macro model holding its output while the chip enable is off.
- The lane's coverage, and the merge's, were not rerun.
