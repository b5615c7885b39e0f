r34: a clean build whose ECO is accepted in sessions timed as sign-off times
============================================================================

``make -k -j2 signoff FLOW_VARIANT=r34`` from an empty build folder on a new
machine, started at 18:37:26 UTC on commit ``39a05d7``, with the changes of
commit ``4b4d20b`` in the working tree before either level's final stage
began. Of the files the build reads, ``4b4d20b`` changes only the
final-stage scripts and adds ``ECO_SIGNOFF_SESSIONS`` to the top's
configuration, which no stage before the final one reads, so the run is a
build of ``4b4d20b``. Lane on 8 threads, top on 7.

A clean ``make signoff`` of ``39a05d7`` failed the top's hold at FF by
0.012 ps in ``func`` and in ``shift``, on ``rsv_data[111]`` into
``u_rsv_port.beat_data[111]``. Commit ``4b4d20b`` makes the final-stage
ECO accept a database only once sessions timed as sign-off times, one mode
and corner each (``flow/scripts/final_timing.tcl``), read 1 ps of setup
and hold slack.

The lane
--------

The lane repeated r33 to the last digit and was signed off inside make:
SIGNOFF PASS, 27 checks (power 8.427 mW, setup +9.29 ps at SS, hold
+9.37 ps at FF, drop 0.357%). Its final stage met in its first round, in
the ECO's own session, which for the lane is the only judgement, as
``ECO_SIGNOFF_SESSIONS`` is set for the top alone. Scan shift (2 chains,
longest 3,726) and the clock report passed.

The top's final stage
---------------------

Up to the end of round 0 the build runs what ``39a05d7`` runs: the
sessions are reached only where the ECO's own session meets, and round 0's
did not (hold -34.53 ps at SS and -30.36 ps at FF on the final report's
extraction). Round 0 made 237 threshold swaps, then changed 606 cells
(36 of them pads for the 508 endpoints short on extraction) and routed
1,679 nets again. Round 1, before its swaps, in the ECO's own session and
then in the four sessions:

.. code-block:: text

   round 1, before the swaps, fast: setup 124.41 hold 0.32 setup_from_inputs 124.41 (margin 0.31) hold_from_inputs 0.32 ...
   round 1, before the swaps, session func fast: setup 123.47 at u_rsv_port.beat_data[124]$_DFF_P_/D hold -0.01 at u_rsv_port.beat_data[111]$_DFF_P_/D MISS
   round 1, before the swaps, session shift fast: setup 5552.24 at u_reset_pipeline.u_reset_sync.reset_n_sync$_DFF_PN0_/RESETN hold -1.51 at u_rsv_port.beat_data[111]$_DFF_P_/D MISS
   round 1, before the swaps: 78 endpoints under 3 ps of hold in the sessions

The ECO's own session met here (hold +0.32 ps against a reference margin
of 0.31 ps), so the stage as it was at ``39a05d7`` would have written this
database. The ``func`` session reads -0.01 ps at the endpoint at which
that commit's sign-off failed by 0.012 ps. The ``shift`` session reads the
resolve registers about 1.8 ps lower than the ECO's own session.

The round's swaps (3 by the ECO's own margin, then 79 for the sessions'
78 endpoints, each until it had gained what the sessions lacked of 3 ps)
raised ``beat_data[111]`` from +0.32 to +5.98 ps in the ECO's session. The
database extracted after the swaps read +0.58 ps at
``gen_spine[5].u_stage.error_b[8]`` in the ECO's session and in the
sessions, under the sessions' 1 ps, so the round repaired and routed
46 nets again (14 cells changed). Round 2 met in all five:

.. code-block:: text

   round 2, before the swaps, slow: setup 4.40 hold 5.56 ...
   round 2, before the swaps, fast: setup 124.40 hold 3.04 ... hold_from_inputs 4.52 ...
   round 2, before the swaps, session func slow: setup 4.40 at gen_spine[3].u_stage.result_error_out[10]$_DFF_P_/D hold 5.56 at gen_spine[0].u_stage.hit_b$_DFF_P_/D
   round 2, before the swaps, session func fast: setup 124.32 at u_rsv_port.beat_data[124]$_DFF_P_/D hold 3.04 at gen_spine[5].u_stage.hit_b$_DFF_P_/D
   round 2, before the swaps, session shift slow: setup 5265.60 at u_reset_pipeline.u_reset_sync.reset_n_sync$_DFF_PN0_/RESETN hold 5.56 at gen_spine[0].u_stage.hit_b$_DFF_P_/D
   round 2, before the swaps, session shift fast: setup 5551.85 at u_reset_pipeline.u_reset_sync.reset_n_sync$_DFF_PN0_/RESETN hold 2.25 at u_rsv_port.beat_data[115]$_DFF_P_/D
   round 2: extracted timing met

The ECO's rounds ran from about 20:43 to 22:39:17 (round 0 1 h 20 min,
round 1 35 min, round 2 1 min); each set of four sessions took about 45 s
side by side. The final report and the final timing sessions read the figures of
round 2, and the top's GDS was written at 22:47, 4 h 10 min after the
start.

.. image:: pictures/astc_encoder_final_r34.png
   :alt: The top after its final stage in r34

The top's sign-off
------------------

The top's sign-off in make, ``signoff run --record -j 8 -D variant=r34 -D
lane_variant=r34 signoff/astc_encoder.toml``, ran from 22:47 to 23:40:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 126 s
   PASS  clocks       10 of 10 items passed, 328 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  drc          3 of 3 items passed, 3199 s
   figures: ... cell_area_um2=4843 wire_length_um=4.5902e+05 power_mw=147.54 period_ns=0.889 setup_slack_ns=0.004403 hold_slack_ns=0.003045 ...
   SIGNOFF PASS astc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's slack, in ps, beside the final stage's sessions on the same
database:

==========  =====  ======  ========================  ========
mode        check  corner  flow (final timing)       sign-off
==========  =====  ======  ========================  ========
func        setup  SS      +4.40                     +4.40
func        hold   FF      +3.04                     +3.05
func        hold   SS      +5.56                     +5.56
shift       hold   FF      +2.25                     +3.05
shift       hold   SS      +5.56                     +5.56
==========  =====  ======  ========================  ========

Setup and hold at TT are +82.5 and +6.58 ps. Clock slew is 51.2 ps at TT
(limit 60; r33: 70.8), port skew 38.3 ps at SS (limit 44.45; r33: 46.7),
the mean clock arrival 641.5 ps at SS with 71.3 ps of skew. Power is
147.5 mW with the workload, drop 1.62%, 32,437 placed cells of the top's
own and 4,843 um2 of cell area at 70.3% utilization. The recorded run
wrote its figures into ``runs/signoff.csv``, with the lane's, which equal
r33's.

make's post-layout scripts
---------------------------

- Scan shift passed at both levels: the lane's 2 chains (longest 3,726
  flops) and the top's 24 (longest 3,996).
- The clock reports passed. At the top, the port registers lie within
  24.0 ps of the mean at SS (``blk_``, limit 30; ``rsv_`` 23.3 ps early),
  and ``scan_out_stage_5`` 38.3 ps early (no limit in the report).
- Flat timing of the assembled macro passed: setup +4.4 ps at SS at
  ``gen_spine[3].u_stage.result_error_out[10]``, hold +3.1 ps at FF at
  ``u_out_fifo.u_macro.u_macro/addr_in[4]`` and +8.3 ps at SS, in both
  modes, with every net annotated.
- The hand-off views of both levels were written (``build/handoff/``).

The build ran from 18:37:26 to about 00:31 UTC (5 h 54 min); make's log
shows no failed target. The release runs of release 1.2 were not made.

Seen and left alone
-------------------

- Setup at SS is +4.40 ps at ``gen_spine[3].u_stage.result_error_out[10]``
  from the top's tree on, against r33's +21.7 ps in sign-off; the top's
  tree step changed between the two builds (commit ``f85a85f``).
- The flow's ``shift`` sessions read the resolve registers' hold at FF up
  to 2.8 ps lower than its ``func`` sessions (``beat_data[115]``: +2.25
  against +5.01 ps), where sign-off read the failing database alike in both
  modes. Acceptance in the sessions is therefore stricter than sign-off in
  ``shift``; the cause was not looked into.
