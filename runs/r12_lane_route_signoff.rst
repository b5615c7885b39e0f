Lane routed to GDS and its first whole sign-off run
===================================================

The r10 lane (RTL ``bf0d93d``, flow variant ``r10``) went on from its global
route through detailed routing, fill, the final report with extraction and
GDS, all at 11 threads. Its timing views were then written from the final
database and its extracted parasitics, one corner a session. Sign-off ran in
full with ``--record`` (figures in runs/signoff.csv).

Detailed routing
----------------

The router needed eight passes and 2 h 9 min (peak 28 GB):

=========  ==========
pass       violations
=========  ==========
0          20,610
1          2,926
2          2,163
3          100
4 to 7     22, 22, 3, 0
=========  ==========

After pass 2 the violations were mostly on M2 and M3, where nearly all the
wire is (291,281 um in all, 7,812 um on M5 and 11,159 um on M6):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   EOL                  0    163      0     16      0     28      0      2      0
   Metal Spacing       15     50      0    298      0     25      0      4      0
   Recheck              7    231      0    154      0     15      0      0      0
   Short                0     78      1     62      0     16      0      0      0
   eolKeepOut           0    768      0     61      0    105      0      6      0

The upper layers carry little, so global-route adjustments that move wire up
from M2 and M3 are the next change for the lane's routing time. They were not
tried here.

.. image:: pictures/astc_lane_final_r10.png

Sign-off
--------

=====================  =====================  ====================
figure                 flow (r10 final)       sign-off
=====================  =====================  ====================
setup slack, SS        -26.1 ps               -26.1 ps, 12 ends
hold slack             +3.6 ps                +7.0 ps
power (workload)                              10.5 mW
cells                  65,496 with 1,602 taps 57,948 synthesized
cell area                                     8,710 um2
core utilization       63.1%
DRC                    0 (router)             passed (36 of 150 windows)
=====================  =====================  ====================

Sign-off passed 24 checks: among them placement, coverage, size, grid,
structure, crossings, equiv, parasitics, electrical, corners, mutants,
gatesim, lvs, power, exceptions, constrained, clocks, sdc, ir, routing and
drc. Two failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 225 s
           fail setup/func/SS: -0.026071 ns (at least 0), u_error.pair_3[3][1]$_DFF_P_/QN
           to u_error.grid_weight_4[0][34]$_DFF_P_/D; 12 of 15045 endpoints miss, by 0.1242 ns in all
   FAIL  rtl          4 of 5 items passed, 866 s
           fail registers: 1762 of 7462 registers' next states differ from the RTL
           note: 143 registers of the RTL have no partner
           note: 73 registers of the final netlist have no partner

The slack miss is in the error unit and appeared only with extracted
parasitics: global route had left +0.25 ps. A timing ECO on the routed
database (flow/scripts/eco_repair.tcl) resizes and swaps thresholds only and
reroutes the nets of the cells it changed. On a copy of r10 (variant
``r10e``, 6 threads) it closed setup by 12 resizes, 11 of them threshold
swaps, and 8 pin swaps (WNS +3.9 ps on the extracted parasitics), but the
router stopped three times about 25 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin result\[157\]$_DFF_P_/SE does not have access point

Routing the nets of every cell within 1 um of a changed cell again (864
nets), and then keeping every register's master, did not move it. Whether
the router fails on this database with no edit at all was not tried, so the
lane's signed-off figures are still those of r10. The
``rtl`` failure says the final netlist is not matched register for register
with the RTL. The final netlist is proved equal to the synthesized one
(``equiv``) and passes the lane testbench from random starts (``gatesim``),
so the question was how synthesis renamed or merged the 143 registers.

Slang reads every unpacked register array as a memory, and the memory
passes join words that are written together and drop constant bits before
the flops get their names (``p2_last[13]`` became ``p2_last[0][13]``, and
``u_weights.divisor[p][k]`` holds the RTL's bit k+1). The check pairs
registers by name, so these lost their partners, and every register that
reads them, or whose clock gate's enable does, was reported as differing:

=====================================================  ========  ============
group                                                  RTL only  netlist only
=====================================================  ========  ============
stage arrays ``p1_last``, ``p2_first``, ``p2_last``    29        29
``u_weights.span`` words joined                        26        26
``u_weights.divisor`` bit 0 dropped and renumbered     2         0
case tables in the modes unit (new address flops)      0         12
constant, merged and unread bits                       80        0
``u_weights.texel`` (reads flops tied to 1)            6         6
=====================================================  ========  ============

With the renamed registers listed, the same r10 netlist proved 7,531 of
7,535 registers and the random runs found no difference. The synthesis hook
now maps register arrays to flops straight after elaboration
(``SYNTH_ARRAYS_AS_FLOPS`` in the lane's settings), and signoff/astc_lane.toml
lists under ``[[retimed]]`` the registers that synthesis still removes, each
with its reason. On a scratch synthesis with both the check passed (7,419 of
7,588 registers proved, 169 on random runs, 1,092 s). r10's own netlist keeps
failing until the lane is synthesized again; it was not re-run through
placement and routing with the hook.

The IR check passed with the lane fed over its 18 M6 pin shapes of each
rail, with the workload's power.
