#!/usr/bin/env python3
import argparse
import sys

import numpy as np

# TABLE SHAPE
LANES = 8
PARTITIONS = 4
BANKS = 16
ROWS = 256
BUCKETS = BANKS * ROWS
SLOTS = 2
CHAIN_LIMIT = 16
ROW_MASK = 0xFFFFFF

# BANK ANSWERS
MISS = 0
HIT = 1
NEXT = 2
RETRY = 3
INSERTED = 4
FULL = 5
STATUS_NAMES = ["MISS", "HIT", "NEXT", "RETRY", "INSERTED", "FULL"]

# CRC-32C
CRC32C_POLY = 0x82F63B78


def crc_table(poly):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (poly if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = crc_table(CRC32C_POLY)


def crc32c(data, table=CRC_TABLE):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ table[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def key_crc(key, table=CRC_TABLE):
    return crc32c((key & 0xFFFFFFFF).to_bytes(4, "little"), table)


def key_crc_array(keys):
    table = np.array(CRC_TABLE, dtype=np.uint32)
    value = np.full(len(keys), 0xFFFFFFFF, dtype=np.uint32)
    keys = np.asarray(keys, dtype=np.uint32)
    for shift in (0, 8, 16, 24):
        byte = (keys >> np.uint32(shift)) & np.uint32(0xFF)
        value = (value >> np.uint32(8)) ^ table[(value ^ byte) & np.uint32(0xFF)]
    return value ^ np.uint32(0xFFFFFFFF)


# BUCKET ADDRESS
def home_bucket(crc, home_rows):
    bank = (crc >> 8) & 0xF
    row = ((crc & 0xFF) * home_rows) >> 8
    return (bank << 8) | row


def bucket_bank(bucket):
    return bucket >> 8


def bucket_partition(bucket):
    return bucket >> 10


class Table:
    """Bucket array with per-bank overflow fill counters."""

    def __init__(self, home_rows=192):
        if home_rows not in (192, 208):
            raise ValueError("home_rows must be 192 or 208")
        self.home_rows = home_rows
        self.overflow_rows = ROWS - home_rows
        self.clear()

    def clear(self):
        self.slot_key = [[None] * SLOTS for _ in range(BUCKETS)]
        self.slot_row = [[0] * SLOTS for _ in range(BUCKETS)]
        self.next_ptr = [None] * BUCKETS
        self.fill = [0] * BANKS

    def home(self, key):
        return home_bucket(key_crc(key), self.home_rows)

    # One bank read-modify-write, as the bank answers a single request.
    def access(self, insert, bucket, key, row=0):
        keys = self.slot_key[bucket]
        for slot in range(SLOTS):
            if keys[slot] == key:
                return HIT, self.slot_row[bucket][slot]
        if self.next_ptr[bucket] is not None:
            return NEXT, self.next_ptr[bucket]
        if not insert:
            return MISS, 0
        for slot in range(SLOTS):
            if keys[slot] is None:
                keys[slot] = key
                self.slot_row[bucket][slot] = row & ROW_MASK
                return INSERTED, row & ROW_MASK
        bank = bucket_bank(bucket)
        if self.fill[bank] >= self.overflow_rows:
            return FULL, 0
        pointer = (bank << 8) | (self.home_rows + self.fill[bank])
        self.fill[bank] += 1
        self.next_ptr[bucket] = pointer
        return NEXT, pointer

    # Lane side of one key: follow the chain until a final answer or the cut.
    def walk(self, insert, key, row=0):
        bucket = self.home(key)
        reads = 0
        while True:
            status, data = self.access(insert, bucket, key, row)
            reads += 1
            if status != NEXT:
                return status, data, reads, False
            if reads == CHAIN_LIMIT:
                return (FULL if insert else MISS), 0, reads, True
            bucket = data


class Hpu:
    """Vector-level behaviour as seen at the unit's ports."""

    def __init__(self, home_rows=192):
        self.table = Table(home_rows)
        self.insert_fail = False
        self.chain_cut = False
        self.vectors = 0
        self.probes = 0
        self.failed_inserts = 0

    def clear(self):
        self.table.clear()

    def run(self, vectors):
        return [self.vector(*vector) for vector in vectors]

    def vector(self, build, mask, keys, rows):
        hit = [0] * LANES
        probe_row = [0] * LANES
        build_row = [0] * LANES
        stored = [False] * LANES

        for lane in range(LANES):
            if not (mask >> lane) & 1:
                continue
            probe_row[lane] = rows[lane] & 0xFFFFFFFF

            source = lane
            for other in range(lane):
                if (mask >> other) & 1 and keys[other] == keys[lane]:
                    source = other
                    break
            # From release 1.3 on, a duplicate of a stored insert finds its key in the table.
            if source != lane:
                hit[lane] = 1 if stored[source] else hit[source]
                build_row[lane] = build_row[source]
                continue

            status, data, reads, cut = self.table.walk(build, keys[lane], rows[lane])
            self.probes += reads
            if cut:
                self.chain_cut = True
            if status == HIT:
                hit[lane] = 1
                build_row[lane] = data
            elif status == INSERTED:
                build_row[lane] = data
                stored[lane] = True
            elif status == FULL:
                self.insert_fail = True
                self.failed_inserts += 1

        self.vectors += 1
        return (int(bool(build)), mask, hit, probe_row, build_row)


# HALF-LOAD BUILDS
def distinct_keys(rng, count):
    keys = np.unique(rng.integers(0, 1 << 32, size=count * 2, dtype=np.uint64))
    rng.shuffle(keys)
    return [int(key) for key in keys[:count]]


def build_keys(keys, home_rows):
    table = Table(home_rows)
    failures = 0
    cuts = 0
    for index, key in enumerate(keys):
        status, _, _, cut = table.walk(True, key, index)
        if status == FULL:
            failures += 1
        cuts += cut
    return table, failures, cuts


def build_sweep(home_rows, seeds, count=4096):
    failed_tables = 0
    failed_inserts = 0
    fill_peak = 0
    for seed in range(seeds):
        keys = distinct_keys(np.random.default_rng(seed), count)
        table, failures, _ = build_keys(keys, home_rows)
        failed_tables += failures > 0
        failed_inserts += failures
        fill_peak = max(fill_peak, max(table.fill))
    return failed_tables, failed_inserts, fill_peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=1000)
    parser.add_argument("--keys", type=int, default=4096)
    arguments = parser.parse_args()

    print(f"half-load builds: {arguments.seeds} seeds of {arguments.keys} uniform distinct keys")
    print(f"{'home/overflow':>14} {'failed tables':>14} {'rate':>7} {'failed inserts':>15} {'peak fill':>10}")
    worst = 0
    for home_rows in (192, 208):
        tables, inserts, peak = build_sweep(home_rows, arguments.seeds, arguments.keys)
        rate = 100.0 * tables / arguments.seeds
        split = f"{home_rows}/{ROWS - home_rows}"
        print(f"{split:>14} {tables:>14} {rate:>6.1f}% {inserts:>15} {peak:>7}/{ROWS - home_rows}")
        if home_rows == 192:
            worst = tables
    return 1 if worst else 0


if __name__ == "__main__":
    sys.exit(main())
