"""Bit-exact reference model of the LAUDATION-DPT pyramid builder and traverser."""

from collections import namedtuple
from functools import lru_cache

SLOTS = 12
STACK_DEPTH = 8
T_LIMIT = 0xFFFF
T_MAX_CLAMP = 0xFFFE
POSITION_MIN = -16384
POSITION_MAX = 16383

EMPTY = "EMPTY"
BUILDING = "BUILDING"
READY = "READY"
FAILED = "FAILED"

CAUSE_NONE = 0
RAY_SLOT = 1
RAY_EMPTY = 2
RAY_STALE = 3
RAY_RANGE = 4
CAUSE_NAMES = {RAY_SLOT: "RAY_SLOT", RAY_EMPTY: "RAY_EMPTY", RAY_STALE: "RAY_STALE", RAY_RANGE: "RAY_RANGE"}

BEAT_ERRORS = ("BEAT_SLOT", "BEAT_LEVEL", "BEAT_ORDER", "BEAT_SHORT", "BEAT_LONG")

LEAF_LANES = ((0, 5, 4), (1, 5, 3), (2, 4, 3), (3, 4, 5))
DEPTH_OFFSET = {1: 0, 2: 1, 3: 5}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Pyramid numbering and geometry

def first(d):
    return (4 ** d - 1) // 3


def depth_of(n):
    d = 0
    while n >= first(d + 1):
        d += 1
    return d


def leaf_parents(level):
    return range(first(level - 1), first(level))


@lru_cache(maxsize=None)
def node_geometry(n):
    if n == 0:
        return 1, (0, 0, 0), 0
    s, bounds, d = node_geometry((n - 1) // 4)
    k = (n - 1) % 4
    half = 8 >> d
    mid = tuple(b + s * half for b in bounds)
    if k == 3:
        return -s, mid, d + 1
    child = list(bounds)
    child[k] = mid[k]
    return s, tuple(child), d + 1


def node_corners(n):
    """Corner vertices of node n in sixteenths, as (u, v, w) for the u, v and w corners."""
    _, bounds, _ = node_geometry(n)
    corners = []
    for k in range(3):
        point = list(bounds)
        point[k] = 16 - sum(bounds[j] for j in range(3) if j != k)
        corners.append(tuple(point))
    return corners


def bank_of(n, slot):
    return (n + depth_of(n) + slot) % 4


def row_of(n, slot):
    d = depth_of(n)
    if d == 0:
        return 252 + (slot >> 2)
    return 21 * slot + DEPTH_OFFSET[d] + ((n - first(d)) >> 2)


# Node words

def pack_word(bounds4):
    word = 0
    for k, (low, high) in enumerate(bounds4):
        word |= (low & 0xFFFF) << (32 * k)
        word |= (high & 0xFFFF) << (32 * k + 16)
    return word


def unpack_word(word):
    return [(field(word, 32 * k, 16), field(word, 32 * k + 16, 16)) for k in range(4)]


def leaf_bounds(heights6):
    lanes = [h & 0x7FF for h in heights6]
    bounds = []
    for vertices in LEAF_LANES:
        values = [lanes[i] for i in vertices]
        bounds.append((min(values), max(values)))
    return bounds


def merge_bounds(bounds4):
    return min(b[0] for b in bounds4), max(b[1] for b in bounds4)


def triangle_words(heights_per_leaf_parent, level):
    """Node words of a whole pyramid, from the six lanes of every leaf parent in node order."""
    parents = list(leaf_parents(level))
    if len(heights_per_leaf_parent) != len(parents):
        raise ValueError("need %d leaf parents" % len(parents))
    words = {}
    child_bounds = {}
    for n, heights in zip(parents, heights_per_leaf_parent):
        child_bounds[n] = leaf_bounds(heights)
    for d in range(level - 1, -1, -1):
        for n in range(first(d), first(d + 1)):
            if d < level - 1:
                child_bounds[n] = [merge_bounds(child_bounds[4 * n + 1 + k]) for k in range(4)]
            words[n] = pack_word(child_bounds[n])
    return words


def grid_heights(level, height_at):
    """Lanes of every leaf parent from a height function of a vertex (u, v, w) in sixteenths."""
    lanes_all = []
    for n in leaf_parents(level):
        corners = node_corners(n)
        middles = []
        for a, b in ((1, 2), (0, 2), (0, 1)):
            middles.append(tuple((corners[a][c] + corners[b][c]) // 2 for c in range(3)))
        lanes_all.append(tuple(height_at(p) for p in corners + middles))
    return lanes_all


# Displacement beats

def encode_beat(heights6, node, slot, gen, level):
    data = 0
    for i, h in enumerate(heights6):
        data |= (h & 0xFFFF) << (16 * i)
    data |= (node & 0x7F) << 96
    data |= (slot & 0xF) << 103
    data |= (gen & 1) << 107
    data |= ((level - 1) & 3) << 108
    return data


def decode_beat(data):
    return {
        "heights": tuple(field(data, 16 * i, 11) for i in range(6)),
        "node": field(data, 96, 7),
        "slot": field(data, 103, 4),
        "gen": field(data, 107, 1),
        "level": field(data, 108, 2) + 1,
    }


def triangle_beats(heights_per_leaf_parent, slot, gen, level):
    parents = list(leaf_parents(level))
    beats = []
    for i, (n, heights) in enumerate(zip(parents, heights_per_leaf_parent)):
        beats.append((encode_beat(heights, n, slot, gen, level), i == len(parents) - 1))
    return beats


# Builder

class Slot:
    def __init__(self):
        self.state = EMPTY
        self.generation = 0
        self.level = None
        self.words = {}


class Builder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.banks = [[None] * 256 for _ in range(4)]
        self.errors = {name: False for name in BEAT_ERRORS}
        self.built = 0
        self.triangle = None
        self.write_log = []

    def slot_state(self, slot):
        if slot >= SLOTS:
            return None, 0
        return self.slots[slot].state, self.slots[slot].generation

    def feed(self, tdata, tlast):
        beat = decode_beat(tdata)

        # first beat takes the slot
        if self.triangle is None:
            self.triangle = {
                "slot": beat["slot"], "gen": beat["gen"], "level": beat["level"],
                "next": first(beat["level"] - 1), "failed": False, "bounds": {},
            }
            if beat["slot"] >= SLOTS:
                self._fail("BEAT_SLOT")
            else:
                target = self.slots[beat["slot"]]
                target.generation = beat["gen"]
                target.state = BUILDING
                target.level = beat["level"]

        triangle = self.triangle
        if not triangle["failed"]:
            self._check_and_build(beat, tlast)
        if tlast:
            self.triangle = None

    def _fail(self, name):
        triangle = self.triangle
        triangle["failed"] = True
        self.errors[name] = True
        if name != "BEAT_SLOT":
            self.slots[triangle["slot"]].state = FAILED

    def _check_and_build(self, beat, tlast):
        triangle = self.triangle
        level = triangle["level"]
        n = beat["node"]
        last = first(level) - 1

        if n not in leaf_parents(level):
            self._fail("BEAT_LEVEL")
            return
        changed = any(beat[key] != triangle[key] for key in ("slot", "gen", "level"))
        if changed or n != triangle["next"]:
            self._fail("BEAT_ORDER")
            return

        self._write(n, leaf_bounds(beat["heights"]))
        triangle["next"] = n + 1

        if tlast and n != last:
            self._fail("BEAT_SHORT")
        elif n == last and not tlast:
            self._fail("BEAT_LONG")
        elif n == last:
            self.slots[triangle["slot"]].state = READY
            self.built += 1

    def _write(self, n, bounds4):
        triangle = self.triangle
        slot = triangle["slot"]
        word = pack_word(bounds4)
        self.slots[slot].words[n] = word
        self.banks[bank_of(n, slot)][row_of(n, slot)] = word
        self.write_log.append((slot, n))

        # fold into the parent once its centre child is done
        if n == 0:
            return
        parent = (n - 1) // 4
        k = (n - 1) % 4
        pending = triangle["bounds"].setdefault(parent, [None] * 4)
        pending[k] = merge_bounds(bounds4)
        if k == 3:
            del triangle["bounds"][parent]
            self._write(parent, pending)

    def triangle_words(self, heights_per_leaf_parent, level):
        return triangle_words(heights_per_leaf_parent, level)

    def load(self, heights_per_leaf_parent, slot, gen, level):
        for tdata, tlast in triangle_beats(heights_per_leaf_parent, slot, gen, level):
            self.feed(tdata, tlast)


# Rays

def encode_ray(id, slot, gen, u0, v0, h0, du, dv, dh, tmin, tmax):
    data = (id & 0x3F) | ((slot & 0xF) << 6) | ((gen & 1) << 10)
    for i, value in enumerate((u0, v0, h0, du, dv, dh, tmin, tmax)):
        data |= (value & 0xFFFF) << (16 + 16 * i)
    return data


def decode_ray(data):
    ray = {"id": field(data, 0, 6), "slot": field(data, 6, 4), "gen": field(data, 10, 1)}
    for i, name in enumerate(("u0", "v0", "h0", "du", "dv", "dh")):
        ray[name] = signed(field(data, 16 + 16 * i, 16), 16)
    ray["tmin"] = field(data, 112, 16)
    ray["tmax"] = field(data, 128, 16)
    return ray


def as_ray(ray):
    return decode_ray(ray) if isinstance(ray, int) else dict(ray)


Reciprocal = namedtuple("Reciprocal", "zero neg p M")


def reciprocal(D):
    if D == 0:
        return Reciprocal(True, False, 0, 0)
    a = abs(D)
    p = a.bit_length() - 1
    x = a << (15 - p) if p <= 15 else a >> 1
    m = -(-(1 << 30) // x)
    return Reciprocal(False, D < 0, p, m)


RayState = namedtuple("RayState", "origin slope rec")


def ray_state(ray):
    ray = as_ray(ray)
    w0 = 8192 - ray["u0"] - ray["v0"]
    dw = -(ray["du"] + ray["dv"])
    origin = (ray["u0"], ray["v0"], w0, ray["h0"])
    slope = (ray["du"], ray["dv"], dw, ray["dh"])
    return RayState(origin, slope, tuple(reciprocal(D) for D in slope))


def in_range(ray):
    ray = as_ray(ray)
    w0 = 8192 - ray["u0"] - ray["v0"]
    return all(POSITION_MIN <= c <= POSITION_MAX for c in (ray["u0"], ray["v0"], w0, ray["h0"]))


def clamp_tmax(t):
    return min(t, T_MAX_CLAMP)


Outcome = namedtuple("Outcome", "kind cause resident")


def intake_outcome(state, generation, ray):
    """Checks of one ray against its slot's (state, generation), in the specification's order."""
    ray = as_ray(ray)
    if ray["slot"] >= SLOTS:
        return Outcome("error", RAY_SLOT, False)
    if not in_range(ray):
        return Outcome("error", RAY_RANGE, False)
    if state in (EMPTY, FAILED):
        return Outcome("error", RAY_EMPTY, False)
    if ray["gen"] != generation:
        return Outcome("error", RAY_STALE, False)
    if state == BUILDING:
        return Outcome("wait", CAUSE_NONE, False)
    return Outcome("accept", CAUSE_NONE, True)


# Crossings and clipping

def crossing(delta, rec):
    if rec.zero:
        return {"sign": "none", "lo": 0, "hi": 0}
    if delta == 0:
        return {"sign": "zero", "lo": 0, "hi": 0}
    a = abs(delta)
    product = a * rec.M
    shift = rec.p + 5
    lo = (product - a) >> shift
    hi = (product + (1 << shift) - 1) >> shift
    sign = "pos" if (delta > 0) == (not rec.neg) else "neg"
    return {"sign": sign, "lo": lo, "hi": hi}


def constraint_bound(delta, rec, at_least):
    """Bound on t from c >= K (at_least) or c <= K, as None, "empty", ("entry", t) or ("exit", t)."""
    if rec.zero:
        holds = delta <= 0 if at_least else delta >= 0
        return None if holds else "empty"
    cross = crossing(delta, rec)
    if at_least != rec.neg:
        if cross["sign"] == "pos":
            return "entry", min(cross["lo"], T_LIMIT)
        return "entry", 0
    if cross["sign"] == "neg":
        return "empty"
    if cross["sign"] == "zero":
        return "exit", 0
    return "exit", min(cross["hi"], T_LIMIT)


def child_constraints(s, bounds, mid, k):
    """(axis, K in Q2.13, at_least) for the position constraints of child k."""
    if k == 3:
        return [(c, 512 * mid[c], s < 0) for c in range(3)]
    result = []
    for c in range(3):
        line = mid[c] if c == k else bounds[c]
        result.append((c, 512 * line, s > 0))
    return result


Child = namedtuple("Child", "survive entry exit")


def step(words, level, node, state, t_lo, t_max, child_mask=0xF):
    """Clip the four children of one node. Returns (children, order of survivors)."""
    s, bounds, d = node_geometry(node)
    half = 8 >> d
    mid = tuple(b + s * half for b in bounds)
    heights = unpack_word(words[node])

    children = []
    for k in range(4):
        constraints = child_constraints(s, bounds, mid, k)
        constraints.append((3, 4 * heights[k][0], True))
        constraints.append((3, 4 * heights[k][1], False))

        entry = t_lo
        exit = t_max
        empty = not (child_mask >> k) & 1
        for axis, K, at_least in constraints:
            bound = constraint_bound(K - state.origin[axis], state.rec[axis], at_least)
            if bound is None:
                continue
            if bound == "empty":
                empty = True
            elif bound[0] == "entry":
                entry = max(entry, bound[1])
            else:
                exit = min(exit, bound[1])
        children.append(Child(not empty and entry <= exit, entry, exit))

    survivors = [k for k in range(4) if children[k].survive]
    order = sorted(survivors, key=lambda k: (children[k].entry, k))
    return children, order


# Leaf records and hits

def encode_leaf(id, slot, index=0, entry=0, exit=0, present=False, end=False, error=False, cause=0):
    data = (id & 0x3F) | ((slot & 0xF) << 6)
    if present:
        data |= ((index & 0xFF) << 10) | ((entry & 0xFFFF) << 18) | ((exit & 0xFFFF) << 34)
        data |= 1 << 50
    data |= int(bool(end)) << 51
    data |= int(bool(error)) << 52
    data |= (cause & 7) << 53
    return data


def decode_leaf(data):
    return {
        "id": field(data, 0, 6),
        "slot": field(data, 6, 4),
        "index": field(data, 10, 8),
        "entry": field(data, 18, 16),
        "exit": field(data, 34, 16),
        "present": bool(field(data, 50, 1)),
        "end": bool(field(data, 51, 1)),
        "error": bool(field(data, 52, 1)),
        "cause": field(data, 53, 3),
    }


def encode_hit(id, tmax=None, retire=False):
    data = id & 0x3F
    if tmax is not None:
        data |= ((tmax & 0xFFFF) << 6) | (1 << 22)
    data |= int(bool(retire)) << 23
    return data


def decode_hit(data):
    update = bool(field(data, 22, 1))
    return {
        "id": field(data, 0, 6),
        "tmax": field(data, 6, 16) if update else None,
        "retire": bool(field(data, 23, 1)),
    }


def error_record(ray, cause):
    return encode_leaf(ray["id"], ray["slot"], end=True, error=True, cause=cause)


# Traversal

def traverse(words, level, ray, t_max=None, slot=None, tester=None, trace=None, step_limit=100000):
    """Leaf records, step count and restart count of one ray.

    slot is the slot's (state, generation) at the intake, or None to skip the
    slot check. tester, if given, is called with every record and may return a
    lower t_max, which the ray uses from its next step on. trace, if a list,
    collects (node, t_lo, order, stack depth) for every step.
    """
    ray = as_ray(ray)

    # intake
    if slot is not None:
        outcome = intake_outcome(slot[0], slot[1], ray)
        if outcome.kind == "wait":
            raise ModelError("ray waits at the intake until its slot is ready")
        if outcome.kind == "error":
            return [error_record(ray, outcome.cause)], 1, 0
    elif not in_range(ray):
        return [error_record(ray, RAY_RANGE)], 1, 0

    state = ray_state(ray)
    limit = clamp_tmax(ray["tmax"] if t_max is None else t_max)
    parent_first = first(level - 1)

    records = []
    stack = []
    restart = None
    overflowed = False
    node = 0
    t_lo = ray["tmin"]
    mask = 0xF
    steps = 0
    restarts = 0

    while True:
        steps += 1
        if steps > step_limit:
            raise ModelError("ray did not end within %d steps" % step_limit)
        children, order = step(words, level, node, state, t_lo, limit, mask)
        mask = 0xF
        if trace is not None:
            trace.append((node, t_lo, tuple(order), len(stack)))

        sent = []
        descend = None
        if node >= parent_first:
            for k in order:
                index = 4 * (node - parent_first) + k
                sent.append(encode_leaf(ray["id"], ray["slot"], index, children[k].entry,
                                        children[k].exit, present=True))
        elif order:
            descend = order[0]
            for k in reversed(order[1:]):
                if len(stack) == STACK_DEPTH:
                    bottom_node, bottom_entry = stack.pop(0)
                    if overflowed or not 1 <= bottom_node <= 4:
                        raise ModelError("second overflow or non-root entry dropped")
                    overflowed = True
                    restart = (bottom_node - 1, bottom_entry)
                stack.append((4 * node + 1 + k, children[k].entry))

        ended = False
        if descend is not None:
            node, t_lo = 4 * node + 1 + descend, children[descend].entry
        elif stack:
            node, t_lo = stack.pop()
        elif restart is not None:
            mask = 1 << restart[0]
            node, t_lo = 0, restart[1]
            restart = None
            restarts += 1
        else:
            ended = True
            if sent:
                sent[-1] |= 1 << 51
            else:
                sent.append(encode_leaf(ray["id"], ray["slot"], end=True))

        records.extend(sent)
        if tester is not None:
            for record in sent:
                lowered = tester(record)
                if lowered is not None:
                    limit = clamp_tmax(lowered)
        if ended:
            return records, steps, restarts
