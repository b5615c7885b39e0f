"""ASTC format primitives used by the model and the table generator."""

# Footprint code -> (width, height)
FOOTPRINTS = [(4, 4), (5, 4), (5, 5), (6, 5), (6, 6)]

# Grid code -> (width, height), per footprint
GRIDS = [
    [(4, 4), (3, 3), (2, 2), (4, 2)],
    [(5, 4), (4, 3), (3, 3), (2, 2)],
    [(5, 5), (4, 4), (3, 3), (2, 2)],
    [(6, 5), (5, 4), (4, 3), (3, 3)],
    [(6, 6), (5, 5), (4, 4), (3, 3)],
]

WEIGHT_LEVELS = [2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32]
COLOR_LEVELS = [2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80,
                96, 128, 160, 192, 256]


def texel_count(footprint):
    width, height = FOOTPRINTS[footprint]
    return width * height


# Integer sequence encoding

def ise_shape(levels):
    """Return (bits, trits, quints) of a range."""
    if levels % 3 == 0:
        return (levels // 3).bit_length() - 1, 1, 0
    if levels % 5 == 0:
        return (levels // 5).bit_length() - 1, 0, 1
    return levels.bit_length() - 1, 0, 0


def ise_size(count, levels):
    bits, trits, quints = ise_shape(levels)
    size = count * bits
    if trits:
        size += (8 * count + 4) // 5
    if quints:
        size += (7 * count + 2) // 3
    return size


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def trit_decode(packed):
    if field(packed, 4, 2) == 7:
        c = (field(packed, 7, 5) << 2) | field(packed, 1, 0)
        t4 = 2
        t3 = 2
    else:
        c = field(packed, 4, 0)
        if field(packed, 6, 5) == 3:
            t4 = 2
            t3 = field(packed, 7, 7)
        else:
            t4 = field(packed, 7, 7)
            t3 = field(packed, 6, 5)
    c2 = field(c, 2, 2)
    c3 = field(c, 3, 3)
    if field(c, 1, 0) == 3:
        t2 = 2
        t1 = field(c, 4, 4)
        t0 = (c3 << 1) | (c2 & (c3 ^ 1))
    elif field(c, 3, 2) == 3:
        t2 = 2
        t1 = 2
        t0 = field(c, 1, 0)
    else:
        t2 = field(c, 4, 4)
        t1 = field(c, 3, 2)
        t0 = (field(c, 1, 1) << 1) | (field(c, 0, 0) & (field(c, 1, 1) ^ 1))
    return (t0, t1, t2, t3, t4)


def quint_decode(packed):
    q0bit = field(packed, 0, 0)
    if field(packed, 2, 1) == 3 and field(packed, 6, 5) == 0:
        q2 = (q0bit << 2) | ((field(packed, 4, 4) & (q0bit ^ 1)) << 1) \
            | (field(packed, 3, 3) & (q0bit ^ 1))
        return (4, 4, q2)
    if field(packed, 2, 1) == 3:
        q2 = 4
        c = (field(packed, 4, 3) << 3) | ((field(packed, 6, 5) ^ 3) << 1) | q0bit
    else:
        q2 = field(packed, 6, 5)
        c = field(packed, 4, 0)
    if field(c, 2, 0) == 5:
        return (field(c, 4, 3), 4, q2)
    return (field(c, 2, 0), field(c, 4, 3), q2)


# Several packed values decode to the same digits. We encode with the
# largest one, which is also what the reference encoder's tables hold.
TRIT_ENCODE = {}
for _packed in range(256):
    TRIT_ENCODE[trit_decode(_packed)] = _packed
QUINT_ENCODE = {}
for _packed in range(128):
    QUINT_ENCODE[quint_decode(_packed)] = _packed

TRIT_SPLIT = [2, 2, 1, 2, 1]
QUINT_SPLIT = [3, 2, 2]


def ise_encode(values, levels):
    """Encode values (0 .. levels-1) into a bit list, first bit first."""
    bits, trits, quints = ise_shape(levels)
    out = []

    def put(value, width):
        for k in range(width):
            out.append((value >> k) & 1)

    if not trits and not quints:
        for value in values:
            put(value, bits)
        return out
    group = 5 if trits else 3
    split = TRIT_SPLIT if trits else QUINT_SPLIT
    table = TRIT_ENCODE if trits else QUINT_ENCODE
    for start in range(0, len(values), group):
        chunk = list(values[start:start + group])
        digits = [value >> bits for value in chunk]
        digits += [0] * (group - len(chunk))
        packed = table[tuple(digits)]
        shift = 0
        for k, value in enumerate(chunk):
            put(value & ((1 << bits) - 1), bits)
            put(packed >> shift, split[k])
            shift += split[k]
    return out


def ise_decode(stream, count, levels):
    """Inverse of ise_encode, for the self-checks."""
    bits, trits, quints = ise_shape(levels)
    position = 0

    def take(width):
        nonlocal position
        value = 0
        for k in range(width):
            bit = stream[position + k] if position + k < len(stream) else 0
            value |= bit << k
        position += width
        return value

    if not trits and not quints:
        return [take(bits) for _ in range(count)]
    group = 5 if trits else 3
    split = TRIT_SPLIT if trits else QUINT_SPLIT
    decode = trit_decode if trits else quint_decode
    values = []
    while len(values) < count:
        low = []
        packed = 0
        shift = 0
        for k in range(group):
            low.append(take(bits))
            packed |= take(split[k]) << shift
            shift += split[k]
        digits = decode(packed)
        for k in range(group):
            values.append((digits[k] << bits) | low[k])
    return values[:count]


# Ranks and unquantization

def rank_to_value(rank, levels):
    """Encoded value of the rank-th smallest unquantized level."""
    bits, trits, quints = ise_shape(levels)
    if bits == 0 or (not trits and not quints):
        return rank
    base = 3 if trits else 5
    if rank < levels // 2:
        low = 0
        k = rank
    else:
        low = 1
        k = levels - 1 - rank
    digit = k % base
    upper = k // base
    return (digit << bits) | (upper << 1) | low


def replicate(value, width, target):
    result = 0
    filled = 0
    while filled < target:
        result = (result << width) | value
        filled += width
    return result >> (filled - target)


# (C, B pattern) for trit and quint ranges. The pattern lists, from the most
# significant bit, which bit of the value fills it (0 for a constant zero).
COLOR_FACTORS = {
    (3, 1): (204, ""), (5, 1): (113, ""),
    (3, 2): (93, "b000b0bb0"), (5, 2): (54, "b0000bb00"),
    (3, 3): (44, "cb000cbcb"), (5, 3): (26, "cb0000cbc"),
    (3, 4): (22, "dcb000dcb"), (5, 4): (13, "dcb0000dc"),
    (3, 5): (11, "edcb000ed"), (5, 5): (6, "edcb0000e"),
    (3, 6): (5, "fedcb000f"),
}
WEIGHT_FACTORS = {
    (3, 1): (50, ""), (5, 1): (28, ""),
    (3, 2): (23, "b000b0b"), (5, 2): (13, "b0000b0"),
    (3, 3): (11, "cb000cb"),
}


def expand_pattern(pattern, value, width):
    result = 0
    for letter in pattern:
        result <<= 1
        if letter != "0":
            result |= (value >> ("abcdef".index(letter))) & 1
    return result


def unquantize(value, levels, factors, width):
    bits, trits, quints = ise_shape(levels)
    base = 3 if trits else 5
    low = value & ((1 << bits) - 1)
    digit = value >> bits
    a = ((1 << width) - 1) if low & 1 else 0
    c_factor, pattern = factors[(base, bits)]
    b = expand_pattern(pattern, low, width)
    t = digit * c_factor + b
    t ^= a
    top = 1 << (width - 2)
    return (a & top) | (t >> 2)


def unquantize_color(value, levels):
    bits, trits, quints = ise_shape(levels)
    if not trits and not quints:
        return replicate(value, bits, 8)
    return unquantize(value, levels, COLOR_FACTORS, 9)


def unquantize_weight(value, levels):
    bits, trits, quints = ise_shape(levels)
    if not trits and not quints:
        result = replicate(value, bits, 6)
    elif bits == 0:
        result = [0, 32, 63][value] if trits else [0, 16, 32, 47, 63][value]
    else:
        result = unquantize(value, levels, WEIGHT_FACTORS, 7)
    if result > 32:
        result += 1
    return result


# Partition selection function

MASK32 = 0xFFFFFFFF


def hash52(value):
    value ^= value >> 15
    value = (value * 0xEEDE0891) & MASK32
    value ^= value >> 5
    value = (value + (value << 16)) & MASK32
    value ^= value >> 7
    value ^= value >> 3
    value = (value ^ (value << 6)) & MASK32
    value ^= value >> 17
    return value


def select_partition(seed, x, y, z, partitions, small_block):
    if small_block:
        x <<= 1
        y <<= 1
        z <<= 1
    seed += (partitions - 1) * 1024
    rnum = hash52(seed)
    shifts = [0, 4, 8, 12, 16, 20, 24, 28, 18, 22, 26]
    s = [((rnum >> shift) & 0xF) for shift in shifts]
    s.append(((rnum >> 30) | (rnum << 2)) & 0xF)
    s = [value * value for value in s]
    if seed & 1:
        sh1 = 4 if seed & 2 else 5
        sh2 = 6 if partitions == 3 else 5
    else:
        sh1 = 6 if partitions == 3 else 5
        sh2 = 4 if seed & 2 else 5
    sh3 = sh1 if seed & 0x10 else sh2
    order = [sh1, sh2, sh1, sh2, sh1, sh2, sh1, sh2, sh3, sh3, sh3, sh3]
    s = [value >> shift for value, shift in zip(s, order)]
    a = (s[0] * x + s[1] * y + s[10] * z + (rnum >> 14)) & 0x3F
    b = (s[2] * x + s[3] * y + s[11] * z + (rnum >> 10)) & 0x3F
    c = (s[4] * x + s[5] * y + s[8] * z + (rnum >> 6)) & 0x3F
    d = (s[6] * x + s[7] * y + s[9] * z + (rnum >> 2)) & 0x3F
    if partitions < 4:
        d = 0
    if partitions < 3:
        c = 0
    if a >= b and a >= c and a >= d:
        return 0
    if b >= c and b >= d:
        return 1
    if c >= d:
        return 2
    return 3


def partition_map(seed, footprint):
    """Two-partition index of every texel of a footprint."""
    width, height = FOOTPRINTS[footprint]
    small = width * height < 31
    return [select_partition(seed, i % width, i // width, 0, 2, small)
            for i in range(width * height)]


# Block mode

def block_mode(grid_width, grid_height, wrange, dual):
    """11-bit block mode, or None when no 2D mode encodes the grid."""
    high = wrange // 6
    r = wrange % 6 + 2
    r0 = r & 1
    r12 = r >> 1
    if 4 <= grid_width <= 7 and 2 <= grid_height <= 5:
        a = grid_height - 2
        b = grid_width - 4
        mode = (b << 7) | (a << 5) | (0 << 2)
    elif 2 <= grid_width <= 3 and 2 <= grid_height <= 5:
        a = grid_height - 2
        b = grid_width - 2
        mode = (1 << 8) | (b << 7) | (a << 5) | (3 << 2)
    elif 2 <= grid_width <= 5 and 6 <= grid_height <= 7:
        a = grid_width - 2
        b = grid_height - 6
        mode = (b << 7) | (a << 5) | (3 << 2)
    elif grid_width == 6 and grid_height == 6:
        # This layout has no dual plane or high precision bit.
        if high or dual:
            return None
        return (2 << 7) | (r0 << 4) | (r12 << 2)
    else:
        return None
    return (dual << 10) | (high << 9) | mode | (r0 << 4) | r12


def decode_block_mode(mode):
    """Return (grid width, grid height, weight levels, dual) or None."""
    if field(mode, 1, 0) != 0:
        r = (field(mode, 1, 0) << 1) | field(mode, 4, 4)
        a = field(mode, 6, 5)
        b = field(mode, 8, 7)
        kind = field(mode, 3, 2)
        if kind == 0:
            size = (b + 4, a + 2)
        elif kind == 1:
            size = (b + 8, a + 2)
        elif kind == 2:
            size = (a + 2, b + 8)
        elif field(mode, 8, 8) == 0:
            size = (a + 2, field(mode, 7, 7) + 6)
        else:
            size = (field(mode, 7, 7) + 2, a + 2)
        high = field(mode, 9, 9)
        dual = field(mode, 10, 10)
    else:
        r = (field(mode, 3, 2) << 1) | field(mode, 4, 4)
        if r < 2:
            return None
        a = field(mode, 6, 5)
        high = field(mode, 9, 9)
        dual = field(mode, 10, 10)
        select = field(mode, 8, 7)
        if select == 0:
            size = (12, a + 2)
        elif select == 1:
            size = (a + 2, 12)
        elif select == 2:
            size = (a + 6, field(mode, 10, 9) + 6)
            high = 0
            dual = 0
        elif field(mode, 5, 5) == 0 and field(mode, 6, 6) == 0:
            size = (6, 10)
        elif field(mode, 6, 6) == 0:
            size = (10, 6)
        else:
            return None
    if r < 2:
        return None
    return size[0], size[1], WEIGHT_LEVELS[high * 6 + r - 2], dual


# Endpoint range

def color_value_count(partitions, cem):
    return (8 if cem else 6) * partitions


def config_bits(partitions, dual):
    return (17 if partitions == 1 else 29) + (2 if dual else 0)


def weight_bits(footprint, grid, wrange, dual):
    grid_width, grid_height = GRIDS[footprint][grid]
    return ise_size(grid_width * grid_height * (2 if dual else 1),
                    WEIGHT_LEVELS[wrange])


def color_range(footprint, partitions, grid, wrange, cem, dual):
    """Highest color range that fits, or -1 when none does."""
    free = 128 - config_bits(partitions, dual) \
        - weight_bits(footprint, grid, wrange, dual)
    count = color_value_count(partitions, cem)
    best = -1
    for index, levels in enumerate(COLOR_LEVELS):
        if ise_size(count, levels) <= free:
            best = index
    return best


def row_legal(footprint, partitions, grid, wrange, dual, cem):
    """Legality of a descriptor's shape for one CEM."""
    if wrange > 11 or grid > 3:
        return False
    if dual and partitions == 2:
        return False
    grid_width, grid_height = GRIDS[footprint][grid]
    if block_mode(grid_width, grid_height, wrange, dual) is None:
        return False
    planes = 2 if dual else 1
    if grid_width * grid_height * planes > 64:
        return False
    bits = weight_bits(footprint, grid, wrange, dual)
    if bits < 24 or bits > 96:
        return False
    return color_range(footprint, partitions, grid, wrange, cem, dual) >= 4
