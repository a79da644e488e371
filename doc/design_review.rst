Villanelle-HPU design review
============================

Each row is a fault of the plan with a case that fails, and the change that
the plan now carries. R1 to R13 came from the review of the plan before design
work began, S1 to S5 from a second reading of the plan, and T1 from the flat
timing of the final layouts. Testbench runs are named by their ``+test=``
argument, and ``make model`` runs the Murphi models.

Every testbench run named below passed in the partition's whole sign-off run
part-9. Its bench check runs all twelve runs on the RTL of the whole unit,
with the four partitions in place, and its gate-level check runs them again
on the partition's synthesized and routed netlists from four start states.
Layout figures are at the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lane's reorder queue has one write port, but two partitions can
       return final answers for one lane in the same cycle (one delayed in a
       bank queue, one issued a cycle later to an idle bank), and a merged
       lane writes too. The second answer is lost and its vector never
       completes.
     - high
     - Answers stay in their in-flight entries, and a write picker drains one
       answer or merged lane per lane per cycle. The entry is freed at the
       write. One cycle is added to the latency and residency budgets.
     - ``+test=review`` (two answers for one lane in one cycle) and
       ``+test=throughput`` pass. The lane's assertion of at most one
       reorder write a cycle held in every run.
   * - R2
     - Candidate pointers derived from the key let bucket A point to B and B
       back to A (steps ``s`` and 4096 - ``s``). Later inserts run to the
       cut and fail with the table half empty, in 20 to 30% of half-load
       builds.
     - high
     - Each bank has its own overflow area, allocated by a fill counter inside
       the bank's read-modify-write. Chains never merge or loop, and a full
       overflow area is a failed insert with a sticky error.
     - Reference model's half-load build sweep (no failed table at 192/64
       in 1,000 seeds) and bank pipeline model (``make model``, no error).
       ``+test=throughput`` (half-load build without error) and
       ``+test=chains`` (one bank's overflow area filled) pass.
   * - R3
     - The reorder entry needs the 32-bit probe row, but the response carries
       24 bits, and re-reading the key queue (1.34 reads per lane per cycle)
       or writing the row at issue (1.25 writes) exceeds the ports.
     - high
     - Each in-flight entry holds the row read at issue (2,048 flops in the
       top).
     - ``+test=functional`` and ``+test=chains`` check every probe row under
       chain hops and retries, and pass.
   * - R4
     - Keys A,B,A,B and A,B,B,A give the same merged mask with different
       sources, and nothing keeps the source between the merge and issue.
     - medium
     - A merged lane stores its source lane in its unused key field.
     - ``+test=review`` (both orders) and the reference model's merge check
       pass.
   * - R5
     - With lane 0 inactive and its stale key equal to lane 2's, lane 2 is
       merged onto a lane that never answers and takes an old result.
     - medium
     - Each compare is qualified by both mask bits, and the source is the
       lowest equal active lane.
     - ``+test=review`` and ``+test=functional`` (partial masks with stale
       keys) pass.
   * - R6
     - A vector taken just after core reset reaches the partitions while they
       clear, is neither taken nor answered, and ``out_valid`` never rises.
     - high
     - ``in_ready`` stays low from reset until the clear is done, and during
       any clear the partitions answer every arriving or queued request with
       retry.
     - ``+test=core_reset`` (vector in the first cycle after reset, clear
       under full traffic) passes.
   * - R7
     - Under steady traffic the unit is never idle, so MBIST never starts.
       After a short gap it starts while ``in_ready`` is still 1, and the next
       vector meets memories under test.
     - high
     - A start drops ``in_ready``, waits until nothing is in flight and every
       result has left, runs, clears the table and then lets ``in_ready``
       rise.
     - ``+test=mbist`` (under full traffic and with ``out_ready`` held low)
       passes. It first failed on a done flag left set while a new run
       waited for the drain, fixed in commit fa030b0.
   * - R8
     - With synchronous resets the TAP resets only on ``tck`` edges. With
       ``tck`` held its power-up state, and a random MBIST start, survive,
       and a four-state simulation shows unknown control outputs.
     - high
     - TAP state, instruction register and MBIST command bits reset
       asynchronously on ``trst_n`` and stay off the chains.
     - ``+test=tap`` (``trst_n`` pulse with ``tck`` held) passes. It first
       failed on the two ``tck`` edges after ``trst_n``, fixed in commit
       fa030b0. The own four-state reset check passes on the RTL and on the
       netlists (record Own checks: first runs).
   * - R9
     - A register write whose acknowledge is cleared by a core reset is lost,
       kept or applied twice depending on timing. An access offered during
       core reset is accepted, and ``in_ready`` is still 1 at the first edge
       after reset assertion.
     - medium
     - The core reset state is brought into ``reg_clk`` and ``tck``. The
       register side ends a pending access and answers new ones with a
       defined word, and the core takes a request only after seeing it low.
       ``in_ready`` falls at the first edge, and a vector taken at that edge
       is discarded with the rest. The TAP start follows the same rules.
     - ``+test=core_reset`` (reset at each phase of a register write, access
       during reset), ``+test=reg_reset`` and ``+test=tap``, with an access
       in the first cycle after each reset, pass.
   * - R10
     - Bus pins on the middle two thirds of each partition's spine edge land
       over the key and reorder queue rows, where a cut at the queues needs
       about 1,360 nets against about 1,370 tracks.
     - high
     - The bus pins take the inner part of the spine edge beside the central
       channel and the lanes (35% of the edge in the layout). Bank
       arbitration is timed to the far bank.
     - Top placement top-6, congestion map over the queue rows (record Top
       placement, section Congestion over the register-file rows). The
       queue rows are the quietest part of the spine, with a mean of 39.9%
       (key queues) and 42.4% (reorder queues) and one full gcell each.
       Partition placement part-4 has +118 ps from arbitration to the far
       bank's address and enable pins, 97 um from the bus pins (record
       Partition placement). The routed partition meets setup by +59.0 ps
       in sign-off (part-9). Passed.
   * - R11
     - Each rail on its own 50 um bump grid puts VDD and VSS bumps 25 to
       35 um apart, twice the sources that a 50 um array allows.
     - medium
     - One 50 um array with VDD and VSS alternating. The share between the
       levels is kept and checked at the first IR run.
     - Partition: 0.215% against its share of 0.4% in its whole sign-off
       run part-9. Top: the first IR run on the bump sources (whole sign-off run
       of layout top-10) gave 14.42% on VDD and 11.86% on VSS, and the rebuilt
       grid gives 2.12% and 2.57% (run top-18) against the top's 2.0%. With
       each memory at the specification's power and 42 bumps, top-23 gives
       0.95% and 0.99% (C3).
   * - R12
     - Eight requests a cycle cannot read all 16 banks, so the bank datapath
       activity is below the specified virus.
     - medium
     - No change to the architecture, since the broadcast carries 8
       requests. The SRAMs are taken at full-access power, and the shortfall
       is stated with the IR results. The virus pattern is replaced under S5.
     - ``+test=power_virus`` passes and prints 8 bank reads per cycle
       (part-9). The partition's IR at that activity is 0.215%. The top's
       first IR run misses its share (R11).
   * - R13
     - A double-width M7 rule is no legal M7 width, and a horizontal trunk leg
       on M7 runs against its direction.
     - low
     - Horizontal legs on M6, vertical legs on M7 at 0.16 um.
     - Top's clock tree (record Top clock tree, section Trunk rule (R13)).
       The trunk and H-tree nets carry the rule ``clock_trunk``, 0.16 um on
       M6 and M7, held to those layers. In the final layout of top-10 they
       run 514.7 um horizontally on M6 and 303.4 um vertically on M7 (record
       Top routing, section Trunk rule (R13)). Passed.
   * - S1
     - The core reset state is asserted asynchronously in ``reg_clk`` and
       ``tck``. Used directly as data, it can reach the ``rp_ready`` flop and
       the read data select in different cycles, so an access completes with
       a mixed word, or the TAP drops a start that the core has already
       taken.
     - medium
     - Two ordinary flops in the receiving domain before any use, with
       ``rp_ready`` held low meanwhile. ``in_ready`` is dropped by a
       ``core_clk`` flop on the early reset, one cycle before the core's
       synchronous reset acts.
     - ``+test=core_reset`` (register access across the reset edge)
       passes. The top's first whole sign-off run (layout top-10) finds the
       reset-state crossings into the register port and the TAP without a
       configuration entry; with the entry added, the crossings check passes
       on top-18 and top-23. The partition has one clock, and its check
       found no crossing (part-9).
   * - S2
     - A build vector is followed by a probe vector with lane 5 masked off,
       then one with lane 5 active. A barrier held only in the lanes of the
       switching vector lets lane 5 probe a key whose insert in another lane
       is not yet written, and the probe misses.
     - high
     - The barrier holds every lane. After a flag change, neither that vector
       nor any later one issues in any lane until every earlier vector has
       completed.
     - ``+test=build_probe`` (partial mask right after a build) passes. The
       lane-to-bank model (``make model``) finds no error, and with the
       barrier removed it finds the failing case.
   * - S3
     - At 208 home and 48 overflow rows, a half-load build needs 31.7
       overflow rows per bank on average with a deviation of 5.6, so about
       3% of tables overflow a bank and fail an insert.
     - high
     - 192 home and 64 overflow rows, which puts the limit 5 deviations above
       the mean need of 35 rows.
     - Reference model's half-load build sweep (no failure at 192/64 in
       1,000 seeds, 2.7% of tables at 208/48). ``+test=throughput`` builds a
       half-load table on the RTL without a failed insert. Passed.
   * - S4
     - The 7 spare latency cycles cannot all go to repeater registers in the
       probe loop. Each adds about 1.15 cycles of residency per probe, and two
       bring the mean residency to 13.6 cycles against the 12.8 that 64
       entries allow at 5 probes per cycle (4.59 probes per cycle in the
       model).
     - medium
     - At most one added register in the loop, and every crossing is checked
       by a trial placement before one is added.
     - Throughput model with added loop registers (5.43, 4.99 and 4.59
       probes per cycle for 0, 1 and 2). ``+test=throughput`` measures 5.752
       with none added (part-9). The trial placements needed no repeater
       register in the loop. Top-4 to top-7 met setup on ideal clocks with
       worst slacks of +38.7, +7.5, +39.4 and +51.8 ps, every wire between
       a top flop and a partition pin timed against the partition's view.
       Their worst paths, where recorded (top-4, top-5), were the result
       outputs and the probe counter, not a crossing (record Top
       placement). The partition placements part-3 to part-8 met setup by
       +6.3 to +58.6 ps. On the final layout of top-10, on placement
       estimates, the worst path (-2.4 ps) runs from a lane entry into a
       reorder queue inside the top.
   * - S5
     - With 8 requests rotating over 16 banks, every bank runs at half duty,
       so IR is signed off at half the bank activity that a partition can
       sustain when all lanes hash to it.
     - medium
     - The virus drives the four banks of partition 0 from lanes 0 to 3 and
       those of partition 1 from lanes 4 to 7, and the partition's IR uses the
       power of ``u_part0``.
     - ``+test=power_virus`` passes and prints 8 bank reads per cycle
       (``bench_virus_reads_per_cycle``, part-9), lanes 0 to 3 on the banks
       of partition 0. The partition's IR run takes the power of
       ``u_part0`` under this run, 31.3 mW, and gives 0.215% (part-9). The
       top's first IR run missed its share (R11), and top-22's is within it
       (C3).
   * - C1
     - The partition's final layout holds 3,912 um2 of cells in an outline
       sized for the synthesized 3,428 um2, 61.6% of the rows against 54%
       within 4 points (part-9).
     - medium
     - The outline grows in height to 153.360 x 95.850 um (1.60:1), sized
       from the final layout's cells, and the bus and slow inputs take a
       40 ps minimum input delay derived from the top's earliest launch
       (``runs/hpu_part_outline.rst``). The die follows at 322.704 x
       266.760 um.
     - Own layout check, 53.6% (part-10). Partition sign-off run of part-10
       passes, die area 14,700 um2 against the 15,000 um2 goal.
   * - C2
     - Each memory is counted twice in sign-off's power: by the kit's view,
       which charges each clock edge whether or not the memory is accessed,
       and by the specification's macro power. The top read 266.3 mW
       (top-18) against about 141 mW expected.
     - high
     - Sign-off reads the kit's memory views without their internal power,
       so each memory counts with the specification's figure alone
       (``runs/hpu_power_ir.rst``).
     - Power check of part-10 (19.9 mW) and of top-22 (127.6 mW, each
       partition at its own run's power).
   * - C3
     - The top's static drop was 2.12% and 2.57% against its 2.0% share
       (top-18), so the two levels did not add within the limit.
     - high
     - The corrected memory power, and a sixth row of bumps on the taller
       die.
     - IR check of top-22: 1.02% and 0.97%, with part-10's 0.193% a sum of
       1.21% (1.51% at 1.25 times the power, against 3%).
   * - C4
     - The route stage left 82 violations at the mouth of the north
       channel, where the first bus pins and slow pins of a partition met at
       its corner (top-18).
     - medium
     - Both pin groups keep 4 um clear of the corner, and the bus pins
       spread over 45% of the spine edge (``runs/hpu_route.rst``).
     - Route stage of top-20 with 0 violations and of top-21 with 1, away
       from the mouth; sign-off's routing, drc and lvs checks of top-22.
   * - C5
     - ``test_mode`` reached the partitions at 448 ps of slew behind a kept
       port buffer, and two scan outputs left the top with no buffer
       (top-18).
     - medium
     - Every output port gets a kept buffer at its pin, and the port
       buffers are released for the placement stage's design repair, which
       left their nets alone.
     - Electrical check of the final top (``runs/hpu_signoff.rst``).
   * - C6
     - In shift, hold between the trees of ``tck_core``, ``tck_register``
       and ``tck`` was removed by false paths, although the three share one
       source. Behind them 13 paths from the register tree to the core tree
       missed hold by up to 146.5 ps (top-18, FF).
     - high
     - The false paths are removed, and the top's test-mode hold repair
       (the shift stage, since release 1.1 the test stage with the capture
       constraints) pads those paths (``runs/exceptions.rst``).
     - ``make own-exceptions`` on top-21 and later, and sign-off's shift
       hold.
   * - C7
     - The top's clock report read 62.5 ps of skew where flat timing read
       89.6 ps, and on the taller die the insertion rose to 606.3 ps against
       600 ps (top-20).
     - medium
     - The report and the tree's balance take the partition's register
       span from its views step, and the top's clock buffers are SLVT
       (``runs/hpu_clock_tree.rst``).
     - Flow report of top-22: 475.9 ps and 64.5 ps. ``make own-clock-tree``
       on the final pair.
   * - T1
     - The select of the output skid buffer (``head ^ taken``) fans out to
       all 465 result bits and ``out_valid`` in front of the ports, so the
       result outputs leave through a buffer tree and a multiplexer instead
       of a flop. Flat setup on part-9 with top-18 misses by 7.0 ps (TNS
       -77.6 ps) from ``u_output.shown_valid`` to ``out_probe_row[83]``.
     - medium
     - An output register drives the result ports and ``out_valid``, with a
       skid register behind it. ``out_ready`` reaches only two clock gate
       enables and the handshake flops in the same cycle. ``tdo`` leaves one
       falling-edge flop. Commit 660173d, after the RTL freeze.
     - The port driver query ``scripts/port_drivers.py`` finds every output
       bit of the synthesized top behind a flop, and 467 bits behind other
       cells on the earlier RTL's netlist. At synthesis the worst result
       output has +174.8 ps in the layout estimate against +5.1 ps before,
       and ``out_ready`` has +250.8 ps to the skid clock gate. The top's
       bench runs and the four-state reset check pass on the new RTL (record
       Output stage from flops). Flat timing on part-10 and top-23 passes
       at +27.7 ps, with no result output among its worst paths.
   * - P1
     - Release 1.2 gives each partition its own request valid, which now
       decodes the request bucket. A NEXT taken straight from a response
       slot into a refill could reach the new valid flops late, because the
       bypass and refill multiplexers and the CRC lie ahead of the decode.
     - medium
     - The bucket from a response slot is registered in ``issue_bucket``
       before the request multiplexer, so only the CRC path ends at the
       valid flops. Its slack is read on the layout.
     - Sign-off setup of top-28 at the slow corner: the valid flops hold
       +100.3 ps, on a path from a key queue's read data through the CRC
       (``runs/hpu_signoff.rst``).
   * - P2
     - A chain hop whose next bucket lies in another partition must leave
       the old partition without a valid and give the new one the request.
     - none
     - No change. The valid bit comes from the request's own bucket in the
       cycle it is registered.
     - ``+test=chains`` and ``+test=functional`` (hops across all four
       partitions) and the partition's assertion of one answer a lane.
   * - P3
     - Response slots at the top are now clocked only when their partition
       answers, so a slot holds an old answer. A reader that is not
       qualified by the slot's valid bit would take the old answer as new
       (a held NEXT would issue a false refill).
     - medium
     - Every reader is qualified: the merge, the refill request of each
       slot and the bypass slot, which is picked among valid slots. The
       refill bucket reads a slot without a valid one only when no refill
       issues, and then only ``issue_bucket`` takes it.
     - Every bench run passes with slots that hold real old answers between
       answers, with throughput, latency and hop unchanged (5.75, 13, 7).
       The four-state reset check passes on the RTL and the final netlists.
   * - P4
     - Held response slots and the new valid flops after a core reset, in
       mid-traffic and in the first cycle after it.
     - none
     - The valid flops reset to 0. Slots are read only with their valid
       bits, which reset.
     - ``+test=core_reset`` and ``+test=reg_reset``, and the four-state
       reset check on the RTL and the final netlists.
   * - P5
     - The partition's own bucket check can no longer fail in the unit, so
       no top-level run covers it, and a mutant that forces the match
       survives.
     - low
     - The check stays, since the partition's specification includes it. A
       partition bench sends requests of other partitions.
     - ``hpu_part_foreign_tb`` (``+test=foreign``) in the partition's
       sign-off bench, seen to fail against a copy of the partition with
       the match forced true.
   * - P6
     - Scan shift and capture and MBIST with the new clock gates and flops.
     - none
     - The gates take ``scan_en`` as test enable, the new flops are scan
       flops in the chains, and MBIST reaches the banks on its own ports
       with the lanes drained.
     - Own scan check through every chain, ``+test=mbist`` and
       ``+test=mbist_fault``, and ``make mbist-netlist`` on the final
       netlists.
   * - P7
     - The memories' hold margin covers only inputs captured by a memory,
       and only the fast corner's rise of a flop's hold time.
     - low
     - Paths launched by a memory start about 200 ps after its clock and
       take the 0.90 early derate. The slow corner's rise (13.6 ps) is
       covered by the memory inputs' slow-corner hold slack.
     - Sign-off hold at both corners of part-13 and top-28, and the memory
       input slacks in ``runs/hpu_signoff.rst`` and
       ``runs/hpu_part_signoff.rst``.
   * - P8
     - The broadcast isolation holds a partition's request fields at 0 in
       every cycle without its valid bit. A partition that captured fields
       in such a cycle would see bucket 0 and key 0.
     - none
     - A partition captures a lane's fields only through the clock gate
       that its ``bc_valid[l]`` opens, and the same valid flop drives the
       isolation gate, so fields and valid change together.
     - Every bench run with the four partitions in place, and the partition
       bench ``+test=foreign``, which drives random fields without a valid.

Every row is covered by a run that passed. P1 to P7 come from the review of
the release 1.2 power changes, made from the requirements and the change's
plan alone. That plan still gated the partition's answer registers, which
were left out afterwards (``doc/plan.rst``, Changes for power in release
1.2), and did not yet hold the broadcast isolation, so P8 was not part of
that review. C1 to C7 and T1 come from the review of the landed
layouts part-9 and top-18. The rows up to S5 name the runs that first
covered them; the final runs of both levels are in
``runs/hpu_part_signoff.rst`` and ``runs/hpu_signoff.rst``.

Review of the release 1.3 ECO
-----------------------------

Release 1.3 carries its change in a new layout of both levels, part-15 and
top-30, with the logic in the RTL (Villanelle-HPU plan, section Release
1.3). The rows below are the record of the review of the metal-only ECO that
first built the change, and the gates and spares that they name are that
ECO's. The runs that cover them are the project's own testbench runs
(``+test=review``, whose merged duplicate cases check every case at the
ports, and the other runs named), the equivalence check and the sign-off of
both levels.

The ECO was reviewed from the requirements' Function section, the interface
note and the plan's section on the change alone. A first version, which
built the duplicate hit on the write side, was reviewed too, and its
write-side timing fault (setup short at the queues) led to the version
below. The ECO's own runs are in ``runs/eco_hpu.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A source stores a new key with ``in_row[23:0]`` = 0, and later lanes
       carry the key. Its word has bit 56 = 0 and bit 57 = 0, so the
       duplicate hit is 1 and the duplicates report 1 and row 0.
     - none
     - Bit 57 tells this case from a failed source, which the row can't.
     - ``+test=review`` (merged duplicate cases)
   * - E2
     - A source fails by a chain cut, or because its bank has no overflow row
       left. The tapped flag is the one that ``FAILED_INSERTS`` counts, so
       bit 57 = 1 and the duplicates report 0 and 0.
     - none
     - Both causes set ``entry_fail``.
     - ``+test=review``, with ``FAILED_INSERTS`` and ``STATUS`` read after
       each case; the equivalence check
   * - E3
     - A source finds its key present, two duplicates share one source, and
       two sources with opposite outcomes meet in one vector.
     - none
     - Bit 56 forces the duplicate hit to 1, and each source lane has its
       own INV and OAI22.
     - ``+test=review``, ``+test=functional``; the equivalence check
   * - E4
     - Duplicates in a probe vector. ``read_build`` = 0, so the duplicate
       hit is bit 56.
     - none
     - ``read_build`` belongs to the word being read, which the equivalence
       check binds.
     - ``+test=review``, ``+test=functional``
   * - E5
     - A table clear or a core reset between an insert and its result. The
       clear drains every result first, and after a reset no word written
       before it is read.
     - none
     - No stale bit 57 reaches a port.
     - ``+test=review``, ``+test=core_reset``
   * - E6
     - MBIST writes and reads bit 57 of every queue word. The flag's AOI22 is
       0 while the test enable is set, and the XOR2 passes the gated pattern.
     - none
     - The two XOR2 inputs are never 1 together.
     - ``+test=mbist``, ``+test=mbist_fault``, ``make mbist-netlist`` on the
       final netlists; the equivalence check
   * - E7
     - Scan capture: the hit registers of lanes 1 to 7 now also capture
       from bit 57 and ``read_build``, and the new gates drive memory data
       pins that scan does not observe. Release 1.2's capture patterns
       would mismatch where the queue outputs are controlled.
     - low
     - Capture patterns are regenerated on the final netlist. The logic
       into the memory data pins is covered by the functional tests, not
       by scan.
     - Own scan shift check of both levels; capture mode timing in
       sign-off
   * - E8
     - Read path at the slow corner: a NOR2, an OAI22 and a buffer join a
       path with 327 to 516 ps of slack, and the seven OAI22 load the read
       build flag.
     - none
     - The three gates of a lane share one group, and a buffer drives the
       read build flag. The flow's extraction reads +24.9 ps.
     - Sign-off setup, slew and load of the top
   * - E9
     - Write path at the slow corner: the failure flag crosses the spine
       through an AOI22, repeaters and an XOR2 to ``wdata_in[57]``, where
       release 1.2 left 62 to 132 ps on the write data, and the test
       enable copies gain loads.
     - high
     - Not fixed. With repeaters at most 40 um apart and the XOR2 next to
       the queue, sign-off reads every ``wdata_in[57]`` short, by up to
       404 ps, since the flag comes from the write selection and spare
       gates are slow, so the ECO was not signed off. In the RTL, bit 57 is
       selected with the entry's other fields.
     - Sign-off setup of the top
   * - E10
     - Hold at the eight ``wdata_in[57]`` pins, whose driver is new, with
       the 7 ps memory margin.
     - none
     - Every new path is longer than the old pattern path.
     - Sign-off hold of the top at both corners
   * - E11
     - The interface note said that a new key's duplicates report 0 "with
       their source", and that a lane with the key of a lower active lane is
       a duplicate even when inactive.
     - low
     - Reworded: duplicates of a stored source report 1 from release 1.3
       on, and only active lanes are duplicates.
     - ``doc/interface.rst``, Lane results and keys that meet
   * - E12
     - The plan said the change is routed on M2 to M5, while a changed net
       that lost or gained a pin may change on M6 or M7.
     - low
     - Reworded, and the changed masks are listed from an XOR of the GDS.
     - ``runs/eco_hpu.rst``, Layers. The new layout changes every mask.
