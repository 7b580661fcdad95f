import argparse
import contextlib
import os
import random
import sys
import zlib

import pse_bench as b
import pse_frames as f
import pse_model as m

ORIGIN = "model/pse_cases.py (make -f tb/tb.mk cases)"
PERIOD_PS = 888
TICK = b.TICK_PS / PERIOD_PS                   # core cycles per refill tick

# The bench treats every frame on these two ports alike, except port 15.
JUNK = f.session_frame(f.Session(0x02_0B_AD_0B_AD_00, 0x0BAD, 0), length=64)


class Case:
    def __init__(self, name, seed=None):
        self.name = name
        self.rng = random.Random(zlib.crc32(name.encode()) if seed is None else seed)
        self.program = []
        self.templates = [JUNK]
        self.index = {JUNK: 0}
        self.tag = 0
        self.solver = None
        self.events = []        # model events that the case must produce

    # PROGRAM

    def cmd(self, *command):
        self.program.append(list(command))

    def template(self, frame):
        if frame not in self.index:
            self.index[frame] = len(self.templates)
            self.templates.append(frame)
        return self.index[frame]

    def send(self, frame, gap=1, count=1, flags=0, tracker=0):
        self.cmd("send", self.template(frame), gap, count, flags, tracker)

    @contextlib.contextmanager
    def loop(self, count):
        start = len(self.program)
        self.cmd("loop", count, 0)
        yield
        self.program[start][2] = len(self.program) - start - 1

    def power_on(self, core=16, tref=8, watchdog=200_000, tref_ps=b.TREF_PS):
        self.cmd("power_on", core, tref, tref_ps)
        self.cmd("watchdog", watchdog)

    def idle(self, delay=4):
        self.cmd("wait_idle", delay)

    def until(self, cycle):
        self.cmd("wait_until", cycle)

    def wait(self, cycles):
        self.cmd("wait_cycles", cycles)

    def vready(self, pattern=1, length=1, reactive=False):
        self.cmd("vready", length, pattern, reactive)

    def pready(self, pattern=1, length=1, reactive=False):
        self.cmd("pready", length, pattern, reactive)

    def end(self):
        self.idle()
        self.cmd("end")

    # CONFIGURATION FRAMES

    def config(self, opcode, gap=1, flags=0, send_flags=0, tracker=0, **fields):
        self.tag += 1
        self.send(f.config_frame(opcode, self.tag & 0xFFFF, flags=flags, **fields), gap,
                  flags=send_flags, tracker=tracker)

    def insert(self, session, gap=1, send_flags=0, index=None):
        self.config(m.OP_INSERT, gap, index=session.index if index is None else index,
                    key=f.session_key(session), send_flags=send_flags)

    def delete(self, session, gap=1):
        self.config(m.OP_DELETE, gap, key=f.session_key(session))

    def write_params(self, session, gap=1, clear=True):
        self.config(m.OP_WRITE_PARAMS, gap, flags=session.flags(clear), index=session.index,
                    mru=session.mru, rate=session.rate, burst=session.burst)

    def read_counters(self, session, clear=False, gap=1, tracker=None):
        self.config(m.OP_READ_COUNTERS, gap, flags=m.FLAG_CLEAR if clear else 0, index=session.index,
                    send_flags=0 if tracker is None else b.TRACK, tracker=tracker or 0)

    def read_stats(self, gap=1):
        self.config(m.OP_READ_STATS, gap)

    def setup(self, sessions):
        for session in sessions:
            self.insert(session)
            self.write_params(session)
        self.idle()

    # SESSIONS

    def session(self, index, tags=0, **params):
        tpids = [(), (0x8100,), (0x88A8, 0x8100)][tags] if isinstance(tags, int) else tags
        vids = tuple(self.rng.randrange(1, 4095) for _ in tpids)
        return f.Session(f.unicast(self.rng), self.rng.randrange(1, 0xFFFF), index, tuple(tpids), vids, **params)

    def colliding(self, index, bucket0, bucket1, tags=0, source=None, **params):
        if self.solver is None:
            self.solver = f.KeySolver()
        session = self.session(index, tags, **params)
        vids = list(session.vids) + [0, 0]
        session.mac, session.sid = self.solver.solve(self.rng, session.sid, vids[0], vids[1], bucket0, bucket1,
                                                     source)
        return session

    def stranger(self, tags=0):
        return self.session(0, tags)


def chain_ops(rng, moves, offset):
    """Inserts and deletes on bucket pairs whose last insert makes `moves` moves."""
    for trial in range(200_000):
        count0, count1 = rng.randrange(1, 6), rng.randrange(1, 6)
        side0 = rng.sample(range(offset, offset + 100), count0)
        side1 = rng.sample(range(offset, offset + 100), count1)
        pairs = [(x, y) for x in side0 for y in side1 if parity(x) == parity(y)]
        if not pairs:
            continue
        table = m.Table()
        ops = []
        present = {}
        for number in range(40):
            if present and rng.random() < 0.2:
                victim = rng.choice(sorted(present))
                table.delete(present.pop(victim))
                ops.append(("delete", None, victim))
                continue
            pair = rng.choice(pairs)
            key = 1 << 90 | trial << 8 | number
            m._bucket_cache[key] = pair
            status, _, _, made = table.insert(key, number)
            if status != m.ST_OK or made == m.MAX_MOVES:
                break
            present[number] = key
            ops.append(("insert", pair, number))
            if made == moves:
                return ops
    raise RuntimeError(f"no chain of {moves} moves")


def parity(number):
    return bin(number).count("1") % 2


def data(session, length=64, **kw):
    return f.session_frame(session, length=length, **kw)


# SUSTAINED WORKLOAD

def case_workload():
    case = Case("workload")
    case.power_on(watchdog=60_000)
    sessions = []
    for i in range(32):
        tags = [(), (0x8100,), (0x88A8, 0x8100), (0x88A8,), (0x9100, 0x8100)][i % 5]
        params = dict(rate=case.rng.randrange(65536), burst=case.rng.randrange(1, 4096), port=i % 2)
        if 18 <= i < 24:
            params.update(police=True, rate=0, burst=4095)
        elif i == 24:
            params.update(block=True)
        elif 25 <= i < 28:
            params.update(police=True, rate=0, burst=10)
        elif i >= 28:
            params.update(mru=200)
        sessions.append(case.session(100 + 7 * i, tags, **params))
    case.setup(sessions)

    lengths = [60, 64, 64, 128, 256, 512, 1024, 1514, 1518]
    strangers = [case.stranger(tags) for tags in (0, 1, 2)]
    frames = []
    since_punt = 10
    while len(frames) < 6424:
        pick = case.rng.random()
        if since_punt >= 6 and pick < 0.06:
            since_punt = 0
            kind = case.rng.randrange(5)
            session = case.rng.choice(sessions)
            if kind == 0:
                frames.append(f.discovery_frame(session.mac, 0, 0x09, zip(session.tpids, session.vids), port=session.port))
            elif kind == 1:
                frames.append(data(session, 64, protocol=m.PPP_LCP, lcp_code=9 + case.rng.randrange(2)))
            elif kind == 2:
                frames.append(data(session, 64, protocol=0x8021))
            else:
                frames.append(data(case.rng.choice(strangers), 64))
            continue
        since_punt += 1
        if pick < 0.09:
            frames.append(f.other_frame(case.rng.choice(sessions).mac, 0x0800, length=64, port=1))
        elif pick < 0.11:
            frames.append(data(case.rng.choice(sessions), 64, version=0x10))
        else:
            session = case.rng.choice(sessions)
            if session.mru == 200:
                length = 222 + 4 * session.tags + case.rng.randrange(2)
            else:
                length = case.rng.choice(lengths)
            frames.append(data(session, length))

    # The flood starts after two refresh slots and the window opens after the
    # first slot inside the flood, once a frame is always waiting.
    case.until(2 * m.REFRESH_GAP + 40)
    start = (3 * m.REFRESH_GAP + 400 - (2 * m.REFRESH_GAP + 40)) // 2
    for number, frame in enumerate(frames):
        case.send(frame, 2, flags=b.LAT | b.REFRESH)
        if number == start:
            case.cmd("measure", b.MEASURE_START)
        if number == start + m.REFRESH_GAP:
            case.cmd("measure", b.MEASURE_FIGURE)
    case.idle(20)
    case.cmd("refresh_phase")
    for i, session in enumerate(sessions[::3]):
        case.read_counters(session, clear=i % 2 == 0)
    case.read_counters(sessions[0])
    case.read_stats()
    case.end()
    return case


# PUNT PATH

def case_punts():
    case = Case("punts")
    case.power_on(watchdog=40_000)
    known = [case.session(10 + i, i % 3, port=i % 2) for i in range(6)]
    case.setup(known)

    # two punts two cycles apart into an empty queue
    case.send(data(case.stranger()), 8, flags=b.LAT)
    case.send(data(case.stranger(1)), 2, flags=b.LAT)
    case.idle(10)

    # discovery without and with two tags, echo, other control protocols
    two_tags = [(0x88A8, 77), (0x8100, 1234)]
    for tags in ([], [(0x8100, 5)], two_tags):
        case.send(f.discovery_frame(f.unicast(case.rng), 0, 0x09, tags), 16, flags=b.LAT)
        case.send(f.discovery_frame(f.unicast(case.rng), 0, 0x19, tags, length=60, port=1), 16, flags=b.LAT)
    session = known[2]
    case.send(f.discovery_frame(session.mac, session.sid, 0xA7, zip(session.tpids, session.vids)), 16, flags=b.LAT)
    for session in known[:3]:
        case.send(data(session, 64, protocol=m.PPP_LCP, lcp_code=9), 16, flags=b.LAT)
        case.send(data(session, 64, protocol=m.PPP_LCP, lcp_code=10), 16, flags=b.LAT)
        case.send(data(session, 64, protocol=m.PPP_LCP, lcp_code=1), 16, flags=b.LAT)
        case.send(data(session, 80, protocol=0x8021), 16, flags=b.LAT)
        case.send(data(session, 80, protocol=0xC023), 16, flags=b.LAT)
        case.send(data(session, 70, protocol=0x8057), 16, flags=b.LAT)
    case.send(data(case.stranger(2), 64, protocol=m.PPP_LCP, lcp_code=9), 16, flags=b.LAT)
    case.idle(10)

    # all-miss traffic at the full rate, clear of refresh slots
    case.until(m.REFRESH_GAP + 60)
    lengths = [60, 64, 1500, 8192, 9000, 16383, 61]
    misses = [data(case.stranger(i % 3), lengths[i % 7]) for i in range(1200)]
    for number, frame in enumerate(misses):
        case.send(frame, 2)
        if number == 100:
            case.cmd("measure", b.MEASURE_COUNT_START)
        if number == 1100:
            case.cmd("measure", b.MEASURE_COUNT)
    case.idle(10)
    case.read_stats()
    case.idle(10)

    # every credit in use and every frame a miss
    case.until(2 * m.REFRESH_GAP + 60)
    case.vready(0)
    for session in known[:4]:
        case.send(data(session, 64), 2)
        case.send(data(session, 100), 2)
    for i in range(40):
        case.send(data(case.stranger(i % 3), 64 + i), 1)
        if i == 11:
            case.wait(30)
            case.vready(1)
        if i == 16:
            case.cmd("measure", b.MEASURE_COUNT_START)
        if i == 36:
            case.cmd("measure", b.MEASURE_COUNT)
    case.idle(10)
    case.read_stats()
    case.idle(10)

    # punt backpressure: toggling, then held low under a sparse punt stream
    case.pready(0b0110_1101_0011_1010_1100_0101_1110_0100, 32)
    for i in range(60):
        session = known[i % 6]
        frame = data(case.stranger(), 64) if i % 4 == 0 else data(session, 128)
        case.send(frame, 3)
    case.pready(0)
    for i in range(60):
        frame = data(case.stranger(1), 64) if i % 3 == 0 else data(known[i % 6], 128)
        case.send(frame, 4)
    case.wait(200)
    case.pready(1)
    case.idle(10)
    case.pready(0b10, 2)
    for i in range(30):
        case.send(f.discovery_frame(f.unicast(case.rng), 0, 0x09, two_tags), 6)
    case.idle(10)

    # punt_ready toggling under all-miss traffic, so that the output falls
    # behind a busy writer but the queue never fills
    for pattern, length in ((0b10, 2), (0b110, 3)):
        case.pready(pattern, length)
        for i in range(40):
            case.send(data(case.stranger(i % 3), 64 + i), 2)
        case.idle(10)

    # queued messages leave one beat a cycle once punt_ready rises, with the
    # head in either macro and the stall ended in either phase
    def pace_window(count, extra):
        case.pready(0)
        for i in range(count):
            case.send(data(case.stranger(i % 3), 64 + i), 4)
        case.wait(40 + extra)
        case.cmd("pace", 3 * count)
        case.pready(1)
        case.idle(10)

    for count in (1, 2, 3, 4):
        for extra in (0, 1):
            for start in (0, 1):
                # An even count of messages leaves the head in the macro where
                # it started, so one message moves it to the other.
                if start and count % 2 == 0:
                    pace_window(1, 0)
                pace_window(count, extra)

    # a host that raises punt_ready only while a beat is offered
    case.pready(0b1011, 4, reactive=True)
    for i in range(30):
        frame = data(case.stranger(i % 3), 64 + i) if i % 2 else data(known[i % 6], 128)
        case.send(frame, 3)
    case.idle(10)
    case.pready(1)
    case.read_stats()
    case.end()
    return case


# CONFIGURATION

def case_config():
    case = Case("config")
    case.power_on(watchdog=40_000)

    # relocation chains of one to seven moves, each in its own buckets, with
    # discovery frames to read the table back
    for moves in range(1, 8):
        present = {}
        for op, pair, number in chain_ops(case.rng, moves, 100 * moves):
            if op == "insert":
                session = case.colliding(600 + 50 * moves + number, *pair, number % 3)
                present[number] = session
                case.insert(session, 2)
            else:
                case.delete(present.pop(number), 2)
        case.idle()
        for session in present.values():
            case.send(f.discovery_frame(session.mac, session.sid, 0x09, zip(session.tpids, session.vids)), 4)
        case.idle()

    # insert, look up, delete and look up one key
    alone = case.session(5, 1, mru=1492)
    case.insert(alone)
    case.write_params(alone)
    case.idle()
    case.send(data(alone), 10, flags=b.LAT)
    case.delete(alone, 10)
    case.send(data(alone), 10)
    case.delete(alone, 10)
    case.insert(alone, 10)
    case.insert(alone, 10)
    case.write_params(alone, 10)
    case.send(data(alone), 10)
    case.idle()

    # a delete followed at once by a frame of the session
    case.send(data(alone), 10)
    case.delete(alone, 1)
    case.send(data(alone), 1)
    case.idle()

    # a parameter write between two frames of one session
    policed = case.session(6, 0, police=True, rate=0, burst=4, mru=100)
    case.insert(policed)
    case.write_params(policed)
    case.idle()
    case.send(data(policed, 64), 10)
    case.send(data(policed, 64), 2)
    policed.burst, policed.mru = 8, 1000
    case.write_params(policed, 1, clear=False)
    case.send(data(policed, 126), 1)
    case.send(data(policed, 22), 2)
    policed.block = True
    case.write_params(policed, 1, clear=False)
    case.send(data(policed, 64), 1)
    case.idle()

    # relocation chains in a corner of the table, until the stash is full
    pairs = [(b0, b1) for b0 in (40, 42, 43) for b1 in (300, 302, 305) if parity(b0) == parity(b1)]
    pool = [case.colliding(200 + i, *case.rng.choice(pairs), i % 3, mru=1492, police=True, rate=0,
                           burst=4095) for i in range(24)]
    for session in pool:
        case.insert(session, 2)
    case.idle()
    case.read_stats()
    case.idle()
    table = m.Table()
    placed = [s for s in pool if table.insert(s.key, s.index)[0] == m.ST_OK]
    for session in placed:
        case.write_params(session)
    case.idle(20)
    for session in placed:
        case.send(data(session, 64), 4)
    case.idle()

    # a stash entry deleted makes room for one more insert
    stashed = [s for s in placed if table.find(s.key)[0] == m.LOC_STASH]
    case.delete(stashed[0], 2)
    case.insert(pool[-1], 2)
    case.insert(pool[-2], 2)
    case.send(data(stashed[0], 64), 2)
    case.read_stats(2)
    case.idle()
    for session in pool:
        case.delete(session, 2)
    case.idle()
    case.read_stats()
    case.idle()

    # an isolated eight-move insert and the frame behind it
    quartet = [case.colliding(400 + i, 77, 556, i % 3, mru=1492) for i in range(5)]
    for session in quartet[:4]:
        case.insert(session, 2)
    case.idle(20)
    case.insert(quartet[4], 20, send_flags=b.HOLD)
    case.send(f.other_frame(quartet[0].mac, 0x0800), 1)
    case.idle()
    case.cmd("hold_check", 96)
    case.insert(quartet[2], 2)
    for session in quartet:
        case.write_params(session)
    case.idle()
    for session in quartet:
        case.send(data(session, 64), 4, flags=b.LAT)
    case.delete(quartet[4], 4)
    case.delete(quartet[4], 4)
    case.send(data(quartet[4], 64), 4)
    case.read_stats(4)
    case.idle()

    # counters: read, read and clear, read again
    counted = case.session(9, 2, mru=1492)
    case.insert(counted)
    case.write_params(counted)
    case.idle()
    for length in (64, 100, 1500, 77):
        case.send(data(counted, length), 2)
    case.read_counters(counted, clear=False, gap=2)
    case.read_counters(counted, clear=True, gap=1)
    case.read_counters(counted, clear=False, gap=1)
    case.send(data(counted, 90), 1)
    counted.mru = 50
    case.write_params(counted, 1, clear=False)
    case.send(data(counted, 90), 1)
    case.read_counters(counted, gap=1)
    case.config(0x00, 4)
    case.config(0x77, 4, index=33)
    case.config(0xFF, 4)
    case.end()
    return case


# CONTENTION FOR PUNT ROOM AND THE STASH

def case_contention():
    case = Case("contention")
    case.power_on(watchdog=30_000)
    hits = [case.session(20 + i, i % 3, mru=1492) for i in range(4)]
    case.setup(hits)

    # fill the stash, then insert once more
    quartet = [case.colliding(500 + i, 900, 120, i % 3, mru=1492) for i in range(14)]
    for session in quartet:
        case.insert(session, 2)
    case.idle()
    for session in quartet[:12]:
        case.write_params(session)
    case.idle()
    for session in quartet[:12]:
        case.send(data(session, 64), 2)
    case.idle()
    case.read_stats()
    case.idle()

    # punt_ready low: fill the queue to one message of room
    case.pready(0)
    for i in range(41):
        case.send(data(case.stranger(i % 3), 64), 8)
        if i % 5 == 0:
            case.send(data(hits[i % 4], 100), 2)
    case.wait(40)

    # an earlier miss cannot take the room of the configuration frame behind it
    case.send(data(case.stranger(), 70), 1)
    case.read_stats(1)
    case.wait(80)

    # no room left: the configuration frame and the miss are dropped, hits go on
    case.read_stats(1)
    case.send(data(case.stranger(2), 71), 2)
    case.send(data(hits[0], 64), 2)
    case.insert(case.session(700), 2)
    case.send(data(hits[1], 64), 2)
    case.wait(60)
    case.pready(1)
    case.idle(10)

    # the same with punt_ready toggling during configuration
    case.pready(0b0001, 4)
    for session in hits:
        case.read_counters(session, gap=2)
        case.send(data(session, 64), 1)
    case.idle()
    case.pready(1)
    case.read_stats()
    case.idle()

    # the stash filled again in the same order, with every index bit flipped
    for session in quartet[:12]:
        case.delete(session, 2)
    for session in quartet:
        session.index ^= 0x7FF
        case.insert(session, 2)
    case.idle()
    for session in quartet:
        case.send(f.discovery_frame(session.mac, session.sid, 0x09, zip(session.tpids, session.vids)), 4)
    case.idle()

    # Short operations behind admitted misses. With six misses back to back
    # the writer is still busy when the operation ends, so the response waits
    # in a header buffer entry of its own while the frames behind it are
    # issued.
    for opcode, misses in ((m.OP_READ_STATS, 3), (0x42, 6), (m.OP_READ_STATS, 6)):
        for i in range(misses):
            case.send(data(case.stranger(i % 3), 64 + i), 2)
        case.config(opcode, 1)
        for i in range(3):
            case.send(data(case.stranger(i % 3), 90 + i, port=1), 1)
            case.send(data(hits[i], 70 + i), 1)
        case.idle()
    case.end()
    return case


# INSERTS WHILE THE STASH IS FULL

def case_stash_full():
    case = Case("stash_full")
    case.power_on(watchdog=30_000)

    # eight keys of one bucket pair, one at a time: four in the table, four in the stash
    crowd = [case.colliding(300 + i, 610, 96, i % 3, mru=1492) for i in range(8)]
    for session in crowd:
        case.insert(session)
        case.idle()
    case.read_stats()
    case.idle()

    # with the stash full: both buckets empty, a full way 0 bucket and an
    # empty way 1 bucket, a way 0 bucket with one free slot, the crowd's
    # bucket numbers in the other ways, and both buckets full
    alone = case.colliding(900, 200, 7, 1, mru=1492)
    second_way = case.colliding(901, 610, 500, 0, mru=1492)
    beside = case.colliding(902, 200, 11, 2, mru=1492)
    crossed = case.colliding(903, 96, 610, 0, mru=1492)
    refused = case.colliding(904, 610, 96, 1, mru=1492)
    table = m.Table()
    for session in crowd:
        table.insert(session.key, session.index)
    expected = [(m.ST_OK, m.LOC_WAY0), (m.ST_OK, m.LOC_WAY1), (m.ST_OK, m.LOC_WAY0),
                (m.ST_OK, m.LOC_WAY0), (m.ST_TABLE_FULL, m.LOC_NONE)]
    for session, (status, location) in zip((alone, second_way, beside, crossed, refused), expected):
        index = session.index if status == m.ST_OK else 0
        assert table.insert(session.key, session.index) == (status, index, location, 0)
        case.insert(session)
        case.idle()
        case.events.append(f"insert with the stash full: status {status} location {location}")
    case.read_stats()
    case.idle()

    # every placed key hits, the refused one misses and is punted
    placed = crowd + [alone, second_way, beside, crossed]
    for session in placed + [refused]:
        case.write_params(session)
    case.idle()
    for session in placed + [refused]:
        case.send(data(session, 64), 2)
    case.idle()

    # a table entry of the crowd deleted: the refused key takes its slot,
    # while the stash stays full
    leaver = next(s for s in crowd if table.find(s.key)[0] == m.LOC_WAY1)
    case.delete(leaver, 2)
    case.insert(refused, 2)
    case.send(data(leaver, 64), 2)
    case.send(data(refused, 64), 2)
    case.read_stats(2)
    case.idle()
    case.end()
    return case


# ISSUE TIMING AND VERDICT BACKPRESSURE

def case_timing():
    case = Case("timing")
    case.power_on(watchdog=30_000)
    plain = [case.session(30 + i, i % 3, mru=1492, port=i % 2) for i in range(6)]
    mru = [case.session(40 + t, t, mru=100) for t in range(3)]
    policed = [case.session(45 + t, t, police=True, rate=0, burst=12) for t in range(3)]
    blocked = case.session(48, 1, block=True)
    zero_vid = f.Session(f.unicast(case.rng), 0x1234, 49, (0x8100,), (0,), mru=1492)
    case.setup(plain + mru + policed + [blocked, zero_vid])

    # isolated frames
    for session in plain:
        case.send(data(session, 64), 40, flags=b.LAT)

    # gaps of two, three and four cycles
    for gap in (2, 3, 4, 3, 2, 4, 4, 3, 3, 2, 2, 3):
        case.send(data(plain[gap], 64), gap, flags=b.LAT)
    case.idle(40)
    for gap in (3, 3, 3, 3, 3, 3, 4, 4, 4, 2, 2, 2):
        case.send(data(plain[gap % 6], 64), gap, flags=b.LAT)
    case.idle(40)

    # frame classes and boundaries
    stranger = case.stranger()
    for t in range(3):
        session = mru[t]
        for length in (122 + 4 * t, 123 + 4 * t, 22 + 4 * t, 21 + 4 * t):
            case.send(data(session, length), 6, flags=b.LAT)
        case.send(data(session, 64, code=0x09), 6, flags=b.LAT)
        case.send(data(session, 64, version=0x10), 6, flags=b.LAT)
        case.send(f.discovery_frame(session.mac, 0, 0x09, zip(session.tpids, session.vids), version=0x21), 6, flags=b.LAT)
    for frame in (
        f.other_frame(stranger.mac, 0x0800),
        f.other_frame(stranger.mac, 0x86DD, [(0x8100, 3)]),
        f.other_frame(stranger.mac, m.ETH_PPPOE_S, [(0x8100, 3), (0x8100, 4), (0x8100, 5)]),
        f.other_frame(stranger.mac, m.ETH_CONFIG, port=14),
        f.config_frame(m.OP_READ_STATS, 1, tags=[(0x8100, 1)]),
        f.config_frame(m.OP_READ_STATS, 2, port=15, etype=0x88B6),
        f.config_frame(m.OP_READ_STATS, 3, port=0),
    ):
        case.send(frame, 6, flags=b.LAT)
    case.send(f.session_frame(zero_vid, tags=[]), 6, flags=b.LAT)
    case.send(f.session_frame(zero_vid, tags=[(0x88A8, 0)]), 6, flags=b.LAT)
    case.send(f.session_frame(zero_vid, tags=[(0x9100, 0)], port=1), 6, flags=b.LAT)
    case.send(f.session_frame(zero_vid, tags=[(0x8100, 0)], port=14), 6, flags=b.LAT)
    for session in policed:
        for length in (64, 64, 64, 1, 2):
            case.send(data(session, max(length, 22 + 4 * session.tags)), 2, flags=b.LAT)
    for length in (64, 1514, 1515, 1518):
        case.send(data(plain[0], length), 2, flags=b.LAT)
    case.send(data(blocked, 64), 2, flags=b.LAT)
    case.idle(20)

    # PPP protocol values that set and clear every bit, on hits and a miss
    for protocol in (0x7FFF, 0x2A55, 0x55AA, 0x0001):
        case.send(data(plain[1], 64, protocol=protocol), 4, flags=b.LAT)
    for protocol in (0xFFFF, 0xAAAB, 0xD554):
        case.send(data(plain[2], 64, protocol=protocol), 4, flags=b.LAT)
    case.send(data(stranger, 64, protocol=0x3CC3), 4, flags=b.LAT)
    case.idle(20)

    # verdict_ready held low, then toggling, under full-rate hits
    case.vready(0)
    for i in range(20):
        case.send(data(plain[i % 6], 64 + i), 2)
    case.wait(60)
    case.vready(1)
    case.idle()
    for pattern, length in ((0b10, 2), (0b110, 3), (0b0111, 4), (0b1000_1110_1101_0001_0110_0101_1011_0011, 32)):
        case.vready(pattern, length)
        for i in range(120):
            if i % 15 == 7:
                case.send(data(case.stranger(i % 3), 64), 2)
            else:
                case.send(data(plain[i % 6], 64 + i % 7), 2)
        case.idle()

    # a traffic manager that raises verdict_ready only while a verdict is offered
    case.vready(0b1101, 4, reactive=True)
    for i in range(40):
        case.send(data(plain[i % 6], 64 + i % 5), 2)
    case.idle()
    case.vready(1)
    for session in policed + plain[:2]:
        case.read_counters(session)
    case.end()
    return case


# POLICER AND REFILL TIME

def probe_session(case, index):
    # One tick refills the bucket completely and a frame takes more than what
    # is left, so exactly the first frame after each tick conforms.
    return case.session(index, 0, police=True, rate=65535, burst=2, mru=1492)


def probe_stream(case, probe, frames, tracker=0):
    case.send(data(probe, 22), 2, flags=b.TICK_START, tracker=tracker)
    case.send(data(probe, 22), 2, count=frames - 1, flags=b.TICK, tracker=tracker)


def tick_bounds(cycles):
    return max(int(cycles / TICK) - 1, 0), int(cycles / TICK) + 2


def case_policer():
    case = Case("policer")
    case.power_on(watchdog=80_000)
    refreshed = case.session(0, 1, police=True, rate=1, burst=4, mru=1492)
    restamped = case.session(1, 2, police=True, rate=1, burst=4, mru=1492)
    fillers = [case.session(2 + i, i % 3, mru=1492) for i in range(4)]
    probe = probe_session(case, 7)
    slow = [case.session(8, 0, police=True, rate=3046, burst=4, mru=1492),
            case.session(9, 1, police=True, rate=660, burst=2, mru=1492)]
    case.setup([refreshed, restamped] + fillers + [probe] + slow)

    # a refresh slot ahead of a frame that waited in the buffer
    case.until(3000)
    case.send(data(refreshed, 64), 2)
    case.until(3250)
    case.vready(0)
    for i in range(8):
        case.send(data(fillers[i % 4], 64), 2)
    case.send(data(refreshed, 60), 2)
    case.until(4400)
    case.vready(1)
    case.idle()

    # a parameter write ahead of frames that waited in the buffer
    case.vready(0)
    for i in range(8):
        case.send(data(fillers[i % 4], 64), 2)
    case.write_params(restamped, 2)
    case.send(data(restamped, 64), 2)
    case.send(data(restamped, 60), 2)
    case.wait(500)
    case.vready(1)
    case.idle()

    # back-to-back frames of one session across ticks
    case.write_params(probe)
    case.idle()
    probe_stream(case, probe, 1400)
    case.idle()
    case.cmd("tick_end", 0, *tick_bounds(1400 * 2), 1)

    # slow sessions under a flood of small frames
    for session in slow:
        case.write_params(session)
    case.idle()
    pattern = [(fillers[0], 64, 0), (slow[0], 60, 1), (fillers[1], 64, 0), (slow[1], 30, 2),
               (fillers[2], 64, 0), (slow[0], 60, 1), (fillers[3], 64, 0), (fillers[0], 60, 0)]
    with case.loop(2250):
        for session, length, tracker in pattern:
            flags = b.EITHER | b.TRACK if tracker else 0
            case.send(data(session, length), 2, flags=flags, tracker=tracker)
    case.idle(10)
    case.cmd("rate_check", 1, slow[0].rate, slow[0].burst, 60)
    case.cmd("rate_check", 2, slow[1].rate, slow[1].burst, 30)
    case.read_counters(slow[0], clear=True, tracker=1)
    case.read_counters(slow[1], clear=False, tracker=2)
    case.read_counters(slow[0], clear=False, tracker=1)
    case.idle()

    # Each of these sessions is left one byte short of its next frame and
    # earns less than a byte before the test ends, so every later frame is
    # policed and a refill error of a few tokens per frame adds up to a pass.
    # Two of them alternate, so each reads its stored record, and the third
    # runs back to back on the forwarding path.
    short = [case.session(20 + k, 0, police=True, rate=rate, burst=4, mru=1492) for k, rate in enumerate((1, 3, 0))]
    case.setup(short)
    for session in short:
        case.send(data(session, 43), 4)
    with case.loop(500):
        case.send(data(short[0], 22), 2)
        case.send(data(short[1], 22), 2)
    case.send(data(short[2], 22), 2, count=300)
    case.idle()
    case.end()
    return case


# CORE RESET

def case_core_reset():
    case = Case("core_reset")
    case.power_on(watchdog=40_000)
    sessions = [case.session(60 + i, i % 3, mru=1492) for i in range(6)]
    stashed = [case.colliding(70 + i, 321, 654, i % 3, mru=1492) for i in range(7)]
    case.setup(sessions)
    for session in stashed:
        case.insert(session, 2)
    case.idle()
    for session in stashed:
        case.write_params(session)
    case.read_stats()
    case.idle()

    def traffic(count, gap=2):
        for i in range(count):
            group = stashed if i % 3 == 0 else sessions
            frame = data(case.stranger(), 64) if i % 7 == 3 else data(group[i % len(group)], 64 + i % 9)
            case.send(frame, gap)

    # core reset alone in mid-traffic, then lookups that must all miss
    traffic(40)
    case.vready(0b1101, 4)
    traffic(20)
    case.cmd("core_reset", 8, 1)
    case.vready(1)
    for session in sessions + stashed:
        case.send(data(session, 64), 1)
    case.idle()
    case.read_stats()
    case.idle()

    # again with punt_ready low and messages queued
    case.setup(sessions[:3])
    case.pready(0)
    for i in range(24):
        case.send(data(case.stranger(i % 3), 64), 4)
    case.wait(30)
    case.pready(0b01, 2)
    case.wait(9)
    case.cmd("core_reset", 8, 1)
    case.pready(1)
    for session in sessions[:3]:
        case.send(data(session, 64), 1)
    case.idle()

    # during an eight-move insert, and with verdicts held back
    quartet = [case.colliding(90 + i, 11, 22, 0, mru=1492) for i in range(5)]
    case.setup(sessions[:2])
    for session in quartet[:4]:
        case.insert(session, 2)
    case.idle()
    case.insert(quartet[4], 2)
    case.send(data(sessions[0], 64), 1)
    case.wait(12)
    case.cmd("core_reset", 8, 0)
    case.send(data(quartet[4], 64), 1)
    case.send(data(sessions[0], 64), 2)
    case.idle()
    case.setup(sessions[:2])
    case.vready(0)
    traffic(16)
    case.cmd("core_reset", 12, 1)
    case.vready(1)
    for session in sessions[:2]:
        case.send(data(session, 64), 1)
    case.idle()
    case.setup(sessions[:2])
    for session in sessions[:2]:
        case.send(data(session, 64), 1)
    case.read_stats()
    case.idle()

    # A record outlives a core reset but the refill time restarts at 0, so a
    # session inserted again without WRITE_PARAMS has a stored time ahead of
    # the issue time. Its bucket is drained first, and the wrapped elapsed time
    # then refills about 32,760 bytes at half a byte a tick, well below the burst.
    kept = case.session(1500, 1, police=True, rate=128, burst=4095, mru=16383)
    case.events.append("elapsed wrapped for session 1500")
    case.setup([kept])
    case.wait(int(12 * TICK))
    for _ in range(4):
        case.send(data(kept, 16380), 2)
    case.idle(20)
    case.cmd("core_reset", 8, 0)
    case.insert(kept)
    for length in (16383, 16000, 1000, 200, 400, 100):
        case.send(data(kept, length), 2)
    case.idle()
    case.read_counters(kept)
    case.delete(kept)
    case.idle()

    # both slots of many way 1 buckets, and of the way 0 buckets that push the
    # keys there, hold keys whose bits vary widely, and each key is looked up
    for session in spread_fill(case):
        case.send(f.discovery_frame(session.mac, session.sid, 0x09, zip(session.tpids, session.vids)), 4)
    case.idle()

    # an empty table again, filled so that in every bank of both ways the rows
    # 0 and 2^k hold live entries, and state records 0 and 2^k hold sessions
    case.cmd("core_reset", 8, 0)
    rows = [0] + [1 << k for k in range(8)]
    full = {p: next(b for b in range(3 * 256 + 200, 1024) if parity(b) == p) for p in (0, 1)}
    spare = [2 * 256 + 129 + k for k in range(127)] + [3 * 256 + 129 + k for k in range(60)]
    placed = []
    for bucket in full.values():
        for _ in range(2):
            other = next(s for s in spare if parity(s) == parity(bucket))
            spare.remove(other)
            placed.append(case.colliding(1000 + len(placed), bucket, other, 0))
    # both slots of every target bucket are taken, so rows that alias run out of room
    for bank in range(4):
        for row in rows:
            target = bank * 256 + row
            for _ in range(2):
                other = next(s for s in spare if parity(s) == parity(target))
                spare.remove(other)
                placed.append(case.colliding(1000 + len(placed), target, other, len(placed) % 3))
                placed.append(case.colliding(1000 + len(placed), full[parity(target)], target, len(placed) % 3))
    for session in placed:
        case.insert(session, 2)
    case.idle()
    for session in placed:
        case.send(f.discovery_frame(session.mac, session.sid, 0x09, zip(session.tpids, session.vids)), 4)
    case.idle()
    indexed = placed[:12]
    for k, session in enumerate(indexed):
        session.index = 0 if k == 0 else 1 << (k - 1)
        session.mru = 100 + 3 * k
        case.delete(session, 2)
        case.insert(session, 2)
        case.write_params(session, 2)
    case.idle()
    for session in indexed:
        case.send(data(session, session.mru + 22 + 4 * session.tags), 2)
        case.send(data(session, session.mru + 23 + 4 * session.tags), 2)
    case.end()
    return case


def spread_fill(case):
    """Inserts keys into both slots of 24 way 0 and 64 way 1 buckets; returns them."""
    way0 = [bank * 256 + row for bank in range(4) for row in (17, 18, 83, 150, 201, 250)]
    way1 = [bank * 256 + 5 + 16 * k for bank in range(4) for k in range(16)]
    indexes = iter(case.rng.sample(range(2048), 2 * (len(way0) + len(way1))))
    pushers = {p: [b for b in way0 if parity(b) == p] for p in (0, 1)}
    sessions = []
    for bucket in way0:
        for _ in range(2):
            other = case.rng.choice([b for b in range(1024) if parity(b) == parity(bucket)])
            sessions.append(case.colliding(next(indexes), bucket, other, 2, f.any_mac))
    for bucket in way1:
        for _ in range(2):
            pusher = case.rng.choice(pushers[parity(bucket)])
            sessions.append(case.colliding(next(indexes), pusher, bucket, 2, f.any_mac))
    for session in sessions:
        case.insert(session, 2)
    case.idle()

    # every key and index bit must take both values in every slot position
    table = m.Table()
    places = {}
    for session in sessions:
        assert table.insert(session.key, session.index)[0] == m.ST_OK
    for session in sessions:
        way, slot, index = table.find(session.key)
        places.setdefault((way, slot), []).append(session.key << 11 | index)
    assert sorted(places) == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert len(places[(1, 0)]) == len(places[(1, 1)]) == len(way1)
    for words in places.values():
        ones = zeros = 0
        for word in words:
            ones |= word
            zeros |= ~word & m.mask(99)
        assert ones == zeros == m.mask(99), f"bits {ones & ~zeros | zeros & ~ones:#x} constant in a slot position"
    return sessions


# TIME REFERENCE RESET

def case_tref_reset():
    case = Case("tref_reset")
    case.power_on(watchdog=40_000)
    sessions = [case.session(80 + i, i % 3, mru=1492, police=i % 2 == 1, rate=0, burst=4095) for i in range(4)]
    probe = probe_session(case, 88)
    case.setup(sessions + [probe])

    def traffic(count, gap=2):
        for i in range(count):
            case.send(data(sessions[i % 4], 64 + i % 5), gap)

    # alone in mid-traffic, at its minimum length, then a frame at once
    traffic(30)
    case.cmd("tref_reset", 4)
    traffic(20)
    case.cmd("wait_tref")
    case.send(data(sessions[1], 64), 1)
    traffic(10)
    case.idle()

    # the refill time stands still while the reset lasts
    case.cmd("tref_reset", 400)
    case.wait(40)
    case.send(data(probe, 22), 1)
    case.send(data(probe, 22), 700)
    case.cmd("wait_tref")
    case.wait(int(3 * TICK) + 20)
    case.send(data(probe, 22), 1)
    case.idle()

    # both resets together at their minimum lengths, released in either order
    for core, tref in ((8, 4), (20, 4), (8, 8)):
        traffic(20)
        case.cmd("tref_reset", tref)
        case.cmd("core_reset", core, 1)
        case.cmd("wait_tref")
        case.send(data(sessions[0], 64), 1)
        case.setup(sessions + [probe])
        traffic(10)
        case.idle()
    case.write_params(probe)
    case.idle()
    probe_stream(case, probe, 300)
    case.idle()
    case.cmd("tick_end", 0, *tick_bounds(600), 1)
    case.end()
    return case


# RESETS ACROSS THE TIME REFERENCE TRANSFER

def case_reset_sweep():
    case = Case("reset_sweep")
    case.power_on(watchdog=60_000)
    probe = probe_session(case, 99)
    other = case.session(98, 2, mru=1492)
    case.setup([probe, other])

    for offset in range(-6, 2):
        case.write_params(probe)
        case.idle()
        probe_stream(case, probe, 130)
        case.idle()
        case.cmd("wait_tick", 0, 1, offset)
        case.cmd("core_reset", 8, 1)
        case.send(data(probe, 22), 1)
        case.setup([probe, other])
        probe_stream(case, probe, 250)
        case.send(data(other, 64), 2)
        case.idle()
        case.cmd("tick_end", 0, 1, 4, 1)

    for offset in range(-6, 2):
        case.write_params(probe)
        case.idle()
        case.cmd("arm_tref", 0, 1, offset, 4)
        probe_stream(case, probe, 450)
        case.send(data(other, 64), 2)
        case.idle()
        case.cmd("tick_end", 0, 1, 5, 1)
    case.end()
    return case


# RANDOM TRAFFIC

def case_random(seed):
    case = Case(f"random_s{seed}", seed)
    case.power_on(8, 4, watchdog=40_000)
    rng = case.rng
    sessions = []
    for i in range(40):
        params = dict(mru=rng.choice([64, 200, 1492, 16383]), port=rng.randrange(2))
        if rng.random() < 0.3:
            params.update(police=True, rate=0, burst=rng.randrange(1, 60))
        if rng.random() < 0.05:
            params.update(block=True)
        if i < 8:
            sessions.append(case.colliding(rng.randrange(2048), rng.choice([5, 6]), rng.choice([9, 10]),
                                           rng.randrange(3), **params))
        else:
            sessions.append(case.session(rng.randrange(2048), rng.randrange(3), **params))
    used = set()
    unique = []
    for session in sessions:
        if session.index not in used:
            used.add(session.index)
            unique.append(session)
    sessions = unique
    for session in sessions:
        case.insert(session, rng.randrange(1, 4))
    case.idle()
    for session in sessions:
        case.write_params(session, rng.randrange(1, 4))
    case.idle()

    since_punt = 10
    for block in range(12):
        case.vready(*rng.choice([(1, 1), (1, 1), (0b10, 2), (0b1101, 4), (rng.getrandbits(32) | 1, 32)]))
        case.pready(rng.getrandbits(32) | 0x11111111, 32)
        for _ in range(rng.randrange(60, 160)):
            gap = rng.choice([1, 2, 2, 2, 3, 4, 6, 10])
            pick = rng.random()
            session = rng.choice(sessions)
            if pick < 0.05 and since_punt >= 8:
                since_punt = 0
                kind = rng.randrange(4)
                if kind == 0:
                    frame = f.discovery_frame(session.mac, rng.choice([0, session.sid]), 0x09,
                                              zip(session.tpids, session.vids), port=rng.randrange(2))
                elif kind == 1:
                    frame = data(session, 64, protocol=m.PPP_LCP, lcp_code=rng.choice([9, 10, 5]))
                else:
                    frame = data(case.stranger(rng.randrange(3)), rng.randrange(22, 300))
                case.send(frame, max(gap, 2))
                continue
            since_punt += 1
            if pick < 0.08:
                case.send(f.other_frame(session.mac, rng.choice([0x0800, 0x86DD, 0x8100])), gap)
            elif pick < 0.10:
                case.send(data(session, rng.randrange(10, 30), version=rng.choice([0x11, 0x10])), gap)
            elif pick < 0.115 and since_punt >= 8:
                since_punt = 0
                op = rng.randrange(3)
                if op == 0:
                    case.read_counters(session, clear=rng.random() < 0.5, gap=gap)
                elif op == 1:
                    session.mru = rng.choice([64, 200, 1492])
                    case.write_params(session, gap, clear=rng.random() < 0.5)
                else:
                    case.read_stats(gap)
            else:
                length = rng.choice([22, 60, 64, 100, 200, 230, 600, 1500, 1518, 9000])
                case.send(data(session, max(length, 22 + 4 * session.tags)), gap)
        case.idle(rng.randrange(1, 30))
    case.vready(1)
    case.pready(1)
    for session in rng.sample(sessions, 6):
        case.read_counters(session, clear=rng.random() < 0.5)
    for session in sessions[:4]:
        case.delete(session)
    for session in sessions[:4]:
        case.send(data(session, 64), 2)
    case.read_stats()
    case.end()
    return case


# REFILL TIME CARRIES AND LONG COUNTERS

# The refill time must count past 4,096 ticks, 945,000 cycles at the nominal
# time reference. A 1.0 ns tref period still gives each toggle level more than
# one core period, so every edge is counted and a tick is 72 cycles.
FAST_TREF_PS = 1000
FAST_TICK = m.TICK_PERIODS * FAST_TREF_PS / PERIOD_PS
FLOOD_FRAMES = 131_100       # 16,383 bytes each, so the byte counter passes 2^31


def case_timebase():
    case = Case("timebase")
    case.power_on(watchdog=320_000, tref_ps=FAST_TREF_PS)
    flood = case.session(700, 0, mru=16383)
    slow = case.session(701, 0, police=True, rate=2560, burst=64, mru=1492)
    still = case.session(702, 0, police=True, rate=0, burst=4, mru=1492)
    case.setup([flood, slow, still])
    big = data(flood, 16383)
    pairs = int(40 * FAST_TICK / 4)

    def cycle_of(tick):
        # the refill time starts with the bank clear, 256 cycles before the first credit
        return int(tick * FAST_TICK) - m.CLEAR_CYCLES

    def flood_frames(count):
        while count > 0:
            case.send(big, 2, count=min(count, 60_000))
            count -= min(count, 60_000)

    def window(tracker):
        # the slow session runs from 20 ticks before a carry to 20 after it
        case.cmd("track_reset", tracker)
        with case.loop(pairs):
            case.send(big, 2)
            case.send(data(slow, 30), 2, flags=b.EITHER | b.TRACK, tracker=tracker)
        case.idle(10)
        case.cmd("rate_check", tracker, slow.rate, slow.burst, 30)
        case.read_counters(slow, clear=True, tracker=tracker)

    # a session without refill, one byte short of its next frame until the end
    case.send(data(still, 43), 4)
    case.idle()

    # flood up to the carry into bit 11, across it with the slow session, then
    # on until the byte counter has passed bit 31
    case.until(400)
    before = (cycle_of(2048 - 20) - 400) // 2
    flood_frames(before)
    case.until(cycle_of(2048 - 20))
    window(1)
    flood_frames(FLOOD_FRAMES - before - pairs)
    case.idle()
    case.read_counters(flood)

    # across the carry into bit 12
    case.until(cycle_of(4096 - 20))
    window(2)
    case.send(data(still, 22), 4)
    case.read_counters(flood, clear=True)
    case.read_stats()
    case.end()
    return case


# IDLE ACROSS A WRAP OF THE REFILL TIME

def case_wrap():
    case = Case("wrap")
    case.power_on(watchdog=16_000_000)
    idle = case.session(0, 1, police=True, rate=1, burst=4, mru=1492)
    case.setup([idle])
    case.send(data(idle, 64), 2)
    case.send(data(idle, 60), 4)
    case.idle()
    case.until(200 + int((65536 + 100) * TICK))
    case.send(data(idle, 60), 2)
    case.send(data(idle, 60), 4)
    case.read_counters(idle, gap=4)
    case.end()
    return case


# GENERATION

VARIANTS = [
    ({}, {}),
    ({"punt_out_latency": 3, "fifo_free_same_cycle": True, "cfg_base": 24, "cfg_per_move": 8,
      "hold_release": 2, "refresh_offset": 2, "reset_sync": 3},
     {"latency": 3, "prescale_phase": 40}),
    ({"punt_out_latency": 1, "cfg_base": 8, "cfg_per_move": 2, "refresh_offset": -2,
      "cfg_verdict_at_done": True, "reset_sync": 1},
     {"latency": 4, "prescale_phase": 63, "restart_on_tref_reset": False, "restart_on_core_reset": True}),
    ({"punt_out_latency": 4}, {}),
]

CASES = {
    "workload": case_workload,
    "punts": case_punts,
    "config": case_config,
    "contention": case_contention,
    "stash_full": case_stash_full,
    "timing": case_timing,
    "policer": case_policer,
    "core_reset": case_core_reset,
    "tref_reset": case_tref_reset,
    "reset_sweep": case_reset_sweep,
    "random_s1": lambda: case_random(1),
    "random_s2": lambda: case_random(2),
    "timebase": case_timebase,
    "wrap": case_wrap,
}


def run_case(case, timing=None, tick=None):
    program = [command for command in case.program if command[0] != "note"]
    executor = b.Executor(program, case.templates, PERIOD_PS, timing, tick)
    return executor.run(limit=20_000_000)


def generate(name, directory, variants=True):
    case = CASES[name]()
    result = run_case(case)
    for text in case.events:
        if not any(text in event for _, event in result.events):
            raise SystemExit(f"{name}: the model never reports '{text}'")
    if variants:
        reference = b.comparable(result)
        for timing, tick in VARIANTS[1:]:
            other = run_case(case, timing, tick)
            if b.comparable(other) != reference:
                raise SystemExit(f"{name}: expected outputs depend on unspecified timing ({timing}, {tick})")
    sizes = b.write_case(directory, name, result, case.templates, ORIGIN)
    return result, sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=[n for n in CASES if n != "wrap"])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--no-variants", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        result, sizes = generate(name, args.out, not args.no_variants and name != "wrap")
        print(f"{name}: {result.cycles} cycles, {sizes}")
        for line in result.lines:
            print(f"  {line}")


if __name__ == "__main__":
    sys.exit(main())
