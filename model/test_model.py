"""Checks of the model against an independent ASTC decoder and the tables."""

import random

import pytest

# astc-encoder-py wraps the Arm reference codec (astcenc). With an LDR
# profile and the decode_unorm8 flag its U8 output is the top byte of the
# 16-bit interpolant, which is the rule the lanes use, so texels are
# compared exactly.
import astc_encoder

import gen_tables
import gen_vectors
from astc_format import (COLOR_LEVELS, FOOTPRINTS, GRIDS, WEIGHT_LEVELS,
                         block_mode, color_range, decode_block_mode,
                         ise_decode, ise_encode, ise_size, rank_to_value,
                         select_partition, unquantize_color,
                         unquantize_weight, weight_bits)
from astc_model import (ERROR_MASK, KIND_CONFIG, KIND_HEADER,
                        Descriptor, block_bytes, default_tables,
                        encode_tile, evaluate, interpolate, lane_hit,
                        pack_block, resolve_stream)


# Decoder

class Decoder:
    BATCH = 256

    def __init__(self):
        self.contexts = {}

    def context(self, width, height):
        if (width, height) not in self.contexts:
            flags = (astc_encoder.ASTCConfigFlags.DECOMPRESS_ONLY
                     | astc_encoder.ASTCConfigFlags.USE_DECODE_UNORM8)
            config = astc_encoder.ASTCConfig(astc_encoder.ASTCProfile.LDR,
                                             width, height, 1, 0, flags)
            self.contexts[(width, height)] = astc_encoder.ASTCContext(config)
        return self.contexts[(width, height)]

    def decode(self, width, height, blocks):
        """Texels of each block as RGBA tuples in raster order."""
        out = []
        for start in range(0, len(blocks), self.BATCH):
            batch = blocks[start:start + self.BATCH]
            image = astc_encoder.ASTCImage(astc_encoder.ASTCType.U8,
                                           width * len(batch), height, 1)
            data = b"".join(block_bytes(block) for block in batch)
            image = self.context(width, height).decompress(
                data, image, astc_encoder.ASTCSwizzle())
            pixels = image.data
            row = 4 * width * len(batch)
            for k in range(len(batch)):
                texels = []
                for t in range(height):
                    for s in range(width):
                        offset = t * row + 4 * (k * width + s)
                        texels.append(tuple(pixels[offset:offset + 4]))
                out.append(texels)
        return out


@pytest.fixture(scope="module")
def decoder():
    return Decoder()


# Packed blocks against the decoder

@pytest.mark.parametrize("footprint", range(5))
def test_blocks_decode_to_model_texels(decoder, footprint):
    rng = random.Random(1000 + footprint)
    width, height = FOOTPRINTS[footprint]
    candidates = []
    for k in range(60):
        style = gen_vectors.STYLES[k % len(gen_vectors.STYLES)]
        texels = gen_vectors.make_tile(rng, footprint, style)
        tile = encode_tile(footprint, texels, 32)
        candidates += tile.candidates
        for _ in range(8):
            word = gen_vectors.legal_descriptor(rng, footprint)
            candidates.append(evaluate(footprint, texels, word))
    blocks = [pack_block(candidate) for candidate in candidates]
    decoded = decoder.decode(width, height, blocks)
    for candidate, texels in zip(candidates, decoded):
        assert texels == [tuple(value) for value in candidate.decoded], \
            candidate.descriptor


def test_tile_winners_decode(decoder):
    rng = random.Random(7)
    for footprint in range(5):
        width, height = FOOTPRINTS[footprint]
        tiles = []
        for k in range(20):
            texels = gen_vectors.make_tile(rng, footprint,
                                           rng.choice(gen_vectors.STYLES))
            tiles.append((texels, encode_tile(footprint, texels, 12)))
        decoded = decoder.decode(width, height,
                                 [tile.block_beat() for _, tile in tiles])
        for (texels, tile), result in zip(tiles, decoded):
            error = sum((a - b) ** 2 for texel, out in zip(texels, result)
                        for a, b in zip(texel, out))
            assert error == tile.winner.error
            assert all(tile.winner.error <= other.error
                       for other in tile.candidates)


# Ranks and unquantization against the decoder

def find_shape(predicate):
    """A block shape (footprint, grid size, weight range, partitions, CEM)."""
    for footprint, (width, height) in enumerate(FOOTPRINTS):
        for grid_width in range(2, width + 1):
            for grid_height in range(2, height + 1):
                for wrange in range(12):
                    for partitions in (1, 2):
                        for cem in (0, 1):
                            shape = (footprint, grid_width, grid_height,
                                     wrange, partitions, cem)
                            if shape_color_range(*shape) >= 4 \
                                    and predicate(*shape):
                                return shape
    return None


def shape_weight_bits(footprint, grid_width, grid_height, wrange, *_):
    return ise_size(grid_width * grid_height, WEIGHT_LEVELS[wrange])


def shape_color_range(footprint, grid_width, grid_height, wrange, partitions,
                      cem):
    bits = shape_weight_bits(footprint, grid_width, grid_height, wrange)
    if not 24 <= bits <= 96:
        return -1
    free = 128 - (17 if partitions == 1 else 29) - bits
    count = (8 if cem else 6) * partitions
    fitting = [index for index, levels in enumerate(COLOR_LEVELS)
               if ise_size(count, levels) <= free]
    return max(fitting) if fitting else -1


def raw_block(shape, colors, weights):
    footprint, grid_width, grid_height, wrange, partitions, cem = shape
    block = block_mode(grid_width, grid_height, wrange, 0)
    block |= (partitions - 1) << 11
    cem_code = 12 if cem else 8
    if partitions == 1:
        block |= cem_code << 13
        start = 17
    else:
        block |= cem_code << 25
        start = 29
    crange = shape_color_range(*shape)
    for k, bit in enumerate(ise_encode(colors, COLOR_LEVELS[crange])):
        block |= bit << (start + k)
    for k, bit in enumerate(ise_encode(weights, WEIGHT_LEVELS[wrange])):
        block |= bit << (127 - k)
    return block


@pytest.mark.parametrize("crange", range(4, 21))
def test_color_ranks_match_decoder(decoder, crange):
    shape = find_shape(lambda *s: shape_color_range(*s) == crange)
    assert shape is not None
    footprint, grid_width, grid_height, _, partitions, cem = shape
    width, height = FOOTPRINTS[footprint]
    levels = COLOR_LEVELS[crange]
    count = (8 if cem else 6) * partitions
    weights = [0] * (grid_width * grid_height)
    blocks = [raw_block(shape, [rank_to_value(rank, levels)] * count, weights)
              for rank in range(levels)]
    decoded = [texels[0][0]
               for texels in decoder.decode(width, height, blocks)]
    expected = [unquantize_color(rank_to_value(rank, levels), levels)
                for rank in range(levels)]
    assert decoded == expected
    assert decoded == sorted(set(decoded))
    assert decoded[0] == 0 and decoded[-1] == 255


@pytest.mark.parametrize("wrange", range(12))
def test_weight_ranks_match_decoder(decoder, wrange):
    shape = find_shape(lambda *s: s[3] == wrange and s[4] == 1 and s[5] == 0)
    assert shape is not None
    footprint, grid_width, grid_height = shape[:3]
    width, height = FOOTPRINTS[footprint]
    levels = WEIGHT_LEVELS[wrange]
    color_levels = COLOR_LEVELS[shape_color_range(*shape)]
    colors = [0, color_levels - 1] * 3
    inverse = {interpolate(0, 255, weight): weight for weight in range(65)}
    assert len(inverse) == 65
    blocks = []
    for rank in range(levels):
        weights = [0] * (grid_width * grid_height)
        weights[0] = rank_to_value(rank, levels)
        blocks.append(raw_block(shape, colors, weights))
    decoded = [inverse[texels[0][0]]
               for texels in decoder.decode(width, height, blocks)]
    expected = [unquantize_weight(rank_to_value(rank, levels), levels)
                for rank in range(levels)]
    assert decoded == expected
    assert decoded == sorted(set(decoded))
    assert decoded[0] == 0 and decoded[-1] == 64


def test_ise_round_trip():
    rng = random.Random(3)
    for levels in sorted(set(COLOR_LEVELS + WEIGHT_LEVELS)):
        for count in range(1, 65):
            values = [rng.randrange(levels) for _ in range(count)]
            stream = ise_encode(values, levels)
            assert len(stream) == ise_size(count, levels)
            assert ise_decode(stream, count, levels) == values


# Packing fields

def test_block_fields():
    rng = random.Random(5)
    for _ in range(200):
        footprint = rng.randrange(5)
        texels = gen_vectors.make_tile(rng, footprint, "noise")
        word = gen_vectors.legal_descriptor(rng, footprint)
        result = evaluate(footprint, texels, word)
        d = result.descriptor
        block = pack_block(result)
        grid_width, grid_height = GRIDS[footprint][d.grid]
        assert decode_block_mode(block & 0x7FF) == (
            grid_width, grid_height, WEIGHT_LEVELS[d.wrange], d.dual)
        assert (block >> 11) & 3 == d.partitions - 1
        cem = 12 if d.cem else 8
        if d.partitions == 1:
            assert (block >> 13) & 0xF == cem
        else:
            assert (block >> 13) & 0x3FF == d.seed
            assert (block >> 23) & 0x3F == cem << 2

        bits = weight_bits(footprint, d.grid, d.wrange, d.dual)
        stream = [(block >> (127 - k)) & 1 for k in range(bits)]
        weights = ise_decode(stream, len(result.weight_sequence()),
                             WEIGHT_LEVELS[d.wrange])
        assert weights == result.weight_sequence()
        if d.dual:
            assert (block >> (126 - bits)) & 3 == d.channel

        words = result.result_words()
        assert words[0] == word
        weight_field = sum(value << (32 * k)
                           for k, value in enumerate(words[6:16]))
        for k, value in enumerate(weights):
            assert (weight_field >> (5 * k)) & 31 == value
        assert weight_field >> (5 * len(weights)) == 0
        endpoint_field = sum(value << (32 * k)
                             for k, value in enumerate(words[2:6]))
        start = 17 if d.partitions == 1 else 29
        count = len(result.color_sequence())
        levels = COLOR_LEVELS[result.color_range]
        stream = [(block >> (start + k)) & 1
                  for k in range(ise_size(count, levels))]
        colors = ise_decode(stream, count, levels)
        channels = 4 if d.cem else 3
        for p in range(d.partitions):
            for c in range(4):
                for e in range(2):
                    byte = (endpoint_field >> (8 * (8 * p + 2 * c + e))) & 255
                    if c < channels:
                        assert byte == colors[(p * channels + c) * 2 + e]
                    else:
                        assert byte == 0


# Tables

def test_template_rows_legal():
    seeds, templates = default_tables()
    for footprint in range(5):
        rows = templates[footprint]
        assert len(rows) == 32 and len(set(rows)) == 32
        for partitions, grid, wrange, dual, rank in rows:
            count = partitions + 1
            grid_width, grid_height = GRIDS[footprint][grid]
            assert not (dual and (partitions or (grid_width, grid_height)
                                  == (6, 6)))
            assert grid_width * grid_height * (dual + 1) <= 64
            assert block_mode(grid_width, grid_height, wrange, dual) \
                is not None
            assert 24 <= weight_bits(footprint, grid, wrange, dual) <= 96
            assert 0 <= rank < 16 and (partitions or rank == 0)
            for cem in (0, 1):
                assert color_range(footprint, count, grid, wrange, cem,
                                   dual) >= 4
        first = rows[:12]
        assert rows[0][0] == 0 and rows[0][1] == 0 and rows[0][3] == 0
        assert any(row[0] for row in first)
        assert any(row[3] for row in first)
        assert {row[4] for row in first if row[0]} == {0, 1, 2, 3}


def test_seed_table():
    seeds, _ = default_tables()
    assert len(seeds) == 16 and len(set(seeds)) == 16
    for footprint in range(5):
        width, height = FOOTPRINTS[footprint]
        count = width * height
        patterns = set()
        for seed in seeds:
            pattern = tuple(select_partition(seed, i % width, i // width, 0,
                                             2, count < 31)
                            for i in range(count))
            assert 0 < sum(pattern) < count
            complement = tuple(1 - bit for bit in pattern)
            assert pattern not in patterns and complement not in patterns
            patterns.add(pattern)


def test_generated_tables_current():
    for path, text in gen_tables.outputs().items():
        assert path.read_text() == text, path


def test_generated_vectors_current():
    for name, text in gen_vectors.outputs().items():
        assert (gen_vectors.CASES / name).read_text() == text, name


# Lane and port behaviour

def test_lane_abort_rule():
    rng = random.Random(9)
    texels = gen_vectors.make_tile(rng, 0, "noise")
    word = gen_vectors.legal_descriptor(rng, 0)
    result = evaluate(0, texels, word)
    error = result.error
    assert not lane_hit(result, True, error, True)
    assert lane_hit(result, True, error + 1, True)
    assert lane_hit(result, True, 0, False)
    assert not lane_hit(result, False, ERROR_MASK, True)
    illegal = Descriptor(2, 1, 0, 11, 1, 0, 0).word()
    assert not lane_hit(evaluate(0, texels, illegal), True, ERROR_MASK, True)


def test_resolve_rules():
    rng = random.Random(11)
    tile_4x4 = gen_vectors.make_tile(rng, 0, "gradient")
    tile_6x6 = gen_vectors.make_tile(rng, 4, "edge")
    beats = []
    beats += gen_vectors.texel_beats(tile_4x4)
    beats.append((KIND_CONFIG, 7 | (3 << 8)))
    beats.append((KIND_HEADER, 5 | (6 << 16)))
    beats += gen_vectors.texel_beats(tile_4x4)
    beats += gen_vectors.texel_beats(tile_4x4)
    beats.append((KIND_CONFIG, 4))
    beats.append((KIND_HEADER, 7 | (8 << 16)))
    beats += gen_vectors.texel_beats(tile_6x6)[:3]
    beats.append((3, (1 << 128) - 1))
    beats.append((KIND_CONFIG, 2 | (200 << 8)))
    beats.append((KIND_HEADER, 9))
    beats.append((KIND_HEADER, 10))
    beats += gen_vectors.texel_beats(tile_6x6[:25])
    out, tiles = resolve_stream(beats)
    assert [(t.footprint, len(t.descriptors), t.x, t.y) for t in tiles] == [
        (0, 12, 5, 6), (4, 1, 7, 8), (2, 32, 9, 0), (2, 32, 10, 0)]
    assert len(out) == 8
    assert [last for last, _ in out] == [0, 1] * 4
    header = out[2][1]
    assert header & 0xFFFFFFFF == 7 | (8 << 16)
    assert (header >> 37) & 7 == 4
    assert (header >> 40) == tiles[1].winner.error
    assert (header >> 32) & 31 == 0
    first = tiles[0]
    assert first.winner.error == min(c.error for c in first.candidates)
    padded = tile_6x6[:12] + [(0, 0, 0, 0)] * 24
    again = encode_tile(4, padded, 1)
    assert again.block_beat() == tiles[1].block_beat()
    zero = encode_tile(2, [(0, 0, 0, 0)] * 25, 32)
    assert zero.block_beat() == tiles[2].block_beat()
