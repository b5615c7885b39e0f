One build to both verdicts (r24)
================================

What changed since r23
----------------------

r23's build reached GDS at both levels, but its top needed a second ECO
round by hand before sign-off passed, and flat timing missed hold by 4.3 ps
at SS on one input port. Three changes, all committed before this build:

- The top's ECO stage repairs hold to 8 ps (``ECO_HOLD_MARGIN`` in the
  top's flow settings; 3 ps before, which the lane keeps) and keeps a
  database unchanged only with that much hold (``0766595``). In r23 the ECO
  read +3.01 ps after its buffers and sign-off's extraction of the rerouted
  top read -2.1 ps at FF, 5.1 ps less.
- Flat timing counts the port budgets from the top's own registers, as
  sign-off does (``0766595``). Read flat, the lanes' 89,256 registers had
  counted into the clock's mean arrival, and the reference register that
  the constraints pick was a lane's, so flat timing judged the ports
  against other budgets than sign-off. The check and the case it was seen
  to fail on are in the runs record "Project checks on bad inputs".
- The top's sign-off run takes 8 cores, since it runs alone under the
  top's turn lock (``3b87e35``); the Makefile's sign-off runs are recorded
  runs, and its post-layout targets run every script before failing
  (``b0db259``).

The build
---------

``make -k -j2 signoff FLOW_VARIANT=r24`` from an empty build folder on a
new machine, on commit ``3b87e35``, started 12:31:38 UTC, lane on 8
threads and top on 7. The commits made while it ran touched only the runs
record; none changed a file that the build reads.

==========================  ======================  =========================
step                        lane                    top
==========================  ======================  =========================
synthesis to placement      9 min 44 s              18 min 39 s
tree                        3 min 35 s              2 min 19 s
global route                8 min 9 s               10 min 16 s
detailed route              49 min 3 s, 19.7 GB     46 min 38 s, 14.7 GB
ECO stage                   3 min 36 s (2 swaps)    47 min (291 threshold
                                                    swaps, 337 hold buffers,
                                                    9,251 nets routed again
                                                    in 41 min 49 s)
fill, final reports, GDS    3 min 19 s              about 11 min (a final
                                                    report before the ECO
                                                    and one after it)
sign-off (recorded)         13:52 to 14:05, 6       15:03 to 16:03, 8 cores
                            cores
==========================  ======================  =========================

The steps' times come from their logs (``scripts/stage_times.py``); the
ECO stage logs no time of its own and is timed from the dates of its log
and of the step's before it (the top's from 14:09 to 14:56). From the empty folder, the lane's GDS was
written at 13:49 (1 h 18 min), the top's at 15:03 (2 h 31 min), and the
top's sign-off verdict came at 16:03 (3 h 32 min).

The lane
--------

The lane's build repeats r23's exactly: the same router passes (15,404,
2,079, 1,445, 33, 3, 3 and 0 violations), the same two threshold swaps in
the ECO stage (setup -5.46 to +12.92 ps, hold +1.20 to +6.44 ps, nothing
routed again), and the same sign-off figures. Its views passed the derate
check at every corner:

.. code-block:: text

   View fast: earliest arrival at least 0.9387 of latest (scan_out[1]: 261.5 of 278.6 ps); the top's early derate 0.86 over 0.95 covers 0.9053
   View slow: earliest arrival at least 0.9170 of latest (scan_out[1]: 438.1 of 477.8 ps); the top's early derate 0.86 over 0.95 covers 0.9053
   View typ: earliest arrival at least 0.9355 of latest (scan_out[1]: 327.2 of 349.8 ps); the top's early derate 0.86 over 0.95 covers 0.9053

make's post-layout scripts and sign-off run:

.. code-block:: text

   scan_shift astc_lane: PASS
   clock_report astc_lane: PASS
   figures: synth_cells=57712 die_area_um2=14330 core_area_um2=13807 cell_area_um2=8407.4 wire_length_um=2.9862e+05 power_mw=10.434 period_ns=0.889 setup_slack_ns=0.012916 hold_slack_ns=0.008618 timed_endpoints=30172 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +12.9 ps at SS, hold +8.6 ps at FF, 60,060 placed cells at 61.2%,
drop 0.424% with the workload's 10.43 mW, clock skew 40.4 ps, port skew
21.0 ps, mean clock arrival 311.7 ps at SS. The lane's release run,
``signoff run --release -j 6 -D variant=r24 signoff/astc_lane.toml --out
build/release/astc_lane`` (the lane's line of ``make release``), by hand
beside the top's ECO, 14:26 to 14:41:

.. code-block:: text

   SIGNOFF PASS astc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``"release": true`` in its report.json.

The top
-------

At the tree the top took 2,777 hold buffers and 599 at global route, as in
r23; its router's passes left 9,006, 1,147, 675, 16, 1, 1 and 0
violations, and global route read setup +0.36 ps. The ECO stage, on the
routed lane's final views:

.. code-block:: text

   before the ECO: setup 14.072409960261822 ps, hold -14.504009162809437 ps, limit violations 0, drivers over 304 ps of slew 2
   after the slew swaps and 291 timing swaps: setup -1146.8298578871154 ps, hold -14.504009162809437 ps, limit violations 0, drivers over 304 ps of slew 0, SLVT 6.0% of cell area
   [INFO RSZ-0046] Found 642 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 337 hold buffers.
   hold padding round 0: 0 endpoints short of 8 ps, 0 buffers
   worst slack max 7.34
   worst slack min 8.01
   cells changed: 646, cells near them: 6387
   nets routed again: 9251

The two slew swaps took ``place6862`` and ``place6867`` from 312.8 and
312.4 ps to about 250 ps. The 291 hold swaps (against 52 in r23) are the
8 ps margin at work, most of them the resolve inputs' window buffers taken
from SLVT to LVT and RVT. The setup figure after the swaps (-1,147 ps) is
not a path's, as in r23e: the resizer then found no setup violation
(RSZ-0098) and the stage closed at +7.34 ps. Sign-off times setup
afresh; :doc:`r24_readings` traces the figure to the timer's worst-slack
record after the slew swaps. The margin cost setup: +7.34 ps in the ECO's
reading against +14.07 in r23. The 9,251 nets were routed again in five
passes (6,593, 620, 345, 2 and 0 violations). The flow's final report
after it reads setup +2.50 ps and hold -3.46 ps at FF at 13 endpoints
(``u_tile_buffer.gen_bank[1].u_bank.u_macro``, an SRAM input); sign-off
does not see them. :doc:`r24_readings` traces them to the final report's
reading the SPEF once for both corners.

The top's sign-off in make, ``signoff run --record -j 8 -D variant=r24 -D
lane_variant=r24 signoff/astc_encoder.toml``, 15:03 to 16:03:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 115 s
   PASS  clocks       10 of 10 items passed, 222 s
   PASS  drc          3 of 3 items passed, 3634 s
   figures: bench_cycles_per_block_6x6=140 bench_cycles_per_block_4x4=80 synth_cells=24845 die_area_um2=2.6369e+05 core_area_um2=2.5871e+05 cell_area_um2=4836.4 wire_length_um=4.5553e+05 power_mw=171.48 period_ns=0.889 setup_slack_ns=0.003701 hold_slack_ns=0.000746 timed_endpoints=30140 exceptions=6 excepted_endpoints=8 max_delays_ns=10.889
   SIGNOFF PASS astc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +3.7 ps at SS, +89.3 at TT and +131.2 at FF; hold +0.75 ps at FF
(``gen_spine[5].u_stage.data_b[15]`` to ``data_b[25]``, a scan path),
+8.4 ps at TT and +7.0 ps at SS, the same in both modes. 32,597 placed
cells of the top's own (753,317 with the twelve lanes' 60,060 each), 70.3%
utilization, 171.5 mW, drop 1.75% on VDD and 1.63% on VSS, mean clock
arrival 606.2 ps at SS, clock skew 58.5 ps, port skew 37.2 ps against
44.45, clock slew 51.5 ps at TT, drc on 546 windows.

Sign-off read hold 7.3 ps under the ECO's closing reading (+8.01 against
+0.75 ps), more than the 5.1 ps of r23, with more nets routed again
(9,251 against 1,810). The 8 ps margin covered it with 0.75 ps to spare;
it is not a figure with room in it.

Flat timing
-----------

scripts/flat_timing.sh on r24's final top and lane (both netlists and
SPEFs), by hand beside the top's sign-off, 15:13 to 15:40, before make's
own post-layout run:

.. code-block:: text

   mode   corner check    slack_ps  endpoint
   func   slow  setup         4.5  u_rsv_port.beat_data[99]$_DFF_P_/D
   func   slow  hold          7.0  u_select.gen_word[28].word[9]$_DFF_P_/SI
   func   fast  hold          0.7  gen_spine[5].u_stage.data_b[25]$_DFF_P_/SI
   shift  slow  setup      5259.1  u_reset_pipeline.u_reset_sync.stage_1$_DFF_PN0_/RESETN
   shift  slow  hold          7.0  u_select.gen_word[28].word[9]$_DFF_P_/SI
   shift  fast  hold          0.7  gen_spine[5].u_stage.data_b[25]$_DFF_P_/SI
   port reference: func slow reference gen_spine[4].u_stage.error_b[8]$_DFF_P_/CLK (lane registers left out: 89256)
   port reference: func fast reference u_tile_buffer.gen_bank[1].u_queue.gen_entry[3].data[12]$_DFF_P_/CLK (lane registers left out: 89256)
   flat_timing: PASS

The worst hold path at FF is sign-off's own, at the same +0.7 ps; no input
or output port is among the worst. The reference registers are the top's
own, but not the ones sign-off picked (``u_sequencer.next_y[1]`` at SS and
``u_tile_buffer.gen_bank[0].u_queue.gen_entry[3].data[120]`` at FF): flat
timing reads the flow's SPEF and sign-off its own extraction, and the
register nearest the mean differs between them by fractions of a ps.

The top's release run
---------------------

``signoff run --release -j 6 -D variant=r24 -D lane_variant=r24
signoff/astc_encoder.toml --out build/release/astc_encoder`` (the top's
line of ``make release``, without the turn lock), by hand on the databases
that make's recorded run judged, 16:04 to 17:21, beside make's post-layout
scripts and then a CI run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4583 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS astc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``"release": true`` in its report.json and the recorded run's setup
and hold figures (+3.7 and +0.75 ps). Both levels' release runs pass, so
the r24 build of commit ``3b87e35`` is release 1.0.

make's post-layout scripts and views
------------------------------------

After the top's verdict, make ran the top's post-layout scripts and
hand-off views in turn under the top's lock (the top's netlist view from
16:26, between them), and ended at 16:56:32, 4 h 24 min 53 s after it
began, with exit status 0 (``/usr/bin/time``: largest process 20.7 GB, the
lane's router):

.. code-block:: text

   SCAN SHIFT PASS: 24 chains, longest 3989
   scan_shift astc_encoder: PASS
   flat_timing: PASS
   insertion slow       6460    585.0    606.2    643.4     58.5
   insertion fast       6460    355.8    374.3    410.0     54.3
   rsv_      slow        132    -18.2     30.0  u_rsv_port.beat_data[66]$_DFF_P_
   clock_report astc_encoder: PASS

make's flat timing gave the table above, figure for figure. The clock
report's worst port group is the resolve port's, 18.2 ps before the mean
at SS against 30 ps. The hand-off views of both levels (GDS, LEF, Liberty
and SPEF at three corners, netlists with and without supply pins, the SDC
of each mode) are in build/handoff/, and the top's were written from the
final database that sign-off judged.

.. image:: pictures/astc_encoder_final_r24.png
