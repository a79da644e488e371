Villanelle-HPU interface
========================

The unit takes a stream of 8-lane key vectors on its west edge and returns one
result vector per input vector, in input order, on its east edge. A vector
with ``in_build`` = 0 probes the table, and one with ``in_build`` = 1 inserts
its keys. A register port on ``reg_clk`` and an IEEE 1149.1 test access port
on ``tck`` sit on the south edge. This note defines what is seen at these
ports and at the ports of the bank partition ``hpu_part``. The testbench is
written from it.

Lane ``n`` of a 32-bit lane bus takes bits ``32n+31:32n``, and lane ``n`` of
a 24-bit lane bus takes bits ``24n+23:24n``. Lane ``n`` of a mask is bit
``n``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 943 ps
     - Key and result streams, table, lanes, MBIST, core-side registers
   * - ``reg_clk``
     - 5.0 ns
     - Register port
   * - ``tck``
     - 20 ns
     - Test access port, and every register in scan shift

The three clocks are mutually asynchronous and may take any phase.
``core_clk`` must be at least as fast as ``reg_clk``, and a bound counted in
``reg_clk`` or ``tck`` cycles holds at the periods of the table. Every reset
input is active low, asserts asynchronously and is released through a
two-stage synchronizer on its own clock. A reset must be held low for at
least 8 rising edges of its clock, except ``trst_n``, which takes effect
without ``tck`` edges. All three are asserted at power-up. The testbench
changes a reset input away from the edges of its clock.

In functional and MBIST operation ``test_mode`` and ``scan_en`` are 0.
``test_mode`` = 1 moves every register onto ``tck`` and passes every reset
input straight to its logic, for scan test only.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, enters at the southwest corner
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock
   * - ``tck``
     - in
     - 1
     -
     - Test clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - A vector is offered
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - The unit takes a vector at this edge (driven by one flop)
   * - ``in_build``
     - in
     - 1
     - ``core_clk``
     - 1 inserts the vector's keys, 0 probes them
   * - ``in_mask``
     - in
     - 8
     - ``core_clk``
     - Active lanes
   * - ``in_key``
     - in
     - 256
     - ``core_clk``
     - Join key per lane
   * - ``in_row``
     - in
     - 256
     - ``core_clk``
     - Row ID per lane; bits 23:0 are the build row of an insert
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - A result vector is offered
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the result (reaches only the handshake flops and
       the load enables of the output and skid registers)
   * - ``out_build``
     - out
     - 1
     - ``core_clk``
     - ``in_build`` of the vector
   * - ``out_mask``
     - out
     - 8
     - ``core_clk``
     - ``in_mask`` of the vector
   * - ``out_hit``
     - out
     - 8
     - ``core_clk``
     - Hit per lane
   * - ``out_probe_row``
     - out
     - 256
     - ``core_clk``
     - Probe row per lane
   * - ``out_build_row``
     - out
     - 192
     - ``core_clk``
     - Build row per lane
   * - ``rp_valid``
     - in
     - 1
     - ``reg_clk``
     - Register access offered
   * - ``rp_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``rp_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address
   * - ``rp_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``rp_ready``
     - out
     - 1
     - ``reg_clk``
     - Access complete, high for one cycle
   * - ``rp_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``rp_ready`` is high
   * - ``tms``
     - in
     - 1
     - ``tck``
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 32
     - ``tck``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``tck``
     - Scan chain outputs

Scan chain ``4p+c`` (``p`` = 0 to 3, ``c`` = 0 to 3) is chain ``c`` of
partition ``p``. Chains 16 to 30 hold the top's ``core_clk`` registers and
chain 31 its ``reg_clk`` registers. The RTL drives ``scan_out`` low, and the
stitched netlist drives it from the chains.

Key and result streams
----------------------

Both streams transfer at a rising edge of ``core_clk`` at which valid and
ready are both 1.

- ``in_ready`` and ``out_valid`` do not depend on ``in_valid`` or
  ``out_ready`` in the same cycle.
- The source may raise or drop ``in_valid`` in any cycle. ``in_build``,
  ``in_mask``, ``in_key`` and ``in_row`` are used only at a transfer.
- ``in_ready`` is 0 only in a core reset, during a table clear or MBIST, and
  while 64 accepted vectors have not yet reached the output stage, which
  holds three more. At most 67 vectors are therefore held between acceptance
  and delivery. In every other cycle ``in_ready`` is 1.
- Once ``out_valid`` is 1, it stays 1 and every ``out_`` field stays
  unchanged until the transfer. A core reset is the only exception.
- ``out_ready`` may change in any cycle.
- Results leave in the order in which their vectors were accepted, one result
  vector for each accepted vector. A vector with ``in_mask`` = 0 is accepted
  and gives a result with ``out_mask`` = 0.
- Keys on inactive lanes may hold any value, stale keys included, and have no
  effect.
- Every 32-bit key value is legal, 0 included.

Lane results
~~~~~~~~~~~~

``out_build`` and ``out_mask`` repeat the vector's ``in_build`` and
``in_mask``. For each lane the result is given below. The stored row of a key
is the 24-bit build row held with it in the table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Lane case
     - ``out_hit``
     - ``out_build_row``
     - ``out_probe_row``
   * - Probe, key present
     - 1
     - stored row
     - ``in_row``
   * - Probe, key absent, or lookup cut
     - 0
     - 0
     - ``in_row``
   * - Insert, key already present
     - 1
     - stored row (unchanged)
     - ``in_row``
   * - Insert, key stored
     - 0
     - ``in_row[23:0]``
     - ``in_row``
   * - Insert failed
     - 0
     - 0
     - ``in_row``
   * - Inactive lane
     - 0
     - 0
     - 0
   * - Merged duplicate, insert whose source stored the key
     - 1
     - source lane's (its ``in_row[23:0]``)
     - own ``in_row``
   * - Merged duplicate, any other case
     - source lane's
     - source lane's
     - own ``in_row``

An active lane is a merged duplicate when its key equals the key of a lower
active lane of the same vector. Its source is the lowest active lane with that key.
Only the source looks the key up, so a merged duplicate adds nothing to the
``PROBES`` and ``FAILED_INSERTS`` counters.

The first merged duplicate row applies from release 1.3 on. By the time the
duplicate is considered its key is in the table, so it reports as "Insert, key
already present". Releases 1.0 to 1.2 report the source's ``out_hit`` = 0 there,
with the same build row. The other merged duplicate cases are the same in
every release: a duplicate of a source that found its key present reports 1 and
the stored row, one of a failed source reports 0 and 0, and one in a probe
vector reports the source's hit and build row.

.. list-table:: Merged duplicate of an insert, by release
   :header-rows: 1
   :widths: 30 20 25 25

   * - Source lane's result
     - Release
     - Duplicate's ``out_hit``
     - Duplicate's ``out_build_row``
   * - Key stored
     - 1.0 to 1.2
     - 0
     - source's ``in_row[23:0]``
   * - Key stored
     - 1.3
     - 1
     - source's ``in_row[23:0]``
   * - Key already present
     - all
     - 1
     - stored row
   * - Insert failed
     - all
     - 0
     - 0

At the ports, a failed insert with ``in_row[23:0]`` = 0 looks like a stored
one. The testbench tells them apart by ``STATUS`` and ``FAILED_INSERTS``.

Table
~~~~~

The table holds unique keys and deletes none, except by a clear. Its
organization is defined in the plan. The rules that fix the outcome of a
lookup are these:

- A lookup reads its home bucket and then follows the chain, reading at most
  16 buckets (the home bucket is the first, retries are not counted).
- An insert stores its key in the first free slot along the chain. When the
  last bucket is full, the bank takes the next of its 64 overflow rows and
  links it. A chain of ``n`` keys holds ``max(0, ceil((n-2)/2))`` overflow
  rows.
- A lookup that the 16th bucket still sends on is cut. A probe then ends as
  absent, and an insert fails. Both set ``STATUS.CHAIN_CUT``.
- An insert also fails when its bank has used all 64 overflow rows and the
  insert needs another. Every failed insert sets ``STATUS.INSERT_FAIL`` and
  adds 1 to ``FAILED_INSERTS``.
- A cut insert at a full 16th bucket with no link still takes an overflow
  row, if one is left, for a 17th bucket that no lookup reads. The
  testbench's table model counts this row. If none is left, the insert fails
  for want of a row and sets ``INSERT_FAIL`` but not ``CHAIN_CUT``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

These are the specification's figures for the testbench runs. Latency counts
core_clk cycles from the input transfer of a vector to the output transfer of
its result, with ``out_ready`` held at 1 and no other traffic.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - Limit
     - Run
   * - Latency, any vector without bank contention
     - 20
     - ``+test=latency``
   * - Added latency for each further bucket of the chain
     - 10
     - ``+test=latency``
   * - Probes per cycle, sustained
     - at least 5.0
     - ``+test=throughput``

The throughput run first builds 4,096 uniform random keys (half the 8,192
slots) and then offers probe vectors with all 8 lanes active in every cycle,
half of the keys present and half absent, with ``out_ready`` held at 1. Probes
per cycle are the active probe lanes delivered in the measured window divided
by its length in ``core_clk`` cycles. The figure holds for any mix of present
and absent keys.

Register port
-------------

An access is offered by raising ``rp_valid`` with ``rp_write``, ``rp_addr``
and ``rp_wdata``. The requester holds all four unchanged until ``rp_ready``.
``rp_ready`` is 1 for one cycle per access, and the access completes
at the edge where ``rp_valid`` and ``rp_ready`` are both 1. The next access
may be offered in the following cycle.

- A read returns the register's value at one instant between the cycle in
  which ``rp_valid`` rises and the completion.
- A write returns ``rp_rdata`` = 0.
- Outside a core reset an access completes within 16 ``reg_clk`` cycles of
  the cycle in which ``rp_valid`` rises. The exact count is free.
- While the core is in reset, every access, ID and unmapped addresses
  included, is answered within 2 cycles with ``rp_rdata`` = 32'hDEAD_0000, and
  writes are dropped. An access offered in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises is the exception given under Register port reset alone.

Addresses are byte addresses of 32-bit words. An address with ``rp_addr[1:0]``
not 0, or not listed, reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 12 61

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 32'h5648_5055
   * - 0x04
     - ``CONTROL``
     - WO
     - Bit 0 ``CLEAR``: writing 1 starts a table clear. Other bits are
       ignored. Reads 0.
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - See below
   * - 0x0C
     - ``VECTORS``
     - RO
     - Result vectors delivered at the output since core reset, wrapping
   * - 0x10
     - ``PROBES``
     - RO
     - Requests sent to the partitions since core reset (chain hops and
       retries each count 1), wrapping
   * - 0x14
     - ``FAILED_INSERTS``
     - RO
     - Failed inserts since core reset, wrapping
   * - 0x18
     - ``MBIST_FAIL_MAP``
     - RO
     - Memories that failed the last MBIST run

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``BUSY``
     - RO
     - A drain, table clear or MBIST run holds ``in_ready`` low, the
       post-reset clear included. A full window alone leaves it 0.
   * - 1
     - ``INSERT_FAIL``
     - W1C
     - An insert has failed
   * - 2
     - ``CHAIN_CUT``
     - W1C
     - A probe or an insert was cut at 16 buckets
   * - 3
     - ``MBIST_DONE``
     - RO
     - The last MBIST run has finished
   * - 4
     - ``MBIST_FAIL``
     - RO
     - The last MBIST run found a fault (OR of ``MBIST_FAIL_MAP``)

Bits 31:5 of ``STATUS`` read 0. Writing 1 to bit 1 or 2 clears it, and other
written bits have no effect. If an event and the clear meet in one cycle, the
bit stays set. ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_FAIL_MAP`` are
cleared when an MBIST run starts and by a core reset. Every register except
``ID`` reads 0 after a core reset, except that ``BUSY`` reads 1 while the
post-reset clear runs. A table clear or an MBIST run leaves
the counters and the sticky bits as they are.

Bit ``m`` of ``MBIST_FAIL_MAP`` stands for one memory: bits 0 to 15 are the
banks (bit ``4p+b`` is bank ``b`` of partition ``p``), bits 16 to 23 the key
queues of lanes 0 to 7, and bits 24 to 31 the reorder queues of lanes 0 to 7.

Table clear
-----------

Writing 1 to ``CONTROL.CLEAR`` starts this sequence, which MBIST also uses:

1. ``in_ready`` falls and ``STATUS.BUSY`` rises.
2. Every accepted vector completes and its result leaves the output. This
   waits for ``out_ready`` as long as it is low.
3. Every bucket of the 16 banks is written to 0 and every overflow fill
   counter returns to 0. This step takes at most 300 cycles.
4. ``BUSY`` falls and ``in_ready`` may rise again.

The clear sits at one point in the input order. Every vector accepted before
``rp_valid`` rose for the write uses the table before the clear, and every
vector accepted after the write completed uses the empty table. The vectors
accepted in between fall on either side, each earlier vector on the same side
as or before each later one. A write of ``CLEAR`` while ``BUSY`` is 1 has no
further effect, since the sequence in progress ends with an empty table too.

The same clear runs after every core reset, and ``in_ready`` stays low until
it is done.

MBIST
-----

MBIST is started only from the TAP, by an Update-DR of ``MBIST_CTRL`` with 1.
It runs at core speed with functional clocks:

1. The drain of the table clear sequence (steps 1 and 2), so MBIST waits as
   long as ``out_ready`` holds a result back.
2. March C- on all 32 memories in parallel (the 16 banks at 256 words and the
   16 queues at 64 words), with a solid and a checkerboard background. At its
   end ``MBIST_DONE`` = 1, ``MBIST_FAIL`` and ``MBIST_FAIL_MAP`` are set, and
   the run is over.
3. The table clear (step 3 above).
4. ``BUSY`` falls and ``in_ready`` may rise again.

Steps 2 and 3 take at most 12,000 ``core_clk`` cycles. Results delivered
before and after a run are the regular results of their vectors. With the
behavioural memory models and no injected fault every run ends with
``MBIST_FAIL`` = 0 and a map of 0. A start that arrives during a table clear,
the run's own included, runs after it. A start while a run is in progress is
dropped.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. The block has no pads and no
boundary-scan register. The instruction register has 4 bits, Capture-IR loads
4'b0001, and Test-Logic-Reset selects ``IDCODE``. Data registers shift least
significant bit first. ``tdo`` is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32
     - Captures 32'h1A5E_A0F3
   * - ``MBIST_CTRL``
     - 4'b1000
     - 1
     - Captures 0. Update-DR with 1 starts MBIST, with 0 does nothing
   * - ``MBIST_STATUS``
     - 4'b1001
     - 34
     - Captures [0] busy, [1] done, [33:2] fail map
   * - ``BYPASS``
     - 4'b1111
     - 1
     - Captures 0
   * - any other code
     -
     - 1
     - ``BYPASS``

``MBIST_STATUS`` busy reads 1 from the Update-DR that starts a run until the
March ends. Entering Test-Logic-Reset, by ``tms`` or by ``trst_n``, cancels a
start that the core has not yet taken. Done and the fail map repeat
``MBIST_DONE`` and ``MBIST_FAIL_MAP``. The map is captured only while the done
flag seen in the ``tck`` domain is 1, and reads 0 otherwise.

Partition ports
---------------

Each ``hpu_part`` instance holds four banks of the table and answers the
requests of the lanes whose bucket falls in its quarter. Every data input is
captured by a flop at the port and every output is driven by a flop. All
ports are on ``core_clk`` (``tck`` in scan shift), except the static
``part_id`` and ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset from the top, synchronized and registered, used
       synchronously
   * - ``part_id``
     - in
     - 2
     - Tied at the top: ``u_part0`` 0 (NW), ``u_part1`` 1 (NE), ``u_part2`` 2
       (SW), ``u_part3`` 3 (SE)
   * - ``bc_valid``
     - in
     - 8
     - Request valid per lane
   * - ``bc_op``
     - in
     - 16
     - 2 bits per lane: 0 probe, 1 insert (2 and 3 unused)
   * - ``bc_entry``
     - in
     - 24
     - 3 bits per lane: the lane's in-flight entry
   * - ``bc_bucket``
     - in
     - 96
     - 12 bits per lane: [11:10] partition, [9:8] bank, [7:0] row
   * - ``bc_key``
     - in
     - 256
     - 32 bits per lane
   * - ``bc_row``
     - in
     - 192
     - 24 bits per lane: build row of an insert
   * - ``rsp_valid``
     - out
     - 8
     - Response valid per lane
   * - ``rsp_entry``
     - out
     - 24
     - 3 bits per lane: ``bc_entry`` of the request
   * - ``rsp_status``
     - out
     - 24
     - 3 bits per lane, encoded below
   * - ``rsp_data``
     - out
     - 192
     - 24 bits per lane, given below
   * - ``clear_start``
     - in
     - 1
     - One-cycle pulse: clear all four banks
   * - ``clear_busy``
     - out
     - 1
     - A bank is clearing, or the post-reset clear is not yet done
   * - ``mbist_en``
     - in
     - 1
     - MBIST owns the banks
   * - ``mbist_write``
     - in
     - 1
     - Write the pattern
   * - ``mbist_read``
     - in
     - 1
     - Read and compare with the pattern
   * - ``mbist_addr``
     - in
     - 8
     - Row, the same in all four banks
   * - ``mbist_data``
     - in
     - 2
     - Pattern: word bit ``i`` = ``data[0] ^ (data[1] & i[0])``
   * - ``mbist_fail``
     - out
     - 4
     - Sticky per bank: a compared read differed
   * - ``test_mode``
     - in
     - 1
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - Chains 0 to 3 (0 in the RTL)

A partition takes lane ``l`` when ``bc_valid[l]`` is 1 and
``bc_bucket[12l+11:12l+10]`` equals ``part_id``. The top sends at most one
request per lane per cycle, and a lane has at most 8 requests outstanding,
with distinct entry numbers. Every request taken is answered exactly once.

In the unit, the top raises ``bc_valid[l]`` only at the partition whose
quarter holds the request's bucket, and drives that partition's other
``bc_`` fields of lane ``l`` to 0 in every cycle in which its ``bc_valid[l]``
is 0. A partition therefore sees no request of another partition, though it
would ignore one. Between answers ``rsp_entry``, ``rsp_status`` and
``rsp_data`` of a lane are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Status
     - Name
     - ``rsp_data``
   * - 0
     - ``MISS``
     - 0. The key is not in this bucket and its link is clear (probe only)
   * - 1
     - ``HIT``
     - Stored row of the key
   * - 2
     - ``NEXT``
     - ``{12'b0, pointer}``: the lookup goes on at this bucket
   * - 3
     - ``RETRY``
     - 0. The request was not served and must be sent again
   * - 4
     - ``INSERTED``
     - The row just written (``bc_row``)
   * - 5
     - ``FULL``
     - 0. The bank has no overflow row left (insert only)

Statuses 6 and 7 are not used.

- A partition answers a lane at most once per cycle. Responses of one lane
  can leave in any order, and four partitions can answer one lane in one
  cycle. A bank reads no further bucket while its answers wait for their
  lanes, so its queue can stay full.
- Each bank has a request queue of ``BANK_QUEUE_DEPTH`` entries (2 to 8,
  default 8) that takes up to two requests a cycle with rotating lane
  priority. A request that finds no room is answered ``RETRY``.
- Each bank serves its queue in order, and each request is one
  read-modify-write of one bucket. A request sees every write of the requests
  served before it.
- Without contention, a request on the ``bc_`` ports in cycle ``n`` is
  answered on the ``rsp_`` ports in cycle ``n`` + 4.
- A ``clear_start`` pulse raises ``clear_busy`` within 2 cycles. It stays high
  until all 256 rows of the four banks are 0 and the fill counters are 0.
  ``clear_busy`` is also 1 from core reset until the clear that follows it is
  done. Every request that arrives or waits during a clear is answered
  ``RETRY``. A request that arrives in the last cycle in which ``clear_busy``
  is 1 is answered ``RETRY`` or served on the empty table, and which one is
  free.
- While ``mbist_en`` is 1 the top sends no request and no ``clear_start``.
  ``mbist_read`` and ``mbist_write`` are never 1 together, and a cycle with
  neither is idle. ``mbist_fail`` shows a compared read within 6 cycles of
  its command at the ports, and clears while ``mbist_en`` is 0.

Where requests meet
-------------------

Each case below gives the outcome or states that the order is free. The
testbench checks every outcome and accepts every allowed order.

One bucket hit by two requests
   The bank serves them one after the other as whole read-modify-writes, and
   their order is free. In a probe phase both get the answer that the fixed
   table gives. In a build phase, two inserts of different keys both end
   ``INSERTED`` wherever there is room. Which one takes the lower slot, or
   the free slot before the other follows the chain, is free. Two inserts
   that both meet a full bucket without a link take one overflow row between
   them, and both follow it. No result and no row count depends on the order,
   except which of two chains takes the last overflow row of a bank when both
   need it. That choice is free, and the other insert fails. Inserts of one
   key are covered below.

One key twice in a vector
   The lanes are merged onto the lowest active lane with that key, which
   alone looks it up. Every lane reports the source's build row with its own
   probe row, and in a probe vector the source's hit. In a build vector only
   the source's row can be stored. When the source stored the key, it reports
   ``out_hit`` = 0 with its ``in_row[23:0]``, and from release 1.3 on each
   duplicate reports ``out_hit`` = 1 with that row, because the key is in the
   table by then. When the source's insert fails, every lane reports 0 and
   0, and ``FAILED_INSERTS`` counts the source alone. Inactive lanes take no
   part.

One key in two vectors
   In a probe phase both vectors get the same result. In one build phase the
   table stores exactly one of the rows, and which one is free, also when
   both vectors use the same lane. The lane whose row was stored reports
   ``out_hit`` = 0 and its own row, and so do its merged duplicates up to
   release 1.2. Every other insert of the key, and from release 1.3 on each
   merged duplicate of the stored lane, reports ``out_hit`` = 1 and the
   stored row.

Build/probe switch
   A vector whose ``in_build`` differs from the previous accepted vector's
   starts a new phase. Neither it nor any later vector issues a request in
   any lane until every earlier vector has completed in all its active
   lanes, lanes inactive in the new vector included. A probe therefore sees
   every insert of earlier phases and none of later ones, and a build sees
   the table as the earlier phases left it. The first vector after a core
   reset has no predecessor. The switch costs throughput only.

Table clear under traffic
   As given under Table clear. No vector is lost or answered twice, and the
   results of vectors on each side of the clear point match the table on that
   side.

MBIST under traffic
   The start drops ``in_ready``, and the vectors already accepted complete
   with their regular results. Only then does the run touch any memory. With
   ``out_ready`` held low the run waits with ``BUSY`` = 1 and TAP busy = 1,
   and every held result leaves unchanged once ``out_ready`` rises. The table
   is empty after the run.

Core reset alone
   Let E1 be the first rising ``core_clk`` edge after ``core_rst_n`` falls.

   - A transfer at E1 on either stream follows the values before E1. An input
     transfer at E1 is discarded with the other traffic, and an output
     transfer at E1 delivers a valid result.
   - After E1 ``in_ready`` and ``out_valid`` are 0. Every accepted vector
     whose result has not been delivered by E1 is lost.
   - The core logic resets at the next edge. The table is cleared after the
     reset ends, and the registers return to their reset values. A clear or
     an MBIST run in progress is abandoned, and its result is not reported.
   - The register port answers a pending access or a new one within 6
     ``reg_clk`` cycles of ``core_rst_n`` falling. A pending read returns its
     register or 32'hDEAD_0000, and a pending write may or may not have been
     applied, which the reset makes invisible. Afterwards accesses are
     answered with 32'hDEAD_0000 as stated above.
   - A start of MBIST that the core has not taken is dropped, and while the
     core is in reset an Update-DR of ``MBIST_CTRL`` with 1 is dropped too.
     ``MBIST_STATUS`` reads busy 0, done 0 and map 0 until a new run.
   - The TAP and the register port keep running and keep their state.

   After ``core_rst_n`` rises, a vector offered from the first ``core_clk``
   cycle on is taken once ``in_ready`` rises, within 320 cycles, and its
   result is that of an empty table. An MBIST start during the post-reset
   clear runs after it, and ``in_ready`` then rises at the end of the run. A
   register access offered in the first ``reg_clk`` cycle after
   ``core_rst_n`` rises is answered with 32'hDEAD_0000. From the 8th
   ``reg_clk`` cycle on, accesses are served normally. An Update-DR of
   ``MBIST_CTRL`` from the 6th ``tck`` cycle on starts a run again.

Register port reset alone
   Let E1 be the first rising ``reg_clk`` edge after ``reg_rst_n`` falls. An
   access completing at E1 completes normally. After E1 ``rp_ready`` is 0
   until the port leaves reset. A pending read is lost. A pending write is
   applied once or not at all, never twice. Traffic, the table, every
   register and the TAP are not affected. The core side drops its half of
   the handshake once it sees the request low. An access offered in the
   first ``reg_clk`` cycle after ``reg_rst_n`` rises waits and completes
   normally within 16 cycles of that rise, with 32'hDEAD_0000 if the core is
   then in reset.

TAP reset alone
   ``trst_n`` resets the TAP state machine to Test-Logic-Reset, loads
   ``IDCODE`` and clears a start of MBIST that the core has not taken,
   without any ``tck`` edge. A start already taken runs to its end, and its
   result is read afterwards in ``MBIST_STATUS`` and the registers. A start
   caught in the crossing runs once or not at all. Traffic, the table and the
   registers are not affected. The first two rising ``tck`` edges after
   ``trst_n`` rises leave the TAP in Test-Logic-Reset whatever ``tms`` is, and
   ``tms`` is followed from the third edge. An instruction shifted in from
   there works normally.

Each side of a crossing handshake, once out of its own reset, starts a new
request only after it has seen the other side's acknowledge low, and answers
a request only after it has seen it low. A reset of one domain therefore
does not complete, repeat or mix up an access of another.
