Bank queue depth
================

The plan leaves ``BANK_QUEUE_DEPTH`` between 2 and 8 and sizes the partition
at about 20,000 cells. We synthesized ``hpu_part`` at every depth from the
same RTL (commit ad57add with only the parameter's default changed) with the
project's synthesis script and ``constraints/hpu_part_func.sdc``, two threads.
Cells are all cells of the netlist, registers are the flops of
``registers.tsv``.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Worst slack before layout repair
   * - 2
     - 15,534
     - 3,113
     -
   * - 3
     - 15,895
     - 3,405
     -
   * - 4
     - 17,268
     - 3,687
     - -13.4 ps
   * - 5
     - 17,716
     - 3,985
     - -33.8 ps
   * - 6
     - 18,544
     - 4,269
     - -15.4 ps
   * - 7
     - 19,388
     - 4,553
     - -6.2 ps
   * - 8
     - 20,067
     - 4,841
     - -25.2 ps

The throughput model gives 5.42 probes per cycle on absent keys at depths 2,
4 and 8 (``python3 model/throughput.py``, seed 1, 20,000 vectors), because
the 64-entry in-flight window binds long before the bank queues do. Depth
therefore does not move throughput on uniform keys, and we set it by size:
depth 8 comes nearest 20,000 cells (67 over), so ``BANK_QUEUE_DEPTH`` is 8.

The pre-repair slacks move by a few tens of picoseconds between depths in
both directions, since synthesis spends spare time on area. Placement repair
removed such misses at depth 4 (run part-4); depth 8 is judged at the next
partition placement.
