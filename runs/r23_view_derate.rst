The lane views' early derate, and a clean build of both levels (r23)
===================================================================

Why flat timing read the lane's outputs 9 ps earlier than the top did
---------------------------------------------------------------------

r21e's top passed hold at FF through the lane's timing views, while flat
timing (scripts/flat_timing.sh, both final netlists and SPEFs) missed it by
5.0 ps on ``gen_lanes[10].u_lane/res_error[14]`` to
``gen_spine[5].u_stage.error_a[14]``. The same path was timed both ways on
r21e's final top with the flow's SPEF at FF, in OpenSTA sessions of their
own (the top's functional constraints, propagated clock), once with the
lane as its fast view and once flat:

.. code-block:: text

   through the view                               flat
   clk_lanes_5/Y                  177.9           clk_lanes_5/Y                     177.4
   gen_lanes[10].u_lane/clk       192.6           .../delaybuf_47_clk/A             194.0
   .../res_error[14] (astc_lane)  410.9 (218.3)   .../output167/Y                   401.7
   error_a[14]/D                  433.5           error_a[14]/D                     424.8
   slack                           +3.7                                              -5.0

The clock reaches the lane alike; the lane's clock-to-output differs by
9.2 ps. The lane alone at FF (its routed database and SPEF, the view
writer's session with the derates removed, ``report_checks`` to the port)
gives the reason:

.. code-block:: text

   res_error[14], min path: register clock pin 155.7, QN falls, output rises at 217.4 ps
   res_error[14], max path: register clock pin 164.4, QN rises, output falls at 231.2 ps
   view's cell_fall at 2.88 and 5.76 fF: 229.5 and 232.9 ps

``write_timing_model`` keeps one delay an arc, that of the latest path,
and leaves the constraints' derates out (the view written with them
removed is byte for byte r21's). The earliest path uses the other edge
through the register and the lane's own tree, and is 13.8 ps shorter. The
top then applied its common early derate (0.95) to the latest delay, so
every hold check from a lane output read its launch about 10 ps late. Over
all 69 outputs of r21's routed lane, the earliest arrival is at least
0.9388 of the latest at FF, 0.9352 at TT and 0.9169 at SS, the worst on
``scan_out[1]`` at each corner.

The fix: the top's constraints (both modes) give the lane's views an early
cell derate of 0.86, which covers 0.905 of the latest arrival (0.86 over
0.95) at every corner; one figure serves all corners because the flow
loads two at once. Read flat, the lanes have no view and keep the common
derate. On r21e with r21's views, the path above reads -10.1 ps through the
derated view, 5 ps under flat timing's -5.0: the margin left at FF (about
3% of the arc) and the clock's 54 ps slew at the lane's pin, which the
view, written with an ideal clock, does not see. The script that writes
the routed lane's views now measures every output and stops where the
derate would not cover it; with a stand-in derate of 0.92 it stops (runs
record "Project checks on bad inputs").

The first build with the fix (r22) stopped 11 minutes in, at the placed
lane's slow view: with an ideal clock its earliest arrival was 0.7978 of
the latest (``dump_data[1]``, 644.1 of 807.3 ps). Only the routed lane's
views are now held to the derate (``793abef``); the placed and tree views
print the figure and are kept.

The build
---------

``make -k -j2 signoff FLOW_VARIANT=r23`` from an empty build folder, on
commit ``793abef``, started 05:31:37 UTC, lane on 8 threads and top on 7.
Nothing committed while it ran touched a file that it reads, apart from
the Makefile's sign-off command (below).

==========================  ======================  =========================
step                        lane                    top
==========================  ======================  =========================
synthesis to placement      11 min 58 s             24 min 14 s
tree                        5 min 0 s               3 min 12 s
global route                10 min 14 s             13 min 23 s
detailed route              58 min 3 s, 19.7 GB     56 min 21 s, 14.5 GB
ECO stage                   4 min 43 s (2 swaps)    51 min (199 hold
                                                    buffers, 1,810 nets
                                                    routed again)
fill, final report, GDS     4 min 17 s              7 min 4 s
==========================  ======================  =========================

The steps' times come from their logs (``scripts/stage_times.py``); the
ECO stage logs no time of its own and is timed from the dates of its log
and the fill step's before it. From
the empty folder, the lane's GDS was written at 07:06 and the top's at
08:21 (2 h 50 min).

make's two sign-off runs stopped at once:

.. code-block:: text

   signoff run --record --release -j 6 -D variant=r23 signoff/astc_lane.toml --out build/signoff/astc_lane
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   make: *** [Makefile:91: signoff-lane] Error 2

A release run compares its figures with the record, so it can't write the
record itself. The Makefile's sign-off runs are recorded runs again, and
``make release`` runs the release runs on the judged databases
(``49b4980``). Since the top's sign-off waits for the lane's in make, make
went on without it (``-k``) through the rest: both levels' post-layout
scripts and hand-off views. The two recorded sign-off runs were then
started by hand, with the command the Makefile now gives, on the
databases that make had built: the lane's at 07:21, and the top's at
08:22, holding the top's turn lock from before its GDS was written, so
that it came first.

The lane
--------

The lane's flow repeats r21's up to its router (scan reorder, 1,332 hold
buffers at the tree, 186 at global route, 401,331 um of global-route
wire, slack +19.36 ps at global route). Its router's passes left 15,404,
2,079, 1,445, 33, 3, 3 and 0 violations. The ECO stage met both checks
with two threshold swaps, as in r21 (setup -5.46 to +12.92 ps, hold +1.20
to +6.44 ps), so nothing was routed again. The routed lane's views passed
the derate check at every corner:

.. code-block:: text

   View fast: earliest arrival at least 0.9387 of latest (scan_out[1]: 261.5 of 278.6 ps); the top's early derate 0.86 over 0.95 covers 0.9053
   View slow: earliest arrival at least 0.9170 of latest (scan_out[1]: 438.1 of 477.8 ps); the top's early derate 0.86 over 0.95 covers 0.9053
   View typ: earliest arrival at least 0.9355 of latest (scan_out[1]: 327.2 of 349.8 ps); the top's early derate 0.86 over 0.95 covers 0.9053

Its post-layout scripts pass in make:

.. code-block:: text

   SCAN SHIFT PASS: 2 chains, longest 3719
   scan_shift astc_lane: PASS
   clock_report astc_lane: PASS

Sign-off, ``signoff run --record -j 6 -D variant=r23
signoff/astc_lane.toml``, 07:21 to 07:37:

.. code-block:: text

   figures: synth_cells=57712 die_area_um2=14330 core_area_um2=13807 cell_area_um2=8407.4 wire_length_um=2.9862e+05 power_mw=10.434 period_ns=0.889 setup_slack_ns=0.012916 hold_slack_ns=0.008618 timed_endpoints=30172 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +12.9 ps at SS and hold +8.6 ps at FF in both modes, 60,060 placed
cells at 61.2%, drop 0.424% with the workload's 10.43 mW, clock skew 40.4
ps and port skew 21.0 ps, drc and lvs passing.

The lane's release run, ``signoff run --release -j 6 -D variant=r23
signoff/astc_lane.toml --out build/release/astc_lane`` (the command of
``make release``), 07:57 to 08:12, on the same databases:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS astc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its report.json says ``"release": true``.

The top
-------

At the tree the top took 2,777 hold buffers (r21: 2,721) and 599 at global
route (r21: 271), where the derate put the lanes' outputs' hold checks
about 10 ps earlier; its router's passes left 9,006, 1,147, 675, 16, 1, 1
and 0 violations. The ECO stage found 198 endpoints short of hold on the
final views, -14.50 ps at worst, nearly all from lane outputs into spine
stages 1 to 5, made 2 slew swaps and 52 hold swaps, and added 199 hold
buffers (4,210 instances named ``hold*`` in the routed database, 4,409 in
the final one; the resizer's closing line reads "Inserted 6 hold buffers",
its table's running count having started again after 152). It read setup
+14.07 ps and hold +3.01 ps, and routed 1,810 nets again, clean after five
passes.

The top's sign-off, ``signoff run --record -j 6 -D variant=r23 -D
lane_variant=r23 signoff/astc_encoder.toml``, started at 08:22. Its slack
check failed at 223 s:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 223 s
           fail hold/func/FF: -0.002148 ns (at least 0), scan_in[17] to u_select.gen_word[24].word[10]$_DFF_P_/SI; 3 of 14913 endpoints miss, by 0.004552 ns in all
           fail hold/shift/FF: -0.002148 ns (at least 0), scan_in[17] to u_select.gen_word[24].word[10]$_DFF_P_/SI; 3 of 14913 endpoints miss, by 0.004552 ns in all

The other two endpoints are scan paths inside the selector
(``u_select.gen_word[6].word[31]`` to ``gen_word[25].word[29]``, -1.6 ps,
and ``gen_word[23].word[31]`` to ``gen_word[12].word[26]``, -0.8 ps). The
ECO had read all three at +3 ps or more before it routed its buffers'
nets; the extraction after routing took 5 ps from them, as it took 0.4 ps
of slew in r21. No lane output is among them. The run was stopped at 31
minutes, with 26 checks passed and drc still running, to make a second ECO
round (r23e, below) on the routed database.

Flat timing on r23
------------------

scripts/flat_timing.sh on r23's final top and lane (both netlists and
SPEFs), by hand beside the sign-off run, 08:24 to 08:52:

.. code-block:: text

   func slow setup 12.9 gen_lanes[0].u_lane/u_axis.row_magnitude[29]$_SDFF_PP0_/D
   func slow hold -5.4 gen_spine[5].u_stage.tex_index_out[5]$_DFF_P_/SI
   func fast hold -3.8 u_select.gen_word[24].word[10]$_DFF_P_/SI
   shift slow hold -5.4 gen_spine[5].u_stage.tex_index_out[5]$_DFF_P_/SI
   shift fast hold -3.8 u_select.gen_word[24].word[10]$_DFF_P_/SI
   flat_timing: FAIL

No path from a lane output is among the five worst at either corner: the
derate moved them into the top's own repair. At FF, flat timing now reads
the same three endpoints that sign-off failed, the selector's two scan
paths at the same -1.6 and -0.8 ps. The input paths read worse flat than in
sign-off (-3.8 against -2.1 ps at ``scan_in[17]``, and -5.4 and -4.3 ps at
``scan_in[16]`` and ``scan_in[15]`` at SS, where sign-off passes) because
the constraints' port delays refer to the register nearest the mean clock
arrival, and with the lanes read flat that register is a lane's
(``gen_lanes[0].u_lane/u_error.texel_3[17]`` at FF, 346.5 ps; at SS one in
lane 2 behind a clock gate, 550.0 ps), where sign-off and the hand-off
constraints take one of the top's own. Flat timing's input and output
checks therefore judge other budgets than the macro's; reading the
hand-off constraints, which name the reference register, would make them
the same. That change has not been made.

A second ECO round (r23e)
-------------------------

The ECO stage, the final report and the GDS again, by hand on a copy of
r23's final top (variant ``r23e``, with r23's lane; the script is r21e's
with the names changed), from 08:53. Reading the extraction of the routed
top, the stage found the three endpoints of the sign-off run and more:

.. code-block:: text

   before the ECO: setup 10.65192383002659 ps, hold -3.369554648777042 ps, limit violations 0, drivers over 304 ps of slew 0
   hold swap: input216 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_select.gen_word[24].word[10]$_DFF_P_/SI -3.37 -> -0.92 ps
   after the slew swaps and 29 timing swaps: setup -1150.0791476262693 ps, hold -1.6337486984152867 ps, limit violations 0, drivers over 304 ps of slew 0, SLVT 6.1% of cell area
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   worst slack max 10.65
   worst slack min 3.02
   nets routed again: 627

The setup figure after the swaps (-1150 ps) is not a path's: the worst
setup slack read +10.65 ps before the swaps, no setup swap was made, the
resizer found no setup violation, and the stage's closing reading is again
+10.65 ps. It was not traced further; sign-off times setup afresh. The 627
nets were routed again in seven passes (1,696, 247, 182, 3, 1, 1 and 0
violations); the stage ended at 09:34, 41 minutes after it began.

r23e's top sign-off, ``signoff run --record -j 9 -D variant=r23e -D
lane_variant=r23 signoff/astc_encoder.toml``, started at 09:41 with the
make stopped (its remaining steps repeated the hand runs) and nothing else
running for its first 12 minutes; the machine's memory in use peaked at
36.7 GB at 09:48. By 10:31 it had printed 26 passing checks and no
failing one, drc still running:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 326 s
   PASS  macros       15 of 15 items passed, 405 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 1137 s

Its timing reports give setup +13.8 ps at SS (``rsv_kind[0]`` into the
resolve port) and hold +1.9 ps at FF (``gen_spine[5].u_stage.data_b[15]``
to ``data_b[25]``, a scan path), +6.9 ps at TT and +4.5 ps at SS, in both
modes. The run ended at 10:33, after these lines were first written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3133 s
   SIGNOFF PASS astc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with 32,168 placed cells of the top's own, 70.3% utilization, 171.5 mW,
drop 1.74% (VDD) and 1.63% (VSS), clock slew 51.3 ps and port skew 36.7
ps (its report.json).

On r23e, by hand beside the sign-off from 09:53: flat timing,

.. code-block:: text

   func slow setup 12.9 gen_lanes[11].u_lane/u_axis.row_magnitude[29]$_SDFF_PP0_/D
   func slow hold -4.3 gen_spine[4].u_stage.data_b[16]$_DFF_P_/SI
   func fast hold 1.9 gen_spine[5].u_stage.data_b[25]$_DFF_P_/SI
   flat_timing: FAIL

where the one failing path at SS starts at ``scan_in[15]`` (the next is
+1.7 ps) and the worst at FF is sign-off's own worst, at the same +1.9 ps;
and the top's clock report, ``clock_report astc_encoder: PASS``. The top's
scan shift on r23e was started after them and had not ended; it passed on
r23 in make. The top's hand-off views were written by make from r23, not
from r23e.

.. image:: pictures/astc_encoder_final_r23e.png

What was not run
----------------

- The top's release run.
- One uninterrupted ``make signoff`` ending in both verdicts: r23's
  sign-off runs were run by hand after make's refusal, and the top needed a
  second ECO round by hand.
- Flat timing reading the hand-off constraints' reference registers.
- doc/signoff.rst was not regenerated; it still gives r21 and r21e.
