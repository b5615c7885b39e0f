Both levels from fresh syntheses, side by side
==============================================

This run (flow variant ``r16`` at both levels) takes the frozen RTL (commit
``c506214``) through both levels again with every flow fix since r12 and
r14, and runs the levels side by side for the first time: the top starts
as soon as the lane is placed. The lane ran with 8 threads and the top with
6 (7 for its router), next to each other on the 15 cores.

The commands were the make targets of this commit's flow, started by hand
stage by stage (``make FLOW_VARIANT=r16 lane-cts``, the lane's global route
and router, ``make top-place``, ``make top-cts`` and so on), so that each
stage could be judged before the next one started. The flow's scripts
changed during the run (commits ``22a00cf`` to ``d8f7985``), and each
change is named below where a stage first used it. The lane ended signed
off, as variant ``r16n`` (below).

What changed
------------

Lane:

- Synthesis maps register arrays first (``SYNTH_ARRAYS_AS_FLOPS``), so that
  the netlist keeps the RTL's register names (the ``rtl`` miss of r12).
- Nets of more than 24 sinks are split by repair_design (a flow-only
  ``set_max_fanout``). r12's worst setup path started at a register that
  drove 81 sinks through one buffer, and its far sink arrived 150 ps late
  once extracted.
- Repair after the tree and after global route keeps 20 ps of setup in
  hand (``SETUP_SLACK_MARGIN``), for the 27 ps that r12 lost between global
  route and extraction.
- Global route gets less room on M2 and M3 than on the layers above
  (flow/scripts/grt_layers.tcl), set just before global routing so that
  placement does not inflate cells for it.

Top:

- The lane abstract is written once, as soon as the lane's pins are placed,
  with one obstruction over the whole die on M1 to M6, and the routed lane
  is checked to keep its pins (flow/scripts/write_views.tcl). The top places
  against the placed lane's timing views, builds its tree and routes against
  the lane tree's, and reads the routed lane's from its final stage on.
- repair_design keeps 30% of the slew limit and 20% of the load limit in
  hand (``SLEW_MARGIN``, ``CAP_MARGIN``), for r14's 15 outputs over 320 ps.
- Global route as at the lane.
- The tree's leaf clusters are at most 20 um across (see below).
- Carried over from r14's fixes, first used here: 1.1 um between the
  shortlist banks, SRAM clocks on ungated register leaves, net names apart
  from instance names, register arrays mapped first.

Lane
----

Synthesis gave 57,712 cells (7,473 um2 of cell area, against 57,948 and
7,495 um2 in r10), and the outline came to 146.61 x 97.74 um (14,330 um2,
within the 14,700 um2 goal). The fanout limit split 329 nets with 1,528
buffers at placement.

=====================================  ==============  ==============
figure                                 r10 (r12)       r16
=====================================  ==============  ==============
setup after the tree (estimate)        +0.8 ps         +7.2 ps
hold buffers at the tree               5,896           2,156
setup at global route (estimate)       +0.25 ps        +6.3 ps
hold buffers at global route           175             240
GR demand on M2 / M3 / M4 (mm)         182 / 175 / 111 120 / 153 / 150
GR demand on M5 / M6 (mm)              14 / 18         39 / 61
router violations after pass 0         20,610          15,626
router passes to 0 violations          8               7
router time, threads                   2 h 9 min, 11   2 h 23 min, 8
router CPU time                        20.4 h          16.5 h
router peak memory                     28.3 GB         21.7 GB
setup after routing (flow extraction)  not kept        +2.9 ps
=====================================  ==============  ==============

The layer setting moved 62 mm of demand off M2 and M3 and onto M4 to M6,
and the router's first pass met a quarter fewer violations, still mostly
end-of-line keep-outs on M2 (4,866 of them). The router took a fifth less
CPU time, but not less wall time, since it ran on 8 threads beside the
top's own router. The layout shows why M2 stays crowded: the cells fill
an oval in the middle of the die and leave the four corners empty, because
the placer packs to its target density (the lane's utilization plus
``PLACE_DENSITY_LB_ADDON`` of 0.2, about 0.83). A lower target spreads the
cells over the whole die, and that is the next change to try at the lane.

.. image:: pictures/astc_lane_route_r16.png

The final stage's ECO found one endpoint within its 3 ps margin and swapped
one cell's threshold. It had started to route the whole lane again for that
one swap (the router's first pass visits every region), so the stage now
keeps the wires of a cell whose only change is its threshold, since the
layout differs only in the implant. Rerun so, it routed nothing and took
6 minutes. The flow's final report then read +5.6 ps of setup.

The GDS step first stopped because KLayout reads every LEF beside a
level's DEF, and the lane's own abstract now lay there before the GDS was
made:

.. code-block:: text

   ERROR: RuntimeError: Duplicate MACRO name: astc_lane (inside MACRO) (line=8, cell=, file=astc_lane.lef) in Layout.read

The abstract and its occupied-area views now go in ``abstract/`` under the
lane's results.

Top
---

The top placed against the placed lane's views and started its tree once
the lane's tree views were written. Its first tree left -32.3 ps of hold at
the resolve port's registers after hold repair. The path showed why: the
registers line the west edge with the port's pins, and one leaf of 8 of
them carried 46 fF of wire, reaching its far register 23 ps late at FF,
where wire delay does not shrink as the cells' does. With leaf clusters of
at most 20 um (``-sink_clustering_max_diameter 20``) the tree was rebuilt,
and hold after repair came to -17.8 ps (-21.0 ps at global route). The rest
is the port window, which the ECO stage takes on with the routed lane's
views.

=====================================  ==============  ==============
figure                                 r14             r16
=====================================  ==============  ==============
setup at placement (ideal clock)       +52.6 ps        +22.2 ps
hold buffers at the tree               3,080           2,436
hold after the tree (estimate)         -12.4 ps        -17.8 ps
setup at global route (estimate)       -56.0 ps, 1     +0.3 ps
hold at global route (estimate)        -21.1 ps        -21.0 ps
GR demand on M2 / M3 / M4 (mm)         228 / 164 / 181 153 / 141 / 219
GR demand on M5 / M6 (mm)              112 / 105       136 / 140
router violations after pass 0         11,006          4,756
router passes to 0 violations          64 (1 left)     5
router time, threads                   1 h 50 min, 11  2 h 0 min, 7
router CPU time                        14.4 h          11.3 h
router peak memory                     18.7 GB         16.0 GB
=====================================  ==============  ==============

r14's setup figure at global route was one scan input in the flow's own
mode with ``scan_en`` free; r16's setup at placement is against the placed
lane's views, whose clock is ideal.

The top's final stage started once the routed lane's views were written.
Its fill and final report, with the routed lane's views and the flow's own
extraction, read:

.. code-block:: text

   worst slack max -7.13     (u_rsv_port.beat_data[1]$_DFF_P_/D, a resolve input, SS)
   hold, worst               -20.05 ps at scan_out_stage_21 from gen_lanes[10].u_lane, FF
   setup violation count 1
   hold violation count 167
   max slew violation count 0
   max cap violation count 0

No output breaks its slew limit now (r14 had 15 over 320 ps). The resolve
input misses setup by 7.1 ps and its neighbours hold at FF: the port's
window, and the leaf that clocks that register has 31 sinks. The ECO stage that
follows was stopped while it read the parasitics, to give the lane's second
final stage (below) the cores, so the top has no final database from r16
and no sign-off run.

Stage times
-----------

Wall time and peak memory of every step, from the flow's logs
(``scripts/stage_times.py build/flow/logs/asap7/astc_lane/r16
build/flow/logs/asap7/astc_encoder/r16``). The two levels ran at once from
the lane's placement on, and other work shared the machine, so each step is
slower than it would be alone (the top's global placement most of all, 37.6
min against r14's 23.4 min).

.. code-block:: text

   level          run    step                        wall  peak GB
   astc_lane      r16    1_1_yosys_canonicalize   0:00:06      0.1
   astc_lane      r16    1_2_yosys                0:05:11      0.6
   astc_lane      r16    1_synth                  0:00:27      0.8
   astc_lane      r16    2_1_floorplan            0:02:22      1.0
   astc_lane      r16    2_2_floorplan_macro      0:00:26      0.7
   astc_lane      r16    2_3_floorplan_tapcell    0:00:26      0.7
   astc_lane      r16    2_4_floorplan_pdn        0:00:26      0.7
   astc_lane      r16    3_1_place_gp_skip_io     0:01:17      0.8
   astc_lane      r16    3_2_place_iop            0:00:21      0.7
   astc_lane      r16    3_3_place_gp             0:06:30      1.5
   astc_lane      r16    3_4_place_resized        0:02:40      1.1
   astc_lane      r16    3_5_place_dp             0:02:32      1.1
   astc_lane      r16    4_1_cts                  0:09:24      1.7
   astc_lane      r16    5_1_grt                  0:20:42      2.5
   astc_lane      r16    5_2_route                2:22:48     20.7
   astc_lane      r16    5_3_fillcell             0:00:22      0.9
   astc_lane      r16    6_1_fill                 0:00:28      0.8
   astc_lane      r16    6_1_merge                0:00:11      0.7
   astc_lane      r16    6_report                 0:06:06      2.5
   astc_encoder   r16    1_1_yosys_canonicalize   0:00:07      0.1
   astc_encoder   r16    1_2_yosys                0:01:12      0.5
   astc_encoder   r16    1_synth                  0:00:22      0.7
   astc_encoder   r16    2_1_floorplan            0:00:50      0.8
   astc_encoder   r16    2_2_floorplan_macro      0:00:24      0.7
   astc_encoder   r16    2_3_floorplan_tapcell    0:00:22      0.7
   astc_encoder   r16    2_4_floorplan_pdn        0:00:26      0.7
   astc_encoder   r16    3_1_place_gp_skip_io     0:04:32      0.8
   astc_encoder   r16    3_2_place_iop            0:00:20      0.7
   astc_encoder   r16    3_3_place_gp             0:37:36      2.2
   astc_encoder   r16    3_4_place_resized        0:02:01      0.9
   astc_encoder   r16    3_5_place_dp             0:01:42      1.1
   astc_encoder   r16    4_1_cts                  0:05:17      1.3
   astc_encoder   r16    5_1_grt                  0:14:22      3.0
   astc_encoder   r16    5_2_route                1:59:45     15.2
   astc_encoder   r16    5_3_fillcell             0:00:25      1.1
   astc_encoder   r16    6_1_fill                 0:00:20      0.9
   astc_encoder   r16    total                    3:10:05     15.2
   astc_lane      r16    total                    3:22:45     20.7

Lane sign-off
-------------

The lane's whole sign-off run (``make FLOW_VARIANT=r16 signoff-lane``, 6
cores, with ``--record``) ended in SIGNOFF FAIL with 22 checks passed, and
setup, hold and rtl among them for the first time:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 430 s
   FAIL  slack        30 of 31 items passed, 434 s
           fail pending/*: nothing fails under the pending row astc_lane:slack: remove the row
   PASS  clocks       10 of 10 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1326 s
   FAIL  rtl          6 of 7 items passed, 1926 s
           fail pending/*: nothing fails under the pending row astc_lane:rtl: remove the row
           note: not a full proof: 169 of 22655 compare points rest on 20000 random cycles
   FAIL  routing      5 of 6 items passed, 884 s
           fail opens: 7 of 64308 signal nets open: _005946_ (_091174_/A2 on M1 at 58.941 59.247 um does not reach _084679_/A), ...

=====================================  ==============  ==============
figure (sign-off)                      r12 (r10)       r16
=====================================  ==============  ==============
setup, SS                              -26.1 ps        +5.6 ps
hold, FF                               +7.0 ps         +8.4 ps
rtl                                    143 unpaired    pass
IR drop, VDD                           0.497%          0.451%
power (workload, TT)                   10.5 mW         10.49 mW
clock insertion, mean at SS            307.9 ps        304.1 ps
clock skew at SS                       68.9 ps         77.1 ps
port registers from the mean           42.3 ps         34.8 ps
SLVT share                             18.8% (placed)  15.6%
utilization                            63.1%           63.7%
placed cells                           65,496          64,702
=====================================  ==============  ==============

The worst setup path is now ``u_axis.row_magnitude[30]`` to
``u_axis.multiplier[16]`` (+5.6 ps); the error unit's accumulate and compare
no longer binds. The two rows that were waiting for it (``astc_lane:slack``
and ``astc_lane:rtl``) were taken out of signoff/pending.

The seven open nets are the final stage's doing. Its ECO swapped one cell's
threshold, and ``global_route -end_incremental`` then dropped the detailed
wires of every net that the resizer had marked, while the ECO, now keeping
a swapped cell's wires, routed nothing. The 6_final.def of r16 lists those
nets with no routing at all, where 5_route has them complete. The ECO stage
now routes every connected net that global route left without a wire. It
was run so on a copy of the final database (variant ``r16e``): it found the
same seven nets and routed them again.

That rerouting met the router's stop of r14's lane ECO again, 40 minutes
in, at a flop the repair had not touched, and the retry began its pin
access anew:

.. code-block:: text

   [ERROR DRT-1231] Pin u_weights.point_y\[1\]$_DFF_P_/D does not have access point
   router stopped at u_weights.point_y\[1\]$_DFF_P_, attempt 1: 106 nets routed again

It was ended there to free the cores. The lane was then finished once more
straight from its routed database, with no ECO (variant ``r16n``: the
flow's fill and final report on r16's 5_route.odb, its GDS and views), since
the ECO's one swap had gained only 2.7 ps over a setup slack that the
flow's extraction already put at +2.9 ps.

The whole sign-off run on r16n (``make FLOW_VARIANT=r16n
LANE_SIGNOFF_CORES=14 signoff-lane``, with ``--record``) passed every
check that applies:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  slack        30 of 30 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  routing      6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 1218 s
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure (sign-off)                      r16             r16n
=====================================  ==============  ==============
setup, SS                              +5.6 ps         +2.9 ps
hold, FF                               +8.4 ps         +8.4 ps
open nets                              7               0
IR drop, VDD                           0.451%          0.451%
power (workload, TT)                   10.49 mW        10.49 mW
verdict                                FAIL            PASS
=====================================  ==============  ==============

The lane's own scripts were run on r16; r16n differs from it only by the
one threshold swap and the seven nets' wires.

The project's own scripts on the r16 lane: the scan shift simulation
passes (2 chains of 3,719 flops, 0 mismatches, then a functional reset);
the clock report fails, with the texel and candidate ports' registers up to
34.8 ps after the mean at FF and a scan chain's first flop 31.6 ps before it
at SS, against the plan's 30 ps. The tree builder clocks the ungated
registers, and with them every port register, about 15 ps after the gated
ones. flow/scripts/port_clock_balance.tcl pads each clock gate's branch to
the ungated registers before timing repair; tried on r16's tree at global
route it put 95 pads on 65 gates and left no port register beyond 20 ps of
the mean. It takes effect at the lane's next tree.

