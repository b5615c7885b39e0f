# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after its final stage (r16): twelve lanes in two rows around the spine](runs/pictures/astc_encoder_final_r16.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) and the
[sign-off summary](doc/signoff.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**: the lane is, the top is not. The RTL is frozen at commit `c506214`:
the last change kept `blk_ready` off the output buffer's clock gates, after
the top's first trunk clock tree showed it failing setup there (r11). The
reference model and both testbenches pass, with mutants and coverage passing
at both levels; coverage has run in CI since the freeze.

Both levels were taken through the flow again from fresh syntheses in r16,
side by side: the top placed against the placed lane's views, built its
tree against the lane tree's, and routed while the lane routed.

The lane is **signed off** from a clean build: SIGNOFF PASS with 27
checks passed (r21, commit `f15f518` with the ECO commits `2ac8567` and
`fe8eec3`), with setup +12.6 ps at SS, hold +5.4 ps at FF, the `rtl`
check, drc and lvs passing. Its final stage met both checks with two
threshold swaps, which keep every routed wire, so nothing was routed
again; its own post-layout scripts pass (scan shift of both reordered
chains, and the clock report with every port group within 21.3 ps of the
mean against the plan's 30 ps).

The top has been through its final stage with the routed lane's views and
a whole sign-off run (r16, runs record r17). Its ECO swapped 7 thresholds
and added 36 hold buffers, and the router cleared its changes in five
passes. Setup then passes at every corner in both modes; equiv, gatesim,
power, electrical, macros, routing, rtl and lvs pass at the top for the
first time. It fails on three counts: hold misses by 14.1 ps at FF at 46
endpoints, the worst at the resolve port's inputs, whose window is too
narrow for both checks on this tree; clocks, with 97.7 ps of clock slew at
TT at four scan hand-off registers that the tree builder hung on upper
tree nets, and one resolve register 47.3 ps before the mean; and VSS
dropped 3.51% against the top's 2.5% (VDD 1.64%). The ground bumps had
missed their M8 straps by 0.34 um; with the bump rows moved over them, the
drop check alone on r16 passes (VDD 1.64%, VSS 1.71%, runs record r18).
The tree scripts now give such registers a leaf buffer, estimate the clock
wires with a capacitance fitted to extraction (the top's estimate was 82
ps late at SS), give the resolve and block ports' registers a branch of
their own and pad narrow hold windows in SLVT. r18 took them through the
ECO (setup +10.85 ps, hold +3.0 ps in the flow's own extraction), and its
sign-off run was cut off with its machine before any check reported, so
the resolve window is open until a sign-off run reads it.
Every miss is listed with its figure and cause in signoff/pending.

A second clean build (r20, runs record r20) reorders each level's scan
chains by clock-tree leaf after its tree (flow/scripts/scan_reorder.tcl),
since the location stitch before the tree left most scan links between
flops on different leaves, where they need hold buffers. Hold buffers at
the lane's tree fell from 5,333 to 1,300 (61,371 instances against
65,405), and at the top's from 3,952 to 2,744. The lane's router then
took 2 h 10 min in five passes (r16: 2 h 23 min in seven), and the top's
2 h 9 min in five beside it. The lane's final stage then needed six hold
buffers and one threshold swap, and routing them again took a whole pass
over the lane (39 min), so r20 did not reach its views or a sign-off run
in its session. The top's
resolve inputs still miss hold at global route (-8.48 ps), as in r19.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | +12.6 ps, extracted (sign-off) | r21 |
| hold, lane | 0 ps | +5.4 ps (sign-off, FF) | r21 |
| clock, top, SS, 5% OCV | 889 ps | met in both modes at every corner, extracted (sign-off) | r16 |
| hold, top | 0 ps | -14.1 ps at FF at 46 endpoints, the worst at resolve inputs; -4.5 ps at TT at 2, -2.4 ps at SS at one scan input (sign-off, after the ECO) | r16 |
| clock insertion and skew, lane | port registers within 30 ps of the mean | 312.8 ps mean at SS, 41.3 ps skew; port registers within 21.3 ps of the mean (clock report PASS) | r21 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 606.0 ps mean at SS, 87.4 ps skew; resolve registers up to 47.3 ps before the mean (clock report FAIL) | r16 |
| routing, lane | no overflow, no DRC | 0 overflow, 0 router violations after 5 passes, nothing routed again in the ECO, no open net (sign-off routing and lvs) | r21 |
| routing, top | no overflow, no DRC | 0 overflow, 0 router violations after 5 passes and after the ECO's 5; sign-off routing and lvs pass | r16 |
| scan shift, lane | every chain shifts, then a functional reset | 2 chains of 3,719 flops, reordered by clock leaf, 0 mismatches (`scripts/scan_shift.sh`) | r21 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains of 3,995 or 3,996 flops (95,890), 0 mismatches, ports low after reset | r14 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | pass at both levels (lane r16) | signoff `mutants` |
| coverage | 90% of lines and branches | pass at both levels (lane r16), with exclusions and reasons in signoff/ | signoff `coverage` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed (716,000 as corrected in the specification) | lane 57,712 synthesized and 60,034 placed (r21; 64,702 in r16); top 40,860 without fill, with 12 lanes and 5 SRAMs (r16); 817,284 placed in all (r16) | r21, r16 |
| lane outline | 2:3 at 58%, at most 14,700 um2 | 146.61 x 97.74 um (14,330 um2), 58.1% at the start, 61.2% after routing | r21 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 14.8% of cell area (r21, the ECO stage's count); top 5.4% (r16); final databases | r21, r16 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.425% with the workload's 10.43 mW (r21); top VSS 3.51% (FAIL) and VDD 1.64% with the workload's 172 mW (r16); with the bumps over their straps VSS 1.71%, VDD 1.64% (drop check alone on r16, commit `bb295a6`) | r21, r16 |
| flat timing | met across the hierarchy | setup +5.6 ps at SS (inside lane 5); hold -15.1 ps at FF (resolve input) and -6.5 ps at SS (a scan path into spine stage 5), `scripts/flat_timing.sh` FAIL | r16 with r16n |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: SIGNOFF PASS, 27 checks, from a clean build (r21); top: drc (546 windows) and lvs pass, 19 checks pass, SIGNOFF FAIL: slack, clocks and ir open, the rest only on pending rows since removed (r16) | r21, r16 |

The planned size was corrected in the specification (Size) to about
716,000 cells (12 lanes of about 58,000 and 20,000 of the top's own), against
the requirements' 327,000, since the lane came to 2.2 times its estimate.
The bench, mutant and coverage figures of the top come from the commit that
carries this README. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode, floorplan,
power grid, scan stitching and clock tree scripts, both levels to GDS,
hand-off views (`make lane-handoff top-handoff`), the sign-off summary
(`make summary LANE_RUN=r16n TOP_RUN=r16`, doc/signoff.rst), the project's own checks each seen to
fail on a bad input, and CI with its checks side by side.

Open, with their figures in signoff/pending and the runs record:
- the top's hold at the resolve port's inputs and its clock checks (a tree
  with the fitted clock estimate and leaf buffers, tried at the tree and at
  global route in r16c, then through the ECO in r18, whose sign-off run
  was lost with its machine),
- the lane's and the top's router time (2 h 23 min and 2 h 0 min side by
  side in r16); spreading the lane's cells did not shorten it (r17), and
  the top's ECO routed for another 2 h 2 min (r16), which its locking of
  untouched cells is meant to cut,
- flat timing's hold (-15.1 ps at a resolve input, -6.5 ps on a scan path
  into spine stage 5) and the top's scan shift on r16 (not run),
- one clean `make -k -j2 signoff` from an empty build that passes at both
  levels: r21 signed the lane off from one (runs record r21), and the
  top's part of that run is in the same record,
- the lane's size, 2.2 times the plan (r01), which sets the total near
  817,000 placed cells.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and Python 3.11 with pytest. The model's test also imports
`astc-encoder-py`, a wrapper of the reference ASTC codec, as an independent
decoder.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make -j 6 -Otarget ci`, which runs the checks side by side |
| `make model-test` | the model's own tests, with every block decoded by the reference codec |
| `make tables vectors` | regenerates the tables and the bench vectors from the model |
| `make bench` | sign-off's lock, design and bench checks of both levels |
| `make xcheck` | four-state simulation of the whole encoder in Icarus |
| `make lane-place top-place` | the flow of each level through placement (also `-cts`, `-route`, `-final`, `-gds`) |
| `make -k -j2 signoff` | both levels to GDS side by side, then sign-off with `--record`, the post-layout scripts and the hand-off views; hours, outside CI |
| `make lane-handoff top-handoff` | hand-off views of each level into build/handoff/ |
| `make summary LANE_RUN=... TOP_RUN=...` | doc/signoff.rst from the sign-off runs |
| `make bumps` | regenerates the top's bump feed points for the drop analysis from its supply grid |
| `make check-lane-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early-lane early-top` | sign-off's early checks of the constraints and taps |

`FLOW_VARIANT=NAME` names a run's folder under build/flow, and
`LANE_VARIANT=NAME` the lane run that the top takes its views from (the
top's own name unless given).

Make `build/` a link to a folder outside the checkout before long runs.
