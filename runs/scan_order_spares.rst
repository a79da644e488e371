Scan order and spare cells
==========================

The scan chains of both levels are now stitched again after the clock tree,
in the order of the tree's leaf nets, and both levels carry spare cell
groups for metal-only changes (Floorplan and placement, sections Scan order
and Spare cells). The RTL is unchanged. Run folders are named below relative
to the worktree's ``build/``.

Cause
-----

The top of top-23 carried 5,039 hold cells, 3,271 of them between scan
neighbours (record Top cell growth). Chains are stitched by location after
the first global placement, when no clock tree exists. We traced the chains
of both levels at the clock tree stage, before hold repair, and timed each
leaf net at one of its flops at the fast corner::

  part-10  4831 links, 3807 between leaf nets, 1916 of them capture later (up to 17.1 ps),
           814 SI pins under 10 ps hold
  top-23   10995 links, 8264 between leaf nets, 4167 of them capture later (up to 23.3 ps),
           2210 SI pins under 10 ps hold

Four links in five crossed leaf nets, and about half of those captured later
than they launched. Those are the SI pins that hold repair padded, 823 cells
in the partition's clock tree stage and 2,332 in the top's.

Fix
---

``scan_restitch`` orders each clock root's flops by leaf net, from the
latest tier of 5 ps to the earliest, by a serpentine over the group centres
within a tier and by nearest neighbour within a group, and cuts them into the
same chains. After it::

  partition  466 links between leaf nets, 234 capture later (up to 4.4 ps), 1 SI pin under 10 ps
  top        1136 links between leaf nets, 565 capture later (up to 4.7 ps), 161 SI pins under 10 ps

The tier width was chosen on part-10's placement (folder ``exp/p1``, logs
``cts_w*.log``): tiers of 5 ps left 41 hold cells on scan paths at 21.3 mm of
flop-to-flop wire, 2 ps left 26 at 24.5 mm, and a strict order by arrival
left 6 at 43.5 mm. The table is in the floorplan note.

The spare groups (24 in the partition, 64 at the top, nine cells each) are
made after the timing-driven global placement by ``flow/spares.tcl``, and
``check_spares`` runs at the end of every stage from the clock tree on.

Results
-------

Clock tree stage, partition. part-10 is the released layout (``ref/part-10``).
The new run was made with ``make gds-hpu_part views-hpu_part`` on the flow
of this record (``hpu_part``). The first run, without the port buffers of
section Sign-off, is kept in ``kept/part-s1``.

========================  ================  ================
figure                    part-10           new
========================  ================  ================
cells (spares apart)      24,066            23,346 + 216
hold cells                1,415             623
hold cells on scan paths  823               31
setup slack, slow         +38.5 ps          +34.9 ps
hold slack, slow / fast   +10.6 / +10.0 ps  +14.7 / +10.0 ps
========================  ================  ================

Final stage, partition:

========================  ========  ============
figure                    part-10   new
========================  ========  ============
cells (spares apart)      25,445    23,670 + 216
hold cells                2,514     942
hold cells on scan paths  1,492     123
setup slack, slow         +46.3 ps  +54.7 ps
hold slack, fast          +4.5 ps   +12.8 ps
routed wire               280.9 mm  291.2 mm
router violations         0         0
========================  ========  ============

The repair margins are unchanged (10 ps in the clock tree and route stages,
5 ps in the ECO stage). The partition ends with 12.8 ps of hold in the flow
(8.3 ps in ``kept/part-s1``), more than the 4 to 6 ps that flat timing takes
away.

Clock tree stage, top, with part-10's views. ``exp/t1`` is the new order on
top-23's placement, ``exp/t2`` a new placement with spares and the new order:

==========================  ===============  ===============  ===============
figure                      top-23           exp/t1           exp/t2
==========================  ===============  ===============  ===============
hold cells                  4,046            1,894            1,886
hold cells on scan paths    2,332            168              222
setup slack, slow           +6.1 ps          +26.6 ps         +4.6 ps
hold slack, fast            +10.0 ps         +10.1 ps         +10.0 ps
die insertion / skew, slow  428.2 / 55.2 ps  428.2 / 55.2 ps  455.6 / 63.2 ps
spare cells                 0                0                576
==========================  ===============  ===============  ===============

The setup slack of the clock tree stage moves with the placement: exp/t1
and exp/t2 differ by 22 ps with the same scan order. Flop-to-flop scan wire
grew from 28.5 to 41.4 mm at the top and from 14.9 to 21.3 mm in the
partition.

``make own-scan-hpu_part`` passed on the new final netlist, and
``make own-scan-hpu`` on exp/t2's clock tree netlist with it (32 chains,
30,404 flops, every pattern bit intact). ``make check-spares-bad`` saw the
spare check stop on each planted fault::

  seen to fail, output: FLOW CHECK FAILED: 1 spare cell faults, first: spare_0_nand2/Y drives a load
  seen to fail, input: FLOW CHECK FAILED: 1 spare cell faults, first: spare_0_nand2/A is not tied
  seen to fail, placement: FLOW CHECK FAILED: 1 spare cell faults, first: spare_0_nand2 is not placed in the core

Sign-off
--------

The partition's first layout with spares (``kept/part-s1``) went through
``signoff run signoff/hpu_part.toml --only
structure,placement,constrained,clocks,slack,electrical -j 4``. Sign-off
named no spare in any check: structure found no unloaded or undriven net,
and constrained no unclocked register. It failed one item::

  PASS  placement    4 of 4 items passed, 21 s
  PASS  structure    7 of 7 items passed, 32 s
  FAIL  electrical   18 of 19 items passed, 317 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: bc_bucket[92], bc_bucket[93], bc_row[74]
  PASS  slack        54 of 54 items passed, 317 s
  PASS  constrained  26 of 26 items passed, 1285 s
  PASS  clocks       15 of 15 items passed, 1285 s
  figures: ... setup_slack_ns=0.070326 hold_slack_ns=0.009704 timed_endpoints=31983

The three bus bits reached a flop's D pin with no cell between. The
placement stage buffers only the inputs that reach gates other than flops,
and in part-10 hold repair had padded every bus input, so the rule was met
by chance. In the new layout those three needed no hold delay. The clock
tree stage now gives every input port that hold repair leaves bare a port
buffer under dont_touch (five in the partition: the three bits,
``bc_row[2]`` and ``scan_in[1]``; none at the top). On the layout of this
record ``--only electrical,structure`` then passed::

  PASS  structure    7 of 7 items passed, 21 s
  PASS  electrical   19 of 19 items passed, 270 s

The timing checks were not run again on that layout. Its flow slacks lie
within 5 ps of kept/part-s1's, whose sign-off timing passed. The sign-off
reports are kept in ``kept/signoff_spare_first`` and
``kept/signoff_spare_second``.

What failed
-----------

- The first restitch of the top stopped on ODB-0370, because a chain's
  ``scan_out`` port buffer is held with dont_touch. The restitch now lifts
  dont_touch for the move and sets it again.
- Sign-off's port buffer item on the first layout with spares, as above.
- The first fault run of the spare check failed on the held tie net
  (ODB-0372) and counted the lifted dont_touch as a second fault. The fault
  script now lifts and restores both.

Not checked
-----------

- The top was not routed with the new order and spares, and its shift-mode
  hold stage was not run. Its runs used part-10's views, not the new
  partition's.
- No sign-off was run on the top, and the partition's sign-off ran only the
  checks named in section Sign-off.
- The equivalence check and the flat timing check were not run on the new
  netlists.
