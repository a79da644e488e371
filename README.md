# Villanelle-HPU

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a valid/ready stream of 8-lane key vectors, hashes each active key
with CRC-32C, looks it up in a 4,096-bucket table spread over 16 SRAM banks,
and returns one result per lane (hit, probe row, build row) in input order.
With the build flag set the same stream inserts keys. It is built in ASAP7 at
1.06 GHz (943 ps) as one top level, `hpu`, and four identical hardened bank
partitions, `hpu_part`, with 32 SRAMs in all.

![Top level after placement](runs/hpu_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The partition `hpu_part` gives **SIGNOFF PASS** in a whole sign-off run of
its layout part-9 (`runs/hpu_part_signoff.rst`). The top `hpu` is **not
signed off**: it is placed on the frozen RTL (run top-11) and routed only on
an older netlist (run top-10), whose first whole sign-off run misses on IR
drop, routing and the items listed in `signoff/pending`. The RTL is frozen
(doc/plan.rst, section RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps | partition +59.0 ps; top +34.8 ps at placement with ideal clocks | sign-off part-9; top-11 |
| hold at FF | 0 ps or more | partition +6.1 ps; top passes in func and mbist, misses by 433 ps in shift | sign-off part-9; sign-off top-10 |
| probes per cycle, uniform keys, half load | at least 5 | 5.75 | bench `+test=throughput`, sign-off part-9 |
| latency, key to result | at most 20 cycles | 13 | bench `+test=latency` |
| each further chain hop | at most 10 cycles | 7 | bench `+test=latency` |
| partition utilization | 54% | 57.0% placed, 61.8% after clock tree and hold repair | CI floorplan check; own check on part-8 |
| plain channels between partitions | at most 12 um | 12.096 um (miss) | floorplan of top-10 and top-11 |
| SLVT share | at most 32% | partition 4.8%, top 9.4% | own check; top-11 |
| core clock skew | at most 100 ps | 104.9 ps (miss) on placement estimates | top-10 |
| core clock insertion | at most 600 ps | 578.8 ps on placement estimates, 664.1 ps on global routes | top-10 |
| IR drop, partition, at virus power | at most 0.4% | 0.215% | sign-off part-9 |
| IR drop, top, at virus power | at most 2.0% | 14.4% VDD, 11.9% VSS (miss) | sign-off top-10 |
| cells, partition | about 20,000 | 20,067 synthesized (queue depth 8) | runs/synthesis.rst |
| cells, top | 34,000 (1.5 times allowed at synthesis) | 40,993 synthesized | top-11 |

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

- The top's IR drop is six to seven times its share, and the grid from the
  bump array to the spine must be rebuilt.
- The top's routing leaves 2,291 router markers at the mouths of the central
  channel, and the channel that routes best (12.096 um) is over the 12 um
  limit.
- The routed top is an older netlist; the frozen RTL is placed (top-11) and
  must be taken through the clock tree and routing again.
- Flat timing across the levels, core clock skew and insertion, and the
  partition's utilization after repair miss their targets on the latest
  layouts (`make own-checks`).
- The partition's scan chains hold about 1,210 flops each against a plan of
  about 1,000, since the plan's four partition chains are kept at a queue
  depth of 8 (doc/floorplan.rst, Scan).
- One partition mutant and three top mutants survive, each discussed in
  runs/mutants.rst, and the bars pass. One of the top's is caught by the
  partition bench, which runs only at the partition level.
