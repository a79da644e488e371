Top cell growth by cause
========================

The top of layout top-18 (partition views of part-9) grows from 40,458
standard cells in the synthesized netlist to 66,401 in the final layout. We
counted where the 25,943 extra cells come from, stage by stage, and traced
every inserted buffer to the register, port or gate at the root of its tree.
Fill, tap and decap cells are left out of every count below (5,622 taps and
endcaps from placement on, 73,396 fill and decap cells in the final layout),
and so are the 16 register files and the four partitions.

Earlier notes quote 40,889 and 73,643 cells for the top. Those figures are
from run top-10 and its netlist. This record covers top-18 alone.

Method
------

``scripts/cell_growth.tcl`` reads one stage's database through the
layout-stage recipe of ``tools/layout.mk`` and writes its tables:
``STAGE.cells`` (every cell with its master and the step that made it),
``STAGE_steps.tsv``, ``STAGE_masters.tsv``, ``STAGE_present.tsv``,
``STAGE_trees.tsv``, ``STAGE_signals.tsv``, ``STAGE_registers.tsv`` and
``STAGE_hold.tsv``. ``GROWTH_DB``, ``GROWTH_STAGE`` and ``GROWTH_OUT`` name
the database, the stage and the output folder, and ``GROWTH_PREVIOUS`` the
cell list of the stage before. It was run on copies of the top-18 databases
(floorplan, place, cts, shift, route, eco, final), in that order. It stops
with an error on a missing variable, database or cell list, and on a cell
list line it cannot read; both were seen to fail once that way. The tables
of this record are taken from its output. The
floorplan database holds the same 40,458 cells as the synthesized netlist,
so it stands for synthesis. The counts follow these rules:

- A new cell takes its step from its name, following the names that the
  flow gives. Timing-driven global placement keeps the buffers of its design
  repair as ``rebuffer*``, and setup repair uses the same name in later
  stages, so ``rebuffer*`` counts as placement repair at the place stage and
  as setup repair after it. ``load_slew*`` and ``max_length*`` are design
  repair, ``hold*`` hold repair, ``remap*`` logic rebuilt by setup repair,
  ``clock_*`` and ``clkbuf_*`` the clock tree, ``port_buffer_*`` the input
  port buffers, and ``scan_out_inverter_*`` the scan chain ends. Tie cells
  are taken by their master.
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

Growth by stage
---------------

.. list-table:: Cells added by stage (top-18)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - shift
     - route
   * - Placement repair (local net)
     - 6,653
     -
     -
     -
   * - Placement repair (long net)
     - 6,572
     -
     -
     -
   * - Placement repair (fan-out)
     - 2,612
     -
     -
     -
   * - Placement repair (``scan_en``)
     - 1,089
     -
     -
     -
   * - Design repair (all kinds)
     - 390
     - 14
     -
     -
   * - Setup repair (local net)
     -
     - 802
     -
     - 167
   * - Setup repair (long net)
     -
     - 1,127
     -
     - 7
   * - Setup repair (fan-out)
     -
     - 270
     -
     - 52
   * - Setup repair (``scan_en``)
     -
     - 82
     -
     -
   * - Hold repair
     - 21
     - 3,923
     - 3
     - 163
   * - Clock tree
     -
     - 1,860
     -
     -
   * - Rebuilt logic
     - 1,343
     -
     -
     -
   * - Tie cells
     - 1,112
     -
     -
     -
   * - Port buffers
     - 38
     -
     -
     -
   * - Scan chain end inverters
     - 10
     -
     -
     -
   * - Removed
     - 1,072 synthesized cells
     - 1,251 placement repair, 44 design repair
     -
     -
   * - Cells after the stage
     - 59,226
     - 66,009
     - 66,012
     - 66,401

The eco and final stages add no cells. Placement adds 18,768 cells net, and
the clock tree stage with its repairs adds another 6,783. All 16,926
``rebuffer`` cells of the place stage came from the design repair that
timing-driven global placement runs and keeps (its log gives +20.5% area for
it in the first pass). Setup repair after the placement added no buffers
there, and design repair added 390.

.. list-table:: Cells of the final layout by cause (top-18)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 39,386
     -
   * - Buffers on long nets (placement, design and setup repair)
     - 7,227
     - 26.8%
   * - Buffers on local nets (same steps)
     - 7,375
     - 27.3%
   * - Buffers on fan-out trees (same steps)
     - 2,769
     - 10.2%
   * - Hold repair
     - 4,110
     - 15.2%
   * - Clock tree
     - 1,860
     - 6.9%
   * - Rebuilt logic (replaces 1,072 synthesized cells)
     - 1,343
     - 5.0%
   * - Scan (``scan_en`` tree 1,171, chain end inverters 10)
     - 1,181
     - 4.4%
   * - Tie cells
     - 1,112
     - 4.1%
   * - Port buffers
     - 38
     - 0.1%
   * - Total
     - 66,401
     -

The tree kind in this table is that of the tree each buffer sits in at the
final stage, so its rows do not add up stage by stage to the table above.

Local nets are the largest single cause. Of the 7,375 buffers on trees of
fewer than 16 leaves within 100 um, most sit on lane-internal nets: the
lanes' response data (1,323 buffers on 759 nets of about 12 loads), the
entry rows and vectors, and the flag registers of ``u_input``. These are one
or two buffers per net, put in by placement repair while the cells were
still spread out, and later steps do not take most of them out again.

Long nets
---------

Trees of long nets hold 7,421 inserted cells, hold cells included. The lane
broadcast registers are most of it:

.. list-table:: Long nets by signal (final layout, top-18)
   :header-rows: 1

   * - Signal
     - Nets
     - Buffers
     - Destinations
   * - ``g_lane[*].u_lane.bc_key[*]``
     - 256
     - 1,980
     - each of ``u_part0`` to ``u_part3``, and its own lane
   * - ``g_lane[*].u_lane.bc_row[*]``
     - 192
     - 1,427
     - same
   * - ``g_lane[*].u_lane.bc_bucket[*]``
     - 96
     - 671
     - same
   * - ``g_lane[*].u_lane.bc_entry[*]``, ``bc_op[*]``
     - 40
     - 259
     - same
   * - Reorder queue write data (gates of the lanes' entry and build rows)
     - 232
     - 1,009
     - reorder queues (spine east)
   * - The same with the MBIST controls in the gate
     - 86
     - 402
     - reorder queues
   * - Key queue read data (``u_key_queue[*].u_macro``)
     - 78
     - 369
     - lanes
   * - ``scan_in[*]`` ports
     - 22
     - 119
     - first flop of each chain
   * - ``u_regport.rp_rdata[*]``
     - 32
     - 103
     - ``u_regport`` and its output ports

Each broadcast bit has five loads, one in its lane and one bus pin on each
partition, and spans 150 to 230 um from the lane to the partitions' pins by
the central channel. It takes 7 to 10 buffers. A copy of the register for
each partition would still need the lane's data carried to every copy, so
duplication does not shorten these nets. Placing the broadcast registers
near the partition pins, or a pipeline register there, would.

Worst nets by buffer count
--------------------------

.. list-table:: Trees with the most inserted cells (final layout, top-18)
   :header-rows: 1

   * - Buffers
     - Root driver
     - Loads
     - Span (um)
     - Destinations
     - Regions of the loads
   * - 1,172
     - port ``scan_en``
     - 11,336
     - 525
     - every scan flop: 943 in each lane, ``u_input`` 1,755, ``u_output`` 1,485, ``u_regs`` 165, queues 224
     - whole spine
   * - 498
     - ``u_clock_mux_core.u_mux`` (core clock tree)
     - 2,757
     - 468
     - clock pins of registers and clock gates, lanes 206 each, ``u_output`` 539
     - whole spine
   * - 76
     - ``u_core_reset_sync.u_sync_bypass.u_mux`` (from ``u_core_reset_sync.delayed``)
     - 636
     - 202
     - ``u_regs`` 127, lanes 47 to 55 each, ``u_mbist`` 31, ``u_input`` 21, ``u_output`` 20
     - middle 445, east 109, west 82
   * - 72
     - register ``u_mbist.rf_bist_en``
     - 507
     - 312
     - key queues 383, reorder queues 123
     - west 356, middle 76, east 75
   * - 66
     - OR2 of ``rf_bist_en``, ``rf_bist_data[0]``
     - 516
     - 359
     - key queues 260, reorder queues 256
     - west 363, middle 95, east 58
   * - 65
     - NOR2 of ``rf_bist_en``, ``rf_bist_data[1:0]``
     - 287
     - 357
     - key queues 255, reorder queues 32
     - west 255, east 32
   * - 50
     - XNOR2 of ``u_output.head``, ``ready_q``, ``shown_valid``
     - 283
     - 118
     - output ports 281
     - east
   * - 41
     - XOR2 of the same
     - 191
     - 108
     - output ports 191
     - east
   * - 41
     - XNOR2 of the same
     - 120
     - 94
     - output ports 117
     - east
   * - 32
     - clock gate ``u_output.g_slot[1].u_slot_gate``
     - 465
     - 123
     - ``u_output`` slot registers
     - east
   * - 31
     - XOR2 of ``u_output.head``, ``ready_q``, ``shown_valid``
     - 85
     - 109
     - output ports 85
     - east
   * - 31
     - clock gate ``u_output.g_slot[0].u_slot_gate``
     - 465
     - 124
     - ``u_output`` slot registers
     - east
   * - 29
     - clock gate ``u_input.u_input_gate``
     - 521
     - 106
     - ``u_input`` registers
     - west
   * - 27
     - XOR2 of ``u_output.head``, ``ready_q``, ``shown_valid``
     - 73
     - 109
     - output ports 73
     - east
   * - 24
     - NOR2 of ``rf_bist_en``, ``rf_bist_data[1:0]``
     - 225
     - 281
     - reorder queues 224
     - west 103, middle 87, east 35

Registers behind wide trees
---------------------------

These registers drive 100 loads or more through a buffer tree after
placement, either directly or through a gate of at most eight register
inputs. The TAP's state and instruction registers (106 loads, all inside
``u_tap``) and the reset synchronizer are left out of the candidates: the
first stay within 45 um, and the second would need a synchronizer per copy.

.. list-table:: Registers with wide trees after placement (top-18)
   :header-rows: 1

   * - Register (module, signal)
     - Loads
     - Buffers (place, final)
     - Loads by group
     - Loads by region
   * - ``hpu_mbist`` ``rf_bist_en``
     - 1,535
     - 235, 227
     - key queues 900, reorder queues 634
     - west 1,077, middle 259, east 199
   * - ``hpu_mbist`` ``rf_bist_data[0]``
     - 1,028
     - 157, 155
     - key queues 516, reorder queues 512
     - west 721, middle 181, east 126
   * - ``hpu_mbist`` ``rf_bist_data[1]``
     - 512
     - 84, 89
     - key queues 256, reorder queues 256
     - west 358, middle 87, east 67
   * - ``hpu_output`` ``head``, ``ready_q``, ``shown_valid``
     - 937 (select of the output multiplexer)
     - 103, 230
     - output ports 932, ``u_output`` 5
     - east
   * - ``hpu_core_reset_sync`` ``delayed`` (through the bypass multiplexer)
     - 636
     - 72, 76
     - ``u_regs`` 127, lanes 421, other top modules 88
     - middle 445, east 109, west 82

The loads of the three MBIST registers overlap, since they meet in the same
gates: the four trees below them hold 1,535 pins and 227 buffers together.

The candidates for duplication in the RTL are:

- ``rf_bist_en`` and ``rf_bist_data[1:0]`` in ``hpu_mbist``
  (``rtl/top/hpu_mbist.sv``), which ``hpu`` wires to all 16 ``hpu_queue_rf``
  instances. Each register file takes them in its write and read
  multiplexers and its compare stage, about 96 pins. One copy for each
  register file (16), or at least one for the key queue row and one for the
  reorder queue row, turns three trees of 281 to 359 um into trees within a
  row of register files. We expect about 80 (16 copies) to 125 (two copies)
  fewer cells: the 227 buffers give way to roughly one buffer per 16 local
  loads, about 96, plus the copied registers.
  ``rf_bist_addr``, ``rf_bist_write`` and ``rf_bist_read`` go to the same
  register files and would be copied with them. The MBIST paths are timed,
  so the copies also remove the longest MBIST control nets of the spine.
- ``head``, ``ready_q`` and ``shown_valid`` in ``hpu_output``
  (``rtl/top/hpu_output.sv``). Their exclusive-or (``show``) selects the slot
  for every output data bit. Synthesis and repair already made seven copies of
  that gate, each with a tree of 73 to 283 loads. One copy of the three
  registers for each output field (``out_build``, ``out_mask``, ``out_hit``,
  ``out_probe_row``, ``out_build_row``) would let each field compute its own
  select. We expect about 150 fewer cells, and ``out_ready`` then drives one
  ``ready_q`` per field.

Synthesis merges registers of equal function unless told to keep them, so
the copies must be kept as separate registers through synthesis and the
equivalence check. Both candidates together address under 500 of the
25,943 added cells.

Hold cells
----------

The hold repair logs give the number of endpoints and the worst one for each
pass, not the clock arrival of each path. We therefore sorted the 4,110 hold
cells of the final layout by the kind of their root and of the pins at the
end of their chain.

.. list-table:: Hold cells by path (final layout, top-18)
   :header-rows: 1

   * - Path
     - Cells
   * - Register to scan input (chain neighbours)
     - 2,283
   * - Input port to register data (``in_key``, ``in_row`` into ``u_input``)
     - 1,152
   * - Register to gate
     - 399
   * - Gate to register file pin
     - 194
   * - Other (gate, register file or register to register data, port to scan input)
     - 82

Between chain neighbours the path is the QN to SI wire alone, so a hold miss
there means that the capturing flop is clocked later than the launching
one. All 2,283 of those cells stand for clock arrival differences, mostly
added in the clock tree stage (2,220). The 1,152 cells at the key and row
inputs come from the input ports' budget against the clock latency of the
``u_input`` registers, about 2.2 cells for each of the 512 input bits. The rest, about 675 cells, lie
on data paths. Clock arrivals were not measured for any of these, so the
split of the data-path cells between skew and short paths is open. The scan
chains are stitched by location, not by clock branch, and that is a likely
cause of the neighbour skew.

Die total against the plan
--------------------------

.. list-table:: Standard cells of the die (top-18 with part-9)
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed
   * - Top
     - 17,000
     - 40,458
     - 66,401
   * - Four partitions
     - 80,000
     - 80,252
     - 100,916
   * - Die
     - 97,000
     - 120,710
     - 167,317

The partition figures are 20,063 synthesized standard cells (20,067 cells
with the four banks in its synthesis report) and 25,229 placed ones in the
part-9 final layout. The die
holds 1.72 times the plan's cell count. The partitions are close to their
estimate in synthesis, and the top accounts for most of the excess, first
in synthesis (2.4 times) and then in the 25,943 cells that its layout adds.

Not counted
-----------

- Fill, tap and decap cells, and the macros.
- The partition's own growth from 20,063 to 25,229 cells, which was not
  traced.
- Sizing changes, which alter area but not the count.
- Tree kinds rest on the 16-load and 100 um limits and on the placement of
  each stage. The destination group of a gate is the majority of what its
  loads reach within 60 levels (no load was left without a group).
- The cells that later stages removed (1,251 placement repair buffers, 44
  design repair buffers) are counted by step only, not by tree.
- The clock arrival difference behind each hold cell, as stated above.
- The expected savings of the duplication candidates are estimates from
  the buffer density of local trees in this layout, not the result of a run.

Changes and layout top-23
-------------------------

The same tables on the final layout top-23 (part-10 partitions, the output
register, the copied BIST controls, output port buffers, SLVT clock
buffers):

.. list-table:: Cells added by step, top-18 against top-23
   :header-rows: 1

   * - Step
     - top-18
     - top-23
   * - Synthesized cells
     - 40,458
     - 41,514
   * - Placement repair, kept by timing-driven placement
     - 16,926
     - 14,991
   * - Design repair at placement
     - 390
     - 1,349
   * - Rebuilt logic (placement and route stages)
     - 1,343
     - 2,771
   * - Output port buffers
     - 0
     - 533
   * - Clock tree
     - 1,860
     - 1,769
   * - Hold repair, all stages
     - 4,110
     - 5,046
   * - Cells of the final layout
     - 66,401
     - 66,816

- **Output stage.** The buffer trees that leave ``u_output`` hold 3,170
  buffers at placement, against 4,011 on top-18. The select now comes from
  ``skid_select``, whose tree (95 buffers, 1,366 loads) sits ahead of the
  output register instead of ahead of the ports.
- **BIST controls.** One copy of each control for each queue row took the
  BIST registers' own trees from 90 to 87 buffers, not the 125 that the
  estimate above expected. Synthesis gates each row's write data with its
  enable right after the copies, and that gate now carries the fan-out of
  256 write pins to the row's register files. A copy at each register file,
  with the gating inside each queue wrapper, would be needed to shorten those
  nets; it was not made.
- **Hold.** The route stage now pads to the full 10 ps margin (940 cells
  against 163), because sign-off read one routed scan input path 9.5 ps worse
  than the flow's extraction on top-22 (``runs/hpu_signoff.rst``). Of the
  5,039 hold cells in the final layout, 3,271 sit between scan neighbours
  and 887 behind input ports.
- **Placement repair.** A trial on top-20's netlist with timing-driven
  placement told to keep none of its repair placed 57,961 cells against
  59,765, with +28.0 ps of setup against +42.0 ps and 2.4% more wire. We
  kept the flow as it is: later repair puts most of those buffers back, and
  14 ps of the placement's setup margin went with them.

The die holds 66,816 cells in the top and 4 x 25,445 in the partitions,
168,596 in all, 1.74 times the plan's 97,000 (own layout check of part-10
and top-23). The register-to-scan-input hold cells and the placement repair
on local nets remain the largest causes, and neither was changed.
