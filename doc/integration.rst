Villanelle-HPU integration
==========================

The unit is one hard block, ``hpu``, that the integrating level places
sixteen times. Keys enter on the west edge and results leave on the east
edge, both at the height of the spine. The register port, the test access
port and the scan ports enter on the south edge at the mouth of the central
channel, and the core clock and the test clock enter at the southwest corner.
The supply is taken from M9 straps over the whole block, which bumps feed
from above. We give here what the integrating level needs to place,
supply, clock, reset and test each copy. The meaning of every port and
register is in the interface note (Villanelle-HPU interface) and is not
repeated here.

Release 1.3 is a new layout of both levels, part-15 for the partition
``hpu_part`` and top-30 for the top, which holds four copies of part-15
(section Release 1.3). Both layouts are signed off. The record run of
part-15 ended ``SIGNOFF PASS hpu_part`` with 28 checks passed, and that of
top-30 ended ``SIGNOFF PASS hpu`` with 29, the levels check included (run
records Partition sign-off, section Run part-15, and Top sign-off, section
Layout top-30). Every figure of this note comes from part-15 and top-30
unless its row or sentence names another run. The
top's RTL of release 1.2 made three changes for power at the power virus and
left the function at the unit's ports unchanged (Villanelle-HPU plan, section
Changes for power in release 1.2). Each lane registers four request valid
bits, one per partition, and sets only the bit of the partition that holds
the bucket. Each partition's copy of a lane's
request fields passes an AND gate with that partition's valid bit, so the
pins of the three other partitions stay at 0. A lane's response slot for a
partition is clocked only when that partition answers. At both levels the
memories' clock pins take 7 ps of hold uncertainty beyond the clocks' 8 ps
in every mode, and state the clocks' 28 ps of setup uncertainty as well
(Villanelle-HPU plan, section Memories). The release run of
release 1.2, a clean clone of its commit with ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt both layouts and ended ``SIGNOFF PASS``
at both levels, and the nine own checks of the same run passed (run record
Releases, section Release 1.2). Release 1.1, with part-12 and top-26, ended
``SIGNOFF PASS`` for the partition and ``SIGNOFF OPEN`` for the top on the
die's power, and release 1.0, with part-10 and top-23, ended
``SIGNOFF PASS`` at both levels. Every figure below names the run or layout
that made it.

Outline and pin map
-------------------

The tables below are written by ``scripts/pin_map.py`` from the final DEF of
layout top-30 (``make integration-pins``). Pins are fixed at placement and do
not move in the later stages. Positions are in um from the die origin at the
southwest corner. Along the south edge a position is the x of the pin
centre, and along the west and east edges it is the y.

.. include:: integration_pins.rst

Every metal layer of the kit is used inside the unit. Signals run on M2 to
M7, and M8 and M9 carry supply straps over about two thirds of their area
(Floorplan and placement, section Top, Power grid), so the integrating level
must route around the unit and not over it.

- The top-30 die is 322.704 x 266.760 um, 86,085 um\ :sup:`2` against the
  specification's goal of 87,500 um\ :sup:`2`. Each partition (part-15) is
  153.360 x 95.850 um, 14,700 um\ :sup:`2`.
- The key and result buses span the height of the spine on the west and
  east edges, on M4 and M6.
- All south pins but ``core_clk`` and ``tck`` lie in one narrow window at
  the middle of the edge, the mouth of the channel between the southern
  partitions.

Supply pins and the bump pattern
--------------------------------

VDD and VSS are pins on the M9 straps, which are 4 um wide, alternate every
5 um and run the full height of the die. The M8 straps run east to west below
them and show as pins only where they end at the west and east edges. The
unit expects its supply from a bump array on a 50 um pitch, centred on the
die, with VDD and VSS in a checkerboard. Each bump's 16 um pad lies over at
least one whole M9 strap of each net and feeds those of its own net.

On the 266.760 um die this rule gives 7 columns and 6 rows, 42 bumps (the
bump table above). ``scripts/bump_sources.py`` placed the array from a
placed DEF of that die and wrote the IR sources of ``signoff/hpu.toml`` from
it. The M9 grid is unchanged since top-23, so the sources hold for
top-30. Sign-off feeds each rail at 189 points on the M9 straps
under the pads. The pads of the outer rows lie 0.38 um inside the south and
north die edges, and the chip's bump plan must allow for that.

Sign-off takes the bump pads as ideal sources. The unit's share of the drop
(section IR-drop shares) starts at the bumps, so the integrating level must
hold every bump at the nominal supply.

Core clock
----------

``core_clk`` enters on M5 at the southwest corner (clock pin table above).
The clock multiplexer for shift mode stands next to the pin, and a trunk of
``BUFx16f`` buffers runs east in the strip under the SW partition, north up
the central channel and into an H-tree in the spine (Floorplan and
placement, section Top, Clock tree). The top's trunk, taps and leaf trees
are built from SLVT buffers. ``tck`` enters about 1 um east of
``core_clk``, because it drives the core tree through the same multiplexer
in shift.

The port budgets count from the mean clock arrival at the unit's port
registers, not from the ``core_clk`` pin. To balance a copy against its
neighbours, the integrating level must therefore deliver ``core_clk`` to the
pin earlier than the neighbours' port registers by the mean arrival below.
In the sign-off run of top-30 the port registers lie within 29.3 ps of
that mean at the SS corner (``u_output.skid_select``), against the
specification's 47.15 ps.

.. list-table:: Mean arrival of ``core_clk`` at the port registers, top-30 sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival
     - 413.9 ps
     - 317.5 ps
     - 265.3 ps

Over the registers of the whole die the figures are as follows. The
specification allows 600 ps of insertion at the slow corner and 100 ps of
skew.

.. list-table:: Core clock at the registers of the whole die
   :header-rows: 1
   :widths: 52 14 17 17

   * - Run and wires
     - Corner
     - Insertion
     - Skew
   * - top-30 final stage, the flow's extraction
     - slow
     - 461.7 ps
     - 72.5 ps
   * - top-30 final stage, the flow's extraction
     - fast
     - 290.9 ps
     - 52.1 ps
   * - part-15 and top-30 flat, sign-off's parasitics
     - slow
     - 462.5 ps
     - 71.7 ps
   * - part-15 and top-30 flat, sign-off's parasitics
     - fast
     - 291.7 ps
     - 52.9 ps
   * - top-30 sign-off
     - SS
     -
     - 60.7 ps

The final-stage rows come from the clock report of the flow on top-30,
which counts the die's registers with the register files. The flat rows come
from the own check over the 30,376 core flops of part-15 and top-30, register
files left out. On top-30 the two measures agree within 0.8 ps of insertion
and of skew at both corners, although the top's report places each
partition's registers over the partition's own register span (run record Top
clock tree: trunk, taps and balance, section Partition span and SLVT
buffers). Sign-off's clock check of top-30 reads 31.05 ps of clock slew at
TT.

Inside part-15 the registers sit 151.0 to 180.5 ps behind the partition's
clock pin at the slow corner (mean 167.1 ps), 116.1 to 141.0 ps at the
typical corner (mean 129.0 ps) and 97.5 to 122.4 ps at the fast corner
(mean 108.4 ps), as part-15's timing views give them. The partition's own
sign-off run of part-15 gives a mean arrival of 184.7 ps at SS, 139.6 ps at
TT and 115.9 ps at FF, 30.0 ps of skew, and port registers within 16.2 ps of
the mean at SS. The tree stage of top-30 balances the partitions against the
top's registers on placement estimates at the slow corner. It put one delay
stage ahead of ``u_part0`` and of ``u_part2``, which left their registers at
a mean of 407.1 and 407.0 ps and those of ``u_part1`` and ``u_part3`` at
370.6 and 370.8 ps, against the top's mean of 386.1 ps.

Top-20 read 606.3 ps of insertion at the slow corner while the top's trees
were still RVT, and the SLVT trees of the later layouts removed that miss.
The register files use typical-only views, so their share of these figures
is an estimate.

Port budgets
------------

The budgets are the specification's (Villanelle-HPU plan, section Port
budgets, and ``signoff/hpu.limits.toml``). Sign-off also times the shift
and capture modes and the test ports with the budgets of
``signoff/hpu.toml``. A budget
is the time that the integrating level uses outside the unit, counted from
the mean clock arrival at the port registers. For an input the max delay is
its latest arrival and the min delay its earliest change, and for an output
they are the setup and the hold that the receiving path outside may use.
Every input is timed from a
``BUFx4_ASAP7_75t_R`` driver and every output into 4 fF, with 28 ps of setup
and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 16 20 18

   * - Ports
     - Clock
     - Max delay outside
     - Min delay outside
   * - ``in_valid``, ``in_build``, ``in_mask``, ``in_key``, ``in_row``
     - ``core_clk``
     - 380 ps
     - 0 ps
   * - ``in_ready``
     - ``core_clk``
     - 380 ps
     - 0 ps
   * - ``out_*``
     - ``core_clk``
     - 520 ps
     - 0 ps
   * - ``out_ready``
     - ``core_clk``
     - 520 ps
     - 0 ps
   * - ``rp_valid``, ``rp_write``, ``rp_addr``, ``rp_wdata``
     - ``reg_clk``
     - 2.0 ns
     - 0 ns
   * - ``rp_ready``, ``rp_rdata``
     - ``reg_clk``
     - 2.0 ns
     - 0 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 4.0 ns
     - 0 ns
   * - ``scan_in``, ``scan_out`` in shift and capture
     - ``tck``
     - 4.0 ns
     - 0 ns
   * - ``scan_en`` in capture
     - ``tck``
     - 4.0 ns
     - 0 ns
   * - ``in_*`` and ``out_*`` in shift and capture
     - ``tck``
     - as in functional mode
     - 0 ps

``tdo`` is launched on the falling edge of ``tck``. The resets are not
timed to a clock. Inside the unit ``core_rst_n`` reaches the core reset
synchronizer within 943 ps of the pin, and ``reg_rst_n`` and ``trst_n``
reach theirs within 4.0 ns. ``test_mode`` is static and has no budget.
``scan_en`` is held by case analysis in func, mbist and shift, and has the
scan budget in capture. In the
sign-off run of top-30 no pin of the top has more than 266.7 ps of slew at
SS (``_056026_/A``), so ``test_mode`` reaches the partitions within that,
against the specification's 320 ps.

Every output port has a buffer at its pin. The result outputs, ``in_ready``,
``rp_rdata``, ``rp_ready`` and ``tdo`` each leave a flop, which
``make own-port-drivers`` checks on the final netlists. ``out_ready`` reaches
only the handshake flops and the load enables of the output and skid
registers.

The hand-off views of part-15 and top-30 leave the following worst slacks
against the budgets (the check of ``make handoff`` on those layouts, run
record Hand-off views, section Layouts part-15 and top-30).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Check
     - Worst slack
   * - ``in_*``
     - input setup
     - +106.9 ps
   * - ``in_*``
     - input hold
     - +27.2 ps
   * - ``out_*``
     - output setup
     - +135.8 ps
   * - ``out_*``
     - output hold
     - +41.7 ps
   * - ``out_ready``
     - input hold
     - +45.2 ps
   * - ``rp_*``
     - input hold
     - +21.9 ps
   * - ``scan_*``
     - input hold
     - +10.8 ps

The hand-off check applies the budgets without the constraints' derates and
without common clock path credit, so it reads more slack than flat timing
(run record Hand-off views, section Weaknesses). Sign-off's timing is the
measure. It covers the ports in func, shift, capture and mbist at SS, TT and
FF, and its worst slacks on top-30 are +27.6 ps of setup (SS) and +6.3 ps
of hold (FF), with +31.4 ps of hold at SS.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
two-stage synchronizer on its own clock (Villanelle-HPU interface, section
Clocks and resets). The three domains are independent. A reset of one domain
leaves the others running, and the releases may come in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Reset
     - Clock
     - Hold low for
     - After the release
   * - ``core_rst_n``
     - ``core_clk``
     - 8 rising edges
     - Table clear, then ``in_ready`` rises, within 320 cycles (262 in the
       bench on the RTL). An MBIST start during the clear runs after it, and
       ``in_ready`` then rises at the end of the run. Register accesses are
       served from the 8th ``reg_clk`` cycle.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 rising edges
     - An access offered in the first cycle completes within 16 cycles,
       with 32'hDEAD_0000 if the core is in reset.
   * - ``trst_n``
     - none
     - no ``tck`` edge needed
     - The TAP stays in Test-Logic-Reset for two ``tck`` edges and follows
       ``tms`` from the third.

At power-up all three must be low while the clocks run. The core reset
reaches the partitions synchronized and registered once more, and
``in_ready`` falls one cycle before the core logic resets. A unit whose TAP
is not used in operation may keep ``trst_n`` low, which leaves the TAP in
Test-Logic-Reset and also blocks MBIST, since MBIST is started only from the
TAP. ``test_mode`` and ``scan_en`` must be 0 outside scan test.

Register port
-------------

The register port runs on ``reg_clk`` at 5.0 ns, asynchronous to
``core_clk``. A request crosses into the core as a four-phase request and
acknowledge, each direction through a two-flop synchronizer, and address and
data are held while the request is up (Villanelle-HPU plan, section Crossings
and resets). The protocol at the ports is in the interface note
(Villanelle-HPU interface, section Register port).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Measured
     - Interface limit
   * - Completion after the first ``reg_clk`` edge that sees ``rp_valid``
     - 4 to 7 cycles
     - 16 cycles
   * - Any access while the core is in reset
     -
     - 2 cycles (16 if offered in the first cycle after ``reg_rst_n``
       rises), reads 32'hDEAD_0000

We timed 157 accesses with a monitor on the ports in the bench's
``functional``, ``mbist``, ``tap`` and ``review`` runs on the RTL (seed 1),
with ``core_clk`` at 943 ps. Part of the latency is counted in ``core_clk``
cycles, so a slower core clock lengthens it. ``core_clk`` must be at least as
fast as ``reg_clk`` (Villanelle-HPU interface, section Clocks and resets).

Test
----

Test access port
~~~~~~~~~~~~~~~~

Each copy has its own IEEE 1149.1 TAP with a 4-bit instruction register and
no boundary-scan register (Villanelle-HPU interface, section Test access
port).

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 46

   * - Instruction
     - Code
     - DR bits
     - Use
   * - ``IDCODE``
     - 4'b0001
     - 32
     - 32'h1A5E_A0F3, selected by Test-Logic-Reset
   * - ``MBIST_CTRL``
     - 4'b1000
     - 1
     - Update-DR with 1 starts MBIST
   * - ``MBIST_STATUS``
     - 4'b1001
     - 34
     - [0] busy, [1] done, [33:2] fail map
   * - ``BYPASS``
     - 4'b1111
     - 1
     - also every other code

- The IDCODE holds version 0x1, part number 0xA5EA and manufacturer field
  0x079. It is a constant of the RTL, so all sixteen copies return the same
  value, and a copy is told by its place in the chain.
- ``tdo`` drives 0 outside Shift-IR and Shift-DR and has no enable, so the
  copies must be chained ``tdo`` to ``tdi`` or selected by a multiplexer,
  never tied together.

Scan
~~~~

``test_mode`` = 1 puts ``tck`` on the roots of ``core_clk`` and ``reg_clk``
and passes the resets straight through, and ``scan_en`` = 1 shifts and opens
every clock gate. The tester must hold the resets inactive while it shifts.
Every stage of a chain inverts and chains of odd length end in an inverter,
so a pattern shifts through unchanged while the value held in a flop is
inverted at every other stage (Floorplan and placement, section Scan).

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Chains
     - Registers
     - Clock root in shift
     - Flops a chain
   * - 0 to 15
     - the partitions, chain c of ``u_part``\ p as chain 4p+c
     - ``core_clk``
     - 1,208 or 1,209
   * - 16 to 30
     - the top's own
     - ``core_clk``
     - 735 or 736
   * - 31
     - the top's own
     - ``reg_clk``
     - 54

The 32 chains of top-30 hold 30,428 scan flops, 11,088 in the top and
4,835 in each partition (part-15), and the own scan shift check passed
through every chain of both final netlists. Both levels stitch their chains again
after the clock tree, in the order of the tree (Floorplan and placement,
section Scan order). The ports and the partitions' chains are those of
release 1.0. The top's chains hold 24 flops more than in release 1.1, one
or two a chain, because every lane now registers four request valid bits in
place of one. The order of the flops along a chain is new. The scan own
check of the 1.2 candidate's release run on part-13 and top-28 shifted a pattern
through all 32 chains intact.
That check simulates cells without timing, so it proves the connections and the shift
order. Hold on the shift paths, including hold between the trees that
``tck`` drives through the two clock multiplexers, is repaired in the flow
with ``scan_en`` free, in the partition by its hold repair and in the top by
the test stage, which repairs hold with the capture constraints. Sign-off
times these paths in the shift and capture modes.
One load through the longest chain takes 1,209 ``tck`` cycles, 24.2 us at
20 ns.

Sixteen copies bring 512 scan inputs and 512 scan outputs. The integrating
level has to share them, for example through a compressor or by chaining
copies, which lengthens the shift in proportion. Capture runs on ``tck`` as
well, with ``test_mode`` = 1 and ``scan_en`` = 0 at the capture edge.
Sign-off times it as the capture mode at both levels, with ``scan_en`` left
free and timed as an input of ``tck`` with the scan budget (4.0 ns at the
top, 6.0 ns at a partition's pin). That one analysis covers the capture
paths into D, the shift paths into SI, and the turn of ``scan_en`` between
shift and capture at every SE pin and clock gate test enable. The
partition's timing views are written in the functional mode, so at the top
``scan_en`` is timed to the partitions' pins but not behind them. Each
partition times its own ``scan_en`` paths from its pin with 6.0 ns, and the
top's tree delivers it well within the 2.0 ns between the two budgets.

MBIST
~~~~~

MBIST runs March C- with a solid and a checkerboard background over all 32
memories of a copy in parallel, at core speed (Villanelle-HPU interface,
section MBIST). The procedure from the TAP is:

1. Load ``MBIST_CTRL``, shift in 1 and pass Update-DR.
2. The unit lowers ``in_ready``, raises ``STATUS.BUSY`` and waits until every
   accepted vector has left the output, however long ``out_ready`` holds
   them.
3. The March runs. At its end done rises and busy falls in
   ``MBIST_STATUS``.
4. Poll ``MBIST_STATUS`` until busy is 0 and done is 1, then read the fail
   map. The same result stands in ``STATUS`` and ``MBIST_FAIL_MAP`` of the
   register port.

The table clear follows the March and keeps ``STATUS.BUSY`` at 1 and
``in_ready`` low for about 260 more cycles, so ``BUSY`` can still read 1 after
done has been read.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - ``core_clk`` cycles
     - At 943 ps
   * - March, 2 backgrounds x 10 operations x 256 addresses, with set-up
       and the compare pipeline's drain
     - 5,155
     - 4.86 us
   * - Table clear
     - 260
     - 0.25 us
   * - March and clear
     - 5,415
     - 5.11 us

The interface allows 12,000 cycles for the March and the clear. We counted
the cycles from the controller's RTL and saw the same counts, with a monitor
on the sequencer, in the bench's ``mbist`` run on the RTL, which passed. The
start crosses from ``tck`` through a synchronizer first, and the drain
before the March depends on the traffic. The March and the clear take the
same number of cycles in every copy, since they do not depend on the table's
contents.

On the final netlists of top-30 and part-15, ``make mbist-netlist`` passed
all nine runs, clean, with a bank bit stuck and with a register file bit
stuck, each without delays and with the SDF of the slow and of the fast
corner, in 885 s. Every run read back the fail map it expected through the
TAP (``00000000``, ``00000200`` and ``20000000``), and no timing check
failed after the resets were released.

Spare cells
-----------

Both levels carry spare gates for metal-only changes, in groups of one
``INVx2``, ``BUFx2``, ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``,
``OAI22xp5``, ``XOR2xp5`` and ``SDFHx1`` with a ``TIELOx1`` of their own
(Floorplan and placement, section Spare cells). The groups are placed
evenly over the rows, and the spread of a group's cells after legalization
was not measured on part-15 and top-30.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Grid pitch
     - Area
   * - ``hpu_part``
     - 20 in each copy
     - 180 in each copy
     - 18.5 um
     - the core
   * - ``hpu``
     - 56
     - 504
     - 14.6 um
     - the spine between the partition rows

The die holds 1,224 spare cells in 136 groups. Their names are
``spare_GROUP_KIND``, for example ``u_part2/spare_5_xor2`` in a partition.
Every input is tied low through the group's tie net ``spare_GROUP_low`` and
every output is open. The gates, tie cells and tie nets are held with
dont_touch, which a change that uses a spare must lift. The spare flop's
clock pin is tied as well, so it is on no clock tree and no scan chain: a
change that uses it must bring it a clock and, for shift, a place in a
chain. The spares are left out of the cell counts of this note.

Release 1.3
-----------

Release 1.3 changes one result at the ports and mends three port defects
(Villanelle-HPU plan, section Release 1.3). It is a new layout of both
levels, part-15 and top-30, so every mask changes against release 1.2, and
the integrating level must take the new hand-off views of both levels whole
(LEF, GDS, netlists and timing views) and keep none of release 1.2's. The
floorplan and pin scripts of both levels and the constraints are those of
release 1.2, so the outline, the edge and layers of each bus and the port
budgets stay as given above. The pins are placed again on each layout, and
a pin can move along its span of the edge: the pin tables are written from
top-30's final DEF.

Part-15 is laid out from part-14's netlist and placement. From the clock
tree on, its flow sizes the clock gates to ``ICGx2`` in SLVT, repairs setup
on global routes by sizing alone and puts a buffer on an output port that
also feeds logic (run record Partition cell growth by cause). Top-30 has
top-29's RTL and flow and was laid out again on part-15's views. Part-14 and
top-29, the first layouts of release 1.3, were not signed off, and their
views are replaced.

Power at the power virus
------------------------

Power is given at the power virus, the bench's ``+test=power_virus`` run.
Every lane is active in every cycle with distinct keys whose bits toggle,
and eight of the sixteen banks run at full duty, 8 bank reads a cycle in the
bench figures of the top-30 sign-off run. The top's figure covers the whole
die, the partitions included.

.. list-table:: Power at the power virus, TT, top-30 sign-off
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Source
   * - Four partitions
     - 4 x 18.78 mW
     - part-15 own sign-off run
   * - Sixteen register files, macro power
     - 16 x 1.0 mW
     - specification
   * - Sixteen register files, views
     - 16 x 0.21 mW
     - leakage and pin switching
   * - Top cells
     - 24.96 mW
     - top-30
   * - Total
     - 119.49 mW
     -

Part-13 draws 1.10 mW less than part-12 with the same RTL, because the
per-partition valid bits of the top now clock a partition's lane capture
registers only for requests in its own quarter (run record Power by cause
at the power virus, section Release 1.2).

Each memory counts with the specification's macro power alone, 1.0 mW for a
64x64 register file and 3.0 mW for a bank, which models a memory accessed
in every cycle (run record Top power by part and IR drop of both levels,
section Power). The figures recorded earlier for top-18 (266.3 mW) and part-9
(31.3 mW) counted each memory twice, once by the kit's view and once by the
specification's model, and no longer apply. The memory views are typical
only, so every power figure of the unit is an estimate.

The integrating level should budget sixteen times 119.49 mW, since every copy
can run the power virus at once. This meets the project's own target of
122 mW for the die.

IR-drop shares
--------------

The specification allows 3% static drop per rail at 1.25 times the power
virus, 2.4% at virus power, and shares it between the two levels
(Villanelle-HPU plan, section Power grid and IR drop). Sign-off judges each
level at virus power, and the drop at 1.25 times is the static drop scaled
with the power.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 20 14 18

   * - Level
     - Share at 1.25 x virus
     - Share at virus power
     - Measured at virus power
     - Measured at 1.25 x
     - Run
   * - Top, bumps to the partition pins and spine cells
     - 2.5%
     - 2.0%
     - 0.97% VDD (6.77 mV), 1.03% VSS (7.23 mV)
     - 1.21% VDD, 1.29% VSS
     - top-30 sign-off
   * - Partition, supply pins to its cells
     - 0.5%
     - 0.4%
     - 0.165% VDD (1.15 mV), 0.222% VSS (1.55 mV)
     - 0.206% VDD, 0.278% VSS
     - part-15 sign-off
   * - Unit
     - 3.0%
     - 2.4%
     - 1.13% VDD, 1.25% VSS
     - 1.41% VDD, 1.57% VSS
     - top-30 and part-15

The figures rest on the typical-only memory views, so they are estimates.
``make ir-maps`` draws the drop at 1.25 times the power from the sign-off
runs. The maps in ``runs/`` are drawn from the sign-off runs of top-30
(``runs/hpu_ir_vdd.png`` and ``runs/hpu_ir_vss.png``) and part-15
(``runs/hpu_part_ir_vdd.png`` and ``runs/hpu_part_ir_vss.png``). On top-30
the drop is spread along the spine. The worst VDD drop lies at a hold buffer
on ``in_row[222]`` (``hold12073``, near x = 17 um, y = 156 um) and the worst
VSS drop at a clock delay buffer (``clock_delay_17``, near x = 59 um,
y = 140 um). In part-15 the worst drop, on VSS, lies at a leaf clock buffer
(``clkbuf_leaf_4_core_clk``). The unit's shares use the
whole 3% from the bumps down, which leaves nothing for the drop above the
bumps.

Weaknesses
----------

The sign-off runs of part-15 and top-30 end ``SIGNOFF PASS`` at both
levels, and ``signoff/pending`` lists nothing. The partition places 22,814
cells of 19,973 synthesized, 1.142 times against the project's own goal of
1.15 (run record Partition cell growth by cause). The top places 54,206
cells of 43,373 synthesized, 1.2498 times against the goal of 1.30, and
meets its other goals, the die's power included. The top-30 die holds
145,462 cells, 1.50 times the 97,000 of the plan, and the own checks count
146,686 with the spare cells. The following limits remain:

- **Memory views.** The kit's memory views are typical only, so the timing,
  power and IR figures of the memories are estimates, and the bank SRAM and
  register files have no layout in the GDS. The 7 ps of extra hold
  uncertainty at the memories' clock pins stands in for the rise of their
  hold times at the fast corner, which the views do not give. Their setup
  times take no margin beyond the clocks' 28 ps, which their pins state;
  the worst memory inputs keep +59.2 ps of setup in the partition and
  +28.7 ps at the top (run records Partition sign-off and Top sign-off).
- **Top's ECO repair.** In the ECO stage of top-30 the setup repair on
  extracted wires added 636 buffers on three ends that were 10.8 ps short
  in all (run record Top sign-off, section Layout top-30). The top still
  meets its cell goal, but its growth by cause was recorded on top-29 only.
- **Flat timing.** The own flat timing of part-15 and top-30 reads +12.2 ps
  of setup at the slow corner, on a path from the MBIST data register
  ``u_mbist.rf_bist_data[2]`` into reorder queue 3, and +9.4 ps of hold at
  the fast corner. Sign-off reads +27.6 ps of setup on another path, and
  the difference was not traced (run record Own checks, section Part-15 and
  top-30).
- **DRC.** Sign-off checks DRC on sampled windows, 179 of 891 on top-30 and
  36 of 160 on part-15.
- **Current density.** Sign-off does not judge the current density of the
  grid, and it was not checked otherwise.
