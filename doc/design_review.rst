Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault that could be shown is listed with its case, the fix
now in the specification, and the test or run that covers it. Rows S1 to S4
come from a second review of the plan. Rows T1 to T14 come from a review of
the spine change (round records east, hand-over and credit west through the
spine stages, select input registers, a reset root per lane pair column),
worked from the requirements and the specification. Where the RTL already
handled a case, the fix names what the RTL does, and the specification now
states it.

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
     - sign-off's clocks and slack checks and the clock report
       (scripts/clock_report.tcl). The resolve port's registers sit within
       18.4 ps of the mean (r14), but 5% variation on about 600 ps of
       insertion takes some 30 ps from each side of the port's window, and
       its hold stays open (r14 sign-off, r16 global route); the tree's leaf
       clusters are now at most 20 um, since long leaf wires along the west
       edge made the window corner-dependent
   * - T1
     - At 4x4 and L = N, tile t+1's first load leaves the sequencer with
       tile t's ``tex_first`` and meets it at lane 0. If the clear wins,
       candidate 0 of tile t+1 is never tried.
     - medium
     - None needed. The sequencer holds loads while a first texel is in its
       generator or macro stage, so the first next-round load reaches every
       lane at least one cycle after ``tex_first``, loads and texels pass the
       same spine stages, and a lane keeps a load that meets ``tex_first``
       as its next descriptor. Specification corrected.
     - lane bench (every third round loaded on the cycle of the previous
       round's ``tex_first``), bench runs ``workload`` and ``rounds``
   * - T2
     - With L = 1 and no result from candidate 0, the tile has no defined
       block, and its winner buffer still holds tile t-2's winner.
     - medium
     - None needed. The select unit hands such a tile over with its buffer
       cleared and error all ones, so the header carries index 0 and error
       0xFFFFFF and the block is descriptor word 0 with zero values. The
       probe cannot cause the case (legal template rows, no abort in a
       first round). Specification corrected.
     - no bench run, the case cannot be reached from the resolve port
   * - T3
     - With ``rsv_ready`` from a flop that clears one edge after the local
       reset, a beat taken on edge 4 after ``rst_n`` falls is lost, and the
       first beat after the release comes on edge 7, past 2 + D + 1.
     - medium
     - None needed. ``rsv_ready`` is registered from the port's unit stage,
       one stage ahead of its local reset, and ``blk_valid`` clears on the
       same stage, so both are low from edge 4 after the fall and
       ``rsv_ready`` is high again at edge 6 after the rise. The interface
       now gives these edges.
     - bench run ``reset`` (``rsv_valid`` high before ``rsv_ready`` rises,
       first beat by edge 6, both ports checked low from edge 6 of the reset)
   * - T4
     - After scan shift a lane without a live descriptor keeps its clock
       gates closed, so its gated flops keep shifted values through the
       reset (unknown in four-state simulation).
     - medium
     - None needed. Only registers written before they are read sit behind
       gates, and valid bits, counters and state registers are on the
       ungated clock with the synchronous reset, so a kept value is never
       read. Specification corrected.
     - four-state run ``tb/xcheck`` from an unknown start. The scan shift
       simulation (``scripts/scan_shift.sh``) has not run on a routed
       netlist yet.
   * - T5
     - ``rst_n`` falls just before an edge and the synchronizer clears at
       once. A near root copy takes edge 1 and a far one edge 2, so entry is
       not on one cycle.
     - low
     - Accepted, since every unit is then in reset together and all leave
       on one edge. The specification states the one-edge entry skew and
       the port edges with it.
     - no bench run (simulation of the RTL has no wire delay, so every copy
       takes the same edge)
   * - T6
     - The plan says no reset flop drives more than about 300 flops, but the
       lane's local stage drives about 7,100 and the winner buffers and
       write queues exceed 300.
     - low
     - None needed. Data registers, the winner buffers and queue entries
       among them, have no reset, so each local stage resets fewer than 100
       flops (about 80 in the lane). Plan restated with that figure.
     - reset fanout in the sign-off electrical checks (not run yet)
   * - T7
     - The plan and the interface disagreed on when the result register is
       written, and the 80-cycle read-out deadline had no stated origin.
     - low
     - Written when ``res_done`` rises with ``res_hit``. The last word must
       be on the lane's pins within 80 cycles of that lane's ``res_done``,
       and in the westmost lane it is there after 32. Specification
       corrected.
     - lane bench read-out checks, bench runs ``workload`` and ``rounds``
   * - T8
     - The sequencer's use of the hand-over notice, the round queue, its
       depth, the round record and the packer's latency were not stated.
     - low
     - Specification now gives the record's fields, the two-entry queue (a
       record queued 8 cycles after its round starts, the result at
       ``3T + 56``), the sequencer's rule (a tile's first round starts only
       while at most one started tile is not handed over) and the packer's
       latency (at most 67 cycles).
     - bench runs ``workload``, ``rounds`` and ``burst``
   * - T9
     - The plan said the select unit registers all it takes from the last
       stage, but the round queue is written straight from it.
     - low
     - Plan corrected. Results and read-out words are registered on
       arrival, and round records go into the queue's flops behind a write
       enable, one hop from the last spine stage.
     - top timing after placement (not run on this RTL yet)
   * - T10
     - What the best-error bus carries during a tile's first round, and how
       tags are given out, was not stated, so a stale value under a matching
       tag could not be ruled out.
     - low
     - Tag t mod 16 from tile 0 after reset. During a tile's first round
       the bus still carries the previous tile's tag (tag 0 with all ones
       after reset), so no first-round candidate can abort. Specification
       corrected.
     - lane bench records with a best error under another tile's tag, bench
       runs ``rounds`` and ``workload``
   * - T11
     - The credit returned "7 cycles after its block word leaves the macro"
       could count from the read or from the data out, one cycle apart.
     - low
     - Counted from the cycle in which the output FIFO issues the macro read
       of the block word. Interface corrected.
     - bench run ``backpressure``
   * - T12
     - The root and unit stages carry the reset about 890 um in two cycles,
       while the budget table allows 149 um a cycle.
     - low
     - Budget row added for the reset root and unit stages, about 450 um a
       hop.
     - top timing after placement (not run on this RTL yet)
   * - T13
     - After scan shift ``blk_valid`` can be high with shifted data until
       the reset takes effect.
     - low
     - Interface states that the outputs are undefined until the reset acts
       and that the back end holds ``rsv_valid`` low and ignores the block
       port through edge 4 of the reset.
     - scan shift simulation followed by a reset (``scripts/scan_shift.sh``,
       not run on a routed netlist yet)
   * - T14
     - A 6x6 frame is 427 x 240 = 102,480 blocks (12.8 ms), not 102,400,
       and 12 x 58,000 + 20,000 is about 716,000 cells, not 745,000.
     - low
     - Plan corrected. The 745,000 was the placed total of the runs record
       (12 x 59,912 + 25,540).
     - ``cycles_per_block_6x6`` figure of the ``workload`` run (140)
