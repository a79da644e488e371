Partition cell growth by cause
==============================

The partition of layout part-14 (release 1.3) grows from 19,973 standard
cells in the synthesized netlist to 23,116 in the final layout, 1.157 times,
leaving out its 180 spare cells. The project's own goal is 1.15
(``signoff/hpu_part.toml``), which allows 22,968 cells, so part-14 misses it
by 148 cells, and ``signoff/pending`` lists the miss as open. Release 1.3
changes the partition RTL only in the bank arbiter and its wiring, whose
rotation now moves only past a winner that the bank took, and synthesis
gives 90 cells fewer than for part-13. We counted the 3,313 cells that the
flow added and still holds, stage by stage, with the same script and rules
as the top's record (``runs/hpu_cell_growth.rst``), and compared them with
part-13 of release 1.2. Fill, tap and decap cells and the four banks are
left out of every count.

Method
------

``make cell-growth`` runs ``scripts/cell_growth.tcl`` on the part-14
databases (floorplan, place, cts, route, eco, final), in that order, and
writes its tables to ``build/growth/hpu_part/``. The floorplan database
holds the 19,973 cells of the synthesized netlist and stands for synthesis.
The script tells the level by its blocks. In the partition the regions are
the columns of the four banks, the pin channels between them and the field
east of bank 3, and the destination groups are the banks (``g_bank[N]``),
the lane capture registers and ``u_steer``. The step names are those of the
top, and the bank clock buffers of the tree stage count as clock tree. The
first and last stages report::

  cell growth floorplan: 19973 cells, 4 blocks, 0 fill, 0 trees
  cell growth final: 23296 cells, 4 blocks, 124518 fill, 1692 trees

The script does not leave out spare cells. The place stage adds 20 groups
(``spare_*``, eight gates and a tie cell each), and the script counts the
160 gates as "other" and the 20 tie cells as tie cells. The partition holds
no other tie cell, so we moved all 180 to a row of their own, and 23,296 -
180 = 23,116 is the flow's own count of the final layout. The script's table
of present cells (``STAGE_present.tsv``) counts the four banks with the
synthesized cells, and we took them out again.

Growth by stage
---------------

.. list-table:: Cells added and removed by stage (part-14)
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
     - 1
     -
     -
   * - Design repair (``scan_en``)
     - 121
     -
     -
     -
   * - Design repair (local and long net)
     - 233
     - 10
     -
     -
   * - Setup repair (fan-out)
     -
     - 234
     -
     -
   * - Setup repair (local net)
     -
     - 114
     -
     -
   * - Setup repair (long net)
     -
     - 47
     -
     -
   * - Hold repair
     -
     - 664
     - 21
     - 1
   * - Clock tree
     -
     - 622
     -
     -
   * - Rebuilt logic
     - 73
     - 85
     -
     -
   * - Port buffers and scan chain end inverters
     - 17
     - 47
     -
     -
   * - Spare cells
     - 180
     -
     -
     -
   * - Removed
     - 67 synthesized
     - 282 placement repair, 103 synthesized, 68 design repair, 21 rebuilt logic
     -
     -
   * - Cells after the stage, spares included
     - 21,924
     - 23,274
     - 23,295
     - 23,296

The final stage adds no cells. Timing-driven placement kept no repair in
part-14, as in part-13 (its log gives +0.00% area), so the 1,002
``rebuffer`` cells of the place stage come from the setup repair at the end
of that stage, which inserted 1,013 buffers and removed 130. The script
names them placement repair because of the stage they appear in. The design
repair before it inserted 876 buffers, of which 746 are left after the
stage. At the tree stage setup repair inserted 442 buffers, removed 377 and
rebuilt 61 cones of logic, and the 47 port buffers of that stage sit on the
inputs that hold repair left bare (46 bus bits and ``scan_in[1]``).

.. list-table:: Cells of the final layout by cause (part-14)
   :header-rows: 1

   * - Cause
     - Cells
     - Share of added
   * - Synthesized cells still present
     - 19,803
     -
   * - Placement repair (fan-out 436, local 192, long 64, ``scan_en`` 28)
     - 720
     - 21.7%
   * - Design repair (fan-out 348, local 144, ``scan_en`` 121, long 76)
     - 689
     - 20.8%
   * - Hold repair
     - 686
     - 20.7%
   * - Clock tree
     - 622
     - 18.8%
   * - Setup repair (fan-out 234, local 114, long 47)
     - 395
     - 11.9%
   * - Rebuilt logic (170 synthesized cells removed in all)
     - 137
     - 4.1%
   * - Port buffers (61) and scan chain end inverters (3)
     - 64
     - 1.9%
   * - Total without spares
     - 23,116
     -
   * - Spare cells
     - 180
     -
   * - Total
     - 23,296
     -

Largest causes
--------------

The two repairs of the place stage leave the most cells, 1,409 or 43% of the
added. Hold repair comes next, just ahead of the clock tree. Placement,
design and setup repair together leave 1,804 buffers. By the tree they sit
in at the final stage, 1,018 are on fan-out trees, 450 on local nets, 187 on
long nets and 149 on the ``scan_en`` tree (5,017 loads). The largest groups
are on the queue selects, the arbiter decode and the lane capture registers:

.. list-table:: Repair buffers by signal (final layout, part-14, with part-13's figures)
   :header-rows: 1

   * - Signal
     - Trees
     - Loads
     - Buffers
     - Buffers in part-13
   * - ``u_queue`` write side and clear (gates of ``tail_index``, ``count``, ``empty``, with ``clear_active``, ``clear_start_q`` and ``mbist_en_q``)
     - 82
     - 5,617
     - 290
     - 263
   * - Arbiter decode (gates of ``last_grant`` and the lane capture ``bucket``)
     - 42
     - 2,999
     - 155
     - 134
   * - Lane capture ``key`` to the banks (local nets)
     - 65
     - 805
     - 98
     - 37
   * - ``u_queue`` read select (gates of ``empty``, ``head_index``)
     - 32
     - 2,017
     - 94
     - 83
   * - Result queue entries to ``u_steer`` (long nets, 104 to 163 um)
     - 60
     - 649
     - 85
     - 46
   * - ``u_result_queue.occupied`` flags
     - 10
     - 1,006
     - 68
     - 82
   * - Lane capture ``row`` to the banks (local nets)
     - 44
     - 540
     - 67
     - 54
   * - Result entry select towards ``u_steer`` (gates of ``entry``, ``occupied``, ``priority_mask``, ``retry_any``)
     - 23
     - 721
     - 28
     - 73

The first row gathers the script's signal rows whose gates take the queue's
``tail_index`` or ``count``. Part-13's record did not list it or the ``key``
row, and their part-13 figures come from its tree stage tables (those of its
later stages were not kept), whose repair buffers its route stage changed by
one.

Almost all hold cells sit on the bus inputs:

.. list-table:: Hold cells by path (final layout, part-14)
   :header-rows: 1

   * - Path
     - Cells
   * - Input port to register data (``bc_key`` 256, ``bc_row`` 191, ``bc_bucket`` 75, ``bc_entry`` 22, ``bc_op`` 13, others 13)
     - 570
   * - Gate to bank pin
     - 79
   * - Register to scan input
     - 30
   * - Input port to scan input
     - 4
   * - Input port to scan enable pin
     - 3
   * - Total
     - 686

The broadcast inputs are captured right at the bus pins. Their earliest
change is constrained to 40 ps after the partition's mean clock arrival
(``bus_hold_budget`` in ``constraints/hpu_part_ports.sdc``), and the log of
the final stage gives a clock latency of 144.2 to 293.9 ps around a mean of
233.3 ps. Against that budget and the flow's 10 ps hold margin
(``flow/hpu_part/settings.tcl``), hold repair padded 538 of the 584
broadcast data bits with 557 cells. The other 46 bits need no hold cell and
carry a port buffer instead, so every bus input keeps at least one cell. The
capture registers behind the hold cells lie between banks 2 and 3 (263
cells), east of the banks (246), in the rows of bank 2 (37) and by bank 1
(11).

The 79 cells at bank pins sit on the write data gates of bank 0 (77) and
bank 1 (2). After the tree is built, each bank clock buffer moves up the
register tree until the bank leads its write data registers by 10 ps, and
the tree stage log gives::

  bank g_bank\[0\].u_bank.u_ram.u_macro: clock 121.7 ps, write data registers from 132.9 ps, buffer on clknet_leaf_13_core_clk
  bank g_bank\[1\].u_bank.u_ram.u_macro: clock 99.3 ps, write data registers from 129.2 ps, buffer on clknet_2_2__f_core_clk
  bank g_bank\[2\].u_bank.u_ram.u_macro: clock 99.1 ps, write data registers from 128.8 ps, buffer on clknet_2_2__f_core_clk
  bank g_bank\[3\].u_bank.u_ram.u_macro: clock 102.9 ps, write data registers from 127.8 ps, buffer on clknet_2_2__f_core_clk

Bank 0 leads by 11.2 ps, just above the 10 ps asked, and its write data
gates carry the 77 cells. Banks 1 to 3 lead by 24.9 to 29.9 ps. The scan
chains are stitched in the order of the tree's leaf nets
(``runs/scan_order_spares.rst``), and only 30 hold cells remain between
chain neighbours.

Against part-13
---------------

Part-14 holds 119 cells more than part-13, although its netlist has 90
fewer. The clock tree and the setup repair account for most of it:

.. list-table:: Main causes, part-13 against part-14 (final layouts)
   :header-rows: 1

   * - Cause
     - part-13
     - part-14
     - Change
   * - Synthesized netlist
     - 20,063
     - 19,973
     - -90
   * - Synthesized cells still present
     - 19,920
     - 19,803
     - -117
   * - Placement repair
     - 743
     - 720
     - -23
   * - Design repair
     - 671
     - 689
     - +18
   * - Hold repair (bus inputs, bank pins)
     - 692 (637, 15)
     - 686 (557, 79)
     - -6
   * - Clock tree
     - 537
     - 622
     - +85
   * - Setup repair
     - 291
     - 395
     - +104
   * - Rebuilt logic
     - 118
     - 137
     - +19
   * - Port buffers and scan chain end inverters
     - 25
     - 64
     - +39
   * - Total without spares
     - 22,997
     - 23,116
     - +119
   * - Placed per synthesized cell
     - 1.146
     - 1.157
     -

The fair rotation makes the arbiter's rotation register (``last_grant``)
depend on whether the bank took the winner, and the placement of the new
netlist needs 512 leaf clusters in the register tree against 447, which is
85 more clock buffers. Setup repair leaves 104 more cells. Among the repair
buffers, the arbiter decode, the queue's write side, the lane capture
``key`` and ``row`` nets and the result queue entries gain 161 together,
while the result entry select and the ``occupied`` flags lose 59 (table
above). On the bus, 80 fewer hold cells and 40 more port buffers (46 against
6) save 40 cells, since a bus bit that needs no hold cell takes a port
buffer instead.

Flow changes and trials
-----------------------

Part-14's first layout, with the flow of part-13, held 23,789 cells (1.191
times). Its bank clock buffers hung a fixed three levels above the nearest
ungated leaf, which in part-14's deeper tree clocked banks 0 and 1 19 ps
after the write data registers behind the write clock gate, and hold repair
padded 360 bank pins (962 hold cells at the tree stage). In part-14's trials
the repair on global routes, aimed at 0 ps, sized the paths to within a few
ps and then added 204 to 418 buffers for four clock gate enables a few ps
short. Two changes were kept (``flow/hpu_part/cts.tcl``,
``flow/hpu_part/settings.tcl``):

- Each bank clock buffer moves up the tree, at most four levels, until the
  bank leads its write data registers by 10 ps (``bank_clock_lead``) at the
  fast corner. This took the hold cells at bank pins from 360 to 79, and
  those of the tree stage from 962 to 664.
- The setup repair on global routes aims at -5 ps
  (``route_setup_margin``). Sizing alone reaches that, so the route stage
  adds no setup repair buffer, and the ECO stage repairs on extracted
  wires. The final setup slack in the flow is +27.7 ps.

The table gives these two layouts and the trials that were not kept, each a
whole partition layout:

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

With the 4 ps hold margin the hold cells fell by 50, but the port buffers
rose by 127, because every bus input keeps one cell, a hold cell or a port
buffer. Every trial ended above part-14's 23,116 cells, so none reached the
goal.

Not counted
-----------

- Sizing changes, and the clock arrival of each capture register behind a
  hold cell.
- The names do not tell setup repair from timing-driven placement at the
  place stage. Their split is taken from the stage log.
- The cells that later stages removed are counted by step only, not by
  tree.
- Of the trials we have the final cell counts only, and for the hold margin
  trial its hold cells and port buffers. Their stage tables were not made.
- Part-13's final tables were not kept. Its figures here are those of its
  record, apart from the two rows of the signal table named above.
