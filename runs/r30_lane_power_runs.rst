r29 to r31: lane-only runs of the power changes
===============================================

After r28 (runs record r28), the changes were judged on the lane alone
before the next clean build. All three start from commit ``4b7b5ce``: the
register gating of runs record r27, the tree builder's delay buffers as
built, and the flow's clock pads on four-times buffers.

======  ========================================================  ============
run     what differs                                              how far
======  ========================================================  ============
r29     the moments are not held (a variant of ``4b7b5ce``        tree, then
        without the hold bit, kept in no commit)                  stopped
r30     the moments held, the hold bit in eight copies            final stage
r31     r30's placement, and the tree builder clusters up to 12   final stage
        gates a leaf (``-macro_clustering_size 12``, 4 in r26)
        and adds no dummy loads (``-dont_use_dummy_load``)
======  ========================================================  ============

``make signoff-lane FLOW_VARIANT=rNN LANE_CORES=7 LANE_SIGNOFF_CORES=4``,
with sign-off not recorded, r29 and r30 from 07:29 UTC side by side. r31
copied r30's placement at 07:42 and ran its tree on 2 threads; r29 was
stopped at 07:55 to free its cores for r31's route, once the estimates
below had been read.

At the tree
-----------

The flow's estimate on the tree databases (``scripts/flow_power.sh``,
mW at TT; its logic figure is about four times sign-off's, runs record
r27) and the repair after the tree:

======  =====  =====  ==========  =====  ========  ====  =====  =========
run     clock  regs   logic       leak   setup     hold  hold   ungated
                                         (ps)            bufs   registers
======  =====  =====  ==========  =====  ========  ====  =====  =========
r26     3.419  3.328  15.088      0.140  +20.2     +15   1,332  719
r29     3.097  2.890  15.032      0.133  +18.0     +15   931    353
r30     3.010  2.894  14.110      0.152  +20.1     +15   652    361
r31     2.320  2.893  14.104      0.147  +12.7     +15   1,465  361
======  =====  =====  ==========  =====  ========  ====  =====  =========

The gating takes 0.44 mW off the registers and about 0.3 mW off the tree,
whose ungated part now drives 361 registers and 148 gates. The held
moments lower even the flow's logic figure by 0.9 mW. r31's tree has 13
leaves for the gates where r30's has 36, 36 delay buffers against 50, 29
pads against 52, and no dummy loads, for 0.69 mW less clock power. Its
gates' branches spread more, so hold repair took 1,465 buffers.

At global route both r30 and r31 met the repair's margins (setup +20.0 ps,
hold +15.0 ps).

Both routed to 0 violations and were in their final stage (the ECO and the
timing sessions) when the machine they ran on was shut down, at about
09:20 UTC. Their build folder went with it, so neither lane was signed off
and the figures above are those read from the logs while the runs went
on. r31's tree is the one that the next clean build (r32) takes, since it
draws 0.69 mW less on the estimate while its timing stays within the
repair's margins at global route.
