r33: the second clean build for release 1.2, top's ECO met, top's clock check failed
====================================================================================

``make -k -j2 signoff FLOW_VARIANT=r33`` from an empty build folder on a new
machine, on commit ``b9948a4``: r32's commit ``07f1990`` with the two
``[[retimed]]`` entries of runs record r32 and a final-stage ECO that pads
the endpoints short of hold on a round's extraction to 8 ps above the
margin on the estimate, with a fourth routed round allowed. It started at
23:58:22 UTC, lane on 8 threads and top on 7.

- The lane repeated r32 exactly and was signed off inside make: SIGNOFF
  PASS, 27 checks. Its release run passed with 28 checks and
  ``"release": true``.
- The top's final stage met extracted timing after two routed ECO rounds
  (r32 stopped after three, 1.45 ps short of hold). Its sign-off in make
  passed every timing check and failed ``clocks``: clock slew at TT and
  port skew at SS, from the top's clock tree. The same two failures stand
  on the top's database from before the ECO. Release 1.2 is therefore not
  signed off, and its top has no release run.

The lane
--------

The lane's build gave r32's figures to the last digit: 1,465 hold buffers
at the tree, router 1 h 5 min (19.8 GB), and a final stage that met in its
first round with no swap:

.. code-block:: text

   round 0, before the swaps, slow: setup 9.29 hold 29.40 ...
   round 0, before the swaps, fast: setup 369.08 hold 9.37 ...
   round 0: extracted timing met

Its flow took 1 h 40 min to the final report. make's post-layout scripts
passed (scan shift: 2 chains, longest 3,726 flops; clock report), and its
sign-off in make (``signoff run --record -j 6 -D variant=r33``) ended:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1026 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS astc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

With the ``[[retimed]]`` entries of runs record r32 in the configuration
from the start, the ``rtl`` check passes inside make. The lane's figures
equal r32's (power 8.427 mW against the goal of 8.87, setup +9.29 ps at
SS, hold +9.37 ps at FF, drop 0.357%), so ``runs/signoff.csv`` did not
change; runs record r32 has the lane's power tables against release 1.1.
Its release run, the lane's line of ``make release``
(``signoff run --release -j 6 -D variant=r33 signoff/astc_lane.toml --out
build/release/astc_lane``, 02:59 to 03:16 UTC, after the recorded run):

.. code-block:: text

   SIGNOFF PASS astc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with ``"release": true`` in its report.json. The two lane mutants that
survive in ``rtl/lane_axis.v`` are the ones the README lists.

The top's final stage
---------------------

The top's flow reached its final stage at 02:08 with the lane's routed
views. Its ECO rounds, on extracted timing at each corner:

.. code-block:: text

   round 0, before the swaps, fast: setup 131.47 hold -19.42 MISS ...
   round 0, pass 0: 0 setup and 67 hold swaps, setup 8.25 ps, hold -16.74 ps
   SRAM clock pins moved: 1
   round 0: buffers in front of the 326 endpoints short on extraction, to 11 ps on the estimate: 9
   round 0: after the repair, before routing: setup 4.29 ps, hold 3.00 ps
   round 0: cells changed 343; nets routed again 876 ...
   round 1, before the swaps, fast: setup 131.12 hold -5.82 MISS ...
   round 1: 16 swaps ...
   round 1: buffers in front of the 15 endpoints short on extraction, to 11 ps on the estimate: 1
   round 1: cells changed 18; nets routed again 56 ...
   round 2, before the swaps, slow: setup 21.46 hold 4.75 ...
   round 2, before the swaps, fast: setup 131.09 hold 1.83 ...
   round 2: extracted timing met

Round 0 repeated r32's round 0 up to the new padding, and round 1 read
r32's -5.82 ps again. Of the 326 endpoints short in round 0, only 9 kept
the 30 ps of setup slack that padding asks for, so the padding changed
little; round 1's 17 hold buffers and one pad then met, where r32's round
1 (9 hold buffers) had left -0.97 ps. Which of the changes made the
difference was not isolated. The stage ran from 02:08 to 03:49 (1 h 41 min;
r32: 2 h 10 min and no result), and the top's GDS was written at 03:57:45.

Where round 1's -5.82 ps came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/diag/eco_round_gap.tcl`` times a list of endpoints on one
database and its extraction at one corner, with the constraints read as
the ECO reads them. Run at FF on ``6_final`` (the stage's input) and on
``6_eco_0`` (round 0's result) with the 40 worst endpoints of ``6_eco_0``
(ps):

=======================================================  =======  =======  ================
endpoint                                                 6_final  6_eco_0  capture clock
=======================================================  =======  =======  ================
``u_tile_buffer.gen_bank[1].u_bank.u_macro/addr_in[0]``  +11.49   -5.82    371.38 to 373.24
``u_tile_buffer.gen_bank[1].u_bank.u_macro/addr_in[7]``  +10.12   -5.24    371.38 to 373.24
``u_rsv_port.beat_data[110]$_DFF_P_/D``                  +5.85    -2.44    361.55 to 366.23
``u_rsv_port.beat_data[116]$_DFF_P_/D``                  +5.07    -0.76    361.70 to 366.38
``u_tile_buffer.gen_bank[0].u_bank.u_macro/wd_in[88]``   +6.08    +1.95    361.65 to 365.63
=======================================================  =======  =======  ================

The data arrivals moved by less than 2 ps. Round 0 had moved the clock pin
of the tile bank ``gen_bank[1]`` from ``clknet_leaf_5_clk_registers_0_net``
(a register leaf that passes no clock gate) to
``clknet_4_7__leaf_clk_ports_0_net``, the port branch's leaf beside it
(read from both databases). The ECO moves every SRAM clock pin to the leaf
of the nearest ungated register, which by the final stage was a scan
output register on the port branch. The bank's hold at its address pins
then lost 17 ps on a shorter common clock path, and the port leaf's extra
load clocked the resolve registers and the other bank 4 to 5 ps later.
Commit ``2682614``, made after this build's final stage, keeps an SRAM
clock pin on its leaf unless that leaf passes a clock gate, which is the
case the move was written for (r14). It has not yet run in a build.

The top's sign-off
------------------

Sign-off in make (``signoff run --record -j 8 -D variant=r33 -D
lane_variant=r33``, from 03:58 UTC) passed slack at every mode and corner
(42 items) and failed ``clocks``:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 390 s
           fail port_skew/func/SS/clk: 0.046696 ns (at most 0.04445), scan_out_stage_5/CLK at 0.594, mean 0.6407; 2 of 438 port registers over
           fail slew/func/TT: 70.83 ps (at most 60), u_sequencer.reset_unit$_DFF_P_/CLK; 12 of 6460 pins over
           fail slew/shift/TT: 70.83 ps (at most 60), u_sequencer.reset_unit$_DFF_P_/CLK; 12 of 6460 pins over

It ended at 05:06 with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3877 s
   SIGNOFF FAIL astc_encoder (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures, against release 1.1's top (r26):

=========================  ==================  ==================
figure                     r26                 r33
=========================  ==================  ==================
setup                      +11.1 ps at SS      +21.7 ps at SS (``blk_ready`` into ``u_out_fifo.blk_valid``)
hold                       +1.57 ps at FF      +1.05 ps at FF, +4.7 ps at SS
power on the workload run  171.5 mW            147.5 mW
of which the macros        not read            133.0 mW (twelve lanes at 8.43 mW and five SRAMs)
clock network, top's own   not read            6.94 mW
drop                       VDD 1.74%           VDD 1.62%, VSS 1.61%
clock slew at TT           54.3 ps             70.8 ps (FAIL, limit 60)
port skew at SS            37.3 ps             46.7 ps (FAIL, limit 44.45)
cell area, placed cells    4,809 um2, 32,145   4,850 um2, 32,571
=========================  ==================  ==================

The power falls by 24.0 mW, which is the twelve lanes' 2.0 mW each. The
recorded run wrote the top's figures into ``runs/signoff.csv``; since the
run failed, that change was not kept, and the file holds release 1.1's
top and release 1.2's lane.

The same check on a copy of the final stage's input, ``6_final`` before
the ECO (``signoff run --only clocks -j 2 -D variant=r33b -D
lane_variant=r33`` in a separate folder, 04:07 to 04:13), failed the same
way, with 11 pins over in place of 12 and a port skew of 46.63 ps. The
failures therefore come from the top's tree and routing, not from the ECO.
r26's top, with release 1.1's lane, passed this check (clock slew 54.3 ps
at TT, port skew 37.3 ps).

Read from r33's databases:

- ``u_sequencer.reset_unit`` is clocked by
  ``clknet_leaf_18_clk_registers_0_net``, a leaf of one ``BUFx12f`` at
  (104.6, 148.9) um with 32 register clock pins over 21 x 7 um, to which
  the tree step also connects the clock pin of the shortlist bank
  ``u_probe.u_shortlist.g_bank[0]`` at (93.5, 144.7) um. An SRAM clock pin
  is 25 fF in its Liberty, more than the leaf's 32 registers together, so
  that leaf is the likeliest cause of the slew; the other 11 pins over were
  not listed in this session.
- ``scan_out_stage_5`` has a leaf buffer of its own
  (``leaf_clock_scan_out_stage_5_net``, 2 pins), and reads 46.6 ps before
  the mean at SS, 40.4 ps at TT and 37.8 ps at FF. The tree step's port
  balance pads registers that come out early on its estimate; on the
  routed clock it stays 2.2 ps outside the 44.45 ps limit.

Neither was repaired on r33's databases. make's post-layout scripts for
the top then started (scan shift on 24 chains of 95,870 flops, from
05:06). The scan shift passed (``SCAN SHIFT PASS: 24 chains, longest
3996``); flat timing, the clock report and the hand-off views had not ended
when this record was written, so their results are not recorded here. The top's release run was not made: with ``clocks``
failing it could not pass.

The tree step with SRAM leaf buffers
------------------------------------

Commit ``f85a85f`` gives each SRAM clock pin, at the tree step, a leaf
buffer of its own (``BUFx12f``, 2 um left of the pin, fed by the net that
feeds the nearest register's leaf buffer), in place of hanging the pin on
that register's leaf. It was tried on a copy of r33's placement: the top's
tree step and global route again (``do-cts`` and ``do-5_1_grt`` on 7
threads in a separate folder, 04:13 to 04:38 UTC), then
``scripts/diag/clock_pin_slew.tcl`` at SS on the global router's
parasitics, on that database and on r33's own ``5_1_grt``:

=====================================  ========================  ======================
after global route, SS, estimate       r33                       with SRAM leaf buffers
=====================================  ========================  ======================
worst register clock slew              99.38 ps (leaf 18)        82.12 ps (leaf 2)
register clock pins over 84.5 ps       13                        0
SRAM clock pins                        75.4 ps (``g_bank[0]``)   28.4 to 30.1 ps
hold buffers at the tree step          2,938                     1,407
tree step's hold after repair          -10.38 ps                 -7.77 ps
global route's setup, hold             +0.30, -1.08 ps           +0.03, -2.23 ps
=====================================  ========================  ======================

Lane clock pins (hard-macro inputs, 95 to 103 ps here in both) are left
out of the first two rows. The 13 pins over 84.5 ps in r33 are the
register pins of leaves 18 and 15, the two leaves that carried an SRAM,
and sign-off counted 12 over its 60 ps at TT; the threshold is read off
that match, not from a rule. By that reading the worst leaf left, leaf 2
(spine result registers, 80.6 ps in r33), would clear 60 ps at TT by about
2 ps. The port skew of ``scan_out_stage_5`` was not measured on the trial,
and no routed trial was run.

What the next build needs
-------------------------

- Commit ``2682614`` (the ECO keeps SRAM clock pins on ungated leaves) and
  ``f85a85f`` (SRAM leaf buffers at the tree step), both in a clean build.
- The port skew of ``scan_out_stage_5`` (2.2 ps over at SS): the tree
  step's port balance meets its limits on the placement estimate, and the
  routed clock arrives 46.6 ps early.
- The whole of ``make signoff`` and the top's release run take about 5 h
  50 min and 1 h 30 min. In r33 a top release run beside the recorded top
  run was stopped twice at its start by the project's own memory guard
  (less than 5 GB available while both runs proved and simulated, and a
  trial ECO was still running); it was not tried later in the run.

Time line
---------

==========================  =====================
step                        UTC
==========================  =====================
start                       23:58:22
lane's GDS, views           about 01:45
lane's sign-off in make     to 02:58 (PASS)
lane's release run          02:59 to 03:16 (PASS)
top's final stage (ECO)     02:08 to 03:49
top's GDS                   03:57:45
top's sign-off in make      from 03:58
==========================  =====================

Flow step times: the top's placement 24 min, tree 3 min, global route
15 min, router 1 h 2 min (14.9 GB); the lane's router 1 h 5 min (19.8 GB)
(``scripts/stage_times.py`` on the logs).

.. image:: pictures/astc_encoder_final_r33.png
   :alt: The top of r33 after its final stage: twelve lanes in two rows, the spine between them, SRAMs at both ends

The top of r33 after its final stage (``scripts/final_picture.sh`` on
r33's ``6_final.odb``).
