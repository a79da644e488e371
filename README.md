# Villanelle-HPU

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a valid/ready stream of 8-lane key vectors, hashes each active key
with CRC-32C, looks it up in a 4,096-bucket table spread over 16 SRAM banks,
and returns one result per lane (hit, probe row, build row) in input order.
With the build flag set the same stream inserts keys. It is built in ASAP7 at
1.06 GHz (943 ps) as one top level, `hpu`, and four identical hardened bank
partitions, `hpu_part`, with 32 SRAMs in all.

![Top level after routing, layout top-28](runs/hpu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is not released.** It changes one result at the ports as a
metal-only ECO of top-28 (layout top-28-eco1): a merged duplicate of an
insert whose source stored the key now reports `out_hit` = 1 with the
stored row, as "Insert, key already present" (`doc/interface.rst`, Lane
results). Every other result, the latency and the counters are those of
release 1.2. The base layers, the cells and their places, fill, pins and
outline, and M8, M9 and V7 to V9 are release 1.2's. M2 to M5 and V1 to V4
change, M1 only by new vias into the cells' pins, and V5, M6, V6 and M7 on
11 of the changed nets (`doc/integration.rst`, Release 1.3 ECO). The
partition stays part-13. The RTL, testbench and model changes are patches
in `eco/` that make applies
to a copy, and release 1.2's sources and layout scripts are unchanged, so
make still builds part-13 and top-28 from them (the build of this work held
the final DEFs of release 1.2's release run, and every frozen stage was up
to date by its content stamp). The ECO has its own sign-off configuration
(`signoff/hpu_eco.toml`).

The ECO is not signed off. The failure flag that the duplicates need must be
written into the reorder queues, and its path from each lane's write
selection to the queues through spare gates misses setup at the slow corner
on all eight lanes, by 97 to 487 ps in the flow's extraction, where release
1.2 had 62 ps on the same write data. Its whole sign-off run ended
`SIGNOFF FAIL hpu-eco: 27 passed; failed: frozen, slack, electrical`: setup
misses by 403.7 ps on those eight paths, ten pins of the new gates exceed
the 320 ps slew limit (worst 377 ps), and the frozen table then named M1
among the unchanged layers, where the ECO adds vias into the cells' pins.
With M1 taken out of that list, the frozen check passes on its own
(`signoff run signoff/hpu_eco.toml --only frozen`: 12 of 12 items). The equivalence of the final netlist with the patched RTL,
the bench, coverage and mutants on the patched RTL, power (119.08 mW at the
power virus), IR drop, DRC, LVS, the goals (no cell added, removed, moved
or resized) and the levels check passed. The clean
`make signoff SIGNOFF_FLAGS=--release` of release 1.3 has not been run. The
run record is `runs/eco_hpu.rst`, and the misses stand in `signoff/pending`:
with them listed, `signoff run signoff/hpu_eco.toml --only slack,electrical`
reads both checks as open (`SIGNOFF PARTIAL hpu-eco: 0 passed; open: slack,
electrical`).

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
```

| target | limit | release 1.0 (part-10, top-23) | release 1.1 (part-12, top-26) | release 1.2 (part-13, top-28) | ECO of 1.3, not released (part-13, top-28-eco1) |
|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps | partition +53.9 ps; top +40.3 ps | partition +48.8 ps; top +28.5 ps | partition +36.1 ps; top +32.4 ps | **top -403.7 ps**, open: the eight new write paths to the reorder queues; partition +36.1 ps |
| hold at FF, every mode | 0 ps or more | partition +6.6 ps; top +4.8 ps | partition +15.0 ps (SS), +7.2 ps (FF); top +2.5 ps (FF) | partition +14.6 ps (SS), +7.9 ps (FF); top +28.0 ps (SS), +5.4 ps (FF) | partition as 1.2; top +28.0 ps (SS), +5.6 ps (FF) |
| hold margin at the memories' inputs (own target) | 7 ps beyond the clocks' 8 ps, both levels | none | none | met at both levels; worst at FF +10.5 ps at the top, +16.8 ps in the partition, with the margin | met: every hold end positive with the memories' margin in the constraints |
| capture mode timed | both levels | not timed | timed and met at both levels | timed and met at both levels | timed and met |
| flat timing across the levels | 0 ps or more | setup +27.7 ps, hold +8.0 ps | setup +10.0 ps, hold +5.0 ps | setup +22.5 ps, hold +7.2 ps | **setup -487.4 ps**, open; hold +7.1 ps |
| probes per cycle, uniform keys, half load | at least 5 | 5.75 | 5.75 | 5.75 | 5.75 |
| latency, key to result | at most 20 cycles | 13 | 13 | 13 | 13 |
| each further chain hop | at most 10 cycles | 7 | 7 | 7 | 7 |
| partition outline | at most 15,000 um2 | 14,700 um2 | 14,700 um2 | 14,700 um2 | 14,700 um2 |
| die outline | at most 87,500 um2 | 86,085 um2 | 86,085 um2 | 86,085 um2 | 86,085 um2 |
| partition utilization | 54% within 4 points | 53.6% | 51.6% | 51.5% | 51.5% |
| plain channels between partitions | at most 12 um | 11.66 um | 11.66 um | 11.66 um | 11.66 um |
| SLVT share | at most 32% | die 8.5% | die 13.7% | die 11.0% | die 11.0% |
| core clock skew | at most 100 ps | 59.2 ps | 59.5 ps | 53.0 ps | 53.1 ps |
| core clock insertion | at most 600 ps | 463.6 ps | 475.4 ps | 471.7 ps | 471.9 ps |
| IR drop, partition, at virus power | at most 0.4% | 0.193% | 0.251% | 0.249% | 0.249% (part-13) |
| IR drop, top, at virus power | at most 2.0% | 0.95% VDD, 0.99% VSS | 0.94% VDD, 0.95% VSS | 0.87% VDD, 0.95% VSS | 0.87% VDD, 0.95% VSS |
| `test_mode` slew at the partitions | at most 320 ps | 247 ps | at most 264 ps, the worst slew of the run (`u_part2/bc_bucket[36]`) | at most 276 ps, the worst slew of the run (a top cell's input) | within 320 ps; **10 pins of the ECO's gates over it, worst 377 ps**, open |
| top placed cells, spares left out (own target) | at most 1.30 times synthesis | 1.61 (66,816) | 1.246 (51,724) | 1.236 (53,594) | 1.240 (53,594, patched RTL synthesized to 43,228) |
| partition placed cells, spares left out (own target) | at most 1.15 times synthesis | 1.27 (25,445) | 1.149 (23,060) | 1.146 (22,997) | 1.146 (22,997) |
| die power at the power virus (own target) | at most 122 mW, each level at most its 1.1 figure | 127.6 mW, partition 19.89 mW | 125.62 mW, open; partition 19.80 mW, top 46.42 mW | **119.07 mW**; partition 18.70 mW, top 44.27 mW | 119.08 mW; the top's cells 24.47 mW |
| spare cells | about 1% of each level | none | 180 a partition, 468 at the top | 180 a partition, 504 at the top | 504 at the top, 55 in use |
| cells added, removed, moved or resized (ECO target) | none | not an ECO | not an ECO | not an ECO | none; 125 nets rerouted |
| layers that the ECO changes (ECO target) | M1 to M5 and V1 to V4 at most | not an ECO | not an ECO | not an ECO | **V5, M6, V6 and M7 on 11 changed nets**, open; base layers, M8, M9 and V7 to V9 unchanged |

The ECO column comes from the whole sign-off run of `hpu-eco` on
top-28-eco1 with part-13 (`runs/eco_hpu.rst`, Sign-off), the own checks on
it (`make own-checks-eco`) and the XOR of the GDS files (`make eco-masks`).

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
| `make eco-sources`, `make final-hpu_eco` | the ECO of release 1.3: the patched copy of the sources, and the ECO's layout from top-28's final database |
| `make signoff-hpu_eco`, `make own-checks-eco` | the ECO's sign-off run and the own checks on the ECO'd top |
| `make eco-masks`, `make eco-paths` | the masks that the ECO changes, by XOR of the GDS files, and the changed paths' slack before and after |
| `make eco-bench-unpatched`, `make eco-model` | the patched bench once on release 1.2's RTL, where it must fail, and the patched model's tests |
| `make mbist-netlist-eco` | MBIST and the TAP on the ECO netlist, as `make mbist-netlist` |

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

`signoff/pending` lists the misses of the release 1.3 ECO (top-28-eco1):
setup at the slow corner on the eight new write paths to the reorder queues
(-403.7 ps at sign-off, -487.4 ps in flat timing), ten slew misses at the
ECO's gates (worst 377 ps against 320 ps), and the change of V5, M6, V6
and M7 on 11 changed nets. Each row gives its figure and cause, and
`runs/eco_hpu.rst` the run record. Release 1.2 has no open item and is
signed off with the release bars (section Status).

What the sign-off and the own checks do not cover is written down where it
applies:

- The memories' views are typical only, so their timing, power and IR
  figures are estimates. The memories' hold margin rests on the spread of
  the kit's flops between their typical and fast views (`doc/plan.rst`,
  section Memories), not on a fast view of the memories.
- Sign-off's DRC runs on sampled windows (179 of 891 on top-28, 36 of 160
  on part-13), and the current density of the grid is not judged.
- The partition's timing views are written in the functional mode, so at
  the top `scan_en` is timed in capture to the partitions' pins and each
  partition times it from its pin.
- The die holds 1.51 times the plan's cell count (146,806 placed cells with
  1,224 spares). The growth records by cause are those of part-13 and
  top-28 (`runs/hpu_cell_growth.rst`, `runs/hpu_part_cell_growth.rst`).
- The ECO's spare check takes the list of spares in use and checks every
  other spare as tied with its output open. The stage check of the frozen
  levels still expects every group whole.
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
