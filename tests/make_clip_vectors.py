#!/usr/bin/env python3
"""Node-step vectors for the clip array unit testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dpt_model as model  # noqa: E402

FIELDS = ("node", "word", "origin_u", "origin_v", "origin_w", "origin_h",
          "rec_u", "rec_v", "rec_w", "rec_h", "tlo", "tmax", "mask",
          "defined", "survive", "count", "entry_0", "entry_1", "entry_2", "entry_3",
          "exit_0", "exit_1", "exit_2", "exit_3",
          "order_0", "order_1", "order_2", "order_3")
DIGITS = {"node": 2, "word": 32, "rec_u": 6, "rec_v": 6, "rec_w": 6, "rec_h": 6,
          "mask": 1, "defined": 1, "survive": 1, "count": 1,
          "order_0": 1, "order_1": 1, "order_2": 1, "order_3": 1}
NODES = model.first(4)


def pack_reciprocal(rec):
    return (int(rec.zero) << 22) | (int(rec.neg) << 21) | (rec.p << 16) | rec.M


def defined_children(word, node, state):
    """Children whose entry and exit are defined, that is, with no constraint that holds nowhere."""
    s, bounds, d = model.node_geometry(node)
    mid = tuple(b + s * (8 >> d) for b in bounds)
    heights = model.unpack_word(word)
    defined = 0
    for k in range(4):
        constraints = model.child_constraints(s, bounds, mid, k)
        constraints.append((3, 4 * heights[k][0], True))
        constraints.append((3, 4 * heights[k][1], False))
        bounds_k = [model.constraint_bound(K - state.origin[axis], state.rec[axis], at_least)
                    for axis, K, at_least in constraints]
        if "empty" not in bounds_k:
            defined |= 1 << k
    return defined


def vector(word, node, ray, t_lo, t_max, mask):
    """One step as the testbench fields: inputs, then the model's outputs."""
    state = model.ray_state(ray)
    children, order = model.step({node: word}, 4, node, state, t_lo, t_max, mask)
    values = {
        "defined": defined_children(word, node, state),
        "node": node,
        "word": word,
        "tlo": t_lo,
        "tmax": t_max,
        "mask": mask,
        "survive": sum(1 << k for k in range(4) if children[k].survive),
        "count": len(order),
    }
    for axis, name in enumerate("uvwh"):
        values["origin_" + name] = state.origin[axis] & 0xFFFF
        values["rec_" + name] = pack_reciprocal(state.rec[axis])
    for k in range(4):
        values["entry_%d" % k] = children[k].entry & 0xFFFF
        values["exit_%d" % k] = children[k].exit & 0xFFFF
        values["order_%d" % k] = order[k] if k < len(order) else 0
    return values


def line(values):
    return " ".join("%0*x" % (DIGITS.get(name, 4), values[name]) for name in FIELDS)


def write_cases(path, steps):
    with open(path, "w") as out:
        out.write("// %s\n" % " ".join(FIELDS))
        out.write("%04x\n" % len(steps))
        for values in steps:
            out.write(line(values) + "\n")


# random draws

def random_word(rng, spread=2047):
    word = []
    for _ in range(4):
        base = rng.randrange(0, 2048)
        top = min(2047, base + rng.randrange(0, spread + 1))
        word.append((base, top))
    return model.pack_word(word)


def random_slope(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return 0
    if kind == 1:
        return rng.choice((1, -1)) << rng.randrange(0, 16)
    if kind == 2:
        return rng.randrange(-64, 65)
    if kind == 3:
        return rng.randrange(-1024, 1025)
    return rng.randrange(-32768, 32768)


def random_ray(rng):
    while True:
        ray = {
            "u0": rng.randrange(-16384, 16384),
            "v0": rng.randrange(-16384, 16384),
            "h0": rng.randrange(-16384, 16384),
            "du": random_slope(rng),
            "dv": random_slope(rng),
            "dh": random_slope(rng),
        }
        if rng.random() < 0.3:
            ray["u0"] = rng.randrange(-2048, 10240)
            ray["v0"] = rng.randrange(-2048, 10240)
            ray["h0"] = rng.randrange(-1024, 9216)
        if model.in_range(ray):
            return ray


def random_interval(rng):
    t_max = rng.choice((0xFFFE, rng.randrange(0, 0xFFFF), rng.randrange(0, 4096)))
    t_lo = rng.choice((0, rng.randrange(0, 0xFFFF), rng.randrange(0, t_max + 1)))
    return t_lo, t_max


def random_mask(rng):
    return 0xF if rng.random() < 0.85 else 1 << rng.randrange(4)


def random_steps(rng, count):
    steps = []
    for _ in range(count):
        t_lo, t_max = random_interval(rng)
        steps.append(vector(random_word(rng), rng.randrange(NODES), random_ray(rng), t_lo, t_max,
                            random_mask(rng)))
    return steps


# steps along traversals of rays that hit the pyramid

def falling_ray(rng):
    while True:
        ray = {
            "u0": rng.randrange(0, 8193),
            "v0": rng.randrange(0, 8193),
            "h0": rng.randrange(8192, 12288),
            "du": rng.randrange(-2048, 2049),
            "dv": rng.randrange(-2048, 2049),
            "dh": -rng.randrange(1024, 16384),
        }
        if rng.random() < 0.2:
            ray["u0"] = rng.randrange(-4096, 12288)
            ray["v0"] = rng.randrange(-4096, 12288)
            ray["h0"] = rng.randrange(-2048, 10240)
            ray["dh"] = random_slope(rng)
        if model.in_range(ray):
            return ray


def traversal_steps(rng, count):
    steps = []
    while len(steps) < count:
        smooth = rng.random() < 0.5
        heights = []
        for _ in model.leaf_parents(4):
            if smooth:
                base = rng.randrange(0, 1800)
                heights.append(tuple(base + rng.randrange(0, 200) for _ in range(6)))
            else:
                heights.append(tuple(rng.randrange(0, 2048) for _ in range(6)))
        words = model.triangle_words(heights, 4)
        for _ in range(8):
            ray = falling_ray(rng)
            state = model.ray_state(ray)
            t_max = rng.choice((0xFFFE, rng.randrange(1, 0xFFFF)))
            pending = [(0, 0)]
            visited = 0
            while pending and visited < 40 and len(steps) < count:
                node, t_lo = pending.pop()
                visited += 1
                values = vector(words[node], node, ray, t_lo, t_max, 0xF)
                steps.append(values)
                if node < model.first(3):
                    children, order = model.step(words, 4, node, state, t_lo, t_max, 0xF)
                    for k in reversed(order):
                        pending.append((4 * node + 1 + k, children[k].entry))
    return steps


# Rays from grid points with small slopes, so that the scaled products often
# fall exactly on, or one off, a multiple of 2^S. These catch an off-by-one in
# any rounding term.

def small_slope(rng):
    if rng.random() < 0.5:
        return rng.choice((1, -1)) << rng.randrange(0, 7)
    return rng.randrange(-64, 65)


def exact_steps(rng, count):
    steps = []
    while len(steps) < count:
        node = rng.randrange(NODES)
        s, bounds, d = model.node_geometry(node)
        half = 8 >> d
        position = []
        for c in range(2):
            plane = bounds[c] + s * rng.randrange(0, half + 1)
            offset = rng.choice((0, 1, -1, 2, -2, 256, -256, rng.randrange(-300, 301)))
            position.append(512 * plane + offset)
        low, high = sorted((rng.randrange(0, 2048), rng.randrange(0, 2048)))
        if rng.random() < 0.5:
            word = model.pack_word([(low, high)] * 4)
        else:
            word = model.pack_word([tuple(sorted((rng.randrange(0, 2048), rng.randrange(0, 2048))))
                                    for _ in range(4)])
        ray = {
            "u0": position[0],
            "v0": position[1],
            "h0": 4 * rng.choice((low, high)) + rng.choice((0, 1, -1, 4, -4, 512)),
            "du": small_slope(rng),
            "dv": small_slope(rng),
            "dh": small_slope(rng),
        }

        # one bound alone limits the child when the other axes have no slope
        style = rng.randrange(4)
        if style == 1:
            ray["du"] = 0
        elif style == 2:
            ray["dv"] = 0
        elif style == 3:
            ray["du"] = -ray["dv"]
        if rng.random() < 0.4:
            ray["dh"] = 0
            ray["h0"] = rng.randrange(4 * low, 4 * high + 1)
        if model.in_range(ray):
            steps.append(vector(word, node, ray, 0, 0xFFFE, 0xF))
    return steps


def boundary_delta(rng, slope, limit):
    """A delta whose scaled product sits on a rounding boundary (P or P - a near a multiple of 2^S)."""
    rec = model.reciprocal(slope)
    modulus = 1 << (rec.p + 5)
    target = rng.choice(("high", "low"))
    residue = rng.choice((0, 1, modulus - 1))
    choices = []
    for a in range(1, limit):
        product = a * rec.M
        value = product if target == "high" else product - a
        if value % modulus == residue:
            choices.append(a)
    if not choices:
        return rng.randrange(1, limit)
    return rng.choice(choices)


def boundary_steps(rng, count):
    steps = []
    while len(steps) < count:
        node = rng.randrange(NODES)
        s, bounds, d = model.node_geometry(node)
        axis = rng.randrange(4)
        slope = rng.choice((1, -1)) * rng.randrange(1, 1 << rng.randrange(1, 12))
        delta = boundary_delta(rng, slope, 4096) * rng.choice((1, -1))
        low, high = sorted((rng.randrange(0, 2048), rng.randrange(0, 2048)))
        word = model.pack_word([(low, high)] * 4)
        ray = {"u0": 2731, "v0": 2731, "h0": rng.randrange(4 * low, 4 * high + 1),
               "du": 0, "dv": 0, "dh": 0}
        other = rng.choice((0, rng.randrange(-64, 65)))
        if axis == 3:
            ray["h0"] = 4 * rng.choice((low, high)) - delta
            ray["dh"] = slope
            ray["du"] = other
        else:
            plane = rng.choice((bounds[axis], bounds[axis] + s * (8 >> d)))
            if rng.random() < 0.4:
                # inside the band between edge and midline, leaving through the edge
                plane = bounds[axis]
                slope = -s * abs(slope)
                delta = -s * boundary_delta(rng, slope, 512 * (8 >> d))
            position = 512 * plane - delta
            if axis == 0:
                ray["u0"] = position
                ray["du"] = slope
                ray["dv"] = other
            elif axis == 1:
                ray["v0"] = position
                ray["dv"] = slope
                ray["du"] = other
            else:
                ray["u0"] = 8192 - position - ray["v0"]
                ray["du"] = other
                ray["dv"] = -slope - other
        if model.in_range(ray) and all(-32768 <= ray[key] < 32768 for key in ("du", "dv", "dh")):
            steps.append(vector(word, node, ray, 0, 0xFFFE, 0xF))
    return steps


# corner cases

def corner_steps(rng):
    steps = []
    word_flat = model.pack_word([(1000, 1000)] * 4)
    word_equal = model.pack_word([(200, 1800)] * 4)
    word_full = model.pack_word([(0, 2047)] * 4)

    # zero slopes, on and off every plane
    for node in (0, 4, 7, 20, 21, 84):
        s, bounds, d = model.node_geometry(node)
        half = 8 >> d
        for c in range(3):
            for offset in (-1, 0, 1):
                for plane in (bounds[c], bounds[c] + s * half):
                    position = 512 * plane + offset
                    ray = {"u0": 2000, "v0": 2000, "h0": 4000, "du": 0, "dv": 0, "dh": 0}
                    if c == 0:
                        ray["u0"] = position
                    elif c == 1:
                        ray["v0"] = position
                    else:
                        ray["u0"] = 8192 - position - ray["v0"]
                    for word in (word_flat, word_equal, word_full):
                        steps.append(vector(word, node, ray, 0, 0xFFFE, 0xF))
        for h0 in (3999, 4000, 4001, 799, 800, 801, 7199, 7200, 7201):
            ray = {"u0": 2730, "v0": 2731, "h0": h0, "du": 0, "dv": 0, "dh": 0}
            for word in (word_flat, word_equal):
                steps.append(vector(word, node, ray, 0, 0xFFFE, 0xF))

    # negative and extreme slopes, including dw = 65536
    for du, dv, dh in ((-32768, -32768, -32768), (32767, 32767, 32767), (-32768, 0, 1),
                       (1, -1, -1), (-1, 1, 1), (16384, -16384, 8192), (-4096, -4096, -16384),
                       (32767, -32768, -1), (0, -32768, 32767)):
        for node in range(0, model.first(4), 3):
            ray = {"u0": rng.randrange(-4096, 12288), "v0": rng.randrange(-4096, 12288),
                   "h0": rng.randrange(-4096, 12288), "du": du, "dv": dv, "dh": dh}
            if model.in_range(ray):
                steps.append(vector(random_word(rng), node, ray, 0, 0xFFFE, 0xF))

    # t_max = 0, t_lo above t_max, t_lo = t_max
    for t_lo, t_max in ((0, 0), (1, 0), (0xFFFE, 0xFFFE), (0xFFFF, 0xFFFE), (500, 499), (500, 500)):
        for _ in range(40):
            ray = random_ray(rng)
            steps.append(vector(random_word(rng), rng.randrange(NODES), ray, t_lo, t_max, random_mask(rng)))

    # saturation: slow rays far from the planes
    for _ in range(200):
        ray = {"u0": rng.choice((-16384, 16383, rng.randrange(-16384, 16384))),
               "v0": rng.choice((-16384, 16383, rng.randrange(-16384, 16384))),
               "h0": rng.choice((-16384, 16383)),
               "du": rng.choice((1, -1, 2, -3)), "dv": rng.choice((1, -1, 0, 5)),
               "dh": rng.choice((1, -1, 2, -2))}
        if model.in_range(ray):
            steps.append(vector(word_full, rng.randrange(NODES), ray, 0, 0xFFFE, 0xF))

    # ties: equal entries from t_lo, from identical slabs and from symmetric rays
    for _ in range(200):
        ray = random_ray(rng)
        ray["du"] = ray["dv"] = 0
        steps.append(vector(rng.choice((word_flat, word_equal, word_full)), rng.randrange(NODES), ray,
                            rng.randrange(0, 2048), 0xFFFE, 0xF))
    for _ in range(200):
        ray = {"u0": 2731, "v0": 2731, "h0": rng.randrange(6000, 16000),
               "du": 0, "dv": 0, "dh": -rng.randrange(1, 8192)}
        steps.append(vector(rng.choice((word_flat, word_equal, word_full)), rng.randrange(NODES), ray,
                            0, 0xFFFE, 0xF))

    # every node, every one-hot mask
    for node in range(NODES):
        for mask in (1, 2, 4, 8, 0, 0xF):
            ray = falling_ray(rng)
            steps.append(vector(random_word(rng, 300), node, ray, 0, 0xFFFE, mask))
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "cases", "clip"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=4000)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    cases = {
        "random.hex": random_steps(rng, args.steps),
        "traversal.hex": traversal_steps(rng, args.steps),
        "exact.hex": exact_steps(rng, args.steps // 2) + boundary_steps(rng, args.steps // 2),
        "corners.hex": corner_steps(rng),
    }
    for name, steps in cases.items():
        write_cases(os.path.join(args.out, name), steps)
        survivors = sum(values["count"] for values in steps)
        defined = sum(bin(values["defined"]).count("1") for values in steps)
        print("%s: %d steps, %d survivors, %d defined children" % (name, len(steps), survivors, defined))


if __name__ == "__main__":
    main()
