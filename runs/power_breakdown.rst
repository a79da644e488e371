Power by cause at the power virus
=================================

Release 1.1 drew 125.62 mW at the power virus against the project's own
target of 122 mW. The die's figure counts each partition at its own sign-off
figure (19.80 mW, of which 12.59 mW are the four banks at the
specification's figure), the sixteen register files at the specification's
figure and the top's cells. We split the cells' share by cause to find what
the RTL and the clock structure could remove.

``make power-breakdown`` reads the inputs of the latest whole sign-off run of
each level: the layout, its typical extraction, the port loads and the
activity of the locked testbench's power virus. ``scripts/power_split.tcl``
repeats the sign-off power analysis on them, writes each cell's power and
connections, and analyses once more with every data, scan and output pin of
the flops held still, which leaves the power of their clock pins.
``scripts/power_breakdown.py`` then puts every cell into a row:

- clock network: every buffer, multiplexer and clock gate between the clock
  ports and the clock pins, split at the clock gates,
- registers by group, each split into clock pins, the rest of the flop
  (internal and leakage) and its output nets, which hold the switching of
  the flop's own net and of every buffer and inverter that it drives,
- logic by the nearest register group, macro or port that it feeds, and at
  the top the CRC and home bucket (logic between the key queues' read data
  and a bucket register),
- hold buffers by name.

The sums equal sign-off's figures: the partition's cells draw 7.803 mW (with
0.592 mW that the kit's bank view charges and sign-off replaces), and the
top's clock network 7.407 mW, sign-off's ``clock_power_mw``.

Release 1.1
-----------

The runs are the whole sign-off runs of part-12 and top-26 of the release
run of release 1.1 (``runs/release.rst``). Rows under 0.03 mW are left out.
In these two tables a register group's flops are counted in each of the
group's rows (clock pins, the rest of the flop and its output nets), since
the script then counted a flop in every row that held a share of it. It now
counts each cell once, in the row of its clock pins, and the tables of
release 1.2 are counted that way. The milliwatts are not affected.

.. list-table:: Partition, part-12, one copy
   :header-rows: 1
   :widths: 62 14 24

   * - Row
     - Cells
     - mW
   * - Lane capture registers: output nets into the banks' request logic
     - 1,065
     - 0.846
   * - Lane capture registers: internal and leakage
     - 592
     - 0.430
   * - Lane capture registers: clock pins
     - 592
     - 0.409
   * - Clock tree, ungated
     - 77
     - 0.948
   * - Clock tree behind clock gates
     - 460
     - 0.864
   * - Clock gates
     - 182
     - 0.091
   * - Bank request queues: logic
     - 5,664
     - 0.934
   * - Bank compare and write stage: logic, output nets, flops
     - 5,505
     - 1.335
   * - Bank result queues
     - 3,180
     - 0.331
   * - Bank SRAM wrapper
     - 1,949
     - 0.264
   * - Answer registers (``rsp_*``): clock pins
     - 248
     - 0.259
   * - Answer registers: internal, leakage, output nets and logic
     - 1,365
     - 0.094
   * - Response steering
     - 1,326
     - 0.126
   * - Hold buffers
     - 661
     - 0.108
   * - Bank view's clock power, replaced at sign-off
     - 4
     - 0.592

.. list-table:: Top, top-26
   :header-rows: 1
   :widths: 62 14 24

   * - Row
     - Cells
     - mW
   * - Broadcast registers: output nets to the partitions' pins, with their buffers
     - 2,552
     - 4.900
   * - Broadcast registers: clock pins, internal and leakage
     - 592
     - 0.847
   * - Clock tree, ungated
     - 528
     - 4.841
   * - Clock tree behind clock gates
     - 1,281
     - 2.372
   * - Clock gates
     - 278
     - 0.195
   * - Response registers (merge flops): clock pins
     - 992
     - 1.039
   * - Response registers: internal, leakage and output nets
     - 3,109
     - 0.282
   * - Merge nets from the partitions: buffers
     - 1,221
     - 0.035
   * - Lane entries and scheduler: flops, logic and output nets
     - 24,795
     - 2.898
   * - CRC and home bucket
     - 2,128
     - 0.521
   * - Reorder queues: write data logic, flops and buffers
     - 4,360
     - 2.688
   * - Key queues: logic, flops and buffers
     - 3,806
     - 0.969
   * - Input stage
     - 4,720
     - 1.655
   * - Output stage
     - 8,735
     - 2.389
   * - Hold buffers
     - 1,896
     - 0.754
   * - Registers, TAP, MBIST and resets
     - 2,693
     - 0.329
   * - Register files' views, replaced at sign-off
     - 16
     - 3.671

The merge nets cost the top almost nothing, because a partition's output pin
drives the first stretch of each net and the partition's view carries no
power, while the partition's own run loads its outputs with 4 fF only.

Clock pins by use of the open gate
----------------------------------

The power virus keeps every lane busy: each lane sends a request in 66% of
the cycles, always to the same bank, so two lanes belong to each partition.
The activity of the virus shows how often a group is clocked and how often
that clock brings it data that it uses:

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Group
     - Clocked
     - Clock pins, mW
     - Of that, clocked without data for it
   * - Partition lane capture registers
     - at every request of every lane (gate on ``bc_valid``)
     - 0.409
     - 0.307, the six lanes of other partitions
   * - Partition answer registers
     - every cycle
     - 0.259
     - about 0.17, cycles without an answer
   * - Top response registers
     - every cycle
     - 1.039
     - about 0.87, 24 of 32 slots never answer and the 8 others answer in
       66% of the cycles
   * - Top broadcast registers
     - at every request (gate on the request valid)
     - 0.414
     - none

What the changes of release 1.2 took from these rows is in the section
below, and the changes themselves are described in ``doc/plan.rst`` (Changes
for power in release 1.2).

Release 1.2
-----------

Trials
~~~~~~

The changes of release 1.2 were tried one level at a time. The partition's
power depends on the top's RTL as well, because its power virus is the
locked testbench's, which runs through the top, so a partition with the
per-partition valid bits of the top draws less with no change of its own.
Cell counts leave out the spare cells (180 in a partition, 504 at the top).
Flow setup and hold are the final stage's figures on the flow's own
extraction, at the slow corner and at the fast one, and a dash marks a
figure that was not kept. Power is sign-off's at the power virus. For the
top it is the top's own figure, which counts the register files at the
specification's figure and no partition.

=========  ================================================  =======  =====  ==============  ==========
run        change                                            cells    times  flow setup,     power
                                                                             hold SS/FF
=========  ================================================  =======  =====  ==============  ==========
part-12    release 1.1                                       23,060   1.149  +37.3, 6.2/8.7  19.803 mW
part-t7    answer registers behind clock gates, 12 ps        23,907   1.192  answer outputs  not run
           memory margin                                                     worst setup
                                                                             ends
part-t8    12 ps memory margin                               23,254   1.159  --              18.73 mW
part-t9    7 ps memory margin                                23,238   1.158  --              not run
part-t10   and setup repair on global routes without         23,218   1.157  --              not run
           buffering
part-13    part-t9 with the setup target on global routes    22,997   1.146  +34.6, 5.7/8.4  18.700 mW
           at 0 ps (10 ps)
part-t11   part-13 with leaf clusters of 60 registers        23,364   1.165  --              not run
           within 70 um
=========  ================================================  =======  =====  ==============  ==========

Part-13 is taken. Its power is read on the RTL of release 1.2, so the
1.10 mW that it saves against part-12 come from the per-partition valid
bits of the top, which keep a partition's lane capture registers quiet
in the cycles of other partitions' lanes. The memory margin cost 178 cells
(part-t9 against part-12), and the lower setup target on global routes took
241 off again: at 10 ps the repair added 163 to 308 buffers for two or
three ends a few picoseconds short, which extraction reads better anyway.
Part-t7 gated the partition's answer registers. The answer ports then
leave registers behind a clock gate, whose clock comes later, and repair
on the 343 ps output budget added about 650 cells for an estimated 0.19 mW
a copy. Larger leaf clusters in the partition (part-t11) added 367 cells.

=========  ================================================  =======  =====  ==============  ==========
run        change                                            cells    times  flow setup,     own power
                                                                             hold SS/FF
=========  ================================================  =======  =====  ==============  ==========
top-26     release 1.1                                       51,724   1.246  sign-off +28.5  46.42 mW
top-t10    valid bits per partition, response slots behind   --       --     -4.2, slews     not run
           clock gates, part-t8 views                                        over the limit
top-t11    and broadcast isolation                           --       --     +15.6, 7.9      not run
top-t12    top-t11 on part-13's views, 7 ps memory margin    54,822   1.264  --              44.60 mW
top-27     and leaf clusters of 40 registers within 50 um    53,921   1.243  +14.9, 9.3      44.14 mW
           (24 within 30 um)
top-28     top-27 with the response slots declared packed    53,594   1.236  +22.5, 9.5      44.27 mW
=========  ================================================  =======  =====  ==============  ==========

Top-28 is taken. Without isolation (top-t10) the partition pins' broadcast
nets kept switching, and the flow missed setup by 4.2 ps with slews over the
limit. The larger leaf clusters of top-27 built 901 cells fewer and saved
0.46 mW, with an insertion delay of 464.9 ps and a skew of 54.4 ps in the
flow. Top-28 differs from top-27 only in the RTL's declaration of the
lanes' response slots, which a sign-off RTL check had read as a memory with
four write clocks. Its netlist has the same 43,385 cells and gives another
layout.

Breakdown of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` on the whole sign-off runs of part-13 and top-28
from the release run of the 1.2 candidate, a clean clone of commit
3697c27 (``runs/release.rst``, Release 1.2 candidate). Rows
group the script's rows as the tables of release 1.1 did, and rows under
0.03 mW in both releases are left out. The partition's cells draw
6.700 mW against 7.803 mW, and the top's 28.271 mW against 30.411 mW.
Sign-off's ``clock_power_mw`` of the top's clock network fell from 7.407 to
6.665 mW.

.. list-table:: Partition, one copy, part-12 (release 1.1) and part-13
   :header-rows: 1
   :widths: 58 14 14 14

   * - Row
     - 1.1, mW
     - 1.2, cells
     - 1.2, mW
   * - Lane capture registers: output nets into the banks' request logic
     - 0.846
     - 453
     - 0.429
   * - Lane capture registers: internal and leakage
     - 0.430
     - (592)
     - 0.217
   * - Lane capture registers: clock pins
     - 0.409
     - 592
     - 0.209
   * - Clock tree, ungated
     - 0.948
     - 77
     - 0.949
   * - Clock tree behind clock gates
     - 0.864
     - 460
     - 0.681
   * - Clock gates
     - 0.091
     - 182
     - 0.084
   * - Bank request queues: logic
     - 0.934
     - 5,648
     - 0.913
   * - Bank request queues: flops and output nets
     - --
     - 2,412
     - 0.081
   * - Bank compare and write stage: logic, output nets, flops
     - 1.335
     - 4,619
     - 1.326
   * - Bank result queues
     - 0.331
     - 2,238
     - 0.330
   * - Bank SRAM wrapper
     - 0.264
     - 1,883
     - 0.262
   * - Answer registers (``rsp_*``): clock pins
     - 0.259
     - 248
     - 0.259
   * - Answer registers: internal, leakage, output nets and logic
     - 0.094
     - 868
     - 0.094
   * - Response steering
     - 0.126
     - 1,148
     - 0.120
   * - Hold buffers
     - 0.108
     - 692
     - 0.061
   * - Bank arbiters, clear, MBIST and port registers
     - --
     - 1,087
     - 0.077
   * - Bank view's clock power, replaced at sign-off
     - 0.592
     - 4
     - 0.594

.. list-table:: Top, top-26 (release 1.1) and top-28
   :header-rows: 1
   :widths: 58 14 14 14

   * - Row
     - 1.1, mW
     - 1.2, cells
     - 1.2, mW
   * - Broadcast registers: output nets to the partitions' pins, with their buffers
     - 4.900
     - 1,549
     - 3.683
   * - Isolation gates and other logic into the partitions' pins
     - --
     - 2,383
     - 0.364
   * - Broadcast registers: clock pins, internal and leakage
     - 0.847
     - 639
     - 0.876
   * - Clock tree, ungated
     - 4.841
     - 449
     - 4.241
   * - Clock tree behind clock gates
     - 2.372
     - 1,093
     - 2.202
   * - Clock gates
     - 0.195
     - 310
     - 0.222
   * - Response registers (merge flops): clock pins
     - 1.039
     - 992
     - 0.200
   * - Response registers: internal, leakage and output nets
     - 0.282
     - 1,154
     - 0.084
   * - Merge nets from the partitions: buffers
     - 0.035
     - 1,252
     - 0.034
   * - Lane entries and scheduler: flops, logic and output nets
     - 2.898
     - 19,467
     - 2.916
   * - CRC and home bucket
     - 0.521
     - 2,231
     - 0.524
   * - Reorder queues: write data logic, flops and buffers
     - 2.688
     - 4,023
     - 2.709
   * - Key queues: logic, flops and buffers
     - 0.969
     - 3,365
     - 1.042
   * - Input stage
     - 1.655
     - 4,209
     - 1.804
   * - Output stage
     - 2.389
     - 6,823
     - 2.432
   * - Hold buffers
     - 0.754
     - 1,951
     - 0.790
   * - Registers, TAP, MBIST and resets
     - 0.329
     - 1,828
     - 0.329
   * - Register files' views, replaced at sign-off
     - 3.671
     - 16
     - 3.810

The three changes took what their rows predicted, and little else moved:

- The partition's lane capture registers fell from 1.685 to 0.855 mW, since
  their clock gate now opens only for the two lanes that the virus sends to
  the partition, and their outputs into the request logic switch half as
  often. The gated clock tree behind them fell by 0.183 mW.
- At the top the broadcast nets fell from 4.900 to 3.683 mW and the
  isolation gates cost 0.364 mW, 0.853 mW net. The registers themselves
  still switch at every request, and each isolated field is driven along
  the spine to the gates in front of each partition's pins.
- The response registers' clock pins fell from 1.039 to 0.200 mW.
- The top's ungated clock tree fell from 4.841 to 4.241 mW with the larger
  leaf clusters of top-27, and the gated one from 2.372 to 2.202 mW.

The input stage and the key queues rose by 0.149 and 0.073 mW, which no
change of release 1.2 aimed at. We did not trace the rise further.

In the partition's clock pin rows a flop's internal and leakage row shows
its cells in parentheses, because the cells are counted in the clock pin
row.
