Partition clock tree and routing
================================

The bank partition ``hpu_part`` now runs from placement through clock tree,
routing, ECO and fill to a merged GDS with ``flow/hpu_part``. Two runs are
recorded:

- part-5 was a trial in a scratch folder on the netlist with 3,687 flops
  (``synth.v`` 4bdcba116196, die 139.968 x 90.180 um). It settled the clock
  tree, the global route and the bank pins.
- part-6 is the make run in ``build/hpu_part`` on the next netlist, which
  has 4,835 flops because the bank queues are deeper (``synth.v``
  2eb457e77dde, die 153.360 x 90.180 um). It went through a whole sign-off
  run.
- part-7 is part-6 with a buffer on every input port that meets logic, which
  that sign-off run asked for.
- part-8 is part-7 with the ``scan_en`` buffer tree built by design repair.
- part-9 is part-8 with the ``scan_en`` tree repaired again in the ECO stage,
  on the extracted wires. Its final DEF and GDS are the ones signed off in
  ``hpu_part_signoff.rst``.

Figures are at the slow corner for setup and at the fast corner for hold,
with the constraints' derates and uncertainties and propagated clocks.

Clock tree
----------

A first tree of RVT buffers put 283 to 322 ps between ``core_clk`` and the
registers. Each of the 174 clock gates adds its own delay and two buffer
levels behind it, and the tree delays the free branches to match. SLVT
buffers and clusters of up to 40 sinks within 50 um brought the builder's
figure to 199 to 224 ps::

  [INFO CTS-0901]  Latency 283.0 - 322.5 ps, skew 39.5 ps   (RVT, 24 sinks, 30 um)
  [INFO CTS-0901]  Latency 198.8 - 224.3 ps, skew 25.5 ps   (SLVT, 40 sinks, 50 um)

The banks' clock pins were first hung on the leaf net of the nearest flop.
Their 25 fF each made the bank clock 325 ps late, 528 write-data pins then
missed hold by up to 90 ps, and hold repair stopped at its buffer cap
(4,321 buffers) with -27 ps left. Each bank now has its own BUFx12f, hung
three levels above that leaf, which clocks the bank about 30 ps ahead of the
flops that feed it. Hold at the bank pins is then met before repair (+0.1
ps at the fast corner).

The other large group of hold ends are the 600 or so bus inputs. The top
launches them at the mean clock arrival with no delay, while their capture
flops sit behind clock gates, so each bit needs about 40 ps of delay. Hold
repair may now use the HB delay cells, which the general ban on fractional
drives had kept out.

=========================================  ==============  =================
change (part-5 netlist)                    hold buffers    hold after repair
=========================================  ==============  =================
banks on leaf nets, buffers only           4,321 (cap)     -27.2 ps
banks on own buffers                       2,858           +10.0 ps
and delay cells allowed                    1,810           +10.0 ps
and placement density 0.55                 1,463           +10.0 ps
=========================================  ==============  =================

Global route
------------

With the platform's 25% layer adjustment the global route of part-5 ended
with 1,184 overflowed tracks, 778 of them on M6. M6 is the only horizontal
layer over the banks, which block M1 to M4, so every wire from the bus pins
to the channels of banks 0 to 2 crosses on it. The hot spots were the lower
end of the channel between banks 2 and 3 and the strip under the banks,
where bus wires, the banks' address pins and the port hold buffers meet::

  M6              185928         90367           48.60%             2 /  0 / 778
  Total          1023324        436220           42.63%             5 /  3 / 1184
  [INFO GRT-9011] Tightest area (71.8, 18.2) (74.1, 20.5) um: 111% ...

We tried these at placement and at global route:

=============================================  ==========================
change                                         overflow
=============================================  ==========================
placement density 0.68 (as before)             1,037 (25% adjustment)
routability-driven placement                   1,009
density 0.60 / 0.55                            775 / 648
soft placement blockage in the channel         858
bus pins on the inner 35% instead of 40%       hot area 8.6% to 5.3% of
                                               the die
adjustment 0.20 / 0.15 / 0.10 / 0.05           124 / 5 to 34 / 1 to 4 / 1
adjustment 0                                   0
=============================================  ==========================

No adjustment between 5% and 25% reached zero overflow, and the router
reported free tracks on every overflowed edge. The global route therefore
runs at the full track capacity. The detailed router of part-5 closed the
result in five passes and 30 s, so the adjustment was left at zero, with
density 0.55, routability-driven placement and the bus pins on the inner
35% of the spine edge.

Bank pins and the clock pin
---------------------------

The first detailed route stopped before routing anything::

  [ERROR DRT-0073] No access point for g_bank\[3\].u_bank.u_ram.u_macro/rd_out[0]
  (fakeram_256x128). 1068 pins have none ...

The bank pins are M4 stubs centred on the M4 tracks of the macro's own frame.
R180 and MX flip the macro in y, so its origin must lie 0.024 um off the
0.048 um M4 grid. The floorplan placed it at y = 2.970 um, on the row grid,
and no pin was on a track. The banks now stand at y = 2.952 um. The placed
partition had never been routed, so this showed only here.

The detailed route of part-5 then left two markers on the ``core_clk`` pin
(``Width Table`` and ``Min Area`` on M5). The pin was 0.048 um wide, which the
M5 width table does not allow. It is now 0.024 um.

Extracted timing
----------------

The router's extraction reaches the timer only through a SPEF file. Until
this was seen, the route stage reported global-route estimates, and fresh
sessions timed the routed layout with no wires at all (setup +108 ps, hold
-16.7 ps, mean clock arrival 133 ps instead of 203). Every stage now writes
the SPEF and reads it back. The ECO stage also reports on global routes when
the router has left shorts, because extraction refuses such a layout.

Part-6 to part-8
----------------

On the larger netlist the bus pins lie under bank 3, whose west edge is at
x = 102.7 um, and the detailed route left 49 markers there, nearly all M6
shorts over the bank's pin edge::

  Viol/Layer          M4     V5     M6
  Cut Spacing          0     10      0
  Metal Spacing        1      0     31

The first ECO round took the 71 nets of these markers up again and the
router closed them (0 markers, 12 minutes). The second round timed the
extracted layout, found both corners met and stopped.

The sign-off run of part-6 failed its electrical check on 13 inputs
(``bc_valid``, ``clear_start``, ``core_rst_n``, ``mbist_en``, ``mbist_read``,
``mbist_write``) that reach AND gates and clock gate enables with no buffer
between. Placement now puts a ``BUFx4`` after every input port whose loads
are more than flops and buffers, and keeps it with dont_touch. Part-7 is
that change alone; it routed clean without an ECO round.

Sign-off of part-7 then found 15 pins of the ``scan_en`` tree over the 320 ps
slew limit at the slow corner, behind an ``INVx1`` that drove eight
``INVx4``::

  fail slew/shift/SS: 15 pins over; worst rebuffer227/A 0.3492 ns (at most 0.32)

``scan_en`` is held by case analysis in every mode, and design repair leaves
such nets as they are, so no stage had sized this tree for slew. Placement now runs design repair with the
case on ``scan_en`` lifted, which builds a tree of 232 buffers and inverters
in 10 levels. Part-8 is that change alone.

On the routed wires of part-8, 11 pins behind one ``INVx1`` of that tree
still reached 326 ps in sign-off (337 ps in our extraction). The ECO stage
now checks the slew with the case lifted and repairs below 10% of headroom,
with a 10% slew margin. On part-9 it inserted one ``BUFx2`` and routed two
nets again. The worst pin of the tree is then 282 ps in sign-off, and the
other figures are those of part-8.

=====================  ========  =========  =========  =========  ========  =======
stage                  cells     setup      hold fast  hold slow  overflow  markers
=====================  ========  =========  =========  =========  ========  =======
part-6 place (ideal)   22,541    +6.3 ps    -6.8 ps               0         -
part-6 clock tree      24,267    +41.9 ps   +10.0 ps   +34.1 ps   -         -
part-6 route (global)  25,325    +13.0 ps   +11.1 ps   +26.0 ps   0         49
part-6 ECO and final   25,325    +3.1 ps    +7.9 ps    +28.6 ps   -         0
part-7 place (ideal)   22,632    +50.9 ps   -6.7 ps               0         -
part-7 clock tree      24,561    +35.6 ps   +9.9 ps    +30.9 ps   -         -
part-7 route (global)  25,901    +26.4 ps   +11.5 ps   +31.5 ps   0         0
part-7 ECO and final   25,901    +41.0 ps   +10.5 ps   +30.2 ps   -         0
part-8 place (ideal)   22,313    +58.6 ps   -6.7 ps               0         -
part-8 clock tree      24,232    +40.7 ps   +9.8 ps    +29.2 ps   -         -
part-8 route (global)  25,228    +31.6 ps   +10.1 ps   +32.7 ps   0         0
part-8 ECO and final   25,228    +44.2 ps   +8.3 ps    +31.4 ps   -         0
part-9 ECO and final   25,229    +44.2 ps   +8.3 ps    +31.4 ps   -         0
=====================  ========  =========  =========  =========  ========  =======

The ECO and final figures are extracted. In part-8 the mean clock arrival at
the registers is 213 ps at the slow corner (tree builder 209 to 233 ps, skew
24 ps), the cell area is 3,912 um2, and 2,593 of the 25,228 cells are hold
buffers and delay cells, most of them on the bus inputs. The worst setup
path of part-6 ran from ``part_select`` through lane select and arbitration
into a bank request queue (+3.1 ps); the placements of part-7 and part-8
give +41.0 and +44.2 ps, which shows how much this path moves from one
placement to the next.

For part-5 the final figures were +15.2 ps setup and +7.6 ps hold with 22,570
cells, and two markers on the clock pin, which was mended for part-6.

Not checked
-----------

- The mean clock arrival is 207 to 213 ps, a little over the 200 ps aim.
- Hold repair adds 2,600 to 3,100 cells, 10 to 12% of the partition. Clocking the
  bus capture flops earlier, within the port skew limit, would save most of
  them and has not been tried beyond one trial at the clock gates.
- The four scan chains of part-6 to part-8 hold 1,208 or 1,209 flops, over
  the planned 1,000 (the floorplan check now allows 1,250), because the
  netlist grew by 1,148 flops. The partition has four scan ports, so a
  chain length of 1,000 needs fewer flops or more chains.
- The top's floorplan reserves 139.536 um for the partition. Part-6 to
  part-8 are 153.360 um wide.
- Sign-off results are in ``hpu_part_signoff.rst``.
