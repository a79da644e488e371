Floorplan and placement
=======================

The unit is laid out as four copies of one hardened bank partition
(``hpu_part``) around a horizontal spine that holds the top logic and the
sixteen register files of ``hpu``. This note gives the floorplan of both
levels, how their sizes follow from the synthesized netlists, and the checks
that hold the placed designs to it. The flow stages are in ``flow/``, one
folder a level, and each stage restarts from the database that the stage
before it saved.

Partition
---------

Outline
~~~~~~~

The height is set by the banks. A ``fakeram_256x128`` is 16.72 x 84 um, and
each bank keeps a 2 um halo above and below it, so the rows need
84 + 2 x 2 = 88 um. With a core margin of 0.54 um (two rows) on each side the
core is 330 rows (89.10 um) and the die 334 rows, 90.18 um.

The width follows from the cell area at 54% utilization of the rows that the
banks leave free. The banks stand as full-height columns, so each one takes
its width and its halos out of every row:

.. math::

   W_\mathrm{free} = \frac{A_\mathrm{cells}}{0.54 \times 89.10\ \mathrm{um}}

   W_\mathrm{core} = 4 \times 16.72 + 5 \times 2.0 + 4.0 + W_\mathrm{free}

Five halos remain after the west bank is pushed against the core edge, and
the 4 um gap lies between the two pairs. ``A_cells`` is the synthesized
standard-cell area with every flop counted at the size of its scan twin
(``DFFHQNx1`` 0.292 um2, ``SDFHx1`` 0.365 um2), because the scan swap comes
after the floorplan. The die width is the core width plus the margins,
rounded up to 0.432 um, the common multiple of the site width and of the M3
and M5 pitches, so that the unmirrored copies at the top keep their pins on
track. The floorplan stage computes all of this from the netlist it reads.

For the netlist of run part-4 in ``runs/runs.csv`` (3,629 flops):

============================================  ===============
quantity                                      value
============================================  ===============
cell area, flops as scan flops                2,756.8 um2
free width                                    57.3 um
core width                                    138.2 um
die                                           139.536 x 90.180 um
aspect ratio                                  1.55
============================================  ===============

The outline is close to the planned 144 x 90 um and will be frozen with the
RTL.

Banks
~~~~~

The four banks stand as columns in two mirrored pairs. The pins of a
``fakeram_256x128`` all lie on its left edge on M4, with the address, enable
and clock pins at its top end. Each pair turns its pin edges towards a shared
channel that holds that pair's bank logic (request queues, compare and
write-back). R180 and MX also bring the address and control pins to the bottom
of the bank, next to the spine edge, where the lane select and arbitration
sit.

======  ===========  ===========  ====================================
bank    x (um)       orientation  pins face
======  ===========  ===========  ====================================
0       0.54         R180         east, into the channel of pair 0-1
1       37.31        MX           west, into the channel of pair 0-1
2       58.05        R180         east, into the channel of pair 2-3
3       94.77        MX           west, into the channel of pair 2-3
======  ===========  ===========  ====================================

Each pin channel is 28% of the free width (16.0 um) between the halos. The
rest of the free width lies east of bank 3, under the bus pins, and holds the
port flops, lane select, arbitration and response steering. Rows are cut 2 um
around every bank, and the same 2 um is kept as the instance halo. The 4 um
between banks 1 and 2, where two backs meet, has no rows.

Bank 0 is the far bank: its control pins are about 97 um from the middle of
the bus pins, and the placement stage reports the paths to them on their own.

Pins
~~~~

In its own frame the partition's spine edge is the south edge and the edge
facing the central channel is the east edge.

==================================  ======  ======  =========================================
pins                                edge    layers  place
==================================  ======  ======  =========================================
``bc_*``, ``rsp_*`` (840)           south   M3, M5  inner 40% of the edge, x from 83.7 um
``core_clk``                        south   M5      middle of the edge
``clear_*``, ``mbist_*``,           east    M4      whole edge, 1 um from the corners
``part_id``, ``core_rst_n``,
``test_mode``, ``scan_*``
``VDD``, ``VSS``                    top     M6      straps across the whole block
==================================  ======  ======  =========================================

The bus pins are placed again after the first global placement, within the
same region, so that their order follows the logic behind them.

Power grid
~~~~~~~~~~

======  =====================  ==========  ======================================
layer   use                    width (um)  pitch (um)
======  =====================  ==========  ======================================
M1, M2  rails along the rows   0.018       row pitch
M5      straps                 0.12        2.16, also over each bank
M6      straps, supply pins    0.288       4.32, to the block edges
======  =====================  ==========  ======================================

The banks' own supply pins are M4 rails across their width; the M5 straps of
a macro grid over each bank join them to the M6 straps. The partition's share
of the IR-drop limit is 0.4% at power-virus power, so the grid is denser than
the platform's default (M5 every 2.16 um instead of 5.4 um).

Top
---

Outline
~~~~~~~

The width is two partitions and the central channel. The partitions sit at
x = 2.160 and x = 152.064 um (multiples of 0.432 um), which leaves a central
channel of 10.37 um, and the die is 293.760 um wide.

The height is a 5 um strip for the clock trunk under the SW partition, two
partitions with their 1 um halos, and the spine. The spine height follows from
the top's cell area at 55% utilization, counting the rows of the central
channels and of the strip as free. The figures below are those of run top-5:

.. math::

   H_\mathrm{spine} = \frac{A_\mathrm{cells} / 0.55 + A_\mathrm{queues}
                      - A_\mathrm{channels} - A_\mathrm{strip}}{W_\mathrm{spine}}

============================================  ===============
quantity                                      value
============================================  ===============
cell area, flops as scan flops                7,123.5 um2
register files with halos (16)                4,973 um2
channel and strip rows                        2,673 um2
spine height from the cell area               52.6 um
two rows of register files with halos         60.5 um
spine height used                             60.75 um
die                                           293.760 x 252.450 um
============================================  ===============

The spine must hold two rows of register files at each end, which sets its
height above what the cell area needs. Note that the die is about 22 um
taller than the planned 300 x 230 um: the synthesized top has about 41,000
cells, against about 17,000 in the plan, and its logic does not fit a 45 um
spine.

Partitions and register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  ===========  ==========================================
instance    place    orientation  bus pins / slow pins
==========  =======  ===========  ==========================================
u_part0     NW       R0 (N)       spine (south) / channel (east)
u_part1     NE       MY (FN)      spine (south) / channel (west)
u_part2     SW       MX (FS)      spine (north) / channel (east)
u_part3     SE       R180 (S)     spine (north) / channel (west)
==========  =======  ===========  ==========================================

The eight key queues stand at the west end of the spine and the eight reorder
queues at the east end, each group in two rows of four columns with a 5 um
pin channel beside each column. Their pins face the lanes in the middle: MY
and R180 for the key queues, R0 and MX for the reorder queues. The two rows
mirror each other, so the address and clock pins of both rows meet at the
spine's centre line. Lanes 0 to 3 take the lower row.

Ports
~~~~~

===========================================  ======  ======  ==================================
ports                                        edge    layers  place
===========================================  ======  ======  ==================================
``in_*``                                     west    M4, M6  spine height
``out_*``                                    east    M4, M6  spine height
``rp_*``, ``tck``, ``trst_n``, ``tms``,      south   M3, M5  within 12 um of the middle of the
``tdi``, ``tdo``, ``test_mode``,                             SW-SE channel
``scan_*``, ``core_rst_n``, ``reg_clk``,
``reg_rst_n``
``core_clk``                                 south   M5      3 um from the southwest corner
===========================================  ======  ======  ==================================

Power grid
~~~~~~~~~~

======  =============================  ==========  ==========================
layer   use                            width (um)  pitch (um)
======  =============================  ==========  ==========================
M1, M2  rails                          0.018       row pitch
M5      straps in the spine            0.12        5.4
M6      straps in the spine            0.288       5.4
M7      straps over the whole die      0.544       10.8
M8      a VDD and VSS pair per bump    1.6         50, pair centred on the
        row                                        bump row
M9      a VDD and VSS pair per bump    1.6         50, pair centred on the
        column, supply pins                        bump column
======  =============================  ==========  ==========================

The bumps form one array on a 50 um pitch, starting 25 um from the die
origin, with VDD and VSS alternating in a checkerboard. A bump covers both
straps of its column pair and lands on the one of its own net. The partitions
are joined by M7 straps dropping onto their M6 pins. Vias between M6 and M7
use a cut pitch of 0.08 um and between M8 and M9 0.114 um, because the default
arrays break the cut spacing rules. M8 and M9 get a resistance
(``set_layer_rc``) that the platform lacks.

Scan
----

The router has no scan commands, so scan is done by database edits in
``flow/scan.tcl``:

- After the floorplan every ``DFFHQN`` flop on the core or register clock is
  rebuilt as the ``SDFH`` flop of the same drive, in place, with SE on
  ``scan_en``. Flops with an asynchronous set or reset (reset synchronizers,
  the TAP state) have no scan twin and stay off the chains, as do the TAP's
  flops on ``tck``.
- The clock gates that synthesis infers come with SE tied low; their SE moves
  to ``scan_en`` so that they open in shift mode.
- After a first global placement the flops are ordered in a serpentine over
  10 um bands and cut into chains of equal length. A chain never ends on the
  first stage of a synchronizer.

==========  ==============  =============================  ===================
level       chains          clock root                     flops a chain
==========  ==============  =============================  ===================
hpu_part    0 to 3          ``core_clk``                   907 or 908
hpu         16 to 30        ``core_clk``                   725 or 726
hpu         31              ``reg_clk``                    54
==========  ==============  =============================  ===================

Chains 0 to 15 of the top run through the four partitions.

Placement
---------

Both levels are placed the same way: taps every 25 um (also at every row
end), scan swap, a wire-length placement that fixes the pins and the chain
order, a timing-driven placement, design repair, setup repair on ideal clocks
and detailed placement. Partition signals are routed on M2 to M6 and top
signals on M2 to M7, with clocks from M4. The reports are taken at the slow
corner with the constraints' derates and uncertainty, and a global route
gives the congestion estimate.

Checks
------

The stages stop with an error on any of these:

- a constraint that matches nothing, read from the timer's messages while the
  SDC is read,
- an unconstrained endpoint, unclocked register, combinational loop or
  orphan generated clock (``check_setup``),
- a macro that is not fixed, lies outside the core, is off the manufacturing
  grid or overlaps another,
- an unconnected supply pin on any instance, or a supply grid that
  ``check_power_grid`` finds broken.

``scripts/check_floorplan.tcl`` then holds the placed DEF to the floorplan and
scan targets:

=================================  ===========================================
target                             rule
=================================  ===========================================
utilization, partition             sized for 54%; placed cells without taps
                                   over the free rows between 50% and 62%
utilization, top                   placed between 45% and 65%
keep-outs                          every macro has its halo, no row inside it
routing layers                     M2-M6 (partition), M2-M7 (top); no signal
                                   pin above the top layer
scan                               no plain flop left on ``core_clk`` or
                                   ``reg_clk``; every chain runs from its
                                   ``scan_in`` to its ``scan_out``, at most
                                   1,000 flops; every clock gate's SE comes
                                   from ``scan_en``
pins, partition                    as in the partition pin table
macros, partition                  R180, MX, R180, MX from west to east
pins and macros, top               as in the top tables; central channel
                                   10 to 12 um
=================================  ===========================================

Placement repair adds buffers, so the placed utilization lies a few points
above the figure the outline is sized for.
