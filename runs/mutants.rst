Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level. Before the earlier rounds of tests the
top caught 26 of 30 and 15 of 20, and the partition 28 of 30 and 19 of 20.
Each survivor got a better test where one could reach it (runs
``+test=review``, ``chains``, ``tap`` and ``mbist_fault``). Afterwards the
top caught 28 of 30 and 18 of 20, and the partition 29 of 30 and 19 of 20
(the partition's whole sign-off run part-9 and the CI run agree).

Release 1.2
-----------

The RTL of release 1.2 changes the top only. The whole sign-off runs of
part-13 and top-28 in the release run of the 1.2 candidate
(``runs/release.rst``, Release 1.2 candidate) gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``hpu_part``
     - 29 of 30
     - 17 of 20
     - ``hpu_bank.sv:156`` constant, ``hpu_part.sv:134`` twice,
       ``hpu_bank.sv:257``
   * - ``hpu``
     - 29 of 30
     - 18 of 20, one more proved equivalent
     - ``hpu_mode_ctrl.sv:83``, ``hpu_bank.sv:156`` ``!blocked``,
       ``hpu_lane_pick.sv:41``

Both are above the bars (85% and 70%). The partition's own bench, which
runs through the top, catches two control mutants fewer than in release 1.1
(19 of 20). Its three control survivors are caught by the partition's extra
benches, which do not count at a release:

- ``hpu_part.sv:134``, ``part_select`` stuck at 1 in the logic of
  ``bank_request`` (drawn twice). Since release 1.2 the top sets a lane's
  valid bit only at the partition that holds its bucket, so the bench
  through the top never shows a partition a request of another quarter,
  and the partition's own check of the quarter cannot be seen at the top's
  ports. The bench ``+test=foreign`` (``tb/hpu_part_foreign_tb.sv``) drives
  such requests at the partition's ports and fails on the mutant, because
  the partition then answers them.
- ``hpu_bank.sv:257``, ``compare_read`` stuck at 1 in the retry answer. The
  partition bench ``+test=blocked`` catches it, as in the last round below.

The partition's survivor over all modules, the constant in
``queue_room >= 1`` at ``hpu_bank.sv:156``, is the equivalent one discussed
below.

The top's three survivors are those of the last round, discussed below.

Broadcast row bits
------------------

In the top's broadcast isolation each partition's copy of a lane's 24-bit
build row is the broadcast row ANDed with that partition's valid bit
(``hpu.sv``, section Broadcast isolation). A one-line fault there that
narrows the copy to 23 bits leaves bit 23 of each row undriven. The
sign-off command's bench simulator is two-state and reads that bit as 0,
and the bench's other build rows count up from 1, so their bit 23 is 0.

The ``build_probe`` run ends with 16 build vectors whose rows are the
inverse of a fresh row, so that bits 23 to 12 are all 1. In round r, lane l
inserts at bank (r + 2l) mod 16, bucket row 100 + l, so every lane writes
to every bank, and the next vector probes the same keys. The part adds 32
vectors to the run, and the bench's twelve runs took 40 s with compilation
in a bench-only sign-off run.

The bench was run by the sign-off command (``--only bench``) on a copy of
the RTL with that one line narrowed to ``part_row[p][24*l +: 23]``. Eleven
runs passed and ``build_probe`` failed at its first vector with the high
bits::

  ERROR result mismatch for vector 468 (build, mask 11111111, phase 301, accepted in cycle 5918):
    lane 0 key df65df0b (source): hit 0 build row 7ff88e probe row 17fff88e, expected 0 fff88e 17fff88e

On the RTL as it stands all twelve runs pass.

Last round
----------

We added two tests in this round:

- The ``chains`` run now ends its fill of every overflow area with 8,192
  build vectors whose eight inserts all fail at the first read (row 64 of
  eight banks, full and without a link). This carries ``FAILED_INSERTS``
  into its high half, which an earlier draw left untested (a stuck bit of
  ``read_high`` at ``hpu_regs.sv:239``). The run grows from 2.8 s to 4.2 s.
- A partition bench, ``tb/hpu_part_tb.sv`` with the run ``+test=blocked``,
  drives the ports of ``hpu_part`` and is listed as an extra bench in
  ``signoff/hpu_part.toml``. It holds a request in a bank queue across a
  pulse of ``mbist_en`` with neither read nor write, and keeps every lane's
  entries going around ``RETRY`` through a table clear. A request taken off
  the queue in the last cycle of the pulse reaches compare with the bank no
  longer blocked, and its answer must still be ``RETRY`` or the table's own.
  The run takes 1,152 cycles.

The draw did not change, since no RTL changed. The results of the check are
these:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``hpu_part``
     - 29 of 30
     - 20 of 20 (was 19)
     - ``hpu_bank.sv:156`` constant
   * - ``hpu``
     - 29 of 30
     - 18 of 20
     - ``hpu_mode_ctrl.sv:83``, ``hpu_bank.sv:156`` ``!blocked``,
       ``hpu_lane_pick.sv:41``

The partition's control mutant at ``hpu_bank.sv:257`` (``compare_read``
stuck at 1 in the retry answer) is caught by the partition bench, which
answers a probe of a present key with ``MISS``::

  ERROR lane 1 entry 0: probe of key 7f8539b7 in bucket 91c answered status 0 data 000000, expected 1 9da810

An extra bench does not count at a release, where the partition's own bench
alone gives 29 of 30 and 19 of 20. Both are above the bars.

Survivors
---------

- ``hpu_part``, ``hpu_bank.sv:156``, bit 0 of a constant inverted in
  ``queue_room >= 1``. This is equivalent. The queue writes ``count`` and
  ``empty`` at the same edge from one ``count_next``, so ``empty`` implies a
  count of 0. A bypass needs ``empty``, which rules out a pop, and the room
  is then the full depth of 8. The mutant's ``>= 0`` and the design's
  ``>= 1`` are both true there. The all-zero start of the proof is the only
  state in which flag and count disagree, and its flag is 0.
- ``hpu``, ``hpu_mode_ctrl.sv:83``, "the arm is never taken" in the logic of
  ``clear_start``. The changed cell is the multiplexer of ``clear_start``
  over the state, whose first select covers ``CLEAR_WAIT_HIGH``,
  ``CLEAR_WAIT_LOW`` and ``RUN``. With the select off, these states give
  ``clear_start`` the value of ``mbist_done`` in place of 0. This is
  equivalent. ``mbist_done`` is a one-cycle pulse at the end of a run, a run
  starts only on ``mbist_start``, which the controller gives as it enters
  ``MBIST_RUN``, and the controller leaves ``MBIST_RUN`` only on
  ``mbist_done``. Both share the core reset. A probe in a copy of the mutant
  RTL saw ``mbist_done`` outside ``MBIST_RUN`` in none of the twelve runs.
  Our earlier reading of this mutant (early clear pulses) was wrong.
- ``hpu``, ``hpu_bank.sv:156``, ``!blocked`` stuck at 1 in the partition.
  The second winner then enters the queue during a clear or MBIST, and one
  that arrives in the last cycle of a clear is served instead of answered
  ``RETRY``. The partition bench catches it, but it is not run at the top,
  and the top's ports cannot reach it because the top drains the unit
  before a clear and before MBIST.
- ``hpu``, ``hpu_lane_pick.sv:41``, the refill pick never rotating. The
  pick only orders refills that wait together. A lane still issues one
  waiting refill a cycle before any new key, so its rate does not change,
  and every outcome the order can touch is free in the specification. The
  specification gives no bound on a refill's wait. The throughput run gives
  5.745 probes a cycle on the mutant against 5.752.

The draw of each run depends on the expressions' text, so the set of
survivors in a given run can differ from this list.
