#!/usr/bin/env python3
import os
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hpu_model as hm  # noqa: E402
import throughput as tp  # noqa: E402

ALL_LANES = 0xFF


# Bit-serial CRC-32C, kept apart from the table-driven one under test.
def serial_crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
    return value ^ 0xFFFFFFFF


def keys_in_bucket_set(wanted, count_per_bucket, home_rows=192):
    """First keys (counting up from 1) whose home bucket is in wanted, count_per_bucket each."""
    found = {bucket: [] for bucket in wanted}
    start = 1
    while any(len(keys) < count_per_bucket for keys in found.values()):
        candidates = np.arange(start, start + (1 << 20), dtype=np.uint64)
        crc = hm.key_crc_array(candidates).astype(np.int64)
        homes = (((crc >> 8) & 0xF) << 8) | (((crc & 0xFF) * home_rows) >> 8)
        for bucket in wanted:
            for key in candidates[homes == bucket][:count_per_bucket - len(found[bucket])]:
                found[bucket].append(int(key))
        start += 1 << 20
    return found


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# CRC-32C
def test_crc_check_value():
    check(hm.crc32c(b"123456789") == 0xE3069283, f"check value {hm.crc32c(b'123456789'):#010x}")
    check(hm.crc32c(bytes(32)) == 0x8A9136AA, "32 zero bytes")
    check(hm.crc32c(bytes([0xFF] * 32)) == 0x62A8AB43, "32 bytes of 0xFF")


def test_crc_key_bytes():
    for key in (0, 1, 0x04030201, 0xDEADBEEF, 0xFFFFFFFF, 0x80000000):
        expected = serial_crc32c(bytes([(key >> shift) & 0xFF for shift in (0, 8, 16, 24)]))
        check(hm.key_crc(key) == expected, f"key {key:#010x}")
    array = hm.key_crc_array(np.array([0x04030201, 0xDEADBEEF], dtype=np.uint64))
    check([int(value) for value in array] == [hm.key_crc(0x04030201), hm.key_crc(0xDEADBEEF)],
          "array CRC differs from scalar CRC")
    check(hm.key_crc(0x04030201) == hm.crc32c(b"\x01\x02\x03\x04"), "key bytes not little-endian")


def test_home_bucket():
    check(hm.home_bucket(0x00000FFF, 192) == (0xF << 8) | 191, "row of crc byte 0xFF")
    check(hm.home_bucket(0x12345604, 192) == (0x6 << 8) | 3, "row of crc byte 0x04")
    check(hm.home_bucket(0x000000FF, 208) == 207, "208-row home range")


# TABLE BEHAVIOUR
def test_duplicate_merge():
    unit = hm.Hpu()
    keys = [11, 22, 11, 22, 33, 22, 44, 11]
    rows = [0x1000000 + lane for lane in range(8)]
    build = unit.vector(1, ALL_LANES, keys, rows)
    check(build[2] == [0, 0, 1, 1, 0, 1, 0, 1], f"build hits {build[2]}")
    check(build[4] == [0, 1, 0, 1, 4, 1, 6, 0], f"build rows {build[4]}")
    check(unit.probes == 4, f"{unit.probes} bucket reads for four distinct keys")

    rows = [0xA5000000 + lane for lane in range(8)]
    probe = unit.vector(0, ALL_LANES, [22, 11, 11, 22, 55, 55, 33, 44], rows)
    check(probe[2] == [1, 1, 1, 1, 0, 0, 1, 1], f"probe hits {probe[2]}")
    check(probe[3] == rows, "merged lanes must keep their own probe row")
    check(probe[4] == [1, 0, 0, 1, 0, 0, 4, 6], f"probe rows {probe[4]}")

    # stale key on an inactive lane must not become a source
    probe = unit.vector(0, 0b11111110, [22, 99, 22, 99, 99, 99, 99, 99], rows)
    check(probe[2][0] == 0 and probe[3][0] == 0 and probe[4][0] == 0, "inactive lane reported")
    check(probe[2][2] == 1 and probe[4][2] == 1, "lane 2 merged onto an inactive lane")


def test_duplicate_of_stored_insert():
    unit = hm.Hpu()
    keys = [7, 7, 8, 7, 9, 7, 7, 10]
    rows = [0x11000000, 0x5A000000, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7]
    build = unit.vector(1, 0b11111110, keys, rows)
    check(build[2] == [0, 0, 0, 1, 0, 1, 1, 0], f"build hits {build[2]}")
    check(build[4] == [0, 0, 2, 0, 4, 0, 0, 7], f"build rows {build[4]}")
    check(build[3] == [0] + rows[1:], "merged lanes must keep their own probe row")
    check(unit.probes == 4, f"{unit.probes} bucket reads for four distinct keys")
    check(unit.failed_inserts == 0 and not unit.insert_fail, "insert with build row 0 counted as failed")

    probe = unit.vector(0, 0b1001, [7, 0, 0, 7, 0, 0, 0, 0], [0] * 8)
    check(probe[2][:4] == [1, 0, 0, 1] and probe[4][:4] == [0] * 4, "key stored with build row 0 not found")

    # the source finds the key present: unchanged
    again = unit.vector(1, 0b111, [8, 7, 8, 0, 0, 0, 0, 0], [0x70, 0x71, 0x72] + [0] * 5)
    check(again[2][:3] == [1, 1, 1] and again[4][:3] == [2, 0, 2], f"present-key inserts gave {again}")
    check(unit.failed_inserts == 0, "present-key insert counted as a failure")


def test_duplicate_of_failed_insert():
    rows = range(65)
    found = keys_in_bucket_set(list(rows) + [0x100, 0x200, 0x2A5, 0x300], 3)
    chain = keys_in_bucket_set([0x2A5], 33)[0x2A5]
    unit = hm.Hpu()
    for row in rows:
        for index, key in enumerate(found[row][:2 if row == 64 else 3]):
            unit.vector(1, 0b1, [key] + [0] * 7, [row * 8 + index + 1] + [0] * 7)
    check(unit.table.fill[0] == 64 and unit.failed_inserts == 0, "bank 0 overflow area not filled")

    failed = found[64][2]
    other, third = found[0x100][0], found[0x200][0]
    before = unit.probes
    result = unit.vector(1, 0b11111101, [other, failed, failed, failed, failed, third, failed, other],
                         [0x901, 0x902, 0x903, 0x904, 0x905, 0x906, 0x907, 0x908])
    check(result[2] == [0, 0, 0, 0, 0, 0, 0, 1], f"hits {result[2]} with a failed source")
    check(result[4] == [0x901, 0, 0, 0, 0, 0x906, 0, 0x901], f"build rows {result[4]} with a failed source")
    check(unit.probes - before == 3, "merged duplicates must not read")
    check(unit.failed_inserts == 1 and unit.insert_fail and not unit.chain_cut, "failed source counted wrong")

    for index, key in enumerate(chain[:32]):
        unit.vector(1, 0b1, [key] + [0] * 7, [index + 1] + [0] * 7)
    cut = [chain[32]] * 8
    cut[5] = found[0x300][0]
    result = unit.vector(1, 0b00110011, cut, [0xC3000000] + [0x1000 + lane for lane in range(1, 8)])
    check(result[2] == [0] * 8, f"hits {result[2]} with a cut source")
    check(result[4] == [0, 0, 0, 0, 0, 0x1005, 0, 0], f"build rows {result[4]} with a cut source")
    check(unit.failed_inserts == 2 and unit.chain_cut, "cut source counted wrong")

    probe = unit.vector(0, ALL_LANES, [failed, chain[32], failed, chain[0]] * 2, [0] * 8)
    check(probe[2] == [0, 0, 0, 1] * 2 and probe[4] == [0, 0, 0, 1] * 2, "failed keys found in the table")


def test_build_then_probe():
    unit = hm.Hpu()
    rng = np.random.default_rng(7)
    keys = hm.distinct_keys(rng, 64 + 64)
    build = [keys[index:index + 8] for index in range(0, 64, 8)]
    for vector, lane_keys in enumerate(build):
        result = unit.vector(1, ALL_LANES, lane_keys, [vector * 8 + lane for lane in range(8)])
        check(result[2] == [0] * 8, "fresh key reported present")
    for vector, lane_keys in enumerate(build):
        result = unit.vector(0, ALL_LANES, lane_keys[::-1], [0] * 8)
        check(result[2] == [1] * 8, f"built keys missed in vector {vector}")
        check(result[4] == [vector * 8 + 7 - lane for lane in range(8)], "wrong build row")
    for index in range(64, 128, 8):
        result = unit.vector(0, ALL_LANES, keys[index:index + 8], [0] * 8)
        check(result[2] == [0] * 8 and result[4] == [0] * 8, "absent key hit")
    check(not unit.insert_fail and not unit.chain_cut, "sticky error after a small build")
    check(unit.vectors == 24, "vector count")


def test_present_key_insert():
    unit = hm.Hpu()
    unit.vector(1, 0b1, [0xABCD] + [0] * 7, [0x12345678] + [0] * 7)
    again = unit.vector(1, 0b1, [0xABCD] + [0] * 7, [0x00000099] + [0] * 7)
    check(again[2][0] == 1 and again[4][0] == 0x345678, f"second insert gave {again}")
    probe = unit.vector(0, 0b1, [0xABCD] + [0] * 7, [5] + [0] * 7)
    check(probe[2][0] == 1 and probe[4][0] == 0x345678, "stored row changed")
    check(not unit.insert_fail, "present-key insert counted as a failure")


def test_overflow_full():
    rows = range(40)
    found = keys_in_bucket_set(rows, 5)
    unit = hm.Hpu()
    failed_rows = []
    for row in rows:
        for index, key in enumerate(found[row]):
            result = unit.vector(1, 0b1, [key] + [0] * 7, [row * 8 + index + 1] + [0] * 7)
            if result[2][0] == 0 and result[4][0] == 0:
                failed_rows.append(row)
    check(unit.table.fill[0] == 64, f"bank 0 fill counter {unit.table.fill[0]}")
    check(unit.failed_inserts == 24, f"{unit.failed_inserts} failed inserts, expected 24")
    check(sorted(set(failed_rows)) == list(range(32, 40)), "wrong inserts failed")
    check(unit.insert_fail and not unit.chain_cut, "sticky flags after overflow full")

    # another bank still takes keys
    other = keys_in_bucket_set([0x100], 1)[0x100][0]
    result = unit.vector(1, 0b1, [other] + [0] * 7, [3] + [0] * 7)
    check(result[4][0] == 3 and unit.failed_inserts == 24, "bank 1 insert refused")


def test_chain_cut():
    bucket = 0x2A5
    keys = keys_in_bucket_set([bucket], 34)[bucket]
    unit = hm.Hpu()
    for index, key in enumerate(keys[:32]):
        result = unit.vector(1, 0b1, [key] + [0] * 7, [index + 1] + [0] * 7)
        check(result[2][0] == 0 and result[4][0] == index + 1, f"insert {index} failed")
    check(not unit.chain_cut and unit.table.fill[2] == 15, "chain of 16 buckets")

    result = unit.vector(1, 0b1, [keys[32]] + [0] * 7, [99] + [0] * 7)
    check(result[2][0] == 0 and result[4][0] == 0, "33rd key of one chain inserted")
    check(unit.insert_fail and unit.chain_cut and unit.failed_inserts == 1, "sticky flags")
    check(unit.table.fill[2] == 16, "bucket 16 allocates before the lane cuts the insert")

    before = unit.probes
    result = unit.vector(0, 0b11, [keys[31], keys[33]] + [0] * 6, [0] * 8)
    check(result[2][:2] == [1, 0] and result[4][0] == 32, "probe at the cut")
    check(unit.probes - before == 32, "each probe must stop at 16 buckets")


def test_half_load_192():
    failed_tables, failed_inserts, _ = hm.build_sweep(192, 50)
    check(failed_tables == 0, f"{failed_inserts} failed inserts in {failed_tables} of 50 tables")


# THROUGHPUT
def test_throughput_depth4():
    rng = np.random.default_rng(1)
    vectors = 3000
    keys = hm.distinct_keys(rng, 4096 + vectors * 8)
    table, failures, _ = hm.build_keys(keys[:4096], 192)
    check(failures == 0, "half-load build failed")
    banks, reads, merged = tp.probe_stream(table, keys[4096:], vectors)
    result = tp.simulate(4, banks, reads, merged)
    check(result["reads"] == sum(map(sum, reads)), "simulated reads differ from the table walk")
    figures = tp.measure(4, banks, reads, merged, vectors // 10)
    check(figures["probes_per_cycle"] >= 5.0,
          f"{figures['probes_per_cycle']:.2f} probes per cycle at depth 4")
    _, chain = tp.probe_plan(table, keys[:4096])
    cycles = tp.latency(4, table, {count: keys[chain.index(count)] for count in (1, 2)})
    check(cycles[1] == 13, f"latency without contention {cycles[1]}")
    check(cycles[2] - cycles[1] == 7, f"chain hop {cycles[2] - cycles[1]}")


TESTS = [
    test_crc_check_value,
    test_crc_key_bytes,
    test_home_bucket,
    test_duplicate_merge,
    test_duplicate_of_stored_insert,
    test_duplicate_of_failed_insert,
    test_build_then_probe,
    test_present_key_insert,
    test_overflow_full,
    test_chain_cut,
    test_half_load_192,
    test_throughput_depth4,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        start = time.time()
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"PASS {test.__name__} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
