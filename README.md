# Villanelle-HPU

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a valid/ready stream of 8-lane key vectors, hashes each active key
with CRC-32C, looks it up in a 4,096-bucket table spread over 16 SRAM banks,
and returns one result per lane (hit, probe row, build row) in input order.
With the build flag set the same stream inserts keys. It is built in ASAP7 at
1.06 GHz (943 ps) as one top level, `hpu`, and four identical hardened bank
partitions, `hpu_part`, with 32 SRAMs in all.

![Top level after routing, layout top-23](runs/hpu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is commit c9fe3df.** One `make signoff` with the release
bars (`SIGNOFF_FLAGS=--release`) from a clean checkout of that commit gave
`SIGNOFF PASS hpu_part` (28 checks), `SIGNOFF PASS hpu` (29 checks) and
`own checks: 9 passed, 0 failed`, and rebuilt the layouts part-10 and top-23
bit for bit (`runs/release.rst`). After it the layout flow changed: the
place stage of both levels repairs once on the legal placement and the top
shares its tie cells (`runs/cell_recovery.rst`), the scan chains are
stitched again after the clock tree and both levels carry spare cells
(`runs/scan_order_spares.rst`), and a capture mode is timed
(`runs/capture_mode.rst`). Those layouts are not signed off yet.

Both levels are signed off on the layouts part-10 and top-23, built from
commit c9fe3df. The partition's whole sign-off run gives **SIGNOFF PASS**
with 28 checks (`runs/hpu_part_signoff.rst`) and the top's **SIGNOFF PASS**
with 29 checks (`runs/hpu_signoff.rst`). The project's own checks pass on the
same pair, all nine of them (`runs/own_checks.rst`), and `signoff/pending`
is empty. The RTL was frozen at 5413034, and the changes after the freeze
and their reasons are in doc/plan.rst (RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 943 ps | partition +53.9 ps; top +40.3 ps | sign-off part-10; sign-off top-23 |
| hold at FF, every mode | 0 ps or more | partition +6.6 ps; top +4.8 ps | sign-off part-10; sign-off top-23 |
| flat timing across the levels | 0 ps or more | setup +27.7 ps, hold +8.0 ps | own check on part-10 and top-23 |
| probes per cycle, uniform keys, half load | at least 5 | 5.75 | bench `+test=throughput`, sign-off top-23 |
| latency, key to result | at most 20 cycles | 13 | bench `+test=latency`, sign-off top-23 |
| each further chain hop | at most 10 cycles | 7 | bench `+test=latency`, sign-off top-23 |
| partition outline | at most 15,000 um2 | 153.360 x 95.850 um, 14,700 um2 | sign-off part-10 |
| die outline | at most 87,500 um2 | 322.704 x 266.760 um, 86,085 um2 | sign-off top-23 |
| partition utilization | 54% within 4 points | 53.6% | own check on part-10 |
| plain channels between partitions | at most 12 um | 11.66 um | own check on top-23 |
| SLVT share | at most 32% | partition 7.3%, top 10.3%, die 8.5% | own check on part-10 and top-23 |
| core clock skew | at most 100 ps | 59.2 ps flat over 30,352 registers | own check on part-10 and top-23 |
| core clock insertion | at most 600 ps | 463.6 ps flat | own check on part-10 and top-23 |
| IR drop, partition, at virus power | at most 0.4% | 0.193% | sign-off part-10 |
| IR drop, top, at virus power | at most 2.0% | 0.95% VDD, 0.99% VSS | sign-off top-23 |
| cells, partition | about 20,000 | 20,063 synthesized | sign-off part-10 |
| cells, top | 34,000 (1.5 times allowed at synthesis) | 41,514 synthesized | sign-off top-23 |
| cells, die placed | plan's estimate 97,000 | 168,596 (top 66,816, partitions 4 x 25,445) | own check on part-10 and top-23 |

The power at the power virus is 127.6 mW for the die and 19.9 mW for a
partition, with each memory at the specification's macro power
(`runs/hpu_power_ir.rst`). The IR maps at 1.25 times that power are
`runs/hpu_ir_vdd.png`, `runs/hpu_ir_vss.png` and the partition's
`runs/hpu_part_ir_*.png` (`make ir-maps`); the two levels add to 1.48%
there against 3%.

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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and mode SDC of both levels with a manifest, and the top's view check (`HANDOFF_PART_RUN` and `HANDOFF_TOP_RUN` name the layouts) |
| `make mbist-netlist` | MBIST and the TAP on the final netlists, clean and with planted faults, without delays and with slow and fast SDF (outside CI) |
| `make integration-pins` | the pin tables of doc/integration.rst from the top's final DEF |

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

`signoff/pending` is empty. What the sign-off and the own checks do not
cover is written down where it applies:

- The memories' views are typical only, so their timing, power and IR
  figures are estimates.
- Sign-off's DRC runs on sampled windows (179 of 891 on top-23), and the
  current density of the grid is not judged.
- No capture-mode timing is signed off. The modes are `func`, `shift` and
  `mbist`, and hold between the test clock's trees is timed in shift.
- The die holds 1.74 times the plan's cell count. Placement repair on local
  nets and hold cells between scan neighbours are the largest causes, and
  the copies of the BIST controls saved no buffers
  (`runs/hpu_cell_growth.rst`).
- The partition's scan chains hold about 1,210 flops each against a plan of
  about 1,000, since the plan's four partition chains are kept at a queue
  depth of 8 (doc/floorplan.rst, Scan).
- One partition mutant and three top mutants survive, each discussed in
  runs/mutants.rst, and the bars pass.
