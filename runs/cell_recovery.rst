Cell recovery at placement
==========================

Release 1.0 places 60,192 cells in the top (1.45 times its 41,514
synthesized cells) and 22,316 in the partition (1.11 times its 20,063), and
its final layouts hold 66,816 and 25,445. We changed the place stage of both
levels so that fewer of those cells are made, and judged each change at
placement and after the clock tree stage. The RTL and the netlists are
unchanged. The goals were at most 1.30 times the synthesized count in the top
(53,968) and 1.15 times in the partition (23,072), with setup still met.

Every run below was made from the worktree's stage scripts on the released
floorplan and grid of part-10 and top-23, with part-10's views at the top, on
four cores. Its folder is ``build/trials/NAME``. Runs part-p0 and top-p0 are
the unchanged scripts: they give part-10's and top-23's place and tree stage
figures to the last digit, so they stand for the release. Cell counts leave
out fill, tap and decap cells and the macros. The layouts hold no spare
cells. Setup is at the slow corner on ideal clocks at placement, and with
the built tree after the clock tree stage.

Results
-------

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - part-p0 (part-10)
     - part-p1
     - part-p2
   * - Change
     - none
     - repair on the legal placement
     - and buffers at bare inputs
   * - Cells at placement
     - 22,316 (1.11 times)
     - 21,658 (1.08 times)
     - 21,658 (1.08 times)
   * - Setup slack, WNS, TNS at placement
     - +61.7 ps, 0, 0
     - +48.8 ps, 0, 0
     - +48.8 ps, 0, 0
   * - Wire of the placement's global route
     - 329,748 um
     - 324,688 um
     - 324,688 um
   * - Cells after the clock tree stage
     - 24,066
     - 23,649
     - 23,699
   * - Setup slack after the clock tree stage
     - +38.5 ps
     - +39.0 ps
     - +34.9 ps
   * - Hold cells after the clock tree stage
     - 1,415
     - 1,423
     - 1,423
   * - Cells of the final layout
     - 25,445 (1.27 times)
     - 24,674 (1.23 times)
     - 24,931 (1.24 times)
   * - Final setup, hold at the fast corner (flow)
     - +46.3 ps, +4.5 ps
     - +47.7 ps, +10.4 ps
     - +45.1 ps, +8.0 ps
   * - Final cell area, utilization of the rows
     - 3,897.6 um2, 53.6%
     - 3,864.9 um2, 53.1%
     - 3,892.7 um2, 53.5%
   * - Sign-off slack and electrical checks
     - pass (+53.9 ps, +6.6 ps)
     - electrical fails
     - pass (+54.2 ps, +6.7 ps)

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - top-p0 (top-23)
     - top-p1
     - top-p4
     - top-p3 (dropped)
   * - Change
     - none
     - repair on the legal placement
     - and shared tie cells
     - and a broadcast region
   * - Cells at placement
     - 60,192 (1.45 times)
     - 53,151 (1.28 times)
     - 52,095 (1.25 times)
     - 57,770 (1.39 times)
   * - Setup slack, WNS, TNS at placement
     - +52.8 ps, 0, 0
     - +57.7 ps, 0, 0
     - +56.1 ps, 0, 0
     - +52.8 ps, 0, 0
   * - Wire of the placement's global route
     - 889,693 um
     - 983,547 um
     - 981,970 um
     - 974,441 um
   * - Tie cells
     - 1,119
     - 1,120
     - 47
     - 43
   * - Buffers on the broadcast trees
     - 4,221
     - 3,665
     - 3,665
     - 3,824
   * - Worst slack into the broadcast registers
     - +89.5 ps
     - +79.0 ps
     - +83.9 ps
     - +77.1 ps
   * - Cells after the clock tree stage
     - 66,211
     - 58,629
     - 58,451
     - not run
   * - Setup slack after the clock tree stage
     - +6.1 ps
     - +14.1 ps
     - +14.4 ps
     - not run
   * - Hold cells after the clock tree stage
     - 4,046
     - 3,562
     - 3,781
     - not run

The flow of this branch is that of part-p2 and top-p4 (top-p5 and top-p6,
the same top script with its comments and the port buffer procedure mended,
gave top-p4's figures again). The top places 8,097 fewer cells than top-23,
1.25 times its synthesized count, and keeps 3.3 ps more setup slack at
placement and 8.3 ps more after the tree. The partition places 658 fewer
cells and ends 514 cells lighter, with 12.9 ps less setup slack at
placement, 3.6 ps less after the tree and about the same at sign-off. The
placed netlists of part-p1 (the same placement as part-p2) and top-p4 are
equivalent to the RTL, both floorplan checks pass (15 and 17 items), the
partition's early sign-off run passes, and part-p2 routes with no
violations. The sign-off figures of the partition are from runs of its
slack and electrical checks alone on the final layouts.

Placement repair
----------------

Timing-driven global placement ran its own design repair while the cells
were still spread and kept it: 2,329 buffers in the partition and 14,991 in
the top (``runs/hpu_cell_growth.rst``, ``runs/hpu_part_cell_growth.rst``).
The stage then repaired again on the legal cells, which in the top added
237 buffers net. Global
placement is now told to keep none of its repair
(``-keep_resize_below_overflow 0``, an OpenROAD option), the cells are
legalized, and design and setup repair run once on the legal placement,
followed by a last detailed placement. The order of the ``scan_en`` and
``test_mode`` repairs is unchanged: their cases are lifted for the design
repair alone, as before.

In the top, design repair on the legal cells puts 1,872 buffers on local
nets, where the placer had kept 5,707, and 6,584 on long nets, where the
placer and design repair had put 5,925 and 1,236. Setup repair then met
timing by sizing alone and added no buffers. In the partition setup repair
still adds 978 buffers and removes 266. The estimated wire of the top grew by
10.4% (no overflow), while the placer's own wire length fell from 664,414 to
633,424 um. We have not looked into the cause. An earlier trial on top-20
(``runs/hpu_cell_growth.rst``) kept none of the placer's repair and lost
14 ps of setup. We did not compare its script with this one.

The ``scan_en`` trees hold fewer buffers (top 927 to 437, partition 284 to
135). With its case lifted, the worst slew at a flop falls from 293.6 to
208.0 ps in the top and from 314.7 to 239.3 ps in the partition (limit
320 ps), and the latency through the tree grows from 1.33 to 1.62 ns and
from 1.02 to 1.54 ns. ``scan_en`` is held in every signed-off mode, so the
latency is not timed. ``test_mode`` keeps its port buffer and 20 loads. Its
slew at the partition pins with the case lifted is 499 ps at placement
against 480 ps on top-23, over the 320 ps limit as before, and the ECO stage
repairs it on the extracted wires (not run here).

Partition inputs
----------------

Sign-off wants a buffer at every input that switches. The partition's bus
inputs go straight to their capture flops, and the place stage gives them
no port buffer. In part-10 every bus input still met a hold cell first,
so the check passed. With the new placement hold repair left two of them
bare, and the electrical check of part-p1 failed::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: bc_row[170], bc_row[75]

The partition's tree stage now gives a port buffer to each input that hold
repair leaves bare (50 in part-p2, held like the other port buffers), and
part-p2 passes. The top's inputs all meet a port buffer or the clock
multiplexers, in top-23 and in top-p4 alike.

Tie cells
---------

Synthesis leaves two tie cells in the top, a low one with 103 loads and a
high one with 1,053, of which 1,024 are the ``wmask_in`` pins of the 16
register files (64 on each 28 um pin edge). Design repair at the place stage
gave each load a tie cell of its own, 1,119 in all. It splits any tie net
that it may touch, also after a merge, so the place stage now groups the
loads in squares of 10 um (``tie_distance``), gives each square one tie
cell at the middle of its loads, and holds those nets. The stage log reads::

  tie cells: 1145 loads share 47 ties in squares of 10.0 um

The 47 ties survive the clock tree stage. A register file now takes one or
two ties (up to 64 pins within 7.6 um). The nets are constant, and no
Liberty or sign-off limit applies to a tie's fan-out. Repair warns about 36
of the shared ties, since it would give each pin a tie of its own.

Broadcast nets
--------------

The place stage now finds the registers that drive the partitions'
``bc_*`` pins from the pins' nets, back through buffers and inverters
(592 registers, the 584 of ``bc_key``, ``bc_row``, ``bc_bucket``,
``bc_entry`` and ``bc_op`` and 8 of ``bc_valid``), and reports the buffers
on their trees and the worst slack into them (``broadcast_buffers``,
``broadcast_slack_ps`` in metrics.txt, paths in ``broadcast_paths.rpt``).
It stops if a pin is not driven by a register, or if no register is found.
Both were seen once: on a placed netlist, where repair had sized an inverter
to ``CKINVDC`` before the walk took that cell, and with a pin pattern that
matches nothing.

In top-p3 the registers were kept in a region, the column of the spine
between the two mouths of the central channel (155.5 to 167.2 um by 103.9
to 168.5 um). It did not pay:

- The buffers on the broadcast trees rose from 3,665 to 3,824. The four
  bus pins of a bit lie mirrored about the channel on both sides of the
  spine, and their box has a half perimeter of 138 um on average (75 to
  200 um). The registers of top-p4 sit 23 um outside that box on average
  (30 um on top-23), so the region can only save that part, and repair
  puts a buffer at each partition's branch either way.
- The paths from the lanes into the registers grow. With sizing alone
  setup closes at +25.9 ps, worst at ``g_lane[4].u_lane.bc_bucket[7]``
  (scratch run top-d3). The full setup repair of top-p3 bought +52.8 ps with
  6,423 new buffers against 1,894 removed, most on local nets of the lanes
  and ``u_input``, which took the stage to 57,770 cells.

The region was taken out again, and the report stays.

Routed layouts
--------------

The changes above were merged with the scan order and spare cells
(``runs/scan_order_spares.rst``) and built to GDS on both levels with the
project's make targets, part-11 with its own views and top-24 and top-25 on
part-11's views.

Partition. The routed partition showed the route stage's hold repair as the
next cause: on global routes it padded 176 endpoints, all of which met hold,
with 701 buffers and 201 resized cells. With the delay cells allowed there
it took 967 cells, and with a margin of 6 ps instead of 10 it still took 698.
The route stage now pads only the ends that miss its 6 ps
(``-hold_missed_only``, 59 buffers), and the ECO stage, which used to repair
only on a negative slack, brings hold up to its 5 ps on the extracted wires
(21 buffers in one round). Two further trials ended higher and were dropped:
no setup repair at placement (23,783 final cells) and setup repair without
buffering at placement (23,287).

.. list-table:: Partition, final layouts
   :header-rows: 1

   * - Figure
     - part-10 (release 1.0)
     - part-11a (route repair as before)
     - part-11
   * - Cells without spares
     - 25,445 (1.27 times)
     - 23,747 (1.184 times)
     - 23,126 (1.153 times)
   * - Spare cells
     - none
     - 180
     - 180
   * - Setup SS, hold SS, hold FF (flow)
     - +46.3, not recorded, +4.5 ps
     - +49.1, +13.1, +11.8 ps
     - +48.9, +5.1, +9.3 ps

Top. Top-24 placed 57,812 cells, not top-p4's 52,095: its setup repair at
placement kept 6,630 buffers that top-p4's repair had taken back, with the
same scripts and part-11's views. Routing then failed. The global route of
the place stage left 7.4% of the die above what detailed routing can fill
(top-p0, the release flow, 4.0%), the route stage's global route needed 22
rounds to clear its overflow, and the detailed router ended with 88,662
violations and gave up. The tightest areas lie at the mouths of the central
channel. Placement with ``-routability_driven`` as well gave top-24's
placement again, cell for cell (scratch run). The top's placer therefore
keeps its own repair again, and only the tie cells, the spares, the scan
order and the test stage are new there (top-25, 4.4% above, 0 router
violations).

.. list-table:: Top, routed
   :header-rows: 1

   * - Figure
     - top-23 (release 1.0)
     - top-24
     - top-25
   * - Cells at placement without spares
     - 60,192
     - 57,812
     - 59,146
   * - Share of the die above what detailed routing fills
     - 4.0% (top-p0)
     - 7.4%
     - 4.4%
   * - Cells after the clock tree stage
     - 66,211
     - 62,983
     - 63,518
   * - Final cells without spares
     - 66,816 (1.61 times)
     - 62,912, not routable
     - 63,689 (1.534 times)
   * - Router violations
     - 0
     - 88,662
     - 0

Both cell counts stay over their targets, and each is listed in
``signoff/pending`` with its best figure and cause.
