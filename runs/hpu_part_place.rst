Partition placement: setup repair at placement
==============================================

Runs part-1 to part-4 in ``runs.csv`` place the synthesized ``hpu_part`` at
full size (139.536 x 90.180 um, four banks, scan flops in) with
``flow/hpu_part``. Figures are at the slow corner with the constraints' 5%
derates and 28 ps setup uncertainty, on ideal clocks. Hold on ideal clocks is
shown for completeness only and is repaired after the clock tree.

Failing paths
-------------

Part-1 (first netlist, 3,569 flops) missed by 61.9 ps. The worst path was the
BIST compare of a bank wrapper, where one pattern bit fans out to every bit of
the 128-bit compare through a chain of small buffers::

  g_bank[2].u_bank.u_ram.compare_data[0]/QN   (SDFHx3)      112.0  112.0
  rebuffer309/Y    (BUFx2, fanout 14, slew 154 ps)          104.4  216.4
  _28234_/Y        (INVx4, fanout 26)                        83.8  300.2
  rebuffer310/Y    (INVx2, fanout 18)                       124.9  425.1
  ...
  g_bank[2].u_bank.u_ram.segment_mismatch[7]/D                     938.3
  slack (VIOLATED)                                                 -61.9

Part-2 (netlist with 3,617 flops) missed by 80.8 ps, TNS -1,026 ps, on the
path from lane select through arbitration into the bank's request
registers::

  part_id_q[0]/QN                                            80.8   80.8
  ... lane select and arbitration, 12 cells                        505.1
  _23315_/Y        (OA332x1)                                 91.2  596.3
  _23316_/Y        (OA331x1, 12.2 fF)                       131.0  727.3
  _23318_/Y        (AO32x1, 8.2 fF)                         128.4  855.7
  g_bank[2].u_bank.compare_request[48]/D                           949.9
  slack (VIOLATED)                                                 -80.8

Diagnosis
---------

Neither path is too deep for the cycle. Both lose their time in drive
strength: x1 gates drive 8 to 12 fF of wire across a pin channel, and the
fanout of the compare pattern is buffered by slew alone, with no regard to
timing. The timing-driven global placement sizes a few cells, and design
repair fixes only slew and load limits, so the stage left these drivers as
synthesis chose them. The congestion estimate showed no overflow in either
run, and the picture showed the bank logic in its pin channels as planned,
so the floorplan was not the cause.

Fix
---

The placement stage now runs a setup repair (``repair_timing -setup``) on
ideal clocks between design repair and detailed placement. It resized about
10,000 cells (most of them to LVT, SLVT stays at 6 to 7% of cells) and
rebuilt 188 small cones of logic. Part-3 is the same netlist as part-2 with
this change; part-4 is the next netlist, whose inferred clock gates now take
``scan_en`` on SE.

=======  =========  =========  ========  =======  ======  ===========
run      WNS (ps)   TNS (ps)   slack     cells    area    utilization
=======  =========  =========  ========  =======  ======  ===========
part-1   -61.9      -146.0     -61.9     18,234   2,908   57.7%
part-2   -80.8      -1,026.5   -80.8     18,779   2,948   57.6%
part-3   0.0        0.0        +51.9     19,040   2,977   58.2%
part-4   0.0        0.0        +42.1     18,976   2,968   58.0%
=======  =========  =========  ========  =======  ======  ===========

The worst path of part-4 runs from ``core_rst_n`` into a bank's compare
register (+42.1 ps); the paths from lane select to the request queues follow
at +56 ps. The arbitration to the far bank (bank 0, 97 um from the bus pins)
has +118 ps to its address and enable pins.

Not checked
-----------

These are placement figures on ideal clocks with estimated wires. Clock tree,
routing, extracted parasitics, the fast corner and the shift and mbist modes
have not been run. Hold (-6.9 ps, slow corner, ideal clocks) is left to the
repair after the clock tree. The bank SRAM has a typical view only, derated by
10% in the constraints, so every path through it is an estimate.
