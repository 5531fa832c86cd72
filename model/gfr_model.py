#!/usr/bin/env python3
# ============================================================================
# gfr_model.py : reference model of the gfr block
# ============================================================================

"""Reference model of the gfr block at its ports.

The model takes input frames, control-plane events and fragment timeouts in
order and returns the packets expected on m_axis, the subscriber records and
the counters. Lookups see the table as it stands when the packet is emitted.
"""

MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Classes, flags and registers
# ----------------------------------------------------------------------------
CLS_PASS = 0
CLS_GPDU = 1
CLS_GPDU_IFRAG = 2
CLS_OFRAG_FIRST = 3
CLS_OFRAG_NEXT = 4

HIT = 1 << 0
MISS = 1 << 1
NOT_GTP = 1 << 2
REASSEMBLED = 1 << 3
FRAG_PASS = 1 << 4
FRAG_REPLAY = 1 << 5
INNER_FRAG = 1 << 6
OUTER_FRAG = 1 << 7
MAC_ERROR = 1 << 8
TRUNCATED = 1 << 9

OP_CREATE = 1
OP_MODIFY = 2
OP_DELETE = 3

COUNTERS = {
    "RX_PACKETS":      0x0110,
    "TX_PACKETS":      0x0114,
    "GPDU_HIT":        0x0118,
    "TEID_MISS":       0x011C,
    "NOT_GTP":         0x0120,
    "MAC_ERROR":       0x0124,
    "REASM_DONE":      0x0128,
    "PIECES_REPLAYED": 0x012C,
    "FRAG_PASSED":     0x0130,
    "CREATE_OK":       0x0134,
    "CREATE_REJECTED": 0x0138,
    "MODIFY_MISS":     0x013C,
    "DELETE_MISS":     0x0140,
    "EVENT_BAD":       0x0144,
    "DISCARDED_BEATS": 0x0148,
}

REG_ID = 0x0000
REG_RATE_SEL = 0x0004
REG_RESUME = 0x0008
REG_TIMEOUT = 0x0100
REG_STATUS = 0x0104
REG_REC_BASE = 0x2000

ID_VALUE = 0x47465201
TIMEOUT_DEFAULT = 0x1000
HEADER_LIMIT = 128
CHUNK_BYTES = 128
CHUNKS = 128
PIECES_MAX = 8


# ----------------------------------------------------------------------------
# TEID hashing
# ----------------------------------------------------------------------------
def hash_way0(teid):
    x = teid & MASK32
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x ^ 0x9E3779B9


def hash_way1(teid):
    x = (teid ^ 0x7F4A7C15) & MASK32
    x ^= x >> 16
    x ^= (x << 9) & MASK32
    x ^= x >> 11
    x ^= (x << 3) & MASK32
    return x


def bucket_of(teid, way):
    h = hash_way0(teid) if way == 0 else hash_way1(teid)
    return h & 0xFF, h >> 8


# ----------------------------------------------------------------------------
# TEID table
# ----------------------------------------------------------------------------
class TeidTable:
    """Two ways of 256 buckets with three entries each, and a 16-entry stash."""

    SLOTS = 3
    STASH = 16

    def __init__(self):
        self.clear()

    def clear(self):
        # entry: [valid, sub, quotient]
        self.ways = [[[[0, 0, 0] for _ in range(self.SLOTS)] for _ in range(256)] for _ in range(2)]
        self.stash = [[0, 0, 0] for _ in range(self.STASH)]
        self.stash_peak = 0

    def stash_count(self):
        return sum(entry[0] for entry in self.stash)

    def find(self, teid):
        for way in (0, 1):
            bucket, quotient = bucket_of(teid, way)
            for entry in self.ways[way][bucket]:
                if entry[0] and entry[2] == quotient:
                    return entry
        for entry in self.stash:
            if entry[0] and entry[2] == teid:
                return entry
        return None

    def lookup(self, teid):
        entry = self.find(teid)
        return (True, entry[1]) if entry else (False, 0)

    def create(self, teid, sub):
        entry = self.find(teid)
        if entry:
            entry[1] = sub
            return "CREATE_OK"

        # Emptier bucket, way 0 on a tie
        buckets = [bucket_of(teid, way) for way in (0, 1)]
        used = [sum(e[0] for e in self.ways[way][buckets[way][0]]) for way in (0, 1)]
        way = 0 if used[0] <= used[1] else 1
        if used[way] < self.SLOTS:
            bucket, quotient = buckets[way]
            slot = next(e for e in self.ways[way][bucket] if not e[0])
            slot[:] = [1, sub, quotient]
            return "CREATE_OK"

        # Stash
        for entry in self.stash:
            if not entry[0]:
                entry[:] = [1, sub, teid]
                self.stash_peak = max(self.stash_peak, self.stash_count())
                return "CREATE_OK"
        return "CREATE_REJECTED"

    def modify(self, teid, sub):
        entry = self.find(teid)
        if not entry:
            return "MODIFY_MISS"
        entry[1] = sub
        return None

    def delete(self, teid):
        entry = self.find(teid)
        if not entry:
            return "DELETE_MISS"
        entry[0] = 0
        return None

    def relocate(self):
        """Move stash entries into their buckets while the engine is idle."""
        while self.relocate_pass():
            pass

    def relocate_pass(self):
        moved = False
        for index, entry in enumerate(self.stash):
            if not entry[0]:
                continue
            teid, sub = entry[2], entry[1]
            placed = False
            for way in (0, 1):
                bucket, quotient = bucket_of(teid, way)
                free = [e for e in self.ways[way][bucket] if not e[0]]
                if free:
                    free[0][:] = [1, sub, quotient]
                    placed = True
                    break
            for way in (0, 1):
                if placed:
                    break
                bucket, quotient = bucket_of(teid, way)
                for resident in self.ways[way][bucket]:
                    resident_teid = self.teid_of(way, bucket, resident[2])
                    other_bucket, other_quotient = bucket_of(resident_teid, 1 - way)
                    free = [e for e in self.ways[1 - way][other_bucket] if not e[0]]
                    if free:
                        free[0][:] = [1, resident[1], other_quotient]
                        resident[:] = [1, sub, quotient]
                        placed = True
                        break
            if placed:
                self.stash[index] = [0, 0, 0]
                moved = True
        return moved

    @staticmethod
    def teid_of(way, bucket, quotient):
        """Invert the hash of one way from its bucket and quotient."""
        h = (quotient << 8) | bucket
        if way == 0:
            x = h ^ 0x9E3779B9
            x = _unshift_left(x, 5)
            x = _unshift_right(x, 17)
            x = _unshift_left(x, 13)
            return x
        x = h
        x = _unshift_left(x, 3)
        x = _unshift_right(x, 11)
        x = _unshift_left(x, 9)
        x = _unshift_right(x, 16)
        return x ^ 0x7F4A7C15


def _unshift_left(y, shift):
    x = y
    for _ in range(32 // shift + 1):
        x = y ^ ((x << shift) & MASK32)
    return x


def _unshift_right(y, shift):
    x = y
    for _ in range(32 // shift + 1):
        x = y ^ (x >> shift)
    return x


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
class Desc:
    def __init__(self, cls=CLS_PASS):
        self.cls = cls
        self.strip = 0
        self.rhdr = 0
        self.teid = 0
        self.qfi = 0
        self.fkey = None
        self.foff = 0
        self.fmf = 0
        self.flen = 0
        self.slen = 0
        self.ifrag = 0


def _u16(b, k):
    return (b[k] << 8) | b[k + 1]


def _u32(b, k):
    return (b[k] << 24) | (b[k + 1] << 16) | (b[k + 2] << 8) | b[k + 3]


def _gtp_end(b, gtp, limit):
    """End offset, TEID and QFI of a G-PDU header at gtp, or None."""
    if gtp + 8 > limit:
        return None
    flags = b[gtp]
    if flags >> 5 != 1 or not (flags >> 4) & 1 or b[gtp + 1] != 255:
        return None
    teid = _u32(b, gtp + 4)
    qfi = None
    end = gtp + 8
    if flags & 0x07:
        end = gtp + 12
        if end > limit:
            return None

    # Extension headers only with E set
    if flags & 0x04:
        next_type = b[end - 1]
        while next_type != 0:
            if end >= limit:
                return None
            length = b[end] * 4
            if length == 0 or end + length > limit:
                return None
            if next_type == 0x85 and qfi is None:
                qfi = b[end + 2] & 0x3F
            next_type = b[end + length - 1]
            end += length
    return end, teid, qfi or 0


def _inner_ipv4(b, start, n):
    """How the inner packet at start reads: "other", "cut" (IPv4 header not inside), "fragment" or "whole"."""
    if start >= n or b[start] >> 4 != 4:
        return "other"
    if start + 20 > min(n, HEADER_LIMIT):
        return "cut"
    frag = _u16(b, start + 6)
    return "fragment" if frag & 0x2000 or frag & 0x1FFF else "whole"


def parse(frame):
    b = frame
    n = len(b)
    limit = min(n, HEADER_LIMIT)
    passed = Desc()

    # Ethernet and VLAN tags
    if n < 14:
        return passed
    l2 = 14
    ethertype = _u16(b, 12)
    for _ in range(2):
        if ethertype not in (0x8100, 0x88A8):
            break
        if l2 + 4 > limit:
            return passed
        ethertype = _u16(b, l2 + 2)
        l2 += 4

    # Outer IPv4, fragments first
    fragment = False
    if ethertype == 0x0800:
        if l2 + 20 > limit or b[l2] >> 4 != 4:
            return passed
        ihl = b[l2] & 0x0F
        total = _u16(b, l2 + 2)
        frag = _u16(b, l2 + 6)
        mf = (frag >> 13) & 1
        offset = frag & 0x1FFF
        fragment = bool(mf or offset)
        ip_end = l2 + ihl * 4
        if ihl < 5 or ip_end > limit:
            return passed
        fkey = (_u32(b, l2 + 12), _u32(b, l2 + 16), _u16(b, l2 + 4), b[l2 + 9])
        if fragment:
            if total < ihl * 4:
                return passed
            if offset:
                d = Desc(CLS_OFRAG_NEXT)
                d.rhdr = ip_end
                d.fkey, d.foff, d.fmf = fkey, offset, mf
                d.flen = total - ihl * 4
                d.slen = l2 + total
                return d
        if b[l2 + 9] != 17:
            return passed
        udp = ip_end
        udp_limit = min(limit, l2 + total) if fragment else limit
    elif ethertype == 0x86DD:
        if l2 + 40 > limit or b[l2 + 6] != 17:
            return passed
        udp = l2 + 40
        udp_limit = limit
    else:
        return passed

    # UDP and GTP-U
    if udp + 8 > udp_limit or _u16(b, udp + 2) != 2152:
        return passed
    gtp = _gtp_end(b, udp + 8, udp_limit)
    if gtp is None:
        return passed
    end, teid, qfi = gtp
    inner_end = min(n, l2 + total) if fragment else n
    if end >= inner_end:
        return passed
    inner = _inner_ipv4(b, end, n)
    if inner == "cut":
        return passed

    if fragment:
        d = Desc(CLS_OFRAG_FIRST)
        d.rhdr = end
        d.teid, d.qfi = teid, qfi
        d.fkey, d.foff, d.fmf = fkey, offset, mf
        d.flen = total - ihl * 4
        d.slen = l2 + total
        d.ifrag = int(inner == "fragment")
        return d

    if inner == "fragment":
        inner_ihl = b[end] & 0x0F
        inner_total = _u16(b, end + 2)
        if inner_ihl < 5 or inner_total < inner_ihl * 4:
            return passed
        frag = _u16(b, end + 6)
        d = Desc(CLS_GPDU_IFRAG)
        d.strip = end
        d.rhdr = inner_ihl * 4
        d.teid, d.qfi = teid, qfi
        d.fkey = (_u32(b, end + 12), _u32(b, end + 16), _u16(b, end + 4), b[end + 9])
        d.foff, d.fmf = frag & 0x1FFF, (frag >> 13) & 1
        d.flen = inner_total - inner_ihl * 4
        d.slen = inner_total
        return d

    d = Desc(CLS_GPDU)
    d.strip = end
    d.teid, d.qfi = teid, qfi
    return d


# ----------------------------------------------------------------------------
# IPv4 header checksum
# ----------------------------------------------------------------------------
def ipv4_checksum(header):
    total = 0
    for k in range(0, len(header), 2):
        if k != 10:
            total += (header[k] << 8) | header[k + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# ----------------------------------------------------------------------------
# Output packets
# ----------------------------------------------------------------------------
class Packet:
    """One packet expected on m_axis.

    free is set where the specification leaves its place among other packets
    open. Packets of one group (grp) leave in seq order.
    """

    def __init__(self, data, flags, teid=0, qfi=0, sub=0, err=0, free=False, src=0, grp=0, seq=0):
        self.data = bytes(data)
        self.flags = flags
        self.teid = teid
        self.qfi = qfi
        self.sub = sub
        self.err = err
        self.free = free
        self.src = src
        self.grp = grp
        self.seq = seq

    def tuser(self):
        """TUSER of every beat but bit 56, which is set on tlast when err is."""
        flags = self.flags & ~MAC_ERROR
        return (self.sub & 0x3FF) | ((self.qfi & 0x3F) << 10) | ((self.teid & MASK32) << 16) | (flags << 48)


class Piece:
    def __init__(self, frame, desc, err, src):
        self.frame = frame
        self.desc = desc
        self.err = err
        self.src = src

    @property
    def start(self):
        return self.desc.foff * 8

    @property
    def end(self):
        return self.desc.foff * 8 + self.desc.flen

    def stored(self):
        """Bytes kept in the buffer: the inner fragment, or the outer one whole."""
        d = self.desc
        if d.cls == CLS_GPDU_IFRAG:
            return self.frame[d.strip:d.strip + d.slen]
        return self.frame[:d.slen]


class Context:
    def __init__(self, key, number):
        self.key = key
        self.number = number
        self.pieces = []
        self.chunks = 0
        self.first = None


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, contexts=16):
        self.context_limit = contexts
        self.table = TeidTable()
        self.records = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.contexts = []
        self.chunks_free = CHUNKS
        self.groups = 0
        self.timeout = TIMEOUT_DEFAULT

    # Core reset
    def core_reset(self):
        self.table.clear()
        self.records = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.contexts = []
        self.chunks_free = CHUNKS
        self.timeout = TIMEOUT_DEFAULT

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # ------------------------------------------------------------------------
    # Control-plane events
    # ------------------------------------------------------------------------
    def event(self, word):
        op = (word >> 124) & 0xF
        teid = word & MASK32
        sub = (word >> 32) & 0x3FF
        if op == OP_CREATE:
            self.count(self.table.create(teid, sub))
        elif op == OP_MODIFY:
            miss = self.table.modify(teid, sub)
            if miss:
                self.count(miss)
        elif op == OP_DELETE:
            miss = self.table.delete(teid)
            if miss:
                self.count(miss)
        else:
            self.count("EVENT_BAD")

    # ------------------------------------------------------------------------
    # Emission, lookup and record update
    # ------------------------------------------------------------------------
    def emit(self, data, flags, teid=0, qfi=0, lookup=False, err=0, **place):
        sub = 0
        if lookup:
            hit, sub = self.table.lookup(teid)
            flags |= HIT if hit else MISS
            self.count("GPDU_HIT" if hit else "TEID_MISS")
        if err:
            flags |= MAC_ERROR
        self.count("TX_PACKETS")
        if flags & HIT and not err:
            packets, octets = self.records.get(sub, (0, 0))
            self.records[sub] = ((packets + 1) & 0xFFFFFF, (octets + len(data)) & 0xFFFFFFFFFF)
        return Packet(data, flags, teid if lookup else 0, qfi if lookup else 0, sub, err, **place)

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------
    def frame(self, frame, err=0, src=0):
        """Packets that one input frame makes leave, in order."""
        frame = bytes(frame)
        self.count("RX_PACKETS")
        if err:
            self.count("MAC_ERROR")
        d = parse(frame)

        if d.cls == CLS_PASS:
            self.count("NOT_GTP")
            return [self.emit(frame, NOT_GTP, err=err, src=src)]
        if d.cls == CLS_GPDU:
            return [self.emit(frame[d.strip:], 0, d.teid, d.qfi, True, err, src=src)]
        return self.store(Piece(frame, d, err, src))

    def pass_through(self, piece):
        d = piece.desc
        self.count("FRAG_PASSED")
        if d.cls == CLS_GPDU_IFRAG:
            return self.emit(piece.frame[d.strip:], FRAG_PASS | INNER_FRAG, d.teid, d.qfi, True, piece.err,
                             src=piece.src)
        return self.emit(piece.frame, FRAG_PASS | OUTER_FRAG, err=piece.err, src=piece.src)

    def store(self, piece):
        d = piece.desc
        inner = d.cls == CLS_GPDU_IFRAG
        key = ("inner", d.teid, d.fkey) if inner else ("outer", d.fkey)
        need = -(-d.slen // CHUNK_BYTES)
        context = next((c for c in self.contexts if c.key == key), None)

        # Context and chunks
        if not 1 <= d.slen <= CHUNK_BYTES * CHUNKS or need > self.chunks_free:
            return [self.pass_through(piece)]
        if context is None:
            if len(self.contexts) >= self.context_limit:
                return [self.pass_through(piece)]
            self.groups += 1
            context = Context(key, self.groups)
            self.contexts.append(context)
        elif len(context.pieces) >= PIECES_MAX:
            return [self.pass_through(piece)] + self.replay(context, piece.src)

        context.pieces.append(piece)
        context.chunks += need
        self.chunks_free -= need
        if not context.first or piece.start == 0:
            context.first = piece

        # Piece by piece, or whole
        if piece.err or len(piece.stored()) < d.slen:
            return self.replay(context, piece.src)
        last = [p for p in context.pieces if not p.desc.fmf]
        if last and sum(p.desc.flen for p in context.pieces) >= last[0].end:
            if self.complete(context):
                return self.reassemble(context, piece.src)
            return self.replay(context, piece.src)
        return []

    @staticmethod
    def complete(context):
        last = [p for p in context.pieces if not p.desc.fmf]
        if len(last) != 1:
            return False
        covered = 0
        for piece in sorted(context.pieces, key=lambda p: p.start):
            if piece.start != covered:
                return False
            covered = piece.end
        return covered == last[0].end

    def release(self, context):
        self.contexts.remove(context)
        self.chunks_free += context.chunks

    def reassemble(self, context, src):
        pieces = sorted(context.pieces, key=lambda p: p.start)
        first = pieces[0]
        d = first.desc
        self.release(context)
        self.count("REASM_DONE")
        place = dict(free=True, src=src, grp=context.number)

        if d.cls == CLS_GPDU_IFRAG:
            ihl = d.rhdr
            payload = b"".join(p.stored()[p.desc.rhdr:] for p in pieces)
            header = bytearray(first.stored()[:ihl])
            total = ihl + len(payload)
            header[2] = total >> 8
            header[3] = total & 0xFF
            header[6] &= 0xC0
            header[7] = 0
            checksum = ipv4_checksum(header)
            header[10] = checksum >> 8
            header[11] = checksum & 0xFF
            return [self.emit(bytes(header) + payload, REASSEMBLED, d.teid, d.qfi, True, **place)]

        data = b"".join(p.stored()[p.desc.rhdr:] for p in pieces)
        flags = REASSEMBLED | (INNER_FRAG if d.ifrag else 0)
        return [self.emit(data, flags, d.teid, d.qfi, True, **place)]

    def replay(self, context, src):
        """Pieces one by one in arrival order, with the TEID and QFI of the context."""
        self.release(context)
        out = []
        teid, qfi = context.first.desc.teid, context.first.desc.qfi
        for seq, piece in enumerate(context.pieces):
            d = piece.desc
            self.count("PIECES_REPLAYED")
            place = dict(free=True, src=src, grp=context.number, seq=seq)
            if d.cls == CLS_GPDU_IFRAG:
                out.append(self.emit(piece.stored(), FRAG_REPLAY | INNER_FRAG, teid, qfi, True, piece.err, **place))
            else:
                out.append(self.emit(piece.stored(), FRAG_REPLAY | OUTER_FRAG, err=piece.err, **place))
        return out

    def expire(self, src=0):
        """Every open datagram times out and is replayed piece by piece."""
        out = []
        for context in list(self.contexts):
            out += self.replay(context, src)
        return out

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def status(self):
        count = self.table.stash_count()
        return count | (self.table.stash_peak << 8) | (len(self.contexts) << 16) | (self.chunks_free << 24)

    def record(self, sub):
        packets, octets = self.records.get(sub, (0, 0))
        return (packets << 40) | octets

    def read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_TIMEOUT:
            return self.timeout
        if addr == REG_STATUS:
            return self.status()
        for name, where in COUNTERS.items():
            if addr == where:
                return self.counters[name]
        if REG_REC_BASE <= addr < REG_REC_BASE + 8 * 1024:
            value = self.record((addr - REG_REC_BASE) >> 3)
            return value & MASK32 if addr & 4 == 0 else value >> 32
        return 0
