"""Reference model of the encoder, bit-exact to the candidate arithmetic.

evaluate() runs one descriptor over one tile as a lane does and keeps every
intermediate. probe(), encode_tile() and resolve_stream() build the
shortlist, the winner and the block beats on top of it.
"""

from dataclasses import dataclass, field

from astc_format import (COLOR_LEVELS, FOOTPRINTS, GRIDS, WEIGHT_LEVELS,
                         block_mode, color_range, ise_encode,
                         row_legal, select_partition, texel_count,
                         unquantize_color, unquantize_weight, rank_to_value,
                         weight_bits)

RESET_FOOTPRINT = 0
RESET_LENGTH = 12
ERROR_MASK = (1 << 24) - 1

KIND_TEXELS = 0
KIND_HEADER = 1
KIND_CONFIG = 2


# Descriptors

@dataclass(frozen=True)
class Descriptor:
    partitions: int
    seed: int
    grid: int
    wrange: int
    cem: int
    dual: int
    channel: int

    @classmethod
    def from_word(cls, word):
        return cls(partitions=(word & 1) + 1,
                   seed=(word >> 1) & 0x3FF,
                   grid=(word >> 11) & 3,
                   wrange=(word >> 13) & 0xF,
                   cem=(word >> 17) & 1,
                   dual=(word >> 18) & 1,
                   channel=(word >> 19) & 3)

    def word(self):
        return ((self.partitions - 1) | (self.seed << 1) | (self.grid << 11)
                | (self.wrange << 13) | (self.cem << 17) | (self.dual << 18)
                | (self.channel << 19))


def descriptor_legal(footprint, word):
    """Whether a lane runs the descriptor at all."""
    d = Descriptor.from_word(word)
    return row_legal(footprint, d.partitions, d.grid, d.wrange, d.dual, d.cem)


# Small helpers

def bitlen(value):
    return abs(value).bit_length()


def normalize(vector):
    m = max(abs(component) for component in vector)
    if m == 0:
        return [0, 0, 0, 0]
    t = bitlen(m) - 14
    if t > 0:
        return [(component + (1 << (t - 1))) >> t for component in vector]
    return [component << -t for component in vector]


def round_half_up_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def texel_position(footprint, index):
    width, _ = FOOTPRINTS[footprint]
    return index % width, index // width


# One candidate on one tile

@dataclass
class CandidateResult:
    footprint: int
    index: int
    word: int
    legal: bool
    descriptor: Descriptor = None
    partition: list = field(default_factory=list)
    count: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    products: list = field(default_factory=list)
    scatter: list = field(default_factory=list)
    scale: list = field(default_factory=list)
    axis: list = field(default_factory=list)
    projection: list = field(default_factory=list)
    projection_min: list = field(default_factory=list)
    projection_max: list = field(default_factory=list)
    plane2_min: int = 0
    plane2_max: int = 0
    endpoints: list = field(default_factory=list)
    endpoint_ranks: list = field(default_factory=list)
    endpoint_values: list = field(default_factory=list)
    endpoint_unquantized: list = field(default_factory=list)
    swapped: list = field(default_factory=list)
    color_range: int = -1
    texel_ranks: list = field(default_factory=list)
    grid_ranks: list = field(default_factory=list)
    grid_values: list = field(default_factory=list)
    grid_unquantized: list = field(default_factory=list)
    texel_weights: list = field(default_factory=list)
    decoded: list = field(default_factory=list)
    texel_errors: list = field(default_factory=list)
    error: int = 0

    def result_words(self):
        """The sixteen result register words."""
        d = self.descriptor
        words = [self.word,
                 (self.index & 0x1F) | (self.color_range << 5)
                 | (self.swapped[0] << 10) | (self.swapped[1] << 11)]
        endpoint_field = 0
        for p in range(d.partitions):
            for c in range(4 if d.cem else 3):
                for e in range(2):
                    endpoint_field |= self.endpoint_values[p][e][c] \
                        << (8 * (8 * p + 2 * c + e))
        words += [(endpoint_field >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
        weight_field = 0
        for k, value in enumerate(self.weight_sequence()):
            weight_field |= value << (5 * k)
        words += [(weight_field >> (32 * k)) & 0xFFFFFFFF for k in range(10)]
        return words

    def weight_sequence(self):
        """Encoded weights in the format's order."""
        planes = 2 if self.descriptor.dual else 1
        return [self.grid_values[plane][point]
                for point in range(len(self.grid_values[0]))
                for plane in range(planes)]

    def color_sequence(self):
        d = self.descriptor
        return [self.endpoint_values[p][e][c]
                for p in range(d.partitions)
                for c in range(4 if d.cem else 3)
                for e in range(2)]


def evaluate(footprint, texels, word, index=0):
    """Run one descriptor over one tile as a lane does, keeping every step."""
    result = CandidateResult(footprint=footprint, index=index, word=word,
                             legal=descriptor_legal(footprint, word))
    if not result.legal:
        return result
    d = Descriptor.from_word(word)
    result.descriptor = d
    width, height = FOOTPRINTS[footprint]
    count = width * height
    grid_width, grid_height = GRIDS[footprint][d.grid]
    weight_levels = WEIGHT_LEVELS[d.wrange]
    crange = color_range(footprint, d.partitions, d.grid, d.wrange, d.cem,
                         d.dual)
    color_levels = COLOR_LEVELS[crange]
    result.color_range = crange
    planes = 2 if d.dual else 1

    # Pass 1: partition and moments
    small = count < 31
    if d.partitions == 2:
        part = [select_partition(d.seed, i % width, i // width, 0, 2, small)
                for i in range(count)]
    else:
        part = [0] * count
    result.partition = part
    n = [0, 0]
    s = [[0] * 4 for _ in range(2)]
    q = [[[0] * 4 for _ in range(4)] for _ in range(2)]
    for i in range(count):
        p = part[i]
        x = texels[i]
        n[p] += 1
        for c in range(4):
            s[p][c] += x[c]
            for e in range(c, 4):
                q[p][c][e] += x[c] * x[e]
    result.count = n
    result.sums = s
    result.products = q

    # Gap 1: principal axis
    active = [0, 1, 2, 3] if d.cem else [0, 1, 2]
    if d.dual:
        active = [c for c in active if c != d.channel]
    for p in range(2):
        scatter = [[0] * 4 for _ in range(4)]
        for c in active:
            for e in active:
                low, high = min(c, e), max(c, e)
                scatter[c][e] = n[p] * q[p][low][high] - s[p][c] * s[p][e]
        mmax = max(abs(value) for row in scatter for value in row)
        k = max(0, bitlen(mmax) - 15)
        scaled = [[value >> k for value in row] for row in scatter]
        start = 0
        for j in range(4):
            if scaled[j][j] > scaled[start][start]:
                start = j
        v = normalize([scaled[c][start] for c in range(4)])
        for _ in range(3):
            v = normalize([sum(scaled[c][e] * v[e] for e in range(4))
                           for c in range(4)])
        result.scatter.append(scatter)
        result.scale.append(k)
        result.axis.append(v)

    # Pass 2: projections and extremes
    projection = []
    lowest = [None, None]
    highest = [None, None]
    low_color = [[0] * 4, [0] * 4]
    high_color = [[0] * 4, [0] * 4]
    plane2_min = plane2_max = None
    for i in range(count):
        p = part[i]
        x = texels[i]
        a = result.axis[p]
        value = sum(a[c] * x[c] for c in range(4))
        projection.append(value)
        if lowest[p] is None or value < lowest[p]:
            lowest[p] = value
            low_color[p] = list(x)
        if highest[p] is None or value > highest[p]:
            highest[p] = value
            high_color[p] = list(x)
        if d.dual:
            channel_value = x[d.channel]
            if plane2_min is None or channel_value < plane2_min:
                plane2_min = channel_value
            if plane2_max is None or channel_value > plane2_max:
                plane2_max = channel_value
    result.projection = projection
    result.projection_min = [0 if value is None else value for value in lowest]
    result.projection_max = [0 if value is None else value for value in highest]
    if d.dual:
        result.plane2_min = plane2_min
        result.plane2_max = plane2_max

    # Gap 2: endpoints
    channels = 4 if d.cem else 3
    for p in range(2):
        ends = [list(low_color[p]), list(high_color[p])]
        if n[p] == 0:
            ends = [[0] * 4, [0] * 4]
        if d.dual:
            ends[0][d.channel] = result.plane2_min
            ends[1][d.channel] = result.plane2_max
        ranks = [[0] * 4, [0] * 4]
        values = [[0] * 4, [0] * 4]
        unquantized = [[0] * 4, [0] * 4]
        for e in range(2):
            for c in range(channels):
                rank = (ends[e][c] * (color_levels - 1) * 257 + 32768) >> 16
                ranks[e][c] = rank
                values[e][c] = rank_to_value(rank, color_levels)
                unquantized[e][c] = unquantize_color(values[e][c],
                                                     color_levels)
            if not d.cem:
                unquantized[e][3] = 255
        swapped = int(sum(unquantized[1][:3]) < sum(unquantized[0][:3]))
        if swapped:
            ends.reverse()
            ranks.reverse()
            values.reverse()
            unquantized.reverse()
        result.endpoints.append(ends)
        result.endpoint_ranks.append(ranks)
        result.endpoint_values.append(values)
        result.endpoint_unquantized.append(unquantized)
        result.swapped.append(swapped)

    # Gap 2: texel weight ranks
    texel_ranks = []
    for plane in range(planes):
        ranks = []
        for i in range(count):
            p = part[i]
            if plane == 0:
                low = result.projection_min[p]
                high = result.projection_max[p]
                value = projection[i]
            else:
                low = result.plane2_min
                high = result.plane2_max
                value = texels[i][d.channel]
            span = high - low
            shift = max(0, bitlen(span) - 8) if plane == 0 else 0
            span8 = span >> shift
            if result.swapped[p]:
                distance = (high - value) >> shift
            else:
                distance = (value - low) >> shift
            if span8 == 0:
                ranks.append(0)
            else:
                ranks.append((2 * (weight_levels - 1) * distance + span8)
                             // (2 * span8))
        texel_ranks.append(ranks)
    result.texel_ranks = texel_ranks

    # Gap 2: grid sampling
    for plane in range(planes):
        grid_ranks = []
        for gy in range(grid_height):
            for gx in range(grid_width):
                tx = round_half_up_ratio(gx * (width - 1), grid_width - 1)
                ty = round_half_up_ratio(gy * (height - 1), grid_height - 1)
                grid_ranks.append(texel_ranks[plane][ty * width + tx])
        result.grid_ranks.append(grid_ranks)
        values = [rank_to_value(rank, weight_levels) for rank in grid_ranks]
        result.grid_values.append(values)
        result.grid_unquantized.append(
            [unquantize_weight(value, weight_levels) for value in values])

    # Pass 3: reconstruction and error
    infill = infill_weights(footprint, grid_width, grid_height,
                            result.grid_unquantized)
    result.texel_weights = infill
    total = 0
    for i in range(count):
        p = part[i]
        decoded = []
        for c in range(4):
            plane = 1 if d.dual and c == d.channel else 0
            weight = infill[plane][i]
            c0 = result.endpoint_unquantized[p][0][c]
            c1 = result.endpoint_unquantized[p][1][c]
            decoded.append(interpolate(c0, c1, weight))
        texel_error = sum((texels[i][c] - decoded[c]) ** 2 for c in range(4))
        result.decoded.append(decoded)
        result.texel_errors.append(texel_error)
        total += texel_error
    result.error = total
    return result


def interpolate(c0, c1, weight):
    wide0 = (c0 << 8) | c0
    wide1 = (c1 << 8) | c1
    return ((wide0 * (64 - weight) + wide1 * weight + 32) >> 6) >> 8


def infill_weights(footprint, grid_width, grid_height, grid_weights):
    """Bilinear infill with the decoder's fixed-point factors, per plane."""
    width, height = FOOTPRINTS[footprint]
    step_s = (1024 + width // 2) // (width - 1)
    step_t = (1024 + height // 2) // (height - 1)
    planes = []
    for weights in grid_weights:

        def at(index):
            return weights[index] if index < len(weights) else 0

        texel_weights = []
        for t in range(height):
            for s in range(width):
                gs = (step_s * s * (grid_width - 1) + 32) >> 6
                gt = (step_t * t * (grid_height - 1) + 32) >> 6
                js, fs = gs >> 4, gs & 15
                jt, ft = gt >> 4, gt & 15
                base = js + jt * grid_width
                w11 = (fs * ft + 8) >> 4
                w10 = ft - w11
                w01 = fs - w11
                w00 = 16 - fs - ft + w11
                total = (at(base) * w00 + at(base + 1) * w01
                         + at(base + grid_width) * w10
                         + at(base + grid_width + 1) * w11 + 8) >> 4
                texel_weights.append(total)
        planes.append(texel_weights)
    return planes


def lane_hit(result, live, best_error, tag_matches):
    """What the lane reports for a candidate given the best-error bus."""
    if not live or not result.legal:
        return False
    bound = best_error if tag_matches else ERROR_MASK
    return result.error < bound


# Block packing

def pack_block(result):
    """The 128-bit ASTC block of an evaluated candidate, as an integer."""
    d = result.descriptor
    footprint = result.footprint
    grid_width, grid_height = GRIDS[footprint][d.grid]
    block = block_mode(grid_width, grid_height, d.wrange, d.dual)
    block |= (d.partitions - 1) << 11
    cem = 12 if d.cem else 8
    if d.partitions == 1:
        block |= cem << 13
        color_start = 17
    else:
        block |= d.seed << 13
        block |= cem << 25
        color_start = 29
    color_bits = ise_encode(result.color_sequence(),
                            COLOR_LEVELS[result.color_range])
    for k, bit in enumerate(color_bits):
        block |= bit << (color_start + k)
    weight_levels = WEIGHT_LEVELS[d.wrange]
    stream = ise_encode(result.weight_sequence(), weight_levels)
    assert len(stream) == weight_bits(footprint, d.grid, d.wrange, d.dual)
    for k, bit in enumerate(stream):
        block |= bit << (127 - k)
    if d.dual:
        block |= d.channel << (128 - len(stream) - 2)
    return block


def block_bytes(block):
    return block.to_bytes(16, "little")


# Probe

def probe(footprint, texels, length, seeds, templates):
    """The shortlist of descriptor words for one tile."""
    count = texel_count(footprint)
    low = [min(texels[i][c] for i in range(count)) for c in range(4)]
    high = [max(texels[i][c] for i in range(count)) for c in range(4)]
    opaque = all(texels[i][3] == 255 for i in range(count))

    ranges = [high[c] - low[c] for c in range(4)]
    split = 0
    for c in range(4):
        if ranges[c] > ranges[split]:
            split = c
    mask = [int(2 * texels[i][split] > low[split] + high[split])
            for i in range(count)]

    width, _ = FOOTPRINTS[footprint]
    small = count < 31
    scores = []
    for position, seed in enumerate(seeds):
        agree = sum(int(select_partition(seed, i % width, i // width, 0, 2,
                                         small) == mask[i])
                    for i in range(count))
        scores.append((-max(agree, count - agree), position))
    ranked = [position for _, position in sorted(scores)]

    if opaque:
        channel = 0
        for c in range(3):
            if ranges[c] > ranges[channel]:
                channel = c
    else:
        channel = 3
    cem = 0 if opaque else 1

    words = []
    for row in templates[footprint][:length]:
        partitions, grid, wrange, dual, rank = row
        descriptor = Descriptor(
            partitions=partitions + 1,
            seed=seeds[ranked[rank]] if partitions else 0,
            grid=grid, wrange=wrange, cem=cem, dual=dual,
            channel=channel if dual else 0)
        words.append(descriptor.word())
    return words


# Whole tile

@dataclass
class TileResult:
    footprint: int
    x: int
    y: int
    descriptors: list
    candidates: list
    winner: CandidateResult

    def header_beat(self):
        return (self.x | (self.y << 16) | (self.winner.index << 32)
                | (self.footprint << 37) | (self.winner.error << 40))

    def block_beat(self):
        return pack_block(self.winner)


def encode_tile(footprint, texels, length, x=0, y=0, tables=None):
    seeds, templates = tables if tables is not None else default_tables()
    words = probe(footprint, texels, length, seeds, templates)
    candidates = [evaluate(footprint, texels, word, index)
                  for index, word in enumerate(words)]
    winner = None
    for candidate in candidates:
        if not candidate.legal:
            continue
        if winner is None or candidate.error < winner.error:
            winner = candidate
    return TileResult(footprint, x, y, words, candidates, winner)


_TABLES = None


def default_tables():
    global _TABLES
    if _TABLES is None:
        from gen_tables import generate
        _TABLES = generate()
    return _TABLES


# Resolve port

@dataclass
class OpenTile:
    footprint: int
    length: int
    x: int
    y: int
    texels: list


def resolve_stream(beats, tables=None):
    """Expected block beats, as (last, data) pairs, for (kind, data) beats."""
    footprint = RESET_FOOTPRINT
    length = RESET_LENGTH
    tile = None
    tiles = []

    def close(open_tile):
        count = texel_count(open_tile.footprint)
        texels = open_tile.texels + [(0, 0, 0, 0)] * (count - len(open_tile.texels))
        tiles.append(encode_tile(open_tile.footprint, texels, open_tile.length,
                                 open_tile.x, open_tile.y, tables))

    for kind, data in beats:
        if kind == KIND_CONFIG:
            code = data & 7
            if code <= 4:
                footprint = code
                length = min(max((data >> 8) & 0xFF, 1), 32)
        elif kind == KIND_HEADER:
            if tile is not None:
                close(tile)
            tile = OpenTile(footprint, length, data & 0xFFFF,
                            (data >> 16) & 0xFFFF, [])
        elif kind == KIND_TEXELS and tile is not None:
            count = texel_count(tile.footprint)
            for j in range(4):
                if len(tile.texels) < count:
                    word = (data >> (32 * j)) & 0xFFFFFFFF
                    tile.texels.append(tuple((word >> (8 * c)) & 0xFF
                                             for c in range(4)))
            if len(tile.texels) == count:
                close(tile)
                tile = None

    out = []
    for result in tiles:
        out.append((0, result.header_beat()))
        out.append((1, result.block_beat()))
    return out, tiles
