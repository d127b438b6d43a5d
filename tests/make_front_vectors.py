#!/usr/bin/env python3
"""Vectors for the reciprocal, builder and intake unit testbenches, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import dpt_model as model  # noqa: E402

STATE_CODE = {model.EMPTY: 0, model.BUILDING: 1, model.READY: 2, model.FAILED: 3}
ERROR_BIT = {name: i for i, name in enumerate(model.BEAT_ERRORS)}


def pack_reciprocal(rec):
    return (int(rec.zero) << 22) | (int(rec.neg) << 21) | (rec.p << 16) | rec.M


def write_lines(path, lines):
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")


# Reciprocals

def reciprocal_slopes(rng):
    slopes = {0, 1, -1, 2, -2, 3, 65536, -65534, 32767, -32768, 65535, -65535, 32768, -32767}
    for p in range(17):
        for offset in (-1, 0, 1):
            value = (1 << p) + offset
            if 0 < value <= 65536:
                slopes.add(value)
                slopes.add(-value)
    while len(slopes) < 1000:
        slopes.add(rng.randint(-65534, 65536))
    return sorted(slopes)


def reciprocal_vectors(rng):
    lines = []
    for slope in reciprocal_slopes(rng):
        record = pack_reciprocal(model.reciprocal(slope))
        lines.append("%011x" % (((slope & 0x3FFFF) << 23) | record))
    return lines


# Builder streams

def random_heights(rng, count):
    """Lanes with random heights and noise in the five ignored bits of each lane."""
    lanes = []
    for _ in range(count):
        lanes.append(tuple(rng.randrange(2048) | (rng.randrange(32) << 11) for _ in range(6)))
    return lanes


def triangle(rng, slot, gen, level):
    """Beats of one good triangle, with noise in the ignored bits 127:110."""
    heights = random_heights(rng, len(model.leaf_parents(level)))
    beats = []
    for tdata, tlast in model.triangle_beats(heights, slot, gen, level):
        beats.append((tdata | (rng.randrange(1 << 18) << 110), tlast))
    return beats


def bad_triangles(rng):
    """One failing stream for each beat error, each followed by a good triangle."""
    streams = []

    # slot 13, which changes no slot
    streams.append([(tdata, tlast) for tdata, tlast in triangle(rng, 13, 1, 2)])

    # level 3 stream whose second beat names a depth-1 node
    beats = triangle(rng, 8, 1, 3)
    tdata, tlast = beats[1]
    beats[1] = ((tdata & ~(0x7F << 96)) | (3 << 96), tlast)
    streams.append(beats)

    # a skipped node, then the generation changes on a later beat
    beats = triangle(rng, 9, 1, 3)
    del beats[4]
    streams.append(beats)
    beats = triangle(rng, 10, 1, 2)
    tdata, tlast = beats[2]
    beats[2] = (tdata ^ (1 << 107), tlast)
    streams.append(beats)

    # tlast on the fifth leaf parent of a level-3 triangle
    beats = triangle(rng, 11, 1, 3)[:5]
    beats[-1] = (beats[-1][0], True)
    streams.append(beats)

    # last leaf parent without tlast, and one extra beat that ends the stream
    beats = triangle(rng, 7, 1, 2)
    beats[-1] = (beats[-1][0], False)
    beats.append((beats[0][0], True))
    streams.append(beats)
    return streams


def builder_vectors(rng):
    phases = []

    # A: twelve level-4 triangles back to back
    beats = []
    for slot in range(12):
        beats += triangle(rng, slot, 0, 4)
    phases.append(beats)

    # B: slot 0 rebuilt while a ray of the old generation is resident, slot 3
    # rebuilt twice while its first rebuild, which fails, waits for a ray,
    # then slot 1 twice in a row
    beats = triangle(rng, 0, 1, 2)
    short = triangle(rng, 3, 1, 2)[:1]
    beats.append((short[0][0], True))
    beats += triangle(rng, 3, 0, 1)
    beats += triangle(rng, 1, 1, 1)
    beats += triangle(rng, 1, 0, 3)
    phases.append(beats)

    # C: failing streams among good ones of every level, with bank reads
    beats = []
    for stream in bad_triangles(rng):
        beats += stream
        beats += triangle(rng, rng.choice((2, 3, 4, 5, 6)), rng.randrange(2), rng.randint(1, 4))
    beats += triangle(rng, 7, 0, 4)
    phases.append(beats)

    builder = model.Builder()
    for phase in phases:
        for tdata, tlast in phase:
            builder.feed(tdata, tlast)

    words = []
    for slot_number, slot in enumerate(builder.slots):
        if slot.state != model.READY:
            continue
        for n in range(model.first(slot.level)):
            word = slot.words[n]
            bank = model.bank_of(n, slot_number)
            row = model.row_of(n, slot_number)
            words.append("%x%02x%032x" % (bank, row, word))

    slot_state = 0
    slot_gen = 0
    for slot_number, slot in enumerate(builder.slots):
        slot_state |= STATE_CODE[slot.state] << (2 * slot_number)
        slot_gen |= slot.generation << slot_number
    errors = sum(1 << ERROR_BIT[name] for name, seen in builder.errors.items() if seen)

    all_beats = [beat for phase in phases for beat in phase]
    beat_lines = ["%033x" % ((int(tlast) << 128) | tdata) for tdata, tlast in all_beats]
    ends = []
    total = 0
    for phase in phases:
        total += len(phase)
        ends.append(total)
    summary = ["%08x" % value for value in ends + [len(words), slot_state, slot_gen, errors, builder.built]]
    return beat_lines, words, summary


# Intake rays

# Slot table set up by the intake testbench: (state, generation, level)
INTAKE_SLOTS = [
    (model.READY, 0, 4),
    (model.READY, 1, 3),
    (model.READY, 0, 2),
    (model.READY, 1, 1),
    (model.READY, 0, 4),
    (model.BUILDING, 1, 3),
    (model.EMPTY, 0, 1),
    (model.FAILED, 1, 2),
    (model.READY, 0, 4),
    (model.READY, 1, 4),
    (model.READY, 0, 4),
    (model.READY, 1, 4),
]


def intake_ray(rng, ray_id, kind):
    slot = rng.randrange(12)
    gen = INTAKE_SLOTS[slot][1]
    position = [rng.randint(-4096, 12288) for _ in range(3)]
    slope = [rng.randint(-32768, 32767) for _ in range(3)]
    tmin = rng.randrange(0x400)
    tmax = rng.choice((0xFFFF, 0xFFFE, rng.randrange(0x400, 0xFFFF)))
    if kind == "zero":
        slope[rng.randrange(3)] = 0
        if rng.randrange(2):
            slope[0] = -slope[1]
    elif kind == "extreme":
        value = rng.choice((-32768, 32767))
        slope = [value, value, rng.choice((-32768, 32767, 0))]
    elif kind == "range":
        axis = rng.randrange(3)
        position[axis] = rng.choice((-16385, 16384, -32768, 32767))
    elif kind == "range_w":
        # u0 and v0 in range, w0 = 8192 - u0 - v0 outside it
        value = rng.choice((rng.randint(-16384, -4200), rng.randint(12400, 16383)))
        position[0] = value
        position[1] = value
    elif kind == "slot":
        slot = rng.randrange(12, 16)
    elif kind == "stale":
        slot = rng.choice((0, 1, 2, 3, 4, 5, 8))
        gen = 1 - INTAKE_SLOTS[slot][1]
    elif kind == "empty":
        slot = rng.choice((6, 7))
        gen = rng.randrange(2)
    elif kind == "wait":
        slot = 5
        gen = INTAKE_SLOTS[5][1]
    elif kind == "edge":
        position = [rng.choice((-16384, 16383)) for _ in range(3)]
    return model.encode_ray(ray_id, slot, gen, position[0], position[1], position[2],
                            slope[0], slope[1], slope[2], tmin, tmax)


def intake_expect(data):
    ray = model.decode_ray(data)
    if ray["slot"] < 12:
        state, gen, level = INTAKE_SLOTS[ray["slot"]]
        if state == model.BUILDING:
            # the testbench turns slot 5 ready while rays wait for it
            state = model.READY
    else:
        state, gen, level = model.EMPTY, 0, 1
    outcome = model.intake_outcome(state, gen, ray)
    rs = model.ray_state(ray)
    word = 0
    for i, value in enumerate(rs.origin):
        word |= (value & 0xFFFF) << (16 * i)
    for i, rec in enumerate(rs.rec):
        word |= pack_reciprocal(rec) << (64 + 23 * i)
    word |= model.clamp_tmax(ray["tmax"]) << 156
    return outcome.cause, level - 1, word


def intake_vectors(rng):
    kinds = (["good"] * 12 + ["zero"] * 3 + ["extreme"] * 2 + ["edge"] * 2 + ["range", "range_w", "slot",
             "stale", "empty", "wait"])
    lines = []
    for number in range(600):
        # ids repeat often, so that rays wait for their id to retire
        ray_id = rng.randrange(24) if number % 3 else rng.randrange(64)
        data = intake_ray(rng, ray_id, rng.choice(kinds))
        cause, level, word = intake_expect(data)
        lines.append("%x%x%044x%036x" % (level, cause, word, data & ((1 << 144) - 1)))
    slots = ["%x%x%x" % (STATE_CODE[state], gen, level - 1) for state, gen, level in INTAKE_SLOTS]
    return lines, slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "front")
    parser.add_argument("--out", default=default, help="output folder")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(args.seed)
    write_lines(os.path.join(args.out, "reciprocal.hex"), reciprocal_vectors(rng))

    beats, words, summary = builder_vectors(rng)
    write_lines(os.path.join(args.out, "builder_beats.hex"), beats)
    write_lines(os.path.join(args.out, "builder_words.hex"), words)
    write_lines(os.path.join(args.out, "builder_summary.hex"), summary)

    rays, slots = intake_vectors(rng)
    write_lines(os.path.join(args.out, "intake_rays.hex"), rays)
    write_lines(os.path.join(args.out, "intake_slots.hex"), slots)


if __name__ == "__main__":
    main()
