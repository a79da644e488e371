Top sign-off
============

Top-30 with setup uncertainty at the register files' clock pins
---------------------------------------------------------------

The constraints now give each register file's clock pin ``-setup 28``
beside its ``-hold 15`` (commit f55aeaf). The layout flow's timer had
applied the clock's 28 ps of setup uncertainty at these pins before, and
``make`` rebuilt the top on the rebuilt partition with top-30's figures:
54,206 placed cells (spares left out), 804,913 um of wire and 925,052 vias.
Top-30's own files were not kept, so its DEF was not compared bit for bit.

The first whole run, ``make signoff-hpu`` in the working tree at commit
e3ea761, was started before the partition's own run had ended. It failed
the levels check ("no run of its own has judged this GDS") and, with the
partitions' power left out (44.38 mW), the record comparison. Every other
check passed. The release-bar run in a clean clone at commit 74add24
(``runs/release.rst``, section After release 1.3) ran the levels in order
and ended::

  SIGNOFF PASS hpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, the levels check and the record comparison (23 of 23 figures)
passed. Its figures are top-30's in the table below: setup +27.6 ps at SS,
hold +31.4 ps (SS) and +6.3 ps (FF), skew 60.7 ps, IR drop 0.97% VDD and
1.03% VSS, 119.49 mW, 1.2498 placed cells per synthesized, 0 router
markers and 0 judged DRC markers in 179 of 891 windows, mutants 29 of 30
and control 18 of 20.

The sign-off timer takes a pin's uncertainty in place of its clock's, so
with ``-hold`` alone at these pins it times the register files' setup with
no uncertainty. The worst register file input now reads::

  u_key_queue[0].u_macro/raddr_in[5]  setup +28.7 ps (func, SS), from g_lane[0].u_lane.entry_state[0][1]$_SDFFE_PP0P_/QN

The top's worst setup stays the read path out of ``u_key_queue[6]``
(+27.6 ps). The register files' setup times come from their typical view
and take no margin beyond the 28 ps. Over the kit's plain flops the setup
time grows from the typical view to the slow one by up to 14.3 ps at slews
up to 160 ps and by up to 20.4 ps at 320 ps, so the worst input keeps 8.3 ps
beyond the largest of these.

Layout top-30
-------------

Top-30 is the top of release 1.3 on the part-15 partitions. Its RTL and
flow are top-29's, and it was synthesized and laid out again because the
partition's timing views changed: part-15's own sign-off gives its
registers a mean clock arrival of 185 ps at SS, against part-14's 230 ps.
The record run
``make signoff-hpu SIGNOFF_FLAGS=--record`` ran in the project's working
tree at commit 9fbc977, after part-15's own record run, with only the
partition's sign-off record changed, and took 77 minutes::

  SIGNOFF PASS hpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run in a clean clone at commit f26b311 rebuilt the same final
DEF bit for bit and ended ``SIGNOFF PASS hpu`` (29 passed, the record
comparison and the levels check included, lock not applicable in that
clone; ``runs/release.rst``, Release 1.3).

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +27.6 ps (func, SS, ``u_key_queue[6]`` read
                          data into a lane entry's bucket); hold +31.4 ps
                          (SS) and +6.3 ps (FF) over func, shift, capture
                          and mbist, the worst at FF at ``raddr_in[4]`` of
                          ``u_key_queue[1]`` with the 7 ps margin
clocks        pass        mean arrival 414 ps (SS), skew 60.7 ps, port skew
                          29.3 ps (func), clock slew 31 ps
electrical    pass        worst slew 267 ps at a top cell's input (SS),
                          limit 320 ps
routing       pass        0 router markers, 804,913 um of wire, 925,052 vias
drc           pass        0 judged markers in 179 of 891 windows
ir            pass        0.97% VDD and 1.03% VSS (7.23 mV), limit 2%
power         pass        119.49 mW at the power virus (TT), each partition
                          at its own run's 18.78 mW
mutants       pass        29 of 30 caught, control 18 of 20
goals         pass        cells 1.2498 times synthesis (at most 1.30); power
                          119.49 mW (at most 122); top cells 24.96 mW (at
                          most 26.74)
levels        pass        the partition's verdict is PASS
============  ==========  ==================================================

Against top-29, setup rose from +26.7 to +27.6 ps, hold at FF from +1.3 to
+6.3 ps, and the IR drop fell from 1.41% to 0.97% at VDD. The die's power
fell by 0.44 mW, since each partition draws 0.10 mW less. The top's placed
cells rose from 53,415 to 54,206 (spares left out) against 43,373
synthesized cells. The tree stage ended with 340 cells fewer than top-29's,
but the repair on global routes added 1,095 cells against 642 (374 hold
cells against 152, and 696 setup repair buffers against 490), and in the
second round of the ECO stage the setup repair on extracted wires put 636
buffers on three ends that sizing had left 10.8 ps short in all, where
top-29's ECO stage added five cells. The top still meets its goal of 1.30,
and the growth record by cause (``runs/hpu_cell_growth.rst``) is top-29's.
The fall of the IR drop was not traced, as its rise in top-29 was not.

Layout top-29
-------------

Top-29 is the top of release 1.3 on the part-14 partitions: release 1.2's
RTL with the merged duplicate's hit taken from the source's failure flag,
and the mends of the mode sequencer and the register acknowledge word
(``runs/port_defects.rst``). Its flow is top-28's with an escalating route
cleanup and a test mode hold pass on the routed wires after the ECO stage
(``flow/hpu/eco_test.tcl``). The record run
``make signoff-hpu SIGNOFF_FLAGS=--record`` ran in the project's working
tree at commit 6fda961, after part-14's own record run, and took 77
minutes::

  SIGNOFF OPEN hpu (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check is open because the partition's verdict is OPEN (its cell
count goal, ``signoff/pending``). Every other check passed.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +26.7 ps (func, SS, ``in_valid`` to the
                          input stage's clock gate); hold +30.6 ps (SS) and
                          +1.3 ps (FF, ``in_key[130]`` into the input
                          register, against the port budget); shift and
                          capture hold at FF +5.1 ps
electrical    pass        worst slew 260 ps at SS, limit 320 ps
ir            pass        1.41% VDD and 1.19% VSS (9.86 mV), limit 2%
power         pass        119.93 mW at the power virus (TT), each partition
                          at its own run's 18.87 mW
drc           pass        0 judged markers in 179 of 891 windows
mutants       pass        29 of 30 caught, control 18 of 20
goals         pass        cells 1.231 times synthesis (at most 1.30); power
                          119.93 mW (at most 122); top cells 24.87 mW (at
                          most 26.74)
levels        open        follows the partition's OPEN verdict
============  ==========  ==================================================

The first record run of top-29, before the test mode hold pass, failed
slack on one path in shift and capture at FF: -4.3 ps from
``u_regport.request_data[2]`` to ``u_regs.access_data[2]``, a crossing
between the register and core trees that the flow's extraction read at
+10.9 ps. The pass added two hold buffers and that run was stopped. Against
top-28, setup fell from +32.4 to +26.7 ps, hold at FF from +5.4 to +1.3 ps,
and IR drop rose from 0.87% to 1.41% at VDD; the power rose by 0.86 mW, of
which 0.68 mW in the four partitions. The rise of the IR drop was not
traced.

Layout top-28
-------------

Top-28 is the top of release 1.2 on the part-13 partitions: the RTL with a
request valid bit for each partition, broadcast isolation and response
slots behind clock gates (``doc/plan.rst``, Changes for power in release
1.2), 7 ps of hold uncertainty at the register files' clock pins, and leaf
clock clusters of 40 registers within 50 um (``runs/power_breakdown.rst``,
Release 1.2). Its whole run was part of the release run's
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
3697c27 (``runs/release.rst``, Release 1.2 candidate)::

  SIGNOFF FAIL hpu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The record check failed on figures that release 1.2 moved (power, cell
area, synthesized cells, excepted endpoints) and on the new goal figure,
which the record did not hold yet. The levels check failed because the
partition's run did. Every other check passed.

The release run of release 1.2, a clean checkout of commit 8023134 against
the renewed record (``runs/release.rst``, Release 1.2), rebuilt the same
final DEF bit for bit and ended::

  SIGNOFF PASS hpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those below.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +32.4 ps (SS, ``out_ready`` into the output
                          skid gate), hold +28.0 ps (SS) and +5.4 ps (FF)
                          over func, shift, capture and mbist, the worst
                          hold on a lane's scan path; at the register
                          files' inputs hold +10.5 ps (FF, ``wdata_in[48]``
                          of ``u_key_queue[2]``) and +94.3 ps (SS) with the
                          7 ps margin
clocks        pass        mean arrival 441 ps (SS), skew 53.2 ps, port skew
                          25.1 ps, clock slew 30 ps
electrical    pass        worst slew 276 ps at a spine cell's input (SS),
                          limit 320 ps
routing       pass        0 router markers, 794,813 um of wire, 858,826 vias
drc           pass        0 judged markers in 179 of 891 windows
power         pass        119.07 mW at the power virus, the top's cells
                          24.46 mW
ir            pass        0.87% VDD, 0.95% VSS, share 2.0%
mutants       pass        29 of 30 mutants, 18 of 20 control mutants
goals         pass        power 119.07 mW (at most 122); the top's cells
                          24.46 mW (at most 26.74); cells 1.2359 times
                          synthesis (at most 1.30); die area 86,085 um2 and
                          the bench figures
============  ==========  ==================================================

The register files' input slacks are read from the slack check's own table
of endpoints, as is the setup of the per-partition valid flops, +100.3 ps
on a path from a key queue's read data through the CRC (``bc_valid`` of
lane 1). Against top-26 the placed cells rose from 52,192 to 54,098
(spares included), with 1,841 more cells from synthesis, setup rose from
+28.5 to +32.4 ps and hold from +2.5 to +5.4 ps. The die draws 6.55 mW
less, 4.40 mW of it in the four partitions and 2.15 mW in the top.

Layout top-26
-------------

Top-26 is the top of release 1.1 as now stated, on the part-12 partitions:
top-25's flow with the router's noise cures off from placement on, a
placement density of 0.55, slew margins in design repair, and an ECO in up
to four rounds that routes detoured nets again and keeps 12 ps of setup
(``runs/power_recovery.rst``, where it was built first as top-t9). It is
bit for bit that layout. Its whole run was part of the release run's
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
(``runs/release.rst``)::

  SIGNOFF OPEN hpu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the command passed, the levels check too, since part-12
passed. The goals check is open on the die's power at the power virus,
125.62 mW against 122 mW, which ``signoff/pending`` lists with its
attempts. The cell count passes at 1.2456 times synthesis.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +28.5 ps (SS), hold +2.5 ps (FF) over func,
                          shift, capture and mbist; worst setup from a lane
                          into a reorder queue's write data, worst hold from
                          the input row into a key queue's write data
clocks        pass        mean arrival 431 ps (SS), skew 57.6 ps, port skew
                          31.4 ps, clock slew 24 ps
electrical    pass        worst slew 264 ps at ``u_part2/bc_bucket[36]``
                          (SS), limit 311 ps there
routing       pass        0 router markers, 802,010 um of wire, 922,821 vias
drc           pass        0 judged markers in 179 of 891 windows
lvs           pass        0 shorts and opens
power         pass        125.62 mW at the power virus
ir            pass        0.94% VDD, 0.95% VSS, share 2.0%
mutants       pass        96.7% of all mutants, 90% of control mutants
goals         open        power 125.62 mW (at most 122); cells 1.2456 times
                          synthesis (at most 1.30), die area 86,085 um2 and
                          the bench figures pass
============  ==========  ==================================================

Against top-25 the placed cells fell from 64,265 to 52,192 (spares
included), setup rose from +25.3 to +28.5 ps and hold fell from +6.8 to
+2.5 ps. The top's own cells and register files draw 46.4 mW against
48.5 mW, and the die 2.26 mW less.

Layout top-25
-------------

Top-25 is the top of release 1.1 on the part-11 partitions: the same RTL as
top-23, tie cells shared within 10 um, the scan chains stitched again after
the clock tree, 576 spare cells, and a test stage that repairs hold with the
capture constraints (``runs/cell_recovery.rst``,
``runs/scan_order_spares.rst``, ``runs/capture_mode.rst``). Its whole run
took 62 minutes, most of it in the exception audits of the four modes::

  signoff run signoff/hpu.toml -j 8 --record
  SIGNOFF FAIL hpu (not signed off): 27 passed; failed: goals; open: levels

Every check of the command passed. The goals hold the project's own
targets for this release, and two of them miss: the die's power at the
power virus, 127.88 mW against 122 mW, and the cell count, 1.5336 times
synthesis against 1.30. Both are rows of ``signoff/pending`` with their
causes, the cell count since this run and the power after it, so a later
run reads the check as open. The levels check is open because the
partition's own run (part-11) is open on its cell count.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +25.3 ps (SS), hold +6.8 ps (FF) over func,
                          shift, capture and mbist; worst setup from
                          ``out_ready`` into the output clock gates
clocks        pass        mean arrival 446 ps (SS), skew 59.5 ps, port skew
                          30.3 ps, clock slew 25 ps
electrical    pass        worst slew 249 ps at ``output_buffer_512/A`` (SS),
                          limit 320 ps
routing       pass        0 router markers, 807,149 um of wire, 993,058 vias
drc           pass        0 judged markers in 179 of 891 windows
lvs           pass        0 shorts and opens
power         pass        127.88 mW at the power virus
ir            pass        0.93% VDD, 0.95% VSS, share 2.0%
mutants       pass        96.7% of all mutants, 90% of control mutants
goals         fail        power 127.88 mW (at most 122), cells 1.5336 times
                          synthesis (at most 1.30); die area 86,085 um2 and
                          the bench figures pass
============  ==========  ==================================================

Against top-23 the setup slack fell from +40.3 to +25.3 ps, on the
``out_ready`` path into the output clock gates, and hold rose from +4.8 to
+6.8 ps. The power rose by 0.27 mW. Switching power grew by 0.38 mW, with
27 mm more wire (the flop-to-flop wires of the scan chains grew by about
11 mm), while the cells removed were mostly hold and tie cells with little
activity.

Layout top-23: SIGNOFF PASS
---------------------------

Top-23 is the top on the part-10 partitions, with the output register, the
copied BIST controls, a buffer at every output port, SLVT clock buffers and
the flow's fixes from top-22 below. Its whole run::

  signoff run signoff/hpu.toml -j 8 --record
  SIGNOFF PASS hpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 42 minutes. The partition entered by the views and GDS of part-10,
whose own run had passed (``runs/hpu_part_signoff.rst``).

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +40.3 ps, hold +4.8 ps over func, shift and
                          mbist at SS, TT and FF; worst setup into a reorder
                          queue's write data
clocks        pass        mean arrival 424 ps (SS), skew 56.6 ps, port skew
                          27.3 ps
electrical    pass        worst slew 247 ps at ``u_part0/test_mode`` (SS),
                          limit 320 ps
routing       pass        0 router markers, 779,947 um of wire, 914,357 vias
drc           pass        0 judged markers in 179 of 891 windows
lvs           pass        0 shorts and opens
power         pass        127.6 mW at the power virus (``runs/hpu_power_ir.rst``)
ir            pass        0.95% VDD, 0.99% VSS, share 2.0%
mutants       pass        96.7% of all mutants, 90% of control mutants
goals         pass        die area 86,085 um2, at most 87,500 um2
============  ==========  ==================================================

Layout top-22 and the fixes it led to
-------------------------------------

Top-22 had the same design as top-23 with the flow of before. Its whole run
ended ``SIGNOFF FAIL hpu (not signed off): 27 passed; failed: slack,
electrical``::

  fail slew/func/SS: 16 pins over; worst u_part0/test_mode 0.3584 ns (at most 0.32)
  fail hold/func/FF: -0.005436 ns (at least 0), scan_in[16] to
  u_regs.access_address[6]$_DFFE_PP_/SI; 1 of 26069 endpoints miss

- ``test_mode``. The placement stage released the port buffers for its
  design repair and lifted the case on ``test_mode``, but the placement's
  wire estimate saw no miss, so the kept port buffer still drove all 20
  loads. The ECO stage now checks the slew on the extracted wires with the
  case lifted, and on top-23 it read -11.6% of headroom, resized one cell
  and inserted one buffer: 247 ps in sign-off.
- Hold on ``scan_in[16]``. The path from the port to the first flop of its
  chain had one hold cell and read +4.1 ps in the flow's extraction against
  -5.4 ps in sign-off's. Hold repair on global routes now aims at the full
  10 ps margin (940 cells on top-23 against 163), and the ECO stage repairs
  every end under 5 ps: +4.8 ps in sign-off.

Top-21 was stopped early. Its structure check found 517 ports driven twice,
because the first version of the output port buffers moved each port to a
new net and left the driver on the net that carries the port's name
(``flow/port_buffers.tcl`` now keeps the port on its net).

Layout top-10: run hpu_full
---------------------------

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
utilisation, taps and macros     87.9%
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

Second whole run: layout top-18
===============================

The second whole sign-off of ``hpu`` ran on layout top-18, synthesized from
the RTL of commit a3337cb, with the GDS of partition run part-9 under each
instance, after the partition's own whole run had passed again on that GDS.
It was made with ``signoff run signoff/hpu.toml -j 8 --record`` and took 47
minutes::

  SIGNOFF FAIL hpu (not signed off): 23 passed; failed: clocks, electrical;
  open: routing, ir, drc, lvs; not applicable: frozen, antenna, rebuilt,
  faults, record

The check ``clocks`` failed only on a pending row whose item now passes
(port skew 23.1 ps against 47.15 ps); the row is gone.

===============================  =================  =================
figure                           top-10 (hpu_full)  top-18
===============================  =================  =================
setup slack, SS                  +38.5 ps           +17.9 ps
hold slack, all modes            -433.2 ps (shift)  +1.9 ps (FF)
core_clk mean arrival, SS        549.5 ps           554.0 ps
clock skew, SS                   not recorded       56.5 ps
power at the power virus         143.1 mW           266.3 mW
static IR drop, VDD              14.42%             2.12% (14.9 mV)
static IR drop, VSS              11.86%             2.57% (18.0 mV)
router markers                   2,752              63
DRC markers judged               439                10
LVS shorts                       248                27
===============================  =================  =================

Of the 266.3 mW, 235.3 mW is in the macros (partitions and register
files), against 110.4 mW of 143.1 mW in the first run, so the two IR figures
are not at the same power. We have not traced where the macros' figure
changed between the runs. The IR maps at 1.25 times the
power (``make ir-maps``, ``runs/hpu_ir_vdd.png`` and ``runs/hpu_ir_vss.png``)
show the drop highest in the pin channels between the register file columns
at both ends of the spine.

Items that stay open, each a row of ``signoff/pending``:

- **routing, drc, lvs.** All at the mouth of the north channel (x 165 to
  175 um, y 158 to 163 um), where the route stage left 82 violations and the
  ECO's single round of rerouting 63.
- **ir.** 2.12% and 2.57% against 2%.
- **electrical.** ``test_mode`` reaches the partitions at 448 ps of slew
  against 320 ps, behind a port buffer that the repairs left alone, and
  ``scan_out[8]`` and ``scan_out[12]`` leave the partitions with no buffer at
  the port.

Route cleanup after the run (top-19)
------------------------------------

The ECO stage now reroutes the nets of the router's last violations for up
to three rounds. On the routed database of top-18 the rounds went from 82 to
63, 6 and 0 violations, and the extracted slack of the stage is +10.7 ps
setup and +6.6 ps hold. That layout is run top-19. Sign-off's routing and
LVS checks alone (``--only routing,lvs``) find nothing on it: the only items
that fail are the pending rows of top-18, which have nothing left to hold::

  fail pending/*: nothing fails under the pending row hpu:routing:*: remove the row
  fail pending/shorts: nothing fails under the pending row hpu:lvs:shorts: remove the row

The whole sign-off run of top-19 has not been made, so its DRC, IR,
timing and electrical figures are not known, and the pending rows still
give those of top-18.
