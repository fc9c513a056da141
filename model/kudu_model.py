#!/usr/bin/env python3
"""kudu-dde reference model"""

import argparse
import re
import sys
from collections import deque

SECTOR_BYTES = 512
CHUNK_BYTES = 4096
SLOTS = 16
TABLE_BANKS = 8
BUCKETS = 256
WAYS = 4
REF_MASK = (1 << 28) - 1

KIND_UNIQUE = 0
KIND_VERIFY = 1
KIND_PARTIAL = 2
COMMIT_UNIQUE = 0
COMMIT_REFERENCE = 1
COMMIT_PARTIAL = 2

ADDRESS_UNIQUE_COUNT = 0x10
ADDRESS_REFERENCE_COUNT = 0x14
ADDRESS_PARTIAL_COUNT = 0x18
ADDRESS_VERIFY_FAIL_COUNT = 0x1C
ADDRESS_CONTROL = 0x2C
COUNTER_ADDRESSES = {ADDRESS_UNIQUE_COUNT: "unique", ADDRESS_REFERENCE_COUNT: "reference",
                     ADDRESS_PARTIAL_COUNT: "partial", ADDRESS_VERIFY_FAIL_COUNT: "verify_fail"}


# CRC-64/XZ and CRC-32C, reflected

def _table(poly, width):
    mask = (1 << width) - 1
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ poly if c & 1 else c >> 1
        table.append(c & mask)
    return table


CRC64_TABLE = _table(0xC96C5795D7870F42, 64)
CRC32_TABLE = _table(0x82F63B78, 32)


def crc64_raw(data, state=0):
    for b in data:
        state = CRC64_TABLE[(state ^ b) & 0xFF] ^ (state >> 8)
    return state


def crc32_raw(data, state=0):
    for b in data:
        state = CRC32_TABLE[(state ^ b) & 0xFF] ^ (state >> 8)
    return state


def crc64_xz(data):
    return crc64_raw(data, (1 << 64) - 1) ^ ((1 << 64) - 1)


def crc32c(data):
    return crc32_raw(data, 0xFFFFFFFF) ^ 0xFFFFFFFF


def fingerprint(chunk):
    """96-bit fingerprint: CRC-64 in bits 95:32, CRC-32C in bits 31:0."""
    return (crc64_xz(chunk) << 32) | crc32c(chunk)


def fp_bank(fp):
    return fp & 0x7


def fp_bucket(fp):
    return (fp >> 3) & 0xFF


def fp_tag(fp):
    return (fp >> 11) & 0xFFFFFFFF


# sector contents, as the testbench generates them

def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def sector_bytes(key, patch=0):
    out = bytearray(SECTOR_BYTES)
    if key:
        for beat in range(8):
            for lane in range(16):
                value = mix32(key + 0x9E3779B9 * (beat * 16 + lane + 1))
                offset = 64 * beat + 4 * lane
                out[offset:offset + 4] = value.to_bytes(4, "little")
    for i in range(8):
        out[504 + i] ^= (patch >> (8 * i)) & 0xFF
    return bytes(out)


def chunk_bytes(keys, patch=0):
    return b"".join(sector_bytes(k, patch if s == 7 else 0) for s, k in enumerate(keys))


def patch_effect(patch):
    """Change of the fingerprint when a patch is XORed into the last 8 bytes of a chunk."""
    data = patch.to_bytes(8, "little")
    return (crc64_raw(data) << 32) | crc32_raw(data)


def solve_patch(base, target, mask, pick=1):
    """Patch that moves the masked fingerprint bits from base to target, or None."""
    pivots = {}
    kernel = []
    for i in range(64):
        value = patch_effect(1 << i) & mask
        combination = 1 << i
        while value:
            top = value.bit_length() - 1
            if top not in pivots:
                pivots[top] = (value, combination)
                break
            value ^= pivots[top][0]
            combination ^= pivots[top][1]
        else:
            kernel.append(combination)
    goal = (base ^ target) & mask
    patch = 0
    while goal:
        top = goal.bit_length() - 1
        if top not in pivots:
            return None
        goal ^= pivots[top][0]
        patch ^= pivots[top][1]
    for i, vector in enumerate(kernel):
        if (pick >> (i % 32)) & 1 ^ (i == 0):
            patch ^= vector
    return patch


# fingerprint table

class Table:
    def __init__(self):
        self.buckets = [[[None] * WAYS for _ in range(BUCKETS)] for _ in range(TABLE_BANKS)]
        self.next_reference = 0

    def allocate(self):
        reference = self.next_reference
        self.next_reference = (self.next_reference + 1) & REF_MASK
        return reference

    def probe(self, fp, dedup_disable=False):
        """Returns (hit, reference). A miss inserts the entry with a new reference.

        With dedup_disable every probe is a miss, and a matching way stays unless it is the victim.
        """
        ways = self.buckets[fp_bank(fp)][fp_bucket(fp)]
        tag = fp_tag(fp)
        for entry in ways:
            if entry is not None and entry[0] == tag and not dedup_disable:
                return True, entry[1]
        victim = next((w for w in range(WAYS) if ways[w] is None), None)
        if victim is None:
            victim = max(range(WAYS), key=lambda w: (ways[w][2], -w))
        for w in range(WAYS):
            if w != victim and ways[w] is not None:
                ways[w] = (ways[w][0], ways[w][1], min(ways[w][2] + 1, 15))
        reference = self.allocate()
        ways[victim] = (tag, reference, 1)
        return False, reference

    def ages(self, fp):
        return [None if e is None else e[2] for e in self.buckets[fp_bank(fp)][fp_bucket(fp)]]


# combining, ordering and commit

class Chunk:
    def __init__(self, lba, stream):
        self.lba = lba
        self.stream = stream
        self.sectors = [None] * 8
        self.sequence = None
        self.kind = None
        self.reference = None
        self.fp = None

    @property
    def mask(self):
        return sum(1 << s for s in range(8) if self.sectors[s] is not None)

    def data(self):
        return b"".join(self.sectors[s] for s in range(8) if self.sectors[s] is not None)


class Engine:
    """Untimed model of the engine's function.

    Sectors are written with write(); open chunks close when full, by time-out (timeout()) or
    by the slot rule. Closed chunks are hashed and probed in close order by process(), which
    returns the egress chunks. verify() answers a verify chunk, and commits() drains the
    descriptors that are allowed to leave, one LBA at a time in sequence order.

    CONTROL is kept on the ring side and copied to the engine by send_configuration(), which
    a write does at once. A ring reset clears the ring side and leaves the engine's copy.
    """

    def __init__(self):
        self.table = Table()
        self.open = []
        self.closed = deque()
        self.sequence = 0
        self.in_flight = []
        self.waiting = {}
        self.descriptors = []
        self.counters = {"unique": 0, "reference": 0, "partial": 0, "verify_fail": 0}
        self.control = 0
        self.engine_control = 0

    def write_register(self, address, value):
        if address == ADDRESS_CONTROL:
            self.control = value & 1
            self.send_configuration()

    def read_register(self, address):
        if address == ADDRESS_CONTROL:
            return self.control
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]] & 0xFFFFFFFF
        return 0

    def send_configuration(self):
        self.engine_control = self.control

    def ring_reset(self):
        self.control = 0

    def write(self, sector_lba, stream, data):
        lba, sector = sector_lba >> 3, sector_lba & 7
        chunk = next((c for c in self.open if c.lba == lba), None)
        if chunk is None:
            if len(self.open) + len(self.in_flight_slots()) >= SLOTS:
                if len(self.open) == SLOTS:
                    self._close(self.open[0], partial=True)
                else:
                    return False
            chunk = Chunk(lba, stream)
            self.open.append(chunk)
        chunk.sectors[sector] = data
        if chunk.mask == 0xFF:
            self._close(chunk, partial=False)
        return True

    def in_flight_slots(self):
        return [c for c in self.in_flight if not getattr(c, "sent", False)]

    def timeout(self, lba):
        chunk = next((c for c in self.open if c.lba == lba), None)
        if chunk is not None:
            self._close(chunk, partial=True)

    def _close(self, chunk, partial):
        self.open.remove(chunk)
        chunk.sequence = self.sequence
        self.sequence += 1
        chunk.kind = KIND_PARTIAL if partial else None
        self.in_flight.append(chunk)
        self.closed.append(chunk)

    def process(self):
        egress = []
        while self.closed:
            chunk = self.closed.popleft()
            if chunk.kind == KIND_PARTIAL:
                chunk.reference = self.table.allocate()
            else:
                chunk.fp = fingerprint(chunk.data())
                hit, chunk.reference = self.table.probe(chunk.fp, bool(self.engine_control & 1))
                chunk.kind = KIND_VERIFY if hit else KIND_UNIQUE
            chunk.sent = True
            egress.append(chunk)
            if chunk.kind == KIND_VERIFY:
                self.waiting[chunk.sequence] = chunk
            else:
                chunk.commit = (COMMIT_PARTIAL if chunk.kind == KIND_PARTIAL else COMMIT_UNIQUE, chunk.reference, False)
        return egress

    def verify(self, chunk, match=None, timed_out=False):
        del self.waiting[chunk.sequence]
        if timed_out:
            chunk.commit = (COMMIT_UNIQUE, self.table.allocate(), True)
        elif match:
            chunk.commit = (COMMIT_REFERENCE, chunk.reference, False)
        else:
            self.counters["verify_fail"] += 1
            chunk.commit = (COMMIT_UNIQUE, self.table.allocate(), False)

    def commits(self):
        """Commit every ready chunk that has no older uncommitted chunk of its LBA."""
        out = []
        progress = True
        while progress:
            progress = False
            for chunk in list(self.in_flight):
                if not hasattr(chunk, "commit"):
                    continue
                older = [c for c in self.in_flight if c.lba == chunk.lba and c.sequence < chunk.sequence]
                if older:
                    continue
                self.in_flight.remove(chunk)
                kind, reference, timed_out = chunk.commit
                self.counters[["unique", "reference", "partial"][kind]] += 1
                out.append({"lba": chunk.lba, "mask": chunk.mask, "stream": chunk.stream, "kind": kind,
                            "reference": reference, "timed_out": timed_out, "sequence": chunk.sequence})
                progress = True
        self.descriptors += out
        return out


# self test

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name} {detail}")


def full_chunk(engine, lba, keys, stream=0, patch=0):
    for s in range(8):
        engine.write((lba << 3) | s, stream, sector_bytes(keys[s], patch if s == 7 else 0))


def self_test():
    tally = Tally()
    print("model: CRC check values")
    tally.check("CRC-64/XZ check", crc64_xz(b"123456789") == 0x995DC9BBDF1939FA, hex(crc64_xz(b"123456789")))
    tally.check("CRC-32C check", crc32c(b"123456789") == 0xE3069283, hex(crc32c(b"123456789")))

    print("model: fingerprint fields and patches")
    keys = [mix32(i + 1) for i in range(8)]
    base = fingerprint(chunk_bytes(keys))
    tally.check("fingerprint is 96 bits", base < (1 << 96))
    patch = 0x0123456789ABCDEF
    tally.check("patch effect is affine", fingerprint(chunk_bytes(keys, patch)) == base ^ patch_effect(patch))
    bank7 = solve_patch(base, 7, 0x7)
    tally.check("patch steers the table bank", fp_bank(fingerprint(chunk_bytes(keys, bank7))) == 7)
    alias = solve_patch(base, base, (1 << 43) - 1, 0x1234)
    fp_alias = fingerprint(chunk_bytes(keys, alias))
    tally.check("alias agrees in bits 42:0 only", alias and fp_alias & ((1 << 43) - 1) == base & ((1 << 43) - 1)
                and fp_alias != base)

    print("model: unique chunks and duplicates")
    engine = Engine()
    full_chunk(engine, 100, keys)
    full_chunk(engine, 200, keys)
    egress = engine.process()
    tally.check("first copy is unique", egress[0].kind == KIND_UNIQUE and egress[0].reference == 0)
    tally.check("second copy is a verify hit", egress[1].kind == KIND_VERIFY and egress[1].reference == 0)
    engine.verify(egress[1], match=True)
    d = engine.commits()
    tally.check("reference commit names the stored reference", [x["kind"] for x in d] == [0, 1] and d[1]["reference"] == 0)

    print("model: R6 and R7, aliased fingerprint fails its verify")
    full_chunk(engine, 300, keys, patch=alias)
    egress = engine.process()
    tally.check("alias hits", egress[0].kind == KIND_VERIFY and egress[0].reference == 0)
    engine.verify(egress[0], match=False)
    d = engine.commits()
    tally.check("failed verify commits unique with a fresh reference", d[0]["kind"] == 0 and d[0]["reference"] == 1)

    print("model: rewrites and per-LBA order (R4)")
    engine = Engine()
    zeros = [0] * 8
    other = [mix32(100 + i) for i in range(8)]
    full_chunk(engine, 10, zeros)
    full_chunk(engine, 11, zeros)
    full_chunk(engine, 11, other)
    egress = engine.process()
    d = engine.commits()
    tally.check("C2 waits behind C1's verify", [x["lba"] for x in d] == [10])
    engine.verify(egress[1], match=True)
    d = engine.commits()
    tally.check("C1 then C2", [(x["lba"], x["kind"]) for x in d] == [(11, 1), (11, 0)])
    engine = Engine()
    for s, key in [(0, 1), (1, 2), (1, 3), (2, 4), (3, 5), (4, 6), (5, 7), (6, 8), (7, 9)]:
        engine.write((20 << 3) | s, 0, sector_bytes(key))
    egress = engine.process()
    tally.check("rewrite while combining replaces the sector", egress[0].sectors[1] == sector_bytes(3))

    print("model: time-out and slot rule")
    engine = Engine()
    engine.write((30 << 3) | 0, 0, sector_bytes(1))
    engine.write((30 << 3) | 5, 0, sector_bytes(2))
    engine.timeout(30)
    egress = engine.process()
    d = engine.commits()
    tally.check("time-out gives a partial chunk", d[0]["kind"] == COMMIT_PARTIAL and d[0]["mask"] == 0x21)
    engine = Engine()
    for i in range(16):
        engine.write(((40 + i) << 3) | 1, i, sector_bytes(i + 1))
    engine.write((60 << 3) | 1, 16, sector_bytes(99))
    egress = engine.process()
    tally.check("17th chunk flushes the oldest open one", len(egress) == 1 and egress[0].lba == 40)

    print("model: eviction by age")
    table = Table()
    fps = []
    for i in range(6):
        k = [mix32(1000 * i + s) for s in range(8)]
        fp = fingerprint(chunk_bytes(k))
        fps.append(fp if i == 0 else fingerprint(chunk_bytes(k, solve_patch(fp, fps[0], 0x7FF, i))))
    for fp in fps:
        table.probe(fp)
    tally.check("ages after two evictions", table.ages(fps[0]) == [2, 1, 4, 3], str(table.ages(fps[0])))
    hits = [table.probe(fp)[0] for fp in (fps[0], fps[3], fps[5])]
    tally.check("evicted entry misses, others hit", hits == [False, True, True], str(hits))

    print("model: CONTROL register")
    engine = Engine()
    tally.check("CONTROL reads 0 after reset", engine.read_register(ADDRESS_CONTROL) == 0)
    engine.write_register(ADDRESS_CONTROL, 0xFFFFFFFF)
    tally.check("CONTROL keeps bit 0 only", engine.read_register(ADDRESS_CONTROL) == 1)
    engine.write_register(ADDRESS_CONTROL, 0xFFFFFFFE)
    tally.check("CONTROL clears bit 0", engine.read_register(ADDRESS_CONTROL) == 0)

    print("model: dedup_disable forces misses")
    engine = Engine()
    full_chunk(engine, 100, keys)
    egress = engine.process()
    engine.write_register(ADDRESS_CONTROL, 1)
    full_chunk(engine, 200, keys)
    egress += engine.process()
    tally.check("duplicate leaves as unique", egress[1].kind == KIND_UNIQUE, str(egress[1].kind))
    tally.check("forced miss takes a fresh reference", egress[1].reference == 1, str(egress[1].reference))
    tally.check("no verify is awaited", not engine.waiting)
    tally.check("forced miss inserts a second entry", engine.table.ages(base) == [2, 1, None, None],
                str(engine.table.ages(base)))
    d = engine.commits()
    tally.check("both descriptors are unique", [(x["kind"], x["reference"]) for x in d] == [(0, 0), (0, 1)])
    tally.check("UNIQUE_COUNT counts the forced miss", engine.read_register(ADDRESS_UNIQUE_COUNT) == 2
                and engine.read_register(ADDRESS_REFERENCE_COUNT) == 0)
    engine.write_register(ADDRESS_CONTROL, 0)
    full_chunk(engine, 300, keys)
    egress = engine.process()
    tally.check("clearing the bit restores hits", egress[0].kind == KIND_VERIFY and egress[0].reference == 0)

    print("model: verify in flight when dedup_disable is set")
    engine = Engine()
    full_chunk(engine, 100, keys)
    full_chunk(engine, 200, keys)
    egress = engine.process()
    engine.write_register(ADDRESS_CONTROL, 1)
    full_chunk(engine, 300, keys)
    egress += engine.process()
    tally.check("later copy is unique", egress[2].kind == KIND_UNIQUE and egress[2].reference == 1)
    engine.verify(egress[1], match=True)
    d = engine.commits()
    tally.check("verify chunk still commits as a reference",
                [(x["lba"], x["kind"], x["reference"]) for x in d] == [(100, 0, 0), (200, 1, 0), (300, 0, 1)],
                str(d))

    print("model: several matching ways after dedup_disable")
    engine = Engine()
    engine.write_register(ADDRESS_CONTROL, 1)
    for lba in range(6):
        full_chunk(engine, 400 + lba, keys)
    egress = engine.process()
    tally.check("six forced misses", [c.reference for c in egress] == list(range(6)))
    tally.check("ages after two evictions of one tag", engine.table.ages(base) == [2, 1, 4, 3],
                str(engine.table.ages(base)))
    engine.write_register(ADDRESS_CONTROL, 0)
    full_chunk(engine, 410, keys)
    egress = engine.process()
    tally.check("hit takes the lowest matching way", egress[0].kind == KIND_VERIFY and egress[0].reference == 4,
                f"kind {egress[0].kind} reference {egress[0].reference}")

    print("model: ring reset with dedup_disable set")
    engine = Engine()
    full_chunk(engine, 100, keys)
    engine.write_register(ADDRESS_CONTROL, 1)
    engine.ring_reset()
    tally.check("CONTROL reads 0 after the ring reset", engine.read_register(ADDRESS_CONTROL) == 0)
    full_chunk(engine, 200, keys)
    egress = engine.process()
    tally.check("engine keeps the old bit until the resend", [c.kind for c in egress] == [KIND_UNIQUE, KIND_UNIQUE])
    engine.send_configuration()
    full_chunk(engine, 300, keys)
    egress = engine.process()
    tally.check("resend clears the bit in the engine", egress[0].kind == KIND_VERIFY and egress[0].reference == 0)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return tally.failed == 0


def check_log(paths):
    """Recompute every FINGERPRINT line a bench log printed."""
    tally = Tally()
    pattern = re.compile(r"FINGERPRINT (\S+) keys=(\S+) patch=([0-9a-f]+) fp=([0-9a-f]+) bank=(\d+) bucket=(\d+)")
    for path in paths:
        print(f"model: fingerprints printed in {path}")
        found = 0
        with open(path) as log:
            for line in log:
                m = pattern.search(line)
                if not m:
                    continue
                found += 1
                keys = [int(k, 16) for k in m.group(2).split(",")]
                fp = fingerprint(chunk_bytes(keys, int(m.group(3), 16)))
                tally.check(f"{m.group(1)} fingerprint", fp == int(m.group(4), 16), f"model {fp:024x}")
                tally.check(f"{m.group(1)} bank and bucket",
                            (fp_bank(fp), fp_bucket(fp)) == (int(m.group(5)), int(m.group(6))))
        tally.check(f"{path} has fingerprints", found > 0)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser(description="kudu-dde reference model")
    parser.add_argument("--check-log", nargs="+", metavar="LOG", help="recompute fingerprints printed by the testbench")
    args = parser.parse_args()
    ok = check_log(args.check_log) if args.check_log else self_test()
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
