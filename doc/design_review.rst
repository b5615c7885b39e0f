Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault that could be shown is listed with its case, the fix
now in the specification, and the test or run that covers it. Rows S1 to S4
come from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With the queues full, a retired tile's slots are refilled before the
       packer reads them, so blocks mix three tiles.
     - high
     - Header read into a tile record at tile start, winner read-out returns
       descriptor, endpoints and weights, slots freed after their last read.
     - bench run ``burst`` (48 tiles queued ahead of the lanes), every beat
       compared with the model
   * - R2
     - A round winner's result is overwritten in its lane by the next round
       before the select unit reads it.
     - high
     - Result register written at the end of pass 3, held until the next
       pass 3 with a result, read within 80 cycles into a winner buffer.
     - bench run ``rounds`` (L = 24, L = 13, winners in earlier rounds), lane
       bench read-out checks
   * - R3
     - The output FIFO macro is asked to read and write in one cycle.
     - medium
     - Packer writes first, port reads in free cycles into a two-word output
       buffer.
     - bench runs ``ready_high`` and ``stalls``
   * - R4
     - The descriptor needs 41 bits, and next-round loads miss a 4x4 pass 3
       at N = 16.
     - medium
     - One 32-bit word (footprint from the tile, index from the address,
       color range derived), loads from the first cycle of the running round.
     - descriptor table in the arithmetic page, ``cycles_per_block_4x4``
       figure of the ``workload`` run
   * - R5
     - A full output FIFO has no path back, so blocks are lost while
       ``rsv_ready`` stays high.
     - high
     - Credit: a tile's first round starts only while FIFO blocks plus
       started tiles number fewer than 128.
     - bench run ``backpressure`` (``blk_ready`` low past 128 blocks)
   * - R6
     - Lanes without a candidate run a stale descriptor, which can win.
     - high
     - Every load carries a live bit, cleared at each round start; a lane
       without one reports no result.
     - bench run ``rounds`` (L = 1 after L = 12), lane bench record with no
       load, four-state run ``tb/xcheck``
   * - R7
     - Reset reaches the ports late, and may not act after scan shift.
     - medium
     - Specified hold time (3 + D cycles), discarded transfers (2 + D cycles),
       functional reset after shift.
     - bench run ``reset``, scan shift simulation followed by a reset
   * - R8
     - 60 x 90 um at 58% leaves too little area for 26,000 cells.
     - high
     - Outline set from the first synthesis with scan flops counted.
     - first synthesis record in runs/
   * - R9
     - A 2% top share of the IR drop is exceeded over the lane rows.
     - medium
     - 0.5% lane and 2.5% top, bumps modelled as feed points under the pad.
     - IR drop per level in the sign-off runs
   * - R10
     - The top's unit estimates exceed its stated size.
     - low
     - Unit table corrected to 15,000 cells at N = 12.
     - cell counts by unit at the first synthesis
   * - S1
     - Probe writes and descriptor loads meet on one single-port shortlist
       bank (L = 24, probe two tiles ahead).
     - high
     - Shortlist arbiter with descriptor reads first; the probe holds its
       write until granted.
     - bench runs ``rounds`` and ``burst`` (probe writes while rounds load)
   * - S2
     - One winner buffer is overwritten by the next tile's read-out while the
       packer still encodes from it (4x4, L = N).
     - high
     - Two winner buffers alternating per tile; a buffer is reused only after
       the packer releases it, and packing takes at most 80 cycles.
     - bench run ``workload`` (4x4 tiles back to back at L = N)
   * - S3
     - The read-out deadline of 3T + G cycles is longer than the next round
       when a 6x6 tile is followed by a 4x4 tile.
     - high
     - Deadline fixed at 80 cycles after the round's end for every footprint.
     - bench run ``workload`` (6x6 part followed by the 4x4 part), lane bench
       6x6 round followed by a 4x4 round
   * - S4
     - Balanced clock latency (about 325 ps) exceeds the 284 ps that
       ``rsv_ready`` has after its 578 ps output delay.
     - medium
     - The port budgets count from the mean clock arrival at the registers,
       as the chip's tree balances the macro's insertion delay. The resolve
       port registers must then be clocked within 30 ps of that mean.
     - sign-off clocks and port checks after clock tree synthesis (not built
       yet)
