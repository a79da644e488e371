Top sign-off: run hpu_full
==========================

The whole sign-off of ``hpu`` ran on the layout of run top-10 (12 um central
channel, final DEF and GDS with the GDS of partition run part-9 under each of
the four instances) and on the synthesized netlist of 06:40, with
``signoff run signoff/hpu.toml -j 8 --out build/signoff/hpu_full``. It took
67 minutes. The partition entered by its routed views and GDS, which its own
whole run had judged just before.

::

  SIGNOFF FAIL hpu (not signed off): 10 passed; failed: equiv, power, corners,
  parasitics, sdc, constrained, exceptions; open: gatesim, rtl, structure,
  crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The seven failed checks failed only on their pending rows, which said that
no layout existed; each of them passed otherwise, and the rows are gone.

Figures
-------

===============================  ==========  ==========  ==========
figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup slack, func and mbist      +38.5 ps    +175.9 ps   +229.0 ps
hold slack, func and mbist       +15.6 ps    +13.2 ps    +8.4 ps
hold slack, shift                -433.2 ps   -335.5 ps   -278.6 ps
setup slack, shift               +3.26 ns    +3.46 ns    +3.57 ns
core_clk mean arrival            549.5 ps    402.8 ps    319.2 ps
===============================  ==========  ==========  ==========

===============================  ====================================
figure                           value
===============================  ====================================
placed cells                     73,643 (40,851 logic cells in synthesis)
utilisation (cells, taps, macros) 87.9%
wire length                      813,232 um, none on M8 and M9
power at the power virus         143.1 mW (110.4 mW in the macros)
static IR drop                   14.42% (101 mV) VDD, 11.86% VSS
router markers                   2,752
DRC markers judged               439, on 172 of 858 windows
clock-pin slew                   23.4 ps
===============================  ====================================

IR drop on the bump sources (R11)
---------------------------------

This is the first IR run of the top on the bump array: 135 source points a
rail, nine along each bump's 16 um footprint on its own M9 strap. The drop
is seven times the top's 2% share::

  fail drop/VDD: 14.424 % (at most 2), 101 mV at u_reorder_queue[4].u_macro (315.976, 143.688)
  fail drop/VSS: 11.855 % (at most 2), 83 mV at hold39756 (17.091, 138.78)

Both worst points lie at the ends of the spine, where the register files
and the densest rows sit between the outer bump columns (x = 25 and 275 um)
and the die edges (0 and 323 um). The figure rests on the partition's own
power and on 1.0 mW for each register file, so it is an estimate. The share
between the levels in the plan (2.0% top, 0.4% partition) is not met by this
grid, and the M5 to M7 straps of the spine have not been sized against it.

Failing items and causes
------------------------

=====================  ========================================================
check                  cause
=====================  ========================================================
routing, drc, lvs      the detailed route did not close (405 shorts left), at
                       the channel mouths and beside the ``in_*`` ports
ir                     the grid below M8 against 143 mW (above)
slack                  shift-mode hold only: the flow repairs on the
                       functional clocks, so ``u_regport.request`` into the
                       core's synchronizer (13 endpoints, -433 ps) and the
                       ``rp_rdata`` outputs (34, -314 ps) are not padded for
                       ``tck`` on both roots
clocks                 one port register 51.5 ps from the mean at SS, against
                       47.15 ps
electrical             ten ports meet logic without a buffer
rtl, gatesim           the layout's netlist (06:40) is older than the TAP and
                       MBIST RTL (07:04)
structure, crossings   RTL and configuration items: unread ``rp_wdata`` bits,
                       the core reset state crossing, reset fan-out
levels                 the partition's GDS has no passing run of its own
record                 the run was made without ``--record``
=====================  ========================================================

Not checked
-----------

Flat timing across the levels was not run; the partitions were timed by
their Liberty views. The extractor of the router refused the final layout
because of the shorts, so the flow's own final timing was on placement
estimates, and only sign-off's extraction gave the figures above. The central
channel is 0.096 um wider than the specification allows.
