Top routing: pin access, noise cures and the central channel
=============================================================

These runs take the clock tree of ``hpu`` through ``flow/hpu/route.tcl``:
global route, setup and hold repair on the global routes, and detailed
route. Timing is at the slow corner (setup) and the worse of slow and fast
(hold), with ``constraints/hpu_flow.sdc``.

Repair on global routes
-----------------------

The first route ran ``repair_design`` on the global routes. The router's
repair also treats nets that switching neighbours could disturb, which no
limit of the specification asks for, and on this top it rebuilt most long
nets::

  [INFO RSZ-9972] Found 8353 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 79929 buffers in 70850 nets.
  [INFO RSZ-0094] Found 9476 endpoints with setup violations.

That run was stopped. The noise cures are now off (``tools/hooks/repair.tcl``)
and design repair is left to the placement and clock tree stages; on the
global routes only ``repair_timing`` runs.

Pin access of the mirrored partitions
-------------------------------------

The detailed router then stopped before routing::

  [ERROR DRT-0073] No access point for u_part3/rsp_valid[0] (hpu_part).
  724 pins have none (hpu_part/bc_bucket[10] FN: 1, hpu_part/bc_bucket[10] S: 1, ...

together with every pin of the upper row of register files (S and FS) and
the M4 pins of the FS and S partitions. The upper register files and the
partitions in FS and S now move by 8 and 6 nm in y onto the M4 tracks. The
FN and S partitions cannot be moved onto both their M3 and their M5 tracks
(``doc/floorplan.rst``). A second M5 pattern 6 nm beside the first was not
taken for pin access (the same error, now on the N and FS copies). Second
patterns at half pitch on both M3 and M5 were: a trial route of the same
design ran without the error, and every later route has used them.

Central channel
---------------

With a 10.37 um channel the detailed route did not converge (run top-9):
79,115 violations after the first pass, 45,211 after seven, and 34,160 when
the router stopped itself after 25 minutes. Most were shorts on M6 (20,403 in
the first pass) in the channel between the south partitions and at its
mouth into the spine, where the partitions' slow pins, the scan
pass-throughs, the register port and the trunk all meet. The extractor then
refused the layout (``RCX-0577: 5766 faults of the layout``).

Widened to 12 um, the widest the specification allows, the same netlist
placed with its tightest gcell in the spine instead of the channel (122%
against 128%), and the route (run top-10) went from 37,360 violations after
the first pass to 2,270 after four.

=====================================  ================  ================
figure                                 top-9 (10.37 um)  top-10 (12 um)
=====================================  ================  ================
die                                    321.408 um wide   323.136 um wide
placed cells                           62,154            61,840
global route overflow                  0                 0
setup / hold on global routes          -76.1 / -8.3 ps   +16.2 / +6.4 ps
hold buffers on global routes          3,884             4,866
clock insertion / skew, global routes  776.5 / 149.6 ps  664.1 / 111.9 ps
violations after the first pass        79,115            37,360
violations at the end                  34,160            2,405
=====================================  ================  ================

Top-10 went on through the ECO and final stages. The router stopped at 2,405
violations because the count fell too slowly (1,572 to 1,627 over its last
16 passes); a further bounded pass in the ECO stage moved between 1,072 and
2,661 and left 2,292. The final check counts 2,291 markers, 405 of them
shorts and 1,004 end-of-line keep-outs, most at the west end of the spine
(the ``in_*`` ports beside the key queues) and at the mouths of the channel.
With shorts left, the extractor refuses the layout, so the final figures of
top-10 are on placement estimates::

  worst slack max -2.4
  worst slack min 2.7
  slow     die: insertion 578.8 ps, skew 104.9 ps
  fast     die: insertion 326.4 ps, skew 56.6 ps

Trunk rule (R13)
----------------

The eleven nets of the trunk and the H-tree carry ``clock_trunk`` in the
final DEF. Their routed length is 514.7 um horizontal on M6 and 303.4 um
vertical on M7, with 2.8 um on M3 to M5 to reach the cell pins::

  - clock_trunk_1 ( clock_trunk_1 Y ) ( clock_trunk_2 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      NEW M7 ( 158224 4944 ) ( * 33296 )
      NEW M6 ( 137936 4944 ) ( 158224 * )

Not checked
-----------

The central channel of top-10 is 12.096 um, 0.096 um over the limit; the
setting of 11.6 um that would give 11.664 um has not been routed. No routed
run has extracted parasitics yet, so setup, hold, insertion and skew of the
routed top are estimates. The ECO's timing repair did not run, since it
repairs only on extracted wires.

Second round: the frozen RTL, closing the route
-----------------------------------------------

Runs top-12 to top-18 take the frozen RTL from synthesis to the detailed
route with the changes below, each made after the run before it showed its
cause. The route stage's own count after the last pass of the router is
given; each run stopped the router when its count no longer fell.

==========  =================================================  ==================  ==========
run         change                                             setup / hold on     router
                                                               global routes       violations
==========  =================================================  ==================  ==========
top-12      11.664 um channel with soft blockages, dense M8    -110.2 / +5.2 ps    757, stopped
            and M9 mesh, shift-mode hold stage, tck beside
            core_clk
top-13      HB delay cells for hold; global-route repair       +13.7 / +5.2 ps     580
            keeps hold buffers and pads only what misses
top-14      buffers at ports that meet logic; south pins       \-                  181 to 1,110,
            within 5 um of the channel's middle                                    stopped
top-15      reset bypass from cells (RTL); 8 um trunk strip,   +0.5 / +5.2 ps      700
            south pins within 8 um
top-16      soft blockage over the trunk strip; M7 straps at   +5.5 / +5.1 ps      1,383
            5.4 um
top-17      M8 at 2 um and M9 at 4 um; south pins within 5 um     +11.8 / +5.0 ps     547, stopped
top-18      south pins spread evenly over the channel          -5.8 / +5.2 ps      82; 63 after
                                                                                   the ECO
==========  =================================================  ==================  ==========

In top-12 the key inputs took four to six ``BUFx2`` hold buffers each at the
west end, strung 60 um apart, and the worst setup path ran from ``in_key``
through six of them (-110.2 ps after repair). With the ``HB`` delay cells the
clock tree stage inserted 4,204 hold cells instead of 6,010 buffers. In a
first trial of this round the repair on global routes had removed 2,489
buffers and then inserted 4,777 hold buffers on the same paths; keeping the
buffers and padding only the misses took that to 384 in top-13.

From top-13 on, most violations lay at the die edge under the mouth of the
south channel. In top-14 and top-15 the register port, the TAP and MBIST had
followed the south pins into the trunk strip (882 cells there in top-15). In
top-16, with the strip blocked to the placer, the violations sat at y = 0 to
1 um on the pins outside the channel, which the router reached by M4 jogs
along the die edge, and in top-17, with the pins inside the channel, between
pins that ``place_pins`` had packed two tracks apart against the channel's
walls. In top-18 the 148 south pins are spread evenly over the channel
(``flow/hpu/pins.tcl``), and the 82 violations left lie at the mouth of the
north channel. The ECO stage's rerouting is in ``runs/hpu_signoff.rst``.

Channel mouth (top-20, top-21)
------------------------------

Top-18's route stage left 82 violations, all at the mouth of the north
channel (x 165 to 175 um, y 158 to 163 um), which the ECO's rerouting
cleared only in three rounds (top-19). That corner is the south-west corner
of ``u_part1``. There the partition's bus pins, packed into the inner 35% of
its spine edge, began 1 um from the corner, and its slow pins, which the pin
placer draws toward the spine, began 1 um above it on the channel edge. The
top's nets that come down the channel turn into the spine at that corner,
across the drops of the first bus pins, and the placement congestion map of
top-18 showed its hottest gcells along the partitions' spine edges next to
the channel.

The partition now keeps both pin groups 4 um clear of that corner and
spreads the bus pins over the inner 45% of the spine edge
(``flow/hpu_part/settings.tcl``, ``mouth_gap`` and ``bus_pin_share``),
which puts 840 pins over 69 um instead of 54 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-18
     - top-20
     - top-21
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Violations left by the route stage
     - 82 (channel mouth)
     - 0
     - 1 (M6 spacing on the clock H-tree at x 190.7, y 136.2 um)
   * - Violations after the ECO stage
     - 63 (one round), 0 (three rounds, top-19)
     - 0
     - 0

The placement congestion map of top-21 (``runs/hpu_place_congestion.png``,
``scripts/congestion_image.tcl`` on the placed DEF) has its warmest gcells in
the middle of the spine rather than at the mouths. Top-20 and top-21 are
both on the part-10 partition; top-21 also has the new output stage, the
duplicated BIST controls and SLVT clock buffers. The ECO's rerouting stays
as the last step; in top-21 its detailed routes after the timing repair
ended with no violation.
