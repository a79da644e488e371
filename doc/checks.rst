Own checks
==========

Sign-off judges each level of Villanelle-HPU on its own: the partition
``hpu_part`` alone, and the top ``hpu`` with its four partition copies as
macros described by their timing views. It does not shift the scan chains,
does not look for unknown outputs after a reset, does not time the die flat
and does not measure the floorplan figures that the plan sets. We check these
with our own scripts, listed here. Each prints a ``PASS`` or ``FAIL`` line
and exits non-zero on a miss. A missing file, report section or figure, a
crash or a time-out is a failure, never a pass.

``make own-checks`` runs all of them, keeps going after a failure and ends
with a count. ``make signoff`` runs them too, after the sign-off runs of both
levels. They use two threads on cores 12 and 13 (``OWN_CPUS``) and
write into ``build/checks/``. The checks of the metal-only ECO of release 1.3
(the same checks on its top, the XOR of its masks against release 1.2 and its
spare check) are not part of the build and run with that ECO at commit
bfc700a (Villanelle-HPU plan, section Release 1.3).

Checks and targets
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Make target
     - Measures
     - Target
   * - ``own-scan-hpu_part``, ``own-scan-hpu``
     - A hashed pattern shifted through every scan chain with ``test_mode``
       and ``scan_en`` at 1, at the ``tck`` period
     - Every chain delivers the pattern intact at its ``scan_out`` after
       exactly its length
   * - ``own-reset-x-rtl``, ``own-reset-x-netlist``
     - Four-state simulation of the top after the power-up reset and after
       each reset alone
     - No unknown on ``in_ready``, ``out_valid``, ``rp_ready``, ``tdo`` and
       each partition's ``rsp_valid``, ``clear_busy`` and ``mbist_fail``
   * - ``own-flat-timing``
     - Setup at the slow corner and hold at the fast corner across the
       hierarchy, with the top's functional constraints
     - Worst slack of 0 ps or more at both corners, every loaded driver
       annotated
   * - ``own-clock-tree``
     - Arrival of ``core_clk`` at every flop of the die, top and partitions,
       with propagated clocks
     - Skew at most 100 ps at both corners, insertion delay at most 600 ps
       at the slow corner
   * - ``own-port-drivers``
     - The cell behind every output bit of the top, through buffers,
       inverters and the partitions' netlists
     - Every bit leaves a flop
   * - ``own-layout-figures``
     - Partition utilization, plain channels between partitions, SLVT share
     - 54% within 4 points, at most 12 um, at most 32% of the cells of each
       level and of the die
   * - ``own-exceptions``
     - Every path exception of the top's ``func``, ``shift``, ``capture``,
       ``mbist`` and layout constraints, with the endpoints it removes, its written reason
       and its proof
     - Each has a reason and an endpoint. An exception inside one clock
       source removes no check at a scan cell, a lockup latch in a chain, a
       scan output, a partition's scan input or a cell that drives a chain

Stages
------

Every check runs on the latest stage that each level has, taken from the
stage folders that hold ``LEVEL.def`` in the order ``place``, ``cts``,
``route``, ``eco``, ``final``. A stage whose layout is older than the one
before it is left over from an earlier run, and neither it nor a later stage
is checked. A stage that wrote no netlist gets one written from its database
into ``build/checks/netlists/``. The stages are fixed once for a whole run
and named in every result line. The two levels need not be at the same
stage, and a result from mixed stages must be read with that in mind. The
checks name no flow file as a make prerequisite, so they never start a flow
stage.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its
``scan_in`` port through the ``SI`` and ``QN`` pins, buffers, inverters and,
at the top, through the partition's own chains, to its ``scan_out`` port. It
counts the flops and the inversions (``SDFH`` flops have only ``QN``), and
fails on a chain that forks, stops or ends on another port, or on a scan
flop left off every chain. The chain table goes to the testbench
``tests/scan_shift_tb.sv``, which shifts for the longest chain plus 96 cycles
and compares every bit that has reached ``scan_out``. Flops start unknown,
so an unknown at the output counts as a wrong bit.

The kit has simulation models for RVT cells only. The simulated copy of each
netlist therefore takes the RVT twin of every LVT and SLVT cell, which has
the same function, and leaves out taps, fill and decaps. Cells run without
timing.

Control outputs after reset
---------------------------

``tests/reset_x_tb.sv`` drives every reset low as a transition at power-up,
releases them, waits for the post-reset table clear, shifts the TAP's
``IDCODE``, reads ``ID`` and ``STATUS`` and then asserts each reset alone.
An output is watched from the eighth edge of its clock after its reset first
falls, through every later reset, and sampled in the middle of the cycle
(``tdo`` on the rising edge of ``tck``). The same testbench runs on the RTL
and on the top's netlist with the partition's netlist. There is no traffic,
so the check says nothing of the data outputs.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both netlists, links the top with its four
partitions, and reads the top's parasitics and the partition's once for each
instance. One session times one corner. The constraints are
``constraints/hpu_func.sdc``, with one addition: the banks inside the
partitions get the 10% derate of the partition's own constraints, because
they have a typical view only.

Parasitics come from the stage's own ``LEVEL_CORNER.spef`` or ``LEVEL.spef``
(ASAP7 has one set of extraction rules for every corner), from sign-off's
extraction at the final stage, or else from the router: a placement estimate
before routing, and an extraction with the kit's rules after it. The
extraction refuses a layout with shorts or opens. We then extract it with the
faults kept, because the timing is still worth having, and the result line
gives their count. Clocks are ideal until both levels have a clock tree and
propagated from then on. Drivers without parasitics are allowed only for tie
cells and drivers without loads.

Core clock tree
---------------

The same sessions give the arrival of the rising edge of ``core_clk`` at
the clock pin of every flop on it, in the top and in each partition, taken
midway between the early and the late arrival as the port budgets take it,
so that the constraints' derates cancel. Memory macros and clock gates are
left out. Skew is the spread of these arrivals and insertion delay the
latest of them. Until
both levels have a clock tree the figures mean nothing, so the check reports
that it cannot judge and fails.

Layout figures
--------------

``scripts/layout_figures.tcl`` reads each level's DEF.

- **Utilization.** Standard-cell area without taps, fill and decaps over the
  area of the rows, which the floorplan cuts around every bank and its halo.
  The outline is sized for 54%. We allow 4 points either way: above 58% the
  partition keeps too little room for hold buffers and later fixes, and below
  50% the outline is larger than its logic needs.
- **Channels.** The gap between every two partitions that face each other. A
  gap that holds no other macro is a plain channel and must be at most
  12 um. The spine holds the register files, so it is not a plain channel.
  The central channel of the current top is 11.664 um.
- **SLVT share.** SLVT cells over all standard cells without taps, fill and
  decaps, for the partition, for the top's own cells and for the die with
  four partitions.

Timing exceptions
-----------------

``scripts/check_exceptions.tcl`` reads the top's netlist with the
partition's slow view, once for each of ``constraints/hpu_func.sdc``,
``hpu_shift.sdc``, ``hpu_capture.sdc``, ``hpu_mbist.sdc`` and
``hpu_flow.sdc``. Each exception is
recorded with its file and line instead of being applied. Its endpoints are
those of the paths, timed or not, that its ``-from``, ``-through`` and
``-to`` select, for the check that it changes (hold for ``-hold``, setup for
``set_max_delay``, both for a plain false path). Where both sides are lists
of clocks, each pair is taken alone. The lists go to
``build/checks/exceptions/MODE.endpoints``, and
``scripts/check_exceptions.py`` judges them:

- The reason is the comment right above the exception, or above the unbroken
  run of the same command that it belongs to, without the section labels in
  capitals. It must have three words or more.
- An exception must match at least one endpoint in every mode that reads it.
- An endpoint whose two clocks come from one source (``tck_core`` and
  ``tck_register`` are generated from ``tck``) needs the scan-chain proof,
  which holds only in a mode with ``test_mode`` at 1 and ``scan_en`` at 1
  or free (shift and capture). The endpoint must not be a scan cell (``SDF`` cells and every cell with an
  ``SI`` or ``SE`` pin, so clock gates count too), a scan output, a
  partition's scan input, or a cell whose output reaches an ``SI`` pin, a
  partition's scan input or a ``scan_out`` port through buffers, inverters
  and latches. A partition pin that is not a scan input fails too, because
  the flop behind it is not seen at the top.
- Endpoints between clocks of different ports are crossings and are left to
  sign-off's crossing check. Endpoints of a port without a clock pass if
  each is an asynchronous clear or preset (a recovery or removal check).
  Others are taken on the test procedure that holds the port still, which
  the check does not prove and says so.

A D pin of a scan flop is not used while shifting, but capture runs with
``test_mode`` at 1 and both trees on ``tck``, and the capture mode times its
hold across the trees. An exception that removes it therefore breaks the
proof like one on an ``SI`` pin.

Port drivers
------------

``scripts/port_drivers.py`` traces every output port of a netlist back through
buffers, inverters and the partitions' netlists, and fails where the cell that
drives it is not a flop. ``make own-port-drivers`` runs it on the top's
netlist of the checked stage with the partition's netlist, and its bad input
is the same netlist with ``out_valid`` behind an AND gate.

Bad inputs
----------

``make own-checks-bad`` makes a broken copy of an input for each check with
``tests/cases/bad_inputs.py`` and runs the check on it in
``build/checks/bad_runs/``. It passes only if every check fails there with
the expected miss. The broken inputs are:

- a partition netlist with ``SE`` of one scan flop tied low, and one with
  its ``SI`` tied low,
- the partition RTL, and the partition netlist, with the partition's reset
  cut,
- the partition's parasitics with every second net removed,
- the placed netlists taken as if they had clock trees,
- the top's DEF with ``u_part1`` moved 5 um east,
- copies of the top's constraints (``tests/cases/bad_exceptions.py``) with
  the reason of a hold false path removed, a shift hold false path inside
  ``tck_register`` that takes hold off chain 31, and a false path from
  ``reg_clk`` to ``tdo``, which matches nothing.

Latest results
--------------

The last run of ``make own-checks`` found both levels at their final stages,
layouts part-10 and top-23, and used sign-off's SS and FF parasitics for the
flat sessions (record Own checks, section Final layouts, runs part-10 and
top-23). All nine checks pass:

======================  =======================  ==========================
check                   target                   part-10 and top-23
======================  =======================  ==========================
scan shift, partition   pattern intact           PASS, 4 chains of 1,208
                                                 and 1,209
scan shift, top         pattern intact           PASS, 32 chains
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             +27.7 ps
flat hold, fast         0 ps or more             +8.0 ps
core clock skew         100 ps                   59.2 ps slow, 46.6 ps fast
core clock insertion    600 ps, slow corner      463.6 ps
partition utilization   54% within 4 points      53.6%
plain channels          12 um                    11.66 um
SLVT share              32%                      7.3% / 10.3% / 8.5%
timing exceptions       reason, endpoint, proof  PASS
port drivers            outputs leave flops      PASS, 533 bits
======================  =======================  ==========================

``make own-checks-bad`` on the same pair saw every check fail on its bad
input.

Misses
------

A missed target fails its check, and the check prints a row for
``signoff/pending`` under a key of our own (``flat_setup``, ``flat_hold``,
``core_clock_tree``, ``core_clock_skew``, ``core_clock_insertion``,
``partition_utilization``, ``channel_width``, ``slvt_share``,
``flat_parasitics``). The row stays until the check passes.
