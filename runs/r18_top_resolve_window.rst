Top: the ground drop, the resolve window and a tree of port branches (r18)
==========================================================================

This record covers the top's drop analysis on r16's routed database with
the bump feed points moved (commit ``bb295a6``), and the top's flow again
from r16's placement with a branch of the clock tree for the port
registers and SLVT hold padding (flow variant ``r18``, commit ``ae61cbf``
on, with the routed lane ``r16n``'s views from the tree step on).

The ground drop
---------------

r16's sign-off run read 3.51% of drop on ``VSS`` and 1.64% on ``VDD``,
with the same straps, vias and bump pattern on both rails. The solver's
own current file (``build/signoff/astc_encoder/ir/VSS.current.csv``) showed
where: the largest currents on ``VSS`` ran along M9, 6.04 mA over the 9.5
um between the top of each ground bump's feed points and the next M8 ground
strap above it (2.4 ohm of M9), while on ``VDD`` the largest M9 current was
2.97 mA over 0.5 um. The M8 to M9 vias carried 299 mA in all on ``VDD`` and
350 mA on ``VSS``, and on ``VSS`` the vias 9.5 um above the bumps carried
more than the ones beside them.

The bump rows were placed by the grid alone: a supply row every 50 um from
12.5 um, a ground row halfway between. Each supply pad (16 um) covered an
M8 supply strap. Each ground pad ended 0.34 um short of the M8 ground strap
below it, and in the solver's network the M9 node over that strap's vias
had no segment to the first feed point (the current file lists none), so
each ground bump fed M8 only through the strap 9.5 um above.

scripts/bump_sources.tcl now moves a row whose pads miss every M8 strap of
their rail by the least distance that puts one 2 um inside the pad: the
ground rows move down 2.34 um, the supply rows stay. On r16's routed top,
with only the drop check run (``signoff run --only ir -j 4 -D variant=r16
-D lane_variant=r16n``, 1,063 s):

.. code-block:: text

   pass drop/VDD: 1.6446 % (at most 2.5), 11.5 mV at u_probe.u_shortlist.g_bank[0].u_bank.u_macro (97.672, 124.464)
   pass drop/VSS: 1.7053 % (at most 2.5), 11.9 mV at u_tile_buffer.gen_bank[0].u_queue.gen_entry[2].u_gate.u_icg_pad_1 (44.172, 163.62)

The pending row for the top's drop is removed.

The resolve window
------------------

The resolve inputs' budgets count from the mean clock arrival at the
registers, through a reference pin (the register nearest the mean), and
no common clock path is credited against a reference pin: the hold check
at FF sets the reference's early arrival against the capture register's
late one, and the setup check at SS the reverse. On r18's tree, at the
reference pin and at ``beat_data[72]`` (placement's estimate):

=============================================  ========  ========
arrival at the clock pin (ps)                  early     late
=============================================  ========  ========
reference, SS                                  553.8     638.7
``beat_data[72]``, SS                          560.5     645.1
reference, FF                                  335.9     384.7
``beat_data[72]``, FF                          346.1     396.1
=============================================  ========  ========

Early and late lie 14% of the insertion delay apart at each corner. With
the 578 ps input delay, the 27 and 8 ps uncertainties and the flop's setup
and hold times, this path's data had to take at least 75.6 ps at FF and at
most 191.7 ps at SS. The resizer pads with BUFx2 in RVT, which took 2.47
ps at SS for each ps at FF on these paths, so a path padded to meet hold
comes within a few ps of its setup limit: the resizer stopped at -6.9 ps
of hold with 23.9 ps of setup left (RSZ-0064), one buffer short, and one
buffer more would have failed setup by 4.5 ps. Every ps by which the
capture register is late at FF costs 2.47 ps of that window, so registers
spread over several leaves of a column's tree, 40 ps apart at SS on r16c,
left it closed.

Two changes, each judged at the tree step on r18:

- flow/scripts/top_cts_pre.tcl gives the registers behind the resolve and
  block ports a branch of their own in each column, which
  flow/scripts/top_clock_balance.tcl pads like the others. The resolve
  registers' leaves then came within -2 to +17 ps of the mean at SS
  (+2 to +15 at FF).
- flow/scripts/hold_window.tcl pads the endpoints that the resizer leaves
  short with BUFx2 in SLVT (about 1.85 ps at SS for each ps at FF), after
  making each single-load RVT or LVT BUFx2 on their shortest paths SLVT,
  while their setup slack keeps 30 ps, after the tree, after global
  route's repair and in the ECO (HOLD_WINDOW_REPAIR in the top's config).

The tree step took five tries, each read before the next:

======  ==========================================================  ============================
try     what it showed                                               fix
======  ==========================================================  ============================
1       14 port registers found of 132: the database's names         names from the database
        escape brackets
2       13 resolve registers given a leaf buffer each, 35 ps late:   a buffer counts only if it
        their leaf also drove the tree builder's dummy load          drives a net
3       scan_out_stage_4 shared a leaf with a resolve register 53    scan ports' registers stay
        um away, 54 ps after the mean                                in the column's tree
4       hold -6.9 ps at 122 resolve inputs, setup +23.9 (RSZ-0064)   SLVT padding
5       SLVT padding without parasitics estimated again: setup -5    estimate before each round
        ps at 7 endpoints
======  ==========================================================  ============================

After the fifth, the tree step's own estimate met both: setup +0.26 ps
(``beat_data[99]``) and hold +0.94 ps (an SRAM's write data), with 635
buffers made SLVT and 376 SLVT buffers added (2,297 RVT hold buffers from
the resizer before them). The step took 5 min on 8 threads at 1.4 GB.

Global route, detailed route and the ECO
----------------------------------------

``do-route`` on 12 threads, from r18's tree:

- Global route: no overflow (510,461 um of wire). The flow's repair there
  removed 56 buffers and resized 379 cells for setup (269 of them
  threshold swaps), inserted 3 hold buffers and stopped at RSZ-0064; the
  SLVT padding then made 41 buffers SLVT and added 27. In a session of its
  own, global route's estimate put the reference pin's late arrival at
  752.4 ps at SS, against 638.7 ps in placement's fitted estimate after the
  tree, and read setup -6.45 ps at ``beat_data[92]`` with hold met at every
  resolve input. Only the clock wires of placement's estimate are fitted to
  extraction (flow/scripts/layer_rc.tcl); global route's per-layer
  estimate of the clock is not, and the repair there acted on it.
- Detailed route: 8,414, 896, 518, 7, 1, 1 and 0 violations, in 1 h 30 min
  44 s at 17.9 GB (r16: 1 h 50 min in r14 on 11 threads).

The final stage's ECO read the extracted SPEF once for each corner:
setup +17.0 ps and hold -9.9 ps at 84 endpoints before it. The resizer's
hold repair inserted one buffer and brought hold to +3.0 ps (its margin),
with setup +10.85 ps; the SLVT padding and the endpoint padding found
nothing short. 81 cells changed, and with the 1,963 cells within 1 um of
them 3,083 nets were routed again.
The router cleared them in 4,412, 474, 327 and then 6, 2, 2 and 0
violations; the ECO stage took about 1 h 38 min with its routing.

What was not run
----------------

The final report, the GDS and a sign-off run of every check but drc, lvs
and the benches (``signoff run --only design,size,...,exceptions -D
variant=r18 -D lane_variant=r16n``) were started on r18's ECO database, and
were cut off with their machine before any check had reported. r18's
databases went with it, so r18 has no extracted or sign-off figures: the
figures above are the flow's own. The clean build that follows (r19) takes
r18's scripts from a new synthesis of both levels.
