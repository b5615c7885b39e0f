Top routed to GDS and its first whole sign-off run
==================================================

This run (flow variant ``r14``, 11 threads) takes the frozen RTL (commit
``c506214``) and the synthesized netlist of r13 through floorplan,
placement, clock tree, routing, the final report and GDS, on the views of
the routed r10 lane (``LANE_VARIANT=r10``). The only change against r13 is
in the power grid (commit ``746c637``): the spine's M5 and M6 straps now keep
1 um from the lanes. Sign-off then ran in full with ``--record``:

.. code-block:: text

   signoff run signoff/astc_encoder.toml -D variant=r14 -D lane_variant=r10 --record -j 10

.. image:: pictures/astc_encoder_route_r14.png

The picture is the flow's own routing view from the final report, scaled
down with ImageMagick.

Routing along the lane edges
----------------------------

r13's router stalled at 115 violations, all at y 191.8 to 192.0 um, the
inner edge of the north row. The grid there had an M6 VSS strap from
191.53 to 191.82 um, 0.15 um from the lanes' edge at 191.97 um, with the M5
straps climbing to it. Every wire into the lanes' M5 pins had to pass
beside both. The lanes' macro grid now has a halo of 1 um, so pdngen cuts
the spine's straps there. With 2 um, the rows' own halo, the rails of the
last row lost their straps (PDN-0179), so 1 um it is.

=======================  ================  =================
pass                     r13 (5 threads)   r14 (11 threads)
=======================  ================  =================
0                        10,466            11,006
1                        1,403             1,402
2                        935               908
3                        148               17
4 and on                 124 to 115        3, then 1 to pass 63
time                     stopped after 9   1 h 50 min
=======================  ================  =================

The one violation left is at the two shortlist banks, which the floorplan
stacked with no gap. The upper bank's lowest pin lies 48 nm above the lower
bank's M4 obstruction:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_probe.u_shortlist.g_bank\[0\].u_bank.u_macro
             net:u_probe.u_shortlist.g_bank\[1\].u_bank.read_data\[0\]
       bbox = (93.4920, 146.1120) - (93.5160, 146.1600) on Layer M4

flow/scripts/top_macros.tcl now stands the banks 1.1 um apart (commit
``a80e5e8``); no run has used it yet.

Figures
-------

=======================================  ==================  ==================
figure                                   r13                 r14
=======================================  ==================  ==================
WNS at placement, ideal clock            +89.4 ps            +52.6 ps
hold buffers at the tree                 523                 3,080
hold after the tree (estimate)           -18.8 ps            -12.4 ps
overflow at global route                 0                   0 (5.8% used)
setup at global route (estimate)         +0.23 ps            -56.0 ps, 1 end
hold at global route (estimate)          -32.8 ps            -21.1 ps
router violations                        115, stalled        1
instances at the end (no fill)           not reached         41,337
=======================================  ==================  ==================

The setup figure at global route is one scan input (SI) of a spine flop,
which the flow times in the functional mode because its SDC leaves
``scan_en`` free. Sign-off holds ``scan_en`` low there.

Sign-off
--------

The run took 1 h 57 min, most of it in drc, and ended in SIGNOFF FAIL with
18 checks passed: lock, design, size, structure, bench, parasitics,
corners, placement, crossings, grid, exceptions, constrained, sdc,
coverage, mutants, lvs, drc and goals. drc ran the deck on 546 of the
die's 2,730 windows and judged no marker outside the 18 rules that stock
blocks break too. Setup passes in both modes at every corner, by 0.03 ps
at the worst endpoint. Recorded figures are in runs/signoff.csv. The
misses, with their causes:

- gatesim: every run on the final netlist fails, and with it the power and
  drop analyses, which need the workload's activity. The tree hook had
  joined each SRAM's clock to the leaf net of the nearest register, and for
  the two tile banks that register sat on a write queue's gated clock
  (``clknet_4_10__leaf_u_tile_buffer.gen_bank\[0\].u_queue.gen_entry\[1\].data_clk``).
  The banks were then clocked only while that queue entry was written. The
  equivalence check shows the same two clock pins. flow/scripts/sram_clock.tcl
  now follows each candidate register's clock up to the port and skips any
  behind a gate, and the ECO stage moves such pins in a routed database.
- clocks: clock slew at the typical corner is 102.7 ps at 10 flops of that
  same queue entry, against 60 ps. Their leaf also carried the two banks'
  clock pins.
- electrical: 15 outputs are over 320 ps of slew at SS (worst 405.8 ps at an
  INVx2 that drives ``chain_cand_word[22]`` to the lanes). The extracted
  wires are longer than placement's estimate; the ECO stage now repairs
  slew first.
- slack: setup passes in both modes at every corner. Hold misses at FF by
  15.9 ps at 122 resolve inputs (the port's window, as in r13), at TT by
  3.5 ps at 20 of them, and at SS by 9.5 ps at ``scan_in[15]``.
- equiv: besides the two bank clocks, the lanes' scan inputs differ from
  the netlist, because the RTL ties them low and the flow joins them to
  their spine segment. The configuration now holds them low, as it does
  the scan ports; equiv on this database then reports only the bank clocks.
- rtl: 1,415 of 6,379 registers' next states differ, starting with the
  probe's ``rank_position`` arrays. This is the lane's array-naming fault
  again, and the top's synthesis now maps the arrays too (commit
  ``19e11f2``), untried at the rtl check.
- macros: the lane's LEF differs from the one in the layout by 36 nm in
  the height of its obstructions. r14 started from r11's synthesized
  database, which holds the lane abstract written after the lane's tree,
  instead of linking again as ``make top-floorplan`` does.
- routing: the one M4 spacing violation above.

- levels: the lane's own run (r12) fails, so the top cannot pass.

Project scripts on the routed top
---------------------------------

The scan shift simulation (``scripts/scan_shift.sh astc_encoder``, Icarus,
on the final netlists of r14 and r10) traced 24 chains of 3,995 or 3,996
flops, 95,890 in all, each through its spine segment and then its lane,
shifted them with no mismatch and then released a functional reset:

.. code-block:: text

   Chains: 24, scan flops: 95890, chained: 95890
   reset: rsv_ready = 0, blk_valid = 0, 4 cycles after release
   SCAN SHIFT PASS: 24 chains, longest 3996

The clock report (``scripts/clock_report.tcl``, on sign-off's extracted
parasitics) puts the top's 6,468 registers at 601.9 ps of mean insertion at
SS (582.0 to 632.5) and 376.2 ps at FF, and every port register within
18.4 ps of the mean:

.. code-block:: text

   insertion corner registers   min_ps  mean_ps   max_ps  skew_ps
   insertion slow       6468    582.0    601.9    632.5     50.5
   insertion fast       6468    358.0    376.2    404.2     46.2
   rsv_      slow        132    -18.4     30.0  u_rsv_port.beat_data[126]$_DFF_P_
   clock_report astc_encoder: PASS

Flat timing (``scripts/flat_timing.sh`` in sta, both final netlists, the
top's parasitics from sign-off's extraction and each lane copy's from r10,
one session for each mode and corner) fails on three rows:

.. code-block:: text

   mode   corner check    slack_ps  endpoint
   func   slow  setup       -26.1  gen_lanes[0].u_lane/u_error.grid_weight_4[0][34]$_DFF_P_/D
   func   slow  hold          2.8  u_probe.texel_data[66]$_DFF_P_/SI
   func   fast  hold        -15.1  u_select.gen_word[23].word[5]$_DFF_P_/SI
   shift  slow  setup      5274.8  u_reset_pipeline.u_reset_sync.reset_n_sync$_DFF_PN0_/RESETN
   shift  slow  hold          2.8  u_probe.texel_data[66]$_DFF_P_/SI
   shift  fast  hold        -15.1  u_select.gen_word[23].word[5]$_DFF_P_/SI

The setup miss is the lane's own (r12). The hold miss is a scan path from
spine stage 4 in column 4 to the select unit in column 5, whose clock
reaches it 15 ps early at FF across the two columns' branches. Whether
sign-off's top run lists the same path among its 122 FF misses was not
read. Its first run
stopped on tie cells and the tree's dummy loads, whose outputs have no net;
the script now counts those as unloaded (commit ``23649d0``).

ECO stage
---------

The ECO stage (flow/scripts/eco_repair.tcl, as ``make top-final`` runs it)
was started on a copy of the final database (variant ``r14e``) with the
fixes above. It moved both tile banks' clocks to the leaf of the resolve
port's registers, repaired slew (8 resizes, 1 buffer), and inserted 886
hold buffers, leaving -3.7 ps at the resolve inputs. Its reroute of 9,976
nets was in its first pass (4,632 violations at 90%) when this record was
written, so r14e has no final database and no sign-off run.

The lane's timing ECO
---------------------

The same stage ran again on the copy of the r10 lane (variant ``r10e``, 4
threads) with the router's retry. Its repair matched r12's (12 resizes, 11
of them threshold swaps, 8 pin swaps, setup from -26.1 to about +3.9 ps).
The first routing attempt stopped after 53 minutes at the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin result\[157\]$_DFF_P_/SE does not have access point
   router stopped at result\[157\]$_DFF_P_, attempt 1: 105 nets routed again

That flop and its neighbours within 0.5 um were unchanged by the repair, so
the stop does not come from the edit itself. The second attempt finished
its first pass with 7,434 violations and no stop, and was then ended to
give the top's ECO the cores, so the lane's figures stay r12's.
