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
