Top power by part and IR drop of both levels
============================================

Power
-----

Sign-off's power of the top at the power virus rose from 143.1 mW (top-10) to
266.3 mW (top-18), 235.3 mW of it in macros, where the plan expected about
141 mW from four partitions at about 31 mW and sixteen register files at
1.0 mW. We read the power check's instance table (``power/instances.tsv``)
and its notes on top-18:

- Each partition counts with the power of its own sign-off run, 31.28 mW of
  part-9. That figure itself held each bank SRAM at 6.0 mW: 3.0 mW from the
  kit's view and the specification's 3.0 mW of macro power on top.
- Each register file counted 6.89 mW: 5.89 mW from the kit's view and the
  specification's 1.0 mW of macro power on top.

The kit's views of both memories charge 1.345 pJ on the rising and on the
falling edge of each clock pin (``rclk`` and ``wclk`` of the register file,
``clk`` of the bank), whether or not the memory is accessed, and sign-off
adds the macro power of the specification's limits to each instance. Every
memory was therefore counted twice, once by a placeholder of the kit that
does not depend on the access and once by the specification's model, which
already assumes an access in every cycle.

Sign-off now reads the kit's memory views with their internal power groups
removed (``scripts/macro_power_view.py``, written into ``build/macros/`` by
``make macro-views`` before each sign-off run). Timing arcs and leakage stay
the kit's, so each memory counts with its leakage and the specification's
macro power.

.. list-table:: Power at the power virus, TT, by part
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - top-18 / part-9
     - top-22 / part-10
     - note
   * - Four partitions, each its own run
     - 4 x 31.28 mW
     - 4 x 19.89 mW
     - banks 4 x 3.15 mW in part-10, 0.15 mW of it from the view
   * - Sixteen register files, views
     - 16 x 5.89 mW
     - 16 x 0.19 mW
     - leakage and pin switching
   * - Sixteen register files, macro power
     - 16 x 1.0 mW
     - 16 x 1.0 mW
     - specification
   * - Top cells
     - 30.9 mW
     - 29.1 mW
     -
   * - Total
     - 266.3 mW
     - 127.6 mW
     - top-23 also 127.6 mW

Each partition's figure is taken from its own run, which drives the four
banks of ``u_part0`` with a read in every cycle (review case S5), so the top
counts all four partitions at the highest bank duty that the design allows.
The figures of the register files and banks rest on the specification's
macro power and the kit's typical-only views, and are estimates.

IR drop
-------

Static drop at the power virus, as sign-off computes it, and at 1.25 times
that power, which scales a static drop linearly. The specification shares
its limit between the levels (doc/plan.rst, Power).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level, run
     - At virus power
     - At 1.25 x
     - Worst point
   * - Top, top-18 (before)
     - 2.12% VDD, 2.57% VSS
     - 2.65%, 3.22%
     - register file columns at the spine ends
   * - Top, top-22
     - 1.02% VDD (7.11 mV), 0.97% VSS (6.82 mV)
     - 1.27%, 1.22%
     - a clock buffer of the east tap (290.3, 156.3 um) and a delay stage
       at the west end (43.5, 133.9 um)
   * - Top, top-23
     - 0.95% VDD (6.66 mV), 0.99% VSS (6.95 mV)
     - 1.19%, 1.24%
     - a hold cell at the west end (17.1, 155.8 um) and the same delay
       stage (43.5, 133.9 um)
   * - Partition, part-10
     - 0.193% (1.35 mV)
     - 0.241%
     - a bank clock buffer (38.6, 6.5 um)
   * - Sum of the levels, top-23 and part-10
     - 1.19%
     - 1.48%
     - against 2.4% and 3.0%

Two changes brought the top within its share. The corrected memory power
took 94 mW off the register files, which sit in the hottest columns at the
spine ends, and 45 mW off the partitions. The die grew to 266.760 um with
the taller partitions, so a sixth row of bumps fits on the 50 um pitch and
the grid is fed at 189 points of each rail on M9 (42 bumps) instead of 162
and 153 (35 bumps). The grid itself is unchanged from top-18.

The IR maps at 1.25 times the power are ``runs/hpu_ir_vdd.png``,
``runs/hpu_ir_vss.png`` (top-23, worst 1.19% and 1.24%, scale to the top's
2.5% share), ``runs/hpu_part_ir_vdd.png`` and ``runs/hpu_part_ir_vss.png``
(part-10, worst 0.236% and 0.241%, scale to the partition's 0.5% share),
written by ``make ir-maps`` from the sign-off runs of those layouts. On the
top the drop is spread along the spine, without the hot columns at its ends
that top-18 had. The current density is not
judged by sign-off, and we did not check it.
