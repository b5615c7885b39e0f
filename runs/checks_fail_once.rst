Project checks on bad inputs
============================

Every check that the project writes itself was run on an input made bad on
purpose, to see it fail, and where that was cheap, on the same input as
built, to see it pass. The lane inputs are the results of r10 and the top
inputs those of r14. The bad inputs are made by the files in
``tests/cases/checks`` from copies, written to a scratch folder outside the
checkout (``$SCRATCH`` below), so the flow's results are unchanged. The
scripts are those of commit ``22a00cf`` with the two fixes described below.
Some failing runs were made when these scripts were first written, but on
earlier databases and with versions of the scripts that have changed since,
so every run here was made again.

Two checks passed a bad input. The floorplan check skipped the database's
top routing layer when none was set, and the clock report timed a tree
whose nets were missing from its SPEF as if they had no wire. Both now
fail.

=====================  ======================================  =================  =================
check                  bad input                               bad input          as built
=====================  ======================================  =================  =================
floorplan, lane        SLVT share, pin side, open chain,       4 FAIL, exit 2     12 PASS, exit 0
                       no routing layer limit
floorplan, lane        flow settings (M7, 50%)                 2 FAIL, exit 2
floorplan, lane        database missing                        ORD-0007, exit 2
floorplan, top         lane orientation, cell in a channel,    3 FAIL, exit 2     17 PASS, exit 0
                       tile bank orientation
scan shift, lane       chain cut at one flop                   trace FAIL,        PASS, exit 0
                                                               exit 1
scan shift, lane       scan enable low at one flop             26 mismatches,     PASS, exit 0
                                                               exit 1
four-state             ``blk_valid`` without reset             1,191 errors,      PASS, exit 0
                                                               exit 1
clock report, lane     port register behind four buffers       ``res_`` 95.6 ps,  ``res_`` 22.7 ps,
                                                               exit 1             exit 1
clock report, top      827 clock nets missing from the SPEF    827 nets, exit 1   PASS, exit 0
flat timing            three nets missing from the lane SPEF   36 drivers,        FAIL on slack,
                                                               exit 1             exit 1 (r14)
flat timing            a one-minute time-out                   time-out, exit 1
lane views' derate     the top's early derate on the lane's    0.9388 under       0.9169 over
                       views taken as 0.92 (fast view, r21)    0.9684, exit 2     0.9053, exit 0
flat timing's port     the top's constraints without the       helper sourced     dry run reaches
reference              line that sources the clock arrival     0 times, exit 1    its table (r24
                       helper (r24's synthesized netlists)                        netlists)
=====================  ======================================  =================  =================

The exit status of 2 is make's, around OpenROAD's 1.

Floorplan and scan targets
--------------------------

The lane's placed database got four faults: 30% SLVT cells instead of
18.8% (logic cells swapped to their SL twins in database order),
``res_done`` moved to the north edge, the scan input of the ``res_done``
flop left open, and the database's top routing layer cleared:

.. code-block:: text

   FAULT_INPUT=build/flow/results/asap7/astc_lane/r10/3_place.odb FAULT_OUTPUT=$SCRATCH/lane_floorplan_faults.odb \
       openroad -exit -no_init tests/cases/checks/lane_floorplan_faults.tcl
   CHECK_DB=$SCRATCH/lane_floorplan_faults.odb make check-lane-floorplan FLOW_VARIANT=r10 NUM_CORES=4

.. code-block:: text

   PASS routing_layers: MAX_ROUTING_LAYER M6, target M6
   FAIL routing_layers: database sets no top routing layer
   FAIL slvt_share: 16897 of 56324 cells, 30.0%, at most 25%
   FAIL pins: *: 194 pins, 1 off the south edge res_done
     chain 1 ends on fork or dead end (0 scan loads)
   FAIL chains: 2 chains of 3726 902 flops from scan_in to scan_out, 4628 of 7452 flops on them
   Error: check_floorplan.tcl, 428 4 floorplan targets missed
   make: *** [flow/flow.mk:109: check-lane-floorplan] Error 2

Before the fix the same database gave three failures, and no line at all
for the database's routing layer, because the script judged that item only
when a layer was set. A placed database without the limit, for example
after the flow's routing layer settings were lost, would then pass the
item. It now fails:

==========================================  ==========  =========
item                                        before      after
==========================================  ==========  =========
routing layer of the database               no line     FAIL
slvt_share, pins, chains                    FAIL        FAIL
targets missed                              3           4
exit status                                 2           2
==========================================  ==========  =========

The same check with wrong flow settings
(``make check-lane-floorplan FLOW_VARIANT=r10 MAX_ROUTING_LAYER=M7 LANE_UTILIZATION=50``)
fails on both:

.. code-block:: text

   FAIL routing_layers: MAX_ROUTING_LAYER M7, target M6
   FAIL utilization: starting 57.9% of the scan-inserted cells, target 50%
   Error: check_floorplan.tcl, 428 2 floorplan targets missed

With ``CHECK_DB`` naming a database that does not exist, it stops at
``[ERROR ORD-0007] ... does not exist.`` with exit status 2. The r10 lane
as built passes all 12 items in 6 s, before and after the fix, with
``PASS slvt_share: 10586 of 56324 cells, 18.8%, at most 25%``.

The lane has no lane rows, channels or SRAMs, so those items were checked
on the top's placed database (r14, 8 s a run). The south lane
``gen_lanes[1]`` was turned to R0, a buffer was moved into the first north
channel, and tile bank 0 was turned from MY to R0
(``top_floorplan_faults.tcl``, then
``make check-top-floorplan FLOW_VARIANT=r14 LANE_VARIANT=r10`` with
``CHECK_DB``):

.. code-block:: text

   FAIL macro_orientation: 12 lanes, 6 north in R0 and 5 south in MX, pins facing the spine {gen_lanes\[1\].u_lane R0}
   FAIL keepouts: 9 channels of 3.966 4.014 um, at most 12, each under a hard blockage {place6851 in the channel at x 149.106}
   FAIL macro_orientation: 5 SRAMs upright in the spine, tile banks facing each other: no
   Error: check_floorplan.tcl, 428 3 floorplan targets missed

Note that the turned lane drops out of the south row, so only 9 channels
are measured. The orientation item is the one that reports that lane. The
r14 top as built passes all 17 items.

Scan shift
----------

Two edits of the r10 lane's final netlist were made with ``sed -f`` from
``tests/cases/checks``, each run as
``FLOW_VARIANT=r10 scripts/scan_shift.sh astc_lane $SCRATCH/NAME.v``.

With the scan input of the ``res_done`` flop left open
(``lane_scan_cut.sed``), the chain trace stops after 5 s, before any
simulation:

.. code-block:: text

   chain  0:  3726 flops, true (top 3726)
   ERROR: chain 1 net _000697_ reaches 0 chain sinks after 902 flops:
   Chains: 2, scan flops: 7452, chained: 3726
   ERROR: chain trace failed, see .../build/scan_shift/astc_lane/trace.log
   scan_shift astc_lane: FAIL

With the same flop's scan enable tied low (``lane_scan_enable_low.sed``)
the chain is intact, so the trace passes. The flop then loads its
functional input during shift, and the simulation finds it in 6 min:

.. code-block:: text

   Chains: 2, scan flops: 7452, chained: 7452
   FAIL: chain 1 cycle 3727: scan_out = x, expected 1 (stream bit 1)
   FAIL: chain 1 cycle 3729: scan_out = x, expected 0 (stream bit 3)
   chain  1: length  3726, true, 26 mismatches
   SCAN SHIFT FAIL: 26 errors
   ERROR: mismatches in the simulation
   scan_shift astc_lane: FAIL

Only 26 of the stream's bits come out wrong, all within the walking one
and the alternating bits, because the functional input is low while the
zeros pass. Both runs exit with 1. The r10 netlist as built passes in
1 min 55 s (``SCAN SHIFT PASS: 2 chains, longest 3726``, exit 0).

Four-state simulation
---------------------

A copy of ``rtl/`` had the reset of ``blk_valid`` and of the output
buffer's spare word taken out of ``out_fifo.v``
(``out_fifo_valid_unreset.sed``), and ran as
``bash tb/xcheck/run.sh $SCRATCH/rtl``. ``blk_valid`` stays unknown from
the start and no block leaves:

.. code-block:: text

   XCHECK FAIL: cycle 1198: rsv_ready 1 blk_valid x blk_last 0
   XCHECK FAIL: 0 of 8 block beats in 1200 cycles
   XCHECK FAIL: 1191 errors

It exits with 1 after 50 s. ``make xcheck`` on the RTL as built prints
``XCHECK PASS: 1199 cycles, 8 block beats`` and exits with 0.

Clock report
------------

The r10 lane's final database had four BUFx2 cells put in series ahead of
the clock pin of the ``res_done`` register
(``lane_late_port_register.tcl``). The lane as built already fails this
check on its ``tex_`` and ``cand_`` registers (listed in pending since
r12), so both runs exit with 1, and the edit shows in the ``res_`` rows.
Both runs use parasitics estimated from placement, because the new nets
are not in r10's SPEF:

.. code-block:: text

   CLOCK_DESIGN=astc_lane FLOW_VARIANT=r10 CLOCK_ODB=$SCRATCH/lane_late_port_register.odb \
       openroad -exit -no_init -threads 2 scripts/clock_report.tcl

.. code-block:: text

   ERROR: res_ registers at slow: res_done$_SDFF_PN0_ is 95.6 ps from the mean
   ERROR: res_ registers at fast: res_done$_SDFF_PN0_ is 59.7 ps from the mean
   insertion slow       7452    315.5    344.2    439.9    124.4
   res_      slow         35     95.6     30.0  res_done$_SDFF_PN0_
   clock_report astc_lane: FAIL

=======================  ============  ===============
figure (ps)              as built      four buffers
=======================  ============  ===============
slow, max insertion      382.8         439.9
slow, skew               67.4          124.4
``res_``, slow           22.7          95.6
``res_``, fast           19.9          59.7
ERROR lines              4             6
=======================  ============  ===============

The script did not look at how much of the tree its SPEF annotates. To
try that, the parasitics of 827 clock nets (every net whose name starts
with ``clk``) were left out of the top's SPEF from sign-off's extraction
(``SS.spef``) with ``spef_drop_nets.awk``:

.. code-block:: text

   awk -v nets="$(awk '/^\*[0-9]+ clk/ {print $2}' SS.spef)" -f tests/cases/checks/spef_drop_nets.awk \
       SS.spef > $SCRATCH/top_no_clock.spef
   CLOCK_DESIGN=astc_encoder FLOW_VARIANT=r14 LANE_VARIANT=r10 CLOCK_ODB=build/flow/results/asap7/astc_encoder/r14/6_final.odb \
       CLOCK_SPEF=$SCRATCH/top_no_clock.spef openroad -exit -no_init -threads 2 scripts/clock_report.tcl

The r14 top then passed, with its insertion delay a third short, because
every tree net was timed with no wire:

.. code-block:: text

   insertion slow       6468    384.9    409.6    441.0     56.1
   clock_report astc_encoder: PASS

The script now lists the unannotated drivers after reading the SPEF and
stops when one of them drives a net of the tree (the clock port, or the
output of a buffer, inverter or clock gate in its fanout that has a load).
Drivers without a load, such as the tree's dummy loads and tie cells, are
left out. Note that the annotation report escapes the brackets in names
and ``get_full_name`` does not, so the names are compared without
backslashes. The top's runs before and after the fix are below.

=========================================  ============================  ==================
top SPEF                                   before                        after
=========================================  ============================  ==================
sign-off's extraction                      PASS, 601.9 ps mean at SS     PASS, same figures
the same, 827 clock nets left out          PASS, 409.6 ps mean at SS     FAIL, 827 nets
=========================================  ============================  ==================

.. code-block:: text

   ERROR: 827 clock tree nets have no parasitics in .../top_no_clock.spef, see .../build/clock_report/astc_encoder.annotation.rpt
   clock_report astc_encoder: FAIL

On the lane the check stops the four-buffer database read with r10's SPEF
(``5 clock tree nets have no parasitics``: the four new nets and the leaf
that lost its register), and the lane as built with its SPEF gives the same
figures as before the fix.

The new check also finds that the flow's own ``6_final.spef`` of r14 does
not match r14's ``6_final.odb``. The database was written again after the
extraction, with its trunk nets renamed (``clk_column_0`` is now
``clk_column_0_net``), so 303 tree nets have no parasitics. Before the fix
the report on that pair failed for the wrong reason (``blk_`` registers
42.1 ps early, at a mean insertion of 475.2 ps), and now it stops on the
303 nets. This is the pair that ``make signoff-top`` reads. The figures in
r14 come from sign-off's extraction, which matches the database.

Flat timing
-----------

Flat timing has no lane form, so it was run on the top, with the r14 and
r10 final netlists, the top's parasitics from sign-off's extraction as in
r14, and the r10 lane's SPEF with the parasitics of three nets left out
(``_008658_``, ``_008340_`` and ``net9763``):

.. code-block:: text

   awk -v nets="_008658_ _008340_ net9763" -f tests/cases/checks/spef_drop_nets.awk \
       build/flow/results/asap7/astc_lane/r10/6_final.spef > $SCRATCH/lane_short.spef
   scripts/flat_timing.sh TOP_NETLIST LANE_NETLIST TOP_SPEF $SCRATCH/lane_short.spef

Each of the four sessions found the three drivers unannotated in all 12
lane copies, besides r14's three slack misses, and the run ended after
56 min with exit status 1:

.. code-block:: text

   ERROR: func slow setup slack -26.1 ps at gen_lanes[0].u_lane/u_error.grid_weight_4[0][34]$_DFF_P_/D
   ERROR: func slow: 36 unannotated drivers, see .../build/flat_timing/annotation.func.slow.rpt
   ERROR: shift fast: 36 unannotated drivers, see .../build/flat_timing/annotation.shift.fast.rpt
   ERROR: 7 errors
   flat_timing: FAIL

The 6,648 drivers without a load (tie cells and the tree's dummy loads) are
counted apart, as on r14, so the count of 36 is exactly the edit. The same
inputs with ``FLAT_TIMING_TIMEOUT=1`` stop in the first session:

.. code-block:: text

   ERROR: func slow timed out after 1 minutes
   flat_timing: FAIL

with exit status 1. On complete parasitics the check is r14's run, which
fails on slack alone (-26.1 ps of setup in the lane and -15.1 ps of hold at
FF). That run was not repeated.

Lane views' derate
------------------

The script that writes each of the lane's timing views
(``flow/scripts/write_views.tcl``, commit ``47d6a45``) measures every
output's earliest and latest arrival, with the derates removed, and stops
where the early derate that the top's constraints give the views (0.86,
over the common 0.95) would not cover the gap. It was run on a copy of
r21's routed lane (``6_final.odb`` and its SPEF, with the abstract) in a
scratch results folder, once for each corner as built, and once for the
fast corner with ``VIEW_EARLY_DERATE=0.92`` standing in for the
constraints' figure:

.. code-block:: text

   View fast: earliest arrival at least 0.9388 of latest (scan_out[1]: 259.9 of 276.8 ps); the top's early derate 0.92 over 0.95 covers 0.9684
   Error: write_views.tcl, 192 view fast: output scan_out[1] arrives at 0.9388 of its latest arrival, under the 0.9684 that the top's early derate on the views covers
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

The failing run deletes the view it wrote, so that make writes it again.
As built, the three corners gave 0.9388 (fast), 0.9352 (typ) and 0.9169
(slow), all on ``scan_out[1]``, against the 0.9053 that the derate covers,
and exit 0; the fast view came out byte for byte equal to r21's. The
branch for a missing derate line in the top's constraints was not run.

Flat timing's port reference
----------------------------

Flat timing (``scripts/flat_timing.tcl``, commit ``0766595``) reads the
top's constraints from a copy in which, right after the line that sources
sign-off's clock arrival helper, the registers inside the lanes are left
out of the clock's sinks, so that the port budgets count from the top's
own register nearest the mean arrival, as in sign-off. It stops where the
constraints source the helper other than once, and, with parasitics, where
no reference register was chosen or no lane register was left out. A
scratch copy of the checkout with that line taken out of
``constraints/astc_encoder.func.sdc``, given r24's two synthesized
netlists for a dry run without parasitics, stopped in its first session
after 9 s:

.. code-block:: text

   ERROR: .../constraints/astc_encoder.func.sdc sources the clock arrival helper 0 times, not once
   ERROR: func slow session exited with 1, see .../build/flat_timing/func.slow.log
   flat_timing: FAIL

with exit status 1. The same dry run with the constraints as committed
went through all four sessions to its table (2 min 42 s) and ended in the
dry run's own FAIL. The dry run has ideal clocks, so the reference and the
lane registers left out are only judged on extracted netlists, in the
build's post-layout run; the branch for no lane register left out was not
run on a bad input.

ECO's sessions timed as sign-off times
---------------------------------------

With ``ECO_SIGNOFF_SESSIONS`` set, the final-stage ECO
(``flow/scripts/eco_repair.tcl``) times a database that meets in its own
two-corner session again with ``flow/scripts/final_timing.tcl``, one
session for each mode and corner, and stops where a session fails or its
report lacks a setup or hold figure. It was run on a copy of r34's routed
lane (``6_final.odb`` and its SPEF) in a scratch results folder, with the
lane's configuration, ``NUM_CORES=2``, ``ECO_ROUND=0`` and
``ECO_SIGNOFF_SESSIONS=1``. As built, the four sessions read within
0.9 ps of the ECO's own session (hold in the shift mode at the fast corner,
8.49 ps against 9.37 ps, at ``in_texel[29]``), and the database left the
stage:

.. code-block:: text

   round 0, before the swaps, fast: setup 369.08 hold 9.37 ... hold_from_inputs 9.37 ...
   round 0, before the swaps, session func fast: setup 368.69 at scan_out[1] hold 9.37 at u_extremes.g_partition[0].high_color_reg[13]$_DFF_P_/D
   round 0, before the swaps, session shift fast: setup 5832.68 at scan_out[1] hold 8.49 at in_texel[29]$_DFF_P_/D
   round 0: extracted timing met

With ``SDC_FILE`` pointing at a scratch copy of the lane's functional
constraints that has no shift-mode file beside it, the two shift sessions
stopped and so did the stage, with exit status 2:

.. code-block:: text

   Error: eco_repair.tcl, 627 timing sessions of .../t34/6_final.odb: eco_6_final_timing_shift_slow failed
   eco_6_final_timing_shift_fast failed

With ``ECO_SESSION_MARGIN=12`` and ``ECO_HOLD_MARGIN=12`` standing in for
a database that misses, the sessions read 11 endpoints under 12 ps of hold;
the ECO's own swaps made 3 and the swaps for the sessions' endpoints 3
more, and the database extracted after the swaps was timed in the
sessions again (6 endpoints left); that run was stopped in its routed
repair. The branch for a report
without a figure was not run on a bad input.

Not run
-------

The top's scan shift was not run on a bad input, because the lane served.
The missing-tool and missing-file branches of the scan shift, four-state,
clock and flat timing scripts were not exercised, only the missing
database of the floorplan check. The clock report was not run on a SPEF
with partly annotated tree nets, only on one with whole nets missing.
Sign-off and ``make ci`` were not run.
