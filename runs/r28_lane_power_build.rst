r28: a clean build with the first power changes, stopped at the lane's global route
===================================================================================

``make -k -j2 signoff FLOW_VARIANT=r28`` from an empty build folder on
commit ``5d7768c``, started 06:53:51 UTC: the register gating, the held
moments and the delay buffers on four-times cells of runs record r27. It was
stopped at 07:27, with the lane in global route's repair and the top in its
tree, because the lane had lost about 45 ps of setup slack at the tree.

At placement
------------

The flow's estimate with the workload's activity (``scripts/flow_power.sh``)
saw the registers' share fall as planned:

==========  =====  ==========  =====  =====
3_place     clock  registers   logic  leak
==========  =====  ==========  =====  =====
r26         0.30   3.24        14.90  0.126
r28         0.30   2.74        14.91  0.099
==========  =====  ==========  =====  =====

The logic figure cannot show the held moments, since the flow spreads
activity through the adders by probability (runs record r27). The tree
builder found 354 registers on the ungated clock, against 719 in r26.

At the tree
-----------

Repair after the tree ended at -26.6 ps (TNS -586.7 ps, 271 endpoints),
where r26's ended at +20.2 ps, and global route's repair stood at
-25.1 ps with 574 endpoints when the run was stopped. The same timing
session on both tree databases (SS, placement parasitics) read +19.5 ps for
r26 and -25.5 ps for r28. Two causes showed in its paths:

- The tree builder's delay buffers became four-times buffers. Ahead of
  the ungated registers' tree the chain had eight of them at about 21 ps
  each, where r26's had seven twelve-times buffers at 18.5 ps, so the
  ungated registers were clocked 24 ps later than in r26 (355.8 against
  331.5 ps at SS), and paths from them into gated registers lost it:

  ::

     44.3   44.3 ^ clk (in)
     35.1   79.3 ^ delaybuf_50_clk/Y (BUFx4f_ASAP7_75t_L)
     ...
     22.7  228.8 ^ delaybuf_57_clk/Y (BUFx4f_ASAP7_75t_L)
     19.8  248.6 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
     ...
    -25.5   slack (VIOLATED)   hold_second_plane[1] -> u_weights.swapped[1]

  The flow's balance then padded the gates' branches with 89 pads (r26:
  32), from the mean of each register's early and late arrival, and the
  paths above were still short. How far the gates' branches moved against
  that mean was not taken apart before the run was stopped.

- The moments' single hold flop drove 564 AND gates through two ten-times
  buffers (86 ps) on the path into the dot units:

  ::

     47.4  411.3 v moments_final$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
     28.4  439.6 v place16262/Y (BUFx10_ASAP7_75t_SL)
     57.4  497.1 v place16249/Y (BUFx10_ASAP7_75t_SL)
     ...
    -12.5   slack (VIOLATED)   -> u_axis.g_dot[0].u_dot.sum[25]

What followed
-------------

Commit ``4b7b5ce`` keeps the tree builder's delay buffers as built and
puts only the flow's pads on four-times cells, and gives the hold bit eight
kept copies of 71 moment bits each. Since a clean build takes 4 h 40 min,
two lane-only runs judge the changes first: r29 without the held moments
and r30 with them.
