Partition cell growth by cause
==============================

The partition of layout part-13 grows from 20,063 standard cells in the
synthesized netlist to 22,997 in the final layout, 1.146 times, leaving out
its 180 spare cells. Release 1.2 keeps the partition RTL of release 1.1 and
its synthesized count. We counted the 3,077 cells that the flow added and
still holds, stage by stage, with the same script and rules as the top's
record (``runs/hpu_cell_growth.rst``). Fill, tap and decap cells and the
four banks are left out of every count.

Method
------

``make cell-growth`` runs ``scripts/cell_growth.tcl`` on the part-13
databases (floorplan, place, cts, route, eco, final), in that order, and
writes its tables to ``build/growth/hpu_part/``. The floorplan database
holds the 20,063 cells of the synthesized netlist and stands for synthesis.
The script tells the level by its blocks. In the partition the regions are
the columns of the four banks, the pin channels between them and the field
east of bank 3, and the destination groups are the banks (``g_bank[N]``),
the lane capture registers and ``u_steer``. The step names are those of the
top, and the bank clock buffers of the tree stage count as clock tree.
The first and last stages report::

  cell growth floorplan: 20063 cells, 4 blocks, 0 fill, 0 trees
  cell growth final: 23177 cells, 4 blocks, 124811 fill, 1534 trees

The script does not leave out spare cells. The place stage adds 20 groups
(``spare_*``, eight gates and a tie cell each), and the script counts the
160 gates as "other" and the 20 tie cells as tie cells. The partition holds
no other tie cell, so we moved all 180 to a row of their own, and
23,177 - 180 = 22,997 is the flow's own count of the final layout. The
script's table of present cells (``STAGE_present.tsv``) counts the four
banks with the synthesized cells, and we took them out again.

Growth by stage
---------------

.. list-table:: Cells added and removed by stage (part-13)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - route
   * - Placement repair (fan-out)
     - 537
     -
     -
   * - Placement repair (local net)
     - 252
     -
     -
   * - Placement repair (long net)
     - 84
     -
     -
   * - Placement repair (``scan_en``)
     - 23
     -
     -
   * - Design repair (fan-out)
     - 395
     -
     -
   * - Design repair (``scan_en``)
     - 119
     -
     -
   * - Design repair (local and long net)
     - 203
     - 11
     -
   * - Setup repair (fan-out)
     -
     - 174
     -
   * - Setup repair (local net)
     -
     - 98
     -
   * - Setup repair (long net and ``scan_en``)
     -
     - 19
     -
   * - Hold repair
     -
     - 630
     - 62
   * - Clock tree
     -
     - 537
     -
   * - Rebuilt logic
     - 67
     - 54
     - 4
   * - Port buffers and scan chain end inverters
     - 17
     - 8
     -
   * - Spare cells
     - 180
     -
     -
   * - Removed
     - 64 synthesized
     - 153 placement repair, 75 synthesized, 56 design repair, 7 rebuilt logic
     - 4 synthesized, 1 design repair
   * - Cells after the stage, spares included
     - 21,876
     - 23,116
     - 23,177

The eco and final stages add no cells. Timing-driven placement kept no
repair in part-13 (its log gives +0.00% area), so the 896 ``rebuffer``
cells of the place stage come from the setup repair at the end of that
stage, which inserted 903 buffers and removed 142. The script names them
placement repair because of the stage they appear in. The design repair
before it inserted 854 buffers, of which 717 are left after the stage.

.. list-table:: Cells of the final layout by cause (part-13)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 19,920
     -
   * - Placement repair (fan-out 451, local 192, long 78, ``scan_en`` 22)
     - 743
     - 24.1%
   * - Hold repair
     - 692
     - 22.5%
   * - Design repair (fan-out 366, ``scan_en`` 119, long 97, local 89)
     - 671
     - 21.8%
   * - Clock tree
     - 537
     - 17.5%
   * - Setup repair (fan-out 174, local 98, long 18, ``scan_en`` 1)
     - 291
     - 9.5%
   * - Rebuilt logic (143 synthesized cells removed in all)
     - 118
     - 3.8%
   * - Port buffers (22) and scan chain end inverters (3)
     - 25
     - 0.8%
   * - Total without spares
     - 22,997
     -
   * - Spare cells
     - 180
     -
   * - Total
     - 23,177
     -

Largest causes
--------------

The two repairs of the place stage leave the most cells, 1,403 or 46% of
the added, and hold repair comes next. Placement, design and setup repair
together leave 1,705 buffers. By the tree they sit in at the final stage,
991 are on fan-out trees, 379 on local nets, 193 on long nets and 142 on
the ``scan_en`` tree (5,017 loads). The largest groups are on the bank and
steering selects:

.. list-table:: Repair buffers by signal (final layout, part-13)
   :header-rows: 1

   * - Signal
     - Trees
     - Loads
     - Buffers
   * - ``u_queue`` read select (gates of ``empty``, ``head_index``)
     - 32
     - 2,022
     - 83
   * - ``u_result_queue.occupied`` flags
     - 10
     - 1,001
     - 82
   * - Result entry select towards ``u_steer`` (gates of ``entry``, ``occupied``, ``priority_mask``)
     - 25
     - 786
     - 73
   * - Arbiter decode (gates of ``last_grant`` and the lane capture ``bucket``)
     - 39
     - 2,781
     - 134
   * - Lane capture ``row`` to the banks
     - 30
     - 382
     - 54
   * - Result queue entries to ``u_steer`` (long nets, 100 to 161 um)
     - 31
     - 339
     - 46

Almost all hold cells sit on the bus inputs:

.. list-table:: Hold cells by path (final layout, part-13)
   :header-rows: 1

   * - Path
     - Cells
   * - Input port to register data (``bc_key`` 283, ``bc_row`` 207, ``bc_bucket`` 102, ``bc_entry`` 27, ``bc_op`` 18, others 14)
     - 651
   * - Register to scan input
     - 23
   * - Gate to bank pin
     - 15
   * - Input port to scan input
     - 2
   * - Input port to scan enable pin
     - 1
   * - Total
     - 692

The broadcast inputs are captured right at the bus pins. Their earliest
change is constrained to 40 ps after the partition's mean clock arrival
(``bus_hold_budget`` in ``constraints/hpu_part_ports.sdc``), and the log of
the final stage gives a clock latency of 145.1 to 253.7 ps around a mean of
217.2 ps. Against that budget and the flow's 10 ps hold margin
(``flow/hpu_part/settings.tcl``), hold repair padded 578 of the 584
broadcast data bits with 637 cells. Their capture registers lie east of the
banks (414 cells), between banks 2 and 3 (176) and in the rows of bank 3
(47). The scan chains are stitched in the order of the tree's leaf nets
(``runs/scan_order_spares.rst``), and only 23 hold cells remain between
chain neighbours.

Not counted
-----------

- Sizing changes, and the clock arrival of each capture register behind a
  hold cell.
- The names do not tell setup repair from timing-driven placement at the
  place stage. Their split is taken from the stage log.
- The cells that later stages removed are counted by step only, not by
  tree.
