Candidate arithmetic
====================

This page defines, bit for bit, what one lane computes for one candidate and
what the probe writes into the shortlist. The reference model
(``model/astc_model.py``) implements exactly these rules, and the RTL must
agree with it on every error value, endpoint and weight. The ASTC format
itself (partition selection function, integer sequence encoding, endpoint
and weight unquantization, weight infill, block mode encoding) follows the
Khronos Data Format Specification, section "ASTC Compressed Texture Image
Formats", and is not repeated here.

Footprints and texel order
--------------------------

=====  =========  =====  ==================
code   footprint  T      texel beats (T/4)
=====  =========  =====  ==================
0      4x4        16     4
1      5x4        20     5
2      5x5        25     7
3      6x5        30     8
4      6x6        36     9
=====  =========  =====  ==================

Codes 5 to 7 are reserved. The footprint is Bw texels wide and Bh high.
Texel ``i`` sits at ``x = i mod Bw`` and ``y = i div Bw`` (raster order).
A texel is four UNORM8 channels, R, G, B and A, channel index 0 to 3.

Candidate descriptor
--------------------

One 32-bit word. The shortlist index comes from the word's address and the
footprint from the tile, so neither is stored.

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
0        partitions   0 for one partition, 1 for two
10:1     seed         partition seed (two partitions only)
12:11    grid         weight grid code, see below
16:13    wrange       weight range index 0 to 11
17       cem          0 for LDR RGB direct (CEM 8), 1 for LDR RGBA direct (CEM 12)
18       dual         second weight plane
20:19    channel      channel of the second plane
31:21    zero
=======  ===========  ==============================================

Dual plane is used with one partition only. The weight grid codes give
these grids (width x height):

=========  ========  ========  ========  ========
footprint  grid 0    grid 1    grid 2    grid 3
=========  ========  ========  ========  ========
4x4        4x4       3x3       2x2       4x2
5x4        5x4       4x3       3x3       2x2
5x5        5x5       4x4       3x3       2x2
6x5        6x5       5x4       4x3       3x3
6x6        6x6       5x5       4x4       3x3
=========  ========  ========  ========  ========

Weight ranges 0 to 11 have 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24 and 32
levels. Color ranges 0 to 20 have 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32,
40, 48, 64, 80, 96, 128, 160, 192 and 256 levels.

Endpoint range
--------------

The lane derives the color range as a decoder does. The configuration bits
are 17 for one partition and 29 for two, plus 2 for dual plane. The weight
bits are the integer sequence encoding size of ``Gw * Gh * planes`` values
in the weight range. The color values number 6 (CEM 8) or 8 (CEM 12) for
each partition. The color range is the highest whose encoding of those
values fits in ``128 - configuration bits - weight bits``. The probe only
writes descriptors whose color range is at least 4 (6 levels) and whose
weight bits lie in 24 to 96 for either CEM. A descriptor that breaks this
anyway is treated as not valid by the lane.

Values inside a range are handled by rank, which is the position of the
unquantized value in ascending order. For a range with only bits, the rank
is the encoded value. For a range with a trit or a quint and ``n`` more
bits, ranks below half the levels have the low bit ``m0 = 0``, and
``k = rank`` otherwise ``m0 = 1`` and ``k = levels - 1 - rank``. Then
``D = k mod 3`` (or ``mod 5``) is the trit (or quint) and ``k div 3``
(or ``div 5``) gives the remaining bits above ``m0``. A range of only a
trit or a quint (3 or 5 levels, weights only) has no ``m0``, and its rank is
the encoded value. The model checks this mapping against the format's
unquantization for every range.

A descriptor is not valid when its weight range is above 11, it has dual
plane with two partitions, no 2D block mode encodes its grid (a 6x6 grid
with dual plane or with a weight range above 5), its weight count times
planes exceeds 64, its weight bits lie outside 24 to 96, or its color range
for its own CEM is below 4. CEM 8 with the second plane on A is valid: the
plane-2 weights are encoded and alpha still decodes to 255.

Integer sequence encoding. Where several packed values decode to the same
trits or quints, the packer writes the largest of them, as the format's
reference encoder tables do. A partial last group is padded with zero digits
and only the bits of the values present are written. Every unused bit of the
block is zero.

Pass 1: partition and moments
-----------------------------

The partition of texel ``i`` is 0 with one partition. With two it is the
format's partition selection function for ``seed``, ``x``, ``y``, ``z = 0``,
two partitions, and small-block mode for T below 31.

For each partition ``p`` the lane sums the texel count ``n``, the channel
sums ``s[c]`` and the ten products ``q[c][d] = sum(x[c] * x[d])`` for
``c <= d``. All sums are exact.

Gap 1: principal axis
---------------------

Channels taking part in the axis: all four with CEM 12, R, G and B with
CEM 8, and with dual plane, these less the second plane's channel.

1. Scatter, for channels ``c`` and ``d`` taking part:
   ``M[c][d] = n * q[c][d] - s[c] * s[d]``, and 0 otherwise.
2. Scale: ``k = max(0, bitlen(mmax) - 15)``, where ``mmax`` is the largest
   ``|M[c][d]|`` and ``bitlen(0) = 0``. ``S[c][d] = M[c][d] >>> k``
   (arithmetic shift, toward minus infinity).
3. Start: the column ``S[.][j]`` whose diagonal ``S[j][j]`` is largest,
   lowest ``j`` on ties, normalized as in step 4.
4. Normalize a vector ``u``: with ``m = max |u[c]|``, the result is zero
   when ``m = 0``. Otherwise ``t = bitlen(m) - 14``. For ``t > 0`` each
   component becomes ``(u[c] + 2^(t-1)) >>> t`` (rounded half up), and for
   ``t <= 0`` it becomes ``u[c] << -t``. Every result lies in
   ``-2^14 .. 2^14``, so it fits signed 16-bit.
5. Three steps of ``v = normalize(S * v)``, with exact 32-bit products and
   sums. The axis ``a`` is the last ``v``.

An empty partition has a zero axis.

Pass 2: projections and extremes
--------------------------------

``proj[i] = sum(a[c] * x[c])`` over the four channels (channels outside the
axis have ``a[c] = 0``), exact, at most 25 bits signed. Each partition keeps
the minimum and maximum projection and the texel colors where each was
first reached (a strict compare, so the lowest texel index wins ties). With
dual plane the lane also keeps the minimum and maximum of the second
plane's channel. Every ``proj[i]`` and, with dual plane, every ``x[channel]``
are kept for gap 2.

Gap 2: endpoints and weights
----------------------------

Endpoints. For each partition, ``E0`` is the color at the minimum
projection and ``E1`` the color at the maximum. With dual plane,
``E0[channel]`` is the channel's minimum and ``E1[channel]`` its maximum.
An empty partition has both endpoints zero. With CEM 8 the alpha values are
not encoded. Each value ``v`` is quantized to the color range of ``L``
levels as rank ``(v * (L - 1) * 257 + 32768) >> 16`` and unquantized with
the format's color unquantization.

Order. When the unquantized R + G + B of ``E1`` is less than that of
``E0``, the two endpoints are exchanged (all channels), so the decoder
never applies blue contraction. The partition is then marked swapped.

Weights. For plane 1 of partition ``p``, ``D = pmax - pmin``,
``s = max(0, bitlen(D) - 8)`` and ``D8 = D >> s``. For texel ``i``,
``d = (proj[i] - pmin) >> s``, or ``(pmax - proj[i]) >> s`` when swapped.
The ideal weight rank is ``(2 * (W - 1) * d + D8) div (2 * D8)`` for
``W`` weight levels, and 0 when ``D8 = 0``. Plane 2 uses
``D = max - min`` of the channel with ``s = 0`` and
``d = x[channel] - min`` (or ``max - x[channel]`` when swapped).

Grid. Grid point ``(gx, gy)`` takes the rank of texel
``(round(gx * (Bw - 1) / (Gw - 1)), round(gy * (Bh - 1) / (Gh - 1)))``,
rounded half up, in the partition of that texel. With grid 0 this is the
texel itself. The rank is converted to the encoded weight value and its
unquantized weight (0 to 64) by the format's weight unquantization.

Pass 3: reconstruction and error
--------------------------------

For each texel the lane infills the unquantized grid weights with the
format's bilinear infill (the decoder's fixed-point factors), for each plane.
Each channel then interpolates its partition's unquantized endpoints as the
format's LDR decoding does: ``C0`` and ``C1`` are expanded to 16 bits by
``(C << 8) | C``, ``C = (C0 * (64 - w) + C1 * w + 32) >> 6``, and the
decoded UNORM8 value is ``C >> 8``. With CEM 8, alpha decodes to 255.
The second plane's weight applies to its channel and plane 1's to the
others.

The squared error of a texel is the sum over the four channels of
``(x[c] - decoded[c])^2``. The lane sums it over the tile in 24 bits (the
largest possible sum, 36 * 4 * 255^2 = 9,363,600, fits). A candidate's
error is that sum.

Early abort. While summing, a lane whose running sum is greater than or
equal to the best error of its own tile stops and reports no result. The
best error is the least error of all earlier rounds of the tile, so it
always comes from a lower shortlist index, and an aborted candidate could
never have won. With another tile's tag on the best-error bus, the lane
compares against all ones.

Winner. The least error wins, and equal errors go to the lower shortlist
index.

Probe
-----

The probe reads the tile twice.

1. Statistics: per channel minimum and maximum, and ``opaque`` when every
   alpha is 255.
2. Split channel ``k``: the largest range ``max - min``, lowest channel on
   ties. The mask bit of texel ``i`` is 1 when ``2 * x[k] > min[k] + max[k]``.
3. Seed match: for each of the 16 seeds of the seed table, ``agree`` counts
   texels whose two-partition index equals the mask bit, and the score is
   ``max(agree, T - agree)``. Seeds are ranked by score, highest first,
   earlier table position on ties.
4. Second plane channel: A when not opaque, otherwise the R, G or B channel
   with the largest range, lowest on ties.
5. CEM 12 when not opaque, otherwise CEM 8.
6. Descriptor ``j`` (0 to L-1) is row ``j`` of the footprint's template
   table: partitions, grid, weight range, dual plane and, for two
   partitions, the seed rank to take. The seed, channel and CEM come from
   steps 3 to 5. Fields that a row does not use are zero.

The seed table and the template tables are generated by
``model/gen_tables.py``, which also checks that every row is legal for
both CEMs. They are listed in :doc:`tables`.
