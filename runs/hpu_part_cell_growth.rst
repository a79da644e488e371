Partition cell growth by cause
==============================

The partition of layout part-10 grows from 20,063 standard cells in the
synthesized netlist to 25,445 in the final layout, 1.27 times. We counted the
5,894 added cells stage by stage with the same script and rules as the top's
record (``runs/hpu_cell_growth.rst``). Fill, tap and decap cells and the four
banks are left out of every count, and the layouts hold no spare cells.

Method
------

``scripts/cell_growth.tcl`` was run on copies of the part-10 databases
(floorplan, place, cts, route, eco, final), in that order. The floorplan
database holds the 20,063 cells of the synthesized netlist and stands for
synthesis. The script tells the level by its blocks. In the partition the
regions are the columns of the four banks, the pin channels between them and
the field east of bank 3, and the destination groups are the banks
(``g_bank[N]``), the lane capture registers and ``u_steer``. The step names
are those of the top, and the bank clock buffers of the tree stage count as
clock tree.

Growth by stage
---------------

.. list-table:: Cells added and removed by stage (part-10)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - route
   * - Placement repair (fan-out)
     - 1,197
     -
     -
   * - Placement repair (local net)
     - 558
     -
     -
   * - Placement repair (long net)
     - 290
     -
     -
   * - Placement repair (``scan_en``)
     - 284
     -
     -
   * - Design repair (all kinds)
     - 61
     - 2
     -
   * - Setup repair (fan-out)
     -
     - 143
     - 161
   * - Setup repair (local net)
     -
     - 32
     - 208
   * - Setup repair (long net and ``scan_en``)
     -
     - 52
     - 15
   * - Hold repair
     -
     - 1,415
     - 1,099
   * - Clock tree
     -
     - 583
     -
   * - Rebuilt logic
     - 138
     - 149
     - 32
   * - Port buffers and scan chain end inverters
     - 17
     -
     -
   * - Removed
     - 292 synthesized
     - 415 placement repair, 190 synthesized, 21 other
     - 78 placement repair, 30 synthesized, 28 other
   * - Cells after the stage
     - 22,316
     - 24,066
     - 25,445

The eco and final stages add no cells. All 2,329 ``rebuffer`` cells of the
place stage come from the repair that timing-driven global placement runs
and keeps, as at the top.

.. list-table:: Cells of the final layout by cause (part-10)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 19,551
     -
   * - Hold repair
     - 2,514
     - 42.7%
   * - Placement repair (fan-out 909, local 478, ``scan_en`` 237, long 212)
     - 1,836
     - 31.2%
   * - Setup repair
     - 590
     - 10.0%
   * - Clock tree
     - 583
     - 9.9%
   * - Rebuilt logic (replaces 512 synthesized cells)
     - 303
     - 5.1%
   * - Design repair
     - 51
     - 0.9%
   * - Port buffers and scan chain end inverters
     - 17
     - 0.3%
   * - Total
     - 25,445
     -

Largest causes
--------------

Hold cells are the largest cause, unlike at the top. They sit on two kinds of
path:

.. list-table:: Hold cells by path (final layout, part-10)
   :header-rows: 1

   * - Path
     - Cells
   * - Register to scan input (chain neighbours, 1,039 of them in the bank queues)
     - 1,489
   * - Input port to register data (``bc_key`` 481, ``bc_row`` 342, ``bc_bucket`` 116, ``bc_entry`` 41, others 42)
     - 1,022
   * - Input port to scan input
     - 3

The broadcast inputs are captured right at the bus pins, so their hold delay
is the top's budget for the port against the capture registers' clock
latency, about two cells a bit. The scan neighbour cells stand for clock
arrival differences between flops stitched by location, as at the top.

Placement repair keeps 1,836 cells in the final layout. Its largest trees
are the ``scan_en`` tree (237 cells, 5,017 loads), the read selects of the
bank queues (gates of ``empty`` and ``head_index``, 91 cells on 32 trees of
about 63 loads), the result queue entries towards ``u_steer`` (74 cells on 36
long nets), the arbiter decode of ``last_grant`` and the lane buckets (67 on
25 trees) and the result queues' ``occupied`` flags (63 on 9 trees).

Not counted
-----------

- Sizing changes, and the clock arrival difference behind each hold cell.
- The cells that later stages removed are counted by step only, not by tree.
