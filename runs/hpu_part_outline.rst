Partition outline at 54% of its final cells (part-10)
=====================================================

Cause
-----

The partition outline of part-9 (153.360 x 90.180 um) was sized at 54% of
the synthesized cell area with scan flops, 3,428 um2. Placement repair, the
clock tree and hold repair took the final layout to 3,912 um2, which the own
layout check read as 61.6% of the rows, against 54% within 4 points.

We counted part-9's 1,568 hold cells by where their chain starts and ends
(the final netlist, traced through the hold cells):

- 706 on the bus inputs, whose minimum input delay was 0 ps at the mean
  clock arrival, although every bus input is launched by a flop of the top.
- 385 between scan neighbours (a flop's output into the next flop's scan
  input), 455 inside the logic or at the outputs, 22 on the slow and scan
  inputs.

All 1,568 hold cells take 118 um2, 3% of the cells, so removing them could
not bring the layout from 61.6% to 54%. The outline itself had to grow.

Fix
---

- **Input minimum delay.** Flat timing of layout top-18 at FF put the
  earliest change at any partition input 73 ps after the partition's mean
  clock arrival (bc_row[10] of u_part3, from a scratch session on
  sign-off's FF parasitics). The bus and slow inputs now take a minimum input
  delay of 40 ps, which leaves 33 ps for a top flop clocked ahead of the
  mean on a new layout. The partition's sign-off configuration states the
  same budget (input_ns = [0.04, 0.6]), and the flat hold check confirms it
  on each final pair of layouts.
- **Outline.** The width stays at 153.360 um, which the four banks, their
  pin channels and the 840 bus pins on the spine edge set. The height grows
  from 90.180 to 95.850 um (355 rows), which puts part-9's final cell area at
  54% of the rows and the outline at 1.60:1, the plan's aspect. The die area
  is 14,700 um2 against the specification's goal of 15,000 um2.
- **Tree skew.** The partition's clock tree is now built with a 30 ps skew
  bound. The tree builder reported 20.7 ps of skew among the registers, and
  59.4 ps by the timer with the OCV derates.
- **Pins at the channel mouth.** The bus pins spread over the inner 45% of
  the spine edge (35% before), and both pin groups keep 4 um clear of the
  corner at the mouth of the central channel (1 um before), for the top's
  route there (record Top route).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - part-9
     - part-10
   * - Outline
     - 153.360 x 90.180 um
     - 153.360 x 95.850 um
   * - Cells, final
     - 25,229
     - 25,445
   * - Cell area, final
     - 3,912.2 um2
     - 3,897.6 um2
   * - Utilization, placement (floorplan check)
     - 58.0%
     - 49.6%
   * - Hold cells, final
     - 1,568 (118 um2)
     - 1,386 (82 um2)
   * - of them on the bus inputs
     - 706
     - 553
   * - of them between scan neighbours
     - 385
     - 651
   * - Setup and hold, flow's final report (slow, fast)
     - +44.2 ps, +8.3 ps
     - +46.3 ps, +4.5 ps

The bus inputs still take 553 hold cells with a 40 ps minimum delay, and the
cells between scan neighbours rose from 385 to 651. Both follow the spread of
the partition's registers behind its clock pin, 33 ps at the slow corner and
28 ps at the fast one (the views step of part-10), against which the input
minimum delay and a scan neighbour's clock to output are held. We did not
trace them further, because together they take 2% of the cells.

The sign-off run and the own checks of part-10 are in
``runs/hpu_part_signoff.rst`` and ``runs/own_checks.rst``.
