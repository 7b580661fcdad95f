import pse_frames as f
import pse_model as m

PERIOD = 888


def engine(timing=None):
    timebase = m.TimeBase(PERIOD, 317)
    eng = m.Engine(timebase, timing=timing)
    eng.reset()
    eng.step()
    eng.release()
    return eng


def run(eng, schedule, cycles, verdict_ready=lambda c: True):
    """schedule: {cycle: (data, length, port)}; returns verdicts, punt beats and credit cycles."""
    verdicts, beats, credits = [], [], []
    for _ in range(cycles):
        c = eng.cycle
        out = eng.outputs()
        if out["credit"]:
            credits.append(c)
        if out["verdict_valid"] and verdict_ready(c):
            verdicts.append((c, m.unpack(m.VERDICT_FIELDS, out["verdict"]["value"])))
        if out["punt_valid"]:
            beats.append((c, out["punt"]["last"]))
        eng.step(schedule.get(c), verdict_ready(c), True, tag=c)
    return verdicts, beats, credits


def stranger(number):
    return f.session_frame(f.Session(0x02_00_00_00_10_00 + number, 0x100 + number, 0), length=64)


def first_credit(eng):
    verdicts, beats, credits = run(eng, {}, 300)
    return credits


def test_twelve_credits_one_per_cycle_after_reset():
    eng = engine()
    credits = first_credit(eng)
    assert len(credits) == 12 and credits == list(range(credits[0], credits[0] + 12))


def test_isolated_latency_and_gap_of_three():
    eng = engine()
    first_credit(eng)
    start = eng.cycle + 20
    schedule = {start: stranger(1), start + 40: stranger(2), start + 43: stranger(3), start + 46: stranger(4)}
    verdicts, beats, credits = run(eng, schedule, 200)
    cycles = [c for c, _ in verdicts]
    assert cycles[0] - start == 12
    # 43 is three cycles after 40, so that frame waits one cycle
    assert [cycles[1] - (start + 40), cycles[2] - (start + 43), cycles[3] - (start + 46)] == [12, 13, 12]


def test_punt_beats_and_admission_under_all_miss():
    eng = engine()
    first_credit(eng)
    start = eng.cycle + 20
    schedule = {start + 2 * k: stranger(k) for k in range(60)}
    verdicts, beats, credits = run(eng, schedule, 400)
    assert len(verdicts) == 60
    dropped = [v["punt_drop"] for _, v in verdicts]
    assert dropped[:2] == [0, 0]
    assert sum(dropped) == len(verdicts) - len(beats) // 3
    assert all(last == (i % 3 == 2) for i, (_, last) in enumerate(beats))
    # the writer carries one message in three cycles, the flood one frame in two
    assert 15 <= sum(dropped) <= 25


def test_verdict_backpressure_stops_issue_at_the_fifo_depth():
    eng = engine()
    first_credit(eng)
    start = eng.cycle + 20
    schedule = {start + 2 * k: stranger(k) for k in range(20)}
    blocked = lambda c: c > start + 300
    verdicts, beats, credits = run(eng, schedule, 200, blocked)
    assert verdicts == []
    assert len(eng.vfifo) == m.VFIFO_DEPTH and len(eng.buffer) == 12


def test_refresh_every_4096_cycles_in_record_order():
    eng = engine()
    run(eng, {}, 3 * m.REFRESH_GAP + 400)
    issues = eng.refresh_cycles
    assert [b - a for a, b in zip(issues, issues[1:])] == [m.REFRESH_GAP, m.REFRESH_GAP]
    assert eng.refresh_pointer == 3


def test_timebase_ticks_every_64_tref_periods_and_stops_in_reset():
    timebase = m.TimeBase(PERIOD, 317)
    timebase.tref_reset(0, 20_000)
    ticks = [timebase.ticks_until(c) for c in range(3000)]
    visible = [c for c, n in enumerate(ticks) if n]
    spacing = [b - a for a, b in zip(visible, visible[1:])]
    assert all(230 <= s <= 231 for s in spacing)
    timebase = m.TimeBase(PERIOD, 317)
    timebase.tref_reset(0, 20_000)
    timebase.tref_reset(500_000, 1_500_000)
    seen = sum(timebase.ticks_until(c) for c in range(3000))
    assert seen < len(visible)


def test_fast_time_reference_ticks_every_64_of_its_periods():
    timebase = m.TimeBase(PERIOD, 317, tref_period_ps=1000)
    timebase.tref_reset(0, 10_000)
    visible = [c for c in range(3000) if timebase.ticks_until(c)]
    spacing = [b - a for a, b in zip(visible, visible[1:])]
    assert len(visible) > 30 and all(72 <= s <= 73 for s in spacing)


def test_records_outlive_a_core_reset_unless_a_write_was_in_flight():
    eng = engine()
    first_credit(eng)
    settled, recent = eng.records[7], eng.records[8]
    for record in (settled, recent):
        record.known, record.time = True, 40
    settled.touched = eng.cycle - 100
    recent.touched = eng.cycle - 3
    eng.reset()
    assert settled.known and settled.time == 40 and eng.now == 0
    assert not recent.known
