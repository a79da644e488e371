Top cell growth by cause
========================

The top of layout top-29 (release 1.3, partition views of part-14) grows
from 43,392 standard cells in the synthesized netlist to 53,413 in the final
layout, 1.231 times, leaving out its 504 spare cells, within the project's
own goal of 1.30. Top-29 keeps the flow settings of top-28, apart from the route
cleanup of the ECO stage, which places no cells. Its RTL carries release
1.3's change (bit 57 of each reorder queue word and the merged lanes'
duplicate hit) and the mends of the mode sequencer's clear and the register
acknowledge word, and synthesis gives 43,412 cells, the 16 register files
and the four partitions included (43,385 for top-28). We counted where the
12,027 cells that the flow added and still holds come from, stage by stage,
traced every inserted buffer to the register, port or gate at the root of
its tree, and compared the result with top-28 of release 1.2. Fill, tap and
decap cells are left out of every count (5,706 taps and endcaps from
placement on, 81,682 fill, tap and decap cells in the final layout), and so
are the register files and the partitions.

Method
------

``make cell-growth`` runs ``scripts/cell_growth.tcl`` through the
layout-stage recipe of ``tools/layout.mk`` on every stage database of both
levels, in order, and writes the top's tables to ``build/growth/hpu/``:
``STAGE.cells`` (every cell with its master and the step that made it),
``STAGE_steps.tsv``, ``STAGE_masters.tsv``, ``STAGE_present.tsv``,
``STAGE_trees.tsv``, ``STAGE_signals.tsv``, ``STAGE_registers.tsv`` and
``STAGE_hold.tsv``. ``GROWTH_DB``, ``GROWTH_STAGE`` and ``GROWTH_OUT`` name
the database, the stage and the output folder, and ``GROWTH_PREVIOUS`` the
cell list of the stage before. For the top the stages are floorplan, place,
cts, test, route, eco and final of top-29. The script stops with an error on
a missing variable, database or cell list, and on a cell list line it cannot
read. The run went through every stage, and the first and last report::

  cell growth floorplan: 43392 cells, 20 blocks, 0 fill, 0 trees
  cell growth final: 53917 cells, 20 blocks, 81682 fill, 5002 trees

The floorplan database holds the 43,392 cells of the synthesized netlist, so
it stands for synthesis. The counts follow these rules:

- A new cell takes its step from its name, following the names that the
  flow gives. ``rebuffer*`` counts as placement repair at the place stage
  and as setup repair after it. ``load_slew*``, ``max_length*`` and
  ``max_cap*`` are design repair, ``hold*`` hold repair, ``remap*`` logic
  rebuilt by setup repair, ``clock_*``, ``clkbuf_*`` and ``clkload*`` the
  clock tree, ``port_buffer_*`` and ``output_buffer_*`` the port buffers,
  and ``scan_out_inverter_*`` the scan chain ends. Tie cells are taken by
  their master, and any other name counts as "other".
- A tree is a root net and every net below it through buffers and
  inverters. Its leaves are the pins that are not buffers or inverters.
- A tree with 16 leaves or more counts as fan-out. A smaller one is a long
  net when its driver and leaves span 100 um or more (half perimeter), and a
  local net otherwise. The ``scan_en`` tree is counted on its own.
- A leaf's destination group is the module path of its cell (``u_part0`` to
  ``u_part3``, ``g_lane[N]``, key queues, reorder queues, ``u_output`` and so
  on). Synthesis flattened the top and gates have no path, so a gate takes
  the group that most of its loads reach. Loads on output ports count as
  "output".
- Regions are taken from the partition boxes: spine west, middle and east
  (thirds of the die width), the central channel, the south strip under the
  partitions, and the partitions' own pins.

The script does not leave out spare cells. The place stage adds 56 groups
(``spare_*``, eight gates and a tie cell each), and the script counts their
448 gates as "other" and their 56 tie cells as tie cells. We moved all 504
to a row of their own. The script's table of present cells
(``STAGE_present.tsv``) counts the 20 blocks with the synthesized cells, and
we took them out again.

Growth by stage
---------------

.. list-table:: Cells added by stage (top-29)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - test
     - route
     - eco
   * - Placement repair (long net)
     - 2,048
     -
     -
     -
     -
   * - Placement repair (fan-out)
     - 1,497
     -
     -
     -
     -
   * - Placement repair (local net)
     - 1,059
     -
     -
     -
     -
   * - Placement repair (``scan_en``)
     - 545
     -
     -
     -
     -
   * - Design repair (all kinds)
     - 130
     - 37
     -
     - 13
     - 5
   * - Setup repair (long net)
     -
     - 166
     -
     - 212
     -
   * - Setup repair (local net)
     -
     - 179
     -
     - 222
     -
   * - Setup repair (fan-out)
     -
     - 83
     -
     - 56
     -
   * - Setup repair (``scan_en``)
     -
     - 6
     -
     -
     -
   * - Hold repair
     - 19
     - 2,152
     - 65
     - 152
     -
   * - Clock tree
     -
     - 1,549
     -
     -
     -
   * - Rebuilt logic
     - 720
     - 1,107
     -
     - 16
     -
   * - Port buffers
     - 571
     - 15
     -
     -
     -
   * - Scan chain end inverters
     - 6
     -
     -
     -
     -
   * - Tie cells
     - 44
     -
     -
     -
     -
   * - Spare cells
     - 504
     -
     -
     -
     -
   * - Removed
     - 1,048 synthesized
     - 946 synthesized, 333 placement repair, 280 rebuilt logic, 17 design repair
     -
     - 12 synthesized, 9 hold repair, 7 rebuilt logic, 1 setup repair
     -
   * - Cells after the stage, spares included
     - 49,487
     - 53,205
     - 53,270
     - 53,912
     - 53,917

The final stage adds no cells. Placement adds 6,095 cells net, and the clock
tree stage with its repairs adds another 3,718. The names do not tell apart
the two steps behind the 5,149 ``rebuffer`` cells of the place stage, and in
top-29 its log does not either. Timing-driven global placement keeps the
buffers of its design repair (+5.28% area by its log), and the setup repair
that closes the stage started from -31.7 ps on 50 endpoints::

  [INFO RSZ-0059] Removed 1573 buffers.
  [INFO RSZ-0040] Inserted 919 buffers.
  [INFO RSZ-0051] Resized 13624 instances: 3200 up, 0 up match, 1416 down, 9008 VT
  [INFO RSZ-0043] Swapped pins on 69 instances.
  [INFO RSZ-9903] Rebuilt 489 cones of logic; ...

In top-28 the same step inserted and removed no buffers. The rebuilt cones
are the 720 ``remap`` cells of the place stage, and the stage removes 497
synthesized gates, 549 synthesized buffers and inverters and 2 tie cells.
The setup repair of the clock tree stage rebuilt 830 more cones (1,107
cells, while 818 synthesized gates and 280 of the place stage's rebuilt
cells went), and the route stage, where top-28 rebuilt all of its logic,
rebuilt 16 cells and added 490 setup repair buffers on global routes.

.. list-table:: Cells of the final layout by cause (top-29)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 41,386
     -
   * - Buffers on long nets (placement, design and setup repair)
     - 2,441
     - 20.3%
   * - Hold repair
     - 2,379
     - 19.8%
   * - Rebuilt logic (place, cts and route stages, which removed 2,006 synthesized cells)
     - 1,556
     - 12.9%
   * - Clock tree
     - 1,549
     - 12.9%
   * - Buffers on fan-out trees (same steps)
     - 1,516
     - 12.6%
   * - Buffers on local nets (same steps)
     - 1,403
     - 11.7%
   * - Port buffers (533 output, 53 input)
     - 586
     - 4.9%
   * - Scan (``scan_en`` tree 547, chain end inverters 6)
     - 553
     - 4.6%
   * - Tie cells
     - 44
     - 0.4%
   * - Total without spares
     - 53,413
     -
   * - Spare cells
     - 504
     -
   * - Total
     - 53,917
     -

The tree kind in this table is that of the tree each buffer sits in at the
final stage, so its rows do not add up stage by stage to the table above. By
step, placement repair leaves the most cells (4,816, 40% of the added),
ahead of hold repair.

Long nets
---------

Long nets hold more repair buffers than any other tree kind. Their trees
hold 2,647 inserted cells on 1,267 nets, hold cells included, and the lanes'
broadcast fields, the partitions' outputs, the reorder queues' write data
and the key queue read data are most of it:

.. list-table:: Long nets by signal (final layout, top-29)
   :header-rows: 1

   * - Signal
     - Nets
     - Buffers
     - Destinations
   * - ``g_lane[*].u_lane.bc_key[*]``
     - 255
     - 718
     - its own lane and one AND gate for each partition
   * - ``g_lane[*].u_lane.bc_row[*]``
     - 187
     - 535
     - same
   * - ``g_lane[*].u_lane.bc_bucket[*]``
     - 61
     - 92
     - same
   * - ``g_lane[*].u_lane.bc_entry[*]``, ``bc_op[*]``
     - 20
     - 37
     - same
   * - Outputs of ``u_part0`` to ``u_part3``
     - 213
     - 381
     - lanes 194 loads, ``u_mbist`` 16, output ports 8, ``u_mode_ctrl`` 1
   * - Reorder queue write data (gates of the lanes' ``row`` and ``build_row``, some with the MBIST controls)
     - 213
     - 298
     - one reorder queue data pin each
   * - Key queue read data (``u_key_queue[*].u_macro``)
     - 88
     - 134
     - lanes 798 loads, key queues 174
   * - ``scan_in[*]`` ports
     - 31
     - 64
     - first flop of a top chain (15) or a partition's scan input (16)
   * - ``u_regport.rp_rdata[*]``
     - 32
     - 33
     - ``u_regport`` and its output ports

Each broadcast bit ends at five loads in the spine, one in its lane and one
AND gate for each partition. Of the 584 bits, 523 are long nets of 100 to
247 um and the other 61 stay under 100 um. The AND gates sit in the spine as
well, and the stretch from a gate to its partition pin carries 2 buffers on
all the broadcast bits together. Each ``bc_valid`` register (8 lanes by 4
partitions) drives 76 loads, 74 of them for its partition (the 73 AND gates
of the lane's fields and the partition's ``bc_valid`` pin), and its fan-out
tree holds 3 to 6 buffers (126 in all). The broadcast data fields hold 1,459
cells, and the partitions' outputs 1,005 on 545 nets, long and local nets
together. The reorder queues' write data, which top-28's table did not list,
hold 298 cells, of which 142 come from setup repair and 76 from hold repair.

Worst nets by buffer count
--------------------------

.. list-table:: Trees with the most inserted cells (final layout, top-29)
   :header-rows: 1

   * - Buffers
     - Root driver
     - Loads
     - Span (um)
     - Destinations
     - Regions of the loads
   * - 548
     - port ``scan_en``
     - 11,408
     - 528
     - every scan flop: 950 in each lane, ``u_input`` 1,755, ``u_output`` 1,484, ``u_regs`` 171, queues 224
     - middle 4,757, east 3,343, west 3,287
   * - 422
     - ``u_clock_mux_core.u_mux`` (core clock tree)
     - 1,837
     - 474
     - clock pins of registers and clock gates, ``u_output`` 538, lanes 93 each, queues 256
     - east 867, middle 659, west 307
   * - 77
     - register ``u_output.skid_select``
     - 1,318
     - 119
     - ``u_output``
     - east
   * - 41
     - register ``u_mbist.rf_bist_en[0]``
     - 378
     - 264
     - key queues 377
     - west 334, middle 42, east 2
   * - 36
     - ``u_core_reset_sync.u_sync_bypass.u_mux`` (from ``u_core_reset_sync.delayed``)
     - 640
     - 228
     - ``u_regs`` 124, lanes 51 to 56 each, ``u_mbist`` 28, ``u_input`` 19, ``u_output`` 19, ``u_mode_ctrl`` 17
     - middle 371, east 153, west 116
   * - 25
     - clock gate ``u_input.u_input_gate``
     - 521
     - 281
     - ``u_input`` registers
     - west 520, east 1
   * - 21
     - clock gate ``u_output.u_output_gate``
     - 465
     - 125
     - ``u_output`` registers
     - east
   * - 20
     - NAND2 of ``rf_bist_en[0]``, ``rf_bist_data[1:0]``
     - 257
     - 120
     - key queues
     - west
   * - 19
     - register ``u_mbist.rf_bist_en[1]``
     - 162
     - 272
     - reorder queues 161
     - east 93, middle 48, west 21
   * - 18
     - NAND2 of ``rf_bist_en[0]``, ``rf_bist_data[0]``
     - 260
     - 103
     - key queues
     - west
   * - 17
     - clock gate ``u_output.u_skid_gate``
     - 465
     - 121
     - ``u_output`` registers
     - east
   * - 16
     - AND2 of ``rf_bist_en[1]``, ``rf_bist_data[2]``
     - 256
     - 321
     - reorder queues
     - middle 131, west 80, east 45
   * - 14
     - AND2 of ``rf_bist_en[1]``, ``rf_bist_data[3:2]``
     - 193
     - 321
     - reorder queues
     - middle 91, west 80, east 22

The tree of ``u_input.u_input_gate`` spans 281 um, against 105 um in top-28,
because one of its 521 registers, ``u_input.input_build``, is placed in the
east third of the spine (at x = 221 um).

Registers behind wide trees
---------------------------

These registers drive 100 loads or more through a buffer tree, either
directly or through a gate of at most eight register inputs. The TAP's state
and instruction registers (106 loads, all in ``u_tap``, 2 buffers) are left
out, and so are the three clock gates of ``u_input`` and ``u_output``, whose
trees are in the table above.

.. list-table:: Registers with wide trees (top-29)
   :header-rows: 1

   * - Register (module, signal)
     - Loads
     - Buffers (place, final)
     - Loads by group
     - Loads by region
   * - ``hpu_mbist`` ``rf_bist_en[0]``
     - 895
     - 77, 79
     - key queues 894
     - west 851, middle 42, east 2
   * - ``hpu_mbist`` ``rf_bist_en[1]``
     - 611
     - 44, 49
     - reorder queues 610
     - middle 270, west 181, east 160
   * - ``hpu_mbist`` ``rf_bist_data[0]``
     - 517
     - 38, 38
     - key queues 517
     - west
   * - ``hpu_mbist`` ``rf_bist_data[1]``
     - 257
     - 20, 20
     - key queues 257
     - west
   * - ``hpu_mbist`` ``rf_bist_data[2]``
     - 449
     - 29, 30
     - reorder queues 449
     - middle 222, west 160, east 67
   * - ``hpu_mbist`` ``rf_bist_data[3]``
     - 193
     - 14, 14
     - reorder queues 193
     - middle 91, west 80, east 22
   * - ``hpu_output`` ``skid_select``
     - 1,318
     - 77, 77
     - ``u_output`` 1,318
     - east
   * - ``hpu_core_reset_sync`` ``delayed`` (through the bypass multiplexer)
     - 640
     - 32, 36
     - ``u_regs`` 124, lanes 432, other modules 84
     - middle 371, east 153, west 116

The MBIST controls have one copy for each queue row. Their loads overlap,
since they meet in the same gates, and the six trees under them hold 1,506
loads and 128 buffers, 79 on the key queue row and 49 on the reorder queue
row. Every one of these registers holds under 1% of the added cells.

Hold cells
----------

The hold repair logs give the number of endpoints and the worst one for each
pass, not the clock arrival of each path. We therefore sorted the 2,379 hold
cells of the final layout by the kind of their root and of the pins at the
end of their chain.

.. list-table:: Hold cells by path (final layout, top-29)
   :header-rows: 1

   * - Path
     - Cells
   * - Input port to register data (``in_key`` 556, ``in_row`` 539, ``in_mask`` 20)
     - 1,115
   * - Gate to register file pin
     - 779
   * - Register to gate
     - 235
   * - Register to scan input
     - 121
   * - Register to register data
     - 60
   * - Gate to gate
     - 43
   * - Gate to register data
     - 24
   * - Input port to scan input
     - 2
   * - Total
     - 2,379

Hold repair placed 2,152 of them in the clock tree stage, 152 in the route
stage (which removed 9), 65 in the test stage and 19 at placement, and 1,966
sit on trees whose loads all lie in the west third of the spine. Every one
of the 512 ``in_key`` and ``in_row`` bits is padded, with two to four cells
a bit (two on 446 of them), before its capture register in ``u_input`` 3 to
51 um away. These ports have a minimum input delay of 0 ps at the mean clock
arrival (``constraints/hpu_ports.sdc``), and the flow keeps a 10 ps hold
margin (``flow/hpu/settings.tcl``). The clock tree stage's hold report shows
such a path at the fast corner, whose capture register is clocked 57 ps
after the port's reference, behind two long stages of the ``u_input_gate``
tree::

  Startpoint: in_key[210] (input port clocked by core_clk)
  Endpoint: u_input.input_key[6][18]$_DFF_P_
     0.0  234.0 ^ input external delay
  ...
    45.1  237.0 ^ clkbuf_1_0_0__013386_/Y (BUFx24_ASAP7_75t_SL)
    34.1  271.2 ^ clkbuf_2_3__f__013386_/Y (BUFx12f_ASAP7_75t_SL)
    18.9  290.1 ^ clkbuf_leaf_18__013386_/Y (BUFx12f_ASAP7_75t_SL)
     1.2  291.3 ^ u_input.input_key[6][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Of the 846 hold cells behind gates, 579 sit on the gates of
``u_input.input_row``, ``input_key`` and ``input_mask`` with the MBIST
controls before the key queues, and 176 on the lanes' ``build_row`` (101)
and ``row`` (75) before the reorder queues. Most of these are the 779 cells
that end at register file pins. The register files' clock pins carry 15 ps
of hold uncertainty against the 8 ps of the other registers, because their
views are typical only. The 416 cells behind registers start mostly at the
lanes' entry vectors (97), ``u_input``'s ``input_row`` and ``input_key``
(138) and ``u_regport``'s request registers (50). The scan chains are
stitched in the order of the tree's leaf nets
(``runs/scan_order_spares.rst``), and only 121 hold cells remain between
chain neighbours.

Die total against the plan
--------------------------

.. list-table:: Standard cells of the die without spares (top-29 with part-14)
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed
   * - Top
     - 17,000
     - 43,392
     - 53,413
   * - Four partitions
     - 80,000
     - 79,892
     - 92,464
   * - Die
     - 97,000
     - 123,284
     - 145,877

The partition figures are 19,973 synthesized and 23,116 placed cells of
part-14 (``runs/hpu_part_cell_growth.rst``). The die holds 1.50 times the
plan's cell count, and 147,101 cells with the spares. The partitions are
close to their estimate in synthesis, and the top accounts for most of the
excess, first in synthesis (2.6 times) and then in the 10,021 cells that its
layout adds net.

Against top-28
--------------

Top-29 holds 181 cells fewer than top-28 from 27 more synthesized cells. The
totals are close, but the causes moved:

.. list-table:: Main causes, top-28 against top-29 (final layouts)
   :header-rows: 1

   * - Cause
     - top-28
     - top-29
     - Change
   * - Synthesized netlist
     - 43,365
     - 43,392
     - +27
   * - Synthesized cells still present
     - 42,504
     - 41,386
     - -1,118
   * - Rebuilt logic
     - 449
     - 1,556
     - +1,107
   * - Buffers on long nets
     - 2,551
     - 2,441
     - -110
   * - Buffers on fan-out trees
     - 1,822
     - 1,516
     - -306
   * - Buffers on local nets
     - 1,535
     - 1,403
     - -132
   * - Hold repair
     - 1,951
     - 2,379
     - +428
   * - Clock tree
     - 1,539
     - 1,549
     - +10
   * - Scan, port buffers and tie cells
     - 1,243
     - 1,183
     - -60
   * - Total without spares
     - 53,594
     - 53,413
     - -181
   * - Placed per synthesized cell
     - 1.236
     - 1.231
     -

The setup repair of the place and clock tree stages rebuilt logic in top-29,
which top-28 did at the route stage alone, and 1,118 more synthesized cells
gave way to 1,107 more rebuilt cells. The repair buffers on the three tree
kinds fell by 548, placement repair alone from 5,446 to 4,816. Between the
broadcast AND gates and the partition pins there are 2 buffers against 34,
and the partitions' outputs hold 1,005 cells on 545 nets against 1,255 on
676. Hold repair rose by 428. The key inputs take 262 more cells (two to
four a bit against one to three) and the chains from registers to gates 183
more (235 against 52), while the scan neighbours take 27 fewer.

Not counted
-----------

- Sizing changes, which alter area but not the count.
- Tree kinds rest on the 16-load and 100 um limits and on the placement of
  each stage. The destination group of a gate is the majority of what its
  loads reach within 60 levels.
- At the place stage the names do not tell timing-driven placement's
  repair from setup repair. In top-29 the stage log shows that setup repair
  removed 1,573 buffers and inserted 919 there, so the split of the 5,149
  ``rebuffer`` cells between the two steps is not known.
- The route stage's log counts 468 buffers inserted by setup repair, where
  the names give 490. We did not trace the difference.
- The cells that later stages removed are counted by step only, not by
  tree.
- The clock arrival behind each hold cell, as stated above. We did not
  check against top-28's arrivals whether the stretched ``u_input_gate``
  tree is what takes the key inputs from one to three hold cells a bit to
  two to four.
- Top-28's tables were not kept, and the comparison uses the figures of its
  record. The reorder queues' write data have no top-28 figure.
