Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level. Before the last round of tests the top
caught 26 of 30 and 15 of 20, and the partition 28 of 30 and 19 of 20. Each
survivor got a better test where one could reach it (runs
``+test=review``, ``chains``, ``tap`` and ``mbist_fault``). Afterwards the
top caught 28 of 30 and 18 of 20, and the partition 29 of 30 and 19 of 20
(the partition's whole sign-off run part-9 and the CI run agree).

Survivors that remain, with our reading of each:

- ``hpu_part``, ``hpu_bank.sv:156``, bit 0 of a constant inverted in
  ``queue_room >= 1``: a bypass needs an empty queue, and empty is a register
  equal to a count of 0, so the room is always the full depth there. We
  found no input that tells the mutant apart.
- ``hpu_part``, ``hpu_bank.sv:257``, ``compare_read`` stuck at 1 in the
  retry answer: a bank sees a request while blocked only if one arrives
  during a clear or MBIST, and the top drains the unit before both, so no
  test through the top's ports reaches it. Only a bench that drives the
  partition's ports during ``clear_busy`` could.
- ``hpu``, ``hpu_mode_ctrl.sv:83``, the settle-count arm never taken:
  ``unit_idle`` is a register that already includes ``in_ready`` low, so the
  mutant only adds early clear pulses that the regular one restarts. BUSY
  and ``in_ready`` come out the same cycle for cycle.
- ``hpu``, ``hpu_regs.sv:239``, the high half of FAILED_INSERTS: it needs
  65,536 failed inserts, far beyond a short run.
- ``hpu``, ``hpu_lane_pick.sv:41``, the refill pick never rotating: results
  leave in order and a lane issues once a cycle either way, so we found no
  difference in delivery time, and the specification states no bound on a
  refill's wait that a test could hold.

The draw of each run depends on the expressions' text, so the set of
survivors in a given run can differ from this list.
