Synthesis cell counts
=====================

Both levels are synthesized by the project's synthesis script at the slow
corner, RVT first with LVT mixed in, every RTL register kept under its own
name. The top is synthesized with the partition as a black box, so its count
holds only its own cells. Register counts are the flops of the register
report, clock gates included among the cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - Estimate in the plan
   * - ``hpu_part``
     - first synthesis, queue depth 4
     - 19,434
     - 3,691
     -
     - about 20,000
   * - ``hpu``
     - first synthesis
     - 40,792
     - 11,119
     -
     - about 17,000
   * - ``hpu_part``
     - queue depth 8, after the timing fixes of the placement runs
     - 20,067
     - 4,841
     - 8,579.6
     - about 20,000
   * - ``hpu``
     - the same RTL
     - 40,889
     - 11,151
     - 46,606.2 (with the four partitions' views)
     - about 17,000

The partition lands on the plan's estimate once the queue depth is set (see
the queue depth record). The top is 2.4 times the plan's 17,000 cells. Its
registers follow from the architecture: 64 in-flight entries of about 84
bits, the per-vector flags, the response capture flops of four partitions,
the broadcast registers and the output skid hold about 9,000 of them, and
the flops of ASAP7 have only an inverted output, which adds about 7,000
inverters. The specification's size limit for the top is 34,000 cells, and
the sign-off size check allows a synthesized netlist of up to 1.5 times that
(51,000 cells), which the top meets. Placement adds about 20,000 buffers at
the top, most of them for the fan-out of wide selects across the spine.
