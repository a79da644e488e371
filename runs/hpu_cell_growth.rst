Top cell growth by cause
========================

The top of layout top-28 (partition views of part-13) grows from 43,365
standard cells in the synthesized netlist to 53,594 in the final layout,
1.236 times, leaving out its 504 spare cells. Top-28 keeps the flow
settings of top-27. Its RTL declares the lanes' response slots and the
per-partition broadcast fields as packed vectors, with the function
unchanged, and synthesis gives 43,385 cells as before, the 16 register
files and the four partitions included. We counted where the 11,090 cells
that the flow added and still holds come from, stage by stage, and traced
every inserted buffer to the register, port or gate at the root of its
tree. Fill, tap and decap cells are left out of every count (5,706 taps and
endcaps from placement on, 80,461 fill, tap and decap cells in the final
layout), and so are the register files and the partitions.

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
cts, test, route, eco and final of top-28. The script stops with an error on
a missing variable, database or cell list, and on a cell list line it
cannot read. The run went through every stage, and the first and last
report::

  cell growth floorplan: 43365 cells, 20 blocks, 0 fill, 0 trees
  cell growth final: 54098 cells, 20 blocks, 80461 fill, 5119 trees

The floorplan database holds the 43,365 cells of the synthesized netlist,
so it stands for synthesis. The counts follow these rules:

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
(``STAGE_present.tsv``) counts the 20 blocks with the synthesized cells,
and we took them out again.

Growth by stage
---------------

.. list-table:: Cells added by stage (top-28)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - test
     - route
     - eco
   * - Placement repair (long net)
     - 2,425
     -
     -
     -
     -
   * - Placement repair (fan-out)
     - 1,904
     -
     -
     -
     -
   * - Placement repair (local net)
     - 1,398
     -
     -
     -
     -
   * - Placement repair (``scan_en``)
     - 600
     -
     -
     -
     -
   * - Design repair (all kinds)
     - 295
     - 36
     -
     - 25
     - 4
   * - Setup repair (long net)
     -
     - 392
     -
     -
     -
   * - Setup repair (local net)
     -
     - 345
     -
     -
     -
   * - Setup repair (fan-out)
     -
     - 129
     -
     -
     -
   * - Hold repair
     - 34
     - 1,788
     - 55
     - 74
     -
   * - Clock tree
     -
     - 1,539
     -
     -
     -
   * - Rebuilt logic
     -
     -
     -
     - 449
     -
   * - Port buffers
     - 571
     - 12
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
     - 47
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
     - 397 synthesized
     - 844 placement repair, 141 design repair, 101 synthesized
     -
     - 363 synthesized, 37 placement repair, 16 setup repair
     -
   * - Cells after the stage, spares included
     - 50,752
     - 53,907
     - 53,962
     - 54,094
     - 54,098

The final stage adds no cells. Placement adds 7,387 cells net, and the
clock tree stage with its repairs adds another 3,155. The names do not tell
apart the two steps behind the 6,327 ``rebuffer`` cells of the place stage,
but its log does. Timing-driven global placement keeps the buffers of its
design repair (+5.79% area by its log), and the setup repair that closes
the stage inserted and removed no buffers (it resized 10,825 cells and
swapped pins on 31). The synthesized cells that the place and cts stages
remove are buffers and inverters, apart from one tie cell. Logic is rebuilt
at the route stage alone, which removes 363 synthesized cells.

.. list-table:: Cells of the final layout by cause (top-28)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 42,504
     -
   * - Buffers on long nets (placement, design and setup repair)
     - 2,551
     - 23.0%
   * - Hold repair
     - 1,951
     - 17.6%
   * - Buffers on fan-out trees (same steps)
     - 1,822
     - 16.4%
   * - Clock tree
     - 1,539
     - 13.9%
   * - Buffers on local nets (same steps)
     - 1,535
     - 13.8%
   * - Scan (``scan_en`` tree 607, chain end inverters 6)
     - 613
     - 5.5%
   * - Port buffers (533 output, 50 input)
     - 583
     - 5.3%
   * - Rebuilt logic (route stage, which removed 363 synthesized cells)
     - 449
     - 4.0%
   * - Tie cells
     - 47
     - 0.4%
   * - Total without spares
     - 53,594
     -
   * - Spare cells
     - 504
     -
   * - Total
     - 54,098
     -

The tree kind in this table is that of the tree each buffer sits in at the
final stage, so its rows do not add up stage by stage to the table above.
By step, placement repair leaves the most cells (5,446, 49% of the added),
ahead of hold repair.

Long nets
---------

Long nets hold more repair buffers than any other tree kind. Their trees
hold 2,678 inserted cells on 1,282 nets, hold cells included, and the
lanes' broadcast fields, the partitions' responses and the key queue read
data are most of it:

.. list-table:: Long nets by signal (final layout, top-28)
   :header-rows: 1

   * - Signal
     - Nets
     - Buffers
     - Destinations
   * - ``g_lane[*].u_lane.bc_key[*]``
     - 250
     - 627
     - its own lane and one AND gate for each partition
   * - ``g_lane[*].u_lane.bc_row[*]``
     - 177
     - 488
     - same
   * - ``g_lane[*].u_lane.bc_bucket[*]``
     - 77
     - 175
     - same
   * - ``g_lane[*].u_lane.bc_entry[*]``, ``bc_op[*]``
     - 22
     - 25
     - same
   * - Outputs of ``u_part0`` to ``u_part3`` (``rsp_*``, with ``mbist_fail``, ``clear_busy`` and ``scan_out``)
     - 322
     - 625
     - lanes 303 loads, ``u_mbist`` 15, output ports 8, ``u_mode_ctrl`` 2
   * - Key queue read data (``u_key_queue[*].u_macro``)
     - 94
     - 156
     - lanes 777 loads, key queues 188
   * - ``scan_in[*]`` ports
     - 31
     - 60
     - first flop of each chain
   * - ``u_regport.rp_rdata[*]``
     - 32
     - 33
     - ``u_regport`` and its output ports

Each broadcast bit ends at five loads in the spine, one in its lane and one
AND gate for each partition. Of the 584 bits, 526 are long nets of 101 to
221 um and the other 58 stay under 100 um. The AND gates sit in the spine
as well, so the stretch from a gate to its partition pin carries 34 buffers
on all the broadcast bits together. Each ``bc_valid`` register (8 lanes by
4 partitions) drives 76 loads, 74 of them for its partition (the 73 AND
gates of the lane's fields and the partition's ``bc_valid`` pin), and its
fan-out tree holds 3 to 5 buffers (138 in all). The partitions' outputs
hold 1,255 cells on 676 nets, long and local nets together, which makes
them the largest group after the broadcast (1,401 on the data fields, 138
on ``bc_valid``).

Worst nets by buffer count
--------------------------

.. list-table:: Trees with the most inserted cells (final layout, top-28)
   :header-rows: 1

   * - Buffers
     - Root driver
     - Loads
     - Span (um)
     - Destinations
     - Regions of the loads
   * - 608
     - port ``scan_en``
     - 11,402
     - 528
     - every scan flop: 950 in each lane, ``u_input`` 1,755, ``u_output`` 1,484, ``u_regs`` 165, queues 224
     - middle 4,521, east 3,500, west 3,362
   * - 427
     - ``u_clock_mux_core.u_mux`` (core clock tree)
     - 1,863
     - 474
     - clock pins of registers and clock gates, ``u_output`` 538, lanes 93 each, queues 256
     - east 830, middle 747, west 282
   * - 95
     - register ``u_output.skid_select``
     - 1,327
     - 116
     - ``u_output``
     - east
   * - 49
     - register ``u_mbist.rf_bist_en[0]``
     - 385
     - 259
     - key queues 384
     - west 326, middle 59
   * - 32
     - AND2 of ``rf_bist_en[1]``, ``rf_bist_data[3:2]``
     - 256
     - 305
     - reorder queues
     - middle 115, west 82, east 59
   * - 30
     - NAND2 of ``rf_bist_en[0]``, ``rf_bist_data[1:0]``
     - 258
     - 102
     - key queues
     - west
   * - 29
     - ``u_core_reset_sync.u_sync_bypass.u_mux`` (from ``u_core_reset_sync.delayed``)
     - 639
     - 206
     - ``u_regs`` 127, lanes 49 to 56 each, ``u_mbist`` 29, ``u_input`` 21, ``u_output`` 20
     - middle 426, east 128, west 85
   * - 19
     - clock gate ``u_input.u_input_gate``
     - 521
     - 105
     - ``u_input`` registers
     - west
   * - 18
     - clock gate ``u_output.u_output_gate``
     - 465
     - 123
     - ``u_output`` registers
     - east
   * - 18
     - clock gate ``u_output.u_skid_gate``
     - 465
     - 117
     - ``u_output`` registers
     - east
   * - 15
     - register ``u_mbist.rf_bist_en[1]``
     - 155
     - 262
     - reorder queues 154
     - east 93, middle 46, west 16
   * - 14
     - OR2 of ``rf_bist_en[1]``, ``rf_bist_data[2]``
     - 256
     - 311
     - reorder queues
     - middle 120, west 86, east 50

Registers behind wide trees
---------------------------

These registers drive 100 loads or more through a buffer tree, either
directly or through a gate of at most eight register inputs. The TAP's
state and instruction registers (106 loads, all in ``u_tap``, 2 buffers)
are left out, and so are the three clock gates of ``u_input`` and
``u_output``, whose trees are in the table above.

.. list-table:: Registers with wide trees (top-28)
   :header-rows: 1

   * - Register (module, signal)
     - Loads
     - Buffers (place, final)
     - Loads by group
     - Loads by region
   * - ``hpu_mbist`` ``rf_bist_en[0]``
     - 901
     - 93, 86
     - key queues 900
     - west 842, middle 59
   * - ``hpu_mbist`` ``rf_bist_en[1]``
     - 667
     - 68, 61
     - reorder queues 666
     - middle 281, east 202, west 184
   * - ``hpu_mbist`` ``rf_bist_data[0]``
     - 516
     - 46, 37
     - key queues 516
     - west
   * - ``hpu_mbist`` ``rf_bist_data[1]``
     - 258
     - 26, 30
     - key queues 258
     - west
   * - ``hpu_mbist`` ``rf_bist_data[2]``
     - 512
     - 50, 46
     - reorder queues 512
     - middle 235, west 168, east 109
   * - ``hpu_mbist`` ``rf_bist_data[3]``
     - 256
     - 32, 32
     - reorder queues 256
     - middle 115, west 82, east 59
   * - ``hpu_output`` ``skid_select``
     - 1,327
     - 95, 95
     - ``u_output`` 1,326
     - east
   * - ``hpu_core_reset_sync`` ``delayed`` (through the bypass multiplexer)
     - 639
     - 27, 29
     - ``u_regs`` 127, lanes 424, other modules 88
     - middle 426, east 128, west 85

The MBIST controls have one copy for each queue row. Their loads overlap,
since they meet in the same gates, and the six trees under them hold 1,568
loads and 147 buffers, 86 on the key queue row and 61 on the reorder queue
row. Every one of these registers holds under 1% of the added cells.

Hold cells
----------

The hold repair logs give the number of endpoints and the worst one for each
pass, not the clock arrival of each path. We therefore sorted the 1,951
hold cells of the final layout by the kind of their root and of the pins at
the end of their chain.

.. list-table:: Hold cells by path (final layout, top-28)
   :header-rows: 1

   * - Path
     - Cells
   * - Input port to register data (``in_row`` 427, ``in_key`` 415, ``in_mask`` 10, ``in_build`` 1)
     - 853
   * - Gate to register file pin
     - 817
   * - Register to scan input
     - 148
   * - Register to gate
     - 52
   * - Register to register data
     - 52
   * - Gate to gate
     - 18
   * - Gate to register data
     - 7
   * - Partition output to register data
     - 3
   * - Input port to scan input
     - 1
   * - Total
     - 1,951

Hold repair placed 1,788 of them in the clock tree stage, 74 in the route
stage, 55 in the test stage and 34 at placement, and 1,665 sit on trees
whose loads all lie in the west third of the spine. Every one of the 512
``in_key`` and ``in_row`` bits is padded, with one to three cells a bit,
before its capture register in ``u_input`` 3 to 56 um away. These
ports have a minimum input delay of 0 ps at the mean clock arrival
(``constraints/hpu_ports.sdc``), and the flow keeps a 10 ps hold margin
(``flow/hpu/settings.tcl``). The 817 cells at register file pins sit on the
queues' write data, mostly the gates of ``u_input.input_row`` and
``input_key`` with the MBIST controls before the key queues (725), and the
lanes' ``build_row`` and ``row`` before the reorder queues. The register
files' clock pins carry 15 ps of hold uncertainty against the 8 ps of the
other registers, because their views are typical only. The scan chains are
stitched in the order of the tree's leaf nets
(``runs/scan_order_spares.rst``), and only 148 hold cells remain between
chain neighbours.

Die total against the plan
--------------------------

.. list-table:: Standard cells of the die without spares (top-28 with part-13)
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed
   * - Top
     - 17,000
     - 43,365
     - 53,594
   * - Four partitions
     - 80,000
     - 80,252
     - 91,988
   * - Die
     - 97,000
     - 123,617
     - 145,582

The partition figures are 20,063 synthesized and 22,997 placed cells of
part-13 (``runs/hpu_part_cell_growth.rst``). The die holds 1.50 times the
plan's cell count. The partitions are close to their estimate in synthesis,
and the top accounts for most of the excess, first in synthesis (2.6 times)
and then in the 10,229 cells that its layout adds net.

Not counted
-----------

- Sizing changes, which alter area but not the count.
- Tree kinds rest on the 16-load and 100 um limits and on the placement of
  each stage. The destination group of a gate is the majority of what its
  loads reach within 60 levels.
- At the place stage the names do not tell timing-driven placement's
  repair from setup repair. In top-28 the stage log shows that setup repair
  inserted no buffers there, as stated above.
- The cells that later stages removed are counted by step only, not by
  tree.
- The clock arrival behind each hold cell, as stated above.
