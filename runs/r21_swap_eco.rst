Threshold swaps in the final stage, in a clean build of both levels (r21)
=========================================================================

``make -k -j2 signoff FLOW_VARIANT=r21`` from an empty build folder, on
commit ``f15f518``, started 23:50 UTC, lane on 8 threads and top on 7, on a
new machine of the same kind (15 cores, 47 GB), which ran each step in
about half of r20's time. Three commits went in while it ran, each before
the step that reads it:

- ``2ac8567`` and ``fe8eec3``, the final stage's ECO (below), committed
  before either level was routed;
- ``fc061ca``, the tree step reads the constraints again after the port
  registers' padding, committed before the top's tree step (00:26) and
  after the lane's (00:03).

``74c7675`` gives the top's sign-off run 12 cores in place of 8; this run's
make had read 8.

The lane repeats r20
--------------------

Up to its router the lane is r20's lane step for step: the same scan
reorder (links across leaves 2,737 to 369 and 2,234 to 368 in the two
chains), 1,300 hold buffers from the tree's repair, and at global route
401,234 um of wire, setup +19.88 ps and hold +14.93 ps after 192 hold
buffers. Its router's first two passes left the same 15,135 and 2,021
violations as r20's.

The reordered chains flushed
----------------------------

r20 reordered the scan chains by clock leaf after the tree, and no chain
had been flushed since. The project's scan shift simulation
(scripts/scan_shift.sh, which traces each chain from the netlist and
shifts a pattern through it) was run on a netlist written from r21's lane
tree database (``4_cts.odb``, after the reorder and the tree's hold
repair):

.. code-block:: text

   chain  0:  3719 flops, inverting (top 3719)
   chain  1:  3719 flops, inverting (top 3719)
   Chains: 2, scan flops: 7438, chained: 7438
   chain  0: length  3719, inverting, 0 mismatches
   chain  1: length  3719, inverting, 0 mismatches
   SCAN SHIFT PASS: 2 chains, longest 3719

The same script runs on the final netlists in ``make signoff``.

The final stage's ECO
---------------------

r20's lane ECO met setup with one threshold swap but needed six hold
buffers, and routing their nets again took a pass over the whole lane (39
minutes, 533 violations left, 470 after the second pass). ASAP7's three
threshold flavours of a cell share its layout but for the implant layers,
so a swap between them keeps every routed wire.

flow/scripts/eco_vt_swap.tcl now runs first in the ECO stage. For each
endpoint short of its 3 ps margin, it walks the worst path back from the
endpoint and swaps a data-path cell (never a register, clock gate or
clock-network cell) to the next slower flavour for hold or the next faster
one for setup, the slowest cells first for setup. A swap stands only where
the endpoint gains and the other check keeps 3 ps on every path through the
cell, and no swap to SLVT is made at 24% of the cell area in SLVT. The
swaps go through replace_cell outside the global router's incremental mode,
so no net is marked for routing (r16's swaps inside it lost seven nets'
wires). When both checks meet after two rounds of setup and hold swaps and
no connected net is without a wire, the database is written as it is and
nothing is routed; otherwise the swaps stand and the resizer's repair goes
on from them as before.

On r21's placed lane, with placement's estimate and margins set above the
worst slacks to give it work, one setup swap (an XOR2x2 from RVT to LVT)
took the worst setup endpoint from -1.64 to +16.08 ps, and 39 hold swaps
(input buffers from LVT to RVT, about 1 to 2 ps each) ran in 2 s.

The ECO also read the constraints before the extracted parasitics. The
constraints pick the port budgets' reference register as they are read,
the one whose clock arrival lies nearest the mean at every corner, so
that order picked it on a clock without wires. The ECO now reads the
parasitics first (``fe8eec3``).

The top's tree
--------------

The tree step read the constraints, and with them picked the reference
register, before the port registers' padding moved the mean arrival
(flow/scripts/cts_repair.tcl); it now reads them again after the padding.
The top's tree, built with it: 2,721 hold buffers (r20: 2,744), and the
SLVT window repair made 486 buffers SLVT and added 260. The reorder kept
each chain's ends as in r20.

At global route the top read setup +0.36 ps and hold -2.51 ps at
``rsv_data[50]`` to ``u_rsv_port.beat_data[50]`` after the resizer's 271
hold buffers and the window repair's 68 (r20: -8.48 ps at
``beat_data[125]``), with 515,815 um of wire.

Lane routing
------------

``do-route`` from the lane's tree, 8 threads, beside the top's router on 7:

.. code-block:: text

   pass   violations   wall
   0      15,135       0:12:07
   1       2,021       0:16:29
   2       1,499       0:12:48
   3          23       0:07:42
   4           0       0:00:58
   5_2_route step      0:53:19    peak 19.5 GB (r20: 2 h 9 min 43 s on the earlier machine)

298,427 um of routed wire. The passes left the same violations as r20's,
each in 40 to 45% of its time, so the lane's layout is r20's and its
picture is r20's (runs record r20).

Lane final stage
----------------

The ECO stage read the extracted parasitics for each corner, then the
constraints:

.. code-block:: text

   before the ECO: setup -5.6484817049556275 ps, hold 0.3647637761981193 ps, limit violations 0
   setup swap: _089824_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L, u_axis.multiplier[131]$_DFF_P_/D -5.65 -> 13.05 ps
   hold swap: input77 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_partition.product_high[31]$_DFFE_PP_/SE 0.36 -> 5.76 ps
   after 2 threshold swaps: setup 12.575274205572539 ps, hold 5.384054335008932 ps, SLVT 14.8% of cell area
   connected nets without a wire after the swaps: 0
   timing met by threshold swaps: no net is routed again

The setup miss is r20's, on the same path. The scan enable pin that r20's
ECO read at -4.29 ps read +0.36 ps here: scan_en is an input port, so its
hold check counts from the reference register, which the constraints now
pick on the extracted clock. The stage took 46 s, where r20's was still
routing after 80 minutes; the whole final stage (fill and final report,
ECO, final report again, GDS) ran from 01:10 to 01:18, and the three
timing views from 01:18 to 01:19.

Lane sign-off
-------------

``signoff run --record -j 6 -D variant=r21 signoff/astc_lane.toml`` (from
``make signoff``, beside the top's final stage), 01:21 to 01:37:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  clocks       10 of 10 items passed, 285 s
   PASS  routing      6 of 6 items passed, 415 s
   PASS  gatesim      8 of 8 items passed, 456 s
   PASS  power        3 of 3 items passed, 502 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  rtl          6 of 6 items passed, 907 s
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane is signed off from a clean build for the first time: the same 27
checks as r16n, with no ECO routing. Setup binds at SS on
``u_axis.step[13]`` to ``u_axis.multiplicand[127]`` (+12.575 ps) and hold
at FF on the input ``tex_footprint[2]`` (+5.388 ps), which the ECO stage
had read as +12.58 and +5.384 ps: with the parasitics read before the
constraints and once for each corner, its figures equal sign-off's.

=====================================  ==============  ==============
figure (sign-off)                      r16n            r21
=====================================  ==============  ==============
setup, SS                              +2.9 ps         +12.6 ps
hold, FF                               +8.4 ps         +5.4 ps
placed cells                           64,702          60,034
cell area                              8,744 um2       8,405 um2
utilization                            63.7%           61.2%
power (workload, TT)                   10.49 mW        10.43 mW
IR drop                                0.451%          0.425%
clock skew (sign-off)                  77.1 ps         41.3 ps
port skew (sign-off)                                   21.3 ps
routed wire                            302,504 um      298,428 um
=====================================  ==============  ==============

The mutants check passed with three survivors named in its notes, the same
three that the earlier lane runs named (survivors 19, 29 and 101).

Lane post-layout scripts
------------------------

Both ran in ``make signoff`` on the final netlist and SPEF and passed:

.. code-block:: text

   SCAN SHIFT PASS: 2 chains, longest 3719
   scan_shift astc_lane: PASS
   insertion corner registers   min_ps  mean_ps   max_ps  skew_ps
   insertion slow       7438    293.8    312.8    335.1     41.3
   insertion fast       7438    165.8    178.5    201.3     35.5
   clock_report astc_lane: PASS

Every port group's registers lie within 21.3 ps of the mean (worst: the
``tex_`` registers at FF), against the plan's 30 ps; r16's lane tree had them
at 34.8 ps, before flow/scripts/port_clock_balance.tcl.

Top routing
-----------

``do-route`` from the top's tree, 7 threads, beside the lane's router:

.. code-block:: text

   pass   violations   wall
   0       8,669       0:14:26
   1       1,128       0:17:38
   2         673       0:06:23
   3          21       0:04:02
   4           0       0:02:55
   5_2_route step      0:48:04    peak 14.8 GB (r20: 2 h 9 min on the earlier machine)

455,456 um of routed wire.

Top final stage
---------------

The top's ECO read the routed lane's views (``LANE_VIEW_STAGE=6_final``)
and the top's extraction for each corner:

.. code-block:: text

   before the ECO: setup 10.262790658340572 ps, hold -12.43710694960585 ps, limit violations 1
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   hold window round 0: 3 endpoints short of 3 ps, 0 buffers
   cells changed: 167, cells near them: 2061
   nets routed again: 2933

The one slew violation sent it past the threshold swaps (which at this
commit ran only with no limit violation) to the resizer: repair_design
mended the net, and 54 hold buffers took hold to +1.88 ps with setup
+6.40 ps before routing. The router cleared the 2,933 nets in 2,956, 346,
244, 1 and 0 violations (15, 15, 4, 3 and 0.5 min); the ECO stage took
41 min in all. The flow's final report, which reads the SPEF once, gave
setup +5.99 ps and hold -3.89 ps at ``rsv_data[97]``.

The top's sign-off run, stopped for memory
------------------------------------------

``signoff run --record -j 8 -D variant=r21 -D lane_variant=r21
signoff/astc_encoder.toml`` started at 02:23 beside the top's scan shift
simulation (vvp, 5 GB). At 02:31 the kernel killed the run's own process
for memory (python3 at 14 GB of resident memory, with its checks' tools
beside it on the 47 GB machine), and make recorded signoff-top as killed.
What had reported by then:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 46 s
   PASS  bench        14 of 14 items passed, 116 s
   FAIL  electrical   11 of 13 items passed, 134 s
           fail slew/func/SS: 1 pins over; worst place6867/Y 0.3203 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place6867/Y 0.3203 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 135 s
           fail pending/*: nothing fails under the pending row astc_encoder:slack: remove the row
   PASS  power        3 of 3 items passed, 212 s
   FAIL  clocks       10 of 11 items passed, 361 s
           fail pending/*: nothing fails under the pending row astc_encoder:clocks: remove the row
   PASS  gatesim      22 of 22 items passed, 362 s
   PASS  coverage     26 of 26 items passed, 382 s

Setup and hold now pass at the top at every corner in both modes, the
resolve inputs' window among them, and so do the clock checks (clock slew,
port skew): both pending rows are removed. The flow's final report read
-3.89 ps of hold because it reads one SPEF for both corners; the ECO stage,
which reads it for each, had +1.88 ps. The one miss is slew at
``place6867/Y``, 0.3 ps over the library's 320 ps, where the flow's
extraction read 308.4 ps.

The top's scan shift simulation, which ran beside it on the same final
netlists, passed on the reordered chains:

.. code-block:: text

   Chains: 24, scan flops: 95714, chained: 95714
   SCAN SHIFT PASS: 24 chains, longest 3989
   reset: rsv_ready = 0, blk_valid = 0, 4 cycles after release
   scan_shift astc_encoder: PASS

A second ECO round (r21e)
-------------------------

The ECO stage now keeps slew 5% under the library's limit: the drivers of
nets whose standard-cell pins exceed 304 ps take faster flavours first,
and the resizer's repair_design, where swaps fall short, has a 5% slew
margin (``da82305``). Run by hand on a copy of r21's final top (variant
``r21e``: the ECO stage, the final report and the GDS, with r21's lane):

.. code-block:: text

   before the ECO: setup 6.726841333082955 ps, hold 0.4543587746433734 ps, limit violations 1, drivers over 304 ps of slew 2
   slew swap: place6867 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L, 424.1 -> 378.4 ps
   slew swap: place6867 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, 378.4 -> 353.4 ps
   slew swap: place6869 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L, 413.5 -> 368.1 ps
   slew swap: place6869 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, 368.1 -> 343.2 ps
   after the slew swaps and 0 timing swaps: setup 6.726841333082955 ps, hold 0.4543587746433734 ps, limit violations 0, drivers over 304 ps of slew 0, SLVT 6.3% of cell area
   connected nets without a wire after the swaps: 0
   timing met by threshold swaps: no net is routed again

The slews in the swap lines are the worst on each net and include a lane
input, which the lane's view judges; the count that decides ("drivers over
304 ps") takes the standard-cell pins alone, and fell to 0 after the first
swap of each. The swap loop now judges a net by its standard-cell pins too
(``a7415d9``), so the second swap of each buffer would not be made.

The r21e final report, from its own extraction, read setup +6.73 ps.

Top sign-off (r21e)
-------------------

``signoff run --record -j 6 -D variant=r21e -D lane_variant=r21
signoff/astc_encoder.toml``, 02:51 to 04:12, by hand with nothing else
running but the top's clock report and flat timing (below); the machine's
memory in use peaked at 39.6 GB at 02:57, in the checks' first minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  clocks       10 of 10 items passed, 466 s
   PASS  gatesim      22 of 22 items passed, 572 s
   PASS  macros       15 of 15 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 725 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  routing      6 of 6 items passed, 933 s
   PASS  rtl          7 of 7 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 4850 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS astc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off by the sign-off command for the first time, on r21's
lane.

=====================================  ====================  =====================
figure (sign-off)                      r16                   r21e
=====================================  ====================  =====================
setup, SS                              met                   +5.5 ps (``rsv_data[99]``)
hold, FF                               -14.1 ps, 46 missed   +0.45 ps (lane 11 to spine 5)
hold, TT                               -4.5 ps               +6.3 ps
hold, SS                               -2.4 ps               +7.3 ps
slew, SS                                                     303.6 ps (``place6862/Y``), limit 320
clock slew, TT                         97.7 ps               51.8 ps, limit 60
port skew, SS                          47.3 ps               41.8 ps, limit 44.45
IR drop VDD / VSS                      1.64% / 3.51%         1.74% / 1.63%, limit 2.5%
power (workload, TT)                   172 mW                171.4 mW (157.0 in the SRAMs)
top's own cells                        40,860 without fill   31,356 placed (sign-off's count)
utilization                            -                     70.3%
SLVT, cell area                        5.4%                  6.3% (the ECO stage's count)
routed wire                            450,971 um            455,507 um
drc windows                            546                   546 (4,850 s)
=====================================  ====================  =====================

With twelve lanes of 60,034 placed cells, the macro holds 751,764 placed
cells. doc/signoff.rst is generated from these two runs (``make summary
LANE_RUN=r21 TOP_RUN=r21e``).

Top post-layout scripts
-----------------------

The clock report, run by hand on r21e (make had stopped the top's
post-layout recipe at flat timing):

.. code-block:: text

   insertion corner registers   min_ps  mean_ps   max_ps  skew_ps
   insertion slow       6460    586.8    607.1    648.9     62.1
   insertion fast       6460    356.0    374.8    415.0     58.9
   rsv_      slow        132    -18.7     30.0  u_rsv_port.beat_data[66]$_DFF_P_
   clock_report astc_encoder: PASS

Every port group lies within 18.7 ps of the mean (r16: resolve registers
47.3 ps before it), so the clock report's pending row is removed.

Flat timing (scripts/flat_timing.sh, both final netlists and SPEFs), on r21
in ``make signoff`` and again by hand on r21e, gave the same figures:

.. code-block:: text

   func   slow  setup        13.1  gen_lanes[5].u_lane/u_axis.multiplier[131]$_DFF_P_/D
   func   slow  hold         -0.4  gen_spine[4].u_stage.data_b[8]$_DFF_P_/D
   func   fast  hold         -5.0  gen_spine[5].u_stage.error_a[14]$_DFF_P_/D
   flat_timing: FAIL

The five worst hold paths at FF all run from a lane's output register into
a spine stage (``gen_lanes[10].u_lane/res_error[14]`` to
``gen_spine[5].u_stage.error_a[14]`` at -5.0 ps, then -4.6, -4.2, -3.7 and
-3.6 ps). Through the lane's timing views the top's sign-off reads these
paths at +0.45 ps or more, so flat timing reads them at least 5 ps worse,
as ``signoff help closing`` notes for ASAP7 blocks (4 to 6 ps worse flat than alone). The top keeps 3
ps of hold margin in its ECO and 5 ps at global route over the lane's
views; the paths from lane outputs need about 8. r16's flat misses (-15.1
ps at a resolve input, -6.5 ps on a scan path into spine stage 5) are not
among the five worst. The row under flat_timing in signoff/pending now
gives these figures.

In the flat path at FF the launching lane's clock runs 166 ps inside the
lane (from ``clk_lanes_5/Y`` at 177.4 ps to the register's clock pin at
344.1 ps), all under the constraints' 5% early derate, before 57.6 ps
through the register, an inverter and the lane's output buffer. The
lane's fast timing view was not compared with this path, so whether its
clock-to-output arc carries that derate, and so accounts for the 5 ps, is
not known yet.

Time of the build
-----------------

From the empty build folder at 23:50 to the top's sign-off verdict at
04:12, counting the 20 minutes between the killed run and the second ECO
round:

.. code-block:: text

   23:50  make -k -j2 signoff FLOW_VARIANT=r21
   00:17  lane at global route (27 min); 00:37 top at global route
   01:10  lane routed (53 min); 01:19 lane's GDS and views
   01:21  lane sign-off, 01:37 SIGNOFF PASS (16 min on 6 cores)
   01:26  top routed (48 min); 01:36 to 02:17 top ECO with routing
   02:23  top sign-off, killed for memory at 02:31
   02:42  second ECO round (r21e), 2 swaps, final report and GDS by 02:50
   02:51  top sign-off, 04:12 SIGNOFF PASS (81 min on 6 cores, drc 4,850 s)

Without the killed run and with the slew margin in the first ECO, the same
build would reach both verdicts in about 4 h; the top's ECO with its
routing (41 min) and its sign-off (81 min) are the longest parts after the
routers.

.. code-block:: text

   level          run    step                        wall  peak GB
   astc_lane      r21    1_2_yosys                0:02:37      0.6
   astc_lane      r21    3_3_place_gp             0:03:35      1.5
   astc_lane      r21    4_1_cts                  0:04:35      1.7
   astc_lane      r21    5_1_grt                  0:09:31      2.4
   astc_lane      r21    5_2_route                0:53:19     19.5
   astc_lane      r21    6_report                 0:03:14      2.4
   astc_lane      r21    total                    1:23:18     19.5
   astc_encoder   r21    1_2_yosys                0:00:32      0.5
   astc_encoder   r21    3_3_place_gp             0:15:40      2.2
   astc_encoder   r21    4_1_cts                  0:03:02      1.4
   astc_encoder   r21    5_1_grt                  0:08:17      3.0
   astc_encoder   r21    5_2_route                0:48:04     14.8
   astc_encoder   r21    6_report                 0:05:23      4.2
   astc_encoder   r21    total                    1:27:19     14.8

(``scripts/stage_times.py``; the ECO stages run through the flow's generic
``run`` target, which does not time them.)

.. image:: pictures/astc_encoder_final_r21.png

What was not run
----------------

- ``make signoff`` wrote the top's hand-off views from r21's final
  database, before the second ECO round. ``make top-handoff
  FLOW_VARIANT=r21e LANE_VARIANT=r21`` then wrote them again from r21e
  (04:16 to 04:18; its GDS is r21e's byte for byte). No check reads them
  beyond their own writing.
- ``make signoff`` itself did not end in two verdicts: its top sign-off was
  killed, and the second ECO round, the top's sign-off, clock report and
  flat timing on r21e were run by hand. The Makefile now keeps the top's
  sign-off to 6 cores and lets the top's sign-off, post-layout scripts and
  hand-off views take turns under a lock (``8595839``), which no run has
  used yet.
- The tree step's reading of the constraints after the port registers'
  padding (``fc061ca``) reached the top's tree in this run but not the
  lane's.
