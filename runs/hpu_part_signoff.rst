Partition sign-off
==================

Part-15 with setup uncertainty at the banks' clock pins
-------------------------------------------------------

The constraints now give each bank's clock pin ``-setup 28`` beside its
``-hold 15`` (commit f55aeaf). The layout flow's timer had applied the
clock's 28 ps of setup uncertainty at these pins before, and ``make``
rebuilt the partition from synthesis to GDS with the same figures as
part-15: 22,814 placed cells, 284,747 um of wire and 320,994 vias. Part-15's
own files were not kept, so the final DEFs were not compared bit for bit.
The whole run ``make signoff-hpu_part`` ran in the project's working tree
at commit e3ea761, without ``--record``, so the record check compared the
run with part-15's record::

  SIGNOFF PASS hpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off timer takes a pin's uncertainty in place of its clock's, so
with ``-hold`` alone at these pins it times the banks' setup with no
uncertainty. The worst setup is now at a bank input::

  setup/func/SS         0.059244 ns (at least 0), g_lane_capture[3].bucket[10]$_DFF_P_/QN to g_bank[1].u_bank.u_ram.u_macro/addr_in[1]
  output_setup/func/SS  0.062446 ns (at least 0), u_steer.rsp_entry[11]$_DFF_P_/QN to rsp_entry[11]

The same sign-off timing script, run again outside the project with the
old constraint, gave that input +87.2 ps. Every other figure of the run
equals part-15's below: hold +12.9 ps (SS) and +7.4 ps (FF), power
18.78 mW, IR drop 0.222%, port skew 16 ps, 0 router markers, 0 judged DRC
markers in 36 of 160 windows, mutants 29 of 30 and control 20 of 20 (the
extra benches counted, as in a record run), and 1.1422 placed cells per
synthesized.

The banks' setup times come from their typical view and take no margin
beyond the 28 ps. Over the kit's four plain flops the setup time grows from
the typical view to the slow one by up to 14.3 ps at data and clock slews up
to 160 ps, and by up to 20.4 ps at 320 ps. The worst bank input keeps
+59.2 ps at SS.

Run part-15
-----------

Part-15 is the partition of release 1.3. Its RTL, synthesized netlist and
placement are part-14's, and its flow changes three steps from the tree on
(commit 5ef4ff8, ``doc/floorplan.rst``). The 182 clock gates are sized from
``ICGx1`` in RVT to ``ICGx2`` in SLVT before the tree is built, the setup
repair on global routes only sizes and swaps, and an output port whose net
also feeds logic gets a buffer by its pin (``scan_out[0]``). Its whole run
was ``make signoff-hpu_part SIGNOFF_FLAGS=--record`` in the project's
working tree at commit d789878, not on a clean checkout. The commits since
then change documents, run records and pictures only::

  SIGNOFF PASS hpu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 19 figures to ``runs/signoff.csv`` and compared none,
since the run wrote the record. The release run on a clean clone of commit
9fbc977 rebuilt the same final DEF bit for bit and ended ``SIGNOFF PASS
hpu_part`` (28 passed, the record comparison included, lock not applicable
in that clone; ``runs/release.rst``, Release 1.3). A first pass of the slack and electrical
checks alone, on the layout before the output buffer, failed the port
buffer check on ``scan_out[0]``. The restitched chain 0 has an even length,
so its last flop's QN drove the port and its own logic at once.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +62.4 ps (func, SS, ``u_steer.rsp_entry[11]``
                          to its output port), hold +12.9 ps (SS) and
                          +7.4 ps (FF) in each of the four modes; at the
                          banks' inputs hold +27.2 ps (FF, ``wd_in[31]`` of
                          bank 2) and +120.9 ps (SS) with the 7 ps margin
clocks        pass        mean arrival 185 ps (SS), port skew 16 ps (at
                          most 47 ps), clock slew 28 ps
electrical    pass        worst slew 260 ps (the SE pin of bank 1's compare
                          clock gate, SS), limit 320 ps; every port that
                          meets logic has a buffer
routing       pass        0 router markers, 284,747 um of wire, 320,994 vias
drc           pass        0 judged markers in 36 of 160 windows; 28,286 in
                          rules that stock blocks break too
ir            pass        0.222% (1.55 mV, on VSS), limit 0.4%
power         pass        18.78 mW, of which 12.58 mW in the macros
mutants       pass        29 of 30 mutants caught, one more proved
                          equivalent; control 20 of 20, of which 17 by the
                          partition's own bench
goals         pass        cells 1.1422 times synthesis (at most 1.15);
                          power 18.78 mW (at most 19.80); die area
                          14,700 um2 (at most 15,000)
============  ==========  ==================================================

The worst hold at FF is now on a scan path between two bank queues, and
the bus inputs follow at SS::

  hold/func/FF   0.007383 ns (at least 0), g_bank[1].u_bank.u_result_queue.g_entry[2].entry[10]$_DFF_P_/QN to g_bank[1].u_bank.u_queue.g_entry[7].entry[38]$_DFF_P_/SI
  hold/func/SS   0.012895 ns (at least 0), bc_row[169] to g_lane_capture[7].row[1]$_DFF_P_/D
  output_setup/func/SS  0.062446 ns (at least 0), u_steer.rsp_entry[11]$_DFF_P_/QN to rsp_entry[11]

The banks' input slacks are read from the slack check's table of endpoints
(``timing/func/FF/sta.tsv`` of the run), where the hold uncertainty at the
bank clock pins is 15 ps (the clock's 8 ps and the 7 ps margin). The
mutant survivors and the control mutants that the partition's own bench
misses are part-14's (below).

.. list-table:: Part-14 against part-15
   :header-rows: 1

   * - Figure
     - part-14
     - part-15
   * - Placed cells, spares left out
     - 23,116 (1.1574)
     - 22,814 (1.1422)
   * - Setup, SS
     - +36.3 ps
     - +62.4 ps
   * - Hold, FF and SS
     - +1.7 ps, +13.6 ps
     - +7.4 ps, +12.9 ps
   * - Hold at the banks' inputs, FF
     - +11.4 ps
     - +27.2 ps
   * - Mean clock arrival and port skew, SS
     - 230 ps, 41 ps
     - 185 ps, 16 ps
   * - IR drop
     - 0.359%
     - 0.222%
   * - Power at the power virus
     - 18.87 mW
     - 18.78 mW
   * - Wire
     - 284,176 um
     - 284,747 um

With the gates driving their registers directly, the tree is about 45 ps
shorter and its registers lie closer together. The port skew and the IR
drop that rose in part-14 without a traced cause came back below part-13's
figures (17 ps and 0.249%), and the worst VSS drop moved from the clock
root buffer to a leaf buffer (``clkbuf_leaf_4_core_clk``). We did not trace
why the worst setup path moved from the lane capture clock gate to an
output port. The run was a record run, so the partition's extra benches
counted in the mutant check, and at a release its own bench gives 29 of 30
and 17 of 20.

Run part-14
-----------

Part-14 is the partition of release 1.3. Its RTL is that of release 1.2
with the bank arbiter's rotation mended, so that the rotation point moves
only to a winner that the bank took (commit a95cae7). Its flow is part-13's
with two changes (commit 3b4f7d9). Each bank clock buffer moves up the
register tree until the bank is clocked at least 10 ps before its earliest
write data register at the fast corner, and the setup repair on global
routes aims at -5 ps (``doc/floorplan.rst``). Its power at the power virus
is read with the top's RTL of release 1.3, through the top bench. Its whole
run was the partition's part of ``make signoff SIGNOFF_FLAGS=--record`` in
the project's working tree at commit 0ed3a6c, not on a clean checkout. The
commits since then change documents and run records only::

  SIGNOFF OPEN hpu_part (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check is open because the layout places 1.1574 cells for each
synthesized cell, against the project's 1.15. ``signoff/pending`` lists the
miss with its cause, and ``runs/hpu_part_cell_growth.rst`` gives the growth
by cause. The record check wrote 19 figures to ``runs/signoff.csv`` and
compared none, since the run wrote the record. Every other check passed.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +36.3 ps (func, SS, ``bc_valid[3]`` into
                          the clock gate of lane capture 3), hold +13.6 ps
                          (SS) and +1.7 ps (FF) in each of the four modes;
                          at the banks' inputs hold +11.4 ps (FF,
                          ``wd_in[4]`` of bank 1) and +124.0 ps (SS) with
                          the 7 ps margin
clocks        pass        mean arrival 230 ps (SS), port skew 41 ps (at
                          most 47 ps), clock slew 32 ps
electrical    pass        worst slew 278 ps (the SE pin of a queue entry's
                          clock gate, SS), limit 320 ps
routing       pass        0 router markers, 284,176 um of wire, 319,287 vias
drc           pass        0 judged markers in 36 of 160 windows; 28,483 in
                          rules that stock blocks break too
ir            pass        0.359% (2.51 mV, on VSS), limit 0.4%
power         pass        18.87 mW, of which 12.58 mW in the macros
mutants       pass        29 of 30 mutants caught, one more proved
                          equivalent; control 20 of 20, of which 17 by the
                          partition's own bench
goals         open        cells 1.1574 times synthesis (at most 1.15);
                          power 18.87 mW (at most 19.80); die area
                          14,700 um2 (at most 15,000)
============  ==========  ==================================================

The worst hold at FF is on the bus inputs into the lane capture registers,
which the port constraints budget at a minimum input delay of 40 ps::

  hold/func/FF   0.001747 ns (at least 0), bc_key[212] to g_lane_capture[6].key[20]$_DFF_P_/D
  hold/func/SS   0.013565 ns (at least 0), bc_row[70] to g_lane_capture[2].row[22]$_DFF_P_/D
  setup/func/SS  0.036328 ns (at least 0), bc_valid[3] to g_lane_capture[3].u_clock_gate.u_cell/ENA

The banks' input slacks are read from the slack check's own table of
endpoints, where the hold uncertainty at the bank clock pins is 15 ps (the
clock's 8 ps and the 7 ps margin).

The mutant survivors are part-13's, although the arbiter change moved the
later lines of ``hpu_bank.sv`` down by two. The one survivor over all
modules is survivor 18, the constant in ``queue_room >= 1`` in the logic of
``second_enqueue``, now at ``hpu_bank.sv:158``. It is equivalent, since
the queue is empty whenever ``bypass`` is 1 (``runs/mutants.rst``). The
three control mutants that the partition's own bench misses are
``hpu_part.sv:134`` twice, caught by ``+test=foreign``, and
``hpu_bank.sv:259``, caught by ``+test=blocked``.

Against part-13 the cells rose by 119 to 23,116 and the power by 0.17 mW
to 18.87 mW. Setup rose by 0.2 ps to +36.3 ps. Hold fell from +7.9 to
+1.7 ps at FF and from +14.6 to +13.6 ps at SS, and at the banks' inputs
from +16.8 to +11.4 ps at FF. The wire grew by 6,059 um.

Two figures rose that we have not traced, although both stay within their
limits. The port skew went from 17 to 41 ps, with its latest register in
lane capture 2 (``row[0]``, 271 ps against a mean of 230 ps at SS), and
the IR drop went from 0.249% to 0.359%, now on VSS at the clock root
buffer. The run was a record run in the working tree, so the partition's
extra benches counted in the mutant check. At a release the own bench
alone binds, and it gives 29 of 30 and 17 of 20, both above the bars (85%
and 70%).

Run part-13
-----------

Part-13 is the partition of release 1.2. Its RTL is that of release 1.1,
and its flow is part-12's with 7 ps of hold uncertainty at the banks'
clock pins and the setup target of the repair on global routes at 0 ps
(``runs/power_breakdown.rst``, Release 1.2). Its power at the power virus
is read with the top's RTL of release 1.2, whose per-partition valid bits
keep the lane capture registers of the other partitions still. Its whole
run was part of the release run's ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit 3697c27 (``runs/release.rst``, Release 1.2
candidate)::

  SIGNOFF FAIL hpu_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed on the power alone (18.70 mW against release
1.1's recorded 19.80 mW), and every other check passed.

The release run of release 1.2, a clean checkout of commit 8023134 against
the renewed record (``runs/release.rst``, Release 1.2), rebuilt the same
final DEF bit for bit and ended::

  SIGNOFF PASS hpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those below.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +36.1 ps (func, SS, ``scan_in[3]`` into a
                          queue entry), hold +14.6 ps (SS) and +7.9 ps (FF)
                          in each of the four modes; at the banks' inputs
                          hold +16.8 ps (FF, ``wd_in[19]``) and +120.4 ps
                          (SS) with the 7 ps margin
clocks        pass        mean arrival 216 ps, port skew 17 ps, clock slew
                          33 ps
electrical    pass        worst slew 279 ps (a clock gate's SE pin, SS),
                          limit 320 ps
routing       pass        0 router markers, 278,117 um of wire, 317,446 vias
drc           pass        0 judged markers in 36 of 160 windows; 28,033 in
                          rules that stock blocks break too
ir            pass        0.249% (1.74 mV), limit 0.4%
power         pass        18.70 mW, of which 12.59 mW in the macros
mutants       pass        29 of 30 mutants caught, control 17 of 20
goals         pass        cells 1.1462 times synthesis (at most 1.15);
                          power 18.70 mW (at most 19.80); die area
                          14,700 um2 (at most 15,000)
============  ==========  ==================================================

The banks' input slacks are read from the slack check's own table of
endpoints. Against part-12 the cells fell by 63 to
22,997, the power by 1.10 mW, setup by 12.7 ps, and hold at FF rose from
+7.2 to +7.9 ps.

Run part-12
-----------

Part-12 is the partition of release 1.1 as now stated: part-11's flow with
the router's noise cures off from placement on and placement and setup
repair giving slack beyond their target to area and power
(``runs/power_recovery.rst``). Its whole run was part of the release run's
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
(``runs/release.rst``) and ended ``SIGNOFF PASS hpu_part: 28 passed``. The
record comparison did not apply in that run, since it wrote the record.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +48.8 ps (func, SS), hold +15.0 ps (SS) and
                          +7.2 ps (FF) in each of the four modes
clocks        pass        mean arrival 216 ps, port skew 19 ps, clock slew
                          32 ps
electrical    pass        worst slew 281 ps (a clock gate's SE pin, SS),
                          limit 320 ps
routing       pass        0 router markers, 277,698 um of wire, 314,749 vias
drc           pass        0 judged markers; 27,481 in rules that stock
                          blocks break too
ir            pass        0.251% (1.76 mV), limit 0.4%
power         pass        19.80 mW, of which 12.59 mW in the four banks
mutants       pass        96.7% of mutants caught, control 100%
goals         pass        cells 1.1494 times synthesis (at most 1.15);
                          power 19.80 mW (at most 19.89); die area
                          14,700 um2 (at most 15,000)
============  ==========  ==================================================

Against part-11, the cells fell by 66 to 23,060 and the wire by 9,186 um,
hold at SS rose from +4.9 to +15.0 ps and at FF from +5.9 to +7.2 ps, and
setup fell by 7.4 ps.

Run part-11
-----------

Part-11 is the partition of release 1.1: the outline of part-10, placement
repair once on the legal placement, the scan chains stitched again after the
clock tree, 180 spare cells, and hold padding on global routes only where
it misses (``runs/cell_recovery.rst``, ``runs/scan_order_spares.rst``).
The capture mode is timed as a fourth mode (``runs/capture_mode.rst``).
The first whole run was stopped after its timing checks, since it had no
``--record``. The record run took 37 minutes on seven shared cores::

  signoff run signoff/hpu_part.toml -j 4 --record

and ended ``SIGNOFF OPEN hpu_part: 27 passed; open: goals``. The open item
is the project's cell target (1.1527 against 1.15), listed in
``signoff/pending``.

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +56.2 ps (func, SS), hold +4.9 ps (SS) and
                          +5.9 ps (FF) in each of the four modes
clocks        pass        mean arrival 216 ps, skew 49 ps, port skew 32 ps,
                          clock slew 33 ps
electrical    pass        worst slew 245 ps (``scan_en`` at an SE pin, SS),
                          limit 320 ps
routing       pass        0 router markers, 286,884 um of wire, 329,335 vias
drc           pass        0 judged markers; 28,121 in rules that stock
                          blocks break too
ir            pass        0.272% (1.91 mV), limit 0.4%
power         pass        19.84 mW, of which 12.59 mW in the four banks
mutants       pass        96.7% of mutants caught, control 100%
goals         open        cells 1.1527 times synthesis (at most 1.15);
                          power 19.84 mW (at most 19.89); die area
                          14,700 um2 (at most 15,000)
============  ==========  ==================================================

Against part-10, setup gained 2.3 ps and hold lost 1.7 ps at SS, where the
ECO now holds it at 5 ps on the flow's extraction. The drop rose from
0.193% to 0.272%. We have not traced the cause, and it stays within the
partition's share.

Run part-10
-----------

The partition of part-10 has the taller outline of ``runs/hpu_part_outline.rst``
(153.360 x 95.850 um), the 40 ps minimum delay on its bus and slow inputs and
the pins kept clear of the channel mouth. It went through a whole sign-off
run with the figures recorded in ``runs/signoff.csv``::

  signoff run signoff/hpu_part.toml -j 4 --record

The run took 32 minutes on seven shared cores and ended
``SIGNOFF PASS hpu_part: 28 passed``. Sign-off now reads the bank SRAM's view
without its internal power, so each bank counts with the specification's
3.0 mW alone (``signoff/hpu_part.toml``, comment above ``[[macro]]``).

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +53.9 ps (func, slow), hold +6.6 ps (fast)
clocks        pass        mean arrival 219 ps, skew 32 ps, port skew 18 ps,
                          clock slew 30 ps
electrical    pass        worst slew 273 ps (``scan_en`` at bank 3, slow),
                          limit 320 ps
routing       pass        0 router markers, 280,917 um of wire, 324,095 vias
drc           pass        0 judged markers; 27,164 in rules that stock
                          blocks break too
lvs           pass        bank SRAM taken as its LEF pins
ir            pass        0.193% (1.35 mV), limit 0.4%
power         pass        19.9 mW, of which 12.6 mW in the four banks
bench         pass        15 of 15 runs
gatesim       pass        24 of 24 runs
coverage      pass        lines and branches 100%
mutants       pass        96.7% of mutants caught (29 of 30)
goals         pass        die area 14,700 um2, at most 15,000 um2
============  ==========  ==================================================

The power fell from 31.3 mW (part-9) to 19.9 mW because the banks' view no
longer adds 1.345 pJ on each clock edge to the specification's 3.0 mW. The
workload is the same power virus, which reads each bank of ``u_part0`` in
every cycle (review case S5).

Run part-9
----------

The routed partition of run part-9 (``synth.v`` 2eb457e77dde, 4,835 flops,
final DEF a7aab4085a98) went through a whole sign-off run with the figures
recorded in ``runs/signoff.csv``::

  signoff run signoff/hpu_part.toml -j 8 --record --out build/signoff/hpu_part_full

It took 27 minutes on seven cores. Every check passed on its own items. The
run ended ``SIGNOFF FAIL`` only because the three ``hpu_part`` rows of
``signoff/pending`` had nothing left under them (``nothing fails under the
pending row``), and those rows are now removed. A second run of electrical
and record without the rows is noted below.

Part-9 is part-8 with one change in the ECO stage, described under Scan
enable slew. Placement, clock tree and routing are those of part-8.

Results
-------

============  ==========  ==================================================
check         result      figure
============  ==========  ==================================================
slack         pass        setup +59.0 ps (func, slow), hold +6.1 ps (fast)
clocks        pass        mean arrival 210 ps, skew 38 ps, port skew 16 ps,
                          clock slew 41 ps
electrical    pass        worst slew 282 ps (``scan_en`` tree, bank 2,
                          slow), limit 320 ps
routing       pass        0 router markers, 279,076 um of wire, 327,425 vias
drc           pass        0 judged markers; 26,545 in rules that stock
                          blocks break too
lvs           pass        bank SRAM taken as its LEF pins
ir            pass        0.215% (1.5 mV), limit 0.4%
power         pass        31.3 mW, of which 24.0 mW in the four banks
equiv, rtl    pass        compared with ``scan_en`` at 0
bench         pass        15 of 15 runs, through ``dut.u_part0`` to
                          ``u_part3``
gatesim       pass        24 of 24 runs
coverage      pass        lines and branches 100%
mutants       pass        96.7% of mutants caught
record        pass        18 figures written to ``runs/signoff.csv``
============  ==========  ==================================================

The placement, macros, grid, structure, design, crossings, parasitics,
corners, sdc, constrained and exceptions checks pass as well. The cell area
is 3,912 um2 in 25,229 placed cells, and the utilization over the core is
80.6% with the four banks.

Scan enable slew
----------------

Part-8 failed its electrical check on 11 ``SE`` pins in bank 0::

  fail slew/shift/SS: 11 pins over; worst g_bank[0].u_bank.u_compare_clock_gate.u_cell/SE
  0.3262 ns (at most 0.32)

They hang on one ``INVx1`` of the ``scan_en`` tree (``rebuffer83``), which
drove ten loads and 19 fF, with the clock gate about 40 um from the rest.
``scan_en`` is held by case analysis in every mode, so the tree is built
only at placement, with the case lifted and on estimated wires. No later
repair sees it. Our extraction of the routed wires put the same pins at
337 ps, against 326 ps in sign-off.

The ECO stage now measures the slew headroom on the extracted wires with the
case on ``scan_en`` lifted. Below 10% of the limit it runs design repair with
the case lifted and a 10% slew margin, then routes the changed nets again.
On part-9 that was one round::

  eco round 1: slew headroom with scan_en free -5.7%
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  eco: 2 nets to route again
  eco round 2: slew headroom with scan_en free 10.3%

The inserted ``BUFx2`` (``load_slew7594``) drives the ten loads. With
sign-off's SPEF they now see 157 to 161 ps. Timing repair is left out of a
round that misses only on slew, because its hold repair pads endpoints that
already meet the margin (512 buffers in a first trial).

=======================  ===========  ===========
figure                   part-8       part-9
=======================  ===========  ===========
electrical               fail         pass
pins over 320 ps         11           0
worst ``SE`` slew        326 ps       282 ps
bank 0 ``SE`` pins        324-326 ps   157-161 ps
setup (func, slow)       +59.0 ps     +59.0 ps
hold (fast)              +6.1 ps      +6.1 ps
placed cells             25,228       25,229
gatesim                  0 of 24      24 of 24
=======================  ===========  ===========

Gate-level simulation
---------------------

The runs of part-8 failed at time 0 from the start states seed2, seed3 and
all ones, on the synthesized netlist as on the routed one. The lane's
assertion that one partition answers an entry at most once a cycle was
checked before reset. The testbench now holds the assertions off during
power-up, and all 24 runs pass. The layout was not changed for this.

Confirming run
--------------

After the pending rows were removed, slack, electrical and record were run
again on the same DEF into ``build/signoff/hpu_part_check``, without
``--record``::

  PASS  electrical   19 of 19 items passed, 316 s
  PASS  slack        54 of 54 items passed, 318 s
  PASS  record       4 of 4 items passed, 0 s
  SIGNOFF PARTIAL hpu_part (not signed off): 3 passed; not run: ...

Record needs a check that gives figures: with electrical alone it ended
``the checks that ran gave no figure``. The other checks were not run
again, since nothing but the pending file changed. The stages were rebuilt
once more after a comment change in the ECO script, and gave the same DEF.

Whole run without pending rows
------------------------------

With the three partition rows removed from the pending list, a whole run of
part-9 (``signoff run signoff/hpu_part.toml -j 6 --record``, 47 minutes on
seven cores beside the top's run) ended::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  electrical   19 of 19 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS hpu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the run above (setup +59.0 ps, hold +6.1 ps,
31.3 mW) and stand in ``runs/signoff.csv``.

Earlier runs
------------

- Part-6 (07:06) had setup +10.1 ps, hold +7.8 ps and IR drop 0.245%. It
  missed on ``test_mode`` as an unread input (now an ``[[allow]]`` entry)
  and on 13 input ports that reached gates with no buffer (now buffered at
  placement).
- Part-7 was stopped after its electrical check found the ``scan_en`` tree
  at 349 ps on 15 pins, which led to the placement repair of that tree.
- Part-8 (08:35) missed on the 11 ``SE`` pins above, on gatesim, and on
  record, because it was run without ``--record``.

Not checked
-----------

- DRC ran on 36 of 160 windows of 10 um.
- The kit has no LVS deck and no antenna rules, so LVS traced metal and
  vias to the cells' pins and extracted no device.
- The bank SRAM has a typical view only, so its paths, power and IR share
  are estimates, and one set of RC rules serves the slow and the fast
  corner.
- The partition's bench is the top's, and power is that of ``u_part0``
  under the power virus.
