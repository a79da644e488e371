# Villanelle-HPU

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a valid/ready stream of 8-lane key vectors, hashes each active key
with CRC-32C, looks it up in a 4,096-bucket table spread over 16 SRAM banks,
and returns one result per lane (hit, probe row, build row) in input order.
With the build flag set the same stream inserts keys. It is built in ASAP7 at
1.06 GHz (943 ps) as one top level, `hpu`, and four identical hardened bank
partitions, `hpu_part`, with 32 SRAMs in all.

![Top level after routing, layout top-30](runs/hpu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst).

## Status

**Main after release 1.3** gives the memories' clock pins their setup
uncertainty, the clocks' 28 ps, beside their 15 ps of hold uncertainty in
every mode at both levels. The sign-off timer takes a pin's uncertainty in
place of its clock's, so a pin that states hold alone has its setup timed
with none there. The layout flow's timer applies the clock's 28 ps at such
a pin either way, and the rebuilt layouts have part-15's and top-30's
figures. The partition's setup at SS now reads
+59.2 ps at a bank input (+62.4 ps in release 1.3, at an output port), and
the top's worst register file input reads +28.7 ps, beside the top's
+27.6 ps. The bench's `build_probe` run also ends with builds whose rows
have bits 23 to 12 set in every lane at every bank, so that a partition's
row bit left undriven, which the sign-off command's two-state simulator
reads as 0, fails it (`runs/mutants.rst`, Broadcast row bits). A clean
clone of commit 74add24 passed the release bars at both levels
(`SIGNOFF PASS hpu_part`, 29 checks, and `SIGNOFF PASS hpu`, 30, lock,
levels and record comparison included) and all nine own checks
(`runs/release.rst`, section After release 1.3).

**Release 1.3 is a new layout of both levels, part-15 and top-30, signed
off at both levels.** It changes one result at the ports: a merged duplicate
of an insert whose source stored the key reports `out_hit` = 1 with the
stored row, as "Insert, key already present" (`doc/interface.rst`, Lane
results). It also mends three defects at the ports, each with a test of its
own (`runs/port_defects.rst`):

- a bank's lane priority rotates only past a winner that the bank took, so
  lanes that keep a request present take the free places in turn
  (`+test=rotation` of the partition's bench),
- a CLEAR write while `BUSY` is 1 starts no second clear (`+test=clear_busy`),
- a register read that meets a core reset returns the register or
  32'hDEAD_0000, never 0 (`+test=reg_core_reset`).

The change and the mends are in `rtl/`, `tb/` and `model/`, and both levels
were laid out again. In the partition's flow each bank is clocked at least
10 ps ahead of its write data registers, the clock gates are sized to
`ICGx2` in SLVT before the tree is built, the setup repair on global routes
only sizes and swaps cells and stops at -5 ps, and an output port whose net
also feeds logic gets a buffer. The top's route cleanup takes a marker's
neighbours from its second round on, and after its ECO stage the routed
layout is timed in capture mode and the hold paths between the test
clock's trees are padded to 20 ps (`doc/floorplan.rst`).

The record runs of both levels ended `SIGNOFF PASS hpu_part` (28 checks)
and `SIGNOFF PASS hpu` (29 checks, the levels check included): setup
+62.4 ps in the partition and +27.6 ps at the top, hold +7.4 ps and
+6.3 ps at FF, 119.49 mW at the power virus against the project's 122 mW,
and IR drop 0.222% and 1.03%. The partition places 1.142 times its
synthesized cells against the project's 1.15 (`runs/hpu_part_cell_growth.rst`).
Release 1.3 is commit f26b311. A clean clone rebuilt both layouts bit for
bit and passed the release bars at both levels (`SIGNOFF PASS hpu_part`,
28 checks, and `SIGNOFF PASS hpu`, 29, the record comparison included)
and all nine own checks (`runs/release.rst`, section Release 1.3).

Release 1.3 was first built as a metal-only ECO of top-28 on its spare
cells. That ECO missed setup by 403.7 ps on the eight new write paths to
the reorder queues and was not signed off (`runs/eco_hpu.rst`). Its
patches, scripts and configuration (`eco/`, `flow/hpu_eco/`,
`scripts/eco_*`, `tests/eco_bench.mk`, `signoff/hpu_eco.toml`) stay in the
tree outside the build and CI, and run at commit bfc700a
(`make signoff-hpu_eco` there).

**Release 1.2 is commit 8023134**, signed off with the release bars. It
changes the top's RTL for power at
the power virus and adds a hold margin at the memories (`doc/plan.rst`,
sections Changes for power in release 1.2 and Memories):

- each lane registers a request valid bit for each partition, and only the
  bit of the partition that holds the bucket is set, so a partition's lane
  capture registers are clocked only for its own lanes,
- each partition's copy of the broadcast request fields passes an AND gate
  with that partition's valid bit, so the other partitions' pins stay at 0,
- each lane's response slot for a partition is clocked only when that
  partition answers,
- the memories' clock pins take 7 ps of hold uncertainty beyond the clocks'
  own 8 ps in every mode at both levels, since their views are typical only,
- the top's leaf clock clusters are larger (40 registers within 50 um), and
  the partition's setup repair on global routes aims at 0 ps.

The function at the ports, the latency (13 cycles) and the chain hop (7
cycles) are those of 1.0 and 1.1, and the partition's RTL is unchanged. The
breakdown of the power by cause, before and after, and the trials that were
not kept are in `runs/power_breakdown.rst`.

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
8023134 rebuilt both layouts (part-13, top-28) and gave `SIGNOFF PASS
hpu_part` (29 checks), `SIGNOFF PASS hpu` (30 checks, the record
comparison and the levels check included) and all nine own checks
(`runs/release.rst`, section Release 1.2). The die draws 119.07 mW at the
power virus against the project's own 122 mW. The record that the run
compared with was written by a record run of both levels at commit
93c58ba, which has the same code. An earlier release run of the same code
and layouts, at commit 3697c27, had failed only the record comparison,
because the record still held release 1.1's figures, and the top's levels
check that follows the partition's verdict (same file, section Release 1.2
candidate).

**Release 1.1 is commit 2c7c865.** It has the RTL of release 1.0 and a
changed layout flow (capture mode, scan order, spare cells, cell and power
recovery). One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
gave `SIGNOFF PASS hpu_part`, `SIGNOFF OPEN hpu` with only the project's own
power target open (125.62 mW against 122 mW), and all nine own checks
(`runs/release.rst`, section Release 1.1).

**Release 1.0 is commit c9fe3df**, signed off with the release bars:
`SIGNOFF PASS hpu_part` (28 checks), `SIGNOFF PASS hpu` (29 checks) and all
nine own checks, on the layouts part-10 and top-23 (`runs/release.rst`,
section Release 1.0). The RTL was frozen at 5413034, and the changes after
the freeze and their reasons are in doc/plan.rst (RTL freeze).

Each release stays buildable from its commit. The delivered repository
holds no tags. A release is tagged in a clone with

```
git tag v1.0 c9fe3df
git tag v1.1 2c7c865
git tag v1.2 8023134
git tag v1.3 f26b311
```

| target | limit | release 1.0 (part-10, top-23) | release 1.1 (part-12, top-26) | release 1.2 (part-13, top-28) | release 1.3 (part-15, top-30) |
|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps | partition +53.9 ps; top +40.3 ps | partition +48.8 ps; top +28.5 ps | partition +36.1 ps; top +32.4 ps | partition +62.4 ps; top +27.6 ps |
| hold at FF, every mode | 0 ps or more | partition +6.6 ps; top +4.8 ps | partition +15.0 ps (SS), +7.2 ps (FF); top +2.5 ps (FF) | partition +14.6 ps (SS), +7.9 ps (FF); top +28.0 ps (SS), +5.4 ps (FF) | partition +12.9 ps (SS), +7.4 ps (FF); top +31.4 ps (SS), +6.3 ps (FF) |
| hold margin at the memories' inputs (own target) | 7 ps beyond the clocks' 8 ps, both levels | none | none | met at both levels; worst at FF +10.5 ps at the top, +16.8 ps in the partition, with the margin | met at both levels; worst at FF +6.3 ps at the top, +27.2 ps in the partition, with the margin |
| capture mode timed | both levels | not timed | timed and met at both levels | timed and met at both levels | timed and met at both levels |
| flat timing across the levels | 0 ps or more | setup +27.7 ps, hold +8.0 ps | setup +10.0 ps, hold +5.0 ps | setup +22.5 ps, hold +7.2 ps | setup +12.2 ps, hold +9.4 ps |
| probes per cycle, uniform keys, half load | at least 5 | 5.75 | 5.75 | 5.75 | 5.75 |
| latency, key to result | at most 20 cycles | 13 | 13 | 13 | 13 |
| each further chain hop | at most 10 cycles | 7 | 7 | 7 | 7 |
| partition outline | at most 15,000 um2 | 14,700 um2 | 14,700 um2 | 14,700 um2 | 14,700 um2 |
| die outline | at most 87,500 um2 | 86,085 um2 | 86,085 um2 | 86,085 um2 | 86,085 um2 |
| partition utilization | 54% within 4 points | 53.6% | 51.6% | 51.5% | 51.3% |
| plain channels between partitions | at most 12 um | 11.66 um | 11.66 um | 11.66 um | 11.66 um |
| SLVT share | at most 32% | die 8.5% | die 13.7% | die 11.0% | die 12.1% |
| core clock skew | at most 100 ps | 59.2 ps | 59.5 ps | 53.0 ps | 71.7 ps |
| core clock insertion | at most 600 ps | 463.6 ps | 475.4 ps | 471.7 ps | 462.5 ps |
| IR drop, partition, at virus power | at most 0.4% | 0.193% | 0.251% | 0.249% | 0.222% |
| IR drop, top, at virus power | at most 2.0% | 0.95% VDD, 0.99% VSS | 0.94% VDD, 0.95% VSS | 0.87% VDD, 0.95% VSS | 0.97% VDD, 1.03% VSS |
| `test_mode` slew at the partitions | at most 320 ps | 247 ps | at most 264 ps, the worst slew of the run (`u_part2/bc_bucket[36]`) | at most 276 ps, the worst slew of the run (a top cell's input) | at most 267 ps, the worst slew of the run (a top cell's input) |
| top placed cells, spares left out (own target) | at most 1.30 times synthesis | 1.61 (66,816) | 1.246 (51,724) | 1.236 (53,594) | 1.250 (54,206) |
| partition placed cells, spares left out (own target) | at most 1.15 times synthesis | 1.27 (25,445) | 1.149 (23,060) | 1.146 (22,997) | 1.142 (22,814) |
| die power at the power virus (own target) | at most 122 mW, each level at most its 1.1 figure | 127.6 mW, partition 19.89 mW | 125.62 mW, open; partition 19.80 mW, top 46.42 mW | **119.07 mW**; partition 18.70 mW, top 44.27 mW | 119.49 mW; partition 18.78 mW, the top's cells 24.96 mW |
| spare cells | about 1% of each level | none | 180 a partition, 468 at the top | 180 a partition, 504 at the top | 180 a partition, 504 at the top |

Main after release 1.3 has the figures of that column but the partition's
setup, +59.2 ps at a bank input, now that the banks' clock pins state their
setup uncertainty (`runs/release.rst`, section After release 1.3).
The column of release 1.3 comes from the record runs of part-15 and top-30
(`runs/hpu_part_signoff.rst`, `runs/hpu_signoff.rst`, `runs/release.rst`,
section Release 1.3) and the own checks after them (`runs/own_checks.rst`).
The synthesized counts are 19,973 cells in the partition and 43,373 at the
top. The metal-only ECO that release 1.3 first was, on top-28 with part-13,
is recorded in `runs/eco_hpu.rst`.

The figures of release 1.2 come from the whole sign-off runs of part-13
and top-28 in the release run at commit 3697c27 (`runs/hpu_part_signoff.rst`,
`runs/hpu_signoff.rst`) and its own checks (`runs/own_checks.rst`). The
release run at commit 8023134 rebuilt the same final DEFs bit for bit and
gave the same figures (`runs/release.rst`, section Release 1.2). The top's
own power is the
die's less four partitions at their own run's figure, and it counts the
register files at the specification's figure. The synthesized counts are
20,063 cells in the partition in all three releases, and 41,514, 41,524
and 43,365 at the top, which is synthesized against the partition's slow
view. Release 1.2's per-partition valid bits and isolation gates add about
1,840 cells there.

The bank SRAM and the register files have typical-only views, so their
timing, power and IR shares are estimates.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It runs the reference model's checks,
the sign-off command's lock, design, bench and mutant checks at both levels,
the partition's flow through placement with its stage checks and the
floorplan check, the equivalence check of the placed partition netlist against
the RTL, and the sign-off command's early run at both levels. Its last line is
`ci: N passed, M failed`.

Other targets:

| target | what it builds |
|---|---|
| `make place-hpu_part`, `make place-hpu` | a level through placement (each stage is redone when its inputs' content changes) |
| `make final-hpu_part`, `make gds-hpu` | a level through routing, the ECO stage, fill and GDS |
| `make views-hpu_part` | the partition's LEF and one Liberty view per corner |
| `make own-checks` | the project's own checks (doc/checks.rst) |
| `make model` | the Murphi models and the throughput model (outside CI) |
| `make images` | the layout pictures under runs/ |
| `make ir-maps` | the IR-drop maps at 1.25 times the power virus, from the latest whole sign-off runs |
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each (`SIGNOFF_FLAGS=--release` for a release), and the own checks |
| `make own-checks-bad` | each own check once on an input made to fail it |
| `make check-spares-bad` | the spare cell stage check once on each of three faults planted in the partition's tree-stage database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and mode SDC of both levels with a manifest, and the top's view check (`HANDOFF_PART_RUN` and `HANDOFF_TOP_RUN` name the layouts) |
| `make mbist-netlist` | MBIST and the TAP on the final netlists, clean and with planted faults, without delays and with slow and fast SDF (outside CI) |
| `make integration-pins` | the pin tables of doc/integration.rst from the top's final DEF |
| `make bank-stops` | the longest stop of the result stream with two to eight lanes on one bank (outside CI; runs/port_defects.rst) |

## What the project needs

- The machine's `signoff` command, which is the project's sign-off. Only
  `SIGNOFF PASS` counts as signed off.
- The synthesis, layout, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst). Everything that names them
  is kept in `tools/`.
- OpenROAD (for pictures), Verilator, KLayout, Python 3 and the ASAP7 platform
  of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs the Debian
  package `rumur`, which it installs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `tb/` | the self-checking testbench and the memory models |
| `model/` | the Python reference and throughput models and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | the layout stages of both levels |
| `tools/` | tool-specific make includes, the synthesis script and hooks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, floorplan, model and check notes |
| `runs/` | run table, run records, report excerpts and pictures |

## Open items

`signoff/pending` is empty: both levels of release 1.3, and of main after
it, pass every check of the sign-off command and every goal of the project.

With five or more lanes probing one bank, the fair rotation makes the
result stream stop for up to 395 cycles at a time (336 with six lanes),
where the unfair one of release 1.2 stopped for up to 396 with seven lanes
and 261 with eight. A refused request comes back to the bank after a fixed
retry loop that matches the rotation's period, so the lane's places go to
new lookups. Nothing is lost, and the interface bounds no latency under
bank contention. A change of the lane and the arbiter that removes the long
stops was tried in simulation and not built, since it costs throughput
(`runs/port_defects.rst`, Stops at the top under one-bank contention).

What the sign-off and the own checks do not cover is written down where it
applies:

- The memories' views are typical only, so their timing, power and IR
  figures are estimates. The memories' hold margin rests on the spread of
  the kit's flops between their typical and fast views (`doc/plan.rst`,
  section Memories), not on a fast view of the memories.
- The memories' setup times are typical too, and their setup checks take
  the clocks' 28 ps with no margin for the slow corner. The kit's plain
  flops' setup times grow by up to 14.3 ps from the typical view to the
  slow one at slews up to 160 ps (20.4 ps at 320 ps); the worst memory
  inputs keep +59.2 ps in the partition and +28.7 ps at the top.
- Sign-off's DRC runs on sampled windows (179 of 891 on top-30, 36 of 160
  on part-15), and the current density of the grid is not judged.
- The partition's timing views are written in the functional mode, so at
  the top `scan_en` is timed in capture to the partitions' pins and each
  partition times it from its pin.
- The die holds 1.50 times the plan's cell count (145,462 placed cells,
  spares left out). The growth record by cause of the partition is
  part-15's (`runs/hpu_part_cell_growth.rst`), and that of the top is still
  top-29's (`runs/hpu_cell_growth.rst`). Top-30 places 791 cells more than
  top-29, mostly from setup repair: in the second round of its ECO stage
  the repair on extracted wires put 636 buffers on three ends 10.8 ps short
  in all (`runs/hpu_signoff.rst`, Layout top-30).
- The partition's scan chains hold about 1,210 flops each against a plan of
  about 1,000, since the plan's four partition chains are kept at a queue
  depth of 8 (doc/floorplan.rst, Scan).
- The partition's own bench runs through the top, and since release 1.2 the
  top shows a partition only its own requests. Two mutants of the
  partition's quarter check and one of its retry answer survive that bench
  and are caught only by the partition's extra benches, which do not count
  at a release. One more partition mutant and three top mutants survive as
  before. Each is discussed in runs/mutants.rst, and the bars pass.
- The input stage and the key queues at the top drew 0.22 mW more at the
  power virus than in release 1.1, which no change aimed at and which was
  not traced (`runs/power_breakdown.rst`).
