#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : stimulus and expected output for the gfr testbench
# ============================================================================

"""Writes tests/cases/<run>_*.mem for every run of tb/gfr_tb.sv, and the
traffic of tests/reset_sequence, which has no script.

Usage: python3 tests/cases/gen_cases.py [run ...]

Every frame is built from its parts, parsed again by the reference model and
compared with what was built, so the model and the builders check each other.
"""

import os
import random
import re
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import gfr_model as gm  # noqa: E402
from frames import ethernet, ipv4, ipv6, fragments, udp, gtpu, extension, pdu_session, with_checksum  # noqa: E402

# ----------------------------------------------------------------------------
# Script operations (decoded by tb/gfr_tb.sv)
# ----------------------------------------------------------------------------
OP_END = 0
OP_CP = 1
OP_GUARD = 2
OP_SEND = 3
OP_WAIT_SENT = 4
OP_DRAIN = 5
OP_WRITE = 6
OP_READ = 7
OP_TALLY = 8
OP_POLL = 9
OP_WAIT_NS = 10
OP_RATE = 11
OP_RESET = 12
OP_AFTER = 13
OP_DUE = 14
OP_FIG_RATE = 15
OP_FIG_STATUS = 16
OP_FIG_REASM = 17
OP_SNAPSHOT = 18
OP_REC_RANGE = 19
OP_SWEEP_CP = 20
OP_SWEEP_REG = 21
OP_RANGE = 22
OP_THROUGHPUT = 23
OP_NO_ACCEPT = 24
OP_BACKLOG = 25
OP_SCAN = 26

MODE_SATURATE = 0
MODE_GAPS = 1
MODE_WORD_RATE = 2
MODE_LINE = 3
MODE_WIRE = 4
MODE_LATE = 5

RESET_CORE = 1
RESET_CP = 2
RESET_REG = 4

RESET_AT_ONCE = 0
RESET_MID_PACKET = 1
RESET_RANDOM = 2
RESET_OPEN_OUTPUT = 3
RESET_FIRST_BEAT = 4
RESET_LAST_BEAT = 5
RESET_CP_EVENT = 6

KIND_FREE = 1
KIND_RACE = 2
KIND_ERR = 4
KIND_EITHER = 8
KIND_TIMED = 16
KIND_DEFERRED = 32

NONE16 = 0xFFFF
UNIT = 256

# Mean event gap under which the specification rules out rejections (25 core cycles in R400)
EVENT_GAP_NS = 22


def contexts_of_top():
    """REASM_CONTEXTS as the top level sets it."""
    text = open(os.path.join(ROOT, "rtl", "gfr.v")).read()
    found = re.search(r"parameter\s+REASM_CONTEXTS\s*=\s*(\d+)", text)
    return int(found.group(1)) if found else 16


CONTEXTS = contexts_of_top()


# ----------------------------------------------------------------------------
# Case: frames, events, expected packets and script of one run
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = gm.Model(CONTEXTS)
        self.frames = []
        self.packets = []
        self.events = []
        self.ops = []
        self.release = 0

    # Frames and the packets they make
    def send(self, seg, frame, err=0, expect=None, kind=0, alt=None, race=0, timed=None, deferred=None):
        index = len(self.frames)
        self.frames.append((bytes(frame), err, seg))
        out = self.model.frame(frame, err, src=index)
        if expect is not None:
            expect(out)
        for packet in out:
            self.expect(seg, packet, kind, alt, race, timed, deferred)
        return index, out

    def expect(self, seg, packet, kind=0, alt=None, race=0, timed=None, deferred=None):
        if packet.free:
            kind |= KIND_FREE
        if packet.err:
            kind |= KIND_ERR
        if timed is not None:
            kind |= KIND_TIMED
        if deferred is not None:
            kind |= KIND_DEFERRED
            race = deferred
        self.packets.append(dict(seg=seg, packet=packet, kind=kind, alt=alt if alt is not None else packet.tuser(),
                                 race=race, timed=timed or (0, 0, 0)))

    def expire(self, seg, timed=None, deferred=None):
        """Every open datagram times out; its pieces are expected piece by piece."""
        src = len(self.frames) - 1
        for packet in self.model.expire(src=src):
            self.expect(seg, packet, timed=timed, deferred=deferred)

    # Control-plane events
    def event(self, seg, op, teid, sub, apply=True):
        word = (op << 124) | ((sub & 0x3FF) << 32) | (teid & 0xFFFFFFFF)
        self.events.append((seg, word))
        if apply:
            self.model.event(word)
        return len(self.events) - 1

    def create(self, seg, teid, sub, apply=True):
        return self.event(seg, gm.OP_CREATE, teid, sub, apply)

    # Script
    def op(self, code, a=0, b=0, c=0, d=0, e=0):
        self.ops.append((code, a, b, c, d, e))

    def load(self, seg, counter="CREATE_OK", gap=0):
        """Send the events of seg and wait until the engine has applied them."""
        self.op(OP_CP, seg, gap)
        self.op(OP_GUARD, 30)
        self.op(OP_POLL, 0, gm.COUNTERS[counter], self.model.counters[counter], 0xFFFFFFFF, 2000)
        self.model.table.relocate()

    def run_traffic(self, seg, mode=MODE_SATURATE, idle=64, measure=0):
        self.op(OP_SEND, seg, mode, measure)
        self.op(OP_WAIT_SENT)
        self.op(OP_DRAIN, idle)

    def read(self, addr, value, mask=0xFFFFFFFF, alt=None):
        self.op(OP_READ, 1 if alt is not None else 0, addr, value, mask, alt or 0)

    def check_counters(self, skip=()):
        self.op(OP_WAIT_NS, 1000)
        for name, addr in gm.COUNTERS.items():
            if name not in skip:
                self.read(addr, self.model.counters[name])

    def check_records(self, subs):
        for sub in subs:
            value = self.model.record(sub)
            self.read(gm.REG_REC_BASE + 8 * sub, value & 0xFFFFFFFF)
            self.read(gm.REG_REC_BASE + 8 * sub + 4, value >> 32)

    def check_status(self, stash=True):
        mask = 0xFFFFFFFF if stash else 0xFFFF0000
        self.read(gm.REG_STATUS, self.model.status(), mask)

    def switch(self, leg):
        """Rate switch with traffic paused, as software does it."""
        self.op(OP_WRITE, 0, gm.REG_RATE_SEL, leg)
        self.op(OP_POLL, 0, gm.REG_RATE_SEL, leg | (leg << 1) | 8, 0xF, 400)
        self.op(OP_RATE, leg)
        self.op(OP_WRITE, 0, gm.REG_RESUME, 1)
        self.op(OP_POLL, 0, gm.REG_RATE_SEL, leg | (leg << 1), 0xF, 100)

    # Output files
    def write(self, folder):
        stem = os.path.join(folder, self.name)
        head = "// generated by tests/cases/gen_cases.py, do not edit\n"
        scripted = bool(self.ops)
        if scripted:
            self.op(OP_END)

        beats, table = [], []
        for seg, frame_info in zip((f[2] for f in self.frames), self.frames):
            frame, err, _ = frame_info
            chunks = [frame[k:k + 64] for k in range(0, len(frame), 64)]
            table.append((seg, len(chunks), len(beats)))
            for k, chunk in enumerate(chunks):
                last = k == len(chunks) - 1
                control = (1 if last else 0) | (2 if last and err else 0)
                beats.append((control, (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
        with open(stem + "_in.mem", "w") as out:
            out.write(head)
            for control, keep, data in beats:
                out.write(f"{control:02x}{keep:016x}{data:0128x}\n")
        with open(stem + "_frm.mem", "w") as out:
            out.write(head)
            for seg, count, first in table:
                out.write(f"{seg:04x}{count:04x}{first:08x}\n")
            out.write(f"{0xFFFF:04x}{0:04x}{0:08x}\n")

        expected_beats = []
        with open(stem + "_pkt.mem", "w") as out:
            out.write(head)
            for entry in self.packets:
                packet = entry["packet"]
                data = packet.data
                chunks = [data[k:k + 64] for k in range(0, len(data), 64)]
                first = len(expected_beats)
                for chunk in chunks:
                    expected_beats.append(((1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
                ref, low, high = entry["timed"]
                fields = [(high, 32), (low, 32), (ref, 16), (entry["seg"], 16), (entry["race"], 16),
                          (entry["kind"], 8), (packet.seq, 8), (packet.grp, 16), (packet.src, 16),
                          (len(chunks), 16), (first, 32), (entry["alt"], 64), (entry.get("tuser", packet.tuser()), 64)]
                out.write(pack(fields) + "\n")
            out.write(pack([(0, 32), (0, 32), (0, 16), (0xFFFF, 16), (0, 16), (0, 8), (0, 8), (0, 16), (0, 16),
                            (0, 16), (0, 32), (0, 64), (0, 64)]) + "\n")
        with open(stem + "_out.mem", "w") as out:
            out.write(head)
            for keep, data in expected_beats:
                out.write(f"{keep:016x}{data:0128x}\n")
        with open(stem + "_cp.mem", "w") as out:
            out.write(head)
            for seg, word in self.events:
                out.write(f"{seg:04x}{0:04x}{word:032x}\n")
            out.write(f"{0xFFFF:04x}{0:04x}{0:032x}\n")
        if scripted:
            with open(stem + "_ops.mem", "w") as out:
                out.write(head)
                for code, a, b, c, d, e in self.ops:
                    out.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}{e:08x}\n")
        return len(self.frames), len(beats), len(self.packets), len(self.events), len(self.ops)


def pack(fields):
    value = 0
    width = 0
    for field, bits in fields:
        assert 0 <= field < (1 << bits), (field, bits)
        value = (value << bits) | field
        width += bits
    return f"{value:0{width // 4}x}"


# ----------------------------------------------------------------------------
# Addresses and tunnels
# ----------------------------------------------------------------------------
def addr4(rng):
    return bytes([10, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)])


def addr6(rng):
    return bytes([0x20, 0x01, 0x0d, 0xb8]) + bytes(rng.randrange(256) for _ in range(12))


def tunnels(rng, count, subs=None, avoid=()):
    chosen = set(avoid)
    table = []
    for index in range(count):
        teid = rng.getrandbits(32)
        while teid in chosen or teid == 0:
            teid = rng.getrandbits(32)
        chosen.add(teid)
        table.append((teid, subs[index] if subs else rng.randrange(1024)))
    return table


def fresh_teid(rng, used):
    teid = rng.getrandbits(32)
    while teid in used or teid == 0:
        teid = rng.getrandbits(32)
    used.add(teid)
    return teid


# ----------------------------------------------------------------------------
# Inner packets
# ----------------------------------------------------------------------------
def inner_ipv4(rng, size, proto=None, ident=None, df=0, options=b""):
    """An inner IPv4 packet of size bytes (at least 28)."""
    proto = proto or rng.choice((17, 6, 1))
    header = 20 + len(options)
    body = bytes(rng.randrange(256) for _ in range(size - header))
    if proto == 17 and len(body) >= 8:
        body = udp(body[8:], rng.randrange(1024, 65536), rng.choice((53, 443, 4500, 8080)))
    return ipv4(body, addr4(rng), addr4(rng), proto, rng.randrange(65536) if ident is None else ident, df=df,
                options=options)


def inner_ipv6(rng, size):
    body = bytes(rng.randrange(256) for _ in range(size - 48))
    src, dst = addr6(rng), addr6(rng)
    return ipv6(udp(body, rng.randrange(1024, 65536), 443, (src, dst)), src, dst)


def inner_raw(rng, size):
    """An unstructured PDU; its first nibble is neither 4 nor 6."""
    body = bytearray(rng.randrange(256) for _ in range(size))
    body[0] = rng.randrange(0x40)
    return bytes(body)


def inner_any(rng, size):
    if size < 28:
        return inner_raw(rng, size)
    choice = rng.random()
    if choice < 0.6:
        return inner_ipv4(rng, size, df=rng.randrange(2))
    if choice < 0.85 and size >= 48:
        return inner_ipv6(rng, size)
    return inner_raw(rng, size)


# ----------------------------------------------------------------------------
# Outer headers
# ----------------------------------------------------------------------------
VLAN_TPIDS = (0x8100, 0x88A8)


def random_vlans(rng, count=None):
    count = rng.choice((0, 0, 1, 2)) if count is None else count
    return [(rng.choice(VLAN_TPIDS), rng.randrange(4096)) for _ in range(count)]


def random_exts(rng, qfi=None):
    exts = []
    for _ in range(rng.randrange(3)):
        kind = rng.choice((0x40, 0x20, 0x81, 0x82))
        size = 2 if kind in (0x40, 0x20) else rng.choice((6, 10))
        exts.append(extension(kind, bytes(rng.randrange(256) for _ in range(size))))
    if qfi is not None:
        exts.insert(rng.randrange(len(exts) + 1), pdu_session(qfi, rng.randrange(2), rng.randrange(16), rng.randrange(4)))
    return exts


def gtp_header_options(rng, qfi):
    """Random optional fields and extension headers carrying qfi (None: no container)."""
    style = rng.randrange(4)
    if qfi is not None or style == 3:
        return dict(seq=rng.randrange(65536), exts=random_exts(rng, qfi))
    if style == 1:
        return dict(seq=rng.randrange(65536))
    if style == 2:
        return dict(npdu=rng.randrange(256))
    return {}


def gpdu(rng, teid, inner, vlans=None, outer6=False, options=b"", gtp=None, udp_src=None):
    """A G-PDU frame carrying inner."""
    gtp = gtp if gtp is not None else {}
    tunnel = gtpu(inner, teid, **gtp)
    sport = udp_src if udp_src is not None else rng.randrange(1024, 65536)
    if outer6:
        src, dst = addr6(rng), addr6(rng)
        packet = ipv6(udp(tunnel, sport, 2152, (src, dst)), src, dst)
        ethertype = 0x86DD
    else:
        packet = ipv4(udp(tunnel, sport, 2152), addr4(rng), addr4(rng), 17, rng.randrange(65536), df=1,
                      options=options)
        ethertype = 0x0800
    return ethernet(packet, ethertype, random_vlans(rng) if vlans is None else vlans)


def min_gpdu(rng, teid, size=14):
    """Smallest G-PDU: Ethernet, IPv4, UDP and GTP-U in one 64-byte beat."""
    return gpdu(rng, teid, inner_raw(rng, size), vlans=[], gtp={})


def outer_fragments(rng, teid, inner, pieces, qfi=None, vlans=None, minimum=48, gtp=None, options=b""):
    """Outer IPv4 fragments of a G-PDU; pieces is a count or the payload size of each."""
    gtp = gtp if gtp is not None else (dict(seq=1, exts=[pdu_session(qfi)]) if qfi is not None else {})
    tunnel = udp(gtpu(inner, teid, **gtp), rng.randrange(1024, 65536), 2152)
    sizes = split(len(tunnel), pieces, rng, minimum) if isinstance(pieces, int) else pieces
    datagram = ipv4(tunnel, addr4(rng), addr4(rng), 17, rng.randrange(65536), options=options)
    vlans = random_vlans(rng) if vlans is None else vlans
    return [ethernet(piece, 0x0800, vlans) for piece in fragments(datagram, sizes)]


def split(total, count, rng, minimum=32):
    """count payload sizes adding to total, every one but the last a multiple of 8."""
    sizes = []
    left = total
    for index in range(count - 1):
        most = left - minimum * (count - 1 - index)
        size = max(minimum, min(most, rng.randrange(minimum, max(minimum + 1, 2 * total // count))))
        size -= size % 8
        sizes.append(size)
        left -= size
    sizes.append(left)
    assert all(size > 0 for size in sizes) and sum(sizes) == total
    return sizes


def inner_datagram(rng, size, options=b""):
    """An inner IPv4 datagram whose header checksum is neither 0x0000 nor 0xFFFF.

    Either value can come out of an incremental update where the other is
    right, so such datagrams are avoided to leave the method open.
    """
    while True:
        datagram = inner_ipv4(rng, size, proto=rng.choice((17, 6)), df=0, options=options)
        if struct.unpack(">H", datagram[10:12])[0] not in (0x0000, 0xFFFF):
            return datagram


def twin_datagram(rng, datagram):
    """Other bytes under the src, dst, identification and protocol of datagram."""
    size = len(datagram)
    src, dst = datagram[12:16], datagram[16:20]
    ident = struct.unpack(">H", datagram[4:6])[0]
    while True:
        body = bytes(rng.randrange(256) for _ in range(size - 20))
        twin = ipv4(body, src, dst, datagram[9], ident)
        if struct.unpack(">H", twin[10:12])[0] not in (0x0000, 0xFFFF):
            return twin


# ----------------------------------------------------------------------------
# Cross-checks of the model against what was built
# ----------------------------------------------------------------------------
def expect_gpdu(inner, teid, qfi=0):
    def check(out):
        assert len(out) == 1, out
        packet = out[0]
        assert packet.data == inner, "inner packet differs"
        assert packet.teid == teid and packet.qfi == qfi, (hex(packet.teid), packet.qfi, qfi)
        assert packet.flags & (gm.HIT | gm.MISS)
    return check


def expect_pass(frame):
    def check(out):
        assert len(out) == 1 and out[0].data == frame and out[0].flags & gm.NOT_GTP, "not passed unchanged"
    return check


def expect_nothing(out):
    assert out == [], "a stored fragment left early"


def expect_whole(datagram, flags, teid=None):
    def check(out):
        assert len(out) == 1, out
        assert out[0].data == datagram, "reassembled datagram differs from the original"
        assert out[0].flags & flags == flags
        assert teid is None or out[0].teid == teid and out[0].flags & gm.HIT, hex(out[0].teid)
    return check


# ----------------------------------------------------------------------------
# Run: workload
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    table = tunnels(rng, 64, [rng.randrange(1024) for _ in range(64)])
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)

    # Smallest G-PDU with an inner IPv4/UDP packet: 78 bytes, two beats, so
    # one beat a cycle is one packet every two cycles.
    for index in range(3000):
        teid = table[index % len(table)][0]
        frame = gpdu(rng, teid, inner_ipv4(rng, 28, proto=17), vlans=[], gtp={})
        assert len(frame) == 78
        case.send(1, frame)
    case.op(OP_SEND, 1, MODE_SATURATE, 200)
    case.op(OP_WAIT_SENT)
    case.op(OP_FIG_RATE, 0, 200, 100)
    case.op(OP_DRAIN, 64)
    case.check_counters()
    case.check_records(sorted({sub for _, sub in table})[:16])
    case.check_status()
    return case


# ----------------------------------------------------------------------------
# Run: mixed traffic of every class
# ----------------------------------------------------------------------------
def case_mixed(name="mixed", seed=202):
    case = Case(name, seed)
    rng = case.rng
    used = set()
    table = tunnels(rng, 40, list(range(100, 140)))
    used |= {teid for teid, _ in table}
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    seg = 1

    def some_gpdu(teid, size, err=0, **extra):
        inner = inner_any(rng, size)
        while True:
            qfi = rng.randrange(64) if rng.random() < 0.5 else None
            frame = gpdu(rng, teid, inner, gtp=gtp_header_options(rng, qfi), **extra)
            if inner[0] >> 4 != 4 or len(frame) - len(inner) + 20 <= gm.HEADER_LIMIT:
                break
        case.send(seg, frame, err, expect=expect_gpdu(inner, teid, qfi or 0))

    # Hits and misses of every header form
    for index in range(160):
        teid = rng.choice(table)[0] if rng.random() < 0.8 else fresh_teid(rng, used)
        size = rng.choice((20, 40, 46, 64, 100, 200, 512, 1000, 1400)) + rng.randrange(8)
        extra = {}
        if index % 7 == 3:
            extra["outer6"] = True
        elif index % 7 == 5:
            extra["options"] = bytes([1, 1, 1, 0] * rng.randrange(1, 4))
        some_gpdu(teid, size, err=1 if index % 23 == 11 else 0, **extra)

        # Not G-PDUs
        if index % 4 == 0:
            frame = not_gtp(rng, index // 4)
            case.send(seg, frame, 1 if index % 36 == 8 else 0, expect=expect_pass(frame))

    # Header end at the limit: 126 bytes of headers is parsed, 130 is passed
    teid = table[0][0]
    inner = inner_ipv6(rng, 80)
    vlan2 = random_vlans(rng, 2)
    long_exts = dict(seq=7, exts=[extension(0x82, bytes(10)), extension(0x82, bytes(10)), pdu_session(9)])
    frame = gpdu(rng, teid, inner, vlans=vlan2, options=bytes([1] * 36), gtp=long_exts)
    assert len(frame) - len(inner) == 126
    case.send(seg, frame, expect=expect_gpdu(inner, teid, 9))
    long_exts["exts"].insert(0, extension(0x40, bytes(2)))
    frame = gpdu(rng, teid, inner, vlans=vlan2, options=bytes([1] * 36), gtp=long_exts)
    assert len(frame) - len(inner) == 130
    case.send(seg, frame, expect=expect_pass(frame))

    # Next type ignored without E, the first of two containers, a length-0 header
    inner = inner_ipv4(rng, 90)
    frame = gpdu(rng, teid, inner, vlans=[], gtp=dict(seq=3, next_type=0x85))
    case.send(seg, frame, expect=expect_gpdu(inner, teid, 0))
    frame = gpdu(rng, teid, inner, vlans=[], gtp=dict(seq=4, exts=[pdu_session(17), pdu_session(33)]))
    case.send(seg, frame, expect=expect_gpdu(inner, teid, 17))
    frame = bytearray(gpdu(rng, teid, inner, vlans=[], gtp=dict(seq=5, exts=[extension(0x40, bytes(2))])))
    frame[14 + 20 + 8 + 12] = 0
    case.send(seg, bytes(frame), expect=expect_pass(bytes(frame)))

    # Inner IPv4 header reaching past byte 127
    inner = inner_ipv4(rng, 120)
    frame = gpdu(rng, teid, inner, vlans=vlan2, options=bytes([1] * 36),
                 gtp=dict(seq=1, exts=[extension(0x82, bytes(10)), pdu_session(2)]))
    assert len(frame) - len(inner) == 114
    case.send(seg, frame, expect=expect_pass(frame))

    # Fragments of both levels, and MAC errors on them
    fragment_mix(case, seg, table, used)
    case.run_traffic(seg, MODE_GAPS)

    # Idle cycles between the beats of a frame, headers past the first beat
    seg = 2
    for index in range(60):
        teid = rng.choice(table)[0]
        size = rng.choice((30, 64, 100, 200, 400)) + rng.randrange(8)
        extra = {"vlans": random_vlans(rng, 2)} if index % 3 == 0 else {}
        if index % 5 == 2:
            extra["options"] = bytes([1, 1, 1, 0] * rng.randrange(1, 6))
        some_gpdu(teid, size, **extra)
        if index % 6 == 0:
            frame = not_gtp(rng, index // 6)
            case.send(seg, frame, expect=expect_pass(frame))

    # Outer fragments whose IPv4 header is cut or longer than the total length
    for frame in broken_fragments(rng, teid):
        case.send(seg, frame, expect=expect_pass(frame))
    case.run_traffic(seg, MODE_LATE)

    case.check_counters()
    case.check_records(sorted({sub for _, sub in table}) + [0, 1, 99, 140, 1023])
    case.check_status()
    return case


def not_gtp(rng, which):
    """A frame of one of the kinds that pass through unchanged."""
    kind = which % 12
    filler = bytes(rng.randrange(256) for _ in range(rng.choice((46, 60, 100, 300))))
    src, dst = addr4(rng), addr4(rng)
    gtp_inner = inner_ipv4(rng, 60)
    if kind == 0:
        return ethernet(filler, 0x0806)
    if kind == 1:
        return ethernet(ipv4(filler, src, dst, 6), 0x0800, random_vlans(rng))
    if kind == 2:
        return ethernet(ipv4(udp(filler, 2152, 2123), src, dst, 17), 0x0800)
    if kind == 3:
        return ethernet(ipv4(udp(gtpu(gtp_inner, 5, message=1), 2152, 2152), src, dst, 17), 0x0800)
    if kind == 4:
        return ethernet(ipv4(udp(gtpu(gtp_inner, 5, version=2), 2152, 2152), src, dst, 17), 0x0800)
    if kind == 5:
        return ethernet(ipv4(udp(gtpu(gtp_inner, 5, pt=0), 2152, 2152), src, dst, 17), 0x0800)
    if kind == 6:
        s6, d6 = addr6(rng), addr6(rng)
        return ethernet(ipv6(bytes([17, 0]) + bytes(6) + udp(gtpu(gtp_inner, 5), 2152, 2152), s6, d6, 0), 0x86DD)
    if kind == 7:
        return ethernet(ipv4(udp(gtpu(gtp_inner, 5), 2152, 2152), src, dst, 17), 0x0800,
                        [(0x8100, 1), (0x8100, 2), (0x8100, 3)])
    if kind == 8:
        frame = bytearray(ethernet(ipv4(udp(gtpu(gtp_inner, 5), 2152, 2152), src, dst, 17), 0x0800))
        frame[14] = 0x44
        return bytes(frame)
    if kind == 9:
        tunnel = gtpu(bytes([4, 0, 0, 0, 0, 0]), 5, seq=1, next_type=0x85)
        tunnel = bytes([tunnel[0] | 0x04]) + tunnel[1:]
        return ethernet(ipv4(udp(tunnel, 2152, 2152), src, dst, 17), 0x0800)
    if kind == 10:
        s6, d6 = addr6(rng), addr6(rng)
        return ethernet(ipv6(filler, s6, d6, 6), 0x86DD)
    return ethernet(ipv4(filler, src, dst, 47), 0x0800)


def broken_fragments(rng, teid):
    """Outer IPv4 fragments that are PASS because their IPv4 header does not hold together."""
    frames = []
    tunnel = udp(gtpu(inner_ipv4(rng, 100), teid), rng.randrange(1024, 65536), 2152)
    options = bytes([1] * 40)
    for offset, mf in ((64, 1), (0, 1), (200, 0)):
        packet = bytearray(ipv4(tunnel, addr4(rng), addr4(rng), 17, rng.randrange(65536), mf=mf, offset=offset))
        packet[2:4] = struct.pack(">H", 16)
        frames.append(ethernet(with_checksum(packet[:20]) + packet[20:], 0x0800, random_vlans(rng)))
    for offset, cut in ((8, 70), (16, 81), (0, 81)):
        packet = ipv4(tunnel, addr4(rng), addr4(rng), 17, rng.randrange(65536), mf=1, offset=offset,
                      options=options)
        frames.append(ethernet(packet, 0x0800, random_vlans(rng, 2))[:cut])
    return frames


def fragment_mix(case, seg, table, used):
    """Inner and outer datagrams reassembled, one missing its lookup, and errored pieces."""
    rng = case.rng
    teid, sub = table[1]

    # Inner, in order
    datagram = inner_datagram(rng, 700)
    pieces = fragments(datagram, split(680, 3, rng))
    qfi = 5
    for k, piece in enumerate(pieces):
        frame = gpdu(rng, teid, piece, vlans=[], gtp=dict(seq=k, exts=[pdu_session(qfi)]))
        last = k == len(pieces) - 1
        case.send(seg, frame, expect=expect_whole(datagram, gm.REASSEMBLED) if last else expect_nothing)

    # Outer, in order, with a miss
    inner = inner_ipv4(rng, 900)
    for k, frame in enumerate(outer_fragments(rng, fresh_teid(rng, used), inner, 2, qfi=3)):
        case.send(seg, frame, expect=expect_whole(inner, gm.REASSEMBLED | gm.MISS) if k else expect_nothing)

    # Outer carrying an inner fragment
    datagram = inner_datagram(rng, 400)
    piece = fragments(datagram, [200, 180])[0]
    for k, frame in enumerate(outer_fragments(rng, table[2][0], piece, 2)):
        flags = gm.REASSEMBLED | gm.INNER_FRAG
        case.send(seg, frame, expect=expect_whole(piece, flags) if k else expect_nothing)

    # MAC error on an inner piece: the datagram is replayed piece by piece
    datagram = inner_datagram(rng, 500)
    pieces = fragments(datagram, split(480, 3, rng))
    case.send(seg, gpdu(rng, table[3][0], pieces[0], vlans=[]), expect=expect_nothing)
    case.send(seg, gpdu(rng, table[3][0], pieces[2], vlans=[]), 1)

    # MAC error on an outer piece
    inner = inner_ipv4(rng, 300)
    frames_out = outer_fragments(rng, table[4][0], inner, 3)
    case.send(seg, frames_out[1], expect=expect_nothing)
    case.send(seg, frames_out[0], 1)


# ----------------------------------------------------------------------------
# Run: rate switch
# ----------------------------------------------------------------------------
def case_rate():
    case = Case("rate", 303)
    rng = case.rng
    table = tunnels(rng, 16, list(range(200, 216)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    case.read(gm.REG_RATE_SEL, 0, 0xF)

    def traffic(seg, count):
        for _ in range(count):
            teid = rng.choice(table)[0]
            inner = inner_any(rng, rng.choice((30, 64, 120, 300, 700)))
            case.send(seg, gpdu(rng, teid, inner, gtp=gtp_header_options(rng, None)), expect=expect_gpdu(inner, teid))

    traffic(1, 150)
    case.run_traffic(1, MODE_GAPS)

    # Requests that change nothing: the leg already on, RESUME with no hold
    case.op(OP_WRITE, 0, gm.REG_RATE_SEL, 0)
    case.read(gm.REG_RATE_SEL, 0, 0xF)
    case.op(OP_WRITE, 0, gm.REG_RESUME, 1)
    case.read(gm.REG_RATE_SEL, 0, 0xF)

    # R400 to R200, and a core reset during the hold, which the hold survives
    case.op(OP_WRITE, 0, gm.REG_RATE_SEL, 1)
    case.op(OP_POLL, 0, gm.REG_RATE_SEL, 0xB, 0xF, 400)
    case.op(OP_RATE, 1)
    case.model.core_reset()
    case.op(OP_AFTER, 0, gm.REG_RATE_SEL, 0xB, 0xF, NONE16)
    case.op(OP_RESET, RESET_CORE, 100, RESET_AT_ONCE)
    for teid, sub in table:
        case.create(4, teid, sub)
    case.load(4)

    # Frames offered during the hold must wait for RESUME
    traffic(2, 150)
    case.op(OP_SEND, 2, MODE_GAPS)
    case.op(OP_WAIT_NS, 400)
    case.op(OP_NO_ACCEPT)
    case.read(gm.REG_RATE_SEL, 0xB, 0xF)
    case.op(OP_WRITE, 0, gm.REG_RESUME, 1)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.read(gm.REG_RATE_SEL, 3, 0xF)
    case.check_counters()

    # Back to R400
    case.switch(0)
    traffic(3, 150)
    case.run_traffic(3, MODE_SATURATE)
    case.check_counters()
    case.check_records([sub for _, sub in table])
    return case


# ----------------------------------------------------------------------------
# Run: control plane
# ----------------------------------------------------------------------------
def colliding_teids(rng, count):
    """TEIDs that share one bucket in way 0 and one in way 1."""
    bucket0, bucket1 = rng.randrange(256), rng.randrange(256)
    found = []
    while len(found) < count:
        teid = gm.TeidTable.teid_of(0, bucket0, rng.getrandbits(24))
        if gm.bucket_of(teid, 1)[0] == bucket1 and teid not in found and teid:
            found.append(teid)
    return found


def case_cp():
    case = Case("cp", 404)
    rng = case.rng

    # Seven TEIDs on one pair of buckets: the seventh stays in the stash
    crowd = colliding_teids(rng, 7)
    for k, teid in enumerate(crowd):
        case.create(30, teid, 40 + k)
    case.load(30)
    case.read(gm.REG_STATUS, 1, 0x1F)
    case.create(31, crowd[6], 50)
    case.create(31, crowd[0], 51)
    case.load(31)
    case.read(gm.REG_STATUS, 1, 0x1F)
    for teid in crowd:
        case.send(32, min_gpdu(rng, teid, 9))
    case.run_traffic(32)
    case.event(33, gm.OP_DELETE, crowd[1], 0)
    case.load(33, "DELETE_MISS")
    case.model.table.relocate()
    assert case.model.table.stash_count() == 0
    case.op(OP_POLL, 0, gm.REG_STATUS, 0, 0x1F, 50)
    for teid in crowd:
        case.send(34, min_gpdu(rng, teid, 9))
    case.run_traffic(34)
    for teid in crowd:
        case.event(35, gm.OP_DELETE, teid, 0)
    case.load(35, "DELETE_MISS")
    for teid in crowd:
        case.send(36, min_gpdu(rng, teid, 9))
    case.run_traffic(36)
    case.read(gm.REG_STATUS, 0x00000100, 0x0000FF1F)
    case.check_counters()

    # 1,024 random tunnels, none rejected in the model
    while True:
        table = tunnels(rng, 1024, list(range(1024)))
        trial = gm.TeidTable()
        if all(trial.create(teid, sub) == "CREATE_OK" for teid, sub in table) and trial.stash_peak <= 13:
            break
    used = {teid for teid, _ in table}
    for teid, sub in table:
        case.create(0, teid, sub)
    case.op(OP_CP, 0, EVENT_GAP_NS)
    case.op(OP_POLL, 0, gm.COUNTERS["CREATE_OK"], case.model.counters["CREATE_OK"], 0xFFFFFFFF, 4000)
    print(f"cp: model stash peak {case.model.table.stash_peak} after 1,024 creates")
    case.op(OP_FIG_STATUS, 0, 0, 0, 0)
    case.read(gm.COUNTERS["CREATE_REJECTED"], 0)

    for teid, _ in table:
        case.send(1, min_gpdu(rng, teid, rng.randrange(1, 15)))
    case.run_traffic(1)

    # Turnover: delete and create in rounds, none rejected
    case.model.table.relocate()
    gone = rng.sample(table, 256)
    fresh = tunnels(rng, 256, [rng.randrange(1024) for _ in range(256)], avoid=used)
    used |= {teid for teid, _ in fresh}
    for round_index in range(4):
        seg = 20 + round_index
        for (old, _), (new, sub) in zip(gone[64 * round_index:64 * round_index + 64],
                                        fresh[64 * round_index:64 * round_index + 64]):
            case.event(seg, gm.OP_DELETE, old, 0)
            case.create(seg, new, sub)
        case.load(seg, gap=EVENT_GAP_NS)
    assert case.model.counters["CREATE_REJECTED"] == 0
    case.read(gm.COUNTERS["CREATE_REJECTED"], 0)
    live = [entry for entry in table if entry not in gone] + fresh
    for teid, _ in rng.sample(live, 200) + rng.sample(gone, 50):
        case.send(3, min_gpdu(rng, teid, 10))
    case.run_traffic(3)

    # Duplicate create, then delete: the TEID must miss
    stash_teids = [entry[2] for entry in case.model.table.stash if entry[0]]
    twice = stash_teids[:4] + [teid for teid, _ in rng.sample(live, 4)]
    for teid in twice:
        case.create(4, teid, 77)
        case.create(4, teid, 78)
    new_twice = [fresh_teid(rng, used) for _ in range(4)]
    for teid in new_twice:
        case.create(4, teid, 79)
        case.create(4, teid, 80)
    case.load(4)
    for teid in twice + new_twice:
        case.send(5, min_gpdu(rng, teid, 8))
    case.run_traffic(5)
    for teid in twice + new_twice:
        case.event(6, gm.OP_DELETE, teid, 0)
    case.event(6, gm.OP_DELETE, new_twice[0], 0)
    modified = rng.sample([entry for entry in live if entry[0] not in twice], 8)
    for teid, _ in modified:
        case.event(6, gm.OP_MODIFY, teid, 555)
    case.event(6, gm.OP_MODIFY, fresh_teid(rng, used), 1)
    for op in (0, 4, 15):
        case.event(6, op, table[0][0], 3)
    case.load(6, "EVENT_BAD")
    for teid in twice + new_twice + [teid for teid, _ in modified] + [table[0][0]]:
        case.send(7, min_gpdu(rng, teid, 8))
    case.run_traffic(7)
    case.check_counters()

    # Events against lookups, R400 then R200
    race_segment(case, 8, used)
    case.switch(1)
    race_segment(case, 11, used)
    case.check_counters(skip=("GPDU_HIT", "TEID_MISS"))
    case.op(OP_TALLY, 0, gm.COUNTERS["GPDU_HIT"])
    case.op(OP_TALLY, 0, gm.COUNTERS["TEID_MISS"])
    case.op(OP_FIG_STATUS, 1)
    assert case.model.counters["CREATE_REJECTED"] == 0
    return case


def race_segment(case, seg, used):
    """Events spaced out while lookups of their TEIDs stream past, then a burst followed by the guard."""
    rng = case.rng
    subjects = [(fresh_teid(rng, used), 300 + k) for k in range(24)]
    for teid, sub in subjects[8:]:
        case.create(seg, teid, sub)
    case.load(seg)

    # Create, modify and delete, each with the answers before and after it
    events = []
    for k, (teid, sub) in enumerate(subjects):
        if k < 8:
            events.append((teid, gm.OP_CREATE, 600 + k, (False, 0), (True, 600 + k)))
        elif k < 16:
            events.append((teid, gm.OP_MODIFY, 700 + k, (True, sub), (True, 700 + k)))
        else:
            events.append((teid, gm.OP_DELETE, 0, (True, sub), (False, 0)))
    rng.shuffle(events)
    race_ids = {}
    for teid, op, sub, _, _ in events:
        race_ids[teid] = case.event(seg + 1, op, teid, sub, apply=False)

    # Lookups stream while the events go in, 40 ns apart
    for _ in range(40):
        for teid, op, sub, before, after in events:
            frame = min_gpdu(rng, teid, 12)
            index = len(case.frames)
            case.frames.append((frame, 0, seg + 1))
            case.model.count("RX_PACKETS")
            case.model.count("TX_PACKETS")
            data = frame[gm.parse(frame).strip:]
            answers = []
            for hit, who in (after, before):
                answers.append(gm.Packet(data, gm.HIT if hit else gm.MISS, teid, 0, who if hit else 0).tuser())
            packet = gm.Packet(data, 0, teid, src=index)
            case.packets.append(dict(seg=seg + 1, packet=packet, kind=KIND_RACE, tuser=answers[0], alt=answers[1],
                                     race=race_ids[teid], timed=(0, 0, 0)))
    for teid, op, sub, _, _ in events:
        case.model.event((op << 124) | (sub << 32) | teid)
    case.op(OP_SEND, seg + 1, MODE_GAPS)
    case.op(OP_CP, seg + 1, 40)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)

    # Burst of eight creates, lookups from 30 ns after the last one
    burst = [(fresh_teid(rng, used), 900 + k) for k in range(8)]
    for teid, sub in burst:
        case.create(seg + 2, teid, sub)
    for teid, _ in burst:
        case.send(seg + 2, min_gpdu(rng, teid, 8))
    case.op(OP_CP, seg + 2)
    case.op(OP_GUARD, 30)
    case.run_traffic(seg + 2)


# ----------------------------------------------------------------------------
# Run: subscriber records
# ----------------------------------------------------------------------------
def case_records():
    case = Case("records", 505)
    rng = case.rng
    subs = (8, 10, 9)
    table = tunnels(rng, 3, list(subs))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    case.read(gm.REG_REC_BASE + 8 * 8 + 4, 0)

    # One subscriber at one packet every two cycles; reads may wait for a slot
    for _ in range(600):
        case.send(1, min_gpdu(rng, table[0][0], 14))
    case.op(OP_SEND, 1, MODE_SATURATE)
    case.op(OP_WAIT_NS, 200)
    case.op(OP_REC_RANGE, 0, 8, 14, 0)
    case.op(OP_REC_RANGE, 0, 8, 14, 0)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.check_records(subs)

    # Two subscribers sharing one record word, sizes varied
    for k in range(600):
        teid = table[k % 2][0]
        case.send(2, min_gpdu(rng, teid, rng.randrange(1, 15)))
    case.op(OP_SEND, 2, MODE_SATURATE)
    case.op(OP_WAIT_NS, 150)
    case.op(OP_REC_RANGE, 0, 8, 0, 0)
    case.op(OP_REC_RANGE, 0, 10, 0, 0)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.check_records(subs)

    # Holding register: REC_HI returns the word captured by the last REC_LO
    case.read(gm.REG_REC_BASE + 8 * 8, case.model.record(8) & 0xFFFFFFFF)
    case.read(gm.REG_REC_BASE + 8 * 10 + 4, case.model.record(8) >> 32)
    case.read(gm.REG_REC_BASE + 8 * 10, case.model.record(10) & 0xFFFFFFFF)
    case.read(gm.REG_REC_BASE + 8 * 8 + 4, case.model.record(10) >> 32)

    # At the line rate reads find a slot, and REC_HI belongs to its REC_LO
    for k in range(900):
        case.send(3, min_gpdu(rng, table[2][0], 14))
    case.op(OP_SEND, 3, MODE_LINE)
    case.op(OP_WAIT_NS, 100)
    for _ in range(2):
        case.op(OP_REC_RANGE, 0, 9, 14, 16)
        case.op(OP_SNAPSHOT, 0, 9, 14)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.check_records(subs)

    # Two-beat packets of both, back to back
    for k in range(300):
        teid = table[k % 2][0]
        case.send(4, gpdu(rng, teid, inner_ipv4(rng, rng.randrange(60, 78)), vlans=[]))
    case.run_traffic(4)
    case.check_records(subs)
    case.check_counters()
    return case


# ----------------------------------------------------------------------------
# Run: each reset alone in mid-traffic
# ----------------------------------------------------------------------------
def case_resets(name, leg, seed):
    case = Case(name, seed)
    rng = case.rng
    table = tunnels(rng, 24, list(range(400, 424)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    if leg:
        case.switch(1)
    rate_value = 3 if leg else 0

    def traffic(seg, count, multi=True):
        for _ in range(count):
            teid = rng.choice(table)[0]
            size = rng.choice((100, 150, 200, 300)) if multi else rng.choice((14, 40, 100))
            inner = inner_any(rng, size)
            case.send(seg, gpdu(rng, teid, inner, gtp=gtp_header_options(rng, None)))

    def reload(seg):
        for teid, sub in table:
            case.create(seg, teid, sub)
        case.load(seg)

    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 0x0123)
    case.model.timeout = 0x0123

    # Core reset in mid-packet
    traffic(1, 120)
    case.model.core_reset()
    spare = fresh_teid(rng, {t for t, _ in table})
    case.create(2, spare, 1000)
    case.op(OP_SEND, 1, MODE_SATURATE)
    case.op(OP_WAIT_NS, 150)
    case.op(OP_AFTER, 0, gm.REG_TIMEOUT, gm.TIMEOUT_DEFAULT, 0xFFFFFFFF, 2)
    case.op(OP_RESET, RESET_CORE, 100, RESET_OPEN_OUTPUT)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.op(OP_GUARD, 30)
    case.read(gm.REG_RATE_SEL, rate_value, 0xF)
    case.op(OP_TALLY, 0, gm.COUNTERS["DISCARDED_BEATS"])
    case.read(gm.COUNTERS["TX_PACKETS"], 0, alt=1)
    case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
    case.check_status()
    old = table[0][0]
    case.send(3, gpdu(rng, old, inner_ipv4(rng, 64)))
    case.send(3, gpdu(rng, spare, inner_ipv4(rng, 64)))
    case.run_traffic(3)
    reload(4)
    traffic(5, 60)
    case.run_traffic(5, MODE_GAPS)
    case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
    case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
    case.check_records([sub for _, sub in table])

    # Control-plane reset with traffic running
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 0x0123)
    case.model.timeout = 0x0123
    traffic(6, 120)
    spare = fresh_teid(rng, {t for t, _ in table} | {spare})
    case.create(7, spare, 1001)
    case.op(OP_SEND, 6, MODE_SATURATE)
    case.op(OP_WAIT_NS, 120)
    case.op(OP_AFTER, 0, gm.REG_RATE_SEL, rate_value, 0xF, 7)
    case.op(OP_RESET, RESET_CP, 100, RESET_AT_ONCE)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.op(OP_GUARD, 30)
    case.send(8, gpdu(rng, spare, inner_ipv4(rng, 64)))
    case.run_traffic(8)
    case.read(gm.REG_TIMEOUT, 0x0123)
    case.read(gm.REG_RATE_SEL, rate_value, 0xF)
    case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
    case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))

    # Register reset with traffic running
    traffic(9, 120)
    last_spare = fresh_teid(rng, {t for t, _ in table} | {spare})
    case.create(10, last_spare, 1002)
    case.op(OP_SEND, 9, MODE_SATURATE)
    case.op(OP_WAIT_NS, 120)
    case.op(OP_AFTER, 0, gm.REG_TIMEOUT, 0x0123, 0xFFFFFFFF, 10)
    case.op(OP_RESET, RESET_REG, 100, RESET_AT_ONCE)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.op(OP_GUARD, 30)
    case.send(11, gpdu(rng, last_spare, inner_ipv4(rng, 64)))
    case.run_traffic(11)
    case.read(gm.REG_ID, gm.ID_VALUE)
    case.read(gm.REG_RATE_SEL, rate_value, 0xF)
    case.op(OP_AFTER, 0, gm.REG_ID, gm.ID_VALUE, 0xFFFFFFFF, NONE16)
    case.op(OP_RESET, RESET_REG, 100, RESET_AT_ONCE)
    case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
    case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
    case.check_records([sub for _, sub in table])

    # Core resets with the first or the tlast beat of a frame at edge 1
    seg = 12
    for mode in (RESET_FIRST_BEAT, RESET_LAST_BEAT):
        traffic(seg, 40)
        case.model.core_reset()
        case.op(OP_SEND, seg, MODE_SATURATE)
        case.op(OP_WAIT_NS, 100)
        case.op(OP_RESET, RESET_CORE, 100, mode)
        case.op(OP_WAIT_SENT)
        case.op(OP_DRAIN, 64)
        case.op(OP_GUARD, 30)
        case.op(OP_TALLY, 0, gm.COUNTERS["DISCARDED_BEATS"])
        case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
        case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
        reload(seg + 1)
        traffic(seg + 2, 20)
        case.run_traffic(seg + 2)
        case.op(OP_TALLY, 0, gm.COUNTERS["DISCARDED_BEATS"])
        case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
        case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
        seg += 3

    # Control-plane event at cp_clk edge 1 of a cp reset, then of a core reset
    used = {word & 0xFFFFFFFF for _, word in case.events}
    for mask in (RESET_CP, RESET_CORE):
        lost = fresh_teid(rng, used)
        follower = fresh_teid(rng, used)
        case.create(seg, lost, 1003, apply=False)
        if mask == RESET_CORE:
            case.model.core_reset()
        case.create(seg + 1, follower, 1004)
        case.op(OP_AFTER, 0, gm.REG_RATE_SEL, rate_value, 0xF, seg + 1)
        case.op(OP_RESET, mask, 100, RESET_CP_EVENT, 0, seg)
        case.op(OP_GUARD, 30)
        case.send(seg + 2, gpdu(rng, lost, inner_ipv4(rng, 64)))
        case.send(seg + 2, gpdu(rng, follower, inner_ipv4(rng, 64)))
        case.run_traffic(seg + 2)
        case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
        case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
        seg += 3

    reload(seg)
    traffic(seg + 1, 30)
    case.run_traffic(seg + 1, MODE_GAPS)
    case.op(OP_TALLY, 0, gm.COUNTERS["TX_PACKETS"])
    case.check_counters(skip=("TX_PACKETS", "DISCARDED_BEATS"))
    case.check_records([sub for _, sub in table])
    return case


# ----------------------------------------------------------------------------
# Run: reset lengths, random start states and resets across crossings
# ----------------------------------------------------------------------------
def case_reset_len():
    case = Case("reset_len", 707)
    rng = case.rng
    used = set()
    table = tunnels(rng, 16, list(range(500, 516)))
    used |= {teid for teid, _ in table}
    seg = [0]

    def next_seg():
        seg[0] += 1
        return seg[0]

    def reload():
        s = next_seg()
        for teid, sub in table:
            case.create(s, teid, sub)
        case.load(s)

    def random_state():
        """Traffic with open datagrams, register writes and events, then traffic still running."""
        s = next_seg()
        for _ in range(30):
            teid = rng.choice(table)[0]
            case.send(s, gpdu(rng, teid, inner_any(rng, rng.choice((30, 100, 300)))))
        datagram = inner_datagram(rng, 300)
        case.send(s, gpdu(rng, table[0][0], fragments(datagram, [136, 144])[0], vlans=[]))
        inner = inner_ipv4(rng, 400)
        case.send(s, outer_fragments(rng, table[1][0], inner, [200, 216])[0])
        case.model.timeout = rng.randrange(0x800, 0x1000)
        case.op(OP_WRITE, 0, gm.REG_TIMEOUT, case.model.timeout)
        case.run_traffic(s, MODE_GAPS)
        running = next_seg()
        for _ in range(80):
            teid = rng.choice(table)[0]
            case.send(running, gpdu(rng, teid, inner_any(rng, rng.choice((100, 200, 300)))))
        return running

    def check_port_traffic():
        s = next_seg()
        for teid, _ in table[:6]:
            case.send(s, gpdu(rng, teid, inner_ipv4(rng, 80)))
        case.run_traffic(s)

    reload()

    # Each reset alone at 100 ns from a random state, then all together
    for mask in (RESET_CORE, RESET_CP, RESET_REG):
        running = random_state()
        if mask == RESET_CORE:
            case.model.core_reset()
        spare = fresh_teid(rng, used)
        s = next_seg()
        case.create(s, spare, 600 + mask)
        after_reg = gm.REG_ID if mask != RESET_CORE else gm.COUNTERS["RX_PACKETS"]
        after_value = gm.ID_VALUE if mask != RESET_CORE else 0
        case.op(OP_SEND, running, MODE_GAPS)
        case.op(OP_AFTER, 0, after_reg, after_value, 0xFFFFFFFF, s)
        case.op(OP_RESET, mask, 100, RESET_RANDOM, 400)
        case.op(OP_WAIT_SENT)
        case.op(OP_DRAIN, 64)
        case.op(OP_GUARD, 30)
        if mask == RESET_CORE:
            case.check_status()
            case.op(OP_TALLY, 0, gm.COUNTERS["DISCARDED_BEATS"])
            reload()
        check_port_traffic()
        if mask == RESET_CORE:
            case.read(gm.REG_TIMEOUT, gm.TIMEOUT_DEFAULT)
        case.read(gm.REG_RATE_SEL, 0, 0xF)
        case.read(gm.COUNTERS["EVENT_BAD"], 0)

    # Power-on reset from R200 returns to R400
    case.switch(1)
    running = random_state()
    case.model.core_reset()
    case.op(OP_SEND, running, MODE_GAPS)
    case.op(OP_AFTER, 0, gm.REG_ID, gm.ID_VALUE, 0xFFFFFFFF, NONE16)
    case.op(OP_RESET, RESET_CORE | RESET_CP | RESET_REG, 100, RESET_RANDOM, 400)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 64)
    case.read(gm.REG_RATE_SEL, 0, 0xF)
    case.read(gm.REG_TIMEOUT, gm.TIMEOUT_DEFAULT)
    case.check_counters(skip=("DISCARDED_BEATS", "TX_PACKETS"))
    case.check_status()
    reload()
    check_port_traffic()

    # Reset edge swept across a control-plane event crossing
    for mask, offsets in ((RESET_CP, range(0, 13000, 1000)), (RESET_CORE, range(500, 13000, 2000))):
        for offset in offsets:
            victim = fresh_teid(rng, used)
            follower = fresh_teid(rng, used)
            sv, sf = next_seg(), next_seg()
            case.create(sv, victim, 700, apply=False)
            if mask == RESET_CORE:
                case.model.core_reset()
            case.create(sf, follower, 701)
            case.op(OP_SWEEP_CP, mask, offset, sv, sf)
            case.op(OP_GUARD, 30)
            case.read(gm.COUNTERS["EVENT_BAD"], 0)
            s = next_seg()
            case.send(s, gpdu(rng, follower, inner_ipv4(rng, 40), vlans=[]))
            index, out = case.send(s, gpdu(rng, victim, inner_ipv4(rng, 40), vlans=[]))
            entry = case.packets[-1]
            hit = gm.Packet(out[0].data, gm.HIT, victim, 0, 700).tuser()
            if mask == RESET_CP:
                entry["kind"] |= KIND_EITHER
                entry["alt"] = hit
            case.run_traffic(s)
            if mask == RESET_CORE:
                case.check_counters()
                reload()
            else:
                case.read(gm.COUNTERS["CREATE_REJECTED"], 0)

    # Reset edge swept across a register access
    for mask, offsets in ((RESET_REG, range(0, 100000, 10000)), (RESET_CORE, range(5000, 100000, 20000))):
        for offset in offsets:
            value = rng.randrange(0x10, 0x800)
            old = gm.TIMEOUT_DEFAULT if mask == RESET_CORE else case.model.timeout
            if mask == RESET_CORE:
                case.model.core_reset()
            case.op(OP_SWEEP_REG, mask, offset, gm.REG_TIMEOUT, value)
            case.read(gm.REG_TIMEOUT, value, alt=old)
            final = rng.randrange(0x10, 0x800)
            case.op(OP_WRITE, 0, gm.REG_TIMEOUT, final)
            case.read(gm.REG_TIMEOUT, final)
            case.model.timeout = final
            case.read(gm.REG_ID, gm.ID_VALUE)
            if mask == RESET_CORE:
                reload()
                check_port_traffic()

    # Scan mode with scan_en at 0: every domain runs on scan_clk
    case.model.core_reset()
    s = next_seg()
    for teid, _ in table[:4]:
        case.send(s, gpdu(rng, teid, inner_ipv4(rng, 80)))
        case.send(s, not_gtp(rng, 1))
    case.op(OP_SCAN, 1, 100, s)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 16)
    case.read(gm.REG_ID, gm.ID_VALUE)
    case.read(gm.REG_RATE_SEL, 0, 0xF)
    case.check_counters()

    # Back to the PLLs under another power-on reset
    case.model.core_reset()
    case.op(OP_SCAN, 0, 100, NONE16)
    case.read(gm.REG_RATE_SEL, 0, 0xF)
    reload()
    check_port_traffic()
    case.check_counters()
    return case


# ----------------------------------------------------------------------------
# Traffic of tests/reset_sequence
# ----------------------------------------------------------------------------
# Segment 0 holds the tunnels, which are loaded again after every core reset.
# Segments 1 to 8 hold the frames sent after each pair of resets, and every
# packet leaves in order.
def case_reset_sequence():
    case = Case("reset_sequence", 818)
    rng = case.rng
    table = tunnels(rng, 4, list(range(800, 804)))
    used = {teid for teid, _ in table}
    for teid, sub in table:
        case.create(0, teid, sub)

    for seg in range(1, 9):
        for _ in range(6):
            teid = rng.choice(table)[0]
            inner = inner_any(rng, rng.choice((40, 100, 200, 300)))
            qfi = rng.choice((None, rng.randrange(64)))
            case.send(seg, gpdu(rng, teid, inner, gtp=gtp_header_options(rng, qfi)),
                      expect=expect_gpdu(inner, teid, qfi or 0))
        inner = inner_ipv4(rng, 80)
        stranger = fresh_teid(rng, used)
        case.send(seg, gpdu(rng, stranger, inner), expect=expect_gpdu(inner, stranger))
        frame = not_gtp(rng, seg)
        case.send(seg, frame, expect=expect_pass(frame))
    assert not any(entry["packet"].free for entry in case.packets)
    return case


# ----------------------------------------------------------------------------
# Run: fragments
# ----------------------------------------------------------------------------
def case_frag():
    case = Case("frag", 808)
    rng = case.rng
    used = set()
    table = tunnels(rng, 32, list(range(600, 632)))
    used |= {teid for teid, _ in table}
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)

    def inner_pieces(teid, size, count, order, qfi=0, seg=1, options=b"", later=None):
        datagram = inner_datagram(rng, size, options)
        header = 20 + len(options)
        pieces = fragments(datagram, split(size - header, count, rng), later)
        frames_in = [gpdu(rng, teid, piece, gtp=dict(seq=k, exts=[pdu_session(qfi)]) if qfi else {})
                     for k, piece in enumerate(pieces)]
        for position, k in enumerate(order):
            last = position == len(order) - 1
            case.send(seg, frames_in[k], expect=expect_whole(datagram, gm.REASSEMBLED) if last else expect_nothing)

    def outer_pieces(teid, size, count, order, seg=1, ifrag=False):
        inner = inner_ipv4(rng, size)
        if ifrag:
            inner = fragments(inner_datagram(rng, size + 200), [size - 20, 200])[0]
        frames_in = outer_fragments(rng, teid, inner, count, qfi=rng.randrange(64), minimum=48)
        flags = gm.REASSEMBLED | (gm.INNER_FRAG if ifrag else 0)
        for position, k in enumerate(order):
            last = position == len(order) - 1
            case.send(seg, frames_in[k], expect=expect_whole(inner, flags) if last else expect_nothing)

    # In order and out of order, both levels
    inner_pieces(table[0][0], 600, 2, [0, 1], qfi=7)
    inner_pieces(table[1][0], 1500, 4, [3, 1, 0, 2])
    inner_pieces(table[2][0], 900, 3, [2, 1, 0], options=bytes([1] * 8), later=b"")
    inner_pieces(table[3][0], 1200, 8, [0, 1, 2, 3, 4, 5, 6, 7])
    inner_pieces(fresh_teid(rng, used), 300, 2, [1, 0])
    outer_pieces(table[4][0], 800, 2, [0, 1])
    outer_pieces(table[5][0], 1400, 3, [2, 0, 1])
    outer_pieces(table[6][0], 500, 2, [1, 0], ifrag=True)
    outer_pieces(table[7][0], 2000, 5, [4, 3, 2, 1, 0])
    case.run_traffic(1, MODE_GAPS)

    # Interleaved datagrams
    pending = []
    for k in range(6):
        datagram = inner_datagram(rng, 400 + 50 * k)
        pieces = fragments(datagram, split(380 + 50 * k, 3, rng))
        pending.append([gpdu(rng, table[8 + k][0], piece, vlans=[]) for piece in pieces])
    for position in range(3):
        for frames_in in pending:
            case.send(2, frames_in[position])
    case.run_traffic(2)
    case.check_counters()
    case.check_status()

    # Half line rate of fragments, the rest 70-byte G-PDUs, at the 400GbE wire rate
    def half_line(seg, frame_size, datagrams, inner_level=False):
        wire_fragments = 0
        wire_fill = 0
        for k in range(datagrams):
            teid = table[k % 16][0]
            payload = frame_size - 14 - 20
            if inner_level:
                piece = (payload - 36) // 8 * 8
                datagram = inner_datagram(rng, 20 + 2 * piece)
                pieces = fragments(datagram, [piece, piece])
                frames_in = [gpdu(rng, teid, piece, vlans=[]) for piece in pieces]
            else:
                inner = inner_ipv4(rng, 2 * payload - 16)
                frames_in = outer_fragments(rng, teid, inner, [payload, payload], vlans=[])
            for frame in frames_in:
                assert frame_size - 8 <= len(frame) <= frame_size, len(frame)
                case.send(seg, frame)
                wire_fragments += len(frame) + 24
                while wire_fill < wire_fragments:
                    small = gpdu(rng, rng.choice(table)[0], inner_ipv4(rng, 20), vlans=[])
                    assert len(small) == 70
                    case.send(seg, small)
                    wire_fill += len(small) + 24
        case.op(OP_SEND, seg, MODE_WIRE)
        case.op(OP_WAIT_SENT)
        case.op(OP_DRAIN, 64)
        case.op(OP_FIG_REASM, seg, datagrams, 64, 1 if frame_size == 1514 and not inner_level else 0)

    half_line(3, 1514, 12)
    half_line(4, 130, 24)
    half_line(5, 1514, 12, inner_level=True)
    case.check_status()

    # Timeout, with TIMEOUT 3 and then 0 (one unit)
    for units, written in ((3, 3), (1, 0)):
        case.op(OP_WRITE, 0, gm.REG_TIMEOUT, written)
        case.read(gm.REG_TIMEOUT, written)
        seg = 20 + units
        datagram = inner_datagram(rng, 500)
        pieces = fragments(datagram, split(480, 3, rng))
        first, _ = case.send(seg, gpdu(rng, table[20][0], pieces[0], vlans=[]), expect=expect_nothing)
        case.send(seg, gpdu(rng, table[20][0], pieces[2], vlans=[]), expect=expect_nothing)
        inner = inner_ipv4(rng, 600)
        outer = outer_fragments(rng, table[21][0], inner, 3)
        case.send(seg, outer[2], expect=expect_nothing)
        case.send(seg, outer[0], expect=expect_nothing)
        case.expire(seg, timed=(first, units * UNIT, (units + 1) * UNIT + CONTEXTS + 2 + 120))
        case.op(OP_SEND, seg, MODE_SATURATE)
        case.op(OP_WAIT_SENT)
        case.op(OP_WAIT_NS, int((units + 3) * UNIT * 0.86) + 300)
        case.op(OP_DRAIN, 64)
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, gm.TIMEOUT_DEFAULT)
    case.model.timeout = gm.TIMEOUT_DEFAULT

    # Overlap and duplicate piece
    datagram = inner_datagram(rng, 600)
    pieces = fragments(datagram, [200, 200, 180])
    overlapping = fragments(datagram, [200, 380])
    case.send(10, gpdu(rng, table[22][0], pieces[0], vlans=[]), expect=expect_nothing)
    case.send(10, gpdu(rng, table[22][0], pieces[1], vlans=[]), expect=expect_nothing)
    case.send(10, gpdu(rng, table[22][0], overlapping[1], vlans=[]))
    inner = inner_ipv4(rng, 500)
    outer = outer_fragments(rng, table[23][0], inner, 2)
    case.send(10, outer[0], expect=expect_nothing)
    case.send(10, outer[0], expect=expect_nothing)
    case.send(10, outer[1])

    # Nine pieces: the ninth passes, the eight are replayed
    datagram = inner_datagram(rng, 20 + 9 * 64)
    pieces = fragments(datagram, [64] * 9)
    for k, piece in enumerate(pieces):
        case.send(10, gpdu(rng, table[24][0], piece, vlans=[]))
    case.run_traffic(10)

    # No free context: one more datagram than contexts
    open_frames = []
    for k in range(CONTEXTS + 1):
        teid = table[k % 32][0]
        if k % 2:
            datagram = inner_datagram(rng, 200)
            pieces = [gpdu(rng, teid, piece, vlans=[]) for piece in fragments(datagram, [96, 84])]
        else:
            inner = inner_ipv4(rng, 180)
            pieces = outer_fragments(rng, teid, inner, [96, 100], vlans=[])
        open_frames.append(pieces)
    for pieces in open_frames[:CONTEXTS]:
        case.send(11, pieces[0], expect=expect_nothing)
    for piece in open_frames[CONTEXTS]:
        case.send(11, piece)
    case.run_traffic(11)
    case.check_status()
    for pieces in open_frames[:CONTEXTS]:
        case.send(12, pieces[1])
    case.run_traffic(12)

    # Errored first piece, and an errored piece in an open datagram
    datagram = inner_datagram(rng, 400)
    pieces = fragments(datagram, [200, 180])
    case.send(13, gpdu(rng, table[25][0], pieces[1], vlans=[]), 1)
    inner = inner_ipv4(rng, 300)
    outer = outer_fragments(rng, table[26][0], inner, 3)
    case.send(13, outer[0], expect=expect_nothing)
    case.send(13, outer[2], expect=expect_nothing)
    case.send(13, outer[1], 1)

    # Short piece: the frame ends before the inner total length
    datagram = inner_datagram(rng, 400)
    pieces = fragments(datagram, [200, 180])
    case.send(13, gpdu(rng, table[27][0], pieces[0], vlans=[]), expect=expect_nothing)
    case.send(13, gpdu(rng, table[27][0], pieces[1], vlans=[])[:-16])
    case.run_traffic(13)

    # Outer headers of 64 bytes or more, in the first piece and in the others
    for vlans, options, qfi, size, order in ((2, 40, 9, 700, [1, 2, 0]), (2, 12, 33, 400, [0, 1]),
                                             (1, 28, None, 500, [1, 0]), (2, 40, None, 300, [0, 1])):
        inner = inner_ipv4(rng, size)
        frames_in = outer_fragments(rng, table[28][0], inner, len(order), qfi=qfi, vlans=random_vlans(rng, vlans),
                                    options=bytes([1] * options))
        assert gm.parse(frames_in[1]).rhdr >= 64 or gm.parse(frames_in[0]).rhdr >= 64
        for position, k in enumerate(order):
            last = position == len(order) - 1
            case.send(14, frames_in[k], expect=expect_whole(inner, gm.REASSEMBLED) if last else expect_nothing)
    case.run_traffic(14)

    # Every context with eight pieces at once, both levels, pieces out of order
    datagrams = []
    for k in range(CONTEXTS):
        teid = table[k][0]
        if k % 2:
            datagram = inner_datagram(rng, 20 + 8 * 56)
            frames_in = [gpdu(rng, teid, piece, vlans=[]) for piece in fragments(datagram, [56] * 8)]
        else:
            datagram = inner_ipv4(rng, 400)
            frames_in = outer_fragments(rng, teid, datagram, 8, vlans=[], minimum=48)
        order = list(range(8))
        rng.shuffle(order)
        datagrams.append((datagram, [frames_in[index] for index in order]))
    for position in range(8):
        for datagram, frames_in in datagrams:
            last = position == 7
            case.send(15, frames_in[position], expect=expect_whole(datagram, gm.REASSEMBLED) if last
                      else expect_nothing)
    case.run_traffic(15)
    case.check_status()

    # A datagram completed ahead of back-to-back two-beat frames: the replay
    # gets the merge after waiting 16 cycles, so the datagram leaves while
    # they still stream
    datagram = inner_datagram(rng, 300)
    pieces = fragments(datagram, [144, 136])
    case.send(16, gpdu(rng, table[29][0], pieces[0], vlans=[]), expect=expect_nothing)
    last = len(case.frames)
    case.send(16, gpdu(rng, table[29][0], pieces[1], vlans=[]), timed=(last, 0, 150))
    for _ in range(800):
        frame = ethernet(bytes(rng.randrange(256) for _ in range(rng.randrange(60, 100))), 0x88B5)
        case.send(16, frame)
    case.run_traffic(16)

    # One inner key under two TEIDs, in every context: the pieces of each pair
    # arrive so that each of its two contexts is open when a piece of the
    # other TEID comes in
    def twin_pairs():
        pairs = []
        for k in range(CONTEXTS // 2):
            datagram = inner_datagram(rng, 420)
            twin = twin_datagram(rng, datagram)
            first_teid, second_teid = table[2 * k][0], table[2 * k + 1][0]
            first = [gpdu(rng, first_teid, piece, vlans=[]) for piece in fragments(datagram, [200, 200])]
            second = [gpdu(rng, second_teid, piece, vlans=[]) for piece in fragments(twin, [200, 200])]
            pairs.append((datagram, first_teid, first, twin, second_teid, second))
        return pairs

    pairs = twin_pairs()
    for datagram, first_teid, first, twin, second_teid, second in pairs:
        case.send(17, first[0], expect=expect_nothing)
        case.send(17, second[1], expect=expect_nothing)
    for datagram, first_teid, first, twin, second_teid, second in pairs:
        case.send(17, first[1], expect=expect_whole(datagram, gm.REASSEMBLED, first_teid))
    for datagram, first_teid, first, twin, second_teid, second in pairs:
        case.send(17, second[0], expect=expect_whole(twin, gm.REASSEMBLED, second_teid))
    case.run_traffic(17)

    # The same with the second datagram left open until it times out
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 1)
    case.model.timeout = 1
    pairs = twin_pairs()
    opened = len(case.frames)
    for datagram, first_teid, first, twin, second_teid, second in pairs:
        case.send(18, first[1], expect=expect_nothing)
        case.send(18, second[0], expect=expect_nothing)
    for datagram, first_teid, first, twin, second_teid, second in pairs:
        case.send(18, first[0], expect=expect_whole(datagram, gm.REASSEMBLED, first_teid))
    case.expire(18, timed=(opened, UNIT, 2 * UNIT + CONTEXTS + 2 + 120))
    case.op(OP_SEND, 18, MODE_SATURATE)
    case.op(OP_WAIT_SENT)
    case.op(OP_WAIT_NS, int(4 * UNIT * 0.86) + 300)
    case.op(OP_DRAIN, 64)
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, gm.TIMEOUT_DEFAULT)
    case.model.timeout = gm.TIMEOUT_DEFAULT
    case.check_counters()
    case.check_status()
    case.check_records([sub for _, sub in table])
    return case


# ----------------------------------------------------------------------------
# Run: packet spacing
# ----------------------------------------------------------------------------
def case_spacing():
    case = Case("spacing", 909)
    rng = case.rng
    table = tunnels(rng, 8, list(range(700, 708)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)

    ideal = 0
    for _ in range(200):
        frame = ethernet(bytes(rng.randrange(256) for _ in range(rng.randrange(46, 51))), 0x88B5)
        case.send(1, frame)
        ideal += 2
    for k in range(200):
        case.send(1, min_gpdu(rng, table[k % 8][0], rng.randrange(1, 15)))
        ideal += 2
        inner = inner_any(rng, rng.choice((40, 80, 150, 250)))
        frame = gpdu(rng, table[(k + 3) % 8][0], inner, vlans=[])
        case.send(1, frame)
        ideal += max(2, -(-len(frame) // 64))
    case.op(OP_SEND, 1, MODE_SATURATE, 0)
    case.op(OP_WAIT_SENT)
    case.op(OP_THROUGHPUT, 0, ideal, 4)
    case.op(OP_DRAIN, 64)

    # Smallest G-PDUs at the 400GbE wire rate, one every 2.2 cycles: ready stays high
    for k in range(500):
        small = gpdu(rng, table[k % 8][0], inner_ipv4(rng, 20), vlans=[])
        assert len(small) == 70
        case.send(2, small)
    case.op(OP_SEND, 2, MODE_WIRE)
    case.op(OP_WAIT_SENT)
    case.op(OP_BACKLOG, 0, 2 * 94)
    case.op(OP_DRAIN, 64)
    case.check_counters()
    case.check_records([sub for _, sub in table])
    return case


# ----------------------------------------------------------------------------
# Run: replay spacing and a rate switch while a replay is pending
# ----------------------------------------------------------------------------
def case_replay():
    case = Case("replay", 1010)
    rng = case.rng
    table = tunnels(rng, 8, list(range(800, 808)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 2)

    def one_beat_pieces(seg, teid, count):
        datagram = inner_datagram(rng, 20 + 32 * (count + 1))
        pieces = fragments(datagram, [32] * (count + 1))[:count]
        for piece in pieces:
            assert len(piece) <= 64
            case.send(seg, gpdu(rng, teid, piece, vlans=[]), expect=expect_nothing)

    # Eight one-beat pieces time out while small G-PDUs stream
    one_beat_pieces(1, table[0][0], 8)
    case.expire(1)
    for k in range(700):
        case.send(1, min_gpdu(rng, table[1 + k % 7][0], rng.randrange(1, 15)))
    case.run_traffic(1)
    case.check_counters()

    # Rate switch requested while a replay is pending
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 4)
    one_beat_pieces(2, table[2][0], 4)
    case.expire(2, deferred=1)
    case.op(OP_SEND, 2, MODE_SATURATE)
    case.op(OP_WAIT_SENT)
    case.op(OP_DRAIN, 32)
    case.op(OP_WRITE, 0, gm.REG_RATE_SEL, 1)
    case.op(OP_POLL, 0, gm.REG_RATE_SEL, 0xB, 0xF, 400)
    case.op(OP_RATE, 1)
    case.op(OP_WAIT_NS, 3000)
    case.op(OP_DRAIN, 32)
    case.op(OP_DUE, 1)
    case.op(OP_WRITE, 0, gm.REG_RESUME, 1)
    case.op(OP_WAIT_NS, 200)
    case.op(OP_DRAIN, 64)
    for k in range(100):
        case.send(3, min_gpdu(rng, table[k % 8][0], 14))
    case.run_traffic(3)
    case.switch(0)
    case.check_counters()
    case.check_status()
    return case


# ----------------------------------------------------------------------------
# Run: rate switches for the timed gate-level simulation
# ----------------------------------------------------------------------------
def case_rate_gate():
    """R400 to R200 and back in few core cycles, with datagrams held across both switches.

    Datagram Y is stored first and times out in the hold of the switch to
    R200, so its replay waits for RESUME. Datagram X is stored three timeout
    units later and completed after that switch, and datagram Z is stored in
    R200 and completed after the switch back.
    """
    case = Case("rate_gate", 1212)
    rng = case.rng
    table = tunnels(rng, 8, list(range(900, 908)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    case.op(OP_WRITE, 0, gm.REG_TIMEOUT, 4)

    def traffic(seg, count):
        for _ in range(count):
            teid = rng.choice(table)[0]
            inner = inner_any(rng, rng.choice((30, 64, 120, 300)))
            case.send(seg, gpdu(rng, teid, inner, vlans=[]), expect=expect_gpdu(inner, teid))

    def held(seg, teid, count):
        """The first count one-beat pieces of a datagram of count + 1; its context."""
        datagram = inner_datagram(rng, 20 + 32 * (count + 1))
        pieces = fragments(datagram, [32] * (count + 1))
        for piece in pieces[:count]:
            case.send(seg, gpdu(rng, teid, piece, vlans=[]), expect=expect_nothing)
        return case.model.contexts[-1], datagram, pieces[count]

    def complete(seg, teid, datagram, piece):
        case.send(seg, gpdu(rng, teid, piece, vlans=[]), expect=expect_whole(datagram, gm.REASSEMBLED, teid))

    # R400: Y, traffic, then X three units later
    y_context, _, _ = held(1, table[0][0], 2)
    traffic(1, 30)
    case.run_traffic(1, MODE_SATURATE, idle=16)
    case.op(OP_WAIT_NS, 500)
    _, x_datagram, x_last = held(2, table[1][0], 1)
    case.run_traffic(2, MODE_SATURATE, idle=16)

    # Switch to R200; Y times out in the hold and is replayed after RESUME
    case.op(OP_WRITE, 0, gm.REG_RATE_SEL, 1)
    case.op(OP_POLL, 0, gm.REG_RATE_SEL, 0xB, 0xF, 400)
    case.op(OP_RATE, 1)
    for packet in case.model.replay(y_context, len(case.frames) - 1):
        case.expect(2, packet, deferred=1)
    case.op(OP_WAIT_NS, 1000)
    case.op(OP_DRAIN, 16)
    case.op(OP_DUE, 1)
    case.op(OP_WRITE, 0, gm.REG_RESUME, 1)
    case.op(OP_POLL, 0, gm.REG_RATE_SEL, 3, 0xF, 100)

    # R200: X completes, traffic, Z stored
    complete(3, table[1][0], x_datagram, x_last)
    traffic(3, 30)
    _, z_datagram, z_last = held(3, table[2][0], 2)
    case.run_traffic(3, MODE_SATURATE, idle=16)

    # Back to R400; Z completes, traffic
    case.switch(0)
    complete(4, table[2][0], z_datagram, z_last)
    traffic(4, 30)
    case.run_traffic(4, MODE_SATURATE, idle=16)
    for name in ("RX_PACKETS", "TX_PACKETS", "REASM_DONE", "PIECES_REPLAYED"):
        case.read(gm.COUNTERS[name], case.model.counters[name])
    case.check_status()
    return case


# ----------------------------------------------------------------------------
# Runs: half line rate of fragments held for many datagrams
# ----------------------------------------------------------------------------
def case_sustained(name, frame_size, pieces, counts, inner_level=False):
    """Two half-line segments of counts[0] and counts[1] datagrams, each held to the 64-beat backlog of test=frag."""
    case = Case(name, 808)
    rng = case.rng
    table = tunnels(rng, 32, list(range(600, 632)))
    for teid, sub in table:
        case.create(0, teid, sub)
    case.load(0)
    payload = (frame_size - 14 - 20) // 8 * 8

    for seg, datagrams in enumerate(counts, 1):
        wire_fragments = 0
        wire_fill = 0
        for k in range(datagrams):
            teid = table[k % 16][0]
            if inner_level:
                piece = (payload - 36) // 8 * 8
                datagram = inner_datagram(rng, 20 + pieces * piece)
                frames_in = [gpdu(rng, teid, part, vlans=[]) for part in fragments(datagram, [piece] * pieces)]
            else:
                inner = inner_ipv4(rng, pieces * payload - 16)
                frames_in = outer_fragments(rng, teid, inner, [payload] * pieces, vlans=[])
            for frame in frames_in:
                assert frame_size - 8 <= len(frame) <= frame_size, len(frame)
                case.send(seg, frame)
                wire_fragments += len(frame) + 24
                while wire_fill < wire_fragments:
                    small = gpdu(rng, rng.choice(table)[0], inner_ipv4(rng, 20), vlans=[])
                    case.send(seg, small)
                    wire_fill += len(small) + 24
        case.op(OP_SEND, seg, MODE_WIRE)
        case.op(OP_WAIT_SENT)
        case.op(OP_DRAIN, 64)
        case.op(OP_FIG_REASM, seg, datagrams, 64, 0)

    case.check_counters()
    case.check_status()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CASES = {
    "workload": case_workload,
    "mixed": case_mixed,
    "rate": case_rate,
    "cp": case_cp,
    "records": case_records,
    "resets_r400": lambda: case_resets("resets_r400", 0, 606),
    "resets_r200": lambda: case_resets("resets_r200", 1, 616),
    "reset_len": case_reset_len,
    "frag": case_frag,
    "spacing": case_spacing,
    "replay": case_replay,
    "rate_gate": case_rate_gate,
    "reset_sequence": case_reset_sequence,
    "sustained_2x1514": lambda: case_sustained("sustained_2x1514", 1514, 2, (12, 48)),
    "sustained_3x1514": lambda: case_sustained("sustained_3x1514", 1514, 3, (12, 48)),
    "sustained_2x130": lambda: case_sustained("sustained_2x130", 130, 2, (24, 480)),
    "sustained_2x1514_inner": lambda: case_sustained("sustained_2x1514_inner", 1514, 2, (12, 48), inner_level=True),
}


def main(names):
    for name in names or CASES:
        case = CASES[name]()
        counts = case.write(HERE)
        print(f"{name:22s} frames {counts[0]:5d}  beats {counts[1]:6d}  packets {counts[2]:5d}  "
              f"events {counts[3]:5d}  ops {counts[4]:4d}")


if __name__ == "__main__":
    main(sys.argv[1:])
