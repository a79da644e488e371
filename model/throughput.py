#!/usr/bin/env python3
import argparse
import sys
import time
from collections import deque

import numpy as np

import hpu_model as hm

# STAGE OFFSETS
ISSUE_AFTER_ACCEPT = 3    # input register, merge and queue write, then issue
ARBITRATE_AFTER_ISSUE = 3  # queue read and CRC, broadcast, partition input flops
STEER_AFTER_ARBITRATE = 2  # SRAM read and compare, then steer
LANE_AFTER_STEER = 2       # response crossing, then merge into the entry
OUTPUT_AFTER_COMPLETE = 1

ENTRIES = 8
VECTOR_SLOTS = 64
QUEUE_ACCEPTS = 2


class Probe:
    __slots__ = ("lane", "vector", "bank", "reads_left", "issued")

    def __init__(self, lane, vector, bank, reads):
        self.lane = lane
        self.vector = vector
        self.bank = bank
        self.reads_left = reads
        self.issued = 0


def probe_plan(table, keys):
    banks = []
    reads = []
    for key in keys:
        _, _, count, _ = table.walk(False, key)
        banks.append(hm.bucket_bank(table.home(key)))
        reads.append(count)
    return banks, reads


def simulate(depth, lane_banks, lane_reads, lane_merged, one_at_a_time=False, repeaters=0):
    """Run vectors through the outline pipeline, one probe stream per lane."""
    vector_count = len(lane_banks)
    accept_cycle = [None] * vector_count
    out_cycle = [None] * vector_count
    lane_written = [[None] * hm.LANES for _ in range(vector_count)]

    next_vector = [0] * hm.LANES
    free_entries = [ENTRIES] * hm.LANES
    freed = [0] * hm.LANES
    refills = [deque() for _ in range(hm.LANES)]
    picker = [[] for _ in range(hm.LANES)]
    arrivals = {}
    steer_ready = {}
    lane_ready = {}
    bank_queue = [deque() for _ in range(hm.BANKS)]
    steer_fifo = [[deque() for _ in range(hm.LANES)] for _ in range(hm.PARTITIONS)]

    accepted = 0
    delivered = 0
    completed = 0
    reads = 0
    retries = 0
    residency = []
    cycle = 0

    while delivered < vector_count:
        # entries freed by last cycle's writes
        for lane in range(hm.LANES):
            free_entries[lane] += freed[lane]
            freed[lane] = 0

        # input handshake
        in_unit = accepted - delivered
        room = in_unit == 0 if one_at_a_time else in_unit < VECTOR_SLOTS
        if accepted < vector_count and room:
            accept_cycle[accepted] = cycle
            accepted += 1

        # responses reaching the lanes
        for probe, status in lane_ready.pop(cycle, ()):
            if status == hm.RETRY:
                retries += 1
                refills[probe.lane].append(probe)
            elif probe.reads_left > 0:
                refills[probe.lane].append(probe)
            else:
                picker[probe.lane].append((probe.vector, cycle + 1, probe))

        # write picker, oldest vector first
        for lane in range(hm.LANES):
            waiting = picker[lane]
            if not waiting:
                continue
            choice = None
            for index, (vector, ready, _) in enumerate(waiting):
                if ready <= cycle and (choice is None or vector < waiting[choice][0]):
                    choice = index
            if choice is None:
                continue
            vector, _, probe = waiting.pop(choice)
            lane_written[vector][lane] = cycle
            if probe is not None:
                freed[lane] += 1
                residency.append(cycle - probe.issued + 1)

        # completion and output, in order
        if completed < accepted and all(
                written is not None and written < cycle for written in lane_written[completed]):
            out_cycle[completed] = cycle + OUTPUT_AFTER_COMPLETE
            completed += 1
        while delivered < completed and out_cycle[delivered] <= cycle:
            delivered += 1

        # lane issue, refill first
        for lane in range(hm.LANES):
            if refills[lane]:
                probe = refills[lane].popleft()
                arrivals.setdefault(cycle + ARBITRATE_AFTER_ISSUE, []).append(probe)
                continue
            vector = next_vector[lane]
            if vector >= accepted or accept_cycle[vector] + ISSUE_AFTER_ACCEPT > cycle:
                continue
            if lane_merged[vector][lane]:
                picker[lane].append((vector, cycle + 1, None))
                next_vector[lane] += 1
                continue
            if free_entries[lane] == 0:
                continue
            free_entries[lane] -= 1
            next_vector[lane] += 1
            probe = Probe(lane, vector, lane_banks[vector][lane], lane_reads[vector][lane])
            probe.issued = cycle
            arrivals.setdefault(cycle + ARBITRATE_AFTER_ISSUE, []).append(probe)

        # bank arbitration, queue and read
        requests = [[] for _ in range(hm.BANKS)]
        for probe in arrivals.pop(cycle, ()):
            requests[probe.bank].append(probe)
        first_lane = cycle % hm.LANES
        for bank in range(hm.BANKS):
            queue = bank_queue[bank]
            offered = requests[bank]
            offered.sort(key=lambda probe: (probe.lane - first_lane) % hm.LANES)
            launched = queue.popleft() if queue else None
            taken = 0
            for probe in offered:
                if taken < QUEUE_ACCEPTS and launched is None:
                    launched = probe
                    taken += 1
                elif taken < QUEUE_ACCEPTS and len(queue) < depth:
                    queue.append(probe)
                    taken += 1
                else:
                    steer_ready.setdefault(cycle + STEER_AFTER_ARBITRATE, []).append(
                        (probe, hm.RETRY))
            if launched is not None:
                reads += 1
                launched.reads_left -= 1
                status = hm.NEXT if launched.reads_left else hm.MISS
                steer_ready.setdefault(cycle + STEER_AFTER_ARBITRATE, []).append((launched, status))

        # response steering, one per lane per partition
        for probe, status in steer_ready.pop(cycle, ()):
            steer_fifo[probe.bank >> 2][probe.lane].append((probe, status))
        for partition in range(hm.PARTITIONS):
            for lane in range(hm.LANES):
                fifo = steer_fifo[partition][lane]
                if fifo:
                    lane_ready.setdefault(cycle + LANE_AFTER_STEER + repeaters, []).append(
                        fifo.popleft())

        cycle += 1

    return {
        "accept": accept_cycle,
        "out": out_cycle,
        "reads": reads,
        "retries": retries,
        "residency": residency,
    }


def probe_stream(table, keys, vectors):
    merged = []
    banks = []
    reads = []
    plan_banks, plan_reads = probe_plan(table, keys)
    for vector in range(vectors):
        lanes = range(vector * hm.LANES, (vector + 1) * hm.LANES)
        vector_keys = [keys[index] for index in lanes]
        merged.append([vector_keys[lane] in vector_keys[:lane] for lane in range(hm.LANES)])
        banks.append([plan_banks[index] for index in lanes])
        reads.append([plan_reads[index] for index in lanes])
    return banks, reads, merged


def measure(depth, banks, reads, merged, warmup, repeaters=0):
    result = simulate(depth, banks, reads, merged, repeaters=repeaters)
    vectors = len(banks)
    first = result["out"][warmup]
    last = result["out"][vectors - warmup]
    probes = sum(hm.LANES - sum(row) for row in merged[warmup:vectors - warmup])
    window = last - first
    table_probes = sum(hm.LANES - sum(row) for row in merged)
    return {
        "probes_per_cycle": probes / window,
        "reads_per_probe": result["reads"] / table_probes,
        "retries_per_probe": result["retries"] / table_probes,
        "residency": float(np.mean(result["residency"])),
    }


def latency(depth, table, keys_by_reads, repeaters=0):
    figures = {}
    for reads, key in keys_by_reads.items():
        plan_banks, plan_reads = probe_plan(table, [key])
        banks = [[plan_banks[0]] * hm.LANES]
        merged = [[lane > 0 for lane in range(hm.LANES)]]
        result = simulate(depth, banks, [[plan_reads[0]] * hm.LANES], merged, one_at_a_time=True,
                          repeaters=repeaters)
        figures[reads] = result["out"][0] - result["accept"][0]
    return figures


def load_sweep(seed):
    rows = []
    for load in (0.5, 0.6):
        rng = np.random.default_rng(seed)
        count = int(round(load * hm.BUCKETS * hm.SLOTS))
        keys = hm.distinct_keys(rng, count * 2)
        table, failures, _ = hm.build_keys(keys[:count], 192)
        _, hit_reads = probe_plan(table, keys[:count])
        _, miss_reads = probe_plan(table, keys[count:])
        rows.append((load, float(np.mean(hit_reads)), float(np.mean(miss_reads)), failures))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="2,4,8")
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", choices=["miss", "hit", "both"], default="both")
    parser.add_argument("--repeaters", type=int, default=0)
    arguments = parser.parse_args()
    depths = [int(depth) for depth in arguments.depths.split(",")]
    warmup = max(1, arguments.vectors // 10)

    # half-load table
    rng = np.random.default_rng(arguments.seed)
    build_count = hm.BUCKETS * hm.SLOTS // 2
    keys = hm.distinct_keys(rng, build_count + arguments.vectors * hm.LANES)
    build = keys[:build_count]
    table, failures, _ = hm.build_keys(build, 192)
    if failures:
        print(f"half-load build failed {failures} inserts")
        return 1

    streams = {
        "miss": keys[build_count:],
        "hit": [build[index] for index in
                rng.integers(0, build_count, size=arguments.vectors * hm.LANES)],
    }
    names = ["miss", "hit"] if arguments.stream == "both" else [arguments.stream]

    print(f"half load: {build_count} keys in {hm.BUCKETS} buckets, seed {arguments.seed}, "
          f"{arguments.vectors} probe vectors per run, {arguments.repeaters} repeater cycles")
    print(f"{'stream':>6} {'depth':>5} {'probes/cycle':>12} {'reads/probe':>11} "
          f"{'retries/probe':>13} {'residency':>9} {'seconds':>7}")
    minimum = None
    for name in names:
        banks, reads, merged = probe_stream(table, streams[name], arguments.vectors)
        for depth in depths:
            start = time.time()
            figures = measure(depth, banks, reads, merged, warmup, arguments.repeaters)
            elapsed = time.time() - start
            print(f"{name:>6} {depth:>5} {figures['probes_per_cycle']:>12.2f} "
                  f"{figures['reads_per_probe']:>11.3f} {figures['retries_per_probe']:>13.3f} "
                  f"{figures['residency']:>9.2f} {elapsed:>7.1f}", flush=True)
            if depth == 4:
                rate = figures["probes_per_cycle"]
                minimum = rate if minimum is None else min(minimum, rate)

    # latency without contention
    one_read = next(key for key in build if probe_plan(table, [key])[1][0] == 1)
    two_reads = next(key for key in build if probe_plan(table, [key])[1][0] == 2)
    cycles = latency(4, table, {1: one_read, 2: two_reads}, arguments.repeaters)
    print(f"latency without contention: {cycles[1]} cycles, chain hop {cycles[2] - cycles[1]} cycles")

    # reads per probe against load
    print(f"{'load':>5} {'reads per hit':>13} {'reads per miss':>14} {'failed inserts':>14}")
    for load, hit_reads, miss_reads, failed in load_sweep(arguments.seed):
        print(f"{load:>5.1f} {hit_reads:>13.3f} {miss_reads:>14.3f} {failed:>14}")

    if minimum is not None and minimum < 5.0:
        print(f"depth 4 gives {minimum:.2f} probes per cycle, below 5")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
