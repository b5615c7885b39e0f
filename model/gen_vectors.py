#!/usr/bin/env python3
"""Test vectors for the top-level and lane testbenches, from the model."""

import contextlib
import pathlib
import random
import sys

import astc_model
from astc_format import (FOOTPRINTS, GRIDS, color_range, row_legal,
                         weight_bits)
from astc_model import (ERROR_MASK, KIND_CONFIG, KIND_HEADER, KIND_TEXELS,
                        Descriptor, bitlen, default_tables, encode_tile,
                        evaluate, lane_hit, normalize, pack_block, probe,
                        resolve_stream)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
KIND_RESERVED = 3


# Tile content

def clamp(value):
    return max(0, min(255, int(round(value))))


def make_tile(rng, footprint, style):
    width, height = FOOTPRINTS[footprint]
    count = width * height
    if style == "flat":
        color = [rng.randrange(256) for _ in range(4)]
        if rng.random() < 0.7:
            color[3] = 255
        return [tuple(color)] * count
    if style == "noise":
        return [tuple(rng.randrange(256) for _ in range(4))
                for _ in range(count)]

    base = [rng.uniform(0, 255) for _ in range(4)]
    slope_x = [rng.uniform(-40, 40) for _ in range(4)]
    slope_y = [rng.uniform(-40, 40) for _ in range(4)]
    other = [rng.uniform(0, 255) for _ in range(4)]
    angle_x = rng.uniform(-1, 1)
    angle_y = rng.uniform(-1, 1)
    offset = rng.uniform(-0.5, 0.5) * (width + height) / 2
    jitter = rng.choice([0, 2, 6])
    texels = []
    for i in range(count):
        x = i % width - (width - 1) / 2
        y = i // width - (height - 1) / 2
        if style == "edge":
            side = angle_x * x + angle_y * y > offset * 0.3
            color = other if side else base
            texel = [color[c] + rng.uniform(-jitter, jitter)
                     for c in range(4)]
        else:
            texel = [base[c] + slope_x[c] * x + slope_y[c] * y
                     + rng.uniform(-jitter, jitter) for c in range(4)]
        texels.append(texel)
    opaque = style != "alpha" and rng.random() < 0.75
    result = []
    for texel in texels:
        values = [clamp(value) for value in texel]
        if opaque:
            values[3] = 255
        result.append(tuple(values))
    return result


STYLES = ["gradient", "edge", "noise", "alpha", "flat"]
REALISTIC = ["gradient", "gradient", "edge", "edge", "alpha", "flat", "noise"]


# Resolve beats

def config_beat(footprint, length):
    return (KIND_CONFIG, footprint | ((length & 0xFF) << 8))


def header_beat(x, y):
    return (KIND_HEADER, (x & 0xFFFF) | ((y & 0xFFFF) << 16))


def texel_beats(texels):
    beats = []
    for start in range(0, len(texels), 4):
        data = 0
        for j, texel in enumerate(texels[start:start + 4]):
            word = texel[0] | (texel[1] << 8) | (texel[2] << 16) \
                | (texel[3] << 24)
            data |= word << (32 * j)
        beats.append((KIND_TEXELS, data))
    return beats


def tile_beats(x, y, texels):
    return [header_beat(x, y)] + texel_beats(texels)


# Top-level cases

def case_workload(rng):
    beats = []
    for footprint, count in ((4, 48), (0, 48)):
        beats.append(config_beat(footprint, 12))
        for k in range(count):
            texels = make_tile(rng, footprint, rng.choice(REALISTIC))
            beats += tile_beats(k % 8, k // 8, texels)
    return beats


def case_mixed(rng):
    beats = []
    for k in range(40):
        footprint = k % 5 if k < 10 else rng.randrange(5)
        length = rng.randint(1, 32)
        beats.append(config_beat(footprint, length))
        texels = make_tile(rng, footprint, rng.choice(STYLES))
        body = tile_beats(k, 100 + k, texels)
        if rng.random() < 0.5:
            # Takes effect at the next header, never inside this tile.
            position = rng.randint(1, len(body) - 1)
            body.insert(position,
                        config_beat(rng.randrange(5), rng.randint(1, 32)))
        beats += body
    return beats


def winner_index(footprint, texels, length):
    _, tiles = resolve_stream([config_beat(footprint, length)]
                              + tile_beats(0, 0, texels))
    return tiles[0].winner.index


def case_rounds(rng):
    beats = []
    tile_number = 0
    for footprint in (0, 4):
        for length, early, late in ((24, 4, 2), (13, 4, 2)):
            beats.append(config_beat(footprint, length))
            wanted = {"early": early, "late": late}
            while wanted["early"] or wanted["late"]:
                texels = make_tile(rng, footprint, rng.choice(STYLES))
                index = winner_index(footprint, texels, length)
                kind = "early" if index < 12 else "late"
                if wanted[kind]:
                    wanted[kind] -= 1
                    beats += tile_beats(tile_number, 7, texels)
                    tile_number += 1
        for length, count in ((12, 2), (1, 3), (32, 3)):
            beats.append(config_beat(footprint, length))
            for _ in range(count):
                texels = make_tile(rng, footprint, rng.choice(STYLES))
                beats += tile_beats(tile_number, 7, texels)
                tile_number += 1
    return beats


def case_stream(rng, count):
    beats = [config_beat(0, 12)]
    for k in range(count):
        texels = make_tile(rng, 0, rng.choice(REALISTIC))
        beats += tile_beats(k % 16, k // 16, texels)
    return beats


def case_malformed(rng):
    beats = []
    beats += texel_beats(make_tile(rng, 0, "noise"))
    beats.append((KIND_RESERVED, rng.getrandbits(128)))
    beats.append(config_beat(2, 0))
    beats += tile_beats(1, 1, make_tile(rng, 2, "gradient"))
    beats += texel_beats(make_tile(rng, 2, "noise"))[:2]

    # Early headers
    beats.append(config_beat(1, 40))
    beats += tile_beats(2, 1, make_tile(rng, 1, "edge"))[:3]
    beats.append(config_beat(4, 5))
    beats += tile_beats(3, 1, make_tile(rng, 4, "gradient"))[:1]
    beats += tile_beats(4, 1, make_tile(rng, 4, "alpha"))[:6]
    beats.append((KIND_RESERVED, rng.getrandbits(128)))
    beats += tile_beats(5, 1, make_tile(rng, 4, "noise"))

    # Reserved footprint codes are dropped whole
    for code in (5, 6, 7):
        beats.append((KIND_CONFIG, code | (rng.randint(1, 32) << 8)
                      | (rng.getrandbits(100) << 16)))
        beats += tile_beats(6 + code, 1, make_tile(rng, 4, "edge"))
    beats.append((KIND_CONFIG, (255 << 8) | (rng.getrandbits(100) << 16)))
    beats += tile_beats(20, 1, make_tile(rng, 0, "gradient"))
    beats.append(config_beat(3, 3))
    beats += texel_beats(make_tile(rng, 3, "noise"))[:3]
    beats += tile_beats(21, 1, make_tile(rng, 3, "edge"))[:5]
    beats.append((KIND_RESERVED, 0))
    beats += tile_beats(22, 1, make_tile(rng, 3, "flat"))
    beats += texel_beats(make_tile(rng, 3, "noise"))
    beats.append(config_beat(0, 12))
    beats += tile_beats(23, 1, make_tile(rng, 0, "edge"))
    return beats


def case_reset_post(rng):
    beats = []
    for k in range(6):
        beats += tile_beats(k, 0, make_tile(rng, 0, rng.choice(REALISTIC)))
    return beats


# Winners across the shortlist

def prefix_winners(footprint, texels, tables):
    """Shortlist indices that win the shortlist ending at themselves."""
    tile = encode_tile(footprint, texels, 32, tables=tables)
    winners = []
    best = None
    for candidate in tile.candidates:
        if candidate.legal and (best is None or candidate.error < best):
            best = candidate.error
            winners.append(candidate.index)
    return winners


# Axis precision

def coarse_normalize(vector):
    """normalize() keeping two bits fewer whenever it rounds."""
    largest = max(abs(component) for component in vector)
    if largest == 0:
        return [0, 0, 0, 0]
    shift = bitlen(largest) - 14
    if shift > 0:
        return [(component + (1 << (shift + 1))) >> (shift + 2)
                for component in vector]
    return [component << -shift for component in vector]


# evaluate() looks normalize() up in the model's module, so swapping it there
# gives the coarse axis without a second copy of the lane arithmetic.
@contextlib.contextmanager
def coarse_axis():
    exact = astc_model.normalize
    astc_model.normalize = coarse_normalize
    try:
        yield
    finally:
        astc_model.normalize = exact


def axis_sensitive(footprint, texels, word, index):
    exact = evaluate(footprint, texels, word, index)
    with coarse_axis():
        coarse = evaluate(footprint, texels, word, index)
    return (coarse.error != exact.error
            or pack_block(coarse) != pack_block(exact))


AXIS_TRIES = 2000


def axis_tile(rng, footprint, index, tables):
    """A tile won by one shortlist index whose block needs the full axis."""
    seeds, templates = tables
    for _ in range(AXIS_TRIES):
        texels = make_tile(rng, footprint, rng.choice(STYLES))
        words = probe(footprint, texels, index + 1, seeds, templates)
        if axis_sensitive(footprint, texels, words[index], index) \
                and index in prefix_winners(footprint, texels, tables):
            return texels
    return None


LANE_POOL = 60


def case_lanes(rng):
    tables = default_tables()
    beats = []
    for footprint in range(5):
        # Every template row once, with the full shortlist
        beats.append(config_beat(footprint, 32))
        beats += tile_beats(0, 40 + footprint,
                            make_tile(rng, footprint, "edge"))

        # A winner at as many shortlist indices as the pool gives, each with
        # the shortlist ending at the winner
        chosen = {}
        for k in range(LANE_POOL):
            texels = make_tile(rng, footprint, STYLES[k % len(STYLES)])
            for index in prefix_winners(footprint, texels, tables):
                chosen.setdefault(index, texels)
        for index in sorted(chosen):
            beats.append(config_beat(footprint, index + 1))
            beats += tile_beats(1 + index, 40 + footprint, chosen[index])

    # Axis precision, on the first dual-plane row of the second round
    for footprint in (1, 2):
        texels = axis_tile(rng, footprint, 15, tables)
        if texels is not None:
            beats.append(config_beat(footprint, 16))
            beats += tile_beats(100, 40 + footprint, texels)
    return beats


TOP_CASES = {
    "workload": (case_workload, 101),
    "mixed": (case_mixed, 102),
    "rounds": (case_rounds, 103),
    "burst": (lambda rng: case_stream(rng, 48), 104),
    "long": (lambda rng: case_stream(rng, 200), 105),
    "malformed": (case_malformed, 106),
    "reset_post": (case_reset_post, 107),
    "lanes": (case_lanes, 108),
}


def hex_lines(values, digits):
    return [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}"
                                             for value in values]


def top_case_files(name):
    builder, seed = TOP_CASES[name]
    beats = builder(random.Random(seed))
    out, _ = resolve_stream(beats)
    inputs = hex_lines([(kind << 128) | data for kind, data in beats], 33)
    outputs = hex_lines([(last << 128) | data for last, data in out], 33)
    return {
        f"{name}.in.hex": "\n".join(inputs) + "\n",
        f"{name}.out.hex": "\n".join(outputs) + "\n",
    }


# Lane records

def random_descriptor(rng):
    return Descriptor(partitions=rng.randint(1, 2), seed=rng.randrange(1024),
                      grid=rng.randrange(4), wrange=rng.randrange(16),
                      cem=rng.randrange(2), dual=rng.randrange(2),
                      channel=rng.randrange(4))


def shape_legal(footprint, d):
    return row_legal(footprint, d.partitions, d.grid, d.wrange, d.dual, d.cem)


def legal_descriptor(rng, footprint):
    while True:
        d = random_descriptor(rng)
        if d.partitions == 2:
            d = Descriptor(2, d.seed, d.grid, d.wrange, d.cem, 0, 0)
        if not d.dual:
            d = Descriptor(d.partitions, d.seed, d.grid, d.wrange, d.cem, 0, 0)
        if shape_legal(footprint, d):
            return d.word()


def illegal_descriptor(rng, footprint, reason):
    while True:
        d = random_descriptor(rng)
        if shape_legal(footprint, d):
            continue
        bits = weight_bits(footprint, d.grid, min(d.wrange, 11), d.dual)
        grid_width, grid_height = GRIDS[footprint][d.grid]
        if reason == "range" and d.wrange >= 12:
            return d.word()
        if d.wrange >= 12:
            continue
        if reason == "dual" and d.dual and d.partitions == 2:
            return d.word()
        if d.dual and d.partitions == 2:
            continue
        if reason == "bits" and not 24 <= bits <= 96:
            return d.word()
        if reason == "color" and 24 <= bits <= 96 \
                and color_range(footprint, d.partitions, d.grid, d.wrange,
                                d.cem, d.dual) < 4:
            return d.word()
        if reason == "grid" and d.dual and grid_width * grid_height > 32 \
                and 24 <= bits <= 96:
            return d.word()


def lane_record(footprint, texels, word, index, tag, live, best_error,
                tag_matches):
    result = evaluate(footprint, texels, word, index)
    hit = lane_hit(result, live, best_error, tag_matches)
    words = [footprint | (tag << 4) | (index << 8) | (live << 16)
             | (int(hit) << 20) | (int(tag_matches) << 24),
             word, best_error & ERROR_MASK,
             result.error if result.legal else 0]
    packed = [t[0] | (t[1] << 8) | (t[2] << 16) | (t[3] << 24)
              for t in texels]
    words += packed + [0] * (36 - len(packed))
    words += result.result_words() if hit else [0] * 16
    words += [0] * 8
    return words


CEM_BIT = 1 << 17


def lane_records():
    rng = random.Random(201)
    seeds, templates = default_tables()
    records = []

    def tile(footprint):
        return make_tile(rng, footprint, rng.choice(STYLES))

    # Every template row
    for footprint in range(5):
        for row in range(32):
            texels = tile(footprint)
            word = probe(footprint, texels, 32, seeds, templates)[row]
            records.append(lane_record(footprint, texels, word, row,
                                       rng.randrange(16), 1, ERROR_MASK,
                                       rng.random() < 0.5))

    # Random legal and illegal descriptors
    for _ in range(60):
        footprint = rng.randrange(5)
        records.append(lane_record(footprint, tile(footprint),
                                   legal_descriptor(rng, footprint),
                                   rng.randrange(32), rng.randrange(16), 1,
                                   ERROR_MASK, True))
    for reason in ("range", "dual", "bits", "color", "grid") * 4:
        footprint = rng.randrange(5)
        if reason == "grid":
            footprint = 4
        records.append(lane_record(footprint, tile(footprint),
                                   illegal_descriptor(rng, footprint, reason),
                                   rng.randrange(32), rng.randrange(16), 1,
                                   ERROR_MASK, True))

    # No live candidate
    for _ in range(10):
        footprint = rng.randrange(5)
        records.append(lane_record(footprint, tile(footprint),
                                   legal_descriptor(rng, footprint),
                                   rng.randrange(32), rng.randrange(16), 0,
                                   ERROR_MASK, True))

    # Early abort around the candidate's own error
    for case in ("equal", "above", "other_tag") * 15:
        footprint = rng.randrange(5)
        error = 0
        while error == 0:
            texels = make_tile(rng, footprint, rng.choice(STYLES))
            word = legal_descriptor(rng, footprint)
            error = evaluate(footprint, texels, word).error
        if case == "equal":
            best, matches = error, True
        elif case == "above":
            best, matches = error + 1, True
        else:
            best, matches = rng.randrange(error + 1), False
        records.append(lane_record(footprint, texels, word,
                                   rng.randrange(32), rng.randrange(16), 1,
                                   best, matches))

    # Every template row again, with the CEM that the probe did not choose
    for footprint in range(5):
        for row in range(32):
            texels = tile(footprint)
            word = probe(footprint, texels, 32, seeds, templates)[row]
            records.append(lane_record(footprint, texels, word ^ CEM_BIT, row,
                                       rng.randrange(16), 1, ERROR_MASK,
                                       rng.random() < 0.5))
    return records


# Axis corner cases

def soft_tile(rng, footprint, spread, alpha):
    """A low-contrast gradient, so that the scatter needs little or no scale."""
    width, height = FOOTPRINTS[footprint]
    base = [rng.uniform(40, 215) for _ in range(4)]
    slopes = [[rng.uniform(-spread, spread) for _ in range(4)]
              for _ in range(2)]
    jitter = rng.uniform(0, spread)
    texels = []
    for i in range(width * height):
        x = i % width - (width - 1) / 2
        y = i // width - (height - 1) / 2
        texel = [clamp(base[c] + slopes[0][c] * x + slopes[1][c] * y
                       + rng.uniform(-jitter, jitter)) for c in range(4)]
        if not alpha:
            texel[3] = 255
        texels.append(tuple(texel))
    return texels


def scaled_matrix(result, partition):
    shift = result.scale[partition]
    return [[value >> shift for value in row]
            for row in result.scatter[partition]]


def axis_from(scaled, start):
    """Power steps from a given start column, with each step's length."""
    vector = normalize([scaled[c][start] for c in range(4)])
    lengths = []
    for _ in range(3):
        row = [sum(scaled[c][e] * vector[e] for e in range(4))
               for c in range(4)]
        lengths.append(bitlen(max(abs(value) for value in row)))
        vector = normalize(row)
    return vector, lengths


def close_alpha_start(result, partition):
    """Alpha leads the diagonal, but green is within bit 14 of it unscaled,
    and starting on green or red instead would move the axis."""
    scaled = scaled_matrix(result, partition)
    shift = result.scale[partition]
    diagonal = [scaled[j][j] for j in range(4)]
    if shift > 14 or diagonal[3] <= max(diagonal[:3]):
        return False
    alpha = diagonal[3] << shift
    if not alpha >> 14 & 1 or alpha - (1 << 14) > diagonal[1] << shift:
        return False
    other = 1 if diagonal[1] > diagonal[0] and diagonal[1] >= diagonal[2] \
        else 0
    return axis_from(scaled, 3)[0] != axis_from(scaled, other)[0]


def short_normalize(vector):
    """normalize() keeping one bit fewer for a 27-bit length."""
    if bitlen(max(abs(component) for component in vector)) != 27:
        return normalize(vector)
    return [(component + (1 << 13)) >> 14 for component in vector]


def long_step(footprint, texels, word, result):
    """A power step reaches a 27-bit length and its last bit shows."""
    d = Descriptor.from_word(word)
    for partition in range(d.partitions):
        scaled = scaled_matrix(result, partition)
        start = max(range(4), key=lambda j: (scaled[j][j], -j))
        if 27 in axis_from(scaled, start)[1]:
            break
    else:
        return False
    exact = astc_model.normalize
    astc_model.normalize = short_normalize
    try:
        short = evaluate(footprint, texels, word)
    finally:
        astc_model.normalize = exact
    return (short.error != result.error
            or pack_block(short) != pack_block(result))


AXIS_CASES = 20


def axis_records():
    rng = random.Random(202)
    records = []

    def add(footprint, texels, word):
        records.append(lane_record(footprint, texels, word,
                                   rng.randrange(32), rng.randrange(16), 1,
                                   ERROR_MASK, True))

    # Start column from a close compare of alpha and green
    found = 0
    while found < AXIS_CASES:
        footprint = rng.randrange(5)
        word = legal_descriptor(rng, footprint)
        d = Descriptor.from_word(word)
        if not d.cem or (d.dual and d.channel == 3):
            continue
        texels = soft_tile(rng, footprint, rng.choice([1, 2, 4, 8]), True)
        result = evaluate(footprint, texels, word)
        if any(close_alpha_start(result, p) for p in range(d.partitions)):
            add(footprint, texels, word)
            found += 1

    # Power steps whose length has its top bit at bit 26
    found = 0
    while found < AXIS_CASES:
        footprint = rng.randrange(5)
        word = legal_descriptor(rng, footprint)
        texels = soft_tile(rng, footprint, rng.choice([0.5, 1, 2, 3, 4]),
                           rng.random() < 0.5)
        result = evaluate(footprint, texels, word)
        if long_step(footprint, texels, word, result):
            add(footprint, texels, word)
            found += 1
    return records


def lane_file():
    records = lane_records() + axis_records()
    words = [word for record in records for word in record]
    lines = [f"{len(records):08x}"] + [f"{word:08x}" for word in words]
    return {"lane_candidates.hex": "\n".join(lines) + "\n"}


def outputs():
    files = {}
    for name in TOP_CASES:
        files.update(top_case_files(name))
    files.update(lane_file())
    return files


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in outputs().items():
        (CASES / name).write_text(text)
        print(f"wrote tests/cases/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
