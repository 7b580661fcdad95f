import random

import pytest

import pse_bench as b
import pse_frames as f
import pse_model as m


def remainder_crc(key, poly):
    """CRC as the remainder of key * x^10 over the full polynomial."""
    full = 1 << 10 | poly
    value = key << 10
    for bit in range(97, 9, -1):
        if value >> bit & 1:
            value ^= full << (bit - 10)
    return value


# HASH

def test_crc_matches_polynomial_division():
    rng = random.Random(3)
    for _ in range(200):
        key = rng.getrandbits(88)
        for poly in m.POLY:
            assert m.crc10(key, poly) == remainder_crc(key, poly)


def test_bucket_numbers_share_the_key_parity():
    rng = random.Random(4)
    for _ in range(200):
        key = rng.getrandbits(88)
        b0, b1 = m.buckets(key)
        assert bin(b0).count("1") % 2 == bin(b1).count("1") % 2 == bin(key).count("1") % 2


def test_solver_places_keys_in_chosen_buckets():
    solver = f.KeySolver()
    rng = random.Random(5)
    mac, sid = solver.solve(rng, 77, 10, 20, 300, 600)
    assert m.buckets(m.make_key(mac, sid, 10, 20)) == (300, 600)
    with pytest.raises(ValueError):
        solver.solve(rng, 77, 0, 0, 1, 3)


# PARSER

def make(tags=(), etype=m.ETH_PPPOE_S, port=0, length=64, **kw):
    session = f.Session(0x02_11_22_33_44_55, 0x1234, 0, tuple(t for t, _ in tags), tuple(v for _, v in tags))
    if etype == m.ETH_PPPOE_S:
        return m.parse(*f.session_frame(session, length=length, port=port, **kw))
    if etype == m.ETH_PPPOE_D:
        return m.parse(*f.discovery_frame(session.mac, session.sid, tags=tags, port=port, length=length, **kw))
    return m.parse(*f.other_frame(session.mac, etype, tags=tags, port=port, length=length))


@pytest.mark.parametrize("tags", [(), ((0x8100, 5),), ((0x88A8, 7), (0x8100, 9)), ((0x9100, 1), (0x88A8, 2))])
def test_session_classes_with_tags(tags):
    parsed = make(tags)
    assert parsed.cls == m.DATA and parsed.tags == len(tags)
    vids = [v for _, v in tags] + [0, 0]
    assert parsed.key == m.make_key(0x02_11_22_33_44_55, 0x1234, vids[0], vids[1])
    assert parsed.info_len == 64 - 22 - 4 * len(tags)
    assert make(tags, protocol=m.PPP_LCP, lcp_code=9).cls == m.LCP_ECHO
    assert make(tags, protocol=m.PPP_LCP, lcp_code=10).cls == m.LCP_ECHO
    assert make(tags, protocol=m.PPP_LCP, lcp_code=1).cls == m.CONTROL
    assert make(tags, protocol=0x8021).cls == m.CONTROL
    assert make(tags, protocol=0x0057).cls == m.DATA
    assert make(tags, etype=m.ETH_PPPOE_D).cls == m.DISCOVERY
    assert make(tags, length=22 + 4 * len(tags)).cls == m.DATA
    assert make(tags, length=21 + 4 * len(tags)).cls == m.MALFORMED
    assert make(tags, code=1).cls == m.MALFORMED
    assert make(tags, version=0x12).cls == m.MALFORMED


def test_other_classes():
    assert make((), etype=0x0800).cls == m.NOT_PPPOE
    assert make(((0x8100, 1), (0x8100, 2), (0x8100, 3)), etype=m.ETH_PPPOE_S).cls == m.NOT_PPPOE
    assert m.parse(*f.config_frame(m.OP_READ_STATS, 1)).cls == m.CONFIG
    assert m.parse(*f.config_frame(m.OP_READ_STATS, 1, port=14)).cls == m.NOT_PPPOE
    assert m.parse(*f.config_frame(m.OP_READ_STATS, 1, tags=[(0x8100, 1)])).cls == m.NOT_PPPOE


def test_zero_vid_tag_is_the_untagged_key():
    assert make(((0x8100, 0),)).key == make(()).key


def test_config_request_fields():
    frame = f.config_frame(m.OP_WRITE_PARAMS, 0xBEEF, flags=7, index=0xF805, key=(0x0A0B0C0D0E0F, 0x4321, 0xF123, 0x0456),
                           mru=0xC123, rate=0x89AB, burst=0xF0FF)
    request = m.parse(*frame).request
    assert request["tag"] == 0xBEEF and request["flags"] == 7 and request["index"] == 0x005
    assert request["mru"] == 0x0123 and request["rate"] == 0x89AB and request["burst"] == 0x0FF
    assert request["key"] == m.make_key(0x0A0B0C0D0E0F, 0x4321, 0x123, 0x456)


# LAYOUTS

@pytest.mark.parametrize("layout, width, zero", [(m.VERDICT_FIELDS, 128, [(0, 15)]),
                                                 (m.META_FIELDS, 256, [(0, 6), (131, 4)])])
def test_layouts_cover_every_bit_once(layout, width, zero):
    used = 0
    for low, size in list(layout.values()) + zero:
        field = m.mask(size) << low
        assert used & field == 0
        used |= field
    assert used == m.mask(width)


# TABLE

def forced(key, pair):
    m._bucket_cache[key] = pair
    return key


def test_insert_way_order_relocation_stash_and_full():
    table = m.Table(stash_depth=8)
    keys = [forced(1 << 89 | k, (5, 6)) for k in range(14)]
    assert table.insert(keys[0], 1) == (m.ST_OK, 1, m.LOC_WAY0, 0)
    assert table.insert(keys[1], 2) == (m.ST_OK, 2, m.LOC_WAY0, 0)
    assert table.insert(keys[2], 3) == (m.ST_OK, 3, m.LOC_WAY1, 0)
    assert table.insert(keys[3], 4) == (m.ST_OK, 4, m.LOC_WAY1, 0)
    assert table.insert(keys[1], 9)[0] == m.ST_KEY_PRESENT
    for number in range(4, 12):
        status, index, location, moves = table.insert(keys[number], number + 1)
        assert (status, index, moves) == (m.ST_OK, number + 1, 8)
    assert table.stash_used() == 8
    assert table.insert(keys[12], 13) == (m.ST_TABLE_FULL, 0, m.LOC_NONE, 0)
    everything = [table.lookup(key) for key in keys[:12]]
    assert everything == [(True, number + 1) for number in range(12)]
    in_stash = next(key for key in keys[:12] if table.find(key)[0] == m.LOC_STASH)
    status, index, location = table.delete(in_stash)
    assert status == m.ST_OK and location == m.LOC_STASH
    assert table.delete(in_stash) == (m.ST_NOT_FOUND, 0, m.LOC_NONE)
    assert table.insert(keys[12], 13)[0] == m.ST_OK


def test_insert_with_the_stash_full_takes_a_free_slot():
    table = m.Table()
    crowd = [forced(1 << 89 | k, (7, 8)) for k in range(8)]
    for number, key in enumerate(crowd):
        assert table.insert(key, number)[0] == m.ST_OK
    assert table.stash_used() == 4
    free = forced(1 << 89 | 100, (30, 31))
    assert table.insert(free, 100) == (m.ST_OK, 100, m.LOC_WAY0, 0)
    second = forced(1 << 89 | 101, (7, 40))
    assert table.insert(second, 101) == (m.ST_OK, 101, m.LOC_WAY1, 0)
    refused = forced(1 << 89 | 102, (7, 8))
    assert table.insert(refused, 102) == (m.ST_TABLE_FULL, 0, m.LOC_NONE, 0)
    assert table.lookup(free) == (True, 100) and table.lookup(refused) == (False, 0)
    assert table.stash_used() == 4


def test_full_slice_under_churn_refuses_only_keys_without_room():
    # 2,048 random sessions, then 40,000 replacements (delete one, insert a
    # new random key at its index). An insert is refused only where both of
    # its buckets and the stash are full.
    rng = random.Random(30)
    table = m.Table()

    def new_key():
        return m.make_key(rng.getrandbits(48) & ~(1 << 40), rng.randrange(1, 0xFFFF), rng.randrange(4096), 0)

    placed_with_full_stash = 0

    def insert(key, index):
        nonlocal placed_with_full_stash
        pair = m.buckets(key)
        slot = any(None in table.ways[way][pair[way]] for way in (0, 1))
        stash_full = None not in table.stash
        status = table.insert(key, index)[0]
        assert status == (m.ST_OK if slot or not stash_full else m.ST_TABLE_FULL)
        placed_with_full_stash += status == m.ST_OK and stash_full
        return status

    keys = {}
    for index in range(2048):
        key = new_key()
        if insert(key, index) == m.ST_OK:
            keys[index] = key
    refused = 0
    for _ in range(40_000):
        index = rng.choice(list(keys))
        assert table.delete(keys.pop(index))[0] == m.ST_OK
        key = new_key()
        if insert(key, index) == m.ST_OK:
            keys[index] = key
        else:
            refused += 1
    # with this seed the stash is first full after 20,890 replacements
    assert placed_with_full_stash > 1000 and refused > 0


def test_relocation_of_one_move():
    table = m.Table()
    a = forced(1 << 89 | 100, (10, 60))
    b, c, d, e = (forced(1 << 89 | number, (10, 20)) for number in range(101, 105))
    for number, key in enumerate((a, b, c, d)):
        table.insert(key, number)
    assert table.insert(e, 9) == (m.ST_OK, 9, m.LOC_WAY0, 1)
    assert table.find(a)[0] == m.LOC_WAY1
    assert all(table.lookup(key)[0] for key in (a, b, c, d, e))


# SESSION UPDATE

def test_refill_is_exact_and_clamped():
    record = m.Record(tokens=0, rate=3046, burst=4095, time=65530)
    assert record.refilled(4) == 10 * 3046
    record.burst = 1
    assert record.refilled(4) == 4096
    record.burst, record.time, record.tokens = 4095, 100, 5
    assert record.refilled(100) == 5


def test_update_order_and_counters():
    record = m.Record(mru=100, police=True, rate=0, burst=1, tokens=4096)
    assert m.session_update(record, 0, 16, 100) == (m.FORWARD, m.R_NONE)
    assert (record.tokens, record.packets, record.bytes) == (0, 1, 16)
    assert m.session_update(record, 0, 16, 100) == (m.DROP, m.R_POLICED)
    assert m.session_update(record, 0, 16, 101) == (m.DROP, m.R_MRU)
    record.block = True
    assert m.session_update(record, 0, 16, 0) == (m.DROP, m.R_BLOCKED)
    assert (record.packets, record.bytes) == (1, 16)


def test_slow_rate_keeps_the_fraction():
    record = m.Record(mru=1500, police=True, rate=660, burst=2, tokens=8192)
    forwarded = 0
    for tick in range(1, 2001):
        if m.session_update(record, tick, 30, 8)[0] == m.FORWARD:
            forwarded += 30
    assert abs(forwarded - (8192 + 2000 * 660) / 256) <= 30


def test_counters_wrap():
    record = m.Record(mru=100, packets=m.mask(32), bytes=m.mask(40) - 3)
    m.session_update(record, 0, 10, 0)
    assert (record.packets, record.bytes) == (0, 6)


# CASE FILES

def test_repeat_counts_fit_the_bench_field():
    items = [(0, 0, 0, 7)] * 200_001
    entries = b.compress(items)
    repeats = [entry for entry in entries if entry[0] == "repeat"]
    assert all(count < 1 << 16 for _, count, _ in repeats)
    expanded = sum(entry[1] * entry[2] if entry[0] == "repeat" else 1 for entry in entries)
    assert expanded == len(items)
