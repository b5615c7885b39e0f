Runs
====

Every run that decided something has a record below. Figures are from the
flow's own reports at SS with ideal clocks unless a record says otherwise.
WNS and TNS are setup figures in ps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_first_synthesis`
     - astc_lane
     - synthesis
     -
     -
     -
     -
     -
     - 7,860 cells
   * - :doc:`r01_first_synthesis`
     - astc_encoder
     - synthesis
     -
     -
     -
     -
     -
     - 8,197 with SRAMs
   * - :doc:`r02_lane_place`
     - astc_lane
     - detailed placement
     - -112.5
     - -25,946
     - not run
     - not run
     - not run
     - 8,934 cells in 14,595 core
   * - :doc:`r03_top_place`
     - astc_encoder
     - detailed placement
     - -2,036
     - -3,299,012
     - not run
     - not run
     - not run
     - 269,000 die
   * - :doc:`r04_lane_clock_tree`
     - astc_lane
     - clock tree
     - -23.9 (placed), +0.02 (tree)
     - -535 (placed)
     - +15 (tree)
     - not run
     - not run
     - 59,912 cells in 14,095 core
   * - :doc:`r05_top_place_tree_views`
     - astc_encoder
     - detailed placement
     - -171
     - -5,977
     - not run
     - not run
     - not run
     - 260,200 die
   * - :doc:`r06_lane_place_landed`
     - astc_lane
     - detailed placement
     - -79.6
     - -13,537
     - not run
     - not run
     - not run
     - 58,079 cells synthesized
   * - :doc:`r07_lane_tree_route`
     - astc_lane
     - global route (stopped in its repair)
     - -45.8 (tree), -74.3 (global route)
     - -12,385 (tree)
     - +15 (tree), 5,846 buffers
     - 0
     - not run
     - 59,912 cells in 13,497 core
   * - :doc:`r08_top_place_spine`
     - astc_encoder
     - detailed placement; clock tree failed in hold repair
     - +21.5
     - 0
     - -136 (tree, fast), repair stopped at 7,106 buffers
     - not run
     - not run
     - 260,200 die
   * - :doc:`r09_lane_place_axis`
     - astc_lane
     - detailed routing, stopped in its second pass
     - -85.5 (placed), +0.09 (global route)
     - -287 (placed), 0 (global route)
     - +15, 4,789 buffers
     - 0
     - 16,018 (unfinished)
     - 58,487 cells synthesized, 145.3 x 96.1 core
   * - :doc:`r10_lane_place_rows`
     - astc_lane
     - detailed routing, second pass (first pass 20,610 violations)
     - +30.9 (placed), +0.25 (global route)
     - 0
     - +15, 6,071 buffers
     - 0
     - not finished
     - 57,948 cells synthesized, 144.9 x 95.9 core
   * - :doc:`r11_top_clock_trunks`
     - astc_encoder
     - global route, hold repair stopped
     - -49.4 (placed), -43.5 (tree, repaired)
     - 
     - -84.8 (tree), -125.8 (global route), 1,366 buffers
     - 0
     - not run
     - 34,324 instances placed
   * - :doc:`r12_lane_route_signoff`
     - astc_lane
     - GDS and sign-off (24 checks pass, slack and rtl fail)
     - -26.1 (extracted, sign-off)
     - -124
     - +7.0
     - 0
     - 0 (router), drc check passed
     - 8,710 cell area in 13,887 core
   * - :doc:`r13_top_north_clock`
     - astc_encoder
     - detailed routing
     - +89.4 (placed), -2.4 (tree), +0.23 (global route)
     - 
     - -18.8 (tree), -32.8 (global route), 788 buffers
     - 0
     - 119 after pass 7, routing
     - 34,762 instances placed

   * - :doc:`r14_top_route_signoff`
     - astc_encoder
     - GDS, sign-off
     - +52.6 (placed), -56.0 at one scan input (global route), met (sign-off)
     - 0 (sign-off)
     - -12.4 (tree), -21.1 (global route), -15.9 at FF (sign-off)
     - 0
     - 1 (router); drc passed on 546 of 2,730 windows
     - 41,337 instances without fill
   * - :doc:`r16_both_levels`
     - astc_lane
     - GDS and sign-off: 22 checks pass, 7 open nets from the ECO (r16); SIGNOFF PASS without the ECO (r16n)
     - +7.2 (tree), +6.3 (global route), +5.6 (r16), +2.9 (r16n, sign-off)
     - 0
     - +15 (tree and global route, repaired), +8.4 at FF (sign-off)
     - 0
     - 0 after 7 router passes; drc check passed
     - 8,744 cell area in 13,807 core
   * - :doc:`r16_both_levels`
     - astc_encoder
     - detailed routing, beside the lane
     - +22.2 (placed), +11.2 (tree), +0.3 (global route)
     - 0
     - -17.8 (tree), -21.0 (global route), 2,800 buffers
     - 0
     - 0 after 5 router passes
     - 
   * - :doc:`r17_top_final_signoff`
     - astc_encoder
     - final stage with the routed lane's views (ECO, 36 hold buffers), GDS and sign-off (r16)
     - -13.9 before the ECO, +5.2 after it; met at every corner (sign-off)
     - 0
     - -29.7 before the ECO, -8.4 after it; -14.1 at FF at 46 endpoints (sign-off)
     - 0
     - 0 after the ECO's 5 router passes; drc and lvs pass
     - 
   * - :doc:`r17_top_final_signoff`
     - astc_lane
     - cells spread over the die (r17), stopped in its third router pass (out of memory)
     - 
     - 
     - 123 buffers at global route
     - 0
     - 14,697 after the first pass, 1,721 after the second
     - 447.6 mm of global-route wire
   * - :doc:`r18_top_resolve_window`
     - astc_encoder
     - port branches in the tree, SLVT hold padding, ECO on the routed database with r16n's views; its sign-off run cut off with its machine
     - +0.26 (tree), -6.45 (global route's own estimate), +17.0 before the ECO, +10.85 after it
     - 0
     - +0.94 (tree, 376 SLVT pads), -9.9 before the ECO, +3.0 after it
     - 0
     - 0 after 7 router passes and after the ECO's 7
     - 510,461 um of global-route wire
   * - :doc:`r19_clean_build`
     - astc_lane, astc_encoder
     - clean build from an empty folder, both in detailed routing at this record
     - lane +2.98, top +0.15 (global route)
     - 0
     - lane +15.0, top -8.66 at a resolve input (global route)
     - 
     - not finished
     - lane 405,739 um, top 510,906 um of global-route wire
   * - :doc:`r20_scan_reorder`
     - astc_lane, astc_encoder
     - clean build; scan chains reordered by clock leaf after each tree
     - lane +19.9, top -3.9 (global route)
     - 0
     - lane +15.0, top -8.48 at a resolve input (global route)
     - 
     - 0 after 5 router passes at each level; the lane's ECO still routing
     - hold buffers at the tree: lane 5,333 -> 1,300, top 3,952 -> 2,744
   * - :doc:`r21_swap_eco`
     - astc_lane
     - clean build; ECO by threshold swaps alone, nothing routed again; SIGNOFF PASS, 27 checks; scan shift and clock report pass
     - +19.88 (global route), -5.65 before the ECO, +12.58 after it; +12.6 at SS (sign-off)
     - 0
     - +14.93 (global route), +0.36 before the ECO, +5.38 after it; +5.4 at FF (sign-off)
     - 0
     - 0 after 5 router passes (53 min); drc and lvs pass
     - 8,405 cell area in 14,330 die; 60,034 placed cells
   * - :doc:`r21_swap_eco`
     - astc_encoder
     - clean build to its ECO (54 hold buffers, routed in 41 min); sign-off killed for memory; second ECO round r21e (two slew swaps, nothing routed); SIGNOFF PASS, 29 checks (r21e)
     - +0.36 (global route), +10.26 before the ECO, +6.40 after it; +5.5 at SS (sign-off)
     - 0
     - -2.51 (global route), -12.44 before the ECO, +1.88 after it; +0.45 at FF (sign-off); flat timing -5.0 at FF
     - 0
     - 0 after 5 router passes (48 min) and after the ECO's 5; drc (546 windows) and lvs pass
     - 31,356 placed cells of its own, 70.3% utilization; 751,764 with the lanes
   * - :doc:`r23_view_derate`
     - astc_lane
     - clean build with the lane views' early derate; ECO by two threshold swaps; SIGNOFF PASS, 27 checks, and a release run, SIGNOFF PASS, 28 checks; scan shift and clock report pass
     - +19.36 (global route), -5.46 before the ECO, +12.92 after it; +12.9 at SS (sign-off)
     - 0
     - +1.20 before the ECO, +6.44 after it; +8.6 at FF (sign-off)
     - 0
     - 0 after 7 router passes (58 min); drc and lvs pass
     - 8,407 cell area in 14,330 die; 60,060 placed cells
   * - :doc:`r23_view_derate`
     - astc_encoder
     - clean build to its ECO (52 threshold swaps, 199 hold buffers, 1,810 nets routed again in 51 min); sign-off stopped after its slack check failed hold by 2.1 ps at 3 endpoints (FF); flat timing no longer fails on lane outputs
     - +0.36 (global route), +14.07 before the ECO and after it
     - 0
     - -14.50 before the ECO, +3.01 after it; -2.1 at FF (sign-off), -3.8 at FF and -5.4 at SS (flat timing, on input ports)
     - 0
     - 0 after 7 router passes (56 min) and after the ECO's 5
     - 
   * - :doc:`r23_view_derate`
     - astc_encoder
     - second ECO round r23e (30 threshold swaps, 10 hold buffers, 627 nets routed again in 41 min); SIGNOFF PASS, 29 checks (r23e)
     - +10.65 before the ECO and after it; +13.8 at SS (sign-off)
     - 0
     - -3.37 before the ECO, +3.02 after it; +1.9 at FF (sign-off); flat timing +1.9 at FF, -4.3 at SS on an input
     - 0
     - 0 after the ECO's 7 passes; lvs and routing pass
     - 
   * - :doc:`r24_one_build`
     - astc_lane
     - one uninterrupted build; the same flow and figures as r23; SIGNOFF PASS, 27 checks, in make, and a release run, SIGNOFF PASS, 28 checks; scan shift and clock report pass
     - -5.46 before the ECO, +12.92 after it; +12.9 at SS (sign-off)
     - 0
     - +1.20 before the ECO, +6.44 after it; +8.6 at FF (sign-off)
     - 0
     - 0 after 7 router passes (49 min); drc and lvs pass
     - 8,407 cell area in 14,330 die; 60,060 placed cells
   * - :doc:`r24_one_build`
     - astc_encoder
     - one uninterrupted build with an 8 ps ECO hold margin (291 threshold swaps, 337 hold buffers, 9,251 nets routed again in 42 min); SIGNOFF PASS, 29 checks, in make, and a release run, SIGNOFF PASS, 30 checks (release 1.0); scan shift, clock report and flat timing pass
     - +0.36 (global route), +14.07 before the ECO, +7.34 after it; +3.7 at SS (sign-off), +4.5 (flat timing)
     - 0
     - -14.50 before the ECO, +8.01 after it; +0.75 at FF (sign-off and flat timing)
     - 0
     - 0 after 7 router passes (47 min) and after the ECO's 5; drc (546 windows) and lvs pass
     - 32,597 placed cells of its own, 70.3% utilization; 753,317 with the lanes
   * - :doc:`r24_readings`
     - astc_encoder
     - r24's final database read again: the final report's hold at SRAM inputs (SPEF read once for both corners) and the ECO's setup figure after threshold swaps (the timer's worst-slack figure, not a path)
     - +1.55 with the SPEF read for each corner (sign-off +3.7: another reference register, 2.14 ps)
     -
     - -3.46 with the SPEF read once; +0.75 at FF with it read for each corner, and with sign-off's extraction (sign-off +0.75)
     -
     -
     -
   * - :doc:`r26_release_1_1`
     - astc_lane
     - one uninterrupted build, final stage on extracted timing; the same two threshold swaps as r24, nothing routed again; SIGNOFF PASS, 27 checks, in make, and a release run, SIGNOFF PASS, 28 checks (release 1.1); scan shift and clock report pass
     - -5.46 before the ECO, +12.92 after it; +12.92 at SS (flow final timing and sign-off)
     - 0
     - +1.20 before the ECO, +6.44 after it (scan_en free); +8.62 at FF (flow final timing and sign-off)
     - 0
     - 0 after 7 router passes (52 min); drc and lvs pass
     - 8,407 cell area in 14,330 die; 60,060 placed cells
   * - :doc:`r26_release_1_1`
     - astc_encoder
     - one uninterrupted build, final stage on extracted timing, no hold allowance (52 threshold swaps, 6 hold buffers, 476 nets routed again in 35 min, met in round 1); SIGNOFF PASS, 29 checks, in make (release 1.1)
     - +14.07 before the ECO, +10.81 after it; +11.06 at SS (flow final timing and sign-off)
     - 0
     - -14.50 before the ECO, +1.57 after it; +1.57 at FF (flow final timing and sign-off)
     - 0
     - 0 after 7 router passes (49 min) and after the ECO's 4; drc and lvs pass
     - 32,145 placed cells of its own, 70.3% utilization; 752,865 with the lanes
   * - :doc:`r27_lane_power`
     - astc_lane
     - power by unit, gate, ungated register, tree level and logic cone from r26's sign-off run; a tree trial (delay buffers derated) stopped in the tree's repair
     - -131.1 where the tree's repair began, at a gate's enable (r26: -76.6), stopped
     -
     -
     -
     -
     -
   * - :doc:`r28_lane_power_build`
     - astc_lane
     - clean build of ``5d7768c`` (register gating, held moments, delay buffers and pads on four-times cells), stopped at the lane's global route
     - -26.6 after the tree's repair, -25.1 in global route's repair (r26: +20.2 after the tree)
     - -586.7 after the tree
     - +15 (repair margin)
     -
     -
     -
   * - :doc:`r30_lane_power_runs`
     - astc_lane
     - r29: ``4b7b5ce`` without the held moments, tree, then stopped; flow power estimate at the tree clock 3.10, registers 2.89 mW (r26: 3.42, 3.33)
     - +18.0 after the tree's repair
     -
     - +15 (931 hold buffers)
     -
     -
     -
   * - :doc:`r30_lane_power_runs`
     - astc_lane
     - r30: ``4b7b5ce``, lane only, routed and in its final stage when the machine was shut down; estimate at the tree clock 3.01, registers 2.89 mW
     - +20.1 after the tree's repair, +20.0 at global route
     -
     - +15 (652 hold buffers)
     - 0
     - 0 after the router's passes; not signed off
     -
   * - :doc:`r30_lane_power_runs`
     - astc_lane
     - r31: r30's placement, gates clustered twelve to a leaf and no dummy loads; routed and in its final stage when the machine was shut down; estimate at the tree clock 2.32, registers 2.89 mW
     - +12.7 after the tree's repair, +20.0 at global route
     -
     - +15 (1,465 hold buffers)
     - 0
     - 0 after the router's passes; not signed off
     -
   * - :doc:`r32_release_1_2_build`
     - astc_lane
     - clean build of ``07f1990`` for release 1.2; in make, sign-off failed only ``rtl`` (two merged enable flops); with two ``[[retimed]]`` entries, sign-off again on the same databases: SIGNOFF PASS, 27 checks, 8.43 mW (r26 10.43), goal met
     - +9.29 at SS (final stage and sign-off)
     - 0
     - +9.37 at FF (sign-off)
     - 0
     - 0 after the router's passes; drc and lvs pass
     - 8,362 cell area in 14,330 die; 59,948 placed cells
   * - :doc:`r32_release_1_2_build`
     - astc_encoder
     - same build; the final stage stopped after three routed ECO rounds with hold at FF -1.45 ps extracted; no GDS, not signed off
     - +10.45 at SS (extracted, round 3)
     - 0
     - -1.45 at FF (extracted, round 3)
     - 0
     - 0 after the router's passes and after the ECO's rounds
     -
   * - :doc:`r33_release_1_2_build`
     - astc_lane
     - second clean build for release 1.2, of ``b9948a4``; repeats r32 exactly; SIGNOFF PASS, 27 checks, in make; release run SIGNOFF PASS, 28 checks
     - +9.29 at SS (final stage and sign-off)
     - 0
     - +9.37 at FF (sign-off)
     - 0
     - 0 after the router's passes; drc and lvs pass
     - 8,362 cell area in 14,330 die; 59,948 placed cells
   * - :doc:`r33_release_1_2_build`
     - astc_encoder
     - same build; ECO met after two routed rounds; sign-off passed slack and failed ``clocks`` (clock slew 70.8 ps at TT, port skew 46.7 ps at SS), as on the database before the ECO
     - +21.69 at SS (sign-off)
     - 0
     - +1.05 at FF (sign-off)
     - 0
     - 0 after the router's passes and after the ECO's rounds; drc and lvs pass
     - 4,850 cell area in 263,690 die, 70.3%; 32,571 placed cells of its own
   * - :doc:`r34_eco_signoff_sessions`
     - astc_lane
     - third clean build for release 1.2, of ``4b4d20b``; repeats r33 exactly; SIGNOFF PASS, 27 checks, in make
     - +9.29 at SS (final stage and sign-off)
     - 0
     - +9.37 at FF (sign-off)
     - 0
     - 0 after the router's passes; drc and lvs pass
     - 8,362 cell area in 14,330 die; 59,948 placed cells
   * - :doc:`r34_eco_signoff_sessions`
     - astc_encoder
     - same build; the ECO's round 1 met in its own session and missed in the sessions timed as sign-off times (-0.01 ps at FF, ``beat_data[111]``); round 2 met in both; SIGNOFF PASS, 29 checks, in make
     - +4.40 at SS (sign-off)
     - 0
     - +3.05 at FF (sign-off)
     - 0
     - 0 after the router's passes and after the ECO's rounds; drc and lvs pass
     - 4,843 cell area in 263,690 die, 70.3%; 32,437 placed cells of its own
   * - :doc:`checks_fail_once`
     - astc_lane, astc_encoder
     - project checks on bad inputs (r10, r14)
     -
     -
     -
     -
     -
     -

The time that CI takes, part by part, is recorded in :doc:`ci_time`.

.. toctree::
   :hidden:

   r01_first_synthesis
   r02_lane_place
   r03_top_place
   r04_lane_clock_tree
   r05_top_place_tree_views
   r06_lane_place_landed
   r07_lane_tree_route
   r08_top_place_spine
   r09_lane_place_axis
   r10_lane_place_rows
   r11_top_clock_trunks
   r12_lane_route_signoff
   r13_top_north_clock
   r14_top_route_signoff
   r16_both_levels
   r17_top_final_signoff
   r18_top_resolve_window
   r19_clean_build
   r20_scan_reorder
   r21_swap_eco
   r23_view_derate
   r24_one_build
   r24_readings
   r26_release_1_1
   r27_lane_power
   r28_lane_power_build
   r30_lane_power_runs
   r32_release_1_2_build
   r33_release_1_2_build
   r34_eco_signoff_sessions
   checks_fail_once
   ci_time
