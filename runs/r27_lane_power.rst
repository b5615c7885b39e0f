r27: where the lane's power goes
================================

Release 1.1's lane draws 10.43 mW at TT in sign-off's power check, on the
lane testbench's first run (``+part=0``, 13.4 us at 889 ps). Sign-off's
groups are 3.46 mW of clock network, 3.10 mW of registers, 3.87 mW of
logic and 0.16 mW of leakage. Twelve lanes are about 125 mW of the top's
171.5 mW. This record takes that figure apart before anything is changed,
gives the changes that follow from it, and keeps a tree trial that was
stopped.

The tables come from ``scripts/power_breakdown.py`` on r26's sign-off
folder of the lane (its instance table ``power/instances.tsv``, the final
netlist, the workload's pin activity and the TT extraction). Each cell is
put with its unit: registers by name, clock buffers by the gate they hang
below, and a logic cell by the registers that its output cone reaches
first. Each figure is a cell's whole power, leakage included, so the clock
buffers' 3.39 mW and the gates' 0.07 mW together make sign-off's 3.46 mW
of clock network.

Is the workload real use?
-------------------------

The lane testbench runs rounds back to back, each 3T + 32 cycles with
mixed footprints, one every 100.6 cycles on average (``res_done`` at
2.23e7 transitions a second). ``tex_valid`` is high 67% of the time, which
is 3T out of 3T + 32 for the mix. At the top the workload also runs rounds
back to back, 140 cycles for 6x6 and 80 for 4x4, so the lane is busy all
the time in both. Half of the testbench's descriptors are live
(``cand_live`` has a duty of 0.50) and 82% of the live rounds end with a
result. The one input that the testbench drives harder than the top is
``dump_addr``, which takes a new value every cycle there, while the select
unit steps it only during a 16-cycle read-out of a round's winner.

Power by unit
-------------

==========================  =========  =======  =====  =========  =====  =====
unit                        registers  clock    gates  registers  logic  total
                                       buffers                           (mW)
==========================  =========  =======  =====  =========  =====  =====
axis unit (``u_axis``)      1,774      0.232    0      0.615      1.766  2.612
ungated clock tree          0          2.264    0.070  0          0      2.335
lane control and pipeline   1,508      0        0      1.064      0.643  1.707
error unit                  620        0        0      0.363      0.516  0.879
products                    156        0        0      0.130      0.342  0.472
moments                     564        0.065    0      0.162      0.204  0.431
weights                     732        0.021    0      0.169      0.226  0.416
trees of the lane's gates   0          0.778    0      0          0      0.778
color quantizers            232        0        0      0.147      0.068  0.215
mode decode                 153        0        0      0.206      0.004  0.210
extremes                    1,594      0.027    0      0.108      0.047  0.181
partition hash              105        0        0      0.140      0.019  0.159
unloaded                    0          0        0      0          0.038  0.038
all                         7,438      3.388    0.070  3.104      3.872  10.434
==========================  =========  =======  =====  =========  =====  =====

The ungated tree is the largest single item: 215 buffers that run on every
cycle and drive 719 registers and the 143 clock gates.

Clock gates
-----------

Gates of one family (a gate for each entry of a store) are summed. Duty is
the share of clock edges that the gate passes, weighted by its registers.

==================================  =====  =========  =====  ========  ======  =========
gate                                gates  registers  duty   buffers   buffer  register
                                                                       mW      mW
==================================  =====  =========  =====  ========  ======  =========
none (ungated)                      --     719        1.000  215       2.264   1.081
pass 2 pipeline                     1      645        0.357  64        0.233   0.454
error unit                          1      607        0.269  62        0.174   0.344
axis operands                       1      400        0.377  44        0.173   0.267
axis dot units                      1      256        0.377  32        0.116   0.200
moments, per partition              2      564        0.102  63        0.065   0.162
products                            1      156        0.373  32        0.096   0.130
weights pipeline                    1      315        0.205  32        0.066   0.117
pass 1 pipeline                     1      142        0.219  32        0.057   0.075
kept projections, per texel         36     1,188      0.005  285       0.016   0.072
axis rows                           1      163        0.108  33        0.030   0.048
scatter slots                       16     448        0.010  63        0.004   0.020
result register                     1      492        0.008  52        0.005   0.009
weight slots, per grid point        64     320        0.011  256       0.000   0.000
the other 16 gates                  16     1,023      --     208       0.067   0.114
==================================  =====  =========  =====  ========  ======  =========

The per-entry stores cost almost nothing, since their gates stay closed.
The gates that are open a third of the time are the passes' pipelines and
the axis unit, as they should be.

Registers on the ungated clock
------------------------------

Of the 719 ungated registers, 455 load a new value on fewer than 1% of
edges and draw 0.61 mW. The other 264 (input registers, valid bits,
counters, the read-out register) draw 0.47 mW.

=====================================  =========  =============  ======
registers                              count      edges that     mW
                                                  change (%)
=====================================  =========  =============  ======
mode decode (``u_modes``)              153        0.2            0.206
partition hash stages                  105        0.4            0.140
next and running descriptors           81         0.2            0.107
pass-3 context (``hold_*``)            70         0.2            0.095
result fields (``res_error`` and so)   33         0.3            0.043
best-error bound                       24         2.3            0.035
input registers                        121        30 (0 to 63)   0.242
valid bits, counters, read-out, other  132        6.4            0.206
=====================================  =========  =============  ======

The decode, the hash and the descriptor copies take new values only at a
round start, and the result fields only at a round end.

Clock tree
----------

Every cell of the tree is a 12-times buffer (``BUFx12f``). The ungated
tree, by level from the clock port:

=====  =====  ===========================  =====  =====
level  cells  drives                       net    mW
                                           pF
=====  =====  ===========================  =====  =====
1-3    18     the next level               0.065  0.215
4-9    115    143 clock gates              0.179  1.139
10     4      the register tree's leaves   0.067  0.140
11     44     719 registers                0.197  0.722
12     34     dummy loads                  0      0.048
=====  =====  ===========================  =====  =====

The register tree sits eleven levels down because the tree builder
balanced it against the gates' branches: seven delay buffers ahead of its
root and 47 more in the gates' branches, and the flow's 32 pads ahead of
gates. These 86 cells drive almost nothing and draw 0.78 mW, since each
12-times buffer takes about 7.5 uW at 1.125 GHz on its own. A four-times
buffer's delay into another four-times buffer is within about 2 ps of the
12-times buffer's into its own kind in the slow corner's tables, at a
third of the internal energy and less than half of the input capacitance.

Logic
-----

By the gated registers that their cones reach:

======================  =====  =====  ======
registers reached       cells  mW     duty
======================  =====  =====  ======
axis dot units          8,911  1.278  0.377
ungated registers       4,254  0.572  1
error unit              10,220 0.516  0.269
products                2,775  0.342  0.373
axis operands           4,051  0.219  0.377
weights pipeline        5,279  0.200  0.205
moments, partition 0    1,944  0.199  0.147
axis rows               3,006  0.178  0.108
======================  =====  =====  ======

The axis unit's first operands come straight from the moments, so its
four dot units (Booth multipliers and their adder trees) follow every
change of the moments. The moments change with every texel of pass 1,
while the dot units' results are used only from the end of pass 1 to the
end of pass 2. Of the logic before ungated registers, 0.36 mW is the
read-out multiplexer ahead of ``dump_data``, which the testbench's
address moves every cycle.

Changes
-------

The build of these is r28 (commit ``5d7768c``).

- The next and running descriptors, the mode decode's five stages, the
  partition hash's three stages and the result fields move behind clock
  gates opened by the load, the round start (delayed through each stage)
  and the round end. These registers are written before they are read in
  every use, as the specification's gating rule asks: nothing reads the
  decode or the hash before the round's pass 1 has run three cycles, and
  the stage enables are shifted copies of the round start on the ungated
  clock. This takes about 370 registers off the ungated clock.
- A register ``moments_final``, set when the last pass-1 moment is summed
  and cleared at the next round start, holds the moments at zero into the
  axis unit. The dot units then stay still through pass 1 and pass 3.
- The tree builder's delay buffers become four-times buffers after the
  tree, and so do the flow's clock pads (``CLOCK_DELAY_CELL``,
  ``CLOCK_PAD_CELL``). The pads that follow make up any difference.
- The pass-3 context (``hold_*``) was also put behind a gate opened by the
  context load, and the lane testbench then failed at its first round
  (``res_error`` 31,916 against 10,412) in Verilator, while the same
  testbench and RTL passed in a Verilator build with tracing on. The
  result therefore depends on Verilator's order of evaluation between
  gated clocks, and the change was left out. The context stays on the
  ungated clock, and this is listed as a weakness of the RTL simulation:
  the bench runs only in an untraced Verilator build, and a change of
  evaluation order can change its outcome.

Tree trial r27 (stopped)
------------------------

r27 tried to move the balancing delay behind the gates: the tree builder
with ``-delay_buffer_derate 0``, and the flow's pads for each gate placed
between the gate and its tree, every branch padded up to the latest one.
The tree builder still inserted its 54 delay buffers (the option at 0 did
not stop them), the latest branch stood up to 72 ps after the others, and
the pads behind the gates delayed their registers but not the gates, so
the gates' enables lost that time. Repair after the tree began at
-131.1 ps, at ``u_extremes.g_partition[1].u_high_gate``'s enable, against
-76.6 ps in r26 at the same step. The run was stopped in that repair and
the change was dropped.

The flow's estimate
-------------------

``scripts/flow_power.sh`` simulates the lane testbench's workload run on
the RTL with the activity written to SAIF, reads it on a placed or
clock-tree database (register outputs, gate outputs and named nets,
matched by name), and reports the flow's power at TT. On r26 every
register and gate output took its activity from the simulation, and these
agree with sign-off's gate-level activity on 7,556 of 7,581 pins within 2%.

============  =====  =====  ==========  =====  =======
r26 stage     clock  regs   logic       leak   total
============  =====  =====  ==========  =====  =======
sign-off      3.46   3.10   3.87        0.156  10.43
``4_cts``     3.42   3.33   15.09       0.140  21.84
``3_place``   0.30   3.24   14.90       0.126  18.44
============  =====  =====  ==========  =====  =======

Clock and register power come within 8% of sign-off's at the tree. The
logic figure is about four times too high, because the flow propagates
activity through the adders' XOR stages by probability and sums it at
each stage (one such output read 1.7e10 transitions a second, where
sign-off's simulation saw 2.2e8). The estimate therefore judges the clock
and register changes, and the logic change is judged by sign-off's power
check on the routed lane.
