# ============================================================================
# frames.py : Ethernet, IP, UDP and GTP-U frame builders
# ============================================================================

import struct


# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------
def ones_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = 0
    for k in range(0, len(data), 2):
        total += (data[k] << 8) | data[k + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def with_checksum(header):
    header = bytearray(header)
    header[10:12] = b"\0\0"
    checksum = ~ones_sum(bytes(header)) & 0xFFFF
    header[10:12] = struct.pack(">H", checksum)
    return bytes(header)


def incremental_checksum(old_checksum, old_words, new_words):
    """Header checksum after some 16-bit words change (RFC 1624, equation 3)."""
    total = ~old_checksum & 0xFFFF
    for old, new in zip(old_words, new_words):
        total += (~old & 0xFFFF) + new
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# ----------------------------------------------------------------------------
# Layer 2
# ----------------------------------------------------------------------------
def ethernet(payload, ethertype, vlans=(), dst=b"\x02\x00\x00\x00\x00\x01", src=b"\x02\x00\x00\x00\x00\x02"):
    tags = b""
    for tpid, tci in vlans:
        tags += struct.pack(">HH", tpid, tci)
    return dst + src + tags + struct.pack(">H", ethertype) + payload


# ----------------------------------------------------------------------------
# IPv4 and IPv6
# ----------------------------------------------------------------------------
def ipv4(payload, src, dst, proto, ident=0, df=0, mf=0, offset=0, options=b"", tos=0, ttl=64):
    ihl = 5 + len(options) // 4
    frag = (df << 14) | (mf << 13) | (offset >> 3)
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, tos, ihl * 4 + len(payload), ident, frag, ttl, proto, 0,
                         src, dst) + options
    return with_checksum(header) + payload


def ipv6(payload, src, dst, next_header=17, flow=0, hop_limit=64):
    return struct.pack(">IHBB16s16s", (6 << 28) | flow, len(payload), next_header, hop_limit, src, dst) + payload


def fragments(datagram, sizes, later_options=None):
    """Split an IPv4 datagram at the payload sizes given (all but the last a multiple of 8).

    later_options replaces the options of every piece but the first.
    """
    ihl = (datagram[0] & 0x0F) * 4
    header = bytearray(datagram[:ihl])
    payload = datagram[ihl:]
    df = (header[6] >> 6) & 1
    pieces = []
    start = 0
    for index, size in enumerate(sizes):
        chunk = payload[start:start + size]
        last = start + size >= len(payload)
        piece_header = bytearray(header)
        if index and later_options is not None:
            piece_header = bytearray(header[:20]) + later_options
            piece_header[0] = 0x40 | (len(piece_header) // 4)
        total = len(piece_header) + len(chunk)
        piece_header[2:4] = struct.pack(">H", total)
        frag = (df << 14) | ((0 if last else 1) << 13) | (start >> 3)
        piece_header[6:8] = struct.pack(">H", frag)
        pieces.append(with_checksum(piece_header) + chunk)
        start += size
    assert start == len(payload), "sizes do not cover the payload"
    return pieces


# ----------------------------------------------------------------------------
# UDP and GTP-U
# ----------------------------------------------------------------------------
def udp(payload, sport, dport, pseudo=None):
    length = 8 + len(payload)
    checksum = 0
    if pseudo is not None:
        src, dst = pseudo
        words = src + dst + struct.pack(">IxxxB", length, 17)
        body = struct.pack(">HHHH", sport, dport, length, 0) + payload
        checksum = ~ones_sum(words + body) & 0xFFFF or 0xFFFF
    return struct.pack(">HHHH", sport, dport, length, checksum) + payload


def extension(kind, body):
    """One GTP-U extension header; the next type is filled in by gtpu()."""
    assert (len(body) + 2) % 4 == 0
    return [kind, bytes([(len(body) + 2) // 4]) + bytes(body)]


def pdu_session(qfi, pdu_type=0, flags=0, spare=0):
    """PDU session container (3GPP TS 38.415): type and flags in byte 1, QFI in bits 5:0 of byte 2."""
    return extension(0x85, bytes([(pdu_type << 4) | flags, (spare << 6) | qfi]))


def gtpu(inner, teid, seq=None, npdu=None, exts=(), message=255, version=1, pt=1, next_type=None):
    e = 1 if exts else 0
    s = 1 if seq is not None else 0
    pn = 1 if npdu is not None else 0
    optional = b""
    if e or s or pn:
        first = exts[0][0] if exts else (next_type or 0)
        optional = struct.pack(">HBB", seq or 0, npdu or 0, first)
    chain = b""
    for index, (kind, part) in enumerate(exts):
        following = exts[index + 1][0] if index + 1 < len(exts) else 0
        chain += part + bytes([following])
    rest = optional + chain + inner
    flags = (version << 5) | (pt << 4) | (e << 2) | (s << 1) | pn
    return struct.pack(">BBHI", flags, message, len(rest), teid) + rest
