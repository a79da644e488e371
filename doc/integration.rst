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

None of the figures below comes from a signed-off top. Each names the run
that made it, and the list under Open items says which of them the final
runs will replace.

Outline and pin map
-------------------

The tables below are written by ``scripts/pin_map.py`` from the placed DEF of
layout top-20 (``make integration-pins``). Pins are fixed at placement and do
not move in the later stages, and the final DEF of top-20 gave the same
tables. Positions are in um from the die origin at the southwest corner.
Along the south edge a position is the x of the pin centre, and along the
west and east edges it is the y.

.. include:: integration_pins.rst

Every metal layer of the kit is used inside the unit. Signals run on M2 to
M7, and M8 and M9 carry supply straps over about two thirds of their area
(Floorplan and placement, section Top, Power grid), so the integrating level
must route around the unit and not over it.

- The top-20 die is 322.704 x 266.760 um, 86,085 um\ :sup:`2` against the
  specification's 87,500 um\ :sup:`2`. It is 11.3 um taller than the
  255.420 um of top-18 and top-19, because the partition of top-20 is
  153.360 x 95.850 um instead of 153.360 x 90.180 um.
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
``scripts/bump_sources.py`` places the array by this rule from the top's DEF
and writes sign-off's IR sources from it.

On the 255.420 um die of top-18 and top-19 the rule gives 7 columns and 5
rows, 35 bumps, and these are the sources in ``signoff/hpu.toml`` today. On
the 266.760 um die of top-20 the same rule fits a sixth row (the bump table
above), and the outer rows then come within 0.38 um of the south and north
edges. The array of the final layout is therefore still open (Open items).

Sign-off takes the bump pads as ideal sources. The unit's share of the drop
(section IR-drop shares) starts at the bumps, so the integrating level must
hold every bump at the nominal supply.

Core clock
----------

``core_clk`` enters on M5 at the southwest corner (clock pin table above).
The clock multiplexer for shift mode stands next to the pin, and a trunk of
``BUFx16f`` buffers runs east in the strip under the SW partition, north up
the central channel and into an H-tree in the spine (Floorplan and
placement, section Top, Clock tree). ``tck`` enters about 1 um east
of ``core_clk``, because it drives the core tree through the same multiplexer
in shift.

The port budgets count from the mean clock arrival at the unit's port
registers, not from the ``core_clk`` pin. To balance a copy against its
neighbours, the integrating level must therefore deliver ``core_clk`` to the
pin earlier than the neighbours' port registers by the mean insertion delay
below. The port registers lie within 23.1 ps of the mean at the SS corner
(port skew in the whole sign-off run of top-18, against 47.15 ps).

.. list-table:: Core clock at the registers of the whole die
   :header-rows: 1
   :widths: 40 10 18 18 14

   * - Run and wires
     - Corner
     - Mean arrival
     - Insertion, latest register
     - Skew
   * - top-20 final stage, the flow's extraction
     - slow
     - 560.7 ps
     - 606.3 ps
     - 85.2 ps
   * - top-20 final stage, the flow's extraction
     - fast
     - 299.5 ps
     - 327.5 ps
     - 51.5 ps
   * - top-20 clock tree stage, placement estimates
     - slow
     - 498.2 ps
     - 549.0 ps
     - 84.5 ps
   * - top-20 clock tree stage, placement estimates
     - fast
     - 269.4 ps
     - 294.2 ps
     - 45.1 ps
   * - part-9 and top-18 flat, sign-off's parasitics
     - slow
     -
     - 579.8 ps
     - 89.6 ps
   * - part-9 and top-18 flat, sign-off's parasitics
     - fast
     -
     -
     - 52.1 ps
   * - top-18 whole sign-off
     - SS
     - 554.0 ps
     -
     - 56.5 ps

The top-20 rows come from the clock reports of the flow
(``build/hpu/final/clock.rpt`` and ``build/hpu/cts/clock.rpt``), which add
the partition view's internal latency to the arrival at each partition pin
and give the mean over the top's own registers. Sign-off gives its own mean
over the registers it times. The top-20 partitions are the 95.850 um layout
part-10, with 179.0 to 212.4 ps inside at the slow corner and 108.0 to 136.4
ps at the fast one. The flat rows come from the own check over all 30,342
registers of part-9 and top-18 (run record Own checks, section Final
layouts, runs part-9 and top-18). We have no typical-corner figure for a
current layout. The last one, a mean arrival of 402.8 ps at TT, is from the
sign-off run of top-10.

Note that the final stage of top-20 reads 606.3 ps at the slow corner,
over the specification's 600 ps, while its clock tree stage read 549.0 ps.
The register files use typical-only views, so their share of these figures
is an estimate.

Port budgets
------------

The budgets are the specification's (Villanelle-HPU plan, section Port
budgets, and ``signoff/hpu.limits.toml``). Sign-off also times the shift
mode and the test ports with the budgets of ``signoff/hpu.toml``. A budget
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
   * - ``scan_in``, ``scan_out`` in shift
     - ``tck``
     - 4.0 ns
     - 0 ns
   * - ``in_*`` and ``out_*`` in shift
     - ``tck``
     - as in functional mode
     - 0 ps

``tdo`` is launched on the falling edge of ``tck``. The resets are not
timed to a clock. Inside the unit ``core_rst_n`` reaches the core reset
synchronizer within 943 ps of the pin, and ``reg_rst_n`` and ``trst_n``
reach theirs within 4.0 ns. ``test_mode`` is static, and ``scan_en`` is
held by case analysis in every mode, so neither has a budget.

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
       bench on the RTL). Register accesses are served from the 8th
       ``reg_clk`` cycle.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 rising edges
     - An access offered in the first cycle completes within 16 cycles.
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
     - 2 cycles, reads 32'hDEAD_0000

We timed 157 accesses with a monitor on the ports in the bench's
``functional``, ``mbist``, ``tap`` and ``review`` runs on the RTL (seed 1),
with ``core_clk`` at 943 ps. Part of the latency is counted in ``core_clk``
cycles, so a slower core clock lengthens it.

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
     - 733 or 734
   * - 31
     - the top's own
     - ``reg_clk``
     - 54

The chains hold 30,394 flops, and the scan own check shifted a pattern
through all 32 intact on part-9 and top-18 (run record Own checks, section
Final layouts, runs part-9 and top-18). The placed top-20 has the same
11,054 scan flops in the top as top-18. One load through the longest chain
takes 1,209 ``tck`` cycles, 24.2 us at 20 ns.

Sixteen copies bring 512 scan inputs and 512 scan outputs. The integrating
level has to share them, for example through a compressor or by chaining
copies, which lengthens the shift in proportion. Capture runs on ``tck`` as
well, and ``scan_en`` is not timed in any mode, so it must settle well
within a ``tck`` cycle.

MBIST
~~~~~

MBIST runs March C- with a solid and a checkerboard background over all 32
memories of a copy in parallel, at core speed (Villanelle-HPU interface,
section MBIST). The procedure from the TAP is:

1. Load ``MBIST_CTRL``, shift in 1 and pass Update-DR.
2. The unit lowers ``in_ready``, raises ``STATUS.BUSY`` and waits until every
   accepted vector has left the output, however long ``out_ready`` holds
   them.
3. The March runs, followed by a table clear.
4. Poll ``MBIST_STATUS`` until busy is 0 and done is 1, then read the fail
   map. The same result stands in ``STATUS`` and ``MBIST_FAIL_MAP`` of the
   register port.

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

Power at the power virus
------------------------

Power is given at the power virus, the bench's ``+test=power_virus`` run.
Every lane is active in every cycle with distinct keys whose bits toggle,
and eight of the sixteen banks run at full duty, 8.00 bank reads a cycle over
3,200 vectors (part-9). The top's figure covers the whole die, the
partitions included.

The current figure comes from the final whole sign-off runs and is recorded
in the run record Top sign-off for the top and Partition sign-off for the
partition. The figures recorded so far (266.3 mW for top-18 and 31.3 mW for
``u_part0`` of part-9) were computed while each memory still carried the
clock-pin power of the kit's view on top of the specification's macro power.
Sign-off now counts each memory with the specification's macro power alone
(``signoff/hpu.toml``, comment above the first ``[[macro]]``), so those
figures are too high and are not the current power. The memory power is the
specification's model of a memory accessed in every cycle, 1.0 mW for a
64x64 register file and 3.0 mW for a bank, so every power figure of the unit
is an estimate.

The integrating level should budget sixteen times the final figure, since
every copy can run the power virus at once.

IR-drop shares
--------------

The specification allows 3% static drop per rail at 1.25 times the power
virus, 2.4% at virus power, and shares it between the two levels
(Villanelle-HPU plan, section Power grid and IR drop). Sign-off judges each
level at virus power.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 22 20

   * - Level
     - At 1.25 x virus
     - At virus power
     - Measured at virus power
     - Run
   * - Top, bumps to the partition pins and spine cells
     - 2.5%
     - 2.0%
     - 2.12% VDD, 2.57% VSS
     - top-18 whole sign-off
   * - Partition, supply pins to its cells
     - 0.5%
     - 0.4%
     - 0.215%
     - part-9 whole sign-off
   * - Unit
     - 3.0%
     - 2.4%
     - 2.8% worst
     - top-18 and part-9

Both measured figures rest on the old memory power and the old outlines
(255.420 um and 90.180 um), so the final runs will replace them, and on the
typical-only memory views, so they are estimates. The top
misses its share in the pin channels between the register file columns at
the spine ends (``make ir-maps``). The unit's shares use the whole 3% from
the bumps down, which leaves nothing for the drop above the bumps.

Open items
----------

- **Sign-off.** The top is not signed off. Top-20 has no whole sign-off run,
  and its partition, part-10, has no record yet. The figures of part-9 and
  top-18 stand for them here.
- **Bump array.** ``signoff/hpu.toml`` holds the 7 x 5 sources of the
  255.420 um die, and the rule of ``scripts/bump_sources.py`` gives 7 x 6
  on the die of top-20, with the outer rows 0.38 um from the edge. The
  array is settled with the final outline, and the sources are written
  again from it.
- **Power and IR.** The power and IR drop under the current memory model
  come with the final whole runs. The top's drop was over its share in
  top-18.
- **Clock.** The final stage of top-20 reads 606.3 ps of insertion at the
  slow corner, against 600 ps. The flat check and the top's own clock
  report have disagreed by up to 30 ps on the same layouts (run record Own
  checks, section Core clock tree), and the two measures have not been
  reconciled.
- **Ports.** Flat setup across the levels missed by 7.0 ps on a result
  output in the own check on part-9 and top-18, so the unit does not yet
  keep the 520 ps output budget.
  ``test_mode`` reached the partitions with a 448 ps slew, and
  ``scan_out[8]`` and ``scan_out[12]`` had no port buffer (top-18).
- **Typical-only memory views.** Timing, power and IR figures that rest on
  the memories are estimates.

When the final layouts exist, these notes are brought up to date as
follows:

- ``make integration-pins PIN_LAYOUT=top-N`` writes the pin tables from the
  final DEF, which it takes by default.
- The clock table takes the final stage's clock report and the flat own
  check on the final pair.
- Power and both IR-drop rows take the figures of the final whole sign-off
  runs, and the bump section takes the array that those runs used.
- The scan table is checked against the scan own check of the final
  netlists.
