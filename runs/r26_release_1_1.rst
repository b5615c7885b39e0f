Final stage on extracted timing (r26)
=====================================

What changed since r24
----------------------

Release 1.0 (r24) was signed off at both levels, but its top closed on
figures that sign-off did not reproduce. The ECO stage repaired hold on
parasitics that were partly estimates, since the nets it routed again had
no extraction yet, and it covered the gap with an 8 ps hold allowance
(``ECO_HOLD_MARGIN``). It also decided on the timer's worst-slack record,
which goes stale after ``replace_cell`` (:doc:`r24_readings`). The flow's
final report read the SPEF once for both corners. All changes are in
commit ``824f94a`` and touch only the final stage and its reports. The RTL,
constraints, floorplan and targets are as in r24.

- The ECO stage (``flow/scripts/eco_repair.tcl``) runs in rounds, one
  OpenROAD session each. Each round reads its database's extraction per
  corner, with the constraints read after it, and judges it from timed
  paths at each corner (``find_timing_paths``, which updates the timing
  before it searches). A round first makes threshold swaps, which route
  nothing. If any cell changed, the round writes the database, extracts it
  in a session of its own and judges it again. Where swaps alone do not
  meet, the round sizes, adds hold buffers, routes the changed nets and
  writes ``6_eco_ROUND.odb`` for the next round. A database leaves the
  stage only when its extraction meets. After three routed rounds the stage
  stops with an error.
- The only margin the stage keeps is measured in each session. Sign-off
  times each corner alone and picks the port reference register nearest
  that corner's mean clock arrival. With both corners loaded, the
  constraints pick one register for both. The stage measures that
  register's offset from each corner's own pick and holds the port paths
  to it, in the direction in which it would hide a miss. All other paths
  are held to zero slack. The repair targets stay as they were (setup
  3 ps, hold 3 ps at both levels). The top's 8 ps hold allowance is
  removed.
- Nets routed again are those whose pins changed, those of changed cells
  (a new master, place or orientation), those of cells that abut a changed
  cell in its row, and those the router names when it stops for want of an
  access point (DRT-1231). r24 also routed the nets of every cell within
  1 um of a changed cell.
- Extraction runs in a session of its own (``flow/scripts/extract_spef.tcl``,
  the final report's commands). In a trial on the kit's small example
  design, an extraction made inside the ECO session left five kept nets of
  the next route unconnected (DRT-0206). A second router run in the same
  session found the global routes stale (RSZ-0074). Each round therefore
  starts a new session.
- ``flow/scripts/hold_window.tcl`` reads its setup room from the worst
  timed path to each endpoint.
- The final report reads its SPEF for each corner and the constraints
  after it (``flow/scripts/final_parasitics.tcl``, a hook before the
  stock report). The final timing of each mode and corner is read in a
  session of its own, as sign-off reads it (``flow/scripts/final_timing.tcl``,
  ``build/flow/reports/.../6_timing_MODE_CORNER.rpt``). At the top this
  includes the resolve port's window.

The build
---------

``make -k -j2 signoff FLOW_VARIANT=r26`` from an empty build folder on a
new machine, on commit ``824f94a``, started 00:55:02 UTC, lane on 8
threads and top on 7. The commits made while it ran touched the runs
record, the README, the documents and the picture scripts. Of the files
that the build reads, only the Makefile changed, by a new
``pictures-final`` target (``c3de9b5``) that ``make signoff`` does not run,
and make had read the Makefile when it started.

The lane
--------

The lane's build repeats r24's up to its final stage: the same router
passes (15,404, 2,079 and on to 0 violations) and the same database before
the ECO. Its ECO stage read the database in one round:

.. code-block:: text

   round 0, before the swaps, slow: setup -5.46 MISS hold 27.35 ...
   round 0, before the swaps, fast: setup 363.11 hold 1.20 ...
   round 0, pass 0: 1 setup and 1 hold swaps, setup 12.92 ps, hold 6.44 ps
   round 0, extracted after the swaps, slow: setup 12.92 hold 27.35 ...
   round 0, extracted after the swaps, fast: setup 363.11 hold 6.44 ...
   round 0: extracted timing met after the swaps

These are the same two threshold swaps as in r24, and nothing was routed
again. The stage took 2 min 45 s, 1 min 30 s of it in the extraction
session. The lane's GDS was written at 02:22:56, 1 h 28 min after the
start (r24: 1 h 18 min). Its router took 2 min 50 s longer, and the
ECO's extraction and the four final timing sessions took about 6 min.

The top
-------

The top's router passes before the final stage left 5,001, 768, 472, 14,
1, 1 and 0 violations. Before the ECO, the final report's extraction read
at each corner:

.. code-block:: text

   port reference gen_spine[5].u_stage.round_footprint_out[2]$_DFF_P_/CLK at slow: 0.23 ps from the register nearest the mean
   port reference gen_spine[5].u_stage.round_footprint_out[2]$_DFF_P_/CLK at fast: -0.12 ps from the register nearest the mean
   round 0, before the swaps, slow: setup 14.07 hold -9.00 MISS setup_from_inputs 14.07 hold_from_inputs -9.00 (margin 0.23) MISS ...
   round 0, before the swaps, fast: setup 132.29 hold -14.50 MISS ... hold_from_inputs -4.78 MISS ...

The reference register's offset from each corner's own pick was 0.23 ps
at SS and 0.12 ps at FF (r24's 2.14 ps came from another pick). So the
ports' margin was a quarter of a ps. Round 0 took the two slew drivers
(``place6862`` and ``place6867``, 312.8 and 312.4 ps) to LVT and made 52
hold swaps. Each swap is logged with its endpoint's timed slack before and
after, for example the resolve window's SLVT buffers:

.. code-block:: text

   hold swap: hold_window_4012346 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, u_rsv_port.beat_data[121]$_DFF_P_/D -3.09 -> -2.05 ps
   hold swap: hold_window_4012346 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_rsv_port.beat_data[121]$_DFF_P_/D -2.05 -> -0.17 ps
   hold swap: hold_window_612312 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L, u_rsv_port.beat_data[121]$_DFF_P_/D -0.17 -> 1.17 ps
   hold swap: hold_window_612312 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_rsv_port.beat_data[121]$_DFF_P_/D 1.17 -> 3.57 ps
   round 0, pass 0: 0 setup and 52 hold swaps, setup 14.07 ps, hold -14.50 ps

The worst endpoint stayed at -14.50 ps at FF, since no swap on its path
gained. The swapped database was extracted in its own session and still
missed hold (-9.00 ps at SS, -14.50 ps at FF), so the round went on to
the repair:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   round 0: after the repair, before routing: setup 14.07 ps, hold 3.01 ps
   round 0: cells changed 194; nets routed again 476: pins changed 388, of changed cells 0, of abutting cells 85, marked by the global router 3
   round 0: nets routed again for pin access after the router stopped: 0

The router took 34 min 52 s for the 476 nets, in four passes (535, 221,
208 and 0 violations). r24 routed 9,251 nets for 646 changed cells in
41 min 49 s. The first two passes visit every region, about 14 min each,
so the run time falls less than the net count. Round 1 extracted the
routed database in a session of its own and met. No swap was needed:

.. code-block:: text

   round 1, before the swaps, slow: setup 10.81 hold 3.39 setup_from_inputs 10.81 hold_from_inputs 3.39 (margin 0.20) ...
   round 1, before the swaps, fast: setup 130.95 hold 1.57 setup_from_inputs 130.95 (margin 0.20) hold_from_inputs 1.69 ...
   round 1: extracted timing met

The stage ran from 02:42:32 to 03:22:53 (40 min; r24: 47 min). The worst
hold read +3.01 ps before routing, on the estimate, and +1.57 ps once
extracted, 1.44 ps lower. In r24 the same gap was 7.3 ps, which its 8 ps
allowance covered. The top's GDS was written at 03:31:04, 2 h 36 min after
the start (r24: 2 h 31 min).

The top's sign-off in make, ``signoff run --record -j 8 -D variant=r26 -D
lane_variant=r26 signoff/astc_encoder.toml``, ran from 03:31 to 04:38:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 186 s
   PASS  clocks       10 of 10 items passed, 407 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  drc          3 of 3 items passed, 3798 s
   figures: ... cell_area_um2=4809.1 wire_length_um=4.555e+05 power_mw=171.48 period_ns=0.889 setup_slack_ns=0.011055 hold_slack_ns=0.00157 ...
   SIGNOFF PASS astc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +11.1 ps at SS, at the resolve input ``rsv_kind[0]``
(``u_rsv_port.beat_kind[0]``). Hold is +1.57 ps at FF, on the spine scan
path into ``gen_spine[5].u_stage.data_b[25]``, which was also r24's worst
(+0.75 ps). There are 32,145 placed cells of the top's own (r24: 32,597)
and 752,865 with the lanes, at 70.3% utilization and 6.1% SLVT. The drop
is 1.74% on VDD and 1.63% on VSS with the workload's 171.5 mW. The mean
clock arrival is 605.8 ps at SS, with 58.1 ps of skew. Port skew is
37.3 ps against 44.45, and clock slew 54.3 ps at TT.

The flow's figures beside sign-off's
------------------------------------

The final timing sessions (``6_timing_MODE_CORNER.rpt``) against sign-off's
slack figures of the same database, in ps:

==============  =====  =====  ================  ==========  ========
level           mode   check  corner            flow        sign-off
==============  =====  =====  ================  ==========  ========
astc_lane       func   setup  SS                +12.92      +12.92
astc_lane       func   hold   FF                +8.62       +8.62
astc_lane       func   hold   SS                +27.35      +27.35
astc_lane       shift  setup  SS                +5,714.19   +5,705.63
astc_lane       shift  hold   FF                +11.53      +8.62
astc_lane       shift  hold   SS                +36.40      +27.35
astc_encoder    func   setup  SS                +11.06      +11.06
astc_encoder    func   hold   FF                +1.57       +1.57
astc_encoder    func   hold   SS                +3.24       +3.24
astc_encoder    shift  setup  SS                +5,262.87   +5,255.83
astc_encoder    shift  hold   FF                +1.57       +1.57
astc_encoder    shift  hold   SS                +3.72       +3.24
==============  =====  =====  ================  ==========  ========

In ``func`` the two agree to 0.01 ps at every corner, on both levels. The
stock final report, with the SPEF now read for each corner, reads the top
at setup +10.81 ps and hold +1.57 ps, and the lane at +12.92 and +6.44 ps
(``6_report.json``). Its two-corner reference register costs the top's
setup 0.25 ps. Its hold figure at the lane is lower because the flow
leaves ``scan_en`` free.

In ``shift`` the flow read up to 9 ps more than sign-off. The cause is the
Liberty. Sign-off reads its own copy of the kit's sequential libraries, in
which the clock gates' arcs have no ``when`` condition (the kit's files
give ``(ENA) + (!ENA * SE)`` on 10 arcs of each file). With ``scan_en``
held high, the two read the gated clocks apart. A session on the same
database and script, with ``SLOW_LIB_FILES`` set to sign-off's copies,
gave sign-off's figures to the last digit at both levels:

.. code-block:: text

   astc_lane:    final timing shift slow setup: 5705.63 ps at scan_out[0]
   astc_lane:    final timing shift slow hold: 27.35 ps at u_weights.g_weight[16].code[4]$_DFF_P_/SI
   astc_encoder: final timing shift slow setup: 5255.83 ps at u_reset_pipeline.u_reset_sync.stage_1$_DFF_PN0_/RESETN
   astc_encoder: final timing shift slow hold: 3.24 ps at gen_spine[5].u_stage.tex_index_out[5]$_DFF_P_/SI

The flow keeps the kit's libraries, and the difference stands in shift
only. The session was run through the flow's ``run`` target with
``FLOW_VARIANT=r26d``, a folder of links to r26's final database, SPEF and
SDC, and ``TIMING_MODE=shift CORNERS=slow``.

The resolve window
------------------

Setup and hold from ``rsv_valid``, ``rsv_kind[*]`` and ``rsv_data[*]``
into the resolve port's registers, in ps:

==========================  ==================  ==================  ==================
build                       setup at SS         hold at FF          hold at SS
==========================  ==================  ==================  ==================
r23e (sign-off)             +13.8               not recorded        not recorded
r24 (sign-off)              +3.7                not recorded        not recorded
r26 (flow and sign-off)     +11.06              +1.70               +17.51
==========================  ==================  ==================  ==================

Setup recovered 7.4 ps of r24's loss. This is short of r23e's +13.8 ps
by 2.7 ps. Before the ECO the worst setup, from the inputs, read
+14.07 ps. It fell to +11.06 ps over the ECO's hold repair and routing,
which were not broken down path by path. r24 recorded only the worst hold
of the whole top, so its window's hold figure is not known.

Pictures
--------

.. image:: pictures/astc_encoder_final_r26.png

.. image:: pictures/astc_encoder_west_r26.png

Both were drawn by ``scripts/final_picture.sh`` from r26's final top (18 s,
0.5 GB), as ``make pictures-final`` draws them. In the close-up, some of
the resolve port's registers sit east of the second tile bank.

Post-layout scripts and the end of the build
--------------------------------------------

make's post-layout scripts and the hand-off views followed the top's
sign-off under the top's turn lock:

.. code-block:: text

   scan_shift astc_lane: PASS
   clock_report astc_lane: PASS
   SCAN SHIFT PASS: 24 chains, longest 3989
   scan_shift astc_encoder: PASS
   mode   corner check    slack_ps  endpoint
   func   slow  setup        11.2  u_rsv_port.beat_kind[0]$_DFF_P_/D
   func   slow  hold          3.4  gen_spine[5].u_stage.tex_index_out[5]$_DFF_P_/SI
   func   fast  hold          1.6  gen_spine[5].u_stage.data_b[25]$_DFF_P_/SI
   shift  slow  setup      5256.0  u_reset_pipeline.u_reset_sync.stage_1$_DFF_PN0_/RESETN
   flat_timing: PASS
   insertion slow       6460    585.0    605.8    643.1     58.1
   rsv_      slow        132    -18.1     30.0  u_rsv_port.beat_data[66]$_DFF_P_
   clock_report astc_encoder: PASS

make ended at 05:34:21, 4 h 39 min 19 s after it began, with exit status
0 (``/usr/bin/time``: largest process 20.6 GB). r24 took 4 h 25 min. The
top's scan shift and the hand-off views ran beside the top's release run
(below), and the top's scan shift took about 26 min.

==========================  ======================  =========================
step                        lane                    top
==========================  ======================  =========================
synthesis to placement      11 min 17 s             21 min 12 s
tree                        4 min 17 s              2 min 42 s
global route                9 min 14 s              11 min 7 s
detailed route              51 min 53 s, 19.7 GB    49 min 27 s, 15.1 GB
ECO stage                   2 min 45 s (2 swaps,    40 min (52 swaps, 6 hold
                            one round)              buffers, 476 nets routed
                                                    again in 34 min 52 s,
                                                    two rounds)
fill, final reports,        about 8 min             about 9 min
timing sessions, GDS
sign-off (recorded)         02:23 to 02:36, 6       03:31 to 04:38, 8 cores
                            cores
==========================  ======================  =========================

The steps' times come from their logs (``scripts/stage_times.py``) and, for
the ECO and the timing sessions, from the dates of their logs.

Release runs
------------

The lane's release run, ``signoff run --release -j 6 -D variant=r26
signoff/astc_lane.toml --out build/release/astc_lane`` (the lane's line of
``make release``), ran by hand beside the top's ECO, 03:05 to 03:21
(15 min 23 s, 8.1 GB):

.. code-block:: text

   SIGNOFF PASS astc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``"release": true`` in its report.json. The top's release run, the
top's line of ``make release`` on 6 cores without the turn lock, started at
04:38, right after the recorded run, beside make's post-layout scripts.
Its processes were given an OOM score of 1000, so that a shortage of
memory would stop the release run and not make. Memory came down to 7 GB
free at 04:47.
It ended after 1:29:52 (largest process 15.5 GB):

.. code-block:: text

   SIGNOFF PASS astc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``"release": true`` in its report.json.

What changed from r24
---------------------

==========================================  ==================  ==================
figure                                      r24 (release 1.0)   r26 (release 1.1)
==========================================  ==================  ==================
top setup at SS (sign-off)                  +3.7 ps             +11.1 ps
top hold at FF (sign-off)                   +0.75 ps            +1.57 ps
ECO hold allowance                          8 ps                none (port offset
                                                                0.23 ps)
ECO: threshold swaps, hold buffers          291, 337            52, 6
nets routed again in the ECO                9,251               476
ECO stage                                   47 min              40 min
flow's final report, top hold at FF         -3.46 ps            +1.57 ps
flow's final timing against sign-off        not made            equal in func
top placed cells of its own                 32,597              32,145
lane setup, hold (sign-off)                 +12.9, +8.6 ps      +12.9, +8.6 ps
make signoff                                4 h 25 min          4 h 39 min
==========================================  ==================  ==================

Not checked
-----------

The top's worst hold at FF, +1.57 ps, sits on the spine scan path that
was also r24's worst. The stage closes it on extraction, but no margin
beyond that stands behind it. The resolve window's setup, +11.06 ps, did
not come back to r23e's +13.8 ps, and the loss was not broken down
between the hold repair and the extracted wires. The ECO's router still
makes two passes over the whole top (about 14 min each) for a few hundred
nets, and that was not worked on. The flow's shift-mode figures differ
from sign-off's by the Liberty copy described above. CI was not run on
these commits in this record.
