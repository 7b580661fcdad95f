import random
from dataclasses import dataclass, field

import pse_model as m

ROUTER_MAC = 0x02_00_00_00_00_01


@dataclass
class Session:
    mac: int
    sid: int
    index: int
    tpids: tuple = ()          # tag protocol IDs, outer first
    vids: tuple = ()
    mru: int = 1492
    rate: int = 0
    burst: int = 4095
    police: bool = False
    block: bool = False
    port: int = 0

    @property
    def key(self):
        vids = list(self.vids) + [0, 0]
        return m.make_key(self.mac, self.sid, vids[0], vids[1])

    @property
    def tags(self):
        return len(self.tpids)

    def flags(self, clear=True):
        return (m.FLAG_CLEAR if clear else 0) | (m.FLAG_POLICE if self.police else 0) | \
            (m.FLAG_BLOCK if self.block else 0)


def header(dst, src, tags, etype, payload, length):
    raw = dst.to_bytes(6, "big") + src.to_bytes(6, "big")
    for tpid, vid in tags:
        raw += tpid.to_bytes(2, "big") + (vid & 0xFFF).to_bytes(2, "big")
    raw += etype.to_bytes(2, "big") + bytes(payload)
    raw = raw[:64].ljust(64, b"\0")
    # bytes past the frame's length are zero, so no field depends on them
    if length < 64:
        raw = raw[:length].ljust(64, b"\0")
    return int.from_bytes(raw, "big")


def pppoe(code, sid, body, version=0x11):
    return bytes([version, code]) + sid.to_bytes(2, "big") + len(body).to_bytes(2, "big") + body


def session_frame(session, length=64, protocol=0x0021, code=0, version=0x11, lcp_code=None,
                  port=None, tags=None, mac=None, sid=None, fill=0):
    """A PPPoE session frame; returns (data, length, port)."""
    body = protocol.to_bytes(2, "big")
    if lcp_code is not None:
        body += bytes([lcp_code, 1, 0, 8]) + (0x11223344).to_bytes(4, "big")
    body += bytes((fill + i) & 0xFF for i in range(40))
    tags = list(zip(session.tpids, session.vids)) if tags is None else tags
    data = header(ROUTER_MAC, session.mac if mac is None else mac, tags, m.ETH_PPPOE_S,
                  pppoe(code, session.sid if sid is None else sid, body, version), length)
    return data, length, session.port if port is None else port


def discovery_frame(mac, sid=0, code=0x09, tags=(), length=64, port=0, version=0x11):
    body = bytes([0x01, 0x01, 0x00, 0x00, 0x01, 0x03, 0x00, 0x04]) + mac.to_bytes(6, "big")[:4]
    data = header(0xFFFFFFFFFFFF, mac, list(tags), m.ETH_PPPOE_D, pppoe(code, sid, body, version), length)
    return data, length, port


def other_frame(mac, etype, tags=(), length=64, port=0):
    payload = bytes([0x45, 0x00]) + bytes(range(40))
    return header(ROUTER_MAC, mac, list(tags), etype, payload, length), length, port


def config_frame(opcode, tag, flags=0, index=0, key=(0, 0, 0, 0), mru=0, rate=0, burst=0,
                 port=m.CFG_PORT, length=64, etype=m.ETH_CONFIG, tags=()):
    mac, sid, ovid, ivid = key
    body = bytes([opcode, flags]) + tag.to_bytes(2, "big") + index.to_bytes(2, "big")
    body += mac.to_bytes(6, "big") + sid.to_bytes(2, "big") + ovid.to_bytes(2, "big")
    body += ivid.to_bytes(2, "big") + mru.to_bytes(2, "big") + rate.to_bytes(2, "big")
    body += burst.to_bytes(2, "big")
    return header(0x02_00_00_00_00_FE, 0x02_00_00_00_00_CC, list(tags), etype, body[:50], length), length, port


def session_key(session):
    vids = list(session.vids) + [0, 0]
    return session.mac, session.sid, vids[0], vids[1]


# KEYS WITH CHOSEN BUCKETS

class KeySolver:
    """Finds MAC addresses whose key falls in chosen buckets of both ways.

    The CRC starts at zero, so it is linear in the key, and the 20 hash bits
    are a linear map of the 48 MAC bits.
    """

    def __init__(self):
        self.rows = []
        for bit in range(48):
            key = 1 << (40 + bit)
            h0, h1 = m.crc10(key, m.POLY[0]), m.crc10(key, m.POLY[1])
            self.rows.append((h0 | h1 << 10, 1 << bit))
        self.basis = []
        for vector, combination in self.rows:
            for pivot_vector, pivot_combination in self.basis:
                if vector ^ pivot_vector < vector:
                    vector ^= pivot_vector
                    combination ^= pivot_combination
            if vector:
                self.basis.append((vector, combination))
                self.basis.sort(reverse=True)

    def solve(self, rng, sid, ovid, ivid, bucket0, bucket1, source=None):
        """Returns a MAC and session ID; the session ID changes when the MAC alone can't reach."""
        source = source or unicast
        # Both polynomials are divisible by x + 1, so the two bucket numbers
        # of every key have the parity of the key.
        if bin(bucket0).count("1") % 2 != bin(bucket1).count("1") % 2:
            raise ValueError(f"buckets {bucket0} and {bucket1} differ in parity")
        while True:
            try:
                return self._solve(source(rng), sid, ovid, ivid, bucket0, bucket1), sid
            except ValueError:
                sid = rng.randrange(1, 0xFFFF)

    def _solve(self, base_mac, sid, ovid, ivid, bucket0, bucket1):
        key = m.make_key(base_mac, sid, ovid, ivid)
        target = (m.crc10(key, m.POLY[0]) ^ bucket0) | (m.crc10(key, m.POLY[1]) ^ bucket1) << 10
        combination = 0
        for pivot_vector, pivot_combination in self.basis:
            if target ^ pivot_vector < target:
                target ^= pivot_vector
                combination ^= pivot_combination
        if target:
            raise ValueError("bucket pair not reachable")
        mac = base_mac ^ combination
        assert m.buckets(m.make_key(mac, sid, ovid, ivid)) == (bucket0, bucket1)
        return mac


def unicast(rng):
    return (rng.getrandbits(48) & ~(1 << 40)) | (1 << 41)


def any_mac(rng):
    return rng.getrandbits(48)
