#!/usr/bin/env python3
"""Write the extrapolator sweep and the cache command stream for the unit bench."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pst_model.cache import Cache, Entry, is_old  # noqa: E402
from pst_model.extrap import AGE_LIMIT, IDENTITY_U, extrapolate, pack_matrix  # noqa: E402

MASK24 = (1 << 24) - 1


# extrapolator sweep

def extrap_record(u, d, t_last, time, valid, stale, scale):
    result = extrapolate(u, d, t_last << 8, valid, stale, time, scale)
    fields = [
        (u, 64), (d, 64), (t_last, 24), (time, 24), (int(valid), 1), (int(stale), 1), (scale, 4),
        (result["age"], 23), (result["u_raw"], 64), (result["u_ext"], 64),
    ]
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


def norm_sweep():
    """n from 0.25 to 4: raise aI, then aQ, bI and bQ to full scale in turn."""
    parts = [0, 0, 0, 0]
    for k in range(4):
        for value in range(8192 if k == 0 else 0, 1 << 14):
            parts[k] = value
            yield pack_matrix(parts)
        parts[k] = (1 << 14) - 1


def extrap_vectors(generator):
    records = []
    for u in norm_sweep():
        records.append(extrap_record(u, 0, 0, 0, True, False, 0))
    for u in norm_sweep():
        negated = pack_matrix([-((u >> (16 * k)) & 0xFFFF) for k in range(4)])
        records.append(extrap_record(negated, 0, 0, 0, True, False, 0))

    # n below 0.25 down to one LSB, and zero: each part alone with either
    # sign, then random small entries
    for value in range(8192):
        for k in range(4):
            parts = [0, 0, 0, 0]
            parts[k] = value if k % 2 == 0 else -value
            records.append(extrap_record(pack_matrix(parts), 0, 0, 0, True, False, 0))
    for _ in range(20000):
        bits = generator.randint(1, 13)
        u = pack_matrix([generator.randint(-(1 << bits) + 1, (1 << bits) - 1) for _ in range(4)])
        records.append(extrap_record(u, 0, 0, 0, True, False, 0))

    # ages around the reduction and saturation limits
    for age in (0, 1, 65535, 65536, 65537, 131071, 131072, AGE_LIMIT - 1, AGE_LIMIT,
                AGE_LIMIT + 1, MASK24, 1 << 23):
        for d in (0x7FFF_8000_0001_FFFF, 0x0001_0001_0001_0001, 0x8000_7FFF_8000_7FFF):
            for scale in (0, 4, 15):
                t_last = generator.getrandbits(24)
                records.append(extrap_record(IDENTITY_U, d, t_last, (t_last + age) & MASK24, True, False, scale))
                records.append(extrap_record(IDENTITY_U, d, t_last, (t_last + age) & MASK24, True, True, scale))
                records.append(extrap_record(IDENTITY_U, d, t_last, (t_last + age) & MASK24, False, False, scale))

    # random entries
    for _ in range(40000):
        spread = generator.choice((16, 12, 8, 4))
        u = pack_matrix([generator.randint(-(1 << 15), (1 << 15) - 1) >> generator.randint(0, 3) for _ in range(4)])
        d = pack_matrix([generator.randint(-(1 << 15), (1 << 15) - 1) >> generator.randint(0, spread) for _ in range(4)])
        t_last = generator.getrandbits(24)
        age = generator.choice((generator.getrandbits(8), generator.getrandbits(16), generator.getrandbits(22),
                                generator.getrandbits(24)))
        valid = generator.random() < 0.9
        stale = generator.random() < 0.1
        records.append(extrap_record(u, d, t_last, (t_last + age) & MASK24, valid, stale, generator.randint(0, 15)))
    return records


# cache command stream

OP = {"grant": 1, "context": 2, "writeback": 3, "packet_read": 4, "packet_write": 5, "quarter": 6,
      "idle": 7, "reset": 8, "wait": 9, "case": 10, "end": 11, "scale": 12, "cover": 13}
COVER = {"grant forward": 0, "context forward": 1, "scrub buffered": 2, "clear over mark": 3,
         "accept waits": 4, "after reset": 5, "load beside mark": 6}
UNITS_PER_SECOND = 1e9 / 819.2


class Stream:
    """Commands for the bench with the values the model expects.

    Commands flagged together share one cycle. Reads in that cycle see the
    cache before the writes accepted in it.
    """

    def __init__(self):
        self.records = []
        self.cache = Cache(seed=11)
        self.scale = 4
        self.deferred = []

    def _emit(self, op, together=False, immediate=False, source=0, field=0, default=False, quarter=0,
              count=0, time=0, u=0, d=0, tq=0, scale=0, expect=None, name=""):
        expect = expect or {}
        words = [0] * 12
        words[0] = (OP[op] | int(together) << 8 | int(immediate) << 9 | source << 16 | field << 26
                    | int(default) << 28 | quarter << 30 | count << 32)
        words[1] = time & MASK24
        words[2] = u
        words[3] = d
        words[4] = tq | scale << 32
        words[5] = expect.get("matrix", 0)
        words[6] = expect.get("u_last", 0)
        words[7] = expect.get("d", 0)
        words[8] = expect.get("u_raw", 0)
        words[9] = (expect.get("tq", 0) | int(expect.get("valid", 0)) << 32 | int(expect.get("stale", 0)) << 33
                    | expect.get("age", 0) << 40)
        text = name.encode()[:16].ljust(16, b"\0")
        words[10] = int.from_bytes(text[:8], "little")
        words[11] = int.from_bytes(text[8:], "little")
        record = 0
        for index, word in enumerate(words):
            record |= (word & ((1 << 64) - 1)) << (64 * index)
        self.records.append(record)
        if not together:
            for write in self.deferred:
                write()
            self.deferred = []

    def case(self, name):
        self._emit("case", name=name)

    def grant(self, source, time, together=False):
        entry = self.cache.read(source)
        result = extrapolate(entry.u, entry.d, entry.tq, entry.entry_valid, entry.stale, time, self.scale)
        self._emit("grant", together, source=source, time=time, expect={"matrix": result["u_ext"]})

    def context(self, source, time, default=False, together=False, immediate=False):
        entry = self.cache.read(source)
        if default:
            entry = Entry(IDENTITY_U, 0, 0, False, False)
        result = extrapolate(entry.u, entry.d, entry.tq, entry.entry_valid, entry.stale, time, self.scale)
        expect = {"matrix": result["u_ext"], "u_last": entry.u, "d": entry.d, "u_raw": result["u_raw"],
                  "tq": entry.tq, "valid": entry.entry_valid, "age": result["age"]}
        self._emit("context", together, immediate, source=source, time=time, default=default, expect=expect)

    def writeback(self, source, u, d, tq, together=False, immediate=False):
        self.deferred.append(lambda: self.cache.write_entry(source, u, d, tq))
        self._emit("writeback", together, immediate, source=source, u=u, d=d, tq=tq)

    def packet_read(self, source, field, together=False, immediate=False):
        data, valid, stale = self.cache.packet_read(source, field)
        self._emit("packet_read", together, immediate, source=source, field=field,
                   expect={"matrix": data, "valid": valid, "stale": stale})

    def packet_write(self, source, field, data, together=False, immediate=False):
        self.deferred.append(lambda: self.cache.packet_write(source, field, data))
        self._emit("packet_write", together, immediate, source=source, field=field, u=data)

    def quarter(self, value, together=False):
        self.cache.scrub(value)
        self._emit("quarter", together, quarter=value)

    def idle(self, cycles):
        self._emit("idle", count=cycles)

    def reset(self, cycles):
        self.cache.reset()
        self._emit("reset", count=cycles)

    def wait(self):
        self._emit("wait")

    def set_scale(self, scale):
        self.scale = scale
        self._emit("scale", scale=scale)

    def cover(self, what):
        self._emit("cover", count=COVER[what], name=what)

    def end(self):
        self._emit("end")


def random_entry(generator):
    u = pack_matrix([generator.randint(-(1 << 14), 1 << 14) for _ in range(4)])
    d = pack_matrix([generator.randint(-(1 << 15), (1 << 15) - 1) >> generator.randint(0, 12) for _ in range(4)])
    tq = generator.getrandbits(32)
    return u, d, tq


def cache_commands(generator):
    stream = Stream()
    written = {}

    def write(source, u, d, tq, **flags):
        stream.writeback(source, u, d, tq, **flags)
        written[source] = (u, d, tq)

    # DR-03: an entry the old sweep would reach last, read in the first cycle after reset
    stream.case("reset_first")
    stream.reset(40)
    stream.wait()
    write(1023, 0x7FFF_8001_1234_5678, 0x0123_4567_89AB_CDEF, 0xFFFF_FFFF)
    write(1020, 0x1111_2222_3333_4444, 0x5555_6666_7777_8888, 0x9999_AAAA)
    stream.wait()
    stream.grant(1023, 0x10)
    stream.packet_read(1020, 1)
    stream.wait()
    stream.reset(36)
    stream.grant(1023, 0x123456, together=True)
    stream.packet_read(1020, 0)
    stream.grant(1020, 0x123456)
    stream.wait()
    stream.reset(36)
    stream.packet_read(1023, 2, immediate=True)
    stream.wait()
    stream.cover("after reset")
    written.clear()

    # grants back to back, every entry read exactly 11 stages after its grant
    for scale in (4, 0, 15):
        stream.case(f"grants_scale{scale}")
        stream.set_scale(scale)
        sources = generator.sample(range(1024), 48)
        for source in sources:
            write(source, *random_entry(generator))
            if generator.random() < 0.3:
                stream.wait()
        stream.wait()
        for source in sources + generator.sample(range(1024), 16):
            stream.grant(source, generator.getrandbits(24))
        stream.wait()

    # DR-04: unitary U drifted by 1 and 1.41 rad renormalized
    stream.case("large_drift")
    stream.set_scale(4)
    half = round((1 << 14) / 2 ** 0.5)
    for source, angle in ((200, 1.0), (201, 1.41), (202, 3.0)):
        step = round(angle * half * 16 / 1024)
        write(source, pack_matrix([half, half, 0, 0]), pack_matrix([0, 0, step, step]), 5000 << 8)
    stream.wait()
    for source in (200, 201, 202):
        stream.grant(source, 5000 + 1024)
        stream.grant(source, 5000 + 4096)
    stream.wait()

    # write-back forwarded to a grant and a burst context
    stream.case("forwarding")
    stream.set_scale(4)
    x, y = 333, 334
    write(x, *random_entry(generator))
    write(y, *random_entry(generator))
    stream.wait()
    stream.grant(y, 1000, together=True)
    write(x, *random_entry(generator), immediate=True)
    stream.grant(x, 2000)
    stream.context(x, 3000, immediate=True)
    stream.grant(x, 4000)
    stream.wait()
    stream.grant(x, 5000, together=True)
    write(x, *random_entry(generator), immediate=True)
    stream.context(x, 6000, immediate=True)
    stream.wait()
    stream.cover("grant forward")
    stream.cover("context forward")

    # burst contexts: from memory, after a grant, default, invalid
    stream.case("contexts")
    stream.context(x, 7000)
    stream.wait()
    stream.grant(y, 7100, together=True)
    stream.context(y, 7200)
    stream.wait()
    stream.context(x, 7300, default=True)
    stream.context(500, 7400)
    stream.wait()

    # packet access to valid and invalid entries
    stream.case("packets")
    for field in range(3):
        stream.packet_read(x, field)
        stream.packet_read(700 + field, field)
    stream.packet_write(701, 1, 0x0001_0002_0003_0004)
    for field in range(3):
        stream.packet_read(701, field)
    stream.grant(701, 99)
    stream.context(701, 99)
    stream.packet_write(702, 2, 0x00FE_DC00 | (1 << 40))
    stream.packet_write(702, 2, 0x0000_0100)
    stream.packet_read(702, 0)
    stream.packet_read(702, 2)
    stream.packet_write(x, 0, 0x0000_0000_0000_4000)
    stream.packet_read(x, 0)
    stream.packet_read(x, 1)
    stream.grant(x, 10000)
    stream.packet_write(703, 0, 0x1234_5678_9ABC_DEF0, together=True)
    stream.grant(703, 1)
    stream.grant(703, 2)
    stream.wait()

    # DR-05: the age wraps, the scrub saturates it
    stream.case("scrub")
    stream.set_scale(4)
    old_time = round(1.00 * UNITS_PER_SECOND) & MASK24
    grant_time = round(15.00 * UNITS_PER_SECOND) & MASK24
    d = pack_matrix([0, 0, 3, -3])
    write(40, IDENTITY_U, d, old_time << 8)
    stream.wait()
    stream.grant(40, grant_time)
    stream.wait()
    # a complete pass first, so that the restart below starts from a known row
    stream.quarter(0)
    stream.wait()
    # old under quarters 1 and 2, fresh under both, old under quarter 2 alone
    old = int(2.5 * (1 << 22))
    fresh = int(0.5 * (1 << 22))
    late = (1 << 24) - 1
    checked = []
    for row in range(0, 256, 9):
        for bank, t_last in enumerate((old, fresh, late, 0)):
            source = 4 * row + bank
            write(source, IDENTITY_U, d, t_last << 8)
            checked.append(source)
    targets = [4 * row + 3 for row in range(60, 120)]
    for source in targets:
        write(source, IDENTITY_U, d, old << 8)
    stream.wait()
    stream.quarter(1)
    stream.idle(40)
    stream.quarter(2)
    stream.idle(30)
    # fresh write-backs meet the scrub of their own row
    for source in targets:
        write(source, IDENTITY_U, d, (2 << 22) << 8, immediate=True)
        stream.idle(2)
    # grants during the scrub, to an entry no case wrote
    unused = min(set(range(1024)) - set(written) - set(checked) - set(targets))
    stream.grant(unused, 3)
    stream.wait()
    for source in checked + targets:
        stream.packet_read(source, 2)
    for source in checked[:8] + [40]:
        stream.grant(source, grant_time)
    stream.wait()
    stream.quarter(3)
    stream.wait()
    for source in checked[:8] + [40]:
        stream.grant(source, grant_time)
        stream.packet_read(source, 2)
    stream.wait()
    stream.cover("scrub buffered")
    stream.cover("clear over mark")

    # A write during a later sweep clears only its own age-saturated bit. The
    # marked entries share their five low address bits with written entries
    # of other groups, and a write-back every third cycle lands writes in the
    # cycles in which the sweep passes the marked groups.
    stream.case("stale_group")
    marked = [32 * group + 5 for group in range(8, 16)]
    others = [32 * group + 5 for group in range(16, 32)]
    for source in marked:
        write(source, IDENTITY_U, d, (1 << 22) << 8)
    for source in others:
        write(source, IDENTITY_U, d, (7 << 21) << 8)
    stream.wait()
    stream.quarter(0)
    stream.wait()
    for source in marked:
        stream.packet_read(source, 2)
    stream.wait()
    stream.quarter(1)
    for step in range(160):
        write(others[step % len(others)], IDENTITY_U, d, (7 << 21) << 8)
        stream.idle(2)
    stream.wait()
    for source in marked + others:
        stream.packet_read(source, 2)
    for source in marked:
        stream.grant(source, (1 << 22) + 100)
    stream.wait()
    stream.cover("load beside mark")

    # requests that find the cache clock stopped wait for the gate
    stream.case("gated_clock")
    stream.idle(50)
    write(900, *random_entry(generator))
    stream.idle(50)
    stream.packet_read(900, 0)
    stream.idle(50)
    stream.context(900, 77)
    stream.wait()
    stream.grant(900, 78)
    stream.wait()
    stream.cover("accept waits")

    # Counterexamples of the cache model check, each replayed at its cycle.
    # A drain waits for a context read, which holds the address of its own row.
    stream.case("model_drain")
    x, y = 41, 45
    write(x, *random_entry(generator))
    write(y, *random_entry(generator))
    stream.wait()
    write(x, *random_entry(generator))
    stream.context(y, 8000, immediate=True)
    stream.grant(y, 8001)
    stream.grant(x, 8002)
    stream.wait()
    stream.packet_read(y, 0)
    stream.packet_read(x, 2)
    stream.wait()

    # a packet write of TQ forwarded to a grant next to U and D from the memory
    stream.case("model_forward")
    write(x, *random_entry(generator))
    stream.wait()
    stream.packet_write(x, 2, 0x0012_3400 | 0x55)
    stream.grant(x, 0x0012_3500)
    stream.context(x, 0x0012_3600, immediate=True)
    stream.wait()

    # A write-back entering in the cycle of the scrub's read of its row is
    # tested with its buffered TQ, and one entering in the cycle of the test
    # ends not age-saturated.
    stream.case("model_scrub")
    stream.set_scale(4)
    quarter = 2
    old = 3 << 22
    fresh = 2 << 22
    assert is_old(quarter, old << 8) and not is_old(quarter, fresh << 8)
    z = 2
    write(z, IDENTITY_U, 0, fresh << 8)
    stream.wait()
    stream.quarter(quarter)
    write(z, IDENTITY_U, 0, old << 8, immediate=True)
    stream.cache.stale[z] = True
    stream.wait()
    stream.packet_read(z, 2)
    stream.grant(z, fresh + 5)
    stream.wait()
    write(z, IDENTITY_U, 0, old << 8)
    stream.wait()
    stream.quarter(quarter)
    stream.idle(1)
    write(z, IDENTITY_U, 0, fresh << 8, immediate=True)
    stream.wait()
    stream.packet_read(z, 2)
    stream.grant(z, fresh + 5)
    stream.wait()

    # a stored entry with a packet write on top
    stream.case("random_mix")
    stream.set_scale(6)
    pool = generator.sample(range(1024), 24)
    for source in pool:
        write(source, *random_entry(generator))
    for _ in range(300):
        source = generator.choice(pool)
        action = generator.random()
        if action < 0.3:
            stream.grant(source, generator.getrandbits(24))
        elif action < 0.5:
            write(source, *random_entry(generator))
        elif action < 0.6:
            stream.context(source, generator.getrandbits(24))
        elif action < 0.8:
            stream.packet_read(source, generator.randrange(3))
        else:
            field = generator.randrange(3)
            stream.packet_write(source, field, random_entry(generator)[field])
    stream.wait()
    stream.end()
    return stream.records


def write_hex(path, records, width):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write(f"{len(records):0{digits}x}\n")
        for record in records:
            handle.write(f"{record:0{digits}x}\n")


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(2026)
    records = extrap_vectors(generator)
    write_hex(out / "extrap.hex", records, 384)
    print(f"extrap.hex: {len(records)} vectors")
    commands = cache_commands(random.Random(7))
    write_hex(out / "cache.hex", commands, 768)
    print(f"cache.hex: {len(commands)} commands")


if __name__ == "__main__":
    main()
