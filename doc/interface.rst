Interface
=========

The encoder takes tiles of RGBA8 texels on the resolve port and returns one
ASTC block per tile on the block port, in tile order. Both ports are
valid/ready: a beat moves on a rising edge of ``clk`` where valid and ready
are both high. The back end may change or withdraw a resolve beat until it
is taken. Everything is synchronous to ``clk``.

Encoder ports
-------------

==================  ====  =======  ==========================================
port                dir   width    meaning
==================  ====  =======  ==========================================
``clk``             in    1        core clock, 889 ps
``rst_n``           in    1        reset, asserted low asynchronously
``rsv_valid``       in    1        resolve beat valid
``rsv_kind``        in    2        0 texels, 1 tile header, 2 configuration, 3 reserved
``rsv_data``        in    128      beat payload
``rsv_ready``       out   1        resolve beat accepted
``blk_valid``       out   1        block beat valid
``blk_last``        out   1        high on the second beat of a block
``blk_data``        out   128      beat payload
``blk_ready``       in    1        block beat accepted
``scan_en``         in    1        scan shift enable
``scan_in``         in    2N       scan chain inputs
``scan_out``        out   2N       scan chain outputs
==================  ====  =======  ==========================================

N is the lane count (parameter ``N_LANES``, 12). The scan ports are tied off
in the RTL and stitched by the flow.

Resolve beats
-------------

Configuration (kind 2):

=======  ==========  =============================================
bits     field       meaning
=======  ==========  =============================================
2:0      footprint   footprint code, 0 to 4 (see :doc:`arithmetic`)
15:8     length      shortlist length L, clamped to 1 to 32
=======  ==========  =============================================

Other bits are ignored. A configuration beat with a reserved footprint code (5 to 7) is dropped
whole. A valid one takes effect at the next tile header. After reset the
configuration is 4x4 with L = 12.

Tile header (kind 1): bits 15:0 hold the tile's x coordinate and bits
31:16 its y coordinate, both returned with the block. Other bits are
ignored. The header opens a tile with the current configuration.

Texels (kind 0): four texels, texel ``j`` of the beat in bits
``32j+31:32j`` with R in the low byte, then G, B and A. Texels follow the
raster order of the footprint, and the last beat's unused texels are
ignored. A tile is complete, and closed, after T texels.

A header that arrives while the open tile is incomplete closes that tile,
and its missing texels read as zero (R = G = B = A = 0). Texel beats with
no open tile are dropped, and so are beats of kind 3.

Block beats
-----------

Every tile gives two beats, header first.

Header beat (``blk_last`` low):

=======  ==========================================
bits     field
=======  ==========================================
15:0     tile x
31:16    tile y
36:32    shortlist index of the winning candidate
39:37    footprint code
63:40    winning error (24 bits)
127:64   zero
=======  ==========================================

Block beat (``blk_last`` high): the 128-bit ASTC block, with bit ``b`` of
the block (bit ``b mod 8`` of byte ``b div 8``) in ``blk_data[b]``.

A tile for which no candidate gives a result has shortlist index 0 and
error 0xFFFFFF in its header beat. Its block beat is the block of
descriptor word 0 with every endpoint and weight value zero: one partition,
CEM 8 and the footprint's full weight grid at 2 weight levels. For 5x5, 6x5
and 6x6 that decodes to opaque black. For 4x4 and 5x4 it has fewer than the
format's 24 weight bits, so a decoder gives the error color. The probe
never causes this case, because every template row is legal and no
candidate of a tile's first round can abort (best-error bus, below).

``blk_valid`` stays high, and ``blk_data`` and ``blk_last`` hold, until the
beat is taken or a reset acts. Blocks leave in the order the headers arrived. No block
is dropped: when the block port stalls, the encoder fills its queues and
then holds ``rsv_ready`` low.

Throughput
----------

With L = N, a tile takes one round of ``3T + 32`` cycles: 80 cycles for
4x4 and 140 for 6x6. A shortlist longer than N takes ``ceil(L / N)``
rounds. While the tile buffer has a free slot, the resolve port accepts
most beats at once. Its writes come last in the tile bank's priority, so a
4-entry write queue per bank absorbs the stream reads, and ``rsv_ready``
falls for a few cycles (how many is free) while the probe reads a tile. A 4x4 tile needs 5
beats in its 80 cycles, so the port keeps well ahead of the lanes.

Reset
-----

``rst_n`` is synchronized by two stages and then reaches every unit and
every lane through exactly D = 3 register stages. While the internal reset
is asserted ``rsv_ready`` and ``blk_valid`` are low, every queue is emptied
and the configuration returns to its reset value.

Edges are the rising edges of ``clk``, and a signal is high or low at an
edge when that edge samples it so. When ``rst_n`` falls, edge 1 is the
first edge after the fall, since the synchronizer clears at once. When it
rises, edge 1 is the first edge at which the synchronizer samples it high.

==================  ===================================  ====================================
signal              after ``rst_n`` falls                after ``rst_n`` rises
==================  ===================================  ====================================
internal reset      clears the logic from edge 4         clears it up to edge 5, and the
                                                         logic runs from edge 6
``rsv_ready``       may be high up to edge 3,            low up to edge 5, high from edge 6
                    low from edge 4                      while the tile buffer has room
``blk_valid``       may be high up to edge 3,            low until the first block after the
                    low from edge 4                      reset
==================  ===================================  ====================================

The whole encoder leaves reset on one edge, but entry can differ by one
edge across the die. When ``rst_n`` falls too close to edge 1 for the root
copy of a port's unit, that port's falling-edge column above moves one edge
later (high up to edge 4, low from edge 5). The resolve port uses the west
copy and the block port the east one.

- ``rst_n`` must be held low for at least 3 + D = 6 cycles with ``scan_en``
  low.
- A reset discards every tile and block inside the encoder, including the
  resolve beats taken on edges 1 to 3 (or 4). A block whose header beat has
  left may lose its block beat.
- The first resolve beat can be taken on edge 6, which is 2 + D + 1.
- After scan shift a functional reset must be applied before traffic. Until
  it acts, every output is undefined and ``rsv_ready`` and ``blk_valid``
  can be high. The back end must hold ``rsv_valid`` low and ignore the block
  port from the start of the shift through edge 4 of that reset.

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as follows.

=========================  ===================================================
resource                   order
=========================  ===================================================
tile bank (each of two)    stream read, then header read, then probe read,
                           then writer. A losing request waits, holding its
                           address and data, and nothing is lost.
shortlist bank (each)      descriptor read for the lanes, then probe write.
                           The probe holds address and data until granted.
output FIFO macro          packer write, then port read into the two-word
                           output buffer.
tile slot                  tile t uses bank t mod 2, slot (t div 2) mod 16.
                           The slot is free after the last stream read of the
                           tile's last round. The writer waits for a free slot
                           (``rsv_ready`` low), so a slot is never reused while
                           read.
shortlist slot             tile t uses bank t mod 2, slot (t div 2) mod 8.
                           Free after the tile's last descriptor load. The
                           probe waits for a free slot.
best-error bus             carries a least error and a 4-bit tile tag, which
                           is t mod 16 for tile t, counted from 0 after
                           reset. It changes when a round's result reaches
                           the select unit, to that round's tag and the
                           tile's least error so far (all ones after a first
                           round without a result). During a tile's first
                           round it still carries the previous tile's tag,
                           or tag 0 with all ones after reset. A lane
                           compares only when the tag is its own tile's and
                           otherwise against all ones, so a stale value can
                           delay an abort but never cause one, and no
                           candidate of a tile's first round can abort.
winner buffers (two)       the select unit writes a tile's improving winners
                           into one buffer and the packer encodes from it;
                           the next tile uses the other. A buffer is written
                           again only after the packer has released it. A
                           tile with no result is handed over with its buffer
                           cleared.
lane result register       written when ``res_done`` rises with ``res_hit``.
                           The select unit must have the last word of a
                           round winner on the lane's ``dump_data`` pins
                           within 80 cycles of that lane's ``res_done``
                           (the shortest next round), whatever the
                           footprints.
credit                     a tile's first round starts only while blocks in
                           the output FIFO plus tiles started and not packed
                           number fewer than 128. A block is taken off this
                           count 1 + N/2 cycles (7 at N = 12) after the
                           output FIFO issues the macro read of its block
                           word (one cycle in the FIFO and one in each of
                           the N/2 spine stages), so the count can be high
                           but never low.
=========================  ===================================================

Lane ports
----------

``astc_lane`` is hardened and placed N times. Every input is registered
inside the lane on its first edge, and every output comes from a register,
so the times below are at the lane's pins.

==================  ====  =====  =============================================
port                dir   width  meaning
==================  ====  =====  =============================================
``clk``             in    1      clock
``rst_n``           in    1      synchronous reset, active low
``tex_valid``       in    1      texel beat
``tex_first``       in    1      first texel of a round (pass 1, index 0)
``tex_pass``        in    2      pass 1, 2 or 3
``tex_index``       in    6      texel index i
``tex_texel``       in    32     texel RGBA8, R in the low byte
``tex_footprint``   in    3      footprint code of the round's tile
``tex_tag``         in    4      tag of the round's tile
``cand_load``       in    1      descriptor load strobe
``cand_live``       in    1      the load carries a candidate
``cand_index``      in    5      shortlist index of the candidate
``cand_word``       in    32     descriptor
``best_error``      in    24     least error of the tile so far
``best_tag``        in    4      tile tag of ``best_error``
``res_done``        out   1      one-cycle pulse, round finished
``res_hit``         out   1      a result was written to the result register
``res_error``       out   24     candidate error (with ``res_hit``)
``res_index``       out   5      candidate shortlist index
``res_tag``         out   4      tile tag of the round
``dump_addr``       in    4      result register word
``dump_data``       out   32     result register word, 2 cycles after its address
``scan_en``         in    1      scan shift enable
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
==================  ====  =====  =============================================

Descriptor loads. A load stores ``cand_live``, ``cand_index`` and
``cand_word`` as the lane's next descriptor. On ``tex_first`` the next
descriptor becomes the running one and the next one is cleared, so a lane
runs a candidate in a round only if it was loaded during the previous round
(or before the first). A load on the same cycle as ``tex_first`` is kept as
the new next descriptor, while the old next descriptor starts running. In
the encoder the two never meet. The sequencer sends a round's first
next-round load no earlier than the cycle after that round's ``tex_first``,
and loads and texels pass the same spine stages, so at every lane the next
round's loads arrive at least one cycle after the running round's
``tex_first``. A lane without a live descriptor reports ``res_done`` with
``res_hit`` low and keeps its clock gates closed.

Texel stream. In a round the lane sees pass 1, pass 2 and pass 3, each
texels 0 to T-1 in consecutive cycles, with exactly 16 idle cycles after
pass 1 and after pass 2. The next round's pass 1 may start on the cycle
after the last texel of pass 3. ``tex_footprint`` and ``tex_tag`` hold for
the whole round.

Results. ``res_done`` rises exactly 12 cycles after the last pass-3 texel
was on the lane's inputs, with ``res_hit``, ``res_error``, ``res_index`` and
``res_tag``. ``res_hit`` is low for a lane without a candidate, with an
illegal descriptor, or that aborted.

Result register. Written when ``res_done`` rises with ``res_hit``, and held
until the next such write. Its sixteen words:

======  =====================================================================
word    contents
======  =====================================================================
0       descriptor
1       bits 4:0 shortlist index, bits 9:5 color range, bits 11:10 partition
        0 and 1 swapped flags
2 - 5   endpoint values as encoded (integer sequence values), byte
        ``8p + 2c + e`` for partition p, channel c, endpoint e, in words 2 to
        5 from the low byte up. Alpha bytes are zero with CEM 8.
6 - 15  weights as encoded, 5 bits each, weight ``k`` in bits ``5k+4:5k`` of
        the 320-bit field of words 6 to 15 (low word first), in the format's
        order (row by row, and with dual plane the two planes interleaved per
        grid point). Unused weights are zero.
======  =====================================================================
