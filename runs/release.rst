Releases
========

Each release is named by its commit. The delivered repository holds no
tags, and a clone tags the releases with::

  git tag v1.0 c9fe3df
  git tag v1.1 2c7c865
  git tag v1.2 8023134
  git tag v1.3 f26b311

After release 1.3
-----------------

Commit 74add24 gives the memories' clock pins their setup uncertainty
(28 ps) beside the hold uncertainty (15 ps) at both levels, and ends the
bench's ``build_probe`` run with builds whose rows have bits 23 to 12 set
(``runs/mutants.rst``, Broadcast row bits). It is no release of its own. We
cloned it into an empty folder beside the project, with an empty build
folder but the working shell's environment and home folder, and ran::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt both levels from synthesis to GDS, with final DEFs equal bit
for bit to those of the working tree's build at commit e3ea761 (partition
36b7998e, top 4fcdfec9), and ended::

  SIGNOFF PASS hpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

The lock check passed at both levels, the record comparison against
release 1.3's record in ``runs/signoff.csv`` on all 21 figures of the
partition and all 23 of the top, and the top's levels check
read the partition's PASS. Every figure equals release 1.3's but the
partition's setup, +59.2 ps at a bank input where release 1.3's sign-off
read +62.4 ps at an output port (``runs/hpu_part_signoff.rst``). The top's
worst setup stays +27.6 ps, and its worst register file input reads
+28.7 ps. The partition's control mutants caught by its own bench are 17
of 20, as in release 1.3's release run. The own checks read flat setup
+12.2 ps and hold +9.4 ps, skew 71.7 ps, insertion 462.5 ps and partition
utilization 51.3%. The run took 78 minutes: the partition's sign-off
beside the top's layout, then the top's sign-off (51 minutes) and the own
checks.

Release 1.3
-----------

Release 1.3 is commit f26b311, with the layouts part-15 and top-30, signed
off at both levels. Its record was written by one record run of each level
in the project's working tree, the partition's at commit d789878 and the
top's at 9fbc977, which changes documents and the partition's record only,
and the own checks followed::

  make signoff-hpu_part SIGNOFF_FLAGS=--record
  make signoff-hpu SIGNOFF_FLAGS=--record
  make own-checks

They ended::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own checks: 9 passed, 0 failed

Commit f26b311 holds both levels' figures in ``runs/signoff.csv``. The
layouts part-14 and top-29, the first of release 1.3, ended ``SIGNOFF
OPEN`` on the partition's cell count goal (1.157 against 1.15) and are
replaced. Part-15 keeps part-14's netlist and placement, and its flow sizes
the clock gates before the tree, repairs setup on global routes by sizing
alone and buffers an output port that also feeds logic
(``runs/hpu_part_cell_growth.rst``). Before the output buffer, a pass of the
slack and electrical checks alone on part-15 failed the port buffer check
on ``scan_out[0]``. The own checks read flat timing at setup +12.2 ps and
hold +9.4 ps, core clock skew 71.7 ps and insertion 462.5 ps, partition
utilization 51.3% and an SLVT share of 12.1% of the die's cells.

The release bars were run level by level in one clone, in an empty
folder, with an empty home folder and nothing else in the environment but
the tool paths. The partition's run came first, at commit 9fbc977, whose
partition record is that of f26b311. The clone was then brought to f26b311,
the partition's stages were up to date by their content stamps, and the
top's run and the own checks followed::

  make signoff-hpu_part SIGNOFF_FLAGS=--release     (at 9fbc977)
  make signoff-hpu SIGNOFF_FLAGS=--release          (at f26b311)
  make own-checks

This is what ``make signoff SIGNOFF_FLAGS=--release`` runs, split at the
point where the top's record was written. The runs rebuilt both levels
from synthesis to GDS, with the same synthesized netlists and final DEFs as
the record runs bit for bit, and ended::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

The record comparison passed on all 21 figures of the partition and all
23 of the top, and the top's levels check read the partition's PASS. The
own checks gave the figures of the working tree's run (flat setup +12.2 ps,
hold +9.4 ps, skew 71.7 ps, insertion 462.5 ps). The
top's run took 61 minutes after its layout. The lock check had nothing to
compare in that clone, which does not sit beside the locked copy of the
specification's limits. It passed in both record runs and passes in CI.

Release 1.2
-----------

Release 1.2 is commit 8023134, signed off with the release bars. Its code
and layouts (part-13, top-28) are those of the release 1.2 candidate below,
and its sign-off record is new. We cloned the commit into an empty folder
beside the project and ran, with an empty home folder and nothing else in
the environment but the tool paths::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt both layouts and took 130 minutes (the partition's sign-off run
40, the top's 80, with the top's layout built beside the partition's
sign-off). It ended::

  SIGNOFF PASS hpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

Every check of the sign-off command passed at both levels, the record
comparison (each figure within 2% of ``runs/signoff.csv``), the goals and
the top's levels check included, and so did the nine own checks.
The rebuilt final DEFs are those of the candidate's run bit for bit
(partition fe118ff2, top eec6c57f), and every figure of both reports equals
the record run's but two: the simulation times, and the partition's share
of control mutants caught, 85% (17 of 20) by the design's own bench, which
is what counts at a release, against 100% in the record run, where the
extra benches count too (``runs/mutants.rst``). The figures of release 1.2
are therefore those of the table below.

The record that this run compared with was written by a record run of both
levels, ``make signoff SIGNOFF_FLAGS=--record``, at commit 93c58ba, whose
code is that of 3697c27. It ran in the clone of the candidate's release run
below, brought to 93c58ba, so the layout stages were up to date by their
content stamps and were not run again; the sign-off runs and the own checks
were whole. It took 155 minutes and ended::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own checks: 9 passed, 0 failed

Its partition figures equalled those already recorded. At the top it
renewed the die's power at the power virus (119.072 mW, recorded as
125.623), the excepted endpoints (2,848, recorded as 2,752), the setup and
hold slacks (+32.4 and +5.4 ps, recorded as +28.5 and +2.5), the timed
endpoints (118,286, recorded as 117,910) and the wire length (794,813 um,
recorded as 802,010). Commit 8023134 holds that record and nothing else.

Release 1.2 candidate
---------------------

Release 1.2 changes the top's RTL for power at the power virus
(``doc/plan.rst``, Changes for power in release 1.2), keeps a hold margin
of 7 ps at every memory input at both levels (``doc/plan.rst``, section
Memories), builds the top's leaf clock trees from larger clusters and aims
the partition's setup repair on global routes at 0 ps
(``runs/power_breakdown.rst``, Release 1.2). Its layouts are part-13 and
top-28. Its first release run failed the record comparison, as below, and
the release run against the new record passed (section Release 1.2).

We cloned commit 3697c27 into an empty folder beside the project and ran,
with an empty home folder and nothing else in the environment but the tool
paths::

  make signoff SIGNOFF_FLAGS=--release

It ended::

  SIGNOFF FAIL hpu_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hpu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

Every other check of the sign-off command passed at both levels, the goals
included. The record check compares a run's figures with
``runs/signoff.csv`` within 2%, and that file still held release 1.1's
figures (the first line is the partition's, the others are the top's)::

  fail power_mw: 18.7, recorded as 19.803 (within 0.396)
  fail cell_area_um2: 8591.4, recorded as 8331.2 (within 167)
  fail excepted_endpoints: 2848, recorded as 2752 (within 0.02)
  fail power_mw: 119.07, recorded as 125.62 (within 2.51)
  fail synth_cells: 43365, recorded as 41524 (within 830)

The top's file also lacked the new goal figure ``top_cells_power_mw``, and
the top's levels check failed only because the partition's run did. The
release bars refuse to write the record in a release run (a run with
``--release --record`` stops with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the record
is renewed by runs of the same layouts in the working tree, each limited to
the checks that give the recorded figures::

  signoff run signoff/hpu_part.toml --only bench,size,placement,routing,power,slack,goals --record
  signoff run signoff/hpu.toml --only size,placement,power,goals --record

Commit 5cd674b holds the result. The partition's figures are all renewed
(its endpoint and exception counts equal release 1.1's), and so are the
top's cells, synthesized cells, cell ratio and ``top_cells_power_mw``. The
top's ``power_mw`` is still release 1.1's 125.62 mW. After the
partition's limited run the top's power check counted no partition and gave
44.27 mW, against 119.07 mW after the whole partition run of the release
run, so that figure was not committed. The top's run of the exception audits for
``excepted_endpoints`` was stopped unfinished. Commits after 3697c27 change
documents and records only.

The record run of both levels and the release run at its commit that
followed are in section Release 1.2.

Figures of the release 1.2 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==============  ==============
figure                                    hpu_part        hpu
========================================  ==============  ==============
setup slack, every mode, SS               +36.1 ps        +32.4 ps
hold slack, every mode                    +7.9 ps (FF)    +5.4 ps (FF)
hold slack at the memories' inputs, FF    +16.8 ps        +10.5 ps
power at the power virus, TT              18.70 mW        119.07 mW
the top's own cells at the power virus    --              24.46 mW
static IR drop                            0.249%          0.95%
die area                                  14,700 um2      86,085 um2
placed cells, spares left out             22,997          53,594
placed cells per synthesized cell         1.1462          1.2359
spare cells                               180             504
router, DRC and LVS markers               0               0
========================================  ==============  ==============

Across the levels the own checks read flat setup at +22.5 ps and hold at
+7.2 ps, 53.0 ps of core clock skew and 471.7 ps of insertion at the slow
corner, a partition utilization of 51.5% and an SLVT share of 11.0% over
the die (``runs/own_checks.rst``). The memory input slacks hold the 7 ps
margin, since the memories' clock pins carry 15 ps of hold uncertainty.

The hand-off, ``make mbist-netlist`` (nine runs passed), ``make
power-breakdown`` and ``make ir-maps`` were run on the build of that
release run
(``runs/handoff.rst``, ``runs/mbist_netlist.rst``,
``runs/power_breakdown.rst``). ``make own-checks-bad`` and ``make
check-spares-bad`` were not run again, since no own check and no spare
stage changed.

Release 1.1
-----------

Release 1.1 is commit 2c7c865. It has the RTL of release 1.0 and
the layout flow of ``runs/cell_recovery.rst``, ``runs/scan_order_spares.rst``,
``runs/capture_mode.rst`` and ``runs/power_recovery.rst``. The first build of
this release, at commit 3d4fcc5 (section Release 1.1, first build), missed
three of the project's own targets. This one meets both cell targets. We
cloned the commit into an empty folder beside the project, so that the lock
check had the locked limits to compare, and ran with an empty home folder
and nothing else in the environment but the tool paths::

  make signoff SIGNOFF_FLAGS=--record

The release bars were left out, because they refuse any open item and the
die's power target is open (``signoff/pending``). The run wrote the record
itself (``runs/signoff.csv``), so its record check did not apply. It took 81
minutes and ended::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hpu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  own checks: 9 passed, 0 failed

Every check of the sign-off command passed at both levels, the lock and the
top's levels check included. The one open item is the die's power at the
power virus, 125.62 mW against the project's own 122 mW. The partition met
its goals (1.1494 times synthesis, 19.80 mW) and the top its cell goal
(1.2456 times).

The layouts are part-12 and top-26. The release run's partition is bit for
bit the part-12 of the trials, and its top the layout called top-t9 there
(final DEF 32bfed68).

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

========================================  ==============  ==============
figure                                    hpu_part        hpu
========================================  ==============  ==============
setup slack, every mode, SS               +48.8 ps        +28.5 ps
hold slack, every mode                    +7.2 ps (FF)    +2.5 ps (FF)
power at the power virus, TT              19.80 mW        125.62 mW
static IR drop                            0.251%          0.95%
die area                                  14,700 um2      86,085 um2
placed cells, spares left out             23,060          51,724
spare cells                               180             468
router, DRC and LVS markers               0               0
========================================  ==============  ==============

Across the levels the own checks read flat setup at +10.0 ps and hold at
+5.0 ps, 59.5 ps of core clock skew and 475.4 ps of insertion at the slow
corner, a partition utilization of 51.6% and an SLVT share of 13.7% over the
die.

The hand-off of part-12 and top-26 (``make handoff``, run record Hand-off
views, section Layouts part-12 and top-26) wrote 32 files, 796.4 MB, with
the manifest's tree clean, and the top's view check passes. On the same
build, ``make mbist-netlist`` passed its nine runs
(``runs/mbist_netlist.rst``) and ``make own-checks-bad`` saw every own
check fail on its bad input (``runs/own_checks.rst``). The spare check
stopped with its own message on each of its three planted faults in
part-12's tree-stage database (``make check-spares-bad``).

Release 1.1, first build
------------------------

The first build of release 1.1 is commit 3d4fcc5. It has the RTL of
release 1.0 and the layout flow of ``runs/cell_recovery.rst``,
``runs/scan_order_spares.rst`` and ``runs/capture_mode.rst``. We cloned it into an empty folder beside the
project, so that the lock check had the locked limits to compare, and ran
with an empty home folder and nothing else in the environment but the tool
paths::

  make signoff
  make handoff HANDOFF_PART_RUN=part-11 HANDOFF_TOP_RUN=top-25

The release bars were left out, because they refuse any open item and three
of the project's own goals are open (``signoff/pending``). ``make signoff``
took 87 minutes and ended::

  SIGNOFF OPEN hpu_part (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN hpu (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed

Every check of the sign-off command passed at both levels, the lock and
the record included (each run's figures within 2% of those that the record
runs of part-11 and top-25 wrote into ``runs/signoff.csv``). The goals that
stay open are:

- ``hpu_part``: placed cells 1.1527 times synthesis, at most 1.15,
- ``hpu``: placed cells 1.5336 times synthesis, at most 1.30, and the die's
  power at the power virus, 127.88 mW, at most 122 mW,
- and the top's levels check is open because the partition's run is.

The rebuilt layouts are those of part-11 and top-25 bit for bit: the final
DEF and GDS of the partition (64c9a80e, a30a62af) and of the top (f7a905ed,
dd4dc13f) have the checksums of the layouts that the record runs judged.

Figures of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==============  ==============
figure                                    hpu_part        hpu
========================================  ==============  ==============
setup slack, every mode, SS               +56.2 ps        +25.3 ps
hold slack, every mode                    +4.9 ps (SS)    +6.8 ps (FF)
power at the power virus, TT              19.84 mW        127.88 mW
static IR drop                            0.272%          0.95%
die area                                  14,700 um2      86,085 um2
placed cells, spares left out             23,126          63,689
spare cells                               180             576
router, DRC and LVS markers               0               0
========================================  ==============  ==============

Across the levels the own checks read flat setup at +35.5 ps and hold at
+7.2 ps, and 62.4 ps of core clock skew with 482.4 ps of insertion at the
slow corner.

The hand-off at the same commit wrote 32 files, 813.1 MB, with the
manifest's tree clean. The two new files are the capture mode's SDC of each
level, and the top's view check passed.

Not covered by the release runs: the MBIST and TAP simulation on the final
netlists (``make mbist-netlist``, run on the same layouts in
``runs/mbist_netlist.rst``), the bad inputs of the own checks and of the
spare check (run on the same layouts, ``runs/own_checks.rst`` and
``runs/scan_order_spares.rst``), and the weaknesses listed in the README.


Release 1.0
-----------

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

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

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
