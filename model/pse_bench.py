import copy
import math
from dataclasses import dataclass, field

import pse_model as m

# PROGRAM OPCODES (tb/brownbul_pse_tb.sv decodes the same words)
OPCODES = {
    "power_on": 0x01, "send": 0x02, "loop": 0x03, "wait_idle": 0x04, "wait_until": 0x05,
    "wait_cycles": 0x06, "vready": 0x07, "pready": 0x08, "core_reset": 0x09, "tref_reset": 0x0A,
    "wait_tref": 0x0B, "measure": 0x0C, "hold_check": 0x0D, "rate_check": 0x0E,
    "tick_setup": 0x0F, "tick_end": 0x10, "wait_tick": 0x11, "track_reset": 0x12,
    "watchdog": 0x13, "arm_tref": 0x14, "refresh_phase": 0x15, "pace": 0x16, "end": 0x1F,
}

# SEND FLAGS
LAT, EITHER, TRACK, TICK_START, TICK, HOLD, REFRESH = 1, 2, 4, 8, 16, 32, 64

# EXPECTED ITEM FLAGS
V_LAT, V_NOCONT, V_EITHER, V_TRACK, V_TICK_START, V_TICK, V_REFRESH = 1, 2, 4, 8, 16, 32, 64
P_COUNT_TRACK, P_CLEAR_TRACK = 1, 2

# STREAM ENTRY TYPES
E_ITEM, E_SEGMENT, E_REPEAT, E_END = 0, 1, 2, 3

MEASURE_START, MEASURE_FIGURE, MEASURE_COUNT_START, MEASURE_COUNT = 1, 2, 3, 4

TREF_PS = 3200               # nominal time reference period
TICK_PS = 64 * TREF_PS
TREF_PHASE_PS = 317          # odd, so no tref edge meets a core edge of an even period
LAT_REFRESH_MARGIN = 24

# SV ARRAY SIZES
LIMITS = {"prog": 16384, "frames": 4096, "vtmpl": 4096, "vexp": 65536, "ptmpl": 4096, "pexp": 16384}


class BenchFailure(Exception):
    pass


@dataclass
class Sent:
    number: int
    template: int
    flags: int
    tracker: int
    cycle: int


@dataclass
class Tracker:
    packets: int = 0
    bytes: int = 0
    first: int = -1
    last: int = -1


@dataclass
class TickTracker:
    relax_until: int = -1
    have_prev: bool = False
    prev: int = 0
    count: int = 0
    first: int = 0
    relaxed: bool = False


@dataclass
class Result:
    program: list
    vexp: list = field(default_factory=list)
    pexp: list = field(default_factory=list)
    vtmpl: list = field(default_factory=list)
    ptmpl: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    cycles: int = 0
    events: list = field(default_factory=list)


class Executor:
    """Runs a program against the model with the testbench's own rules."""

    def __init__(self, program, templates, period_ps=888, timing=None, tick=None, stash_depth=m.STASH_DEPTH):
        self.program = [list(command) for command in program]
        self.templates = templates
        self.period = period_ps
        first = self.program[0]
        self.tref_period = first[3] if first[0] == "power_on" and len(first) > 3 else TREF_PS
        self.tick_ps = m.TICK_PERIODS * self.tref_period
        self.timebase = m.TimeBase(period_ps, TREF_PHASE_PS, tref_period_ps=self.tref_period, **(tick or {}))
        self.engine = m.Engine(self.timebase, stash_depth, timing)
        self.result = Result(self.program)

    # TIME

    def negedge_ps(self, cycle):
        return (cycle + 1) * self.period

    def tref_negedge_after(self, time_ps):
        half = self.tref_period // 2
        number = math.ceil((time_ps - TREF_PHASE_PS - half) / self.tref_period)
        return TREF_PHASE_PS + half + self.tref_period * max(number, 0)

    def tick_cycles(self):
        return self.tick_ps / self.period

    # RUN

    def run(self, limit=3_000_000):
        self.cycle = 0
        self.credits = 0
        self.pc = 0
        self.stack = []
        self.anchor = 0
        self.send_left = None
        self.idle_wait = None
        self.rst_until = None
        self.quiet_from = 0
        self.first_credit = None
        self.credit_train = 0
        self.junk = True
        self.tref_release = None
        self.vpattern = (1, 1, 0, False)
        self.ppattern = (1, 1, 0, False)
        self.trackers = [Tracker() for _ in range(4)]
        self.ticks = [TickTracker() for _ in range(4)]
        self.measure = None
        self.hold_frame = None
        self.tick_target = None
        self.arm = None
        self.pace = None
        self.refresh_steps = {"latency": None, "first": None, "count": 0, "phase": None}
        self.watchdog = limit
        self.done = False
        self.new_segment()
        self.result.vexp_items = []
        self.result.pexp_items = []

        while not self.done:
            if self.cycle > self.watchdog:
                raise BenchFailure(f"watchdog at cycle {self.cycle}, command {self.pc}")
            self.one_cycle()
        self.result.cycles = self.cycle
        self.result.events = self.engine.events
        return self.result

    def new_segment(self):
        self.sent = []
        self.vfirst = []
        self.vrecv = 0
        self.precv = 0
        self.beat = 0
        self.vhead_since = None
        self.last_punt_frame = 0
        self.segment_vitems = []
        self.segment_pitems = []

    def close_segment(self, remainder_v, remainder_p):
        self.result.vexp_items += self.segment_vitems + remainder_v + [("segment",)]
        self.result.pexp_items += self.segment_pitems + remainder_p + [("segment",)]

    def one_cycle(self):
        c = self.cycle
        out = self.engine.outputs()
        hdr = None
        tag = None

        # reset bookkeeping and the quiet check
        in_reset = self.rst_until is not None
        waiting_credit = self.first_credit is None
        if (in_reset and c >= self.quiet_from) or (not in_reset and waiting_credit):
            if out["verdict_valid"] or out["punt_valid"]:
                raise BenchFailure(f"cycle {c}: valid during reset or clear")
            if in_reset and out["credit"]:
                raise BenchFailure(f"cycle {c}: credit during reset")
        if (in_reset or waiting_credit) and not out["credit"] and self.junk:
            hdr = self.template_fields(0)

        # tref reset armed on a tick
        if self.arm is not None:
            tracker = self.ticks[self.arm["tracker"]]
            if self.arm["target"] is None and tracker.count > self.arm["seen"]:
                self.arm["target"] = tracker.prev + math.ceil(self.arm["ticks"] * self.tick_cycles()) \
                    + self.arm["offset"]
            if self.arm["target"] is not None and c >= self.arm["target"]:
                self.start_tref_reset(c, self.arm["length"])
                tracker.relax_until = c + 2 * math.ceil(self.tick_cycles()) + 4 * self.arm["length"] + 50
                self.arm = None

        # program
        send = self.program_step(c)
        if send is not None:
            hdr = self.template_fields(send.template)
            tag = send.number

        # handshakes
        vready = self.ready(self.vpattern, c) and (not self.vpattern[3] or out["verdict_valid"])
        pready = self.ready(self.ppattern, c) and (not self.ppattern[3] or out["punt_valid"])
        if self.rst_until is None or c >= self.quiet_from:
            self.observe(c, out, vready, pready)

        # credits
        if out["credit"] and self.rst_until is None:
            self.credits += 1
            if self.credits > m.HDR_DEPTH:
                raise BenchFailure(f"cycle {c}: more than {m.HDR_DEPTH} credits")
            if self.first_credit is None:
                self.first_credit = c
                self.credit_train = 1
            elif self.credit_train and self.credit_train < m.HDR_DEPTH:
                if self.last_credit_cycle != c - 1:
                    raise BenchFailure(f"cycle {c}: gap in the credit train after reset")
                self.credit_train += 1
            self.last_credit_cycle = c
        elif self.credit_train and self.credit_train < m.HDR_DEPTH and self.first_credit is not None:
            raise BenchFailure(f"cycle {c}: only {self.credit_train} credits in the train")

        self.engine.step(hdr, vready, pready, tag)
        self.cycle += 1

    def template_fields(self, number):
        data, length, port = self.templates[number]
        return data, length, port

    @staticmethod
    def ready(pattern, c):
        length, bits, since, _ = pattern
        return bool(bits >> ((c - since) % length) & 1)

    # OUTPUT OBSERVATION

    def observe(self, c, out, vready, pready):
        if out["verdict_valid"]:
            if self.vhead_since is None:
                self.vhead_since = c
            if vready:
                self.verdict_moved(c, out["verdict"])
                self.vhead_since = None
        else:
            self.vhead_since = None
        if out["punt_valid"] and pready:
            beat = out["punt"]
            if beat["last"] != (self.beat == 2):
                raise BenchFailure(f"cycle {c}: punt_last wrong on beat {self.beat}")
            if self.beat == 2:
                self.punt_moved(c, beat)
            self.beat = (self.beat + 1) % 3
        if self.pace is not None:
            self.pace_step(c, out["punt_valid"] and pready, pready)

    def pace_step(self, c, moved, ready):
        # The bench expects one beat a cycle only from beats that were queued
        # while the writer was idle, so the case must keep the writer idle.
        pace = self.pace
        if pace["first"] is None and not moved:
            return
        if pace["first"] is None:
            pace["first"] = c
        engine = self.engine
        if engine.writer is not None or engine.plist:
            raise BenchFailure(f"cycle {c}: beat writer busy in a pace window")
        if not ready:
            raise BenchFailure(f"cycle {c}: punt_ready low in a pace window")
        if not moved:
            raise BenchFailure(f"cycle {c}: no punt beat in a pace window")
        pace["left"] -= 1
        if pace["left"] == 0:
            self.result.lines.append(f"punt pace: {pace['beats']} queued beats in {c - pace['first'] + 1} cycles")
            self.pace = None

    def verdict_moved(self, c, verdict):
        item = verdict["item"]
        number = self.vrecv
        if item.tag != number:
            raise BenchFailure(f"cycle {c}: verdict of frame {item.tag} where {number} was due")
        sent = self.sent[number]
        value = verdict["value"]
        fields = m.unpack(m.VERDICT_FIELDS, value)
        flags = 0
        latency = 0
        vmask = m.mask(128)
        template_value = value & ~m.field_mask(m.VERDICT_FIELDS, ["seq"])
        if sent.flags & LAT and not self.near_refresh(item.issue):
            flags |= V_LAT
            latency = self.vhead_since - sent.cycle
            if item.issue == item.arrival + 2 and self.vhead_since == item.issue + 10:
                flags |= V_NOCONT
        if sent.flags & (EITHER | TICK):
            flags |= V_EITHER
            outcome = (fields["action"], fields["reason"])
            if outcome not in ((m.FORWARD, m.R_NONE), (m.DROP, m.R_POLICED)):
                raise BenchFailure(f"cycle {c}: outcome {outcome} where the policer decides")
            either = m.field_mask(m.VERDICT_FIELDS, ["action", "reason"])
            vmask &= ~either
            template_value &= ~either
        if sent.flags & TRACK:
            flags |= V_TRACK
            self.track(sent, fields)
        if sent.flags & TICK_START:
            flags |= V_TICK_START
            tracker = self.ticks[sent.tracker]
            tracker.have_prev = False
            tracker.count = 0
            tracker.relaxed = False
        if sent.flags & TICK:
            flags |= V_TICK
            self.tick(sent, fields, c)
        if sent.flags & REFRESH:
            flags |= V_REFRESH
            self.refresh_watch(self.vhead_since - sent.cycle, c)
        self.segment_vitems.append(("item", flags, latency, sent.tracker, (template_value, vmask)))
        self.vfirst.append(self.vhead_since)
        self.vrecv += 1
        if self.measure is not None:
            self.measure["count"] += 1

    def near_refresh(self, issue):
        return any(abs(issue - refresh) <= LAT_REFRESH_MARGIN for refresh in self.refresh_issues())

    def refresh_issues(self):
        return self.engine.refresh_cycles

    def track(self, sent, fields):
        tracker = self.trackers[sent.tracker]
        if tracker.first < 0:
            tracker.first = sent.cycle
        tracker.last = sent.cycle
        if fields["action"] == m.FORWARD:
            tracker.packets = (tracker.packets + 1) & m.mask(32)
            tracker.bytes = (tracker.bytes + fields["len"]) & m.mask(40)

    def tick(self, sent, fields, c):
        tracker = self.ticks[sent.tracker]
        if fields["action"] != m.FORWARD:
            return
        issue = sent.cycle + 2
        if tracker.have_prev:
            interval = issue - tracker.prev
            low = math.floor(self.tick_cycles()) - 3
            high = math.ceil(self.tick_cycles()) + 5
            if issue <= tracker.relax_until:
                high += math.ceil(self.tick_cycles()) + 40
                tracker.relaxed = True
            if not low <= interval <= high:
                raise BenchFailure(f"cycle {c}: tick interval {interval} outside {low}..{high}")
        if not tracker.have_prev:
            tracker.first = issue
        tracker.have_prev = True
        tracker.prev = issue
        tracker.count += 1

    def refresh_watch(self, latency, c):
        # Under a saturating stream each refresh slot delays every later frame
        # by two cycles, so the latency steps mark the slots.
        watch = self.refresh_steps
        if watch["latency"] is not None and latency > watch["latency"]:
            if watch["first"] is None:
                watch["first"] = c
                watch["phase"] = (c - self.first_credit) % m.REFRESH_GAP
            else:
                watch["count"] += 1
                drift = c - watch["first"] - watch["count"] * m.REFRESH_GAP
                self.result.lines.append(f"refresh slot {watch['count']}: {drift:+d} cycles")
                if abs(drift) > 1:
                    raise BenchFailure(f"cycle {c}: refresh slot {drift:+d} cycles off the 4096-cycle grid")
        watch["latency"] = latency

    def punt_moved(self, c, beat):
        message = beat["message"]
        item = message.item
        number = item.tag
        value = beat["beat"]
        flags = 0
        tracker = 0
        sent = self.sent[number]
        template_value = value & ~m.field_mask(m.META_FIELDS, ["seq"])
        if item.parsed.cls == m.CONFIG and sent.flags & TRACK:
            flags |= P_COUNT_TRACK
            tracker = sent.tracker
            template_value &= ~m.field_mask(m.META_FIELDS, ["packets", "bytes"])
            request = item.parsed.request
            counters = self.trackers[tracker]
            meta = m.unpack(m.META_FIELDS, value)
            if (meta["packets"], meta["bytes"]) != (counters.packets, counters.bytes):
                raise BenchFailure(f"cycle {c}: counters {meta['packets']}/{meta['bytes']} against "
                                   f"tracked {counters.packets}/{counters.bytes}")
            if request["opcode"] == m.OP_READ_COUNTERS and request["flags"] & m.FLAG_CLEAR:
                flags |= P_CLEAR_TRACK
                counters.packets = counters.bytes = 0
        delta = number - self.last_punt_frame
        self.last_punt_frame = number
        self.segment_pitems.append(("item", flags, tracker, delta, (template_value, m.mask(256))))
        self.precv += 1

    # PROGRAM

    def program_step(self, c):
        sent = None
        while True:
            command = self.program[self.pc]
            op = command[0]
            if op == "end":
                if self.pace is not None:
                    raise BenchFailure(f"cycle {c}: pace window still open")
                self.check_idle_now(c)
                self.close_segment([], [])
                self.done = True
                return sent
            if op == "send":
                _, template, gap, count, flags, tracker = command
                if self.send_left is None:
                    self.send_left = count
                if sent is not None:
                    return sent
                if c < self.anchor + gap or self.rst_until is not None or self.first_credit is None:
                    return None
                if self.credits == 0:
                    if self.measure is not None:
                        self.measure["short"] = True
                    return None
                self.credits -= 1
                sent = Sent(len(self.sent), template, flags, tracker, c)
                self.sent.append(sent)
                if flags & HOLD:
                    self.hold_frame = sent.number
                self.anchor = c
                self.send_left -= 1
                if self.send_left == 0:
                    self.send_left = None
                    self.advance()
                continue
            if not self.execute(op, command, c):
                return sent

    def advance(self):
        self.pc += 1
        while self.stack and self.pc > self.stack[-1][1]:
            start, end, left = self.stack[-1]
            if left > 1:
                self.stack[-1] = (start, end, left - 1)
                self.pc = start
            else:
                self.stack.pop()

    def execute(self, op, command, c):
        """Runs a command other than send; returns False while it blocks."""
        if op == "power_on":
            core_cycles, tref_cycles = command[1:3]
            if self.rst_until is None and c == 0:
                self.rst_until = core_cycles
                self.quiet_from = 5
                self.engine.reset()
                self.tref_release = self.tref_negedge_after(tref_cycles * self.tref_period)
                self.timebase.tref_reset(0, self.tref_release)
            if not self.reset_wait(c):
                return False
        elif op == "loop":
            _, count, length = command
            self.stack.append((self.pc + 1, self.pc + length, count))
        elif op == "wait_idle":
            delay = command[1]
            if self.idle_wait is None:
                if not self.idle_now():
                    return False
                if len(command) < 3:
                    command.append(self.precv)
                elif command[2] != self.precv:
                    raise BenchFailure("wait_idle count changed between passes")
                self.idle_wait = c + delay
            if c < self.idle_wait:
                return False
            self.idle_wait = None
            self.anchor = c
        elif op == "wait_until":
            if self.first_credit is None or c < self.first_credit + command[1]:
                return False
            self.anchor = c
        elif op == "wait_cycles":
            if c < self.anchor + command[1]:
                return False
            self.anchor = c
        elif op == "vready":
            self.vpattern = (command[1], command[2], c, len(command) > 3 and command[3])
        elif op == "pready":
            self.ppattern = (command[1], command[2], c, len(command) > 3 and command[3])
        elif op == "core_reset":
            _, length, junk = command
            if self.rst_until is None:
                self.start_core_reset(c, length, junk)
            if not self.reset_wait(c):
                return False
        elif op == "tref_reset":
            self.start_tref_reset(c, command[1])
        elif op == "arm_tref":
            _, number, ticks, offset, length = command
            self.arm = {"tracker": number, "ticks": ticks, "offset": offset, "length": length,
                        "seen": self.ticks[number].count, "target": None}
        elif op == "wait_tref":
            if self.tref_release is not None and self.negedge_ps(c) <= self.tref_release:
                return False
            self.anchor = c
        elif op == "measure":
            self.do_measure(command, c)
        elif op == "hold_check":
            self.do_hold_check(command[1])
        elif op == "rate_check":
            self.do_rate_check(*command[1:])
        elif op == "tick_end":
            _, number, low, high, span = command
            tracker = self.ticks[number]
            self.result.lines.append(f"tick tracker {number}: {tracker.count} ticks")
            if not low <= tracker.count <= high:
                raise BenchFailure(f"tick tracker {number}: {tracker.count} ticks outside {low}..{high}")
            if span and not tracker.relaxed:
                intervals = tracker.count - 1
                error = tracker.prev - tracker.first - intervals * self.tick_ps / self.period
                self.result.lines.append(f"tick tracker {number}: {intervals} intervals, {error:+.1f} cycles off")
                if abs(error) > 6:
                    raise BenchFailure(f"tick tracker {number}: {intervals} intervals {error:+.1f} cycles off")
        elif op == "wait_tick":
            _, number, ticks, offset = command
            tracker = self.ticks[number]
            if not tracker.have_prev:
                raise BenchFailure("wait_tick with no tick seen")
            if self.tick_target is None:
                target = tracker.prev + math.ceil(ticks * self.tick_cycles()) + offset
                while target < c + 4:
                    ticks += 1
                    target = tracker.prev + math.ceil(ticks * self.tick_cycles()) + offset
                self.tick_target = target
            if c < self.tick_target:
                return False
            self.tick_target = None
            self.anchor = c
        elif op == "track_reset":
            self.trackers[command[1]] = Tracker()
        elif op == "pace":
            engine = self.engine
            queued = len(engine.queue) + (engine.pout is not None)
            if self.pace is not None or engine.writer is not None or engine.plist or queued < command[1]:
                raise BenchFailure(f"cycle {c}: pace window of {command[1]} beats with {queued} queued "
                                   f"and the writer {'busy' if engine.writer or engine.plist else 'idle'}")
            self.pace = {"beats": command[1], "left": command[1], "first": None}
        elif op == "watchdog":
            self.watchdog = command[1]
        elif op == "refresh_phase":
            phase = self.refresh_steps["phase"]
            if phase is None:
                raise BenchFailure("no refresh slot seen")
            if len(command) < 2:
                command.append(phase)
            self.result.lines.append(f"first refresh slot seen {phase} cycles into its 4096-cycle period")
        else:
            raise ValueError(op)
        self.advance()
        return True

    def start_tref_reset(self, c, length):
        assert_ps = self.negedge_ps(c)
        self.tref_release = self.tref_negedge_after(assert_ps + length * self.tref_period)
        self.timebase.tref_reset(assert_ps, self.tref_release)

    def reset_wait(self, c):
        if c < self.rst_until:
            return False
        self.rst_until = None
        self.engine.cycle = c
        self.engine.release()
        self.first_credit = None
        self.credit_train = 0
        self.credits = 0
        self.anchor = c
        return True

    def start_core_reset(self, c, length, junk):
        remainder_v, remainder_p = self.drain_fork()
        self.close_segment(remainder_v, remainder_p)
        self.new_segment()
        self.rst_until = c + length
        self.quiet_from = c + 5
        self.junk = bool(junk)
        self.credits = 0
        self.engine.cycle = c
        self.engine.reset()

    def drain_fork(self):
        """Expected outputs of everything already sent, had the reset not come."""
        saved = (self.engine, self.vrecv, self.precv, self.beat, self.vhead_since,
                 self.segment_vitems, self.segment_pitems, self.last_punt_frame, self.measure,
                 copy.deepcopy(self.trackers), copy.deepcopy(self.ticks))
        self.engine = copy.deepcopy(self.engine)
        self.segment_vitems = []
        self.segment_pitems = []
        self.measure = None
        for cycle in range(self.cycle, self.cycle + 20000):
            out = self.engine.outputs()
            self.observe(cycle, out, True, True)
            self.engine.step(None, True, True)
            if self.vrecv == len(self.sent) and self.model_punts_idle():
                break
        stripped = [("item", flags & ~(V_LAT | V_NOCONT), 0, tracker, template)
                    for _, flags, _, tracker, template in self.segment_vitems]
        remainder = (stripped, self.segment_pitems)
        (self.engine, self.vrecv, self.precv, self.beat, self.vhead_since, self.segment_vitems,
         self.segment_pitems, self.last_punt_frame, self.measure, self.trackers, self.ticks) = saved
        return remainder

    def model_punts_idle(self):
        engine = self.engine
        return not engine.plist and engine.writer is None and not engine.queue and engine.pout is None \
            and not engine.inflight and not engine.buffer

    def idle_now(self):
        return (self.vrecv == len(self.sent) and self.credits == m.HDR_DEPTH and self.beat == 0
                and self.model_punts_idle() and self.first_credit is not None)

    def check_idle_now(self, c):
        if not self.idle_now():
            raise BenchFailure(f"cycle {c}: end reached with work outstanding")

    def do_measure(self, command, c):
        kind = command[1]
        if kind in (MEASURE_START, MEASURE_COUNT_START):
            self.measure = {"start": c, "count": 0, "short": False}
            return
        window = c - self.measure["start"]
        count = self.measure["count"]
        if kind == MEASURE_FIGURE and self.measure["short"]:
            raise BenchFailure("sender short of credits in the measurement window")
        if kind == MEASURE_FIGURE:
            mpps = count / (window * self.period * 1e-6)
            self.result.lines.append(f"FIGURE mpps {mpps:.1f}")
        else:
            if len(command) < 3:
                command.append(count)
            self.result.lines.append(f"window: {count} verdicts in {window} cycles")
        self.measure = None

    def do_hold_check(self, limit):
        number = self.hold_frame
        config = self.sent[number]
        following = self.vfirst[number + 1]
        hold = following - 10 - (config.cycle + 2)
        self.result.lines.append(f"configuration hold {hold} cycles")
        if hold > limit:
            raise BenchFailure(f"configuration hold {hold} over {limit}")

    def do_rate_check(self, number, rate, burst, longest):
        tracker = self.trackers[number]
        ticks = (tracker.last - tracker.first) * self.period / self.tick_ps
        low = burst * 16 + rate * (ticks - 2) / 256 - longest
        high = burst * 16 + rate * (ticks + 2) / 256
        self.result.lines.append(f"rate tracker {number}: {tracker.bytes} bytes, allowed {low:.0f}..{high:.0f}")
        if not low <= tracker.bytes <= high:
            raise BenchFailure(f"rate tracker {number}: {tracker.bytes} bytes outside {low:.0f}..{high:.0f}")


# ENCODING

def encode_command(command):
    op = command[0]
    word = OPCODES[op] << 56
    args = command[1:]
    if op == "power_on":
        word |= args[0] << 16 | args[1]
        if len(args) > 2 and args[2] != TREF_PS:
            word |= args[2] << 32
    elif op == "send":
        template, gap, count, flags, tracker = args
        assert template < 1 << 22
        word |= gap << 48 | count << 32 | flags << 24 | tracker << 22 | template
    elif op == "loop":
        word |= args[0] << 32 | args[1]
    elif op == "wait_idle":
        word |= args[0] << 48 | args[1]
    elif op in ("wait_until", "wait_cycles", "tref_reset", "hold_check", "watchdog", "refresh_phase", "pace"):
        word |= args[0]
    elif op in ("vready", "pready"):
        word |= args[0] << 48 | args[1]
        if len(args) > 2 and args[2]:
            word |= 1 << 40
    elif op == "core_reset":
        word |= args[1] << 48 | args[0]
    elif op == "measure":
        word |= args[0] << 48 | (args[1] if len(args) > 1 else 0)
    elif op == "rate_check":
        tracker, rate, burst, longest = args
        word |= tracker << 54 | longest << 40 | burst << 28 | rate
    elif op == "arm_tref":
        word |= args[0] << 54 | args[1] << 48 | (args[2] & 0xFFFF) << 16 | args[3]
    elif op == "tick_end":
        word |= args[0] << 54 | args[3] << 53 | args[1] << 16 | args[2]
    elif op == "wait_tick":
        word |= args[0] << 54 | args[1] << 32 | (args[2] & 0xFFFFFFFF)
    elif op == "track_reset":
        word |= args[0] << 54
    assert word < 1 << 64
    return word


def compress(items, longest_block=32, most_repeats=1 << 16):
    """Replaces runs of a repeated block by the block and a repeat entry."""
    # The bench reads a verdict repeat count from 16 bits.
    out = []
    i = 0
    count = len(items)
    while i < count:
        best = None
        for period in range(1, longest_block + 1):
            if i + 2 * period > count:
                break
            block = items[i:i + period]
            repeats = 1
            while repeats < most_repeats and items[i + repeats * period:i + (repeats + 1) * period] == block:
                repeats += 1
            saving = period * (repeats - 1) - 1
            if repeats > 1 and saving > 0 and (best is None or saving > best[2]):
                best = (period, repeats, saving)
        if best:
            period, repeats, _ = best
            out += [("item",) + item for item in items[i:i + period]]
            out.append(("repeat", repeats - 1, period))
            i += period * repeats
        else:
            out.append(("item",) + items[i])
            i += 1
    return out


def stream_entries(raw, templates):
    """raw: ("item", ..., template) and ("segment",) entries; returns compressed entries."""
    index = {}
    entries = []
    run = []

    def flush():
        entries.extend(compress(run))
        run.clear()

    for entry in raw:
        if entry[0] == "segment":
            flush()
            entries.append(("segment",))
            continue
        template = entry[-1]
        if template not in index:
            index[template] = len(templates)
            templates.append(template)
        run.append(tuple(entry[1:-1]) + (index[template],))
    flush()
    entries.append(("end",))
    return entries


def encode_verdict_entry(entry):
    if entry[0] == "item":
        _, flags, latency, tracker, template = entry
        return E_ITEM << 60 | flags << 52 | latency << 44 | tracker << 40 | template
    if entry[0] == "repeat":
        return E_REPEAT << 60 | entry[1] << 32 | entry[2]
    return (E_SEGMENT if entry[0] == "segment" else E_END) << 60


def encode_punt_entry(entry):
    if entry[0] == "item":
        _, flags, tracker, delta, template = entry
        return E_ITEM << 92 | flags << 84 | tracker << 80 | delta << 32 | template
    if entry[0] == "repeat":
        return E_REPEAT << 92 | entry[1] << 32 | entry[2]
    return (E_SEGMENT if entry[0] == "segment" else E_END) << 92


def write_hex(path, width, words, origin):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// Generated by {origin}; do not edit.\n")
        for word in words:
            assert 0 <= word < 1 << width, (path, word)
            handle.write(f"{word:0{digits}x}\n")


def write_case(directory, name, result, templates, origin):
    vtmpl, ptmpl = [], []
    ventries = stream_entries(result.vexp_items, vtmpl)
    pentries = stream_entries(result.pexp_items, ptmpl)
    program = [encode_command(command) for command in result.program]
    frames = [length << 528 | port << 512 | data for data, length, port in templates]
    sizes = {"prog": len(program), "frames": len(frames), "vtmpl": len(vtmpl),
             "vexp": len(ventries), "ptmpl": len(ptmpl), "pexp": len(pentries)}
    for key, size in sizes.items():
        if size > LIMITS[key]:
            raise ValueError(f"{name}: {key} has {size} entries, limit {LIMITS[key]}")
    base = f"{directory}/{name}"
    write_hex(f"{base}.prog.hex", 64, program, origin)
    write_hex(f"{base}.frames.hex", 544, frames, origin)
    write_hex(f"{base}.vtmpl.hex", 256, [mask_ << 128 | value for value, mask_ in vtmpl], origin)
    write_hex(f"{base}.vexp.hex", 64, [encode_verdict_entry(e) for e in ventries], origin)
    write_hex(f"{base}.ptmpl.hex", 512, [mask_ << 256 | value for value, mask_ in ptmpl], origin)
    write_hex(f"{base}.pexp.hex", 96, [encode_punt_entry(e) for e in pentries], origin)
    return sizes


def comparable(result):
    """Expected streams without the latency data, which depends on refresh placement."""
    def strip_v(entry):
        if entry[0] != "item":
            return entry
        _, flags, _, tracker, template = entry
        return ("item", flags & ~(V_LAT | V_NOCONT), tracker, template)
    return [strip_v(e) for e in result.vexp_items], list(result.pexp_items)
