Cell and power recovery, second round
=====================================

Release 1.1 as first built (part-11, top-25) missed three of the project's
own targets: the partition placed 1.153 times its synthesized cells against
1.15, the top 1.534 times against 1.30, and the die drew 127.88 mW at the
power virus against 122 mW. This round made attempts aimed at power and at
the two cell counts. The RTL and the netlists are unchanged.

Cell counts leave out fill, tap and decap cells, the macros and the spare
cells. Setup and hold marked "flow" are the ECO stage's figures on the flow's
own extraction, at the slow and the fast corner. Power is sign-off's power
check (``signoff run ... --only power``) at the power virus, TT corner.

Partition
---------

The trials ran the partition flow of part-11 with one change each, from the
synthesized netlist to the final layout.

=======  ==============================================  =======  =====  ==============  ==========
run      change                                          cells    times  flow setup,     power
                                                                         hold SS/FF
=======  ==============================================  =======  =====  ==============  ==========
part-11  none                                            23,126   1.153  +48.9, 5.1/9.3  19.839 mW
part-t1  tree stage hold margin 6 ps (10 ps)             23,103   1.152  +45.8, 5.1/9.4  not run
part-t2  and tree stage setup margin 5 ps (10 ps)        23,306   1.162  +35.6, 5.1/7.5  not run
part-t3  power recovery on slack at the route stage      23,112   1.152  +48.2, 5.3/9.0  not run
part-t4  LVT clock buffers (SLVT)                        23,474   1.170  +41.0, 5.1/8.3  19.733 mW
part-12  noise cures off, slack spent on area and power  23,060   1.149  +37.3, 6.2/8.7  19.803 mW
part-t5  and power priced in sizing, area_per_power 1    23,731   1.183  +34.1, 10/5.0   19.925 mW
part-t6  and area_per_power 0.5                          23,229   1.158  +40.5, 8.6/10   not run
=======  ==============================================  =======  =====  ==============  ==========

Part-12 is taken. The router's noise cures are now off from the placement on
(``tools/hooks/repair.tcl``), where they were off only from global routing,
and placement and setup repair give the slack beyond their target to area and
power (``tools/hooks/area_recovery.tcl``). With the cures off alone the place
and tree stages came out cell for cell as part-11's, so the gain is the
spent slack's. A whole sign-off run of part-12 passed every check other than
the record comparison (the layout is new) and the pending row of the cell
target, which no longer fails: setup +48.8 ps, hold +15.0 ps (SS) and
+7.2 ps (FF), IR drop 0.251%.

Part-t3 asked for power recovery with all spare slack, and the repair
changed no cell. Part-t4's LVT clock buffers drew 0.106 mW less, but the
registers' clock arrived 18.5 ps later on average (214.3 against 195.8 ps at
the slow corner) and more widely spread, and hold repair added 348 cells.
Pricing power in sizing (part-t5) goes by the router's own vectorless
activity, not the power virus, and raised both the cells and the power.

Top
---

The top's placement kept about 17,000 buffers, and the growth record put
them on design and setup repair of the spine's long nets. They came from the
router's noise cures, which buffer block inputs and wires over hardened
blocks: the route stage had them off, but the place stage did not. Top-t1 to
top-t3 used part-11's views, the others part-12's.

=======  ================================================  ========  ======  ===============================================
run      change                                            placed    final   outcome
=======  ================================================  ========  ======  ===============================================
top-25   none                                              58,570    63,689  1.534; sign-off setup +25.3 ps, hold +6.8 ps
top-t1   noise cures off at placement                      46,785    --      detailed route stalled at about 220 violations
top-t2   and placement density 0.55 (0.62)                 46,508    51,486  flow setup +7.4 ps, six routed slews over the
                                                                             limit, up to 383 ps
top-t3   and design repair on global routes                46,508    51,492  flow setup +12.4 ps, slews up to 444 ps
top-t4   and a 20% slew margin at placement and tree,      46,876    51,727  flow setup -1.9 ps, slew 463 ps, power 125.6 mW
         an ECO in rounds
top-t5   cures on again for the repair after placement     58,748    --      no gain at placement, stopped
top-t6   top-t4 with a global route adjustment of 0.1      46,876    --      163 gcell edges in overflow, stopped
top-t7   top-25's flow with part-12                        58,194    62,552  flow setup +22.7 ps, slews up to 451 ps
top-t8   top-t7 with detoured nets routed again            58,194    62,552  sign-off hold -2.3 ps, electrical fails
top-t9   top-t4 with detoured nets routed again and        46,876    51,724  1.246; sign-off setup +28.5 ps, hold +2.5 ps
         12 ps of setup kept by the ECO
=======  ================================================  ========  ======  ===============================================

With the cures off the placement holds about 11,800 cells fewer, and the
buffers on the lanes' broadcast trees fall from 4,278 to 1,884 (top-t1). At the old
density of 0.62 the spine's east end packed so tight that the detailed
router stalled (top-t1); at 0.55 it routed clean. The cures had put a buffer
at nearly every partition input. Without them, the dense groups of partition
pins (121 pins within 5 um on the north edge of a south partition) leave the
detailed router a few nets that it takes far round: a 2-pin net of 21 um got
254 um of wire on top-t7, and one of 20 um got 156 um on top-t4. Such a net
breaks the slew limit on the extracted wires, and a repair of its slew only
moves the detour to the new net. The ECO now finds every net whose wire is
longer than three times its span plus 30 um, takes its wire off and routes
it once more on its own before any repair. Extraction also read setup 23 ps
worse than the global routes on top-t4, where the ECO repaired to 0 ps and
sign-off would be some 9 ps short, so the ECO keeps 12 ps.

Top-t9 is taken. Sign-off's slack and electrical checks passed on it (setup
+28.5 ps, hold +2.5 ps at the fast corner, every slew within its limit), so
the top's cell target of 1.30 is met at 1.246. The top's own power fell
from 48.5 mW (top-25) to 46.4 mW (top-t4), so the die with four part-12
copies draws 125.6 mW. The power target stays open in ``signoff/pending``
with these attempts.

Top-t7 and top-t8 show that the flow of top-25 does not close with part-12
either: its ECO left two routed slews of 368 and 451 ps, and after the
detours were routed again sign-off read hold at -2.3 ps.

The whole sign-off of the final layouts is in ``runs/release.rst``.
