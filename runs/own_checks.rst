Own checks
==========

The own checks of ``doc/checks.rst`` were run with ``make own-checks`` while
the flow moved on, so the stages differ from run to run. The first runs found
both levels placed. The last run found the partition at its final stage
(4,835 scan flops, extracted ``hpu_part.spef``) and the top after its clock
tree (11,054 scan flops, no netlist of its own, so one was written from the
database, and a placement estimate of its wires). A full run of the seven
checks takes about 3.5 minutes on two cores, most of it in the extraction
and the two flat sessions.

Part-15 and top-30
------------------

After top-30's record run, ``make own-checks`` on the final stages of both
levels (commit f26b311, with four threads on four cores) ended
``own checks: 9 passed, 0 failed``: scan shift through every chain of both
levels (32 chains, 30,428 flops, longest 1,209), the four-state reset check
on the RTL and the final netlists, flat timing at setup +12.2 ps (slow) and
hold +9.4 ps (fast), the core clock tree at 71.7 ps of skew (slow, 52.9 ps
fast) and 462.5 ps of insertion over 30,376 registers, the layout figures
(partition utilization 51.3%, plain channels 11.66 um, SLVT 14.0% of
22,994 cells in a partition, 8.9% of 54,710 at the top and 12.1% of the
die's 146,686), the timing exceptions and the port drivers. Against
part-14 and top-29 the flat setup fell from +27.0 to +12.2 ps and the skew
rose from 66.9 to 71.7 ps, while the insertion fell by 32.6 ps and the
flat hold rose from +5.5 to +9.4 ps. The worst flat setup path runs from
the MBIST data register ``u_mbist.rf_bist_data[2]`` into reorder queue 3,
at the same slack as in the flow's final report. Sign-off's worst setup at
the top is +27.6 ps on another path, and we did not trace why sign-off
reads this one better.

Part-14 and top-29
------------------

After top-29's record run, ``make own-checks`` on the final stages of both
levels (commit 6fda961) ended ``own checks: 9 passed, 0 failed``: scan shift
through every chain of both levels (32 chains, longest 1,209 flops), the
four-state reset check on the RTL and the final netlists, flat timing at
setup +27.0 ps (slow) and hold +5.5 ps (fast) over 726,892 cells, the core
clock tree at 66.9 ps of skew and 495.1 ps of insertion over 30,376
registers, the layout figures (partition utilization 51.6%, plain channels
11.664 um, 8,029 SLVT cells of 53,919 at the top and 3,777 of 23,296 in a
partition), the timing exceptions and the port drivers.

Results
-------

======================  =======================  ===============================  ===============================
check                   target                   both levels placed               partition final, top cts
======================  =======================  ===============================  ===============================
scan shift, partition   pattern intact           PASS, 4 chains of 921 and 922    PASS, 4 chains of 1,208 and
                                                                                  1,209
scan shift, top         pattern intact           PASS, 32 chains, 25,802 flops    PASS, 32 chains, 30,394 flops
reset X, RTL            16 outputs known         PASS                             PASS
reset X, netlists       16 outputs known         PASS                             PASS
flat setup, slow        0 ps or more             -81.2 ps, ideal clocks           -13.8 ps (TNS -329.3 ps)
flat hold, fast         0 ps or more             -6.0 ps, ideal clocks            -5.8 ps (TNS -13.8 ps)
core clock skew         100 ps, both corners     not judged, no trees             106.3 ps slow, 61.1 ps fast
core clock insertion    600 ps, slow corner      not judged, no trees             607.2 ps
partition utilization   54% within 4 points      57.6%                            61.8%
plain channels          12 um                    10.37 um                         10.37 um
SLVT share              32%                      1.4% / 9.6% / 5.0%               4.8% / 10.7% / 7.2%
======================  =======================  ===============================  ===============================

The SLVT shares are those of the partition, the top's own cells and the die.
The misses of the last run stand in ``signoff/pending`` under
``flat_setup``, ``flat_hold``, ``core_clock_skew``, ``core_clock_insertion``
and ``partition_utilization``.

Final layouts, runs part-9 and top-18
-------------------------------------

``make own-checks`` on the final stages of both levels, with sign-off's
extracted parasitics (its SS and FF files) for the flat sessions:

======================  =======================  =======================================
check                   target                   partition part-9, top top-18
======================  =======================  =======================================
scan shift, partition   pattern intact           PASS, 4 chains, longest 1,209 flops
scan shift, top         pattern intact           PASS, 32 chains, 30,394 flops
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             -7.0 ps (TNS -77.6 ps), miss
flat hold, fast         0 ps or more             +1.8 ps
core clock skew         100 ps, both corners     89.6 ps slow, 52.1 ps fast
core clock insertion    600 ps, slow corner      579.8 ps
partition utilization   54% within 4 points      61.6%, miss
plain channels          12 um                    11.66 um, both
SLVT share              32%                      5.4% / 17.0% / 10.0%
======================  =======================  =======================================

The worst flat setup path is a result output, ``u_output.shown_valid`` to
``out_probe_row[83]``, the path that missed in the earlier pairing too. The
two misses stand in ``signoff/pending``.

Flat timing
-----------

On the placed pair setup missed on one path inside the top, from a reorder
queue's read data to its BIST compare, with the slack that the top's own
placement report gives::

  u_reorder_queue[2].u_macro/rdata_out[7] (fakeregfile_64x64)    239.8  239.8
  u_reorder_queue[2].segment_mismatch[0]$_DFF_P_/D (SDFHx1)         0.7  953.5
                                                                  -81.2  slack (VIOLATED)

With the partition routed and the top after its tree, the worst setup path
is a result output (``u_output.shown_valid`` to ``out_build_row[162]``), and
the worst hold path runs from ``scan_in[18]`` into the scan input of a lane
entry flop. One run in between passed both (setup +20.1 ps, hold +1.1 ps),
but the top's clock tree stage was being written again during that run, so
it does not count.

A mid-way pairing also showed what only flat timing sees. The top's tree at
one point clocked the partitions' pins about 415 ps after the mean of its own
registers, so its hold repair put twelve buffers on a broadcast path into
``u_part1``, which then missed setup by 340.7 ps.

Core clock tree
---------------

The flat figures over 30,342 flops are higher than the top's own
``build/hpu/cts/clock.rpt``, which adds the partition view's internal latency
to the pin arrival (576.9 ps and 85.9 ps at the slow corner)::

  core_clk at 30342 registers: earliest 500.9 ps
    (u_part0/u_steer.g_lane[2].u_retry_pick.priority_mask[2]$_SDFFE_PP1P_/CLK),
    latest 607.2 ps (u_regs.count_low[41]$_DFF_P_/CLK)

The latest flop is one of the top's own, so the gap is not the partition
view. The two measures have not been reconciled yet. A first version of the
check counted the banks inside the partitions as registers (the macro
property is not set there) and read 140.6 ps of skew. The flops are now told
by their cell.

Seen to fail
------------

``make own-checks-bad`` made each broken input from the last run's databases
with ``tests/cases/bad_inputs.py`` and ran the check on it. Every check failed
with the expected miss:

=====================  ==========================================  ==============================================
check                  bad input                                   result line
=====================  ==========================================  ==============================================
scan shift             ``SE`` of ``clear_active$_SDFF_PP1_`` tied  ``FAIL scan shift hpu_part, final netlist: 1 of
                       low in a copy of the partition netlist      4 chains corrupt the pattern`` (chain 2)
scan chain trace       ``SI`` of the same flop tied low            ``FAIL scan chains hpu_part: after 95 flops
                                                                   the chain from scan_in[2] reaches 0 scan
                                                                   targets``
reset X, RTL           partition RTL with its reset register and   ``FAIL reset X, RTL: 4 of 16 control outputs
                       port-flop reset cut                         unknown after reset`` (``rsp_valid``)
reset X, netlists      15 pins on ``core_rst_n`` tied high in the  ``9 of 16 control outputs unknown``
                       partition netlist                           (``in_ready``, ``rsp_valid``, ``clear_busy``)
flat timing            the partition's parasitics with every       ``MISS: 51160 loaded drivers without
                       second net removed (13,226 nets)            parasitics``
core clock tree        the placed levels taken as having trees     ``MISS: skew 47436.0 ps over 30342 core
                                                                   registers at the slow corner``
layout figures         ``u_part1`` moved 5 um east in a copy of    ``MISS: plain channel u_part0 - u_part1
                       the top's DEF                               15.37 um, at most 12``
=====================  ==========================================  ==============================================

Final layouts, runs part-10 and top-23
--------------------------------------

``make own-checks`` on the final stages of both levels, with sign-off's SS
and FF parasitics of part-10 and top-23 for the flat sessions. All nine
checks pass:

======================  =======================  =======================================
check                   target                   partition part-10, top top-23
======================  =======================  =======================================
scan shift, partition   pattern intact           PASS, 4 chains, longest 1,209 flops
scan shift, top         pattern intact           PASS, 32 chains, longest 1,209 flops
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             +27.7 ps (TNS 0)
flat hold, fast         0 ps or more             +8.0 ps
core clock skew         100 ps, both corners     59.2 ps slow, 46.6 ps fast
core clock insertion    600 ps, slow corner      463.6 ps
partition utilization   54% within 4 points      53.6%
plain channels          12 um                    11.66 um, both
SLVT share              32%                      7.3% / 10.3% / 8.5%
timing exceptions       reason, endpoint, proof  PASS, every exception of four modes
port drivers            outputs leave flops      PASS, 533 of 533 bits
======================  =======================  =======================================

The flat figures of the clock tree equal the top's own clock report of
top-23 (463.6 ps and 59.2 ps at the slow corner), now that the report takes
the partition's register span (``runs/hpu_clock_tree.rst``). The flat hold
of +8.0 ps sits above the partition's own +6.6 ps (part-10 sign-off), so
the 4 to 6 ps that flat timing reads worse inside a partition is in hand.

``make own-checks-bad`` on the same pair ended ``PASS bad inputs: every own
check failed on its bad input``, with eleven bad inputs, among them the port
driver query on ``out_valid`` behind an AND gate (``out_valid 1 logic
(miss)``) and the exception check on a shift false path that covers 54
``SI`` pins.

Final layouts, runs part-13 and top-28
--------------------------------------

``make own-checks`` as the last step of ``make signoff`` on a clean clone
of commit 3697c27, the release run of the 1.2 candidate
(``runs/release.rst``, Release 1.2 candidate), with the SS and FF parasitics of its
whole sign-off runs for the flat sessions. All nine checks pass:

======================  =======================  =======================================
check                   target                   partition part-13, top top-28
======================  =======================  =======================================
scan shift, partition   pattern intact           PASS, 4 chains, longest 1,209 flops
scan shift, top         pattern intact           PASS, 32 chains, 30,428 flops
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             +22.5 ps (TNS 0)
flat hold, fast         0 ps or more             +7.2 ps
core clock skew         100 ps, both corners     53.0 ps slow, 33.8 ps fast
core clock insertion    600 ps, slow corner      471.7 ps
partition utilization   54% within 4 points      51.5%
plain channels          12 um                    11.66 um, both
SLVT share              32%                      12.3% / 8.8% / 11.0%
timing exceptions       reason, endpoint, proof  PASS, every exception of five modes
port drivers            outputs leave flops      PASS, 533 of 533 bits
======================  =======================  =======================================

Flat setup rose from +10.0 to +22.5 ps and flat hold from +5.0 to +7.2 ps.
The top's chains hold 24 flops more than in top-26, the per-partition valid
bits of the lanes. No own check changed in release 1.2, so
``make own-checks-bad`` was not run again on this pair.

Final layouts, runs part-12 and top-26
--------------------------------------

``make own-checks`` as the last step of the release run's ``make signoff``
on a clean checkout of release 1.1 (``runs/release.rst``), with the SS and
FF parasitics of its whole sign-off runs for the flat sessions. All nine
checks pass:

======================  =======================  =======================================
check                   target                   partition part-12, top top-26
======================  =======================  =======================================
scan shift, partition   pattern intact           PASS, 4 chains, longest 1,209 flops
scan shift, top         pattern intact           PASS, 32 chains, longest 1,209 flops
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             +10.0 ps (TNS 0)
flat hold, fast         0 ps or more             +5.0 ps
core clock skew         100 ps, both corners     59.5 ps slow, 37.7 ps fast
core clock insertion    600 ps, slow corner      475.4 ps
partition utilization   54% within 4 points      51.6%
plain channels          12 um                    11.66 um, both
SLVT share              32%                      15.9% / 9.9% / 13.7%
timing exceptions       reason, endpoint, proof  PASS, every exception of five modes
port drivers            outputs leave flops      PASS, 533 of 533 bits
======================  =======================  =======================================

Flat setup fell from +35.5 to +10.0 ps and the SLVT share of the die rose
from 8.0% to 13.7%, most of it in the partition, whose placement and setup
repair now spend slack beyond their target on area and power. Flat hold is
+5.0 ps, against +7.2 ps on the partition's own run (FF) and +2.5 ps at the
top's. ``make own-checks-bad`` on the same pair ended ``PASS bad inputs:
every own check failed on its bad input``, with the twelve bad inputs of
part-11 and top-25.

Final layouts, runs part-11 and top-25
--------------------------------------

``make own-checks`` on the final stages of release 1.1, with the SS and FF
parasitics of the record runs of part-11 and top-25 for the flat sessions.
All nine checks pass:

======================  =======================  =======================================
check                   target                   partition part-11, top top-25
======================  =======================  =======================================
scan shift, partition   pattern intact           PASS, 4 chains, longest 1,209 flops
scan shift, top         pattern intact           PASS, 32 chains, longest 1,209 flops
reset X, RTL            16 outputs known         PASS
reset X, netlists       16 outputs known         PASS
flat setup, slow        0 ps or more             +35.5 ps (TNS 0)
flat hold, fast         0 ps or more             +7.2 ps
core clock skew         100 ps, both corners     62.4 ps slow, 43.5 ps fast
core clock insertion    600 ps, slow corner      482.4 ps
partition utilization   54% within 4 points      52.0%
plain channels          12 um                    11.66 um, both
SLVT share              32%                      6.3% / 10.3% / 8.0%
timing exceptions       reason, endpoint, proof  PASS, every exception of five modes
port drivers            outputs leave flops      PASS, 533 of 533 bits
======================  =======================  =======================================

The scan chains were stitched again after the clock tree at both levels, and
the shift check traced and shifted the new order. The flat hold of +7.2 ps
sits above the partition's own +4.9 ps at SS and +5.9 ps at FF (part-11
record run). The exception check now reads the capture constraints as a
fifth session, and ``make own-checks-bad`` gained a bad input that takes
hold off the register tree's chain in capture as well as in shift.

Stage selection
---------------

The first version of the targets named each stage's database as a make
prerequisite of the netlist written from it. The flow's stage rules then
applied, and since their content stamps had changed, one bad-input run
rebuilt the partition from floorplan to its timing views and the top from
synthesis to its clock tree, with the checks' two cores. The targets now name
no flow file, write missing netlists inside their recipes, and fix the
stages once for a whole run. A stage whose layout is older than the stage
before it is taken as left over and is not checked.

Not checked
-----------

- Flat timing has not been seen to pass on a consistent pair of
  databases. Its top parasitics are still placement estimates.
- The partition's routed layout before its ECO step was extracted with 62
  shorts or opens kept, and that run's timing says so.
- The shift runs with cell models without timing, so it proves connections
  and shift order, not hold on the shift paths.
- The reset check runs without traffic, and ``tdo`` is watched only while
  the TAP idles, shifts ``IDCODE`` and resets.
- The simulated netlists take the RVT twin of every LVT and SLVT cell.
