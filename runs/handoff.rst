Hand-off views
==============

Part-15 and top-30 with setup uncertainty at the memories' clock pins
---------------------------------------------------------------------

``make handoff HANDOFF_PART_RUN=part-15 HANDOFF_TOP_RUN=top-30`` on the
layouts as rebuilt at commit e3ea761, whose constraints give the memories'
clock pins ``-setup 28`` beside ``-hold 15``, with the tree clean at commit
4c1d715. The views took 1 min 22 s. The manifest lists 32 files, 807.2 MB,
and the top's view check passes (abstract, port budgets, corners, manifest
and view constraints, 56 commands compared). The tightest budgeted arcs
equal those of the run below.

Layouts part-15 and top-30
--------------------------

``make handoff HANDOFF_PART_RUN=part-15 HANDOFF_TOP_RUN=top-30`` on the
final layouts of release 1.3, with the tree at commit 9fbc977 and only the
partition's sign-off record changed (the manifest reads "tree not clean").
The views took 2 min 0 s on two shared cores. The manifest lists 32 files,
807.2 MB, and the top's view check passes (abstract, port budgets, corners,
manifest and view constraints). The tightest budgeted arcs:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +27.2 ps (``in_key[67]``)
``in_*``    input setup   522     +106.9 ps (``in_valid``)
``out_*``   output hold   466     +41.7 ps (``out_build_row[17]``)
``out_*``   output setup  466     +135.8 ps (``out_valid``)
``out_*``   input hold    1       +45.2 ps (``out_ready``)
``rp_*``    input hold    13      +21.9 ps (``rp_wdata[1]``)
``scan_*``  input hold    32      +10.8 ps (``scan_in[31]``)
==========  ============  ======  ===============================

Layouts part-14 and top-29
--------------------------

``make handoff HANDOFF_PART_RUN=part-14 HANDOFF_TOP_RUN=top-29`` on the
final layouts of release 1.3, with the tree at commit 6d44f0c and only the
README and the sign-off record changed (the manifest reads "tree not
clean"). The views took 2 min on two shared cores. The manifest lists 32 files, 803.3 MB, and
the top's view check passes (abstract, port budgets, corners, manifest and
view constraints). The tightest budgeted arcs:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +22.7 ps (``in_key[0]``)
``in_*``    input setup   522     +66.2 ps (``in_valid``)
``out_*``   output hold   466     +42.5 ps (``out_build_row[21]``)
``out_*``   output setup  466     +108.3 ps (``out_probe_row[125]``)
``out_*``   input hold    1       +19.5 ps (``out_ready``)
``rp_*``    input hold    13      +18.3 ps (``rp_wdata[0]``)
``scan_*``  input hold    32      +22.0 ps (``scan_in[31]``)
==========  ============  ======  ===============================

Layouts part-13 and top-28-eco1
-------------------------------

``make handoff HANDOFF=build/handoff_eco HANDOFF_TOP_FINAL=build/hpu_eco/final
HANDOFF_PART_RUN=part-13 HANDOFF_TOP_RUN=top-28-eco1`` on the ECO of release
1.3 (``runs/eco_hpu.rst``), with the tree at commit 782e7ba and three
documents changed. The views took 2 min 51 s on two shared cores. The
manifest lists 32 files, 785.2 MB, and the top's view check passes: the LEF
matches the ECO's DEF, whose pins, their order and the outline sign-off's
frozen check finds equal to top-28's. The budgeted port arcs are those of
top-28 within 1 ps, for example:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +21.3 ps (``in_row[80]``)
``in_*``    input setup   522     +134.1 ps (``in_valid``)
``out_*``   output hold   466     +46.9 ps (``out_hit[0]``)
``out_*``   output setup  466     +127.2 ps (``out_probe_row[126]``)
``out_*``   input hold    1       +39.8 ps (``out_ready``)
``rp_*``    input hold    13      +17.7 ps (``rp_addr[1]``)
``scan_*``  input hold    32      +22.5 ps (``scan_in[31]``)
==========  ============  ======  ===============================

The top's timing views carry the changed paths to the reorder queues, which
are internal and miss setup at the slow corner (``signoff/pending``).

Layouts part-13 and top-28
--------------------------

``make handoff HANDOFF_PART_RUN=part-13 HANDOFF_TOP_RUN=top-28`` in a clean
clone of commit 3697c27, on the build of its ``make signoff``, the release
run of the 1.2 candidate (``runs/release.rst``, Release 1.2 candidate).
The views took 4 min 9 s on two
shared cores. The manifest lists 32 files, 781.4 MB, with the tree clean,
and the top's view check passes. The tightest budgeted arcs at the slow and
fast views:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +21.2 ps (``in_row[80]``)
``in_*``    input setup   522     +133.3 ps (``in_valid``)
``out_*``   output hold   466     +46.9 ps (``out_hit[0]``)
``out_*``   output setup  466     +127.4 ps (``out_probe_row[126]``)
``out_*``   input hold    1       +39.9 ps (``out_ready``)
``rp_*``    input hold    13      +17.7 ps (``rp_addr[1]``)
``scan_*``  input hold    32      +22.5 ps (``scan_in[31]``)
==========  ============  ======  ===============================

The top's views put the mean arrival of ``core_clk`` at 444.0 ps (slow) and
268.3 ps (fast).

Layouts part-12 and top-26
--------------------------

``make handoff HANDOFF_PART_RUN=part-12 HANDOFF_TOP_RUN=top-26`` on the
release run's build, at commit 49d9da7, which differs from the release
commit 2c7c865 in records and documents only. The manifest lists 32 files,
796.4 MB, with the tree clean, and the top's view check passes. The
tightest budgeted arcs at the slow and fast views:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +28.5 ps (``in_key[19]``)
``in_*``    input setup   522     +131.4 ps (``in_valid``)
``out_*``   output hold   466     +48.4 ps (``out_build_row[142]``)
``out_*``   output setup  466     +114.6 ps (``out_probe_row[69]``)
``out_*``   input hold    1       +33.7 ps (``out_ready``)
``rp_*``    input hold    13      +19.1 ps (``rp_addr[3]``)
``scan_*``  input hold    32      +24.5 ps (``scan_in[31]``)
==========  ============  ======  ===============================

Layouts part-11 and top-25
--------------------------

``make handoff HANDOFF_PART_RUN=part-11 HANDOFF_TOP_RUN=top-25`` in the
clean clone of release 1.1 (commit 3d4fcc5) after its ``make signoff``.
The manifest lists 32 files, 813.1 MB, with the tree clean. The capture
mode adds one SDC to each level (``hpu_capture.sdc``,
``hpu_part_capture.sdc``), and the top's view check passes. The tightest
budgeted arcs at the slow and fast views:

==========  ============  ======  ===============================
ports       arc           arcs    worst slack
==========  ============  ======  ===============================
``in_*``    input hold    522     +34.2 ps (``in_row[38]``)
``in_*``    input setup   522     +99.2 ps (``in_valid``)
``out_*``   output hold   466     +41.9 ps (``out_probe_row[31]``)
``out_*``   output setup  466     +151.3 ps (``out_probe_row[124]``)
``out_*``   input hold    1       +34.2 ps (``out_ready``)
``rp_*``    input hold    13      +17.2 ps (``rp_wdata[0]``)
``scan_*``  input hold    32      +23.4 ps (``scan_in[31]``)
==========  ============  ======  ===============================

The partition's views are written in the functional mode, so ``scan_en``
has no arc in them, and the top times it in capture only to the partitions'
pins.

Layouts part-10 and top-23
--------------------------

``make handoff HANDOFF_PART_RUN=part-10 HANDOFF_TOP_RUN=top-23`` on the
final databases of the partition and the top that passed their own checks,
at commit 4569eb1 with this record and the README still uncommitted. The
manifest lists 30 files, 779.6 MB, and the top's view check passes. The
tightest budgeted arcs at the slow and fast views:

==========  ============  ======  ===========================
ports       arc           arcs    worst slack
==========  ============  ======  ===========================
``in_*``    input hold    522     +22.3 ps (``in_row[114]``)
``in_*``    input setup   522     +86.6 ps (``in_valid``)
``out_*``   output hold   466     +53.1 ps
``out_*``   output setup  466     +140.7 ps (``out_probe_row[111]``)
``out_*``   input hold    1       +25.5 ps (``out_ready``)
``rp_*``    input hold    13      +16.8 ps (``rp_addr[5]``)
``scan_*``  input hold    32      +23.8 ps
==========  ============  ======  ===========================

The result outputs gained 75 ps of setup against top-18 (+65.5 ps there),
since they now leave the output register. The release's hand-off is in
``runs/release.rst``.

Layouts part-9 and top-18
-------------------------

Chip integration places sixteen copies of the unit, so each level is handed
off as the same set of views, written from its final database: GDS, LEF
abstract, a timing view at the slow, typical and fast corners, the final
netlist, extracted parasitics at each corner and one SDC for each sign-off
mode. We built them with ``make handoff`` from copies of the final databases
of partition run part-9 (final DEF a7aab4085a98, GDS 70b417677c40) and top
run top-18 (final DEF f88910bf5f2b, GDS 6bc4f4775009), the layouts of the
last whole sign-off runs of both levels::

  make handoff HANDOFF_CPUS=3 HANDOFF_THREADS=1 \
    HANDOFF_PART_FINAL=build/handoff_inputs/hpu_part/final HANDOFF_PART_RUN=part-9 \
    HANDOFF_TOP_FINAL=build/handoff_inputs/hpu/final HANDOFF_TOP_RUN=top-18

The run at commit 9dd89fa took 3 min 9 s on one core, of which the six
sessions of parasitics and views took 3 min 2 s. The top's check passed.
Top-18 is not signed off (Top sign-off: run hpu_full, section Second whole
run: layout top-18), so these views describe a layout with open items, among
them 64 layout faults at the mouth of the north channel.

How the views are made
----------------------

- Each level has one session a corner that extracts the routed wires with
  the project's extraction step (``scripts/level_parasitics.tcl``, which
  keeps the faults of a refused layout and counts them), and one that reads
  those parasitics and writes the timing view. The partition uses its own
  view step unchanged, the top uses ``flow/hpu/views.tcl`` with the
  partition's hand-off views of the same corner.
- The LEF is written in the slow session. Every layer that holds a shape is
  blocked over the whole die, M1 to M6 on the partition and M1 to M9 on the
  top.
- The top's timing views are written from ``constraints/hpu_view.sdc``,
  which is the functional constraints without port drivers. Beside each view
  goes the mean arrival of each clock at the registers, which the port
  budgets count from and the model does not carry
  (``hpu_CORNER_clock_arrival.txt``). The partition's view step writes its
  register clock span (``hpu_part_CORNER.clock``) in the same way.
- GDS and netlist are copies of the final folder's. The top's GDS holds the
  four partition copies. The bank SRAM and the register files stay empty
  cells in both GDS files, since the kit has no layout for them.
- Each mode of ``signoff/LEVEL.toml`` gets one SDC with the files that it
  sources written in. The sign-off command's clock helpers
  (``/opt/signoff/sdc.tcl``) stay a source line, so the chip's timing needs
  that file or its own reference pins.

Manifest
--------

``build/handoff/MANIFEST.txt`` lists 30 files with 762.0 MB, each with its
sha256, size, level and layout, under commit 9dd89fa. The tree was not clean,
because another change of the Makefile and seven untracked files were in
the working tree at the time. The manifest names the changed file and counts
the untracked ones.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - View
     - ``hpu_part``
     - ``hpu``
     - Note
   * - GDS
     - 49.1 MB
     - 169.2 MB
     - copy of the final GDS
   * - LEF
     - 0.14 MB
     - 0.19 MB
     - 875 and 1,142 pins
   * - Liberty, slow / typical / fast
     - 2.4 MB each
     - 3.0 MB each
     - 873 and 1,140 signal pins
   * - Netlist
     - 6.8 MB
     - 11.4 MB
     - copy of the final netlist
   * - SPEF, slow / typical / fast
     - 47.9 MB each
     - 121.8 MB each
     - 64 layout faults kept at the top, none in the partition
   * - SDC, func / shift / mbist
     - 4 kB each
     - 6 kB each
     - one file a mode
   * - Clock figures, three corners
     - 46 B each
     - about 100 B each
     - register span, mean arrival of each clock

The partition's LEF and its three timing views are bit for bit those of
``build/hpu_part/views`` that the top's sign-off run read, so its hand-off
and its use at the top agree. Three runs of ``make handoff`` gave the same
checksums for every LEF, Liberty and SPEF file.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. The node numbering of a few nets differs between the
sessions (470 lines of the partition's files and 5 of the top's).

Check of the top's views
------------------------

``scripts/check_handoff.py`` reads the views as integration would and fails
on any miss. It checks four things:

- **Abstract.** The LEF's 1,142 pins (name, direction, layer, rectangle)
  equal the DEF's 1,500 pin shapes moved to the die's corner. Obstructions
  and pins together cover the whole die on M1 to M9, the highest metal that
  the DEF uses, and the LEF's size equals the die, 322.704 by 255.42 um.
- **Port budgets.** Each port arc of the slow view (setup) and of the fast
  view (hold) against the budgets of the functional mode in
  ``signoff/hpu.toml`` and its limits, counted from the mean clock arrival
  beside the view, with the clock uncertainties. The rule is stated in the
  script. Tables are read at the transition that the specification's port
  driver gives into the pin, and outputs at the specification's port load.
- **Corners.** The three views hold the same ports and arcs, and each of the
  533 outputs has a clock-to-output that falls from slow to typical to fast.
- **Manifest and view constraints.** Every listed file exists, is not empty
  and has its checksum, every file of the level folders is listed, and every
  expected view is there. ``hpu_view.sdc`` equals ``hpu_func.sdc`` with
  ``hpu_ports.sdc`` written in, less ``set_driving_cell`` (53 commands).

Port budgets at the worst arc of each port group, with the mean arrival of
``core_clk`` at 579.8 ps (slow) and 312.1 ps (fast)::

  in_*       input hold     522 arcs, worst slack    +30.3 ps at in_mask[7]
  in_*       input setup    522 arcs, worst slack    +88.7 ps at in_valid
  out_*      output hold    466 arcs, worst slack    +46.8 ps at out_build_row[87]
  out_*      output setup   466 arcs, worst slack    +65.5 ps at out_probe_row[83]
  rp_*       input hold      13 arcs, worst slack    +15.9 ps at rp_write
  scan_*     input hold      32 arcs, worst slack    +21.1 ps at scan_in[31]
  tdo        output setup     1 arcs, worst slack  +5644.4 ps at tdo
  PASS hand-off check of hpu: abstract, port budgets, corners, manifest and view constraints

Ports that need no budget are listed with their reason: the three clocks,
the three resets, ``test_mode`` and ``scan_en``, and ``rp_wdata[31:3]``,
which the sign-off configuration lists as unread.

Bad inputs
----------

``make handoff-check-bad`` makes three broken copies and runs the check on
each. It took 20 s. Each failed for the reason it was made for::

  seen to fail, pin_moved: MISS pin out_valid: LEF shapes differ from the DEF, LEF only [('M4', (322620, 125032, 322704, 125056))], DEF only [('M4', (322620, 124032, 322704, 124056))]
  seen to fail, arc_late: MISS budget output setup of out_valid: -523.4 ps
  seen to fail, manifest_checksum: MISS manifest: hpu/hpu.lef checksum differs from the manifest
  PASS hand-off bad inputs: the check failed on each broken copy

The pin was moved 1 um along the east edge, the late clock-to-output of
``out_valid`` was made 600 ps slower in the slow view, and the LEF's
checksum was changed in a copy of the manifest.

Weaknesses
----------

**The budget check reads more slack than flat timing.** It applies the
budgets as the specification states them (Villanelle-HPU plan, section Port
budgets), without the constraints' 5% derates and without the common clock
path credit. We timed some ports of the same
layout in a router session with the view constraints and the hand-off's
parasitics, and the check reads 6 to 60 ps more slack. Most of the gap on
``core_clk`` ports is the derate on the mean arrival (5% of 580 ps at slow).
The check therefore confirms the budget split of the views, and sign-off's
port timing remains the measure of the timing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port and check
     - Check
     - Flat timing
     - Difference
   * - ``in_valid``, setup, slow
     - +88.7 ps
     - +59.9 ps
     - 28.8 ps
   * - ``out_probe_row[83]``, setup, slow
     - +65.5 ps
     - +16.0 ps
     - 49.5 ps
   * - ``scan_out[29]``, setup, slow
     - +182.0 ps
     - +122.4 ps
     - 59.7 ps
   * - ``rp_valid``, setup, slow
     - +2,293.7 ps
     - +2,283.1 ps
     - 10.6 ps
   * - ``in_mask[7]``, hold, fast
     - +30.3 ps
     - +1.2 ps
     - 29.1 ps
   * - ``out_build_row[87]``, hold, fast
     - +46.8 ps
     - +41.1 ps
     - 5.8 ps

**The extraction differs from sign-off's.** The hand-off's extraction of
top-18 holds 158.7 pF of net capacitance against 145.0 pF in sign-off's
extraction of the same layout, 9% more. In one session with the view
constraints, the mean arrival of ``core_clk`` at the slow corner is 579.8 ps
with the hand-off's parasitics and 546.9 ps with sign-off's, and sign-off's
run reported 554.0 ps. The timing views and the clock arrival files carry
the hand-off's figure. We have not traced the difference.

**The arcs treat derates unevenly.** On the partition, the setup arc of
``clear_start`` equals the derated data path plus setup less the derated
capture clock (-40.4 ps), while the clock-to-output of ``clear_busy`` at
4 fF, about 330 ps, is the path without derate (346.2 ps with it). At the top,
the clock-to-output of ``out_probe_row[83]`` reads 909 ps in the slow view
against 950 ps for the derated path. A chip that applies its own cell derate to the model counts
the setup arcs' derate twice.

**Other limits of this hand-off:**

- The top's extraction refuses top-18's 64 layout faults, so every top SPEF
  is extracted with them kept, and those nets carry the parasitics of a
  shorted layout.
- Timing views are written for the functional mode only. Shift and MBIST
  have their SDC files but no timing views, so the chip cannot time scan or
  MBIST across the unit from this hand-off.
- The check covers the top's views. The partition's views are the ones that
  the top's sign-off run read, and they are not checked by the script.
- The mode SDC files are those of the hand-off commit. ``hpu_shift.sdc`` has
  changed since top-18's sign-off run (sha256 b2b78f477357 then,
  b9a8e02891a2 now), so the shift file does not match the run that signed
  the layout's timing.
- ``hpu_view.sdc`` restates the functional constraints instead of sourcing
  them, because ``hpu_ports.sdc`` sets the port drivers unconditionally. The
  check compares the files, so a change to either that is not made in the
  other fails the check.
