r24 readings: the flow's final report and the ECO's setup figure
================================================================

Two figures of the r24 build (:doc:`r24_one_build`) disagreed with
sign-off and were left untraced when release 1.0 was named: the flow's
final report of the top read hold -3.46 ps at FF at 13 SRAM inputs, which
sign-off passes, and the ECO stage read setup -1,147 ps after its threshold
swaps, while the resizer found no setup violation. Both were traced on the
top's final database of r24, which sign-off judged, in OpenROAD sessions
that write nothing back. Neither changes a database, a sign-off figure or
the release; both scripts are diagnostics under ``scripts/diag``.

Each session loads r24's ``6_final.odb`` with the routed lane's final
views, the top's flow configuration, ``CORNERS = slow fast`` and 4
threads, through the flow's ``run`` target with ``RUN_SCRIPT`` set to the
script and ``FLOW_VARIANT=r24d`` (a folder holding links to r24's
``6_final.odb``, ``.sdc`` and ``.spef``, so that r24's own logs stay as
make left them), ``LANE_VARIANT=r24`` and ``LANE_VIEW_STAGE=6_final``.
Each took under two minutes.

Hold at the SRAM inputs: the final report reads the SPEF once
-------------------------------------------------------------

The flow's final report (the stock ``final_report.tcl``) extracts the
routed top once and reads that SPEF with ``read_spef`` and no corner.
``scripts/diag/final_report_spef.tcl`` reads the same database three ways
(``SPEF_MODE``) and reports hold at the fast corner, with the constraints
read again after the parasitics as the ECO reads them:

.. code-block:: text

   SPEF_MODE once       worst slack min -3.46   u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]  419.59 416.13  -3.46 (VIOLATED)
   SPEF_MODE corner     worst slack min 0.75    u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]  433.59 434.68   1.09 (MET)
   SPEF_MODE signoff    worst slack min 0.75    u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]  433.59 434.68   1.09 (MET)

``once`` is the final report's way and gives its figure, -3.46 ps at the
same SRAM input. ``corner`` reads the flow's SPEF with ``read_spef
-corner`` for each corner, and ``signoff`` reads sign-off's own
extraction (``parasitics/SS.spef`` for the slow corner, ``FF.spef`` for
the fast one); both give the same figures, and they are sign-off's:
its FF hold report has this path at +1.1 ps (arrival 434.7 ps, required
433.6 ps) and its worst hold at +0.75 ps at
``gen_spine[5].u_stage.data_b[25]/SI``, the worst endpoint of both
sessions. Read once, the fast corner's data arrive 18.6 ps earlier at the
SRAM input (416.13 against 434.68 ps) and its clock 14 ps earlier, so the
final report reads the fast corner's hold several ps short. Of the 15
worst hold endpoints of the ``once`` session, 13 are below zero, as in the
final report: 9 SRAM write-data inputs and the scan inputs of 4 registers
(two of the resolve port, one of a spine stage, one of a tile-queue
entry). With the SPEF read for each corner no endpoint is below +0.75 ps.

The stock report is left as it is: sign-off, the ECO stage and flat
timing read the SPEF for each corner, and the README points to this record
for the final report's hold figure.

Setup at the resolve inputs: the reference register
---------------------------------------------------

The same sessions read setup +1.55 ps at ``u_rsv_port.beat_data[99]`` (the
input ``rsv_data[99]``), against sign-off's +3.7 ps at the same endpoint.
The input delay counts from a reference register's clock pin, the one
nearest the mean arrival. Sign-off's constraints picked
``u_sequencer.next_y[1]``, clocked at 650.3 ps at SS; the flow session,
with both corners loaded, picked
``u_tile_buffer.gen_bank[0].u_queue.gen_entry[1].data[1]``, clocked at
652.44 ps. The 2.14 ps between the two references is the whole gap
(3.7 - 1.55 ps). The flow's reading is the lower one, so it errs on the
safe side.

The ECO's setup figure after threshold swaps
--------------------------------------------

``scripts/diag/eco_swap_reading.tcl`` loads the database as the ECO does
(``read_spef -corner`` for each corner, then the constraints), sources the
ECO's swap procedures (``flow/scripts/eco_vt_swap.tcl``), and reads the
worst slack with ``sta::worst_slack_cmd``, as the ECO's ``limit_state``
does, before and after the swaps.

With hold swaps alone (``SWAP_HOLD_MARGIN=12``: 266 swaps) the reading
stayed true: setup +1.55 ps, hold +0.75 ps before and after. With slew
swaps first (``SWAP_SLEW_TARGET=240 SWAP_HOLD_MARGIN=3``: 38 slew swaps,
the ECO's own first step, at a lower target so that the final database
has drivers to swap):

.. code-block:: text

   before the swaps: setup 1.55 ps, hold 0.75 ps
   drivers left over 240 ps: 5
   after the slew swaps: setup -1003.99 ps, hold 0.75 ps
   worst slack max -1003.99
   No paths found.                 (report_checks -path_delay max -slack_max -100)
   after the slew swaps, once paths were reported: setup -1003.99 ps, hold 0.75 ps
   after the swaps: setup -1003.99 ps, hold 0.75 ps
   u_rsv_port.beat_data[99]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1417.37 1415.82    1.55 (MET)

After the slew swaps the timer's worst setup slack reads about -1,000 ps,
and stays there, while no path has a slack under -100 ps:
``report_checks`` and ``find_timing_paths`` with ``-slack_max -100`` find
none, and the worst reported path is the same +1.55 ps as before. The
only paths that report_checks finds in the unconstrained group end at
clock-tree load cells (``clkload338/Y`` and others, INF slack). So the
-1,147 ps of r24's ECO (and r23e's) is the timer's worst-slack figure
after ``replace_cell`` on slew-swapped drivers, not a path. The resizer's
setup repair searches paths, which is why it found no violation
(RSZ-0098).

What it means for the ECO stage: its decisions after the swaps read
``setup_slack`` from that figure. In r24 the stage had to repair hold in
any case (-14.5 ps against its 8 ps margin), so it went on to the repair
and routing that it would have made with a true setup figure, and its
final reading (+7.34 ps setup, +8.01 ps hold) is a path figure. Where the
swaps alone met hold and slew, the false figure would send the stage to
repair and routing instead of keeping the swapped database unrouted, at
the cost of a router run but not of timing. Reading setup from the worst
path (``find_timing_paths -path_delay max -group_path_count 1``) instead of
``sta::worst_slack_cmd`` would avoid it; that change to the ECO stage is
not made here, since the release build's flow stands as it ran, and the
hold figure's same bookkeeping after hold swaps (r24's hold stayed at
-14.50 ps through 291 swaps that each gained at their endpoint) was not
probed further.

Commands
--------

Each line runs in the checkout with build/ as made by r24, after
``mkdir -p build/flow/results/asap7/astc_encoder/r24d`` and links there to
r24's ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``::

   ORFS="make -f /opt/orfs/flow/Makefile WORK_HOME=$PWD/build/flow DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*' NUM_CORES=4 FLOW_VARIANT=r24d DESIGN_CONFIG=$PWD/flow/astc_encoder/config.mk LANE_VARIANT=r24 LANE_VIEW_STAGE=6_final"
   eval $ORFS run RUN_SCRIPT=$PWD/scripts/diag/final_report_spef.tcl RUN_LOG_NAME_STEM=diag_once SPEF_MODE=once "HOLD_PIN='u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]'"
   eval $ORFS run RUN_SCRIPT=$PWD/scripts/diag/final_report_spef.tcl RUN_LOG_NAME_STEM=diag_corner SPEF_MODE=corner "HOLD_PIN='u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]'"
   eval $ORFS run RUN_SCRIPT=$PWD/scripts/diag/final_report_spef.tcl RUN_LOG_NAME_STEM=diag_signoff SPEF_MODE=signoff SIGNOFF_PARASITICS=$PWD/build/signoff/astc_encoder/parasitics "HOLD_PIN='u_tile_buffer.gen_bank[1].u_bank.u_macro/wd_in[68]'"
   eval $ORFS run RUN_SCRIPT=$PWD/scripts/diag/eco_swap_reading.tcl RUN_LOG_NAME_STEM=diag_swap SWAP_HOLD_MARGIN=12
   eval $ORFS run RUN_SCRIPT=$PWD/scripts/diag/eco_swap_reading.tcl RUN_LOG_NAME_STEM=diag_swap SWAP_HOLD_MARGIN=3 SWAP_SLEW_TARGET=240

The SWAP_HOLD_MARGIN=12 session ran before the script gained its slew step
and its path search after that step; with no SWAP_SLEW_TARGET the script
makes the same session.
