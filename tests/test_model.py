import random

import pytest

import dpt_model as dpt
import exact_check


def make_ray(**fields):
    ray = dict(id=3, slot=0, gen=0, u0=0, v0=0, h0=0, du=0, dv=0, dh=0, tmin=0, tmax=0xFFFF)
    ray.update(fields)
    return ray


def leaves(records):
    return [dpt.decode_leaf(r) for r in records]


def cover_height(point):
    # every micro-triangle gets one vertex of each colour, so all slabs span 0 to 2047
    return (0, 2047, 1024)[(point[0] - point[1]) % 3]


# Reciprocals and crossings

@pytest.mark.parametrize("D, expected", [
    (1, (False, False, 0, 32768)),
    (-1, (False, True, 0, 32768)),
    (32767, (False, False, 14, 16385)),
    (-32768, (False, True, 15, 32768)),
    (65536, (False, False, 16, 32768)),
    (0, (True, False, 0, 0)),
    (-6554, (False, True, 12, 20479)),
    (3000, (False, False, 11, 22370)),
])
def test_reciprocal(D, expected):
    assert tuple(dpt.reciprocal(D)) == expected


def test_crossing_brackets_ratio():
    # 1024 * 1000 / 3000 = 341.33
    cross = dpt.crossing(1000, dpt.reciprocal(3000))
    assert cross == {"sign": "pos", "lo": 341, "hi": 342}

    # u = 0.9 - 0.8 t meets u = 0.5 at t = 0.5, that is 512
    cross = dpt.crossing(4096 - 7373, dpt.reciprocal(-6554))
    assert cross == {"sign": "pos", "lo": 511, "hi": 513}

    # an exact quotient still comes out one low, because lo uses M - 1
    cross = dpt.crossing(2400 - 8192, dpt.reciprocal(-8192))
    assert cross == {"sign": "pos", "lo": 723, "hi": 724}


def test_crossing_signs():
    assert dpt.crossing(-1000, dpt.reciprocal(3000))["sign"] == "neg"
    assert dpt.crossing(1000, dpt.reciprocal(-3000))["sign"] == "neg"
    assert dpt.crossing(-1000, dpt.reciprocal(-3000))["sign"] == "pos"
    assert dpt.crossing(0, dpt.reciprocal(3000)) == {"sign": "zero", "lo": 0, "hi": 0}
    assert dpt.crossing(5, dpt.reciprocal(0))["sign"] == "none"


def test_crossing_bounds_exhaustive_sample():
    for D in (1, 2, 3, 7, 255, 1000, 4097, 32767, 65535, 65536):
        rec = dpt.reciprocal(D)
        for a in (1, 2, 3, 100, 4095, 8191, 16383, 24576):
            cross = dpt.crossing(a, rec)
            assert cross["lo"] * D <= 1024 * a <= cross["hi"] * D


def test_constraint_bounds():
    up = dpt.reciprocal(8192)
    down = dpt.reciprocal(-8192)
    still = dpt.reciprocal(0)
    assert dpt.constraint_bound(4096, up, True) == ("entry", 511)
    assert dpt.constraint_bound(4096, up, False) == ("exit", 512)
    assert dpt.constraint_bound(-4096, down, True) == ("exit", 512)
    assert dpt.constraint_bound(-4096, down, False) == ("entry", 511)
    assert dpt.constraint_bound(-4096, up, True) == ("entry", 0)
    assert dpt.constraint_bound(-4096, up, False) == "empty"
    assert dpt.constraint_bound(0, up, False) == ("exit", 0)
    assert dpt.constraint_bound(0, up, True) == ("entry", 0)
    assert dpt.constraint_bound(-1, still, True) is None
    assert dpt.constraint_bound(1, still, True) == "empty"
    assert dpt.constraint_bound(0, still, False) is None
    assert dpt.constraint_bound(-1, still, False) == "empty"
    assert dpt.constraint_bound(24576, dpt.reciprocal(1), True) == ("entry", 0xFFFF)


# Geometry and bank map

def test_first():
    assert [dpt.first(d) for d in range(5)] == [0, 1, 5, 21, 85]


def test_node_geometry():
    assert dpt.node_geometry(0) == (1, (0, 0, 0), 0)
    assert dpt.node_geometry(1) == (1, (8, 0, 0), 1)
    assert dpt.node_geometry(4) == (-1, (8, 8, 8), 1)
    assert dpt.node_geometry(17) == (-1, (4, 8, 8), 2)
    assert dpt.node_geometry(20) == (1, (4, 4, 4), 2)
    assert dpt.node_geometry(84) == (-1, (6, 6, 6), 3)


def test_leaves_tile_the_triangle():
    # sample points off every lattice line, each must fall in exactly one leaf
    for level in (1, 2, 3, 4):
        leaves_of_level = range(dpt.first(level), dpt.first(level + 1))
        for i in range(0, 16 * 7, 3):
            for j in range(0, 16 * 7 - i, 5):
                u = (i + 0.37) / 7
                v = (j + 0.21) / 7
                w = 16 - u - v
                if w <= 0:
                    continue
                inside = []
                for n in leaves_of_level:
                    s, bounds, _ = dpt.node_geometry(n)
                    point = (u, v, w)
                    if all((point[c] - bounds[c]) * s > 0 for c in range(3)):
                        inside.append(n)
                assert len(inside) == 1


def test_leaf_lanes_match_geometry():
    def vertex_id(point):
        return 17 * point[0] + point[1]

    lanes = dpt.grid_heights(4, vertex_id)
    for i, n in enumerate(dpt.leaf_parents(4)):
        for k, (low, high) in enumerate(dpt.leaf_bounds(lanes[i])):
            ids = [vertex_id(p) for p in dpt.node_corners(4 * n + 1 + k)]
            assert (low, high) == (min(ids), max(ids))


def test_bank_map_is_bijection():
    places = set()
    for slot in range(12):
        per_bank = [0] * 4
        for n in range(85):
            bank = dpt.bank_of(n, slot)
            row = dpt.row_of(n, slot)
            assert 0 <= row <= 254
            places.add((bank, row))
            per_bank[bank] += 1
        assert max(per_bank) <= 22
        assert len({dpt.bank_of(n, slot) for n in (84, 20, 4, 0)}) == 4
    assert len(places) == 12 * 85
    for bank in range(4):
        assert sum(1 for b, _ in places if b == bank) == 255


def test_bank_map_examples():
    assert (dpt.bank_of(0, 5), dpt.row_of(0, 5)) == (1, 253)
    assert (dpt.bank_of(21, 2), dpt.row_of(21, 2)) == (2, 47)
    assert (dpt.bank_of(84, 11), dpt.row_of(84, 11)) == (2, 251)


# Encodings

def test_beat_encoding():
    data = dpt.encode_beat((1, 2, 3, 4, 5, 0x7FF), 21, 9, 1, 4)
    assert data == (1 | 2 << 16 | 3 << 32 | 4 << 48 | 5 << 64 | 0x7FF << 80
                    | 21 << 96 | 9 << 103 | 1 << 107 | 3 << 108)
    beat = dpt.decode_beat(data | 0xF800 << 16 | 0x3FFFF << 110)
    assert beat == {"heights": (1, 2, 3, 4, 5, 0x7FF), "node": 21, "slot": 9, "gen": 1, "level": 4}


def test_ray_encoding():
    data = dpt.encode_ray(63, 11, 1, -1, 8192, -16384, 32767, -32768, 5, 7, 0xFFFF)
    assert data & 0x7FF == 63 | 11 << 6 | 1 << 10
    assert (data >> 16) & 0xFFFF == 0xFFFF
    assert (data >> 128) == 0xFFFF
    ray = dpt.decode_ray(data | 0x1F << 11 | 1 << 200)
    assert ray == dict(id=63, slot=11, gen=1, u0=-1, v0=8192, h0=-16384, du=32767, dv=-32768,
                       dh=5, tmin=7, tmax=0xFFFF)


def test_leaf_and_hit_encoding():
    data = dpt.encode_leaf(5, 3, index=200, entry=0x1234, exit=0xFFFE, present=True, end=True)
    assert data == 5 | 3 << 6 | 200 << 10 | 0x1234 << 18 | 0xFFFE << 34 | 1 << 50 | 1 << 51
    assert dpt.decode_leaf(data)["index"] == 200
    error = dpt.encode_leaf(7, 12, end=True, error=True, cause=dpt.RAY_SLOT)
    assert error == 7 | 12 << 6 | 1 << 51 | 1 << 52 | 1 << 53
    assert dpt.encode_hit(5, 0x123, True) == 5 | 0x123 << 6 | 1 << 22 | 1 << 23
    assert dpt.encode_hit(9) == 9
    assert dpt.decode_hit(dpt.encode_hit(9, retire=True)) == {"id": 9, "tmax": None, "retire": True}


# Builder

LANES = (100, 200, 300, 400, 500, 600)


def test_builder_level1():
    builder = dpt.Builder()
    builder.feed(dpt.encode_beat(LANES, 0, 2, 1, 1), True)
    assert builder.slot_state(2) == (dpt.READY, 1)
    assert builder.slots[2].words == {0: 0x258019001F4012C025800C802580064}
    assert builder.banks[2][252] == 0x258019001F4012C025800C802580064
    assert not any(builder.errors.values())


def test_builder_level2():
    lanes = [(10, 20, 30, 40, 50, 60), (5, 6, 7, 8, 9, 2000), (1, 100, 100, 100, 100, 100),
             (700, 800, 900, 1000, 1100, 1200)]
    builder = dpt.Builder()
    builder.load(lanes, 0, 0, 2)
    words = builder.slots[0].words
    assert dpt.unpack_word(words[1]) == [(10, 60), (20, 60), (30, 50), (40, 60)]
    assert dpt.unpack_word(words[0]) == [(10, 60), (5, 2000), (1, 100), (700, 1200)]
    assert builder.slot_state(0) == (dpt.READY, 0)


def linear_height(point):
    return 100 + 64 * point[0] + 16 * point[1]


def test_builder_level3():
    lanes = dpt.grid_heights(3, linear_height)
    builder = dpt.Builder()
    builder.load(lanes, 7, 1, 3)
    words = builder.slots[7].words
    assert sorted(words) == list(range(21))
    assert words == dpt.triangle_words(lanes, 3)
    assert dpt.unpack_word(words[0]) == [(612, 1124), (228, 740), (100, 612), (228, 740)]
    for n, word in words.items():
        assert builder.banks[dpt.bank_of(n, 7)][dpt.row_of(n, 7)] == word


def test_builder_level4_writes_each_word_once():
    lanes = exact_check.random_pyramid(random.Random(5), 4)[1]
    builder = dpt.Builder()
    feed_all(builder, good_level2(0, 1))
    builder.load(lanes, 11, 1, 4)
    assert builder.slots[11].words == dpt.triangle_words(lanes, 4)
    log = [n for slot, n in builder.write_log if slot == 11]
    assert sorted(log) == list(range(85))
    assert builder.slot_state(0) == (dpt.READY, 1)
    assert builder.built == 2


def test_builder_heights_ignore_upper_bits():
    builder = dpt.Builder()
    builder.feed(dpt.encode_beat([h | 0xF800 for h in LANES], 0, 0, 0, 1), True)
    assert builder.slots[0].words[0] == 0x258019001F4012C025800C802580064


def feed_all(builder, beats):
    for data, last in beats:
        builder.feed(data, last)


def good_level2(slot, gen):
    return dpt.triangle_beats([LANES] * 4, slot, gen, 2)


@pytest.mark.parametrize("name, beats", [
    ("BEAT_SLOT", [(dpt.encode_beat(LANES, 1, 12, 0, 2), False), (dpt.encode_beat(LANES, 2, 12, 0, 2), True)]),
    ("BEAT_LEVEL", [(dpt.encode_beat(LANES, 0, 4, 1, 2), False), (dpt.encode_beat(LANES, 1, 4, 1, 2), True)]),
    ("BEAT_ORDER", [(dpt.encode_beat(LANES, 1, 4, 1, 2), False), (dpt.encode_beat(LANES, 3, 4, 1, 2), True)]),
    ("BEAT_ORDER", [(dpt.encode_beat(LANES, 1, 4, 1, 2), False), (dpt.encode_beat(LANES, 2, 4, 0, 2), True)]),
    ("BEAT_ORDER", [(dpt.encode_beat(LANES, 1, 4, 1, 2), False), (dpt.encode_beat(LANES, 1, 4, 1, 2), True)]),
    ("BEAT_SHORT", [(dpt.encode_beat(LANES, 1, 4, 1, 2), False), (dpt.encode_beat(LANES, 2, 4, 1, 2), True)]),
    ("BEAT_LONG", good_level2(4, 1)[:3] + [(dpt.encode_beat(LANES, 4, 4, 1, 2), False),
                                           (dpt.encode_beat(LANES, 1, 4, 1, 2), True)]),
])
def test_builder_failures(name, beats):
    builder = dpt.Builder()
    feed_all(builder, beats)
    assert [key for key, value in builder.errors.items() if value] == [name]
    if name == "BEAT_SLOT":
        assert all(builder.slot_state(s) == (dpt.EMPTY, 0) for s in range(12))
    else:
        assert builder.slot_state(4) == (dpt.FAILED, 1)
    assert builder.triangle is None

    # the next triangle starts cleanly after the failed one
    feed_all(builder, good_level2(4, 0))
    assert builder.slot_state(4) == (dpt.READY, 0)
    assert builder.built == 1


def test_builder_discards_rest_of_failed_triangle():
    builder = dpt.Builder()
    beats = [(dpt.encode_beat(LANES, 2, 5, 1, 2), False)]
    beats += [(dpt.encode_beat(LANES, 50, 13, 0, 4), False), (dpt.encode_beat(LANES, 0, 1, 0, 1), True)]
    feed_all(builder, beats)
    assert [key for key, value in builder.errors.items() if value] == ["BEAT_ORDER"]
    assert builder.slot_state(1) == (dpt.EMPTY, 0)
    assert builder.slot_state(5) == (dpt.FAILED, 1)


def test_builder_generation_taken_at_first_beat():
    builder = dpt.Builder()
    feed_all(builder, good_level2(3, 0))
    builder.feed(good_level2(3, 1)[0][0], False)
    assert builder.slot_state(3) == (dpt.BUILDING, 1)


# Intake

@pytest.mark.parametrize("state, generation, ray, expected", [
    (dpt.READY, 0, make_ray(), ("accept", 0, True)),
    (dpt.BUILDING, 0, make_ray(), ("wait", 0, False)),
    (dpt.READY, 1, make_ray(), ("error", dpt.RAY_STALE, False)),
    (dpt.BUILDING, 1, make_ray(), ("error", dpt.RAY_STALE, False)),
    (dpt.EMPTY, 0, make_ray(), ("error", dpt.RAY_EMPTY, False)),
    (dpt.FAILED, 0, make_ray(), ("error", dpt.RAY_EMPTY, False)),
    (None, 0, make_ray(slot=12), ("error", dpt.RAY_SLOT, False)),
    (None, 0, make_ray(slot=15, u0=-20000), ("error", dpt.RAY_SLOT, False)),
    (dpt.READY, 0, make_ray(u0=-16385), ("error", dpt.RAY_RANGE, False)),
    (dpt.READY, 0, make_ray(u0=16384, v0=-16384), ("error", dpt.RAY_RANGE, False)),
    (dpt.READY, 0, make_ray(u0=-4096, v0=-4095), ("accept", 0, True)),
    (dpt.READY, 0, make_ray(u0=-4096, v0=-4096), ("error", dpt.RAY_RANGE, False)),
    (dpt.READY, 0, make_ray(h0=16383), ("accept", 0, True)),
])
def test_intake_outcome(state, generation, ray, expected):
    assert tuple(dpt.intake_outcome(state, generation, ray)) == expected


def test_error_rays():
    words = dpt.triangle_words([LANES], 1)
    records, steps, restarts = dpt.traverse(words, 1, make_ray(id=9, slot=13), slot=(None, 0))
    assert records == [9 | 13 << 6 | 1 << 51 | 1 << 52 | dpt.RAY_SLOT << 53]
    assert (steps, restarts) == (1, 0)
    records, steps, _ = dpt.traverse(words, 1, make_ray(id=9, slot=2, gen=1), slot=(dpt.READY, 0))
    assert leaves(records)[0]["cause"] == dpt.RAY_STALE
    records, steps, _ = dpt.traverse(words, 1, make_ray(id=9, h0=-16385))
    assert records == [9 | 1 << 51 | 1 << 52 | dpt.RAY_RANGE << 53]
    assert steps == 1
    with pytest.raises(dpt.ModelError):
        dpt.traverse(words, 1, make_ray(), slot=(dpt.BUILDING, 0))


# Traversal

def test_level1_vertical_ray():
    # straight down through u = 0.75, v = w = 0.125, which lies in leaf 0 only
    words = dpt.triangle_words([LANES], 1)
    ray = make_ray(u0=6144, v0=1024, h0=8192, dh=-8192)
    records, steps, restarts = dpt.traverse(words, 1, ray)
    assert records == [dpt.encode_leaf(3, 0, 0, 723, 974, present=True, end=True)]
    assert (steps, restarts) == (1, 0)


def test_level2_ray_along_row():
    # v = 1/8 while u runs from 7/8 down to 0, over the seven leaves of the bottom row
    words = dpt.triangle_words(dpt.grid_heights(2, cover_height), 2)
    ray = make_ray(u0=7168, v0=1024, h0=4096, du=-8192, tmax=896)
    records, steps, restarts = dpt.traverse(words, 2, ray)
    got = [(r["index"], r["entry"], r["exit"]) for r in leaves(records)]
    assert got == [(0, 0, 128), (3, 127, 256), (2, 255, 384), (13, 383, 512),
                   (8, 511, 640), (11, 639, 768), (10, 767, 896)]
    assert [r["end"] for r in leaves(records)] == [False] * 6 + [True]
    assert (steps, restarts) == (4, 0)


def test_level3_vertical_ray():
    # the point (9.2, 2.4, 4.4) sixteenths lies in leaf 1 of leaf parent 7
    words = dpt.triangle_words(dpt.grid_heights(3, linear_height), 3)
    ray = make_ray(u0=4710, v0=1229, h0=8192, dh=-8192)
    records, steps, restarts = dpt.traverse(words, 3, ray)
    assert records == [dpt.encode_leaf(3, 0, 9, 637, 702, present=True, end=True)]
    assert (steps, restarts) == (3, 0)


def test_end_record_stands_alone():
    words = dpt.triangle_words([LANES], 1)
    records, steps, _ = dpt.traverse(words, 1, make_ray(u0=6144, v0=1024, h0=8192, dh=8192))
    assert records == [dpt.encode_leaf(3, 0, end=True)]
    assert steps == 1
    records, steps, _ = dpt.traverse(words, 1, make_ray(u0=6144, v0=1024, h0=2000, tmin=5, tmax=4))
    assert records == [dpt.encode_leaf(3, 0, end=True)]


def test_tmax_clamp_and_override():
    words = dpt.triangle_words(dpt.grid_heights(2, cover_height), 2)
    ray = make_ray(u0=7168, v0=1024, h0=4096, du=-8192)
    records, _, _ = dpt.traverse(words, 2, ray)
    assert leaves(records)[-1]["exit"] == 896
    records, _, _ = dpt.traverse(words, 2, ray, t_max=300)
    assert [(r["index"], r["exit"]) for r in leaves(records)] == [(0, 128), (3, 256), (2, 300)]
    single = dpt.triangle_words([LANES], 1)
    records, _, _ = dpt.traverse(single, 1, make_ray(u0=6144, v0=1024, h0=1000, tmax=0xFFFF))
    assert [(r["index"], r["entry"], r["exit"]) for r in leaves(records)] == [(0, 0, 0xFFFE)]


def test_tester_lowers_tmax():
    words = dpt.triangle_words(dpt.grid_heights(2, cover_height), 2)
    ray = make_ray(u0=7168, v0=1024, h0=4096, du=-8192, tmax=896)

    def tester(record):
        leaf = dpt.decode_leaf(record)
        return leaf["exit"] - 20 if leaf["index"] == 3 else None

    # leaf 2 comes from the same step as leaf 3, so only later steps see the new t_max
    records, steps, _ = dpt.traverse(words, 2, ray, tester=tester)
    assert [r["index"] for r in leaves(records) if r["present"]] == [0, 3, 2]
    assert records[-1] == dpt.encode_leaf(3, 0, end=True)
    assert steps == 4


def test_child_mask_and_order():
    words = dpt.triangle_words(dpt.grid_heights(2, cover_height), 2)
    state = dpt.ray_state(make_ray(u0=7168, v0=1024, h0=4096, du=-8192))
    children, order = dpt.step(words, 2, 0, state, 0, 896)
    assert order == [0, 3, 2]
    assert children[0] == (True, 0, 384)
    assert children[3] == (True, 383, 512)
    assert not children[1].survive
    _, order = dpt.step(words, 2, 0, state, 0, 896, child_mask=0b0100)
    assert order == [2]


def test_equal_entries_order_by_child_number():
    words = dpt.triangle_words(dpt.grid_heights(4, cover_height), 4)
    state = dpt.ray_state(make_ray(h0=4096, du=31949, dv=31949, dh=0))
    children, order = dpt.step(words, 4, 0, state, 0, 0xFFFE)
    assert children[0].entry == children[1].entry
    assert order == [2, 3, 0, 1]


# Overflow with tied entries

@pytest.mark.parametrize("u0, slope, tmin", [
    (0, 31949, 0),
    (0, 31949, 3),
    (0, 8192, 0),
    (0, 300, 0),
    (1, 31949, 0),
])
def test_overflow_restart_with_ties_ends(u0, slope, tmin):
    # along the median from the w corner to the middle of the u-v edge,
    # every node on the path has all four children touching the ray
    lanes = dpt.grid_heights(4, cover_height)
    words = dpt.triangle_words(lanes, 4)
    ray = make_ray(u0=u0, v0=u0, h0=4096, du=slope, dv=slope, tmin=tmin)
    trace = []
    records, steps, restarts = dpt.traverse(words, 4, ray, trace=trace, step_limit=500)
    indices = [r["index"] for r in leaves(records) if r["present"]]

    assert restarts == 1
    assert steps < 100
    assert len(indices) == len(set(indices))
    assert [r["end"] for r in leaves(records)].count(True) == 1 and leaves(records)[-1]["end"]
    assert max(depth for _, _, _, depth in trace) == 8
    root_steps = [entry for entry in trace if entry[0] == 0]
    assert len(root_steps) == 2
    assert root_steps[1][2] == (1,)

    for i, node in enumerate(dpt.leaf_parents(4)):
        for k in range(4):
            prism = exact_check.leaf_prism(4, node, k, lanes[i])
            if exact_check.exact_interval(ray, prism) is not None:
                assert 4 * i + k in indices


def test_overflow_entries_tie_after_rounding():
    words = dpt.triangle_words(dpt.grid_heights(4, cover_height), 4)
    ray = make_ray(h0=4096, du=31949, dv=31949)
    trace = []
    dpt.traverse(words, 4, ray, trace=trace)
    restart_step = [entry for entry in trace if entry[0] == 0][1]
    state = dpt.ray_state(ray)
    children, _ = dpt.step(words, 4, 0, state, 0, 0xFFFE)
    assert restart_step[1] == children[1].entry == children[0].entry


# The ray leaving the root's u corner child at t = 0.5

def test_ray_leaving_u_corner():
    lanes = dpt.grid_heights(4, cover_height)
    words = dpt.triangle_words(lanes, 4)
    ray = make_ray(u0=7373, v0=819, h0=4096, du=-6554, dv=1638, tmax=1024)
    trace = []
    records, steps, restarts = dpt.traverse(words, 4, ray, trace=trace)
    reported = [r["index"] for r in leaves(records) if r["present"]]

    assert trace[0][2] == (0, 3, 2)
    assert not [index for index in reported if 64 <= index < 128]
    assert restarts == 0
    for index in reported:
        node = dpt.first(3) + index // 4
        prism = exact_check.leaf_prism(4, node, index % 4, lanes[index // 4])
        assert exact_check.exact_interval(ray, prism, exact_check.rounding_slack) is not None
    for i, node in enumerate(dpt.leaf_parents(4)):
        for k in range(4):
            prism = exact_check.leaf_prism(4, node, k, lanes[i])
            if exact_check.exact_interval(ray, prism) is not None:
                assert 4 * i + k in reported


# Random comparison with exact intersection

def test_exact_check():
    counts, failures = exact_check.check(seed=1, pyramids=150, rays_per_pyramid=30)
    print(counts)
    assert not failures
    assert counts["overflow_restarts"] > 50
    assert counts["leaves_reached"] > 5000
    assert counts["error_rays"] > 100


def rounded_inward(delta, rec):
    cross = dict(exact_crossing(delta, rec))
    if cross["sign"] in ("pos", "neg"):
        a = abs(delta)
        shift = rec.p + 5
        product = a * rec.M
        cross["lo"] = (product + (1 << shift) - 1) >> shift
        cross["hi"] = (product - a) >> shift
    return cross


def rounded_lo_up(delta, rec):
    cross = dict(exact_crossing(delta, rec))
    cross["lo"] = cross["hi"]
    return cross


exact_crossing = dpt.crossing


def test_exact_check_catches_inward_rounding(monkeypatch):
    monkeypatch.setattr(dpt, "crossing", rounded_inward)
    counts, failures = exact_check.check(seed=2, pyramids=20, rays_per_pyramid=20)
    assert counts["missed"] > 0


def test_exact_check_catches_lo_rounded_up(monkeypatch):
    # Entries rounded up lose no leaf on a whole-unit t grid, since exits round
    # up too, so only the bracket check on the reported entry catches this.
    monkeypatch.setattr(dpt, "crossing", rounded_lo_up)
    counts, failures = exact_check.check(seed=2, pyramids=20, rays_per_pyramid=20)
    assert counts["bracket"] > 0
