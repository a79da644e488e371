Villanelle-HPU plan
===================

Villanelle-HPU is the vector hash-table probe unit of the analytics processor.
It takes a stream of 8-lane key vectors, hashes each active key with CRC-32C,
looks it up in a table of 4,096 buckets spread over 16 SRAM banks, and returns
one result per lane in input order. With the build flag set, the same stream
inserts its keys instead. The unit runs at 1.06 GHz (943 ps) in ASAP7 and is
built as one top level, ``hpu``, and four identical hardened partitions,
``hpu_part``, each holding four banks. The ports, registers and the outcome of
every meeting of requests are defined in the interface note.

We size the unit for one vector accepted per cycle and at least 5 probes per
cycle sustained on uniform keys at half table load. As in the banked
parallel-hash hardware of the reference (FLATS hash hardware, section 2-1), the
bucket address is formed alongside the table access of the keys before it,
and both keys of a bucket are compared in one read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``hpu``
   * - Partition (module and sign-off name)
     - ``hpu_part``, instances ``u_part0`` (NW), ``u_part1`` (NE),
       ``u_part2`` (SW), ``u_part3`` (SE)
   * - Clocks
     - ``core_clk`` 943 ps, ``reg_clk`` 5.0 ns, ``tck`` 20 ns, mutually
       asynchronous
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``, ``trst_n``
   * - Modes
     - ``func``, ``shift`` (every register on ``tck``), ``mbist`` (memory BIST
       at core speed)
   * - Sizing parameter
     - ``BANK_QUEUE_DEPTH``, 2 to 8, set to 8 (record Bank queue depth)

Table organization
------------------

A bucket address has 12 bits: [11:10] select the partition, [9:8] the bank
and [7:0] the row. Each bank is one 256x128 SRAM. Rows 0 to 191 are home
buckets and rows 192 to 255 are the bank's overflow area.

The hash is CRC-32C over the four key bytes, least significant byte first: the
reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF and a final XOR with
0xFFFFFFFF. This is the standard CRC-32C of the key stored as 4 little-endian
bytes, and the check value of the ASCII string "123456789" is 0xE3069283.
The home bucket takes partition and bank from ``crc[11:8]`` and the row from
``(crc[7:0] * 3) >> 2``, a shift and an add that gives rows 0 to 191. The
mapping is uneven: the rows divisible by 3 receive two of the 256 hash values
and the other rows one. The figures below include this.

.. list-table:: Bucket word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 56:0
     - Slot 0: [56] valid, [55:24] key, [23:0] build row
   * - 113:57
     - Slot 1, the same layout
   * - 126:114
     - Link: [126] valid, [125:114] bucket pointer
   * - 127
     - 0

- A probe reads the home bucket. A valid slot with the key gives a hit and
  its build row. Otherwise a valid link sends the probe on to that bucket, and
  a clear link ends it as a miss.
- An insert follows the same chain and finds the key or the first free slot,
  slot 0 before slot 1. At a full bucket with a clear link, the bank takes the
  next row of its own overflow area from a fill counter, writes the link and
  answers with it. The pointer is ``{partition, bank, 192 + fill}``.
- All of this is one read-modify-write inside the bank, so two inserts that
  meet at a bucket both follow the one link that was written. An overflow
  bucket belongs to one chain, so chains never merge or loop.
- A lookup reads at most 16 buckets. An insert fails and sets a sticky error
  when its bank's overflow area is full or when the 16th bucket still sends
  it on. A probe cut at 16 buckets ends as a miss.
- The table holds unique keys. An insert of a present key changes nothing and
  returns a hit with the stored row.

Overflow area
~~~~~~~~~~~~~

A home bucket that receives ``n`` keys needs ``ceil((n-2)/2)`` overflow rows
when ``n`` exceeds 2. At half load (4,096 keys, 256 per bank on average) we
derive the need of a bank from the hash distribution:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Home / overflow rows
     - Mean overflow need
     - Standard deviation
     - Margin to the limit
   * - 208 / 48
     - 31.7 rows
     - 5.6 rows
     - 2.9 deviations
   * - 192 / 64
     - 35 rows
     - 5.8 rows
     - 5.0 deviations

At 208/48 a bank overflows in about 0.2% of builds, so one of the 16 banks
overflows in about 3% of half-load tables. That is a failed insert with the
table half empty. At 192/64 the need grows by about 3 rows and the limit by 16,
which puts the limit 5 deviations away. The upper tail of the need is somewhat
longer than a normal one, so the evidence is the reference model's half-load
build sweep over many seeds and not the deviation count. The sweep found no
failed insert at 192/64 in 1,000 seeds. At 208/48 it found failed tables in
1.5% of 200 seeds, a small sample against the 3% estimate. These figures are
from the model. The ``+test=throughput`` run repeats one such build on the
RTL, without a failed insert in the partition's sign-off run part-9.

Probe cost
~~~~~~~~~~

The reference gives, for two keys compared per read and open addressing, 1.67
reads per successful and 1.98 per unsuccessful search at a load of 0.6 (FLATS
hash hardware, section 2-1, tables 1 and 2). We take these as the upper bound
for the workload. Our chains never share a bucket with another home row, and
the reference model gives 1.21 reads per present key and 1.22 per absent key at
half load, and 1.30 and 1.36 at a load of 0.6. The throughput budget below uses
1.22.

Top pipeline
------------

The top lies in the spine and runs from west to east. Each lane is an
independent pipeline, so a busy lane never holds up another. The table gives
the stages without contention, counted in ``core_clk`` cycles from the input
transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - 1
     - Input register
     - spine, west end
   * - 2
     - Duplicate merge, key queue write, vector flags
     - spine, west end
   * - 3
     - Lane issue: refill scheduler, entry allocation, key queue read
     - spine, middle
   * - 4
     - CRC-32C and request build into the broadcast register
     - spine, middle
   * - 5
     - Broadcast crossing into the partition input flops
     - partition
   * - 6
     - Lane select, bank arbitration, SRAM address launch
     - partition
   * - 7
     - SRAM read and slot compare
     - partition
   * - 8
     - Response steering into the partition output flops
     - partition
   * - 9
     - Response crossing into the top's merge flops
     - spine, middle
   * - 10
     - Merge into the lane's entry
     - spine, middle
   * - 11
     - Write picker, reorder queue write, entry freed
     - spine, east end
   * - 12
     - Completion of the oldest vector, reorder queue read
     - spine, east end
   * - 13
     - Fan-back of merged lanes into the output register
     - spine, east end

- **Input and merge.** The vector is taken whenever a slot of the 64-vector
  window is free. Keys of active lanes are compared pairwise, each compare
  qualified by both mask bits, and a duplicate lane is merged onto the lowest
  equal active lane. The vector is written to the key queues (one 64x64
  two-port per lane, holding {key, row}) at a vector index that also names its
  reorder queue entry. A merged lane stores its source lane in place of its
  key. The active mask, merged mask and build flag stay in registers.
- **Lane issue.** Each lane has 8 in-flight entries, 64 in all. An entry holds
  the vector index, the 32-bit row read at issue, the current bucket, the
  bucket count and later the answer. The refill scheduler issues one request
  a lane per cycle, a waiting refill (chain hop or retry) first, else the
  lane's next vector. A merged lane skips the table and goes straight to the
  write picker.
- **Build/probe barrier.** A vector whose build flag differs from its
  predecessor's, and every later vector, issues in no lane until every earlier
  vector has all its active lanes written to the reorder queues.
- **Broadcast.** The request carries key, bucket, operation, entry number and,
  for an insert, the build row. A refill has its bucket already and skips the
  hash. The lane registers the request once and a valid bit for each
  partition, set only for the partition that holds the bucket. Each
  partition's copy of the fields passes an AND gate with its valid bit, so a
  partition's pins switch only for its own requests and stay at 0 otherwise.
- **Merge.** A lane takes up to one response from each partition per cycle.
  Each partition's response slot is clocked only when that partition
  answers, and every reader of a slot is qualified by its valid bit.
  A final answer stays in its entry, and a write picker drains one answer or
  merged lane per lane per cycle into the lane's reorder queue (64x64
  two-port, {hit, probe row, build row}), whose single write port is the
  reason for the picker. A link or a retry queues a refill.
- **Output.** When every active lane of the oldest vector is written, the
  eight queues are read together, merged lanes take their source's hit and
  build row, and the result is registered in the output register that
  drives the east ports. A skid register behind it takes a word that arrives
  while the output word is held, so ``out_ready`` reaches only the two
  registers' clock gate enables and the handshake flops, never the reorder
  read.

A chain hop runs from the response at the merge flops (cycle 9) through merge,
refill issue, request build, broadcast and the partition to the next response
at the merge flops, 7 cycles.

Partition
---------

A partition takes the lanes whose bucket bits [11:10] equal ``part_id``. Every
``bc_`` input is captured in a flop at the port and every ``rsp_`` output is
driven by a flop. The top raises a partition's ``bc_valid[l]`` only for a
request in its quarter, so the capture clock gate of a lane opens only for the
partition's own requests. The partition still checks the bucket. Its RTL is
that of release 1.1 but for the lane rotation of the bank arbiter, mended in
release 1.3 (section Release 1.3).

- **Cycle 1: select, arbitrate, launch.** Each bank has a request queue of
  ``BANK_QUEUE_DEPTH`` entries that takes up to two requests a cycle with
  rotating lane priority. An empty queue passes the winner straight to the
  SRAM address. A request that finds no room is answered retry and the lane
  sends it again. Arbitration is timed to the far bank, about 110 um from the
  middle of the bus pins in the current outline.
- **Cycle 2: read and compare.** Each bank reads one bucket per cycle and
  compares both slots against the key in the read cycle. An insert writes the
  bucket back in a later cycle, and a later request to the same bucket waits
  for that write or takes the written word.
- **Cycle 3: steer.** Answers go to the lane's response slot. Two banks that
  answer one lane in the same cycle are served one after the other.

After reset, and on ``clear_start``, each bank writes its 256 buckets to zero
and resets its fill counter, 256 cycles. Every request that arrives or waits
during a clear is answered retry.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 34 32

   * - Memory
     - Count
     - Macro
     - Place
   * - Bank
     - 16
     - ``fakeram_256x128``, 16.72 x 84 um
     - 4 per partition
   * - Input key queue
     - 8
     - ``fakeregfile_64x64``, 8.36 x 28 um
     - west end of the spine
   * - Result reorder queue
     - 8
     - ``fakeregfile_64x64``
     - east end of the spine

Every memory sits behind a wrapper that holds its BIST multiplexer
(``hpu_bank_ram``, ``hpu_queue_rf``). The kit's behavioural models are not
used, because the register file's model has other ports than its macro and
the RAM's model ORs its writes, so the project keeps its own model of each
macro for simulation. Both Liberty views are typical only, so sign-off derates
them by 10%, and every timing figure that rests on them is an estimate.

A typical view also gives the memories' hold times at the typical corner
only. The kit's flops show how much a hold time grows from the typical view
to the fast one. Over the four plain flops (``DFFHQNx1`` to ``x3`` and
``DFFHQx4``), with data slews up to 160 ps and clock slews up to 80 ps, the
rise is at most 6.8 ps, and it reaches 12.6 ps only at data slews of 320 ps.
The memories' clock pins therefore take 7 ps of hold uncertainty on top of
the clocks' 8 ps in every mode, so the flow's hold repair and sign-off keep
7 ps at every memory input. The same pins state the clocks' 28 ps of setup
uncertainty as well, since the sign-off timer takes a pin's uncertainty in
place of its clock's and would otherwise time their setup with none. The
memories' setup times are typical too and take no margin beyond the 28 ps.
Over the same four flops the setup time grows from the typical view to the
slow one by up to 14.3 ps at data and clock slews up to 160 ps, and by up to
20.4 ps at 320 ps (``runs/hpu_part_signoff.rst`` and ``runs/hpu_signoff.rst``
give the worst memory inputs). The margin cost the partition 178 cells
(part-12 against part-t9, ``runs/power_breakdown.rst``). At the top the
hold cells on paths into the register files' pins number 817 in top-28
(``runs/hpu_cell_growth.rst``), and the margin's share of them was not
measured apart from the other changes of release 1.2.

In the sign-off runs of part-13 and top-28 the worst memory input at the fast corner holds
+10.5 ps at the top (``u_key_queue[2]``, ``wdata_in[48]``) and +16.8 ps in
the partition (``wd_in[19]`` of bank 0), with the 15 ps uncertainty. That
is 17.5 and 23.8 ps beyond the clocks' own 8 ps, more than the 12.6 ps rise
at 320 ps, the slew limit, so the slower data edges are covered as well. At
the slow corner, where the rise is up to 13.6 ps, every memory input holds
at least 94 ps (``runs/hpu_signoff.rst``, ``runs/hpu_part_signoff.rst``). Paths launched by a memory take the memory's early derate of 0.90 and start
about 200 ps after the clock.

Budgets
-------

Latency and hop
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Planned
     - Measured
     - Specification's limit
   * - Key to result, no contention (cycles 1 to 13)
     - 13
     - 13
     - 20
   * - Each further chain hop, response to response
     - 7
     - 7
     - 10

The planned figures are those of the throughput model. The measured ones
come from the ``+test=latency`` run of the testbench on the RTL, as recorded
by the partition's sign-off run part-9 (``bench_latency_cycles`` and
``bench_hop_cycles`` in ``runs/signoff.csv``).

Throughput and the in-flight window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5 probes per cycle and 1.22 reads per probe (the throughput model at half
load), the 16 banks serve 6.1 reads a cycle, so they are about 38% busy. Each lane issues about 0.76 requests a
cycle and each reorder queue takes 0.63 writes a cycle. Neither binds.

The binding resource is the in-flight window. An entry is held from issue to
its reorder write, and 64 entries at 5 probes per cycle allow a mean residency
of 64 / 5 = 12.8 cycles. The pipeline gives 9 cycles (issue in cycle 3 to the
reorder write in cycle 11) for a probe that ends in its home bucket, plus 7
cycles for each hop and the waits in bank queues and the write picker. The
RTL may issue into an entry in the cycle of its reorder write, and the power
virus run below sustains one request a lane in every cycle.

At the chosen depth of 8 (seed 1, 20,000 vectors) the throughput model
measures a residency of 11.36 cycles and 5.42 probes per cycle on absent keys,
and 11.16 cycles and 5.54 on present keys, with the window about 96%
occupied. The bank queue depth hardly moves it (5.42 to 5.43 probes per cycle
on absent keys from depth 2 to 8), because the window binds first.

The ``+test=throughput`` run of the testbench builds a half-load table on the
RTL without a failed insert and then probes it, present keys on the even
lanes and absent keys on the odd ones:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Seed
     - Probes per cycle
   * - Partition's sign-off run part-9 (recorded)
     - 1
     - 5.752
   * - ``+test=throughput +seed=2``, same RTL
     - 2
     - 5.718
   * - ``+test=throughput +seed=3``, same RTL
     - 3
     - 5.832

Every run clears the 5.0 of the specification. The bench stays above the
model's 5.42 to 5.54, and we have not traced the difference.

The spare latency cycles cannot all go to repeater registers. A register in
the chain-hop loop adds one cycle to every bucket read, about 1.15 cycles of
residency per probe (the model measures 1.13). The model gives, at depth 4 on
absent and present keys:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Added registers in the loop
     - Residency
     - Probes per cycle
     - Latency / hop
   * - 0
     - 11.3 cycles
     - 5.43 / 5.55
     - 13 / 7
   * - 1
     - 12.4 cycles
     - 4.99 / 5.08
     - 14 / 8
   * - 2
     - 13.6 cycles
     - 4.59 / 4.68
     - 15 / 9

The loop therefore has room for at most one added register, and that one
already brings absent keys to the limit. Every crossing is first checked by a
trial placement, and a register is added only where the placed wire misses
the cycle. Registers outside the loop (the input side before issue, the
output side after the reorder write) cost latency only. The placements of
both levels met setup without one (Villanelle-HPU design review, case S4),
so the loop has no added register and the latency stays at 13 cycles.

Port budgets
~~~~~~~~~~~~

Budgets are measured from the mean clock arrival at the port registers. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Ports
     - Outside the block
     - Left inside
     - Register
   * - ``in_*`` inputs
     - arrive 380 ps into the cycle
     - 535 ps to the input register
     - input register
   * - ``in_ready``
     - 380 ps
     - 535 ps from the clock
     - one flop
   * - ``out_*`` outputs
     - 520 ps before the edge
     - 395 ps from the clock
     - output register
   * - ``out_ready``
     - 520 ps
     - 395 ps to its flops and clock gates
     - handshake flops, output and skid register clock gates
   * - ``rp_*``
     - 2.0 ns each way
     - 2.97 ns
     - ``reg_clk`` flops
   * - partition ``bc_*`` in, ``rsp_*`` out
     - 600 ps
     - 315 ps
     - port flops

Every wire between the top and a partition runs flop to flop within one
cycle. The partition keeps about a third of the cycle for its pin-to-flop and
flop-to-pin paths, and the top gets the rest for the clock-to-output of its
broadcast register and the spine wire, or the spine wire into its merge flops.
The flat timing run across the hierarchy checks the sum.

Clocking
--------

The core clock enters at the southwest corner. A trunk runs east in a 5 um
strip under the SW partition, north through the central channel to the middle
of the spine, and an H-tree in the spine feeds each partition's clock pin at
the middle of its spine edge and the top's own registers. Horizontal trunk legs
are on M6 and vertical legs on M7 at 0.16 um, a legal M7 width, with strong
buffers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Estimate
     - Specification's limit
   * - Trunk to the spine middle
     - 270 um
     -
   * - H-tree in the spine, far branch
     - 95 um
     -
   * - Inside a partition, far register
     - 160 um
     -
   * - Insertion delay, slow corner
     - 420 to 520 ps
     - 600 ps
   * - Skew over every core register of the die
     -
     - 100 ps

The far partition's tree sits closest to the insertion limit. The wire
lengths above are estimates and have not been measured. Insertion delay and
skew over every core register of the die have been measured at the slow
corner by ``flow/clock_figures.tcl`` in the top's layout stages:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run, wires
     - Insertion delay
     - Skew
   * - top-8, placement estimates
     - 582.0 ps
     - 58.4 ps
   * - top-8, global routes
     - 776.5 ps
     - 149.6 ps
   * - top-10, placement estimates
     - 575.3 ps
     - 107.2 ps
   * - top-10, global routes
     - 664.1 ps
     - 111.9 ps
   * - top-10, final layout on placement estimates
     - 578.8 ps
     - 104.9 ps

Only top-8 on placement estimates meets both limits. The extractor refused
the routed layout of top-10 because of its shorts, so no routed top has a
clock figure on extracted wires yet. Inside the partition the tree builder
gives 209 to 233 ps (part-8), and sign-off measured a mean arrival of 210 ps
and a skew of 38 ps (part-9).

``reg_clk`` and ``tck`` are small trees on the south side. In ``shift`` a clock
multiplexer at each root of ``core_clk`` and ``reg_clk`` selects ``tck``.

Floorplan
---------

The partitions sit 2x2 around a horizontal spine, so keys enter at the spine's
west end, flow east and leave at its east end. Register and test pins enter on
the south edge at the mouth of the SW-SE channel.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - Area
     - Planned
     - Flow now
     - Derivation
   * - Partition
     - 144 x 90 um
     - 153.360 x 95.850 um
     - width from the banks, their pin channels and the bus pins, height
       from the final layout's cells at 54% utilization (RTL freeze below)
   * - Spine
     - 298 x 45 um
     - 318.7 x 60.75 um
     - two partitions and the central channel wide, two rows of register
       files high
   * - Central channels
     - 10 um
     - 11.664 um
     - plain, the widest multiple of 0.432 um within 12 um, after the
       10.37 um channel of run top-9 did not route
   * - Die
     - 300 x 230 um
     - 322.704 x 266.760 um
     - 8 um trunk strip, two partition rows and the spine

- **Partition size.** The plan's estimate was 20,000 cells at about
  0.15 um\ :sup:`2` each, 3,000 um\ :sup:`2`, which with the banks gave
  144 x 90 um. The synthesized partition has 20,067 cells at a queue depth
  of 8, and the outline derived from its cell area is given under RTL
  freeze.
- **Partition layout.** The banks stand as columns in two mirrored pairs,
  each pair sharing a pin channel with its bank logic. One layout is placed N
  (NW), FN (NE), FS (SW) and S (SE), so every copy has its bus pins on the
  spine and its slow pins on the central channel.
- **Bus pins.** A partition has 840 bus pins (592 in, 248 out). On every
  second track of M3 (0.036 um pitch) and M5 (0.048 um pitch) a micron of
  edge holds 24 pins, so the bus needs about 35 um. The pins take the inner
  45% of the spine edge (about 65 um, from x = 84.3 um in the partition's
  own frame) next to the central channel, beside the spine's lanes and clear
  of its register-file rows. They and the slow pins keep 4 um clear of the
  corner at the channel mouth, where the top's channel nets turn into the
  spine. Lane select and response steering sit beside
  the pins.
- **Spine.** The eight key queues stand in one row at the west end and the
  eight reorder queues at the east end (each row about 67 x 28 um), with
  pin channels towards the lanes. The lanes, the broadcast registers and the
  clock root fill the middle, and the register port, TAP and MBIST controller
  its south side at the mouth of the central channel. The plan counted
  17,000 top cells (about 2,600 um\ :sup:`2`). The synthesized top has 40,889
  cells and 6,354 um\ :sup:`2` of standard cells, and its placements fill the
  rows at about 54% (runs top-6 and top-7). The two rows of register files
  at each end, not the cells, set the spine height.
- **Layers.** Partition signals use M2 to M6 and its supply pins are M6
  straps. Top signals use M2 to M7. M7 also carries top supply straps, and M8
  and M9 carry supply only.

The outline follows from the measured cell area, as derived under RTL
freeze.

Power grid and IR drop
----------------------

M8 and M9 carry wide straps fed from one bump array on a 50 um pitch, with
VDD and VSS alternating as a checkerboard, so bumps of one rail are 71 um
apart diagonally. Sign-off takes the bumps' footprints on M9 as its sources.

The specification allows 3% static drop per rail at 1.25 times the power
virus. Drop scales with power, so that is 2.4% at virus power. The drops of
the two levels add, and we share the budget as below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - At 1.25 x virus
     - At virus power
   * - Top, from the bumps to the partition pins and spine cells
     - 2.5%
     - 2.0%
   * - Partition, from its supply pins to its cells
     - 0.5%
     - 0.4%

The plan models the SRAMs as accessed every cycle, 3.0 mW per 256x128
and 1.0 mW per 64x64, which sign-off adds to each instance as its macro
power. The kit's views also charge each clock edge, so sign-off reads them
with their internal power removed and each memory counts with the model's
figure alone (``runs/hpu_power_ir.rst``). The spine is the hot spot, since the broadcast and
response buses, the clock root branches and the top queues sit under the same
bumps. Spreading its cells must not cost the timing of the crossings.

The power virus is the ``+test=power_virus`` run. Every lane is active in
every cycle with distinct keys whose bits toggle every cycle. To hold one
partition at the highest bank duty the design allows, lanes 0 to 3 go to the
four banks of partition 0 and lanes 4 to 7 to the four banks of partition 1,
one lane per bank. We expected the in-flight window to hold each lane under
one request a cycle. The run measured 8.00 bank reads and 8.00 lanes per
cycle over 3,200 vectors (part-9, ``bench_virus_reads_per_cycle``), so the
eight banks that it drives run at full duty.

The partition's IR run uses the power of instance ``u_part0`` under this
workload, and the top's IR run the whole die.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level, run
     - Power
     - Static drop
     - Share at virus power
   * - Partition, part-10 whole sign-off
     - 19.9 mW
     - 0.193% (1.35 mV)
     - 0.4%
   * - Top, top-23 whole sign-off
     - 127.6 mW
     - 0.99% (6.95 mV) on VSS, 0.95% on VDD
     - 2.0%

The top's first IR run (whole sign-off run of layout top-10) gave 14.42% on
VDD and 11.86% on VSS, on a grid with one pair of M8 and M9 straps under each
bump row and column. With the dense M8 and M9 mesh and M7 at half its pitch
the top gave 2.12% and 2.57% (run top-18), with each memory still counted
twice and 35 bumps. Top-23 has the corrected memory power and 42 bumps on
its taller die, and the two levels add to 1.19% at virus power, within the
2.4% that the specification allows, and to 1.48% at 1.25 times that power.

Test and modes
--------------

- **Scan.** Full scan with ASAP7's SDFH flops. No scan flop has an
  asynchronous reset, so registers reset synchronously from per-domain reset
  synchronizers, which stay off the chains. There are 32 chains, each within
  one clock tree: 4 per partition, 15 for the top's ``core_clk`` registers
  and one for its ``reg_clk`` registers. The plan aimed at about 1,000 flops
  a chain. At a queue depth of 8 a partition chain holds 1,208 or 1,209
  flops (part-6 to part-9), the top's core chains 733 or 734 and its
  ``reg_clk`` chain 54.
- **Shift mode.** ``test_mode`` = 1 selects ``tck`` at the roots of
  ``core_clk`` and ``reg_clk`` and passes the resets straight through, and
  ``scan_en`` = 1 opens every clock gate. The clock gates are ICG cells
  behind the ``hpu_clock_gate`` wrapper, with their test enable on
  ``scan_en``.
- **MBIST.** The controller in the top runs March C- at core speed over the
  16 register files directly and over the 16 banks through each partition's
  BIST port, all in parallel, with a solid and a checkerboard background. A
  start drains the unit, runs, clears the table and then lets ``in_ready``
  rise again.
- **TAP.** IEEE 1149.1 state machine, BYPASS, IDCODE and two MBIST data
  registers. The block has no pads, so it has no boundary-scan register. The
  TAP's state, instruction register and MBIST command bits reset
  asynchronously on ``trst_n``, as the standard requires, and stay off the
  chains.

Crossings and resets
--------------------

The three clocks are asynchronous, and every crossing is one of these:

- **Register port to core.** A four-phase request and acknowledge, each
  passing a two-flop synchronizer (``hpu_sync2``). Address and data are held
  stable while the request is up, and read data while the acknowledge is up.
- **TAP to MBIST.** The same handshake for the start request. The MBIST
  status is brought into ``tck`` as synchronized busy and done flags, and the
  fail map is captured only while the synchronized done flag is set.
- **Core reset state into ``reg_clk`` and ``tck``.** A flag that asserts
  asynchronously with the core reset and is released through a two-stage
  synchronizer, followed by two ordinary flops before any logic uses it. The
  register port holds ``rp_ready`` low meanwhile, and once the flag is
  through it ends a pending access and answers new ones with a defined word.
- **Reset release.** Each reset is released through a two-stage synchronizer
  on its own clock. The core has an early reset for ``in_ready`` and the
  other port handshake flops, and the core logic resets one ``core_clk`` edge
  later, so ``in_ready`` falls one cycle before the logic behind it resets.
  The partitions get the synchronized core reset from the top, registered
  once more.

A reset of one domain alone leaves the others running. After its own reset,
each side of a handshake starts a request only once it has seen the other
side's acknowledge low, and answers one only once it has seen the request
low. ``in_ready`` stays low after a core reset until the table clear is done,
or until the end of an MBIST run started during that clear. What each single
reset does to traffic, table, registers and handshakes is given in the
interface note.

Verification
------------

- **Reference model.** A Python model gives the expected result of every
  vector, the half-load build sweep and, cycle by cycle in outline, the
  throughput against the bank queue depth and added loop registers. Its own
  checks cover the CRC-32C check value, the home bucket, duplicate merging,
  the full overflow area and the 16-bucket cut.
- **Protocol models.** Two Murphi models, run by ``make model`` outside CI,
  check the lane-to-bank protocol (issue, retry, hop, insert compare-and-set
  and the build/probe barrier) and the bank's read-modify-write pipeline at
  the smallest size where requests collide. What they leave out is recorded
  with them.
- **Testbench.** One self-checking testbench of ``hpu`` tests the partitions
  in place. Its runs are ``+test=throughput``, ``latency``, ``power_virus``,
  ``functional``, ``chains``, ``core_reset,clear_busy,reg_core_reset`` (three
  tests in one run), ``reg_reset``, ``tap``, ``mbist``, ``build_probe``,
  ``review`` and ``mbist_fault``. Each ends with ``BENCH PASS`` or prints
  ``BENCH FAIL``. The memory models take a stuck-at bit from
  ``+fault_ram=ADDR:BIT`` and ``+fault_rf=ADDR:BIT``, in every instance, and
  only the ``mbist_fault`` run gives them one. Two benches of the partition
  alone drive its ports: ``hpu_part_tb`` (``+test=blocked`` and
  ``+test=rotation``) and ``hpu_part_foreign_tb`` (``+test=foreign``).

What has run:

- the reference model's checks, its build sweep and the throughput model,
  and both Murphi models (the note on reference models and model checking),
- the twelve testbench runs, which pass on the RTL and, from four start
  states each, on the partition's synthesized and routed netlists, with
  100% line and branch coverage of the partition's RTL and 96.7% of its
  mutants caught (part-9),
- synthesis of both levels, with the queue depth set by size (records
  Bank queue depth and Synthesis cell counts),
- the partition from placement to GDS and its whole sign-off run part-9,
  in which every check passes (records Partition clock tree and routing and
  Partition sign-off),
- the top's placements top-1 to top-7, its clock tree (top-8) and its
  routes top-9 and top-10, the latter through ECO, fill and GDS with 2,291
  router markers left,
- the project's own checks, last on an earlier final stage of the partition
  and top-8's clock tree (record Own checks: first runs).

The top's first whole sign-off run, on layout top-10, gives SIGNOFF FAIL
(runs record Top sign-off): setup passes at every corner and hold in func
and mbist, and the IR drop, the unclosed route and the older netlist are
the main misses.

RTL freeze
----------

The RTL is frozen at commit 5413034. A later change to it needs a reason from
a report, a review or a failing test. Two changes came after the freeze:
commit fa030b0 (the TAP reset synchronizer and the MBIST done flag, from
failing bench runs) and commit a3337cb (the reset synchronizers' test bypass
built from instantiated cells, from the crossing check of sign-off). The
partition's netlist is unchanged by both, and its layout of part-9 was
rebuilt bit for bit from it. The top's layouts from top-12 on are
synthesized from the RTL of a3337cb.

The outline is derived from the measured cell area at 54% utilization of the
rows that the banks leave. Flops are counted at the size of their scan
twins, because the scan swap comes after the floorplan. The cell counts and
areas come from the synthesis of each level (record Synthesis cell counts)
and from the floorplan stages of part-6 and top-10, which compute the outline
from them.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Synthesized cells, queue depth 8
     - 20,067
   * - Cell area with the banks' Liberty area
     - 8,579.6 um\ :sup:`2`
   * - Standard cells without the banks
     - 3,075.8 um\ :sup:`2`
   * - Standard cells, flops as scan flops
     - 3,428.3 um\ :sup:`2`
   * - Banks, 4 x 16.72 x 84 um
     - 5,617.9 um\ :sup:`2`
   * - Core height, 90.18 um less two 0.54 um margins
     - 89.10 um
   * - Width of the bank columns, 4 x 16.72 + 5 x 2.0 halo + 4.0 gap
     - 80.9 um
   * - Free width, 3,428.3 / (0.54 x 89.10)
     - 71.3 um
   * - Free rows, 71.3 x 89.10
     - 6,349 um\ :sup:`2`
   * - Core width, 80.9 + 71.3
     - 152.1 um
   * - Die, core and margins rounded up to 0.432 um
     - 153.360 x 90.180 um
   * - Partition area
     - 13,830 um\ :sup:`2`

The placed partition of part-9 holds 3,912.2 um\ :sup:`2` of cells once
repair, hold buffers and the ``scan_en`` tree are in, about 62% of the free
rows. The own layout-figures check read 61.8% on an earlier final stage of
the same netlist, against its band of 50% to 58%.

.. list-table:: Die outline of the top, as the flow builds it now
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Synthesized cells
     - 40,478
   * - Standard cells, flops as scan flops
     - 7,137.3 um\ :sup:`2`
   * - Width, partitions at x = 2.160 and 167.184 um with 11.664 um between
     - 322.704 um
   * - Spine height from the cells at 55%
     - 43.7 um
   * - Spine height from two rows of register files with halos
     - 60.75 um
   * - Height, 8 um strip, two partitions with halos and the spine
     - 255.420 um
   * - Die area, 322.704 x 255.420 um
     - 82,425 um\ :sup:`2`

The numbers miss the plan in three places:

- The partition is 153.360 x 90.180 um, 1.7:1, against 144 x 90 um and
  1.6:1. Counted as scan flops, the cells need 3,428 um\ :sup:`2` against
  the plan's 3,000 um\ :sup:`2`.
- The die is 322.704 x 255.420 um, 19% larger than the planned 300 x 230 um.
  The wider partition and the 11.664 um channel set the width, and the
  register-file rows and an 8 um trunk strip set the height.
- The top has 40,889 cells, 2.4 times the plan's estimate of 17,000. That
  is over the specification's 34,000 cells and within the 51,000 that the
  sign-off size check allows for a synthesized netlist.

The outline first frozen here was 323.136 x 252.450 um, with a 12.096 um
channel and a 5 um strip. The channel went over the specification's 12 um,
and the strip left the south pins' wires no room (``doc/floorplan.rst``), so
the outline was changed to the figures above after the freeze. The RTL
change after the freeze is the reset synchronizers' test bypass, built from
instantiated cells after the crossing check found the raw reset past the
synchronizer in the synthesized netlist.

Outline and RTL at closure
~~~~~~~~~~~~~~~~~~~~~~~~~~

Part-9's final layout put 3,912.2 um\ :sup:`2` of cells into an outline sized
for the synthesized 3,428 um\ :sup:`2`, 61.6% of the rows against 54% within
4 points. Hold cells took only 118 um\ :sup:`2` of that, so the outline now
grows in height at the width that the banks and bus pins set
(``runs/hpu_part_outline.rst``).

.. list-table:: Partition outline from the final layout's cells
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Final cell area of part-9
     - 3,912.2 um\ :sup:`2`
   * - Rows needed at 54%, 3,912.2 / 0.54
     - 7,245 um\ :sup:`2`
   * - Rows of the 153.360 x 90.180 um outline
     - 6,351 um\ :sup:`2`
   * - Rows gained per um of height, at 153.360 um width
     - 163 um\ :sup:`2`
   * - Height needed, 90.180 + (7,245 - 6,351) / 163
     - 95.67 um
   * - Height, rounded up to 355 rows
     - 95.850 um
   * - Partition, 153.360 x 95.850 um, 1.60:1
     - 14,700 um\ :sup:`2`
   * - Rows of part-10 (floorplan check)
     - 7,275 um\ :sup:`2`
   * - Final cell area of part-10, utilization
     - 3,897.6 um\ :sup:`2`, 53.6%

The die follows the partitions. Its width is unchanged at 322.704 um with the
11.664 um central channel, and its height grows by twice the partitions'
5.67 um to 266.760 um, so the die is 86,085 um\ :sup:`2` against the
specification's goal of 87,500 um\ :sup:`2`. A sixth row of bumps fits on
the taller die (``signoff/hpu.toml``, ``[power]``).

Two more RTL changes came after the freeze, each with its reason from a report:

- The result ports, ``in_ready`` and ``tdo`` come straight from flops
  (commit 660173d). Flat timing of part-9 and top-18 missed setup by
  7.0 ps from ``u_output.shown_valid`` to ``out_probe_row[83]``, because the
  skid ring's select fanned out to all 467 result bits ahead of the ports
  (``runs/hpu_output_stage.rst``).
- The MBIST controller keeps its register file controls twice, one copy for
  each queue row (commit d6dbb2c). The cell growth record of top-18 found
  ``rf_bist_en`` and ``rf_bist_data`` driving about 1,500 loads each through
  some 230 buffers across the spine (``runs/hpu_cell_growth.rst``).

The partition's RTL is unchanged by both.

Changes for power in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 drew 125.62 mW at the power virus against the project's own
target of 122 mW. The breakdown by cause (``runs/power_breakdown.rst``) put
the largest shares of the cells where registers are clocked or wires switch
for requests that a partition does not take. Three changes to the top's RTL
follow from it, each with its row:

- **A request valid for each partition.** Each lane registers four valid
  bits in place of one, and only the bit of the partition that holds the
  bucket is set. Row: a partition's lane capture registers, 1.69 mW a copy,
  of which three quarters served other partitions' lanes. The capture
  registers now open their clock gate only for their own lanes.
- **Broadcast isolation.** Each partition's copy of a lane's request fields
  passes an AND gate with that partition's valid bit, so the pins of the
  three other partitions stay at 0. Row: the broadcast registers' output
  nets and buffers at the top, 4.90 mW. The isolation gate sits behind the
  registers, on the side of the 600 ps port budget, so the chain hop's loop
  through the CRC and the request multiplexer keeps its timing.
- **Response slots behind clock gates.** Each lane's slot for a partition
  (entry, status and data, 30 flops) is clocked only when that partition
  answers the lane. Row: the top's response registers, whose clock pins drew
  1.04 mW while 24 of the 32 slots never answer in the power virus.

The latency (13 cycles) and the chain hop (7 cycles) are unchanged, since no
register is added. The function at the unit's ports is unchanged, and the
partition's RTL is that of release 1.1. Its layout changes only through the
memories' hold margin (section Memories) and a lower setup target of its
repair on global routes. Gating the partition's answer registers in the same
way was tried and not kept. The answer ports then leave registers behind a
clock gate, whose clock comes later, and the answer outputs became the
partition's worst setup ends on its 343 ps output budget. Repair added about
650 cells for an estimated 0.19 mW a copy, three quarters of the answer
registers' clock pins (``runs/power_breakdown.rst``).

Release 1.3
-----------

Release 1.3 changes what a merged duplicate of an insert reports when its
source stored the key (Villanelle-HPU interface, section Lane results):
``out_hit`` = 1 with the stored row, in place of the source's hit 0. It also
mends three defects at the ports, each with a test of its own
(``runs/port_defects.rst``):

- A bank's lane priority rotates only past a winner that the bank took into
  its queue or bypass, so a lane answered retry keeps its turn
  (``+test=rotation`` of the partition's bench).
- A CLEAR write while ``BUSY`` is 1 starts no second clear
  (``+test=clear_busy``).
- A register read that meets a core reset no longer returns 0, because the
  acknowledge word has no reset (``+test=reg_core_reset``).

The changes are in the RTL of both levels, and release 1.3 is a new layout of
both, part-15 for the partition and top-30 for the top.

The logic
~~~~~~~~~

A merged lane reads its source's hit from the source's word in the reorder
queue. A stored source with ``in_row[23:0]`` = 0 reports the same hit and
row as a failed one, so the failure must travel with the source's answer:

- Write side, each lane: bit 57 of the word, which release 1.2 wrote as 0,
  takes the written entry's failure flag (``entry_fail``), selected with the
  entry's other fields.
- Read side, each source lane ``i`` (0 to 6): the duplicate hit, bit 56 or
  (a build vector and bit 57 clear), is the hit of every later lane merged
  onto lane ``i``. A lane's own hit still reads its bit 56.

In a probe vector the duplicate hit is the source's hit. In a build vector
it is 1 for a source that stored the key or found it present, and 0 for a
failed one. No register is added. The reorder queue word keeps its 64 bits,
of which bit 57 now carries data, and the latency and the counters are
unchanged.

The change was first built as a metal-only ECO of release 1.2's top, layout
top-28-eco1 with part-13, from 55 of top-28's spare gates. That ECO was not
signed off. The failure flag reached ``wdata_in[57]`` up to 403.7 ps short
of setup at the slow corner on eight paths, ten pins of the spare gates
missed the slew limit, and the rerouted nets changed V5, M6, V6 and M7, above
the M1 to M5 that the ECO was allowed (``runs/eco_hpu.rst``). Its patches,
scripts and configuration are not part of the build, and they run at commit
bfc700a (``make signoff-hpu_eco``).
