Release 1.0
===========

Release 1.0 is commit c9fe3df. We cloned it into an empty folder and ran,
with an empty home folder and nothing else in the environment but the tool
paths::

  make signoff SIGNOFF_FLAGS=--release
  make handoff HANDOFF_PART_RUN=part-10 HANDOFF_TOP_RUN=top-23

``make signoff`` synthesized and laid out both levels from the committed
files, ran the partition's sign-off alongside the top's layout flow, then
the top's sign-off and the nine own checks. It took 67 minutes and ended
without an error. The release bars let no item stay open, and each run
compared its figures with those recorded in ``runs/signoff.csv`` by the
record runs of part-10 and top-23.

::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

The rebuilt layouts are those of part-10 and top-23 bit for bit: the final
DEF and GDS of the partition (f87bd225, 61a8e960) and of the top (c6541a99,
84d5794f) have the same checksums as the layouts that the record runs
judged. The lock check had nothing to compare in the clone's folder, whose
parent holds no copy of the locked limits. The record runs in the project's
own folder compared both limits files and passed (2 of 2).

Figures
-------

========================================  ==============  ==============
figure                                    hpu_part        hpu
========================================  ==============  ==============
setup slack, every mode, SS               +53.9 ps        +40.3 ps
hold slack, every mode, FF                +6.6 ps         +4.8 ps
power at the power virus, TT              19.9 mW         127.6 mW
static IR drop                            0.193%          0.99%
die area                                  14,700 um2      86,085 um2
router, DRC and LVS markers               0               0
========================================  ==============  ==============

Across the levels the own checks read flat setup at +27.7 ps and hold at
+8.0 ps, and 59.2 ps of core clock skew with 463.6 ps of insertion at the
slow corner.

The hand-off at the same commit wrote 30 files, 779.6 MB, with the
manifest's tree clean, and the top's view check passed.

Not covered by the release runs: the MBIST and TAP simulation on the final
netlists (``make mbist-netlist``, run on the same layouts in
``runs/mbist_netlist.rst``), the bad inputs of the own checks
(``runs/own_checks.rst``), and the weaknesses listed in the README.
