Putumayo-ASTC specification
===========================

Putumayo-ASTC compresses resolved RGBA8 tiles into 128-bit ASTC LDR blocks
in the render-to-texture path of a GPU, one encoder per render back end. It
handles footprints from 4x4 to 6x6, one or two partitions and one or two
weight planes. The macro runs on one 1.125 GHz clock (889 ps) in ASAP7.

A probe ranks a shortlist of L candidate encodings for each tile. N
identical candidate lanes (``astc_lane``, N = 12) try up to N candidates at
once on a shared texel stream, and the top picks the least error and packs
the winning block. The lane is hardened once and placed N times.

The arithmetic of a candidate and of the probe is in :doc:`arithmetic`, the
ports and the externally visible behavior in :doc:`interface`, and the
generated seed and template tables in :doc:`tables`.

Data flow
---------

A tile arrives on the resolve port as one header beat and ``ceil(T/4)``
texel beats, where T is the footprint's texel count. The tile buffer writes
it into a slot of one of its two banks, with the header (coordinates,
footprint and L) in the slot's last word. The probe reads the complete tile
twice and writes L descriptors into a shortlist slot.

The sequencer starts a tile by reading its header into a tile record, which
travels with the tile to the packer, so that tile and shortlist slots can be
reused as soon as their last read is done. It then runs the tile in rounds
of up to N candidates. During a round every lane with a live descriptor sees
the same texel stream, one texel per cycle, three passes over the tile.
Results go east along the spine to the select unit. When a round's winner
beats the tile's best so far, the select unit reads that lane's result
register into the tile's winner buffer. The packer encodes the block from
the winner buffer and the tile record and writes the header word and the
block word into the output FIFO.

The resolve port, tile buffer, probe and sequencer sit at the west end of
the spine, and the select unit, packer and output FIFO at the east end, so
whatever passes between the two ends goes through the spine stages and is
registered in each of them. Going east, the spine carries the texel stream,
the descriptor loads, the round record that the sequencer sends at each
round's start, the results and the read-out words. Going west, it carries
the best error, the read-out address, the select unit's notice that a tile
has gone to the packer, and the output FIFO's block credit. The select unit
registers the results and read-out words as they leave the last stage,
before any of its own logic. Round records go straight into its round
queue, whose entries are flops behind a write enable.

Round schedule
--------------

A round takes ``3T + G`` cycles, with fixed gaps of 16 cycles after pass 1
(principal axis) and after pass 2 (quantization), so G = 32. The next round
starts on the cycle after the last texel of pass 3.

=========  =====  ==============  =========  ===============
footprint  T      round (cycles)  required   bits per pixel
=========  =====  ==============  =========  ===============
4x4        16     80              80         8.00
5x4        20     92                         6.40
5x5        25     107                        5.12
6x5        30     122                        4.27
6x6        36     140             144        3.56
=========  =====  ==============  =========  ===============

With L = N every tile takes one round. A 2560x1440 frame has 102,480 6x6
blocks (427 x 240) or 230,400 4x4 blocks. At 1.125 GHz these take 12.8 ms
and 16.4 ms, so one encoder keeps up with 60 frames/s (16.7 ms a frame) in
either footprint.

A longer shortlist adds rounds: ``ceil(L / N)`` rounds per tile. The next
round's descriptors are loaded while the running round streams, one a cycle,
starting no earlier than the cycle after the running round's first texel.
The N loads fit in any round and never delay the stream. How a load and
``tex_first`` meet at a lane is given in :doc:`interface` (Lane ports).

Round records and hand-over
---------------------------

When the sequencer starts a round it sends a round record east along the
spine:

=============  ====  ======================================================
field          bits  meaning
=============  ====  ======================================================
tag            4     tile tag, t mod 16 for tile t, counted from 0 after
                     reset
first          1     the round is the tile's first
last           1     the round is the tile's last
x, y           32    tile coordinates, from the tile record
footprint      3     footprint code
=============  ====  ======================================================

The select unit keeps the records in a two-entry round queue and pops the
head when that round's reduced result arrives. Counted from the cycle in
which the sequencer starts a round, the record is in the queue 8 cycles
later and the result is registered at the select unit ``3T + 56`` cycles
later, while the next round starts ``3T + 32`` cycles later at the earliest.
The queue therefore never holds more than two records. For example, a 4x4
round started in cycle 0 has its record queued in cycle 8, the next round's
record in cycle 88 and its own result in cycle 104.

The select unit takes a tile's coordinates and footprint from the record of
its first round. After the last round, once the winner read-out has
finished and the packer has taken the previous tile, it hands the tile to
the packer and sends a hand-over notice west, which reaches the sequencer
N/2 cycles later. The sequencer counts the tiles it has started and that
have not yet been handed over, and starts a tile's first round only while
that count is at most one. No more than two tiles are then ever between the
sequencer and the packer, one for each winner buffer.

The packer needs one cycle for each endpoint value, weight and channel
selector of the block, plus 8. That is at most 67 cycles with the template
tables (5x5, 59 values). It takes the tile from the select unit in the cycle
in which it writes the header word, and writes the block word in the next.

Lane
----

Each lane holds a running and a next descriptor, each with a live bit. The
phases of a round are:

========  ==================================================================
phase     work
========  ==================================================================
pass 1    partition per texel, per partition count, four sums, ten products
gap 1     scatter matrix, scale, three power-iteration steps, axis
pass 2    projection per texel, extremes per partition, projections kept
gap 2     endpoints, swap, color and weight ranks, unquantized grid weights
pass 3    infill, interpolation, squared error, 24-bit sum, early abort
========  ==================================================================

Each register group of the lane sits behind a clock gate that opens only
in the cycles that load it. A pass's pipeline runs while that pass is in
flight, and a store of one entry per texel or grid point takes its own gate
for each entry. The descriptors load on a load or at a round start, the
mode decode in the five cycles after a round start, the partition hash in
the three cycles from it, and the result fields at the round's end. The
moments change with every texel of pass 1 but reach the axis unit's dot
units through logic alone, so the lane holds them at zero from a round's
start until its last pass-1 moment is summed, which keeps the multipliers
still while the moments are summed. About 350 registers of the lane stay on
the ungated clock: valid bits, counters and state, the port registers, the
pass-3 context and the best-error bound.

The error loop (accumulator, add and compare with the best error) is one
cycle and sets the lane's critical path. Every other per-texel operation is
pipelined. The result register is written when a round ends with a result
and holds until the next round that has one. The select unit must therefore
read a round winner out of its lane before the lane's next result can be
written, which is never sooner than one 4x4 round after the lane's
``res_done``, whatever footprint follows. The deadline is given in
:doc:`interface` (Shared resources). The westmost lane pair is the worst
case, and there the last word leaves the lane 32 cycles after ``res_done``.

Memories
--------

=======================  =================  ==============  =======================
instance                 macro              size (um)       use
=======================  =================  ==============  =======================
tile bank 0 and 1        fakeram_256x128    16.72 x 84      16 slots of 16 words
shortlist bank 0 and 1   fakeram7_256x32    8.36 x 42       8 slots of 32 words
output FIFO              fakeram_256x128    16.72 x 84      128 blocks of 2 words
=======================  =================  ==============  =======================

Every macro is single-port with a one-cycle registered read. The arbitration
and slot rules are in :doc:`interface` (Shared resources). The memory views
are typical-only, so their timing in this document is an estimate, and the
constraints derate them by 10%.

Clocks, reset and modes
-----------------------

One clock, ``clk``. Mode ``func`` runs it at 889 ps and mode ``shift`` at
10 ns. Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% OCV
derates on cells and nets. Setup is signed off at SS (0.63 V, 100 C), hold
at SS and FF.

Reset. ``rst_n`` is synchronized by two flops with asynchronous assertion,
the only flops without scan. The synchronized reset then passes exactly
D = 3 register stages to every unit and every lane: a root stage, a unit
stage in each spine stage or top unit, and a local stage, which in a lane is
its input register. Every unit therefore leaves reset on the same edge.
Entry can differ by one edge between root copies, because the synchronizer
clears as soon as ``rst_n`` falls, and a copy far from it may take the fall
one edge later than a near one. Every unit is then in reset together for
several cycles before the common release, so the skew only moves the last
edges at which the ports can move a beat, as :doc:`interface` (Reset)
states.

The root stage has one flop for each lane pair column. Spine stage s takes
copy s, and its unit stage drives the reset pins of its two lanes and its
own local stage. The west units take the first copy and the east units the
last. The root and unit stages carry the reset from the synchronizer at the
west edge to the far column in two cycles. Data registers have no reset, so
each local stage resets only its own unit's valid bits, counters and state.
In the RTL that is fewer than 100 flops in every unit and in a lane (about
80 in the lane), so no reset flop drives more than about 100 loads.
The copies all have the same input, so they are marked ``keep`` to stop
synthesis from merging them. All other flops are scan flops, and those that
are reset take a synchronous reset.

Scan. Every flop but the two synchronizer stages is a scan flop. Each lane
has two chains, and the top has 2N chains, chain k running through its spine
segment and then through lane k/2. All chains shift on ``scan_en`` at
100 MHz. Clock gates are explicit ``clock_gate`` instances whose test enable
is ``scan_en``. Only registers that are written before they are read, in
every use, sit behind a gate. Valid bits, counters and state registers are
on the ungated clock, so a gate may stay closed through a reset, and a value
that a gated register kept from scan shift is never read.

Clock tree. The clock enters on the north edge at the middle of the die,
in the channel between the two middle lane columns, and comes down it to
the root at the spine's north edge. Every column is then within about
380 um of the root, where a port on the west edge would leave the east
column 830 um away, and the insertion delay is that much shorter. Every
top register is clocked later than the lane pins by the lane's insertion
delay, so the top's insertion delay is about 700 ps at the slow corner. The
5% on-chip variation then costs a port path about 70 ps, since its input
delay counts from a register's clock and that path shares no common part
with the capturing register's clock. Two trunks run along the spine from
the root: one for the lanes and one for the top's registers. Each has a
buffer in the middle of the die, runs to the middle column of each half,
and from there to its end in each lane column, with a buffer at least every
75 um. The lanes' trunk ends in a tap that drives the
two lane clock pins of the column. The registers' trunk ends in a column
buffer, which drives the root of the column's register tree and the root of
its clock gates. The tree builder builds only the register trees and the
gated trees below those roots.

Inside a lane, the tree builder hangs up to twelve clock gates on one leaf
buffer and adds no dummy loads, since the gates' branches are padded after
the tree anyway: each gate's branch is padded with four-times clock buffers
to the arrival at the ungated registers, and the port registers to the mean
arrival. The lane's tree thus carries about 360 ungated registers and 150
gates behind its root.

Each lane's registers sit behind its own insertion delay (about 345 ps at
the slow corner), so the top's registers must be clocked that much after
the lane pins. After the tree is built, the column buffers are first padded
to the latest column. Then every branch is padded with clock buffers up to
the lanes' arrival plus the lane's insertion delay. What all register and
gate branches lack in common goes at the root of the registers' trunk, where
paths between columns share it and on-chip variation does not count it
twice, and each branch takes its own pads for the rest. The SRAM clock pins
join the leaf net of their nearest register. Port budgets count from the
mean clock arrival at the registers, so the macro's insertion delay does not
eat the resolve port's third of a cycle, provided the port registers are
clocked within 30 ps of that mean.

Timing budgets
--------------

=================  =======================  =================================
interface          budget outside           left inside (889 ps, 27 ps)
=================  =======================  =================================
resolve input      578 ps                   284 ps to the first flop
``rsv_ready``      578 ps                   284 ps from the flop
block port         400 ps each way          462 ps
lane ports         registered both sides    one flop-to-flop hop each way
spine              registered every stage   one lane pitch (149 um) a cycle
reset root, unit   registered every stage   about 450 um a hop, 890 um in two
SRAM read          218 ps + 10%             read data goes straight to a flop
=================  =======================  =================================

Floorplan
---------

The lane is a rectangle of height to width 2:3 at 58% starting utilization,
taken as the scan-inserted cell area over the core area. Its signal pins are
on the south edge, and it routes on M1 to M6 with M6 supply straps as its
power pins. The outline is set from the first synthesis, recorded in the
runs record.

The top places N/2 lanes in a north row (R0) and N/2 in a south row (MX),
so that every lane's pins face the spine between the rows. Channels between
lanes are 4 um with hard placement blockages. The spine is 92 um tall
because the 84 um SRAMs stand upright in it. From west to east the spine
holds the resolve port, the two tile banks facing a shared logic column, the
probe with the two shortlist banks stacked, the spine stages at the centre of
each lane pair, and at the east end the select unit, the packer and the
output FIFO with its pins facing the packer. The resolve port is on the west
edge and the block port on the east, and the clock pin is on the north edge
in the channel between the two middle lane columns. Top signals use M1 to
M7.

Power
-----

Each lane has M1 and M2 rails and M5 and M6 straps. The top adds M7 straps
dropping onto the lanes' M6 pins and the spine grid, and the M8 and M9 grid
fed at the chip's bumps, 50 um apart for each rail. The spine's M5 and M6
straps stop 1 um short of the lanes, which leaves the row of lane pins
along each lane's edge free for signal wires. A bump is modelled as
feed points along the M9 straps under its 16 um pad. The 3% static drop is
split as 0.5% inside the lane and 2.5% at the top, since the drops of the
two levels add. For the analysis the 256x128 macros take 4 mW each and the
256x32 macros 2 mW each.

Size
----

The plan estimates 26,000 cells for a lane and 15,000 for the top's own
logic at N = 12, about 327,000 in all. A first mapping of the top's RTL
without scan gave about 19,900 cells, mostly in the tile buffer's write
queues, the two 512-bit winner buffers and the spine stages, so the top's
share is corrected to 20,000. The lane came to about 58,000 cells and
7,100 flops after its timing rework, because it keeps a projection, a
channel byte and a partition bit per texel and holds the pass-3 context
apart from the next round's pass 1. With that size the lane count stays at
the lowest accepted value, N = 12, for about 716,000 cells in all
(12 x 58,000 + 20,000), and the lane outline is near 145 x 97 um, which
makes the die near 898 x 290 um. The lane count is set within 12 to 16 from
the first synthesis's counts, and the counts by unit are kept in the runs
record.
