Reference models and model checking
====================================

The probe unit keeps its function and its ordering rules in three models that come before the
RTL. A Python reference model gives the result of every lane of every vector from the real table
organization. A cycle-level outline of the pipeline gives the throughput against the bank queue
depth. Two Murphi models check the lane-to-bank protocol and the bank's read-modify-write
pipeline at the smallest size where requests collide.

``make model`` runs all of them (the rumur package is installed first if it is missing). It runs
outside CI and takes about four minutes. CI runs only ``python3 model/test_model.py``.

Reference model
---------------

``model/hpu_model.py`` holds the table as the banks hold it: 4096 buckets of two slots and a
chain pointer, 16 banks of 256 rows, a home area of ``home_rows`` rows (192, or 208 for
comparison) and an overflow area with a fill counter per bank. The hash is CRC-32C of the key as
four little-endian bytes, and the home bucket takes bank from CRC bits [11:8] and row from
CRC[7:0] x home_rows / 256. Each lane key walks the chain through the same read-modify-write
that a bank performs:

+--------------------------------------------+------------------------+-------------------------+
| bucket state                               | probe                  | insert                  |
+============================================+========================+=========================+
| a valid slot holds the key                 | HIT, stored row        | HIT, stored row         |
+--------------------------------------------+------------------------+-------------------------+
| no match, next pointer valid               | NEXT                   | NEXT                    |
+--------------------------------------------+------------------------+-------------------------+
| no match, no pointer, free slot            | MISS                   | INSERTED (lowest slot)  |
+--------------------------------------------+------------------------+-------------------------+
| no match, no pointer, bucket full          | MISS                   | NEXT to a new overflow  |
|                                            |                        | row, or FULL            |
+--------------------------------------------+------------------------+-------------------------+

A lane ends a probe as a miss, and an insert as a failure, when the answer to its 16th bucket is
NEXT. At the vector level the model merges a duplicate active lane onto the lowest equal active
lane, which reports its source's hit and build row with its own probe row. As from release 1.3, a
duplicate whose source stored the key reports hit 1 (Villanelle-HPU interface, section Lane
results). Inactive lanes report zeros. A failed insert reports hit 0 and build row 0 and sets the
sticky insert error. A cut sets the chain-cut flag, and a cut insert also counts as a failed
insert.

The model processes vectors in order and lanes in ascending order. That is one legal outcome.
Within one phase the hardware may store the row of either of two inserts of one key, may place
keys of one bucket in either slot, and may let either of two inserts meet a full overflow area
first. A checker that compares the RTL with this model must accept those alternatives.

Half-load builds
----------------

We built 1000 tables of 4096 distinct uniform keys each (seeds 0 to 999), which is half of the
8192 slots:

+----------------+---------------+-------------------+----------------+---------------------+
| home/overflow  | failed tables | rate              | failed inserts | peak overflow fill  |
+================+===============+===================+================+=====================+
| 192/64         | 0             | 0.0%              | 0              | 58 of 64            |
+----------------+---------------+-------------------+----------------+---------------------+
| 208/48         | 27            | 2.7%              | 54             | 48 of 48            |
+----------------+---------------+-------------------+----------------+---------------------+

The figures come from ``python3 model/hpu_model.py`` (``--seeds 200`` gives 0 and 3 failed
tables, 1.5%). With 208 home rows a bank overflows in about 3% of tables, so the table uses 192
home rows and 64 overflow rows. Note that the busiest bank of 1000 tables still used 58 of its 64
overflow rows, so the margin at half load is six rows.

Throughput model
----------------

``model/throughput.py`` builds a half-load table with the reference model, plans each probe's
bank and bucket count from it, and runs vectors through an outline of the pipeline one cycle at a
time. It models the parts that limit throughput:

- one vector accepted per cycle while fewer than 64 vectors are in the unit
- 8 lanes with 8 in-flight entries each, and one request per lane per cycle, a waiting refill
  (chain hop or retry) first
- bank queues of ``BANK_QUEUE_DEPTH`` entries that take two requests a cycle with rotating lane
  priority and answer RETRY when full, and one bucket read per bank per cycle
- one response per lane per partition per cycle, and one reorder write per lane per cycle,
  oldest vector first
- in-order completion and output, with ``out_ready`` held high

The stage offsets follow the latency budget in the plan:

+--------------------------------------------------+--------+
| step                                             | cycles |
+==================================================+========+
| handshake to lane issue                          | 3      |
+--------------------------------------------------+--------+
| issue to bank arbitration                        | 3      |
+--------------------------------------------------+--------+
| arbitration to steering into the response flops  | 2      |
+--------------------------------------------------+--------+
| response flops to the lane (refill can issue)    | 2      |
+--------------------------------------------------+--------+
| lane to reorder write                            | 1      |
+--------------------------------------------------+--------+
| reorder write to output handshake                | 2      |
+--------------------------------------------------+--------+

An entry is taken at issue and freed by its reorder write, and can be reissued the cycle after.
Every probe stream runs 20,000 vectors on one half-load table (seed 1). The miss stream uses
fresh uniform keys, which walk the whole chain. The hit stream draws keys from the built set. The
first and last 10% of vectors are left out of the rate.

+--------+-------+---------------+-----------------+-------------------+---------------------+
| stream | depth | probes/cycle  | reads per probe | retries per probe | residency (cycles)  |
+========+=======+===============+=================+===================+=====================+
| miss   | 2     | 5.43          | 1.233           | 0.023             | 11.37               |
+--------+-------+---------------+-----------------+-------------------+---------------------+
| miss   | 4     | 5.42          | 1.233           | 0.021             | 11.36               |
+--------+-------+---------------+-----------------+-------------------+---------------------+
| miss   | 8     | 5.42          | 1.233           | 0.021             | 11.36               |
+--------+-------+---------------+-----------------+-------------------+---------------------+
| hit    | 2     | 5.52          | 1.203           | 0.024             | 11.18               |
+--------+-------+---------------+-----------------+-------------------+---------------------+
| hit    | 4     | 5.53          | 1.203           | 0.020             | 11.16               |
+--------+-------+---------------+-----------------+-------------------+---------------------+
| hit    | 8     | 5.54          | 1.203           | 0.020             | 11.16               |
+--------+-------+---------------+-----------------+-------------------+---------------------+

The table comes from ``python3 model/throughput.py``, which takes about ten seconds. The same run
gives 13 cycles of latency without contention and 7 cycles per further chain hop. Seeds 2 and 3
(``--seed N --depths 2,4``) give 5.39 to 5.53 probes per cycle.

The planned structure reaches 5 probes per cycle at every depth from 2 to 8, with 8% to spare.
The binding resource is the in-flight window, as the plan expected: 64 entries at 11.4 cycles of
residency allow 5.6 probes per cycle, and the runs hold 96% of the entries busy. The queue depth
hardly matters on uniform keys. Each bank is about 42% busy, its queue rarely holds more than one
request, and the retries come mostly from a third request reaching one bank in one cycle. So the
model does not reproduce the estimate of 4.5 probes per cycle at depth 2. Depth would matter for
skewed keys, which were not modelled.

The testbench now measures the rate on the RTL. Its ``throughput`` run probes a half-load table with
present keys on the even lanes and absent keys on the odd ones, and printed 5.752 probes per cycle
at depth 8 with seed 1 (the partition's sign-off run part-9), above the model's figures. The RTL may
issue into an entry in the cycle of its reorder write, one cycle earlier than the model allows, and
its ``power_virus`` run sustains one request a lane every cycle. The difference between bench and
model has not been traced further.

The window leaves no spare cycle in the loop from lane issue through the bank and back to the
lane. The spare cycles of the latency budget can only go outside that loop (before issue or after
the reorder write):

+------------------------------------+---------------+-----------+-----------+---------+--------+
| registers added in the loop        | miss stream   | hit stream| residency | latency | hop    |
+====================================+===============+===========+===========+=========+========+
| 0                                  | 5.42          | 5.53      | 11.36     | 13      | 7      |
+------------------------------------+---------------+-----------+-----------+---------+--------+
| 1                                  | 4.98          | 5.09      | 12.49     | 14      | 8      |
+------------------------------------+---------------+-----------+-----------+---------+--------+
| 2                                  | 4.59          | 4.68      | 13.65     | 15      | 9      |
+------------------------------------+---------------+-----------+-----------+---------+--------+

These are depth 4, from ``python3 model/throughput.py --depths 4 --repeaters N``.

Probe counts against load
-------------------------

The same run walks the table at two loads (seed 1, 192/64). The FLATS paper (The concept of
FLATS, a computer for symbolic and formula manipulation, section 2-1, Tables 1 and 2) gives the
mean probes of its parallel hash hardware under its worst-case conditions. Its J = 2 row, two keys
compared per read as in our buckets, is the one to compare with. The paper starts at a load of
0.6.

+------+----------------+-----------------+------------------------+-------------------------+
| load | reads per hit  | reads per miss  | FLATS successful, J=2  | FLATS unsuccessful, J=2 |
+======+================+=================+========================+=========================+
| 0.5  | 1.210          | 1.222           |                        |                         |
+------+----------------+-----------------+------------------------+-------------------------+
| 0.6  | 1.303          | 1.363           | 1.67                   | 1.98                    |
+------+----------------+-----------------+------------------------+-------------------------+

Our chains stay below the paper's figures because an overflow bucket belongs to one chain and a
miss stops at the end of that chain. The plan assumed 1.15 reads per probe. The 192-row home
area raises the home load to two thirds, so the model gives 1.20 to 1.23, and the bank utilization
is about 42% at 5.4 probes per cycle rather than 36% at 5.

Lane-to-bank protocol
---------------------

``model/murphi/lane_bank.m`` holds two lanes, one bank, one home bucket and an overflow area,
with one slot per bucket so that two keys already need an overflow bucket. Every key has the same
home bucket. The environment offers vectors with a build flag and a key for each lane, then resets
the unit after the last one. The bank performs each read-modify-write in one step, so this model
is about messages and their order.

- Lanes issue in vector order, a waiting refill before a new key. They follow NEXT, reissue on
  RETRY, and cut a chain at ``CHAIN_LIMIT`` buckets.
- The bank queue takes a request while it has room and answers RETRY otherwise, and during a
  clear it answers every arriving or queued request with RETRY. Its depth is 1, below the RTL's
  range, so that two lanes can fill it.
- A vector whose build flag differs from its predecessor's issues only once every earlier vector
  has completed.
- After reset, and after a clear command, the bank clears row by row while the input stays closed.
  A clear command first drains the unit.

An answer that its entry does not expect (a second answer, MISS to an insert, INSERTED or FULL to
a probe) is an error. The checks are:

- ownership: every waiting entry has exactly one request or answer in flight, and never two
- data: a key is stored at most once, every stored key is reachable from its home bucket with its
  stored row, chains point only into allocated overflow rows and never twice, a hit returns the row
  that was stored, and an insert reported done has its key stored
- order: no probe and insert are in flight together, and each delivered probe's hit agrees with
  the build vectors delivered before it
- progress: deadlock (rumur's default), and from every state the stream can complete

Bank pipeline
-------------

``model/murphi/bank_pipeline.m`` advances the bank one clock cycle per rule. Each cycle each lane
may offer a new probe or insert on an idle entry or reissue a held one, and the winner of
arbitration is a free choice, which covers every rotation. The bank has the partition input
flops, the request queue, the read-and-compare stage, the write-back register, the single-port
SRAM, the fill counter, the steering stage and the response flops. It takes two requests a cycle,
passes a request straight to the SRAM address when the queue is empty, and answers RETRY when the
queue is full or a clear is pending. Its one stall and one bypass are the two ways the plan allows
for a request to a bucket with a write pending: ``FORWARD = true`` takes the written word from
the write-back register at compare, and ``FORWARD = false`` holds the request while an insert to
its bucket is in compare.

A reference table is updated as if every read-modify-write were atomic at its compare cycle. The
checks are that the word used by every compare equals the reference bucket, that the SRAM and the
write-back register hold the reference table, that a key is stored and inserted at most once,
that every inserted key is reachable and every allocated overflow row is on a chain, that the
SRAM port never serves a read and a write in one cycle, ownership of every outstanding request,
one response per lane per cycle, and progress.

Results
-------

+--------------------------+------------------------------------------+-----------+--------+-------------+
| run                      | size                                     | states    | time   | result      |
+==========================+==========================================+===========+========+=============+
| ``lane_bank_entries1``   | 1 entry per lane, 3 vectors, 3 keys,     | 1,115,504 | 22 s   | no error    |
|                          | 1 overflow row, queue depth 1            |           |        |             |
+--------------------------+------------------------------------------+-----------+--------+-------------+
| ``lane_bank_entries2``   | 2 entries per lane, 2 vectors            | 1,694,241 | 44 s   | no error    |
+--------------------------+------------------------------------------+-----------+--------+-------------+
| ``lane_bank_cut``        | 2 vectors, 2 overflow rows, cut at 2     | 65,408    | 1 s    | no error    |
|                          | buckets                                  |           |        |             |
+--------------------------+------------------------------------------+-----------+--------+-------------+
| ``lane_bank_no_drain``   | as entries1, clear without the drain     | first     | 0 s    | error found,|
|                          |                                          | error     |        | as required |
+--------------------------+------------------------------------------+-----------+--------+-------------+
| ``bank_forward``         | 2 lanes of 1 entry, 3 keys, 1 home and   | 72,541    | 6 s    | no error    |
|                          | 1 overflow row, queue depth 2            |           |        |             |
+--------------------------+------------------------------------------+-----------+--------+-------------+
| ``bank_wait``            | as bank_forward, waiting instead         | 70,945    | 6 s    | no error    |
+--------------------------+------------------------------------------+-----------+--------+-------------+

The runs come from ``make model`` (``model/model.mk``), two checker threads each, times without
compilation. Each run also reports its cover points, and an unreached cover fails the run unless
the configuration lists it as out of reach. Every cover is reached by at least one run: forwarding
and waiting, a present key, a full overflow area, an allocation, the chain cut, a full queue, a
younger vector finishing first, a lane held at the barrier, and a retry during a clear (in the
bank pipeline only).

To see that the checks can fail, we ran each model once with one rule broken. Every run below
found an error. None of these versions is kept.

+--------------------------------------------------+--------------------------------------------------+
| rule broken                                      | error found                                      |
+==================================================+==================================================+
| clear without the drain                          | a hit returns a row never stored for the key     |
+--------------------------------------------------+--------------------------------------------------+
| no build/probe barrier                           | probe and insert in flight together, and without |
|                                                  | that invariant a probe misses a stored key       |
+--------------------------------------------------+--------------------------------------------------+
| bank answers MISS to an insert                   | unexpected answer at the lane                    |
+--------------------------------------------------+--------------------------------------------------+
| allocation does not set the next pointer         | a stored key is unreachable                      |
+--------------------------------------------------+--------------------------------------------------+
| lane takes RETRY as final                        | a probe result disagrees with earlier vectors    |
+--------------------------------------------------+--------------------------------------------------+
| no forwarding, or no wait, or no wait on the     | a compare uses a stale bucket                    |
| bypass path                                      |                                                  |
+--------------------------------------------------+--------------------------------------------------+
| fill counter not advanced                        | two chains share an overflow row                 |
+--------------------------------------------------+--------------------------------------------------+
| allocation not written back                      | an allocated overflow row is on no chain         |
+--------------------------------------------------+--------------------------------------------------+
| launch during a write-back                       | SRAM port read and written in one cycle          |
+--------------------------------------------------+--------------------------------------------------+

The same was done for every check of ``model/test_model.py``: a wrong CRC polynomial, big-endian
key bytes, wrong bank bits, duplicate compares without the mask, one slot compared, a present key
overwritten, the fill limit one too high, the cut at 17, 40 overflow rows, 6 entries per lane, one
added loop cycle, one request accepted per bank per cycle, reads miscounted, a truncated probe
row, and a wrapping overflow pointer. Each made its check fail.

What the models found
---------------------

No run of the intended rules found an error. Removing a rule gives the failing cases below, and
each becomes a bench test. The bench runs named below pass in the partition's sign-off run part-9.

#. A table clear without the drain delivers an answer from the old table after the clear. Two lanes
   insert one key, the second lane's HIT is in flight when the clear starts, and the lane reports
   a row that the empty table does not hold. Bench: CONTROL.CLEAR under full build traffic with
   one key on several lanes and vectors, then probes of those keys, which must all miss (the
   ``core_reset`` run).
#. Without the barrier a probe can pass an insert of an earlier vector and miss its key. Bench: a
   build vector followed at once by a probe vector of the same keys with a partial mask, with an
   assertion that no probe is broadcast while an insert is outstanding (``build_probe``).
#. A request launched while an insert to its bucket is in compare reads the old word. The second
   insert then overwrites the first key's slot, or allocates a second overflow row and cuts the
   first one off its chain. Bench: all eight lanes insert distinct keys
   with one home bucket in one vector, then in consecutive vectors, and every key is probed back
   with its own row and the bank's fill counter matches the reference model (``chains``).
#. An allocation whose pointer is not written back leaves an overflow row on no chain. Bench: the
   same directed build, with a probe of the third and later keys of the bucket.
#. One more register between issue and the lane's merge drops the rate to 4.98 probes per cycle.
   Bench: the ``throughput`` run must print at least 5.0, and ``latency`` must print exactly 13 and
   7, so that an added stage shows at once. They print 5.752, 13 and 7 (part-9).
#. An insert cut at the 16th bucket has already allocated an overflow row, because the bank does
   not know the bucket count. The bank's overflow area then fills one row earlier. Bench: a 32-key
   chain on one home bucket, a 33rd key (failed insert, CHAIN_CUT and INSERT_FAIL set), then keys
   on other home buckets of that bank until FULL, at the count the reference model gives.

Decisions
---------

- The reference model gives the sequential outcome. Which of two same-phase inserts of one key
  wins, slot positions, and which insert meets FULL first are left free.
- A cut insert sets both CHAIN_CUT and INSERT_FAIL and counts in FAILED_INSERTS, and the overflow
  row that its last read allocated stays allocated.
- A bank queue of depth D holds D waiting requests besides the one whose address is launched, and
  the room check is made after this cycle's launch.
- RETRY answers leave through the response flops two cycles after arbitration, in the same slot as
  read answers, and a lane's answers from one partition are steered one per cycle, rotating over
  the four banks and the lane's retries.
- A refill issues in the cycle its response reaches the lane, which makes a hop 7 cycles.
- The SRAM has one port. A write-back uses it in the cycle after compare, and no address is
  launched in that cycle.
- Forwarding takes the word from the write-back register only, which is the one distance at which
  a stale read can happen. Waiting holds a request while an insert to its bucket is in compare,
  whether or not it will write, because that is known only at compare. The check is applied to
  probes too.
- A clear starts its row writes only once the compare and write-back stages are empty. Under the
  drain rule they always are.
- Refill-first is not needed for correctness. With it removed no check failed, and it only bounds
  residency.

What is left out
----------------

- Neither Murphi model has duplicate merge, masks, MBIST, resets in mid-traffic or more than one
  bank. Both use one slot per bucket and one home bucket.
- The protocol model has two entries per lane only with two vectors. Three vectors with two entries
  ran past five minutes (over 13 million states). The chain cut and a full overflow area need
  different sizes and are checked in separate runs.
- The bank pipeline has one entry per lane. Two entries per lane ran past five minutes (over 5
  million states). So at the cycle level the queue never holds more than one request, no lane gets
  two answers in one cycle, and a full queue is not reached. The protocol model and the throughput
  model cover the full queue, and the bench covers two answers for one lane.
- Under the drain rule no request meets a clear in the protocol model, so the partition's retry
  during a clear cannot be reached from the top. Only the bank pipeline model, whose lanes may issue
  during the clear after reset, reaches it.
- The throughput model runs probes only. Build throughput, where each insert also writes back, is
  not modelled, nor are skewed keys or output backpressure.

Open items
----------

- The reference model has no checker that accepts the order-free alternatives. The testbench
  keeps a table model of its own, which lets the unit's answer pick between the allowed outcomes.
- The overflow margin at half load is six rows in the worst bank of 1000 tables.
