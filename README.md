# Villanelle-HPU

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a valid/ready stream of 8-lane key vectors, hashes each active key
with CRC-32C, looks it up in a 4,096-bucket table spread over 16 SRAM banks,
and returns one result per lane (hit, probe row, build row) in input order.
With the build flag set the same stream inserts keys. It is built in ASAP7 at
1.06 GHz (943 ps) as one top level, `hpu`, and four identical hardened bank
partitions, `hpu_part`, with 32 SRAMs in all.

![Top level after routing, run top-18](runs/hpu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The partition `hpu_part` gives **SIGNOFF PASS** in a whole sign-off run of
its layout part-9 (`runs/hpu_part_signoff.rst`), made again on this machine
on the same GDS. The top `hpu` is **not signed off**: its whole sign-off run
on layout top-18 (`runs/hpu_signoff.rst`) passes 23 checks, timing among
them in every mode and corner, and misses on IR drop (2.12% and 2.57%
against 2%), two electrical items, and the route at the mouth of the north
channel (63 router markers, 10 DRC markers, 27 LVS shorts). The ECO stage
now routes those nets again (layout top-19), where sign-off's routing and
LVS checks alone find nothing, but top-19 has had no whole run yet. Each miss is a row of
`signoff/pending`. The RTL is frozen (doc/plan.rst, section RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps | partition +59.0 ps; top +17.9 ps | sign-off part-9; sign-off top-18 |
| hold at FF, every mode | 0 ps or more | partition +6.1 ps; top +1.9 ps | sign-off part-9; sign-off top-18 |
| flat timing across the levels | 0 ps or more | setup -7.0 ps (miss), hold +1.8 ps | own check on part-9 and top-18 |
| probes per cycle, uniform keys, half load | at least 5 | 5.75 | bench `+test=throughput` |
| latency, key to result | at most 20 cycles | 13 | bench `+test=latency` |
| each further chain hop | at most 10 cycles | 7 | bench `+test=latency` |
| partition utilization | 54% | 61.6% after clock tree and hold repair (miss) | own check on part-9 |
| plain channels between partitions | at most 12 um | 11.66 um | own check on top-18 |
| SLVT share | at most 32% | partition 5.4%, top 17.0%, die 10.0% | own check on part-9 and top-18 |
| core clock skew | at most 100 ps | 89.6 ps flat over 30,342 registers | own check on part-9 and top-18 |
| core clock insertion | at most 600 ps | 579.8 ps flat | own check on part-9 and top-18 |
| IR drop, partition, at virus power | at most 0.4% | 0.215% | sign-off part-9 |
| IR drop, top, at virus power | at most 2.0% | 2.12% VDD, 2.57% VSS (miss) | sign-off top-18 |
| cells, partition | about 20,000 | 20,063 synthesized (queue depth 8) | sign-off part-9 |
| cells, top | 34,000 (1.5 times allowed at synthesis) | 40,458 synthesized | sign-off top-18 |

The IR maps at 1.25 times the power virus are `runs/hpu_ir_vdd.png`,
`runs/hpu_ir_vss.png` and the partition's `runs/hpu_part_ir_*.png`
(`make ir-maps`).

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
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each, and the own checks |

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
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | the layout stages of both levels |
| `tools/` | tool-specific make includes, the synthesis script and hooks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, floorplan, model and check notes |
| `runs/` | run table, run records, report excerpts and pictures |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. The
main ones:

- The top's IR drop is 2.12% on VDD and 2.57% on VSS against its share of
  2%, highest in the pin channels between the register file columns at the
  spine ends.
- The route of top-18 is not closed at the mouth of the north channel; the
  ECO stage's rerouting closes it in top-19, which still needs its whole
  sign-off run.
- `test_mode` reaches the partitions with too slow an edge, behind a port
  buffer that the repairs leave alone, and two scan outputs have no buffer
  at the port.
- Flat setup across the levels misses by 7.0 ps on a result output, and the
  partition's utilization after repair is 61.6% against 54% within 4 points
  (`make own-checks`).
- The partition's scan chains hold about 1,210 flops each against a plan of
  about 1,000, since the plan's four partition chains are kept at a queue
  depth of 8 (doc/floorplan.rst, Scan).
- One partition mutant and three top mutants survive, each discussed in
  runs/mutants.rst, and the bars pass. One of the top's is caught by the
  partition bench, which runs only at the partition level.
