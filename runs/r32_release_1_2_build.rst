r32: the clean build for release 1.2, lane at 8.43 mW, top's final stage short of hold
===================================================================================

``make -k -j2 signoff FLOW_VARIANT=r32`` from an empty build folder on a new
machine, on commit ``07f1990``: the lane's register gating and held moments
of runs record r27 (commit ``4b7b5ce``) and r31's clock tree (gates
clustered twelve to a leaf, no dummy loads). It started at 09:25:08 UTC,
lane on 8 threads and top on 7, and ended at 13:45:27 with exit status 2
(4 h 20 min, largest process 20.8 GB). Two things stopped it:

- The lane's sign-off in make failed on its ``rtl`` check alone. Its power
  check read 8.43 mW and the power goal passed.
- The top's final stage stopped after three routed ECO rounds with hold at
  FF still 1.45 ps short, so the top has no GDS and was not signed off.

The commits made while it ran touched only the runs records and the plan,
until ``signoff/astc_lane.toml`` gained the two ``[[retimed]]`` entries
below for the lane's sign-off run again.

The lane
--------

The lane's build repeated r31 up to the tree: 1,465 hold buffers after the
tree's repair, as in r31. Global route's repair left the clock at
+19.36 ps. The router went to 0 violations, and the final stage met
extracted timing in its first round with no swap:

.. code-block:: text

   round 0, before the swaps, slow: setup 9.29 hold 29.40 ...
   round 0, before the swaps, fast: setup 369.08 hold 9.37 ...
   round 0, before the swaps: limit violations 0, drivers over 304 ps of slew 0, SLVT 15.8% of cell area
   round 0: extracted timing met

.. image:: pictures/astc_lane_final_r32.png
   :alt: The lane of r32 after its final stage: standard cells over the die, densest in the middle and lower rows

The lane after its final stage (``scripts/layout_picture.sh`` on r32's
``6_final.odb``).

The lane's GDS was written at 11:08:11, 1 h 43 min after the start (r26:
1 h 28 min). The router took 1 h 1 min (r26: 52 min), beside the top's
placement and router. make's post-layout scripts for the lane passed: scan
shift (2 chains of 3,725 and 3,726 flops, 0 mismatches) and the clock
report (insertion 321.2 ps mean at SS, 40.1 ps skew; r26: 311.7 ps).

==========================  ======================
step                        lane
==========================  ======================
synthesis to placement      13 min 31 s
tree                        6 min 34 s
global route                9 min 45 s
detailed route              1 h 1 min, 19.8 GB
fill, final reports         about 5 min
==========================  ======================

The lane's sign-off
-------------------

Sign-off in make (``signoff run --record -j 6 -D variant=r32``) passed 26
checks and failed ``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 756 s
           fail registers: 544 of 7526 registers' next states differ from the RTL: u_modes.active[0], ...
           note: no register of [[retimed]] reaches these, so they must be proved: u_partition.first_shift[0], u_partition.nibbles[0], ...

The enables of the two new gates in the mode decode and the partition hash
are both delay lines of ``round_start`` (``mode_update`` of five bits and
``hash_update`` of two). Synthesis merges equal flops, so the netlist keeps
``u_partition.hash_update[0]`` for bit 0 of both and ``mode_update[1]`` for
bit 1 of both. With ``mode_update[0]`` and ``hash_update[1]`` gone, the
proof takes them as free, and every register behind the two gates reads
as different or unproved. The netlist's function is the RTL's: the check's
67 outputs were proved equal, and gate-level simulation passed.

Two ``[[retimed]]`` entries in ``signoff/astc_lane.toml`` name them, as
release 1.1 does for the flops that synthesis ties or merges: the two
merged bits, and the mode decode's registers with the remaining
``mode_update`` point, whose difference lasts only until both delay lines
have taken ``round_start`` once. With the first entry alone, the hash's
registers were excused and the mode decode's 154 registers still read as
different, so the second was added. Sign-off was then run again by hand on
the same databases, recorded (``signoff run --record -j 10 -D
variant=r32 signoff/astc_lane.toml --out build/signoff/astc_lane``, 14:13
UTC):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 677 s
           note: not a full proof: 3196 of 22478 compare points rest on 20000 random cycles (g_color[0].u_color.digit[0], ...)
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=8362.2 wire_length_um=3.0607e+05 power_mw=8.4275 period_ns=0.889 setup_slack_ns=0.009288 hold_slack_ns=0.009372 ...
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It ended at 14:24:50 and wrote the lane's figures to ``runs/signoff.csv``.

A later RTL can take both gates' enables from one delay line, so that
nothing merges and the entries go.

Power
-----

Sign-off's power check on the lane's workload run (``part=0``, 13.42 us,
at TT), by group:

=========================  ==============  ==============  ========
group                      r26 (mW)        r32 (mW)        change
=========================  ==============  ==============  ========
clock network              3.46            2.35            -32%
registers                  3.10            2.65            -15%
logic                      3.87            3.42            -12%
total                      10.43           8.43            -19.2%
of which leakage           0.16            0.16
=========================  ==============  ==============  ========

The goal (8.87 mW, 15% under r26) is met by 0.44 mW. By unit, from
``scripts/power_breakdown.py`` on sign-off's instance table, in runs
record r27's groups (mW):

==========================  =========  ======  ======  ===========================
unit                        registers  r26     r32     what changed
==========================  =========  ======  ======  ===========================
axis unit (``u_axis``)      1,774      2.612   2.055   moments held at zero into
                                                       its dot units outside pass 1
ungated clock tree          0          2.335   1.347   about 360 registers on it
                                                       (719); gates clustered, no
                                                       dummy loads
lane control and pipeline   1,508      1.707   1.611   descriptors behind a gate
error unit                  620        0.879   0.907
trees of the lane's gates   0          0.778   0.713
products                    156        0.472   0.467
moments                     572        0.431   0.426   with the 8 hold copies
weights                     732        0.416   0.425
color quantizers            232        0.215   0.217
extremes                    1,594      0.181   0.179
partition hash              110        0.159   0.028   behind its own gate
mode decode                 153        0.210   0.016   behind its own gate
unloaded                    0          0.038   0.038
all                         7,451      10.434  8.427
==========================  =========  ======  ======  ===========================

The ungated tree by kind of cell: 40 leaf buffers (0.615 mW), 36 delay
buffers of the tree builder (0.413 mW), 29 four-times pads (0.099 mW) and
6 other buffers (0.139 mW). The gated trees hold 169 leaf buffers and 678
other buffers (1.005 mW together). The delay buffers, which balance the
ungated registers against the gates' branches, are now the largest share
of the ungated tree after its leaves.

Other figures of the lane against release 1.1: setup +9.3 ps at SS
(r26 +12.9), hold +9.4 ps at FF (+8.6), cell area 8,362 um2 (8,407),
59,948 placed cells (60,060), wire 306,072 um, drop 0.357% (0.424%),
clock slew 30.5 ps, port skew 16.9 ps, SLVT 15.8% of cell area on the
final stage's count (14.8%, against the limit of 25%). Mutants 93.3% of
all and 100% of control mutants; the two survivors are in
``rtl/lane_axis.v``, which this release does not change (listed in the
README).

The top
-------

The top's flow reached its final stage at 11:35 with the lane's views of
r32. Its ECO rounds, on extracted timing at each corner:

.. code-block:: text

   round 0, before the swaps, fast: setup 131.47 hold -19.42 MISS ...
   round 0, pass 0: 0 setup and 67 hold swaps, setup 8.25 ps, hold -16.74 ps
   round 0: after the repair, before routing: setup 4.29 ps, hold 3.01 ps
   round 0: cells changed 334; nets routed again 852 ...
   round 1, before the swaps, fast: setup 131.32 hold -5.82 MISS ...
   round 1: after the repair, before routing: setup 10.33 ps, hold 3.00 ps (17 swaps, 9 hold buffers)
   round 2, before the swaps, fast: setup 131.34 hold -0.97 MISS ...
   round 2: after the repair, before routing: setup 10.61 ps, hold 3.02 ps (1 hold buffer)
   round 3, before the swaps, slow: setup 10.45 hold 4.39 ...
   round 3, before the swaps, fast: setup 131.32 hold -1.45 MISS ...
   Error: eco_repair.tcl, 470 extracted timing still misses after 3 routed rounds

Each round repaired hold to +3.0 ps on the placement estimate, and the
extracted database then read 5 to 9 ps lower at FF on the endpoints that
were left (r26 met in round 1, with a gap of 1.44 ps). The inputs' hold was
met from round 2 on (+3.09 ps at FF in round 3), and the top was not
signed off. A timing session at FF on the round-3 database and its
extraction (``6_eco_2.odb`` and ``6_eco_2.spef``, one corner loaded, read
after the build) names the one endpoint left, a scan link with no cell
between its two flops:

.. code-block:: text

   gen_spine[5].u_stage.error_b[15]$_DFF_P_/SI  429.81  428.37   -1.45 (VIOLATED)
   gen_spine[0].u_stage.error_a[8]$_DFF_P_/D    401.63  404.20    2.57 (MET)
   u_out_fifo.reset$_DFF_P_/D                   436.84  439.40    2.57 (MET)

     388.36  388.36   clock network delay (propagated)
      39.66  428.02 v u_out_fifo.blk_data[124]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.35  428.37 v gen_spine[5].u_stage.error_b[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     451.08  451.08   clock network delay (propagated)
       8.00  459.08   clock uncertainty
     -35.58  423.50   clock reconvergence pessimism
       6.31  429.81   library hold time

The chain runs from the output FIFO's register into the spine's stage 5,
whose clock arrives 62.7 ps later. A hold buffer on that one link, placed
by the ECO with its extracted slack in view, is the repair that the next
run needs. Its flow took 1 h 55 min up to its final stage
(placement 28 min, tree 3 min, global route 16 min, router 58 min), and
its final stage 2 h 10 min, from 11:35 to 13:45.

The lane's release run
----------------------

``signoff run --release -j 12 -D variant=r32 signoff/astc_lane.toml --out
build/release/astc_lane`` (the lane's line of ``make release``), 14:28 to
14:42 UTC, after the recorded run:

.. code-block:: text

   SIGNOFF PASS astc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``"release": true`` in its report.json.

What is open
------------

- The top of release 1.2: its final stage needs a repair of the scan link
  into ``gen_spine[5].u_stage.error_b[15]`` that lands on extracted
  timing, then the top's sign-off, the post-layout scripts and the release
  runs.
- A clean ``make signoff`` with exit status 0 for release 1.2. The lane's
  build and its sign-off run above come from the same databases, but the
  sign-off's configuration gained the two ``[[retimed]]`` entries after
  make had run it.
