from collections import deque
from dataclasses import dataclass, field

# SIZES
HDR_DEPTH = 12
VFIFO_DEPTH = 8
PUNT_LIST = 4
PUNT_MSGS = 42
SESSIONS = 2048
BUCKETS = 1024
MAX_MOVES = 8
REFRESH_GAP = 4096
CLEAR_CYCLES = 256
IN_FLIGHT = 12              # an access issued this close to a core reset may lose its write
TICK_PERIODS = 64
CFG_PORT = 15

# ETHERTYPES
ETH_VLAN = (0x8100, 0x88A8, 0x9100)
ETH_PPPOE_D = 0x8863
ETH_PPPOE_S = 0x8864
ETH_CONFIG = 0x88B5
PPP_LCP = 0xC021

# FRAME CLASSES
STASH_DEPTH = 4        # the top's default STASH_DEPTH
NOT_PPPOE, MALFORMED, DISCOVERY, LCP_ECHO, CONTROL, DATA, CONFIG = range(7)
PUNT_CLASSES = (DISCOVERY, LCP_ECHO, CONTROL)

# ACTIONS AND REASONS
FORWARD, DROP, PUNT, HOST, ACT_CONFIG = 1, 2, 3, 4, 5
(R_NONE, R_NOT_PPPOE, R_MALFORMED, R_MISS, R_MRU, R_POLICED, R_BLOCKED,
 R_DISCOVERY, R_LCP_ECHO, R_CONTROL, R_CONFIG_OK, R_CONFIG_DROP) = range(12)

# CONFIGURATION
OP_INSERT, OP_DELETE, OP_WRITE_PARAMS, OP_READ_COUNTERS, OP_READ_STATS = 1, 2, 3, 4, 5
ST_OK, ST_KEY_PRESENT, ST_TABLE_FULL, ST_NOT_FOUND, ST_BAD_OP = range(5)
LOC_WAY0, LOC_WAY1, LOC_STASH, LOC_NONE = range(4)
FLAG_CLEAR, FLAG_POLICE, FLAG_BLOCK = 1, 2, 4
POLY = (0x233, 0x3D9)

KIND_FRAME, KIND_RESPONSE = 1, 2


def mask(width):
    return (1 << width) - 1


# FIELD LAYOUTS (name: (low bit, width))
VERDICT_FIELDS = {
    "seq": (112, 16), "action": (108, 4), "reason": (104, 4), "punt_drop": (103, 1),
    "port": (99, 4), "len": (85, 14), "hit": (84, 1), "index": (73, 11), "tags": (71, 2),
    "protocol": (55, 16), "session_id": (39, 16), "outer_vid": (27, 12), "inner_vid": (15, 12),
}

META_FIELDS = {
    "kind": (252, 4), "seq": (236, 16), "reason": (232, 4), "port": (228, 4), "len": (214, 14),
    "hit": (213, 1), "index": (202, 11), "tags": (200, 2), "protocol": (184, 16),
    "opcode": (176, 8), "status": (168, 8), "tag": (152, 16), "rsp_index": (141, 11),
    "location": (139, 2), "moves": (135, 4), "packets": (99, 32), "bytes": (59, 40),
    "punt_drops": (27, 32), "cfg_drops": (11, 16), "stash_used": (6, 5),
}


def pack(layout, values):
    word = 0
    for name, value in values.items():
        low, width = layout[name]
        word |= (value & mask(width)) << low
    return word


def unpack(layout, word):
    return {name: (word >> low) & mask(width) for name, (low, width) in layout.items()}


def field_mask(layout, names):
    word = 0
    for name in names:
        low, width = layout[name]
        word |= mask(width) << low
    return word


# Interpretations taken where the interface text leaves a choice open. The
# generator and the tests name them, so a change of the specification is one
# edit here.
CHOICES = {
    # A malformed PPPoE frame still reports the session ID and PPP protocol
    # found at their offsets.
    "malformed_fields_parsed": True,
    # INSERT location: where the inserted key stands after the relocation.
    "insert_location_last_write": False,
    # KEY_PRESENT reports the index and location of the present key.
    "key_present_reports_entry": True,
    # Frame punts carry location 0 (the response-only fields are all zero).
    "frame_punt_location": LOC_WAY0,
}


# PARSER

@dataclass
class Parsed:
    cls: int
    key: int = 0
    tags: int = 0
    outer_vid: int = 0
    inner_vid: int = 0
    session_id: int = 0
    protocol: int = 0
    info_len: int = 0
    request: dict = field(default_factory=dict)


def parse(data, length, port):
    raw = data.to_bytes(64, "big")

    def u16(offset):
        return raw[offset] << 8 | raw[offset + 1]

    etype = u16(12)
    if port == CFG_PORT and etype == ETH_CONFIG:
        request = {
            "opcode": raw[14], "flags": raw[15], "tag": u16(16), "index": u16(18) & 0x7FF,
            "mac": int.from_bytes(raw[20:26], "big"), "sid": u16(26),
            "ovid": u16(28) & 0xFFF, "ivid": u16(30) & 0xFFF, "mru": u16(32) & 0x3FFF,
            "rate": u16(34), "burst": u16(36) & 0xFFF,
        }
        request["key"] = make_key(request["mac"], request["sid"], request["ovid"], request["ivid"])
        return Parsed(CONFIG, request=request)

    offset = 12
    tags = 0
    vids = [0, 0]
    while etype in ETH_VLAN and tags < 2:
        vids[tags] = u16(offset + 2) & 0xFFF
        offset += 4
        etype = u16(offset)
        tags += 1
    result = Parsed(NOT_PPPOE, tags=tags, outer_vid=vids[0], inner_vid=vids[1])
    if etype in ETH_VLAN or etype not in (ETH_PPPOE_D, ETH_PPPOE_S):
        return result

    pppoe = offset + 2
    session = etype == ETH_PPPOE_S
    version, code, sid = raw[pppoe], raw[pppoe + 1], u16(pppoe + 2)
    protocol = u16(pppoe + 6) if session else 0
    result.session_id = sid
    result.protocol = protocol
    result.key = make_key(int.from_bytes(raw[6:12], "big"), sid, vids[0], vids[1])
    if version != 0x11 or (session and (code != 0 or length < 22 + 4 * tags)):
        result.cls = MALFORMED
        if not CHOICES["malformed_fields_parsed"]:
            result.session_id = result.protocol = 0
        return result
    if not session:
        result.cls = DISCOVERY
    elif protocol == PPP_LCP and raw[pppoe + 8] in (9, 10):
        result.cls = LCP_ECHO
    elif protocol & 0x8000:
        result.cls = CONTROL
    else:
        result.cls = DATA
    result.info_len = length - 22 - 4 * tags
    return result


def make_key(mac, sid, outer_vid, inner_vid):
    return (mac & mask(48)) << 40 | (sid & 0xFFFF) << 24 | (outer_vid & 0xFFF) << 12 | (inner_vid & 0xFFF)


# HASH AND TABLE

def crc10(key, poly):
    crc = 0
    for bit in range(87, -1, -1):
        feedback = (crc >> 9 & 1) ^ (key >> bit & 1)
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= poly
    return crc


_bucket_cache = {}


def buckets(key):
    pair = _bucket_cache.get(key)
    if pair is None:
        pair = (crc10(key, POLY[0]), crc10(key, POLY[1]))
        _bucket_cache[key] = pair
    return pair


class Table:
    def __init__(self, stash_depth=STASH_DEPTH):
        self.stash_depth = stash_depth
        self.clear()

    def clear(self):
        self.ways = [[[None, None] for _ in range(BUCKETS)] for _ in range(2)]
        self.stash = [None] * self.stash_depth

    def find(self, key):
        pair = buckets(key)
        for way in (0, 1):
            for slot in (0, 1):
                entry = self.ways[way][pair[way]][slot]
                if entry is not None and entry[0] == key:
                    return way, slot, entry[1]
        for slot, entry in enumerate(self.stash):
            if entry is not None and entry[0] == key:
                return LOC_STASH, slot, entry[1]
        return None

    def lookup(self, key):
        found = self.find(key)
        return (True, found[2]) if found else (False, 0)

    def stash_used(self):
        return sum(entry is not None for entry in self.stash)

    def insert(self, key, index):
        """Returns (status, rsp_index, location, moves)."""
        found = self.find(key)
        if found:
            if CHOICES["key_present_reports_entry"]:
                return ST_KEY_PRESENT, found[2], found[0], 0
            return ST_KEY_PRESENT, index, LOC_NONE, 0
        pair = buckets(key)
        for way in (0, 1):
            bucket = self.ways[way][pair[way]]
            if None in bucket:
                bucket[bucket.index(None)] = (key, index)
                return ST_OK, index, way, 0
        if None not in self.stash:
            return ST_TABLE_FULL, 0, LOC_NONE, 0
        hand = (key, index)
        way = 0
        for move in range(MAX_MOVES):
            bucket = self.ways[way][buckets(hand[0])[way]]
            bucket[move % 2], hand = hand, bucket[move % 2]
            way ^= 1
            bucket = self.ways[way][buckets(hand[0])[way]]
            if None in bucket:
                bucket[bucket.index(None)] = hand
                location = way if CHOICES["insert_location_last_write"] else self._location(key)
                return ST_OK, index, location, move + 1
        self.stash[self.stash.index(None)] = hand
        location = LOC_STASH if CHOICES["insert_location_last_write"] else self._location(key)
        return ST_OK, index, location, MAX_MOVES

    def _location(self, key):
        return self.find(key)[0]

    def delete(self, key):
        """Returns (status, rsp_index, location)."""
        found = self.find(key)
        if not found:
            return ST_NOT_FOUND, 0, LOC_NONE
        way, slot, index = found
        if way == LOC_STASH:
            self.stash[slot] = None
        else:
            self.ways[way][buckets(key)[way]][slot] = None
        return ST_OK, index, way


# SESSION RECORDS

@dataclass
class Record:
    bytes: int = 0
    tokens: int = 0
    mru: int = 0
    packets: int = 0
    time: int = 0
    rate: int = 0
    burst: int = 0
    police: bool = False
    block: bool = False
    known: bool = False
    touched: int = -(1 << 30)   # issue cycle of the last access

    def refilled(self, now):
        elapsed = (now - self.time) & 0xFFFF
        return min(self.tokens + elapsed * self.rate, self.burst * 4096)


def session_update(record, now, length, info_len):
    """Applies one data frame to its record; returns (action, reason)."""
    tokens = record.refilled(now)
    cost = length * 256
    if record.block:
        outcome = (DROP, R_BLOCKED)
    elif info_len > record.mru:
        outcome = (DROP, R_MRU)
    elif record.police and tokens < cost:
        outcome = (DROP, R_POLICED)
    else:
        outcome = (FORWARD, R_NONE)
        record.packets = (record.packets + 1) & mask(32)
        record.bytes = (record.bytes + length) & mask(40)
        if record.police:
            tokens -= cost
    record.tokens = tokens
    record.time = now
    return outcome


# TIME REFERENCE

class TimeBase:
    """Refill time ticks as the core domain sees them.

    Tref edges are counted by a prescaler in the tref domain. Every 64th
    counted edge toggles the bit that crosses into the core domain, where it
    becomes visible to an issue `latency` cycles after the first core edge
    that follows it. The prescaler phase, the latency and the restart on a
    tref reset are not fixed by the interface, so they are variant knobs.
    """

    def __init__(self, period_ps, tref_phase_ps, latency=2, prescale_phase=0,
                 restart_on_tref_reset=True, restart_on_core_reset=False, tref_sync=2, tref_period_ps=3200):
        self.period = period_ps
        self.tref_phase = tref_phase_ps
        self.tref_period = tref_period_ps
        self.latency = latency
        self.count = prescale_phase
        self.restart_tref = restart_on_tref_reset
        self.restart_core = restart_on_core_reset
        self.tref_sync = tref_sync
        self.next_edge = 0
        self.resets = []            # (assert_ps, release_ps or None)
        self.reset_edges = 0        # tref edges seen inside the current reset
        self.in_reset = True
        self.pending = deque()      # core cycles at which a tick becomes visible

    def posedge_ps(self, cycle):
        return self.period // 2 + cycle * self.period

    def tref_edge_ps(self, number):
        return self.tref_phase + self.tref_period * number

    def tref_reset(self, assert_ps, release_ps):
        self.resets.append((assert_ps, release_ps))

    def core_reset_released(self):
        if self.restart_core:
            self.count = 0

    def _pin_in_reset(self, time_ps):
        return any(start <= time_ps < stop for start, stop in self.resets)

    def advance(self, upto_ps):
        """Processes tref edges before upto_ps."""
        while self.tref_edge_ps(self.next_edge) < upto_ps:
            time_ps = self.tref_edge_ps(self.next_edge)
            self.next_edge += 1
            if self._pin_in_reset(time_ps):
                self.reset_edges = 0
                if not self.in_reset:
                    self.in_reset = True
                    if self.restart_tref:
                        self.count = 0
                continue
            if self.in_reset:
                self.reset_edges += 1
                if self.reset_edges < self.tref_sync:
                    continue
                self.in_reset = False
                continue
            self.count = (self.count + 1) % TICK_PERIODS
            if self.count == 0:
                first = -(-(time_ps - self.period // 2 + 1) // self.period)
                self.pending.append(first + self.latency)

    def ticks_until(self, cycle):
        """Ticks that become visible in cycles up to `cycle`."""
        self.advance(self.posedge_ps(cycle))
        number = 0
        while self.pending and self.pending[0] <= cycle:
            self.pending.popleft()
            number += 1
        return number


# CYCLE MODEL

DEFAULT_TIMING = {
    "reset_sync": 2,            # core cycles from the pin release to the start of the clear
    "punt_out_latency": 2,      # cycles from a beat write to punt_data
    "fifo_free_same_cycle": False,
    "refresh_offset": 0,        # refresh request relative to first credit - 1 + 4096 k
    "hold_release": 1,          # next issue after the response's third beat
    "cfg_base": 12,             # issue to response ready, any operation
    "cfg_per_move": 6,
    "cfg_verdict_at_done": False,
}


@dataclass
class Item:
    kind: str                   # "frame" or "refresh"
    issue: int = -1
    arrival: int = -1
    seq: int = 0
    data: int = 0
    length: int = 0
    port: int = 0
    parsed: Parsed = None
    verdict: dict = None
    punt_meta: dict = None      # frame punt or response metadata
    wants_punt: bool = False
    config_reserved: bool = False
    config_dropped: bool = False
    tag: object = None          # executor's frame number


@dataclass
class Message:
    item: Item
    admit: int                  # cycle in which it entered the list
    ready: int                  # first cycle the writer may start it
    start: int = -1


class Engine:
    def __init__(self, timebase, stash_depth=STASH_DEPTH, timing=None):
        self.timebase = timebase
        self.timing = dict(DEFAULT_TIMING, **(timing or {}))
        self.table = Table(stash_depth)
        self.records = [Record() for _ in range(SESSIONS)]
        self.events = []            # (cycle, text) of note for the tests
        self.refresh_cycles = []
        self.cycle = 0
        self._reset_state()
        self.in_reset = True
        self.first_credit = None

    # RESET

    def _reset_state(self):
        self.table.clear()
        self.buffer = deque()       # frames not yet issued
        self.entries = 0            # header buffer entries in use
        self.recent = deque(maxlen=3)   # last issue cycles
        self.last_issue = -100
        self.inflight = deque()     # issued items waiting for their verdict write
        self.vfifo = deque()
        self.plist = deque()        # admitted messages not yet fully written
        self.places = 0
        self.room = 0
        self.writer = None
        self.queue = deque()        # (available cycle, beat, last, message)
        self.pout = None
        self.credits_pending = 0
        self.credit_out = False
        self.releases = []          # (cycle, count)
        self.hold_until = None      # None, or "busy" while a configuration runs, or a cycle
        self.seq = 0
        self.now = 0
        self.refresh_next = None
        self.refresh_pending = False
        self.refresh_pointer = 0
        self.punt_drops = 0
        self.cfg_drops = 0
        self.clear_end = None
        self.accepting = False
        self.time_from = None
        self.admitted_now = False

    def reset(self):
        """Core reset asserted at the pin in the current cycle."""
        self._reset_state()
        self.in_reset = True
        # Records are kept, apart from those whose last write may still have
        # been in the pipeline when the reset acted.
        for record in self.records:
            if self.cycle - record.touched < IN_FLIGHT:
                record.known = False

    def release(self):
        """First cycle with the core reset released at the pin."""
        self.in_reset = False
        start = self.cycle + self.timing["reset_sync"]
        self.clear_end = start + CLEAR_CYCLES
        self.first_credit = self.clear_end
        self.releases.append((self.first_credit - 1, HDR_DEPTH))
        self.refresh_next = self.first_credit - 1 + REFRESH_GAP + self.timing["refresh_offset"]
        self.time_from = start
        self.timebase.core_reset_released()

    # OUTPUTS OF THE CURRENT CYCLE

    def outputs(self):
        verdict = self.vfifo[0] if self.vfifo else None
        beat = self.pout
        return {
            "credit": self.credit_out,
            "verdict_valid": verdict is not None,
            "verdict": verdict,
            "punt_valid": beat is not None,
            "punt": beat,
        }

    # ONE CYCLE

    def step(self, hdr=None, verdict_ready=True, punt_ready=True, tag=None):
        """Advances from cycle c to c + 1. hdr is (data, length, port) or None."""
        c = self.cycle
        ticks = self.timebase.ticks_until(c)
        if self.time_from is not None and c >= self.time_from:
            self.now = (self.now + ticks) & 0xFFFF
        if self.in_reset:
            self.cycle += 1
            return None

        # handshakes of this cycle
        verdict_moved = bool(self.vfifo) and verdict_ready
        beat_moved = self.pout is not None and punt_ready
        occupancy = len(self.vfifo)
        if verdict_moved:
            self.vfifo.popleft()
            if self.timing["fifo_free_same_cycle"]:
                occupancy -= 1
        freed_room = 0
        if beat_moved:
            if self.pout["last"]:
                freed_room = 1
            self.pout = None

        # header in
        accepted = None
        if hdr is not None and self.accepting:
            if self.entries >= HDR_DEPTH:
                raise AssertionError(f"cycle {c}: frame sent with no buffer entry free")
            data, length, port = hdr
            item = Item("frame", arrival=c, seq=self.seq, data=data, length=length, port=port,
                        parsed=parse(data, length, port), tag=tag)
            self.seq = (self.seq + 1) & 0xFFFF
            self.entries += 1
            self.buffer.append(item)
            accepted = item

        # refresh request
        if self.refresh_next is not None and c >= self.refresh_next:
            self.refresh_pending = True
            self.refresh_next += REFRESH_GAP

        # punt admission in cycle 7
        self.admitted_now = False
        for item in list(self.inflight):
            if item.wants_punt and item.issue + 5 == c:
                self._admit(item, c)
            elif item.issue + 5 == c and item.kind == "frame" and not item.config_reserved:
                self._release(c)

        # issue
        self._issue(c, occupancy)

        # beat writer
        self._write(c)

        # verdict writes, visible next cycle
        while self.inflight and self._verdict_cycle(self.inflight[0]) <= c + 1:
            item = self.inflight.popleft()
            if item.kind == "frame":
                self.vfifo.append({"value": pack(VERDICT_FIELDS, item.verdict), "item": item})

        # queue room freed by a third beat that moved
        self.room -= freed_room

        # punt output register
        if self.pout is None and self.queue and self.queue[0][0] <= c + 1:
            _, beat, last, message = self.queue.popleft()
            self.pout = {"beat": beat, "last": last, "message": message}

        # credits
        for when, count in self.releases:
            if when == c:
                self.credits_pending += count
        self.releases = [(when, count) for when, count in self.releases if when > c]
        self.credit_out = self.credits_pending > 0
        if self.credit_out:
            self.credits_pending -= 1
        if self.first_credit is not None and c + 1 > self.first_credit:
            self.accepting = True

        self.cycle += 1
        return accepted

    def _verdict_cycle(self, item):
        if item.kind == "frame" and item.parsed.cls == CONFIG and item.config_reserved \
                and self.timing["cfg_verdict_at_done"]:
            return max(item.issue + 10, item.done + 1)
        return item.issue + 10

    def _release(self, c):
        self.releases.append((c, 1))
        self.entries -= 1

    def _admit(self, item, c):
        self.admitted_now = True
        if self.places < PUNT_LIST and self.room < PUNT_MSGS:
            self.places += 1
            self.room += 1
            self.plist.append(Message(item, c, c + 1))
        else:
            self.punt_drops = (self.punt_drops + 1) & mask(32)
            item.verdict["punt_drop"] = 1
            if item.verdict["action"] == PUNT:
                item.verdict["action"] = DROP
            item.wants_punt = False
            self.events.append((c, "punt dropped"))
            self._release(c)

    def _can_issue(self, c):
        if (c - 1) in self.recent:
            return False
        if (c - 3) in self.recent and (c - 2) not in self.recent:
            return False
        return True

    def _issue(self, c, occupancy):
        if self.hold_until == "busy" or (self.hold_until is not None and c < self.hold_until):
            return
        self.hold_until = None
        if not self._can_issue(c):
            return
        if self.refresh_pending:
            self.refresh_pending = False
            self.refresh_cycles.append(c)
            self._start(Item("refresh"), c)
            self._refresh(c)
            return
        if not self.buffer or self.buffer[0].arrival + 2 > c:
            return
        head = self.buffer[0]
        if occupancy + len([i for i in self.inflight if i.kind == "frame"]) + 1 > VFIFO_DEPTH:
            return
        if head.parsed.cls == CONFIG and not head.config_reserved and not head.config_dropped:
            if self.admitted_now:
                self.events.append((c, "config check meets an admission"))
            if self.places < PUNT_LIST and self.room < PUNT_MSGS:
                head.config_reserved = True
                self.places += 1
                self.room += 1
                self.events.append((c, "config reserved"))
            else:
                head.config_dropped = True
                self.cfg_drops = (self.cfg_drops + 1) & 0xFFFF
                self.events.append((c, "config dropped"))
        if head.config_reserved and c < self.last_issue + 9:
            return
        self.buffer.popleft()
        self._start(head, c)
        self._frame(head, c)

    def _start(self, item, c):
        item.issue = c
        self.recent.append(c)
        self.last_issue = c
        self.inflight.append(item)

    # FUNCTION AT ISSUE

    def _refresh(self, c):
        record = self.records[self.refresh_pointer]
        record.tokens = record.refilled(self.now)
        record.time = self.now
        record.touched = c
        self.refresh_pointer = (self.refresh_pointer + 1) % SESSIONS

    def _frame(self, item, c):
        parsed = item.parsed
        verdict = {"seq": item.seq, "port": item.port, "len": item.length, "punt_drop": 0,
                   "hit": 0, "index": 0, "tags": parsed.tags, "protocol": 0, "session_id": 0,
                   "outer_vid": parsed.outer_vid, "inner_vid": parsed.inner_vid}
        item.verdict = verdict
        if parsed.cls == CONFIG:
            verdict.update(tags=0, outer_vid=0, inner_vid=0, action=ACT_CONFIG)
            if item.config_dropped:
                verdict["reason"] = R_CONFIG_DROP
            else:
                verdict["reason"] = R_CONFIG_OK
                self._configure(item, c)
            return
        if parsed.cls == NOT_PPPOE:
            verdict.update(action=DROP, reason=R_NOT_PPPOE)
            return
        verdict.update(protocol=parsed.protocol, session_id=parsed.session_id)
        if parsed.cls == MALFORMED:
            verdict.update(action=DROP, reason=R_MALFORMED)
            return
        hit, index = self.table.lookup(parsed.key)
        verdict.update(hit=int(hit), index=index if hit else 0)
        if parsed.cls == DATA and hit:
            record = self.records[index]
            if not record.known:
                raise AssertionError(f"cycle {c}: frame {item.tag} hits session {index} with no parameters")
            if self.now < record.time:
                self.events.append((c, f"elapsed wrapped for session {index}"))
            record.touched = c
            action, reason = session_update(record, self.now, item.length, parsed.info_len)
            verdict.update(action=action, reason=reason)
            return
        verdict.update({
            DISCOVERY: dict(action=HOST, reason=R_DISCOVERY),
            LCP_ECHO: dict(action=PUNT, reason=R_LCP_ECHO),
            CONTROL: dict(action=HOST, reason=R_CONTROL),
            DATA: dict(action=PUNT, reason=R_MISS),
        }[parsed.cls])
        item.wants_punt = True
        item.punt_meta = {"kind": KIND_FRAME, "seq": item.seq, "reason": verdict["reason"],
                          "port": item.port, "len": item.length, "hit": verdict["hit"],
                          "index": verdict["index"], "tags": parsed.tags,
                          "protocol": parsed.protocol, "location": CHOICES["frame_punt_location"]}

    def _configure(self, item, c):
        request = item.parsed.request
        opcode = request["opcode"]
        meta = {"kind": KIND_RESPONSE, "seq": item.seq, "reason": R_CONFIG_OK, "port": item.port,
                "len": item.length, "opcode": opcode, "tag": request["tag"],
                "location": LOC_NONE, "status": ST_OK}
        moves = 0
        if opcode == OP_INSERT:
            stash_full = None not in self.table.stash
            status, index, location, moves = self.table.insert(request["key"], request["index"])
            if stash_full:
                self.events.append((c, f"insert with the stash full: status {status} location {location}"))
            meta.update(status=status, rsp_index=index, location=location, moves=moves)
        elif opcode == OP_DELETE:
            status, index, location = self.table.delete(request["key"])
            meta.update(status=status, rsp_index=index, location=location)
        elif opcode == OP_WRITE_PARAMS:
            record = self.records[request["index"]]
            record.touched = c
            record.mru = request["mru"]
            record.rate = request["rate"]
            record.burst = request["burst"]
            record.police = bool(request["flags"] & FLAG_POLICE)
            record.block = bool(request["flags"] & FLAG_BLOCK)
            record.tokens = record.burst * 4096
            record.time = self.now
            if request["flags"] & FLAG_CLEAR:
                record.packets = record.bytes = 0
                record.known = True
            elif not record.known:
                raise AssertionError(f"cycle {c}: WRITE_PARAMS keeps unknown counters of {request['index']}")
            meta.update(rsp_index=request["index"])
        elif opcode == OP_READ_COUNTERS:
            record = self.records[request["index"]]
            record.touched = c
            if not record.known:
                raise AssertionError(f"cycle {c}: READ_COUNTERS of session {request['index']} with no parameters")
            meta.update(rsp_index=request["index"], packets=record.packets, bytes=record.bytes)
            if request["flags"] & FLAG_CLEAR:
                record.packets = record.bytes = 0
        elif opcode == OP_READ_STATS:
            meta.update(punt_drops=self.punt_drops, cfg_drops=self.cfg_drops,
                        stash_used=self.table.stash_used())
        else:
            meta.update(status=ST_BAD_OP)
        item.punt_meta = meta
        item.done = c + self.timing["cfg_base"] + self.timing["cfg_per_move"] * moves
        self.hold_until = "busy"
        self.plist.append(Message(item, item.done, item.done + 1))

    # PUNT PATH

    def _write(self, c):
        if self.writer is None:
            if self.plist and self.plist[0].ready <= c:
                self.writer = self.plist.popleft()
                self.writer.start = c
            else:
                return
        message = self.writer
        beat = c - message.start
        item = message.item
        if beat == 0:
            value = item.data >> 256
        elif beat == 1:
            value = item.data & mask(256)
            self._release(c)
        else:
            value = pack(META_FIELDS, item.punt_meta)
        self.queue.append((c + self.timing["punt_out_latency"], value, beat == 2, message))
        if beat == 2:
            self.places -= 1
            self.writer = None
            if item.parsed.cls == CONFIG:
                self.hold_until = c + self.timing["hold_release"]
