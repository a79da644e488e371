Top clock tree: trunk, taps and balance
=======================================

These runs build the core clock tree of ``hpu`` with ``flow/hpu/cts.tcl`` on
the placed top. Latencies are at the slow corner with the constraints'
derates, taken midway between early and late arrival, on estimated wires.
The targets are at most 600 ps of insertion delay and 100 ps of skew over
every core register of the die.

First builds
------------

The first build had trunk buffers every 45 um, four taps at the quarter
points of the H and a single pass of the tree builder over the taps and all
gated nets. The trunk alone took 296 ps to the ends of the H, and the top's
registers averaged 602 ps. Eight taps, each at the centre of an equal share
of the registers, cut the leaf trees to three levels, but the registers then
fell into two groups::

  free registers     355 to 425 ps   (2,400 registers)
  gated registers    450 to 650 ps   (8,600 registers)

The tree builder balanced each listed net on its own: a tap tree put its
clock gates three levels down, as deep as its free registers, and the gated
tree came on top of that. Two changes followed:

- The trees behind the clock gates are built first and the tap trees second,
  so that each gate enters its tap tree with the insertion delay of its own
  tree. The registers then lay between 413 and 500 ps.
- The trunk takes a buffer every 140 um at most, two buffers instead of six
  on the present die. The ends of the H moved from 296 to 207 ps.

The register files had been hung straight on leaf nets, and one leaf then
drove 109 fF with a slew of 346 ps, which put the register file clocks at up
to 656 ps. Each register file clock pin now has its own buffer, driven from
the input of the nearest leaf buffer.

The TAP's flops were first built as a tree on the ``tck`` net itself, which
also feeds the two clock multiplexers. The tree builder traced through the
multiplexers into the core trees (2,754 sinks, a path of 19 levels and a slew
of 1,184 ps). The TAP's registers now hang on a buffer of their own, and each
multiplexer takes ``tck`` through its own buffer.

Balance
-------

On the wider die of the 06:31 partition views (321.408 um), the tree reached
547 ps and 100.1 ps of skew, with the tap trees' middles spread over 60 ps.
The tap balance adds ``BUFx4`` delay buffers ahead of the early taps. It was
first run with a delay of 20 ps for each buffer, which is 34 ps at the slow
corner, and the partition balance then added a buffer ahead of every tap as
well, so the insertion rose to 602 ps. With the measured 34 ps, and no tap
buffers once a partition has its own, the tree came to 554.5 ps and 80.6 ps.

The partition's placed views gave the clock pin the whole clock net inside as
a load (509 fF), so the pin driver took 200 to 270 ps and the pin's slew was
over 400 ps. Those figures belong to the views, not to the tree: the views of
07:02 come from the partition's clock tree stage, with a clock pin of a few
femtofarads and an internal latency of 228.4 ps (slow) and 144.9 ps (fast),
and the partitions then needed no delay buffers.

Result
------

Run top-8 of ``runs.csv``: the placement top-7, the views of the routed
partition (part-7), the constraints with ``scan_en`` left free, and repair at
the slow and the fast corner.

================================  ===============  ===============
figure                            slow             fast
================================  ===============  ===============
top registers (11,018), mean      544.2 ps         296.1 ps
top registers, min to max         523.6 to 581.3   280.1 to 316.9
register files (32), min to max   552.9 to 582.0   287.5 to 316.2
partition registers, min to max   557.6 to 563.2   323.1 to 325.8
partition internal latency        236.8 ps         151.5 ps
insertion delay over the die      582.0 ps         325.8 ps
skew over the die                 58.4 ps          45.7 ps
================================  ===============  ===============

::

  clock_tap_1: 1108 registers, 442.2 to 476.6 ps, 3 stages
  clock_tap_2: 1218 registers, 531.2 to 558.2 ps, 0 stages
  u_part2: top mean 547.3 ps, partition registers 523.8 ps, 1 stages of 34.0 ps
  u_part2: top mean 544.7 ps, partition registers 557.7 ps, 0 stages of 33.9 ps

The tree meets both targets on placement wires, and the stage ends with a
setup slack of +20.0 ps and a hold slack of +10.0 ps. On the global routes
of the next stage the same tree read 776.5 ps and 149.6 ps (496.4 ps and
145.2 ps fast): the leaf wires come out longer and on slower layers than
the M5 estimate of the tree stage, and the tap balance, made on that
estimate, no longer holds. Top-10, the same flow on the die with the 12 um channel, built a tree of
575.3 ps and 107.2 ps (305.5 ps and 52.5 ps fast) on placement wires,
664.1 ps and 111.9 ps on its global routes, and 578.8 ps and 104.9 ps on the
final layout by placement estimates, since the extractor refused the layout
(``hpu_route.rst``). The skew target is missed by 5 to 12 ps there, and the
insertion target on global routes.

Trunk rule (R13)
----------------

The trunk and H-tree nets carry the rule ``clock_trunk``, 0.16 um wide with
0.064 um spacing on M6 and M7, and the router's layer range M6-M7 for single
nets. 0.16 um is the second entry of both layers' width tables, where a
double-width wire (0.064 um) is not.

Partition span and SLVT buffers (top-20, top-21)
------------------------------------------------

On top-18 the flow's final clock report read 579.5 ps of insertion and
62.5 ps of skew at the slow corner, while the flat own check read 579.8 ps
and 89.6 ps. The report counted every partition register at the latest clock
tree path of the partition's timing view (232.3 ps). That path also reaches
the banks and clock gates, and one figure for all registers shows none of
the partition's own spread, which flat timing counts. The partition's views
step now writes the span of its registers behind the clock pin at each
corner (``build/hpu_part/views/hpu_part_CORNER.clock``), each register midway
between its early and late arrival as the flat check takes it. The top's
report puts the partitions' registers from the earliest to the latest of that
span, and the partition balance of the tree stage brings the span's mean,
rather than its latest register, to the top's mean, as the port budgets take
both. The register files stay in the report and out of the flat check, which
counts flops only.

Part-10's span is 179.0 to 212.4 ps at the slow corner (mean 194.1 ps) and
108.0 to 136.4 ps at the fast corner, against 232.3 and 146.0 ps as single
figures before. Its tree is now built with a 30 ps skew bound.

Top-20, the first layout on the taller partitions, read 606.3 ps of
insertion at the slow corner on its final report, over the 600 ps target.
The latest sinks were the key queues' read clocks (606.3 ps) and the
registers of a lane entry (598.7 ps), and the top's own registers spread
from 521.2 to 606.3 ps. The top's trunk, taps and leaf trees were built from
RVT buffers, where the partition's are SLVT for the same reason. Top-21
builds them from SLVT buffers and keeps the delay stages RVT:

.. list-table:: Flow's final clock report, slow corner (fast in brackets)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - top-18 (RVT)
     - top-20 (RVT)
     - top-21 (SLVT)
   * - Top registers, mean
     - 544.6 ps
     - 560.7 ps
     - 430.4 ps (262.6 ps)
   * - Top registers, range
     - 517.0 to 579.4 ps
     - 521.2 to 606.3 ps
     - 393.8 to 463.5 ps
   * - Partition registers
     - 538.1 to 544.0 ps (latest path only)
     - 528.0 to 563.9 ps
     - 416.8 to 457.3 ps
   * - Die insertion
     - 579.5 ps
     - 606.3 ps
     - 463.5 ps (287.7 ps)
   * - Die skew
     - 62.5 ps
     - 85.2 ps
     - 69.7 ps (47.0 ps)

The flat own check on the final pair of layouts is in ``runs/own_checks.rst``.
