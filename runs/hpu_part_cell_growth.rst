Partition cell growth by cause
==============================

The partition of layout part-15 (release 1.3) grows from 19,973 standard
cells in the synthesized netlist to 22,814 in the final layout, 1.142 times,
leaving out its 180 spare cells. The project's own goal is 1.15
(``signoff/hpu_part.toml``), which allows 22,968 cells, so part-15 meets it
with 154 cells to spare, and ``signoff/pending`` no longer lists the cell
count. Part-15 is laid out from the same netlist and the same placement as
part-14, which held 23,116 cells (1.157 times) and missed the goal by 148.
Three flow changes make the difference (``flow/hpu_part/settings.tcl``,
``flow/hpu_part/cts.tcl``, ``flow/hpu_part/route.tcl``,
``flow/port_buffers.tcl``):

- Before the tree is built, each of the 182 clock gates is sized from
  ``ICGx1`` in RVT, as synthesis gives it, to ``ICGx2_ASAP7_75t_SL``
  (``clock_gate_cell``).
- The setup repair on global routes only sizes cells and swaps pins and
  flavours (``route_setup_moves``). It no longer inserts buffers.
- An output port whose net also feeds logic inside the partition gets a
  ``BUFx4`` by its pin at the tree stage (``shared_output_buffer_*``). In
  part-15 this is ``scan_out[0]``, whose chain has an even length.

We counted the 2,976 cells that the flow added and still holds, stage by
stage, with the same script and rules as the top's record
(``runs/hpu_cell_growth.rst``), and compared them with part-14. Fill, tap
and decap cells and the four banks are left out of every count.

Method
------

``scripts/cell_growth.tcl`` was run on the part-15 databases (floorplan,
place, cts, route, eco, final), in that order, on one thread and for the
partition alone, as ``make cell-growth`` does for this level. Its tables are
in ``build/growth/hpu_part/`` and replace those of part-14. The part-14
figures below come from part-14's own tables of the same script and from its
stage logs. The floorplan database holds the 19,973 cells of the synthesized
netlist and stands for synthesis. The script tells the level by its blocks.
In the partition the regions are the columns of the four banks, the pin
channels between them and the field east of bank 3, and the destination
groups are the banks (``g_bank[N]``), the lane capture registers and
``u_steer``. The step names are those of the top, and the bank clock
buffers of the tree stage count as clock tree. The first and last stages
report::

  cell growth floorplan: 19973 cells, 4 blocks, 0 fill, 0 trees
  cell growth final: 22994 cells, 4 blocks, 125340 fill, 1499 trees

The script does not leave out spare cells. The place stage adds 20 groups
(``spare_*``, eight gates and a tie cell each), and the script counts the
160 gates as "other" and the 20 tie cells as tie cells. The partition holds
no other tie cell, so all 180 were moved to a row of their own, and 22,994 -
180 = 22,814 is the flow's own count of the final layout. The script does
not know the name of the new output buffer either and counts
``shared_output_buffer_0`` as "other". It is counted here with the port
buffers. The script's table of present cells (``STAGE_present.tsv``) counts
the four banks with the synthesized cells, and they were taken out again.

Growth by stage
---------------

.. list-table:: Cells added and removed by stage (part-15)
   :header-rows: 1

   * - Step (tree kind)
     - place
     - cts
     - route
     - eco
   * - Placement repair (fan-out)
     - 575
     -
     -
     -
   * - Placement repair (local net)
     - 320
     -
     -
     -
   * - Placement repair (long net)
     - 79
     -
     -
     -
   * - Placement repair (``scan_en``)
     - 28
     -
     -
     -
   * - Design repair (fan-out)
     - 392
     -
     -
     -
   * - Design repair (``scan_en``)
     - 121
     -
     -
     - 1
   * - Design repair (local and long net)
     - 233
     - 11
     -
     -
   * - Setup repair (fan-out)
     -
     - 143
     -
     -
   * - Setup repair (local net)
     -
     - 98
     -
     -
   * - Setup repair (long net)
     -
     - 34
     -
     -
   * - Hold repair
     -
     - 526
     - 5
     -
   * - Clock tree
     -
     - 546
     -
     -
   * - Rebuilt logic
     - 73
     - 45
     -
     -
   * - Port buffers and scan chain end inverters
     - 17
     - 88
     -
     -
   * - Spare cells
     - 180
     -
     -
     -
   * - Removed
     - 67 synthesized
     - 283 placement repair, 68 synthesized, 59 design repair, 17 rebuilt logic
     -
     -
   * - Cells after the stage, spares included
     - 21,924
     - 22,988
     - 22,993
     - 22,994

The final stage adds no cells. The place stage tables of part-15 are those
of part-14, since both start from the same placement. Timing-driven
placement kept no repair (its log gives +0.00% area), so the 1,002
``rebuffer`` cells of the place stage come from the setup repair at the end
of that stage, which inserted 1,013 buffers and removed 130. The script
names them placement repair because of the stage they appear in. The design
repair before it inserted 876 buffers, of which 746 are left after the
stage.

The tree stage sizes the clock gates first, and its log gives::

  clock gates: 182 sized to ICGx2_ASAP7_75t_SL
  hold cells 526, 15 of them between scan neighbours

Setup repair then inserted 292 buffers, removed 344 and rebuilt 34 cones of
logic. Of the 526 hold cells, 24 were inserted during setup repair and 502
by the hold repair after it. The 87 port buffers of the stage sit on the
inputs that hold repair left bare (85 bus bits, ``part_id[0]`` and
``part_id[1]``), and the 88th cell of the row is the ``BUFx4`` on
``scan_out[0]``. The route stage adds 5 hold cells and no setup buffer, and
the ECO stage one buffer on the ``scan_en`` tree.

.. list-table:: Cells of the final layout by cause (part-15)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 19,838
     -
   * - Placement repair (fan-out 413, local 216, long 62, ``scan_en`` 28)
     - 719
     - 24.2%
   * - Design repair (fan-out 358, local 139, ``scan_en`` 119, long 83)
     - 699
     - 23.5%
   * - Clock tree
     - 546
     - 18.3%
   * - Hold repair
     - 531
     - 17.8%
   * - Setup repair (fan-out 143, local 98, long 34)
     - 275
     - 9.2%
   * - Port buffers (101), the shared output buffer (1) and scan chain end inverters (3)
     - 105
     - 3.5%
   * - Rebuilt logic (135 synthesized cells removed in all)
     - 101
     - 3.4%
   * - Total without spares
     - 22,814
     -
   * - Spare cells
     - 180
     -
   * - Total
     - 22,994
     -

Largest causes
--------------

The two repairs of the place stage leave the most cells, 1,418 or 48% of the
added. The clock tree comes next, just ahead of hold repair. Placement,
design and setup repair together leave 1,693 buffers. By the tree they sit
in at the final stage, 914 are on fan-out trees, 453 on local nets, 179 on
long nets and 147 on the ``scan_en`` tree (5,017 loads). The largest groups
are on the queue selects, the arbiter decode and the lane capture
registers:

.. list-table:: Repair buffers by signal (final layout, part-15, with part-14's figures)
   :header-rows: 1

   * - Signal
     - Trees
     - Loads
     - Buffers
     - Buffers in part-14
   * - ``u_queue`` write side and clear (gates of ``tail_index``, ``count``, ``empty``, with ``clear_active``, ``clear_start_q`` and ``mbist_en_q``)
     - 79
     - 5,591
     - 273
     - 290
   * - Arbiter decode (gates of ``last_grant`` and the lane capture ``bucket``)
     - 39
     - 2,779
     - 139
     - 155
   * - Lane capture ``key`` to the banks (local nets)
     - 64
     - 790
     - 100
     - 98
   * - ``u_queue`` read select (gates of ``empty``, ``head_index``)
     - 32
     - 2,017
     - 92
     - 94
   * - Result queue entries to ``u_steer`` (long nets, 101 to 163 um)
     - 63
     - 690
     - 86
     - 85
   * - Lane capture ``row`` to the banks (local nets)
     - 38
     - 479
     - 60
     - 67
   * - ``u_result_queue.occupied`` flags
     - 10
     - 1,006
     - 53
     - 68
   * - Result entry select towards ``u_steer`` (gates of ``entry``, ``occupied``, ``priority_mask``, ``retry_any``)
     - 24
     - 743
     - 29
     - 28

The first row gathers the script's signal rows whose gates take the queue's
``tail_index`` or ``count``, and the second its two rows of gates of
``last_grant`` and ``bucket`` with more sources than it lists. Both layouts
are read the same way. No row moves by more than 17 buffers.

Almost all hold cells sit on the bus inputs:

.. list-table:: Hold cells by path (final layout, part-15)
   :header-rows: 1

   * - Path
     - Cells
   * - Input port to register data (``bc_key`` 233, ``bc_row`` 171, ``bc_bucket`` 63, ``bc_entry`` 20, ``bc_op`` 12, ``mbist_addr`` 8, ``mbist_data`` 2)
     - 509
   * - Register to scan input
     - 17
   * - Input port to scan input
     - 3
   * - Input port to scan enable pin
     - 2
   * - Total
     - 531

The broadcast inputs are captured right at the bus pins. Their earliest
change is constrained to 40 ps after the partition's mean clock arrival
(``bus_hold_budget`` in ``constraints/hpu_part_ports.sdc``), and the log of
the final stage gives a clock latency of 119.4 to 216.3 ps around a mean of
186.6 ps. Against that budget and the flow's 10 ps hold margin
(``flow/hpu_part/settings.tcl``), hold repair padded 499 of the 584
broadcast data bits, with one cell each. The other 85 bits need no hold
cell and carry a port buffer instead, so every bus input keeps one cell. The
capture registers behind the hold cells lie east of the banks (230 cells),
between banks 2 and 3 (221), in the rows of bank 2 (37) and by bank 1 (11).

No hold cell sits at a bank pin. After the tree is built, each bank clock
buffer moves up the register tree until the bank leads its write data
registers by 10 ps, and the tree stage log gives::

  bank g_bank\[0\].u_bank.u_ram.u_macro: clock 84.1 ps, write data registers from 109.8 ps, buffer on clknet_leaf_3_core_clk
  bank g_bank\[1\].u_bank.u_ram.u_macro: clock 82.7 ps, write data registers from 110.7 ps, buffer on clknet_leaf_3_core_clk
  bank g_bank\[2\].u_bank.u_ram.u_macro: clock 87.4 ps, write data registers from 109.9 ps, buffer on clknet_leaf_9_core_clk
  bank g_bank\[3\].u_bank.u_ram.u_macro: clock 87.4 ps, write data registers from 112.6 ps, buffer on clknet_leaf_9_core_clk

The banks lead by 22.5 ps (bank 2) to 28.0 ps (bank 1), well above the
10 ps asked. The scan chains are stitched in the order of the tree's leaf
nets (``runs/scan_order_spares.rst``), and 17 hold cells remain between
chain neighbours.

Against part-14
---------------

Part-15 holds 302 cells fewer than part-14, from the same netlist and the
same placement, so every change arises at the tree stage or later. The
clock tree, hold repair and setup repair account for most of it:

.. list-table:: Main causes, part-14 against part-15 (final layouts)
   :header-rows: 1

   * - Cause
     - part-14
     - part-15
     - Change
   * - Synthesized netlist
     - 19,973
     - 19,973
     - 0
   * - Synthesized cells still present
     - 19,803
     - 19,838
     - +35
   * - Placement repair
     - 720
     - 719
     - -1
   * - Design repair
     - 689
     - 699
     - +10
   * - Hold repair (bus inputs, bank pins)
     - 686 (557, 79)
     - 531 (499, 0)
     - -155
   * - Clock tree
     - 622
     - 546
     - -76
   * - Setup repair
     - 395
     - 275
     - -120
   * - Rebuilt logic
     - 137
     - 101
     - -36
   * - Port buffers and scan chain end inverters
     - 64
     - 105
     - +41
   * - Total without spares
     - 23,116
     - 22,814
     - -302
   * - Placed per synthesized cell
     - 1.157
     - 1.142
     -

.. list-table:: Clock tree and tree stage figures (part-14 and part-15 logs)
   :header-rows: 1

   * - Figure
     - part-14
     - part-15
   * - Clock gate cell
     - ``ICGx1`` RVT
     - ``ICGx2`` SLVT
   * - Buffers made by the tree builder (at the leaves)
     - 618 (512)
     - 542 (452)
   * - Tree latency and skew, as the tree builder reports them
     - 223.1 to 249.3 ps, 26.3 ps
     - 178.3 to 205.3 ps, 27.0 ps
   * - Levels from the clock pin to a register
     - 6 to 7
     - 6 to 8
   * - Ends failing setup after the tree (worst)
     - 122 (-70.9 ps)
     - 22 (-15.1 ps)
   * - Setup repair buffers inserted and removed, cones rebuilt
     - 442, 377, 61
     - 292, 344, 34
   * - Setup skew after the tree stage
     - 213.3 ps
     - 166.2 ps
   * - Hold cells at the tree stage (between scan neighbours)
     - 664 (31)
     - 526 (15)
   * - Cells after the tree stage, spares left out
     - 23,094
     - 22,808

**Clock gates.** In part-14 the tree builder hung a buffer behind 151 of
the 182 clock gates. By part-14's final tree table these are the 60 gates
that the RTL names (``u_clock_gate``, ``u_write_clock_gate`` and
``u_compare_clock_gate``), with 428 buffers behind them, and 91 of the 122
gates named ``clockgate$_*`` in the netlist, with one buffer each in front
of 499 registers in all. Sized to ``ICGx2`` in SLVT, all but 8 of the 122
drive their registers directly. In part-15 the 60 named gates carry 461
buffers and the tree of ``core_clk`` above the gates 77 against 103, so the
clock tree holds 76 cells fewer. The tree builder's latency falls by 44.0
to 44.8 ps.

The tree stage then has far less setup to repair. The worst end of part-14
was a clock gate enable (``u_result_queue.g_entry[2]``), and in part-15 the
worst ends are bank compare registers and address pins. Setup repair
leaves 120 cells fewer, rebuilt logic 36 fewer, and 35 more synthesized
cells stay in place, because the tree stage removed 68 of them against 103.

Hold repair leaves 155 cells fewer. The bank pins need none (79 in part-14),
since every bank leads its write data registers by 22.5 ps or more, where
bank 0 of part-14 led by 11.2 ps. The bus inputs take 499 hold cells
against 557, and 85 bits carry a port buffer instead of 46. In the final
stage logs the latest clock arrival is 29.7 ps after the mean, against
60.6 ps in part-14, which fits fewer capture registers needing a
delay behind the 40 ps budget. The scan chains, stitched again on the new
tree, leave 14 scan inputs under 10 ps of hold against 28, and 17 hold
cells between chain neighbours against 30.

**Setup repair on global routes.** Part-14's repair on global routes
already reached the -5 ps aim by sizing and added no buffer, and part-15
keeps it from buffering at all. In part-15, 60 ends
failed on global routes (worst -46.8 ps), and sizing 2,779 cells and
swapping one pin met them all, so the route stage adds only 5 hold cells
(21 in part-14). The change matters against the trial with the same sized
gates and the old repair (table below). From a tree stage of 22,807 cells,
sizing there left five ends 3.7 ps short in all, the repair inserted 306
buffers and removed 84, and the trial ended at 23,027 cells, 59 over the
goal. The ECO stage of part-15 found setup and hold met on the extracted
wires and added only the one buffer on ``scan_en``. The final slack in the
flow is +34.8 ps for setup at the slow corner and +9.4 ps for hold at the
fast corner, against +27.7 ps and +5.8 ps in part-14.

**Shared output buffer.** The restitched chain 0 has an even length, so the
QN of its last flop drives ``scan_out[0]`` and logic inside the partition.
The tree stage now puts ``shared_output_buffer_0`` by the port pin, which is
the one cell of this change. With the 39 more bus bits that carry a port
buffer, and ``part_id[0]`` and ``part_id[1]`` in place of ``scan_in[1]``,
the row of port buffers and scan chain end inverters grows by 41.

Design repair leaves 10 cells more, because the tree stage removed 59 of its
buffers against 68 and the ECO stage added the one on ``scan_en``.

Layouts tried for release 1.3
-----------------------------

Part-14 kept two changes over the flow of part-13, a bank clock lead of
10 ps (``bank_clock_lead``) and a -5 ps aim for setup on global routes
(``route_setup_margin``), described in Floorplan and placement, section
Partition. For part-15 the clock gate cell was chosen at the tree stage.
Each trial is a whole partition layout from part-14's placement:

.. list-table:: Clock gate cell at the tree stage (spares left out)
   :header-rows: 1

   * - Clock gate cell
     - Cells after the tree stage
     - Buffers made by the tree builder (at the leaves)
     - Hold cells at the tree stage
   * - ``ICGx1`` RVT, as synthesized (part-14)
     - 23,094
     - 618 (512)
     - 664
   * - ``ICGx2`` SLVT
     - 22,807
     - 542 (452)
     - 526
   * - ``ICGx2`` LVT
     - 22,891
     - 525 (434)
     - 386
   * - ``ICGx2`` RVT
     - 22,987
     - 545 (453)
     - 665
   * - ``ICGx3`` SLVT
     - 22,871
     - 517 (432)
     - 388
   * - ``ICGx4`` SLVT
     - 22,820
     - 511 (424)
     - 612
   * - ``ICGx2`` SLVT with the shared output buffer (part-15)
     - 22,808
     - 542 (452)
     - 526

``ICGx2`` in SLVT gave the fewest cells after the tree. The ``ICGx3`` and
``ICGx4`` layouts were not taken past the tree stage. The three ``ICGx2``
trials went on with the old repair on global routes, which inserted 306
(SLVT), 357 (LVT) and 281 (RVT) buffers there:

.. list-table:: Partition layouts tried for release 1.3 (final cells without spares)
   :header-rows: 1

   * - Layout
     - Cells
     - Per synthesized cell
   * - part-14, first layout (bank buffer three levels up, 0 ps aim on global routes)
     - 23,789
     - 1.191
   * - part-14 as built (10 ps bank lead, -5 ps aim on global routes)
     - 23,116
     - 1.157
   * - A delay stage in front of the bank buffer, trimming the lead to about 18 ps
     - 23,182
     - 1.161
   * - A 4 ps hold margin for the bus and slow inputs at the tree stage
     - 23,193
     - 1.161
   * - A 5 ps setup margin at the tree stage
     - 23,478
     - 1.175
   * - A 15 ps bank lead
     - 23,509
     - 1.177
   * - A -10 ps setup margin for the placement repair
     - 23,667
     - 1.185
   * - ``ICGx2`` SLVT clock gates, buffering on global routes
     - 23,027
     - 1.153
   * - ``ICGx2`` LVT clock gates, buffering on global routes
     - 23,112
     - 1.157
   * - ``ICGx2`` RVT clock gates, buffering on global routes
     - 23,205
     - 1.162
   * - part-15 (``ICGx2`` SLVT clock gates, sizing alone on global routes, shared output buffer)
     - 22,814
     - 1.142

Part-15 is the only layout of release 1.3 that meets the goal of 1.15.

Not counted
-----------

- Sizing changes, and the clock arrival of each capture register behind a
  hold cell.
- The names do not tell setup repair from timing-driven placement at the
  place stage. Their split is taken from the stage log.
- The cells that later stages removed are counted by step only, not by
  tree.
- The signal table takes the script's buffer counts, which hold every cell
  in a tree. Its queue write row holds one rebuilt cell in each layout, and
  part-14's arbiter decode row one more.
- Growth tables were not made for any trial. The clock gate trials are
  known from their stage logs, and part-14's trials by their final cell
  counts. The ``ICGx3`` and ``ICGx4`` trials have no final count.
- This record covers the cell count only. Part-15's sign-off checks are not
  part of it.
