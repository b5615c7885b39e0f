# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after its final stage (r21e): twelve lanes in two rows around the spine](runs/pictures/astc_encoder_final_r21.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) and the
[sign-off summary](doc/signoff.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

Both levels are **signed off** by the sign-off command: the lane from a
clean build (r21) and the top from a second ECO round on that build's
final database (r21e), with r21's lane in it. The assembled macro is **not
yet closed**: the project's own flat timing across the hierarchy misses
hold by 5.0 ps at FF on paths from lane outputs into the spine, and the
one `make signoff` from a clean checkout has not yet run through on its
own. The RTL is frozen at commit `c506214`: the last change kept
`blk_ready` off the output buffer's clock gates, after the top's first
trunk clock tree showed it failing setup there (r11). The reference model
and both testbenches pass, with mutants and coverage passing at both
levels; coverage has run in CI since the freeze.

r21 (runs record r21) is `make -k -j2 signoff FLOW_VARIANT=r21` from an
empty build folder, started on commit `f15f518`, with the ECO commits
`2ac8567` and `fe8eec3` and the tree commit `fc061ca` in place before the
steps that read them. Each level's scan chains are reordered by clock-tree
leaf after its tree (r20), and the final stage's ECO now swaps thresholds
first, which keeps every routed wire.

The lane is **signed off**: SIGNOFF PASS with 27 checks passed (r21),
with setup +12.6 ps at SS, hold +5.4 ps at FF, the `rtl` check, drc and
lvs passing. Its final stage met both checks with two threshold swaps, so
nothing was routed again; its own post-layout scripts pass (scan shift of
both reordered chains, and the clock report with every port group within
21.3 ps of the mean against the plan's 30 ps).

The top is **signed off**: SIGNOFF PASS with 29 checks passed (r21e,
81 min on 6 cores), with setup +5.5 ps at SS and hold +0.45 ps at FF, the
resolve inputs' window met at every corner, clock slew 51.8 ps at TT,
port skew 41.8 ps against 44.45, drop 1.74% on VDD and 1.63% on VSS
against 2.5%, drc on 546 windows and lvs passing. r21's own top sign-off
run failed slew by 0.3 ps at one buffer and was then killed for memory;
the ECO stage now keeps slew 5% under the limit, and the second ECO round
(r21e) mended it with two threshold swaps, again with nothing routed. The
top's scan shift (24 reordered chains, 95,714 flops) and its clock report
(port registers within 18.7 ps of the mean) pass. Flat timing meets setup
(+13.1 ps) and misses hold at 5 lane-to-spine paths or more (-5.0 ps at
FF, -0.4 ps at SS), which read at least 5 ps worse flat than through the
lane's timing views; that row stays in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | +12.6 ps, extracted (sign-off) | r21 |
| hold, lane | 0 ps | +5.4 ps (sign-off, FF) | r21 |
| clock, top, SS, 5% OCV | 889 ps | +5.5 ps at SS (a resolve input), met in both modes at every corner, extracted (sign-off) | r21e |
| hold, top | 0 ps | +0.45 ps at FF (lane 11 to spine stage 5), +6.3 ps at TT, +7.3 ps at SS, in both modes (sign-off) | r21e |
| clock insertion and skew, lane | port registers within 30 ps of the mean | 312.8 ps mean at SS, 41.3 ps skew; port registers within 21.3 ps of the mean (clock report PASS) | r21 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 607.1 ps mean at SS, 62.1 ps skew; port registers within 18.7 ps of the mean (clock report PASS); sign-off port skew 41.8 ps against 44.45, clock slew 51.8 ps at TT | r21e |
| routing, lane | no overflow, no DRC | 0 overflow, 0 router violations after 5 passes, nothing routed again in the ECO, no open net (sign-off routing and lvs) | r21 |
| routing, top | no overflow, no DRC | 0 overflow, 0 router violations after 5 passes and after the ECO's 5; sign-off routing and lvs pass | r21, r21e |
| scan shift, lane | every chain shifts, then a functional reset | 2 chains of 3,719 flops, reordered by clock leaf, 0 mismatches (`scripts/scan_shift.sh`) | r21 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains of 3,988 or 3,989 flops (95,714), reordered by clock leaf, 0 mismatches, ports low after reset | r21 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | pass at both levels (lane r21, top r21e) | signoff `mutants` |
| coverage | 90% of lines and branches | pass at both levels (lane r21, top r21e), with exclusions and reasons in signoff/ | signoff `coverage` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed (716,000 as corrected in the specification) | lane 57,712 synthesized and 60,034 placed; top 31,356 placed of its own, with 12 lanes and 5 SRAMs; 751,764 placed in all (sign-off's counts) | r21, r21e |
| lane outline | 2:3 at 58%, at most 14,700 um2 | 146.61 x 97.74 um (14,330 um2), 58.1% at the start, 61.2% after routing | r21 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 14.8%, top 6.3% of cell area (the ECO stage's count on each final database) | r21, r21e |
| static IR drop | 0.5% lane, 2.5% top | lane 0.425% with the workload's 10.43 mW; top VDD 1.74%, VSS 1.63% with the workload's 171.4 mW (157.0 mW in the SRAMs) | r21, r21e |
| flat timing | met across the hierarchy | setup +13.1 ps at SS (inside lane 5); hold -5.0 ps at FF and -0.4 ps at SS on paths from lane outputs into spine stages, `scripts/flat_timing.sh` FAIL | r21e with r21 |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: SIGNOFF PASS, 27 checks, from a clean build (r21); top: SIGNOFF PASS, 29 checks, drc on 546 windows and lvs pass, after a second ECO round by hand (r21e) | r21, r21e |

The planned size was corrected in the specification (Size) to about
716,000 cells (12 lanes of about 58,000 and 20,000 of the top's own), against
the requirements' 327,000, since the lane came to 2.2 times its estimate.
The bench, mutant and coverage figures of the top come from the commit that
carries this README. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode, floorplan,
power grid, scan stitching, reordering and clock tree scripts, both levels
to GDS, SIGNOFF PASS at both levels (lane r21, top r21e), both levels'
scan shift and clock reports, hand-off views (`make lane-handoff
top-handoff`), the sign-off summary (`make summary LANE_RUN=r21
TOP_RUN=r21e`, doc/signoff.rst), the project's own checks each seen to
fail on a bad input, and CI with its checks side by side.

Open, with their figures in signoff/pending and the runs record:
- flat timing's hold on paths from lane outputs into the spine (-5.0 ps at
  FF, -0.4 ps at SS, r21e with r21): they read at least 5 ps worse flat
  than through the lane's views, so the top needs about 8 ps of hold
  margin on them where it keeps 3 in its ECO,
- one clean `make -k -j2 signoff` that ends in both verdicts on its own:
  r21's top sign-off was killed for memory and failed slew by 0.3 ps, and
  the fixes (a 5% slew margin in the ECO, the top's sign-off on 6 cores
  with its post-layout scripts taking turns under a lock) have not yet run
  in a whole build; r21 with r21e took about 4 h 20 min from the empty
  folder to the top's verdict,
- release 1.0 from that clean build,
- the lane's size, 2.2 times the plan (r01), which sets the total near
  752,000 placed cells.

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
