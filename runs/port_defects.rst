Tests for three port defects
============================

Commit a95cae7 mends three defects of the release 1.3 RTL against the
interface note: a bank's lane priority that did not rotate, a ``CLEAR`` write
during a clear that started a second clear, and a register read cut by a core
reset that returned 32'h0000_0000. We added a test for each to the project's
testbenches, written from the rules of the note. Each test fails on the RTL
before the mends (``rtl/`` at 67a385c) and passes on the mended RTL
(``rtl/`` at a95cae7, unchanged since).

We ran every test in the simulator, on file lists made from
``designs/hpu.json`` (``files``, the macro models and the bench files) and,
for the partition bench, from ``designs/hpu_part.json`` and the extra bench
of ``signoff/hpu_part.toml``. The run was that of the ``simulate`` macro of
the make include in ``tools/``, with ``+test=NAME +period_ns=0.943``. For the
RTL before the mends the same lists pointed at the older ``rtl/``. In
Verilator the top bench ran through the sign-off command at both levels::

  signoff run signoff/hpu.toml --only design,bench -j 4 --out /var/cache/tbwork/so_hpu
  signoff run signoff/hpu_part.toml --only design,bench -j 4 --out /var/cache/tbwork/so_part

The bench check runs only the design's own bench, so we built
``hpu_part_tb`` and ``hpu_part_foreign_tb`` with the sign-off's own
Verilator options and ran them by hand. The RTL before the mends was built
the same way.

Bank lane priority
------------------

The rule (Partition ports) is that each bank queue "takes up to two requests
a cycle with rotating lane priority", and a request that finds no room is
answered ``RETRY``.

The partition bench has a new run ``+test=rotation``. It drives the ports of
``hpu_part`` at its default queue depth of 8. Every lane of a set sends 120
probes of absent keys to one bank, one per cycle, with up to 8 outstanding
under distinct entry numbers, and sends a request answered ``RETRY`` again in
the next cycle. The queue fills within a few cycles, and the bank then frees about
one place a cycle. Places are counted for requests sent before the first lane
of the set runs out of probes. The run takes three sets: lanes 1, 2, 3, 4, 5
and 7 in bank 1, lanes 0 and 6 in bank 3, and lanes 1 and 2 in bank 0. For
each lane of a set it checks:

- at most twice as many ``RETRY`` answers in a row as the set has lanes, since
  a lane in turn waits once for each other lane, and a cycle with no free
  place answers every lane ``RETRY``,
- at least half of an equal share of the places taken.

Every set runs before the verdict, so one log shows all of them. Before the
mends three of the six lanes took every place, and the two-lane sets gave one
lane about a third of the places::

  hpu_part_tb: lanes 10111110 in bank 1, lane 1 took 118 of 360 places, at most 4 RETRY answers in a row
  hpu_part_tb: lanes 10111110 in bank 1, lane 2 took 3 of 360 places, at most 339 RETRY answers in a row
  hpu_part_tb: lanes 01000001 in bank 3, lane 6 took 63 of 183 places, at most 5 RETRY answers in a row
  ERROR lane 2 of lanes 10111110 was answered RETRY 339 times in a row, more than 12
    lane 2 of lanes 10111110 took 3 of 360 places, less than half of its share
    lane 4 of lanes 10111110 was answered RETRY 337 times in a row, more than 12
    ...
    lane 6 of lanes 01000001 was answered RETRY 5 times in a row, more than 4
    lane 2 of lanes 00000110 was answered RETRY 5 times in a row, more than 4
  BENCH FAIL

After the mends the six lanes took 116 or 117 of 697 places each, with at most
5 ``RETRY`` answers in a row, and each lane of a pair 117 or 118 of 235 with
at most 1. The run passes in 1,488 cycles.

CLEAR write during a clear
--------------------------

The rule (Table clear) is that a write of ``CLEAR`` while ``BUSY`` is 1 has
no further effect. Step 3 of the clear takes at most 300 cycles. After a core
reset (Core reset alone) a vector offered from the first cycle is taken once
``in_ready`` rises, within 320 cycles.

The top bench has a new run ``+test=clear_busy``. With the unit idle, a
``CONTROL`` write of 1 drops ``in_ready``, and the drain ends at once. A
``STATUS`` read must then show ``BUSY``, except at the shortest offset, which
leaves no time for a read. A second write of 1 is offered 20, 60, 100, 140,
170 and 190 cycles after the first one completed. It must complete while
``in_ready`` is still low, which shows that it was taken during the sequence.
``in_ready`` must then rise within 320 cycles of its fall, which is the 300 of
one clear and the 20 that the bound after a core reset leaves for the rest.
The second part writes ``CONTROL`` 50, 90, 130, 170 and 200 cycles after a
core reset of 10 cycles, with a probe vector offered from the release on.
The bench's release check holds ``in_ready`` to 320 cycles.

Before the mends every case held ``in_ready`` low for two clears::

  hpu_tb: second CLEAR write 20 cycles after the first, in_ready low for 528 cycles
  ...
  hpu_tb: second CLEAR write 190 cycles after the first, in_ready low for 528 cycles
  ERROR in_ready stayed low more than 320 cycles, the bound of one clear, in 6 of 6 clears with a second CLEAR write
  BENCH FAIL

The first part stops the run, so we ran the second part alone once, from a
copy of the bench with the first loop removed::

  ERROR in_ready did not rise within 320 cycles of core reset release
  BENCH FAIL

After the mends ``in_ready`` was low for 264 cycles in every case of the first
part, and it rose 262 cycles after the release in every case of the second.

Register read cut by a core reset
---------------------------------

The rule (Core reset alone) is that a pending read returns its register or
32'hDEAD_0000, within 6 ``reg_clk`` cycles of ``core_rst_n`` falling.

The top bench has a new run ``+test=reg_core_reset``. A read of ``ID`` is
offered, and ``core_rst_n`` falls 0 to 19.8 ns after the first ``reg_clk``
edge that samples it, in steps of 0.2 ns, moved to the middle of a half cycle
of ``core_clk`` when it lies within 150 ps of an edge. The reset is held for 8
to 11 ``core_clk`` edges, and the next read is offered from the 8th
``reg_clk`` cycle after the release. A read completes 20 ns after that edge
without a reset, so all 100 reads are pending at the fall. Each must return
32'h5648_5055 or 32'hDEAD_0000 within 6 cycles of the fall.

Before the mends 42 of the 100 reads returned 0, for falls from 5.1 to 13.0
ns after the edge. Earlier falls gave 32'hDEAD_0000 and later ones the ID::

  hpu_tb: 100 reads of ID pending at core reset, 24 answered DEAD_0000, 42 with another value
  ERROR 42 of 100 reads of ID cut by core reset returned neither the ID nor DEAD_0000, first: core_rst_n fell 5.11 ns after the offer, held for 8 edges: ID read 00000000
  BENCH FAIL

After the mends 24 reads returned 32'hDEAD_0000 and 76 the ID. The issue
places the window of zeros at 9.6 to 17.8 ns, so it counts from a point
about 4.5 ns earlier. The sweep covers both.

Runs of the top bench
---------------------

The sign-off's design check allows twelve runs of a design's bench, and both
design files already list twelve. The top bench therefore takes a list of
tests separated by commas and runs them one after another, with the counters
checked between them. The entry ``+test=core_reset`` of both design files is
now ``+test=core_reset,clear_busy,reg_core_reset``. In Verilator that run
takes 3.6 s of processor time, against 1.7 s for ``core_reset`` alone, and
the twelve runs of the top take 31 to 35 s in all. The partition's extra
bench lists ``+test=blocked`` and ``+test=rotation``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Run
     - Simulator, before
     - Simulator, after
     - Verilator, before
     - Verilator, after
   * - ``hpu_part_tb +test=rotation``
     - fail
     - pass
     - fail
     - pass
   * - ``hpu_tb +test=clear_busy``
     - fail
     - pass
     - fail
     - pass
   * - ``hpu_tb +test=reg_core_reset``
     - fail
     - pass
     - fail
     - pass
   * - ``hpu_tb +test=core_reset,clear_busy,reg_core_reset``
     - fail
     - pass
     - fail
     - pass
   * - the eleven other runs of ``hpu_tb``
     - pass
     - pass
     -
     - pass
   * - ``hpu_part_tb +test=blocked``
     - pass
     - pass
     - pass
     - pass
   * - ``hpu_part_foreign_tb +test=foreign``
     -
     - pass
     -
     - pass

Both sign-off runs ended ``PASS design`` and ``PASS bench`` (12 runs of at
most 12), with ``rtl_simulation_s`` of 34.7 for ``hpu`` and 31.0 for
``hpu_part``.

Limits and what was not run
---------------------------

- The partition bench keeps the default ``BANK_QUEUE_DEPTH`` of 8, as the
  unit does, because one instance serves both of its runs. A lane that
  takes every place then runs out of its 8 entries, since a taken request waits about 12 cycles. Before the mends the
  two-lane sets therefore fail only by 5 ``RETRY`` answers in a row against a
  bound of 4, while the six-lane set fails by far.
- A register access takes about 50 cycles in this bench, and the second
  ``CLEAR`` write must complete before ``in_ready`` rises. Writes taken in
  the last 60 or so cycles of a clear are not covered.
- A ``CLEAR`` write during an MBIST run, which had the same cause, has no
  test.
- Coverage, mutants and the netlist runs of the sign-off were not run with
  the new tests in these runs. The sign-off runs of part-14 and top-29, and
  those of part-15 and top-30, ran them (runs/release.rst).

Stops at the top under one-bank contention
------------------------------------------

A fair rotation changes how the top's results stop when many lanes probe
one bank. ``make bank-stops`` (``tests/bank_stop_tb.sv``) sends 400 probe
vectors of absent keys with the given lanes all on bank 0, ``out_ready`` held
at 1, and prints the longest gap between results. Every result is checked
(a copy with a wrong expected row on lane 3 ended ``RESULT FAIL 400``). The
interface bounds no latency under bank contention, and nothing was lost or
late beyond the window in any run.

.. list-table:: Longest stop of the result stream, cycles (seed 1, bank 0)
   :header-rows: 1

   * - Lanes
     - Before the mends
     - After the mends
   * - 2 (03)
     - 2
     - 2
   * - 3 (07)
     - 124
     - 37
   * - 4 (0F)
     - 34
     - 16
   * - 5 (1F)
     - 80
     - 279
   * - 6 (3F)
     - 32
     - 336
   * - 7 (7F)
     - 396
     - 395
   * - 8 (FF)
     - 261
     - 29

We traced the six-lane case. With the queue full the bank takes one request
a cycle, and the fair rotation gives each lane a place every 6 cycles. A
refused request comes back to the bank exactly 6 cycles later (retry flag,
answer, response register, reissue at once, arbitration). A new lookup
issued in the lane's slot after a place arrives at the lane's next place,
so the lane's places go to new lookups and its retried entries always
arrive out of turn. The oldest vector's entry of lane 3 was refused 63
times, and its result left only when the lane had issued every other vector
of the 64-vector window, 336 cycles after the previous one. Seven lanes lock
the same way with a 7-cycle loop. With eight lanes the loop never reaches 8
cycles, so the phase drifts. Before the mends the unfair rotation broke the
lock at six lanes and starved lanes at seven and eight instead. Lanes that
are active only in some vectors wait about 400 cycles in the same way.

No other rotation in the RTL moves past a requester that it did not serve:
the lane's refill and write picks and the partition's answer and retry picks
advance only on a grant that is used. A change was tried in simulation and
not built: a lane starts no new lookup while the entry of its oldest vector
waits for a retry, and the arbiter keeps a refused lane's turn until the
bank takes it. It cut the stops to 40 to 65 cycles for three to eight lanes,
but lengthened them at four and eight lanes (42 and 56), lowered the
throughput run from 5.752 to 5.731 probes per cycle (mean of 12 seeds 5.793
to 5.730), and left the partition's synthesis estimate 2 ps from its clock.
The stops stand as a listed weakness.
