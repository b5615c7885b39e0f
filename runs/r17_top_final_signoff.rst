Top final stage and sign-off on r16, and the lane spread over its die (r17)
===========================================================================

This record covers three runs made side by side from commit ``0511217`` on:
the top's final stage on its routed r16 database with the signed-off lane's
views (``r16n``), ending in a whole sign-off run of the top; the lane's
flow again with its cells spread over the die (``r17``), which was stopped
in its router; and the top's tree step again on r16's placement with the
tree fixes that the sign-off asked for (``r16c``), judged at the tree and
at global route. The lane's figures of r16n stand: it stays signed off.

Top, final stage on r16 with the routed lane's views
----------------------------------------------------

Timing before the ECO
~~~~~~~~~~~~~~~~~~~~~

The flow's final report read the SPEF once for both corners; read once for
each corner (as the ECO stage and sign-off do), the routed top had setup
-13.9 ps at SS at 7 resolve inputs and hold -29.7 ps at FF at 113
endpoints:

=====================================  ==========
endpoints with hold below 0 at FF      count
=====================================  ==========
spine stage 5 (from lanes 10 and 11)   46
tile-buffer banks                      38
select words                           10
output FIFO (6 SRAM write data, 2)     8
resolve inputs                         3
scan hand-offs from the lanes          8
=====================================  ==========

The spine's stage 5 and the scan hand-offs take their data straight from
lane outputs. The top's tree and its hold repair were built against the
lane tree's views, which put the lane's outputs later than the routed
lane's views do: ``scan_out[1]`` leaves the lane 248 ps after its clock pin
at FF in the tree's view and 206 ps in the routed one (421 and 348 ps at
SS). The path shows where: placement's estimate puts 19.9 fF on the lane's
clock input net and 18.2 fF on the output net, and extraction 14.3 and
13.1 fF. The lane's insertion delay differs less (263.5 against 253.2 ps,
the mean of the shortest and longest clock paths of the slow views).

The ECO
~~~~~~~

The ECO stage (flow/scripts/eco_repair.tcl as of ``0511217``) ran on 7
threads:

.. code-block:: text

   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0046] Found 272 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   cells changed: 575, cells near them: 5220
   nets routed again: 6931

Hold repair stayed at -7.7 ps (with its 3 ps margin) on
``gen_spine[5].u_stage.data_a[14]`` for some 250 rounds, on a net of one
lane output and one flop with 650 ps of setup slack, and ended at -5.3 ps
on a resolve input. Detailed placement moved 530 cells that the repair had
not touched to make room for the 36 buffers, so 6,931 nets lost their
wires. The router's first pass left 5,065 violations and took 36 minutes;
the next passes left 547 (44 min), 359, 1 and 0. The stage took 2 h 14 min
in all, 2 h 2 min of it in the router, at 17.2 GB.

After the ECO the flow's final report read setup +5.2 ps and hold -7.9 ps
at 12 endpoints; read once for each corner, hold was -8.4 ps at 19
endpoints: the resolve inputs ``rsv_data[126]`` (-8.4) and ``[105]``
(-3.9), select words' scan inputs (-3.4) and the spine's stage 5 (-2.4).

Three changes to the ECO stage came out of this run, each seen working on
r16's databases in a session of its own:

- A database that meets setup and hold at both corners, with no slew or
  capacitance violation, is written unchanged (on the lane's r16n: setup
  +2.9, hold +6.8 ps, written as it was).
- Endpoints still short of the hold margin after the resizer get buffers in
  front of their pins, one a round while their setup slack keeps 30 ps
  (on the top before repair: 272 endpoints, 355 buffers in four rounds,
  hold -29.7 to -1.9 ps).
- Cells that the repair left as they were are locked through detailed
  placement (268 new buffers placed with 268 cells changed, at most 5.1 um
  from where they were inserted).

A second ECO round with them (``r16f``, on the ECO's result) showed the
resolve port's window: hold repair added 19 buffers and the padding one,
hold came to -1.1 ps and setup went to -5.3 ps before routing. It was
stopped there.

Sign-off
~~~~~~~~

``signoff run --record -j 7 -D variant=r16 -D lane_variant=r16n
signoff/astc_encoder.toml`` on the ECO's result and its GDS:

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 343 s
           fail hold/func/SS: -0.002385 ns (at least 0), scan_in[16] to gen_spine[5].u_stage.tex_index_out[5]$_DFF_P_/SI; 1 of 14913 endpoints miss
           fail hold/func/TT: -0.004546 ns (at least 0), rsv_data[126] to u_rsv_port.beat_data[126]$_DFF_P_/D; 2 of 14913 endpoints miss
           fail hold/func/FF: -0.014132 ns (at least 0), rsv_data[126] to u_rsv_port.beat_data[126]$_DFF_P_/D; 46 of 14913 endpoints miss, by 0.1222 ns in all
   OPEN  clocks       7 of 10 items passed, 551 s
           fail port_skew/func/SS/clk: 0.047329 ns (at most 0.04445), u_rsv_port.beat_data[24]$_DFF_P_/CLK at 0.5587, mean 0.606; 1 of 438 port registers over
           fail slew/func/TT: 97.688 ps (at most 60), scan_out_stage_16/CLK; 4 of 6460 pins over
   OPEN  ir           1 of 2 items passed, 1252 s
           fail drop/VSS: 3.5096 % (at most 2.5), 24.6 mV at u_tile_buffer.gen_bank[0].u_queue.gen_entry[2].u_gate.u_icg_pad_1 (44.172, 163.62)

The shift mode fails the same hold items. equiv, electrical, power,
macros, gatesim and routing pass, with only their r14 pending rows
failing, so those rows are removed; rtl passes at the top for the first
time (r16's synthesis), and so do lvs, crossings, bench, coverage and
mutants. drc passed on its 546 windows in 8,388 s, the longest check, and
levels failed only on its pending row, since the lane's run now passes. The
verdict:

.. code-block:: text

   SIGNOFF FAIL astc_encoder (not signed off): 19 passed; failed: gatesim, equiv, macros, routing, power, electrical, levels; open: ir, slack, clocks

With the seven rows removed, only slack, clocks and ir are left. Besides
the resolve inputs, hold at FF misses on lane-to-spine paths (-2.4 ps,
``gen_spine[5].u_stage.data_b[18]``) and on a select word's scan input
(-3.4 ps); doc/signoff.rst has the classes, regenerated from this run
(scripts/signoff_summary.py now takes a check that failed on a pending row,
"open", as one that ran).

Post-layout scripts on the same databases: the top's clock report fails
(606.0 ps mean insertion at SS, 87.4 ps of skew, a resolve register 47.3
ps before the mean), and flat timing of both final netlists with their
SPEFs meets setup (+5.6 ps at SS, inside lane 5, where r14's flat run read
-26.1 ps in the r10 lane) and fails hold: -15.1 ps at FF at
``u_rsv_port.beat_data[126]`` and -6.5 ps at SS at
``gen_spine[5].u_stage.tex_index_out[5]/SI``, a scan path into spine stage 5.
Its first run was killed by the kernel for memory beside the sign-off's
checks and was run again alone. The top's scan shift was not run on r16.

Causes, as far as they were traced:

- The scan hand-off registers ``scan_out_stage_4``, ``14``, ``16``, ``17``
  and ``18`` hang on upper nets of their column's register tree, not on a
  leaf: ``scan_out_stage_16`` is a sink of ``clknet_2_1_0`` of column 5
  (61 fF, 11 loads), with 109 ps of clock slew at SS.
- The resolve registers were clocked from 47 ps before the mean arrival to
  the late ones whose hold misses. The tree was balanced on an estimate
  that put the top's clock 82 ps later at SS than extraction does (below),
  so the registers' places against the mean moved once the top was
  extracted.
- VSS drops 3.5% and VDD 1.6%, and the VSS map is about twice the VDD map
  over the whole die (6.7 against 1.7 mV on average). The two grids have
  the same straps and vias (817 and 819 M1 rails, 4,448 via6 each), and the
  bump points of both nets lie on their own M9 straps (checked against the
  routed database), so the cause is not found yet.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock's arrival at every clock pin of r16's routed databases was taken
in one session, from placement's estimate and from the database's own SPEF,
without derates. With M5's resistance and capacitance (the flow's setting
until now) the estimate is late at both levels:

==========================  =========  ===================  ==========
database                    pins       capacitance scale     est - ext
==========================  =========  ===================  ==========
top (r16, routed)           6,489      1.0                   +81.7 ps
top                                    0.8                   +39.2 ps
top                                    0.65                  +6.3 ps
lane (r16n, routed)         7,438      1.0                   +25.6 ps
lane                                   0.8                   +3.9 ps
lane                                   0.65                  -12.5 ps
==========================  =========  ===================  ==========

The spread is 7.8 to 9.6 ps at the top and 3.1 to 3.3 ps at the lane, and
halving the resistance fits less well. Each level now estimates its clock
wires with its own scale of M5's capacitance (``CLOCK_WIRE_CAP_SCALE``: lane
0.8, top 0.65; flow/scripts/layer_rc.tcl). Signal wires keep the
platform's figures, which are pessimistic by about the same ratio on the
two lane nets above; no fit was made for them.

Top tree step again (r16c)
--------------------------

The tree step ran again on r16's placement with the lane tree's views of
r16, first with two changes and then with the clock estimate as well:

- registers on an upper net of the tree get a leaf buffer of their own
  beside them (flow/scripts/top_cts_post.tcl: 20 registers);
- the port clock balance that the lane uses runs at the top too.

Each figure is from the tree's own database, with placement's estimate at
the capacitance scale that the run used:

=====================================  ==========  ==========  ==========
after the tree and its repair          r16         r16c, 1.0   r16c, 0.65
=====================================  ==========  ==========  ==========
hold, worst                            -7.1 ps     -14.8 ps    -0.8 ps
hold endpoints below 0                 21          84          2
setup, worst                           -12.9 ps    -6.3 ps     -7.9 ps
resolve registers' arrival spread      52 ps       25 ps       26 ps
scan_out_stage_16 clock slew (SS)      104 ps      10.7 ps     9.9 ps
hold buffers                           2,436       2,049       2,728
mean arrival (port balance)            -           687.1 ps    614.5 ps
=====================================  ==========  ==========  ==========

Sign-off read the mean arrival of the routed r16 top as 606 ps at SS. With
the fitted estimate the resolve registers come 3 to 28 ps after the tree's
mean (with 5% derate on the arrivals), and no leaf near the mean lies
within 30 um of them, so the port balance moved none of them.

At global route (fitted estimate), r16c's setup repair reached +0.5 ps by
removing 60 buffers and swapping 197 thresholds; hold repair then found 650
endpoints at -26.5 ps, added 512 buffers and stopped at -19.2 ps at the
resolve inputs (RSZ-0064; r16 stopped at -21.0 ps on the old estimate):
the resolve window is still too narrow for both checks on this tree. The step was left
to finish for its figures only (0 overflow, setup +0.3 ps in its final
report); r16c is not routed.

Lane r17: cells over the whole die
----------------------------------

r17 took the lane from a fresh synthesis (the same netlist as r16, 57,712
cells, compared byte for byte) with ``PLACE_DENSITY_LB_ADDON`` 0.05 and one
site of padding in both placers, and the port clock balance in its tree
step for the first time:

- placement: target density 0.763 on a lower bound of 0.740 with the
  padding (r16: 0.706 on 0.620), and the floorplan check passes (16.0%
  SLVT, 57.8% placed);
- tree: 10 pads at clock gates, 70 of 192 port registers padded, 1,756 hold
  buffers (r16: 2,156);
- global route: 0 overflow, 447.6 mm of wire (r16: 407.5 mm), 123 hold
  buffers (240);
- router: first pass 14,697 violations in 32.6 min (r16: 15,626 in 30.7
  min), 4,410 of them end-of-line keep-outs on M2 (4,866); second pass
  1,721 in 46.7 min (2,026 in 42.3 min).

In its third pass the router was killed by the kernel for want of memory
(20.7 GB), when the top's sign-off (about 11 GB) and the second ECO round's
first steps ran beside it. Spreading the cells cut the first pass's
violations by 6% at 10% more wire, with slower passes, so the lane's
placement goes back to r16's setting. The M2 end-of-line keep-outs do not
come from the local density of the oval that r16 packed.

Stage times
-----------

=========================  ==========  =======  ================
step                       wall        peak GB  threads
=========================  ==========  =======  ================
top ECO (r16)              2:14        17.2     7
top final report           0:10:09     4.2      7
top GDS                    0:00:27     0.9      1
top sign-off               2:24        11       7 (drc 8,388 s)
top tree step (r16c)       0:04:52     1.4      7
lane r17 to its router     0:46        2.5      8
lane r17 global route      0:12:43     2.5      8
=========================  ==========  =======  ================

.. image:: pictures/astc_encoder_final_r16.png

What the next top run takes from this
-------------------------------------

- The tree changes above, with the fitted clock estimate at both levels.
- The resolve port: its registers' clock must come within a few ps of the
  mean at every corner, with their hold buffers beside them; the r16c tree
  leaves them 3 to 28 ps late, which the port balance cannot move without a
  leaf near the mean.
- The lane tree's views put the lane's outputs 42 ps late at FF, so the
  top's tree-time hold repair leaves the lane-to-spine paths short; the
  final ECO, now with its padding and locking, is where they are repaired.
- The top's VSS drop.
