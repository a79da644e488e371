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

For the netlist of runs part-6 to part-9 in ``runs/runs.csv`` (queue depth 8,
4,835 flops), and for the narrower netlist of part-4 (3,629 flops):

============================================  ===================  ===================
quantity                                      part-6 to part-9     part-4
============================================  ===================  ===================
cell area, flops as scan flops                3,428.3 um2          2,756.8 um2
free width                                    71.3 um              57.3 um
core width                                    152.1 um             138.2 um
die                                           153.360 x 90.180 um  139.536 x 90.180 um
aspect ratio                                  1.70                 1.55
============================================  ===================  ===================

The outline of part-6 to part-9 is the one frozen with the RTL (plan, RTL
freeze). It is 9.4 um wider than the planned 144 x 90 um, because the deeper
bank queues added 1,148 flops.

Its final layout held 3,912 um2 of cells, 61.6% of the rows, because repair,
the clock tree and hold cells came on top of the synthesized area. From
part-10 on, the floorplan stage takes the width of 153.360 um as it stands
and the height from ``flow/hpu_part/settings.tcl``: 95.850 um (355 rows),
which puts the final cells at 54% of the rows (plan, RTL freeze, section
Outline and RTL at closure). Part-10 has 3,898 um2 of cells at 53.6% and an
aspect ratio of 1.60.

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
0       0.540        R180         east, into the channel of pair 0-1
1       41.202       MX           west, into the channel of pair 0-1
2       61.938       R180         east, into the channel of pair 2-3
3       102.600      MX           west, into the channel of pair 2-3
======  ===========  ===========  ====================================

The positions are those of the final DEF of part-9. Each pin channel is 28%
of the free width (20.0 um) between the halos. The
rest of the free width lies east of bank 3, under the bus pins, and holds the
port flops, lane select, arbitration and response steering. Rows are cut 2 um
around every bank, and the same 2 um is kept as the instance halo. The 4 um
between banks 1 and 2, where two backs meet, has no rows.

All four banks are flipped in y (R180 and MX). Their pins are M4 stubs on
the M4 tracks of the macro's own frame (0.012 um plus multiples of
0.048 um), so a flipped bank keeps them on the die's tracks only if its
origin lies at 0.024 um on the same grid. The floorplan snaps the banks'
y to 2.952 um for this, which is off the row grid. At the row grid
(2.970 um) the router finds no access to any bank pin.

Bank 0 is the far bank, and the placement stage reports the paths to its
control pins on their own. In the outline of part-4 they were 97 um from the
middle of the bus pins. In the current outline the bus pins run from x = 99.7
to 152.3 um, and bank 0's pin edge lies about 110 um from their middle.

Pins
~~~~

In its own frame the partition's spine edge is the south edge and the edge
facing the central channel is the east edge.

==================================  ======  ======  =========================================
pins                                edge    layers  place
==================================  ======  ======  =========================================
``bc_*``, ``rsp_*`` (840)           south   M3, M5  inner 45% of the edge, x from 84.3 um,
                                                    4 um clear of the channel-mouth corner
``core_clk``                        south   M5      middle of the edge
``clear_*``, ``mbist_*``,           east    M4      whole edge, 4 um from the channel-mouth
                                                    corner and 1 um from the other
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
the platform's default (M5 every 2.16 um instead of 5.4 um). Sign-off of
part-9 measured a static drop of 0.215% on this grid.

Clock tree
~~~~~~~~~~

The partition clock enters at the middle of the spine edge on M5, and the
tree builder makes the whole tree (``flow/hpu_part/cts.tcl``). The top's
clock budget leaves about 200 ps of insertion delay inside a partition.

- **Buffers.** SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, clusters of at
  most 40 sinks within 50 um, clock wires estimated on M5, and double
  spacing on the root nets only. RVT buffers gave 283 to 322 ps.
- **Banks.** The bank clock pins leave the clock net while the tree is
  built. Each pin then gets a ``BUFx12f`` of its own, driven from the net
  three levels above the leaf of the nearest flop that no clock gate
  drives. A bank pin loads 25 fF, and the bank must be clocked ahead of the
  flops that feed it, because its inputs need 50 ps of hold.
- **Clock gates.** Synthesis gives each clock gate the smallest cell,
  ``ICGx1`` in RVT, which the tree builder did not let drive its five or
  six registers alone: in part-14 it hung a buffer behind 151 of the 182
  gates. Before the tree is built each gate is sized to ``ICGx2`` in SLVT
  (``clock_gate_cell``), the flavour of the tree's buffers.
- **Bank clock lead.** A bank's write data registers sit behind its write
  clock gate, whose branch can come out earlier than the level that the
  bank buffer hangs on. Once the tree is built, each bank buffer therefore
  moves up the register tree one level at a time, at most four, until the
  bank is clocked at least 10 ps (``bank_clock_lead``) before the earliest
  of its write data registers at the fast corner.
- **Repair.** The constraints are read again with the tree built, so that
  the port budgets count from the mean clock arrival. Setup (10 ps margin)
  and hold (10 ps margin) are repaired at the slow and fast corners
  together. Hold repair may use the ``HB`` delay cells: each bus input needs
  about 40 ps of hold delay, because the top launches it at the mean clock
  arrival with no delay outside.

The table gives run part-8. Part-9 keeps its clock tree and adds one buffer
to the ``scan_en`` tree, and its sign-off measured a mean arrival of 210 ps
and a skew of 38 ps.

=========================================  ================================
figure, run part-8, slow corner            value
=========================================  ================================
clock buffers                              506 and 4 bank buffers
tree builder's insertion delay             209 to 233 ps, skew 24 ps
mean arrival at the registers, extracted   213 ps
hold buffers and delay cells, final        2,593 of 25,228 cells
=========================================  ================================

Top
---

Outline
~~~~~~~

The width is two partitions and the central channel. The partitions sit at
x = 2.160 and x = 167.184 um (multiples of 0.432 um), which leaves a central
channel of 11.664 um, the widest multiple of 0.432 um within the 12 um that
the specification allows, and the die is 322.704 um wide. A channel of
10.37 um did not route (run top-9 in ``runs/hpu_route.rst``), and runs top-10
and top-11 used 12.096 um. The channels carry soft placement blockages, so
that the placer leaves them to the wires and only repair and clock buffers
go there. Without them the placer filled the channels with logic and global
routing overflowed at the mouth of the south channel (148 gcell edges at
11.664 um). The trunk strip under the south partitions carries one too, for
the same reason: left open, it drew the register port, the TAP and the
MBIST controller down to the south pins, and their wires filled the strip.

The height is an 8 um strip for the clock trunk under the SW partition, two
partitions with their 1 um halos, and the spine. The spine height follows from
the top's cell area at 55% utilization, counting the rows of the central
channels and of the strip as free. The figures below are those of the flow
as it stands, on the netlist of top-15 onwards:

.. math::

   H_\mathrm{spine} = \frac{A_\mathrm{cells} / 0.55 + A_\mathrm{queues}
                      - A_\mathrm{channels} - A_\mathrm{strip}}{W_\mathrm{spine}}

============================================  ===============
quantity                                      value
============================================  ===============
cell area, flops as scan flops                7,137.3 um2
register files with halos (16)                4,973 um2
channel and strip rows                        4,016 um2
spine width                                   318.7 um
spine height from the cell area               43.7 um
two rows of register files with halos         60.5 um
spine height used                             60.75 um
die with part-9                               322.704 x 255.420 um
die with part-10 (95.850 um partitions)       322.704 x 266.760 um
============================================  ===============

The spine must hold two rows of register files at each end, which sets its
height above what the cell area needs. The die is 23 um wider and 25 um
taller than the planned 300 x 230 um. The synthesized top has 40,478 cells,
against about 17,000 in the plan, and the partition is 153.360 um wide
instead of 144 um. Runs top-1 to top-5 used the outline of the part-4
partition (293.760 x 252.450 um) and top-6 to top-9 a 10.37 um channel
(321.408 x 252.450 um), so their figures are older than the current
layout.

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

Every macro is moved by a few nanometres after it is placed, so that its pins
lie on the tracks of their layers: the partitions in FS and S and the upper
row of register files (S and FS) by 6 or 8 nm in y onto the M4 tracks.
Mirrored in x (FN and S), the partition's M3 and M5 pins fall halfway between
their tracks, and no shift puts both back, because the M3 and M5 track
offsets (9 and 12 nm) differ by 6 nm modulo the 12 nm that the two pitches
share. M3 and M5 therefore carry a second pattern of tracks at half pitch
(offsets 27 and 36 nm) over the whole die; without it the router found no
access point on 724 pins of the FN and S copies.

Ports
~~~~~

===========================================  ======  ======  ==================================
ports                                        edge    layers  place
===========================================  ======  ======  ==================================
``in_*``                                     west    M4, M6  spine height
``out_*``                                    east    M4, M6  spine height
``rp_*``, ``trst_n``, ``tms``, ``tdi``,      south   M3, M5  within 5 um of the middle of the
``tdo``, ``test_mode``, ``scan_*``,                          SW-SE channel
``core_rst_n``, ``reg_clk``, ``reg_rst_n``
``core_clk``                                 south   M5      3 um from the southwest corner
``tck``                                      south   M5      4 um from the southwest corner
===========================================  ======  ======  ==================================

The south pins stay within the channel's width, so that their wires run
straight up it, and a script spreads them evenly over its width, alternately
on M3 and M5. Spread 12 um or 8 um either side of its middle, they left 450
to 600 router violations at the die edge (runs top-13, top-15 and top-16),
where the router reached the pins under the partitions by M4 jogs along the
edge. Within the channel, ``place_pins`` packed them two tracks apart against
its walls, with 450 violations there (top-17). Spread evenly, they routed
clean (top-18).

``tck`` enters beside ``core_clk`` rather than at the channel mouth with the
other test pins. In shift it drives the core tree through the clock
multiplexer at the corner, and from the channel mouth its 170 um wire to the
multiplexer added about 35 ps to the core tree. Under the 5% derates that
left some 450 key input flops a few picoseconds short of hold in shift,
which took over a thousand more hold buffers at the west end.

Power grid
~~~~~~~~~~

======  =============================  ==========  ==========================
layer   use                            width (um)  pitch (um)
======  =============================  ==========  ==========================
M1, M2  rails                          0.018       row pitch
M5      straps in the spine            0.12        5.4
M6      straps in the spine            0.288       5.4
M7      straps over the whole die      0.544       5.4
M8      VDD and VSS alternating        2.0         6.0 for a pair
M9      VDD and VSS alternating,       4.0         10.0 for a pair
        supply pins
======  =============================  ==========  ==========================

M8 and M9 carry supply only, so they are covered about two thirds: M8 takes
its 2 um maximum width and M9 4 um straps, with the 1 um spacing that wide
straps need. The first grid had one pair of 1.6 um straps under each bump
row and column, and the current from a bump had to spread 50 um in straps
that covered 6% of the layer. Sign-off measured 14.4% drop on it (run
top-10), against 2%. A mesh of 1.6 um M8 and 3 um M9 straps with M7 at
10.8 um gave 2.76% on VDD and 3.10% on VSS (run top-13), worst at the spine
ends among the register files, so M7 now runs at half that pitch and M8 and
M9 are wider. M7 carried under 10% of the top's signal wiring there.

The bumps form one array on a 50 um pitch, centred on the die, with VDD and
VSS alternating in a checkerboard: 7 columns and 5 rows on the 322.704 x
252.450 um die, the outer bumps 11.4 um from the east and west edges and
26.2 um from the north and south edges. A bump's 16 um pad covers at least
one whole M9 strap of each net and feeds those of its own. The partitions
are joined by M7 straps dropping onto their M6 pins. Vias between M6 and M7
use a cut pitch of 0.34 x 0.08 um, because the default array puts V6 cuts
34 nm apart where 45 nm are needed, and vias between M8 and M9 use 0.114 um.
M8 and M9 get a resistance (``set_layer_rc``) that the platform lacks, in the
grid stage and again before the final reports.

Sign-off feeds the grid at the bumps. ``scripts/bump_sources.py`` reads the
die size and the M9 straps from the top's DEF, places the bump array and
writes source points 2 um apart over each bump's 16 um pad, on every M9
strap of its own net that lies wholly under the pad. These are the
``[power]`` sources of ``signoff/hpu.toml``; they are written again whenever
the outline moves.

Clock tree
~~~~~~~~~~

The core clock tree is built by hand down to eight taps, and the tree
builder makes the leaf trees below them (``flow/hpu/cts.tcl``).

- **Trunk.** The clock multiplexer ``u_clock_mux_core`` is moved next to the
  ``core_clk`` port. ``BUFx16f`` buffers stand at equal steps of at most
  140 um along the strip under the SW partition and up the central channel
  to the middle of the spine.
- **H-tree.** A centre buffer in the channel drives a west and an east leg to
  the x of the partitions' clock pins. Each leg buffer drives one
  ``BUFx16f`` at each of its two partition pins, in the spine row next to the
  pin, and the taps of its half.
- **Trunk rule.** Every net of the trunk and the H-tree carries the
  non-default rule ``clock_trunk``, 0.16 um wide with 0.064 um spacing on M6
  and M7, and is held to M6 and M7, so horizontal legs run on M6 and vertical
  legs on M7. A double-width M7 wire (0.064 um) is not in the layer's width
  table, while 0.16 um is. The trunk and H-tree cells are fixed and kept as
  built.
- **Taps.** The registers and clock gates of the root net are cut into eight
  groups of equal count from west to east. A ``BUFx12f`` tap stands at the
  centre of each group and is fed from the nearer leg.
- **Leaf trees.** The tree builder runs twice. The first pass builds the
  trees behind every clock gate, the ``reg_clk`` tree and the TAP's tree. The
  second builds the tap trees, which then see each gated tree as the
  insertion delay of its gate and balance gated registers against free
  ones. Built in one pass, the gated registers came 100 to 300 ps after the
  free ones.
- **Register files.** Their clock pins leave the clock net while the trees
  are built. Each pin then gets a ``BUFx8`` of its own, driven from the input
  net of the nearest leaf buffer of a tap tree, so that it is clocked level
  with the free registers.
- **Balance.** Tap trees whose registers come early get ``BUFx4`` delay
  buffers (about 34 ps each at the slow corner) ahead of their tap, until the
  middle of each tap's spread meets the latest. A partition's registers are
  clocked at its pin plus the latency inside it, the ``max_clock_tree_path``
  of its timing view. If that comes before the mean of the top's registers,
  delay buffers go ahead of the partition's pin driver, and if after, ahead
  of every tap.
- **Test clock.** The TAP's registers hang on a buffer of their own behind
  ``tck``, and each clock multiplexer takes ``tck`` through a buffer beside
  it, so that the TAP's tree is not traced through the multiplexers into the
  core trees.

The targets are an insertion delay of at most 600 ps and a skew of at most
100 ps over every core register of the die at the slow corner.
``flow/clock_figures.tcl`` measures both on the built tree. It takes each
register's latency midway between its early and late arrival, as the port
budgets do, over the top's registers, the register files and the
partitions' registers (pin arrival plus internal latency).

After the tree the constraints are read again with the tree built, so port
budgets count from the mean clock arrival, and setup and hold are repaired
at the slow and the fast corner together. The layout stages from the clock
tree on read ``constraints/hpu_flow.sdc``, the functional constraints with
``scan_en`` left free, so that the scan input of every flop gets hold repair
on the trees that shift uses.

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
- Once the clock tree is built, and before hold repair, each clock root's
  chains are stitched again in the order of the tree (section Scan order).
- In the partition, design repair builds the ``scan_en`` tree at placement
  with the case analysis on ``scan_en`` lifted, since repair leaves a net
  held by case analysis as it is (232 cells in 10 levels, run part-8).
- SI is fed from QN, since ``SDFH`` has no Q, so every stage inverts. A
  chain of odd length gets an inverter ahead of its ``scan_out`` port, so
  that every chain shifts a pattern out unchanged. The value held in a flop
  is inverted at every other stage, which pattern generation must follow.

==========  ==============  =============================  ===================
level       chains          clock root                     flops a chain
==========  ==============  =============================  ===================
hpu_part    0 to 3          ``core_clk``                   1,208 or 1,209
hpu         16 to 30        ``core_clk``                   733 or 734
hpu         31              ``reg_clk``                    54
==========  ==============  =============================  ===================

The plan asks for chains of about 1,000 flops, four in each partition. With
the bank queue depth at 8 the partition holds 4,835 scan flops, so its four
chains carry about 1,210 each. We keep the four partition ports of the plan
and take 1,250 as the bound in the floorplan check, rather than change the
partition's port list. Shift time at ``tck`` grows by the same fifth.

Chains 0 to 15 of the top run through the four partitions: ``scan_in[4p+c]``
and ``scan_out[4p+c]`` are wired to chain ``c`` of ``u_partp`` with only
buffers between. Every chain stays within one clock tree, since both roots
take ``tck`` behind their own multiplexer in shift, so no chain needs a
lockup latch. ``scan_en`` reaches the scan flops, the clock gates and the
partitions through a buffer tree that design repair builds at placement
(1,073 buffers in the top at the clock tree stage).

Scan order
~~~~~~~~~~

A chain stitched by location, before the tree exists, steps to a flop on
another leaf clock net at four links in five. Where the capturing flop is
clocked later than the launching one, the bare QN to SI wire misses hold, and
hold repair pads it. On part-10 and top-23 that gave 823 and 2,332 of the
clock tree stage's hold cells.

The clock tree stage of each level therefore stitches its chains again
(``scan_restitch`` in ``flow/scan.tcl``):

- The flops of the chains that share a clock root are grouped by the net on
  their clock pin, the leaf groups of the tree. Each group is timed at one
  flop at the fast corner.
- Groups are taken from the latest to the earliest clock arrival, in tiers
  of 5 ps. Within a tier they follow a serpentine over their centres, which
  turns back on every other tier, and within a group each flop goes to its
  nearest free neighbour. A step between groups therefore captures at most
  5 ps later than it launches, which the QN to SI path covers.
- The ordered flops are cut into the same chains as before: same ports,
  same lengths, so the same end inverters, and the synchronizer end rule at
  the top. Repair buffers left without loads are removed.

We chose the tier from trial runs on part-10's placement:

=============================  ==================  =======================
order                          scan hold cells     flop-to-flop wire (mm)
=============================  ==================  =======================
by location (part-10)          823                 14.9
leaf groups, no tiers          77                  18.8
tiers of 5 ps                  41                  21.3
tiers of 2 ps                  26                  24.5
strictly by arrival            6                   43.5
=============================  ==================  =======================

Tiers of 5 ps keep most of the gain at half the extra wire of 2 ps. The
routed wire of the partition grew by 3.7% (run record Scan order and spare
cells). The clock tree stage reports ``hold_cells`` and ``scan_hold_cells``
in its metrics.

Spare cells
-----------

Both levels carry groups of spare gates for metal-only changes. One group
contains:

=============  =====  ==================================================
cell           count  use
=============  =====  ==================================================
``INVx2``      1      inverter
``BUFx2``      1      buffer or delay
``NAND2xp5``   1      two-input NAND
``NOR2xp33``   1      two-input NOR
``AOI22xp5``   1      AND-OR-invert, a 2:1 multiplexer with the inverter
``OAI22xp5``   1      OR-AND-invert
``XOR2xp5``    1      XOR or XNOR with the inverter
``SDFHx1``     1      scan flop
``TIELOx1``    1      holds every input of the group low
=============  =====  ==================================================

The kit has no multiplexer cell, so the AOI22 and the inverter stand in
for one. All cells are RVT. The groups make up 1% of the placed cells and
lie on an even grid over the rows that logic may use: the partition's
core, and the top's spine between the partition rows, outside the central
channels and the trunk strip. The pitch starts from the free row area for
each group and is scaled until the grid points that fall in the rows give
the count.

============  ======  ===========  =======================================
level         groups  spare cells  pitch
============  ======  ===========  =======================================
``hpu_part``  20      180          18.5 um over the core, 1% of 20,080 cells
``hpu``       56      504          14.6 um over the spine, 1% of 49,919 cells (top-28)
============  ======  ===========  =======================================

``flow/spares.tcl`` makes them after the timing-driven global placement,
and the detailed placement legalizes them with the rest. They are named
``spare_GROUP_KIND`` (``spare_7_nand2``, ``spare_7_tie``). The gates, the
tie cells and the tie nets are held with dont_touch, so repair leaves them
alone. The flop is not held, because the tree builder stops at a register
under dont_touch. Its clock pin is tied, so the tree builder passes it by,
and it stays off the chains. Stage metrics give ``spare_cells`` apart from
``cells``, and the spares count in the cell area.

Placement
---------

Both levels are placed the same way: taps every 25 um (also at every row
end), scan swap, a wire-length placement that fixes the pins and the chain
order, a timing-driven placement, design repair, setup repair on ideal clocks
and detailed placement. Partition signals are routed on M2 to M6 and top
signals on M2 to M7, with clocks from M4. The reports are taken at the slow
corner with the constraints' derates and uncertainty, and a global route
gives the congestion estimate. The partition places at a density of 0.55,
routability-driven, because the channels between the banks and the strip
under them are where the bus wires meet the banks' pins. Every partition
input whose loads are more than flops and buffers gets a ``BUFx4`` next to
its pin before the timing-driven placement, kept with dont_touch, because
sign-off wants a buffer between a port and any gate. Sign-off counts a flop
as a gate too. Hold repair pads most inputs that reach flops alone, and the
clock tree stage gives a port buffer to each input that it leaves bare
(87 in part-15, nearly all of them bus bits that need no hold delay). The partition's outputs leave
their flops with no buffer, but an output whose net also feeds cells
inside the partition gets a ``BUFx4`` by its pin at the clock tree stage:
the last flop of a scan chain of even length drives its ``scan_out`` port
with no end inverter, and its QN also drives its own logic.

Routing and final stages
------------------------

- **Route** (``flow/hpu/route.tcl``). Global route on M2 to M7 with up to 100
  rounds against overflow. The stage stops if any gcell edge is left in
  overflow, before detailed routing. Setup and hold are then repaired on the
  global routes, the changed nets are routed again, and the detailed route
  runs with a one-hour limit.
- **ECO** (``flow/hpu/eco.tcl``). A route that the router left with
  violations is cleaned up in at most three rounds, each starting from the
  markers of the one before. A round removes the wires of the nets that the
  markers name, routes them again globally and runs a detailed route of at
  most ten minutes. From the second round on it also takes every net with
  wire on a marker's layer or a layer next to it within 1 um of the marker,
  for a marker among full tracks. Taking those in the first round already
  turned two Rect Only markers of the wide trunk wires into more, which
  their own nets alone cleared. Parasitics are then
  extracted from the routed wires; the extractor refuses a layout with
  shorts, and the timing then falls back to placement estimates. Only a
  setup or hold miss on extracted wires is repaired, followed by an
  incremental global route and a detailed route of the touched nets.
- **Test mode hold** (``flow/hpu/eco_test.tcl``). In a session of its own
  after the ECO stage, the routed layout is timed on its extracted wires
  with the capture constraints, and the hold paths between the test
  clock's trees (the crossings of operation) are padded to 20 ps where they
  fall short. Their launch and capture run down different trees from the
  clock multiplexers, and sign-off read one of them 15 ps worse than this
  extraction. Hold inside each tree is left to the ECO stage.
- **Final** (``flow/hpu/final.tcl``). A net named like a cell is renamed,
  since a Verilog netlist gives both one namespace. Decap and filler cells of
  every threshold flavour fill the rows, and the database, DEF and netlist
  are written before extraction. The
  reports give setup and hold at both corners, the electrical checks, the
  clock figures and the router's own check of the wiring.
- **Partition** (``flow/hpu_part/route.tcl``, ``eco.tcl``, ``final.tcl``).
  The global route runs at the full track capacity and must end without
  overflow. At the platform's 25% adjustment it overflowed on M6, the only
  horizontal layer over the banks, and no adjustment between 5% and 25%
  reached zero, while the detailed router closes the full-capacity route.
  Signals are routed on M2 to M6. Before the detailed route, setup is
  repaired on the global routes only where an end misses by more than 5 ps
  (``route_setup_margin`` of -5 ps), by sizing cells and swapping pins and
  flavours alone (``route_setup_moves``), and hold to a margin of 6 ps.
  Buffering there had put 306 buffers on five ends that sizing left 3.7 ps
  short in all. The
  extraction reads setup better than the global routes, and the ECO stage
  repairs both to 5 ps on the extracted wires. Each ECO round first routes
  the nets of the router's markers again, and on a clean layout times the
  extracted wires at both corners and repairs what misses. Final fills every
  row with plain fillers. ``scripts/stream_gds.py`` merges the DEF with the cell
  layouts; the bank SRAM has no layout in the kit and stays an empty cell.
  The LEF abstract and the three timing views are written from the final
  database with its extracted wires and built clock tree, one corner a
  session.
- **GDS** (``scripts/merge_gds.py``). KLayout streams the DEF with the kit's
  layer map and standard-cell layouts, and places the partition's own GDS
  under each of the four instances. The register files have no layout in the
  kit and stay as their abstracts.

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
  ``check_power_grid`` finds broken,
- from the clock tree stage on, a spare cell that is not placed in the
  core, an input of one that is not on its group's tie cell, an output that
  drives a load, a spare gate without dont_touch, or a group that lacks one
  of its cells (``check_spares``). ``make check-spares-bad`` plants one
  such fault at a time in the partition's clock tree database and expects
  the check to stop on it.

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
                                   1,250 flops; every clock gate's SE comes
                                   from ``scan_en``
pins, partition                    as in the partition pin table
macros, partition                  R180, MX, R180, MX from west to east
pins and macros, top               as in the top tables; central channel
                                   10 to 12 um
=================================  ===========================================

The central channel of the current top is 11.664 um.

Placement repair adds buffers, so the placed utilization lies a few points
above the figure the outline is sized for.
