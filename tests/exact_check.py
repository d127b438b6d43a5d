"""Random comparison of the model's leaf records against exact ray and prism-slab intersection."""

import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dpt_model as dpt

# A leaf counts as reached only if the ray is inside it by this margin, in
# units of u, v, w, h and of t, so that double rounding never decides a case.
MARGIN = 1e-9


def leaf_prism(level, node, k, lanes):
    """(s, bounds in Q2.13, min K, max K) of leaf k of leaf parent node."""
    s, bounds, _ = dpt.node_geometry(4 * node + 1 + k)
    heights = [lanes[i] & 0x7FF for i in dpt.LEAF_LANES[k]]
    return s, tuple(512 * b for b in bounds), 4 * min(heights), 4 * max(heights)


def exact_interval(ray, prism, slack=None):
    """Interval of t (in 1/1024 units) in which the ray is inside the prism slab.

    Without slack, every constraint must hold by MARGIN. With slack, every
    t bound is widened by slack(t) to allow for the clip array's rounding.
    """
    state = dpt.ray_state(ray)
    s, bounds, low, high = prism
    constraints = [(c, bounds[c], s > 0) for c in range(3)]
    constraints += [(3, low, True), (3, high, False)]

    value_margin = 0.0 if slack else MARGIN * 8192
    time_margin = 0.0 if slack else MARGIN * 1024
    start = ray["tmin"] + time_margin
    end = dpt.clamp_tmax(ray["tmax"]) - time_margin
    for axis, K, at_least in constraints:
        c0 = state.origin[axis]
        D = state.slope[axis]
        target = K + value_margin if at_least else K - value_margin
        if D == 0:
            holds = c0 >= target if at_least else c0 <= target
            if not holds:
                return None
            continue
        t = (target - c0) * 1024.0 / D
        if slack:
            widen = slack(t)
        else:
            widen = 0.0
        if at_least == (D > 0):
            start = max(start, t - widen)
        else:
            end = min(end, t + widen)
    return (start, end) if start <= end else None


def rounding_slack(t):
    return 1.0 + abs(t) / 8192.0 + 1e-6


# Random pyramids

def random_pyramid(rng, level):
    kind = rng.choice(("smooth", "noise", "cover", "lanes", "flat"))
    if kind == "lanes":
        count = len(dpt.leaf_parents(level))
        return kind, [tuple(rng.randrange(2048) for _ in range(6)) for _ in range(count)]
    if kind == "flat":
        value = rng.randrange(2048)
        return kind, dpt.grid_heights(level, lambda p: value)
    if kind == "cover":
        return kind, dpt.grid_heights(level, lambda p: (0, 2047, rng.randrange(2048))[(p[0] - p[1]) % 3])
    if kind == "noise":
        cache = {}
        return kind, dpt.grid_heights(level, lambda p: cache.setdefault(p, rng.randrange(2048)))
    base = rng.uniform(200, 1800)
    tilt_u = rng.uniform(-60, 60)
    tilt_v = rng.uniform(-60, 60)
    wave = rng.uniform(0, 300)

    def smooth(p):
        value = base + tilt_u * p[0] + tilt_v * p[1] + wave * math.sin(p[0] * 0.7 + p[1] * 1.3)
        return max(0, min(2047, int(value + rng.uniform(-40, 40))))
    return kind, dpt.grid_heights(level, smooth)


# Random rays

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def random_ray(rng, kind):
    ray = {"id": rng.randrange(64), "slot": rng.randrange(12), "gen": rng.randrange(2)}
    u0 = rng.uniform(-0.1, 1.1) * 8192
    v0 = rng.uniform(-0.1, 1.1) * 8192
    h0 = rng.uniform(-0.2, 1.2) * 8192
    du = rng.uniform(-4, 4) * 8192
    dv = rng.uniform(-4, 4) * 8192
    dh = rng.uniform(-4, 4) * 8192
    tmin = rng.choice((0, 0, rng.randrange(64), rng.randrange(2048)))
    tmax = rng.choice((0xFFFF, 0xFFFE, rng.randrange(tmin, 4096), rng.randrange(tmin, 0x10000)))

    if kind == "zero":
        choice = rng.randrange(5)
        if choice == 0:
            du = 0
        elif choice == 1:
            dv = 0
        elif choice == 2:
            dh = 0
        elif choice == 3:
            dv = -du
        else:
            du = dv = 0
    elif kind == "steep":
        if rng.random() < 0.5:
            dh = rng.choice((-1, 1)) * rng.uniform(3.5, 4) * 8192
            du = rng.uniform(-0.05, 0.05) * 8192
            dv = rng.uniform(-0.05, 0.05) * 8192
        else:
            du = rng.choice((-1, 1)) * rng.uniform(3, 4) * 8192
            dv = rng.choice((-1, 1)) * rng.uniform(3, 4) * 8192
            dh = rng.uniform(-0.2, 0.2) * 8192
    elif kind == "outside":
        angle = rng.uniform(0, 2 * math.pi)
        u0 = 8192 / 3 + math.cos(angle) * 8192 * rng.uniform(0.9, 1.9)
        v0 = 8192 / 3 + math.sin(angle) * 8192 * rng.uniform(0.9, 1.9)
        speed = rng.uniform(0.5, 4)
        du = (8192 / 3 - u0) * speed / 8192 + rng.uniform(-0.3, 0.3) * 8192
        dv = (8192 / 3 - v0) * speed / 8192 + rng.uniform(-0.3, 0.3) * 8192
        w0 = 8192 - u0 - v0
        if abs(w0) > 16000:
            u0 = v0 = 8192 / 3
    elif kind == "median":
        corner = rng.randrange(3)
        scale = rng.choice((rng.uniform(0.02, 4), 3.9))
        along = [scale * 8192 / 2] * 3
        along[corner] = -scale * 8192
        start = [0.0, 0.0, 0.0]
        start[corner] = 8192.0
        jitter = rng.choice((0, 0, 1, 3, 20))
        u0 = start[0] + rng.randint(-jitter, jitter)
        v0 = start[1] + rng.randint(-jitter, jitter)
        du, dv = along[0], along[1]
        if abs(du + dv) > 65535:
            du = dv = 0
        h0 = rng.uniform(0.05, 0.95) * 8192
        dh = rng.choice((0, rng.uniform(-0.05, 0.05) * 8192))
        tmin = rng.choice((0, 0, rng.randrange(32)))
        tmax = 0xFFFF
    elif kind == "range":
        u0 = rng.choice((-1, 1)) * rng.uniform(2, 3.99) * 8192

    ray.update(u0=clip16(u0), v0=clip16(v0), h0=clip16(h0), du=clip16(du), dv=clip16(dv),
               dh=clip16(dh), tmin=tmin, tmax=tmax)
    if abs(ray["du"] + ray["dv"]) > 65536:
        ray["dv"] = -ray["du"] // 2
    return ray


RAY_KINDS = ("general", "general", "zero", "steep", "outside", "median", "median", "range")


def check(seed=1, pyramids=70, rays_per_pyramid=30, levels=(4, 4, 4, 3, 2, 1), verbose=False):
    rng = random.Random(seed)
    counts = {
        "rays": 0, "error_rays": 0, "steps": 0, "records": 0, "leaves_reported": 0,
        "leaves_reached": 0, "missed": 0, "beyond_rounding": 0, "bracket": 0,
        "repeated": 0, "overflow_restarts": 0, "bad_end": 0,
    }
    failures = []

    for p in range(pyramids):
        level = levels[p % len(levels)]
        _, lanes = random_pyramid(rng, level)
        words = dpt.triangle_words(lanes, level)
        parents = list(dpt.leaf_parents(level))

        for _ in range(rays_per_pyramid):
            kind = rng.choice(RAY_KINDS)
            ray = random_ray(rng, kind)
            records, steps, restarts = dpt.traverse(words, level, ray)
            counts["rays"] += 1
            counts["steps"] += steps
            counts["records"] += len(records)
            counts["overflow_restarts"] += restarts
            decoded = [dpt.decode_leaf(r) for r in records]

            ends = [i for i, r in enumerate(decoded) if r["end"]]
            if ends != [len(decoded) - 1]:
                counts["bad_end"] += 1
                failures.append(("end flag", ray))

            if not dpt.in_range(ray):
                counts["error_rays"] += 1
                if len(decoded) != 1 or decoded[0]["cause"] != dpt.RAY_RANGE or steps != 1:
                    failures.append(("range", ray))
                continue

            reported = {}
            for r in decoded:
                if r["present"]:
                    if r["index"] in reported:
                        counts["repeated"] += 1
                    reported[r["index"]] = r
            counts["leaves_reported"] += len(reported)

            for i, node in enumerate(parents):
                for k in range(4):
                    index = 4 * i + k
                    prism = leaf_prism(level, node, k, lanes[i])
                    strict = exact_interval(ray, prism)
                    if strict is not None:
                        counts["leaves_reached"] += 1
                        if index not in reported:
                            counts["missed"] += 1
                            failures.append(("missed", index, strict, ray))
                            continue
                        record = reported[index]
                        if record["entry"] > strict[0] + 1e-6 or record["exit"] < strict[1] - 1e-6:
                            counts["bracket"] += 1
                            failures.append(("bracket", index, strict, record, ray))
                    if index in reported and exact_interval(ray, prism, rounding_slack) is None:
                        counts["beyond_rounding"] += 1
                        failures.append(("beyond rounding", index, ray))

    if verbose:
        for line in failures[:5]:
            print("failure:", line)
    return counts, failures


def main():
    start = time.time()
    counts, failures = check(verbose=True)
    for name, value in counts.items():
        print("%-18s %d" % (name, value))
    print("seconds            %.1f" % (time.time() - start))
    print("exact check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
