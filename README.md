# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after its final stage (r23e): twelve lanes in two rows around the spine](runs/pictures/astc_encoder_final_r23e.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) and the
[sign-off summary](doc/signoff.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

The lane is **signed off** from one clean build (r23), with a release run
that passes too. The top is **signed off** after a second ECO round by hand on that
build's routed top (r23e): SIGNOFF PASS with 29 checks passed, drc
included (3,133 s). The build's own ECO left hold 2.1 ps short at three
endpoints at FF. The
assembled macro is **not closed**: flat timing still misses hold by 4.3 ps
at SS on one input port (r23e), no longer on lane outputs. Release 1.0 is not named: the top has no release run. The RTL is
frozen at commit `c506214`; the reference model and both testbenches
pass, with mutants and coverage passing at both levels.

The figures come from commit `793abef`'s flow and the runs record r23.
r23 is `make -k -j2 signoff FLOW_VARIANT=r23` from an
empty build folder on commit `793abef`. It gives the lane's timing views an
early derate of 0.86 in the top's constraints: the views keep the latest
path's clock-to-output, which is 6 to 9% over the lane's earliest, so the
top had timed hold from every lane output about 10 ps late, and flat
timing showed it (-5.0 ps in r21e). The script that writes the routed
lane's views measures the gap and stops where the derate would not cover
it. make built both levels to GDS, ran their post-layout scripts and wrote
the lane's hand-off views; its two sign-off runs stopped at once, since
sign-off refuses `--record` with `--release`, and were run by hand with
the command the Makefile now gives (`49b4980`).

The lane is **signed off**: SIGNOFF PASS with 27 checks passed (r23),
setup +12.9 ps at SS, hold +8.6 ps at FF, drc and lvs passing; the release
run on the same databases (`signoff run --release`, the command of `make
release`) gives SIGNOFF PASS with 28 checks, the record check included.
Its final stage met both checks with two threshold swaps; its scan shift
and clock report pass (every port group within 21.0 ps of the mean).

The top: the build's ECO stage found 198 endpoints short of hold on the
lane's final views (-14.5 ps, nearly all lane outputs into the spine) and
mended them with 52 threshold swaps and 199 hold buffers, read +3.01 ps,
and routed 1,810 nets again; extracted after routing, three endpoints
missed by up to 2.1 ps at FF (`scan_in[17]` into the selector, and two of
the selector's scan paths), and its sign-off run was stopped after that
check. The second round (r23e) read the routed top's extraction, made 30
threshold swaps and 10 hold buffers, and routed 627 nets again in 41
minutes. Its sign-off run (`signoff run --record -j 9 -D variant=r23e -D
lane_variant=r23`, from 09:41) passed slack at every corner in both
modes, setup +13.8 ps at SS and hold +1.9 ps at FF, with clocks, lvs,
routing, ir, mutants and coverage, and drc; it ended at 10:33 with
SIGNOFF PASS, 29 checks passed: 32,168 placed cells of the top's own
(752,888 with the lanes), 70.3% utilization, clock slew 51.3 ps, port skew
36.7 ps against 44.45, drop 1.74% on VDD and 1.63% on VSS with 171.5 mW. On r23e the top's clock report passes, and
flat timing passes hold at FF (+1.9 ps) and misses it at SS only on one
input port (`scan_in[15]`, -4.3 ps).

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | +12.9 ps, extracted (sign-off) | r23 |
| hold, lane | 0 ps | +8.6 ps (sign-off, FF) | r23 |
| clock, top, SS, 5% OCV | 889 ps | +13.8 ps at SS (a resolve input), met in both modes at every corner, extracted (sign-off) | r23e |
| hold, top | 0 ps | +1.9 ps at FF (a spine scan path), +6.9 ps at TT, +4.5 ps at SS, in both modes (sign-off) | r23e |
| clock insertion and skew, lane | port registers within 30 ps of the mean | 311.7 ps mean at SS, 40.4 ps skew; port registers within 21.0 ps of the mean (clock report PASS) | r23 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 607.1 ps mean at SS, 62.1 ps skew; port registers within 18.7 ps of the mean (clock report PASS); sign-off port skew 41.8 ps against 44.45, clock slew 51.8 ps at TT | r21e |
| routing, lane | no overflow, no DRC | 0 overflow, 0 router violations after 7 passes, nothing routed again in the ECO (sign-off routing and lvs) | r23 |
| routing, top | no overflow, no DRC | 0 overflow, 0 router violations after 5 passes and after the ECO's 5; sign-off routing and lvs pass | r21, r21e |
| scan shift, lane | every chain shifts, then a functional reset | 2 chains of 3,719 flops, reordered by clock leaf, 0 mismatches (`scripts/scan_shift.sh`) | r23 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains, 95,714 flops, 0 mismatches (`scripts/scan_shift.sh` in make) | r23 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | pass at both levels (lane r21, top r21e) | signoff `mutants` |
| coverage | 90% of lines and branches | pass at both levels (lane r21, top r21e), with exclusions and reasons in signoff/ | signoff `coverage` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed (716,000 as corrected in the specification) | lane 57,712 synthesized and 60,034 placed; top 31,356 placed of its own, with 12 lanes and 5 SRAMs; 751,764 placed in all (sign-off's counts) | r21, r21e |
| lane outline | 2:3 at 58%, at most 14,700 um2 | 146.61 x 97.74 um (14,330 um2), 61.2% after routing | r23 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 14.8%, top 6.3% of cell area (the ECO stage's count on each final database) | r21, r21e |
| static IR drop | 0.5% lane, 2.5% top | lane 0.425% with the workload's 10.43 mW; top VDD 1.74%, VSS 1.63% with the workload's 171.4 mW (157.0 mW in the SRAMs) | r21, r21e |
| flat timing | met across the hierarchy | setup +12.9 ps at SS (inside lane 11); hold +1.9 ps at FF, -4.3 ps at SS at the input `scan_in[15]`, `scripts/flat_timing.sh` FAIL | r23e with r23 |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: SIGNOFF PASS, 27 checks, and a release run, SIGNOFF PASS, 28 checks, from a clean build (r23); top: SIGNOFF PASS, 29 checks, after a second ECO round by hand (r23e); no release run of the top | r23, r23e |

The planned size was corrected in the specification (Size) to about
716,000 cells (12 lanes of about 58,000 and 20,000 of the top's own), against
the requirements' 327,000, since the lane came to 2.2 times its estimate.
The bench, mutant and coverage figures of the top come from the commit that
carries this README. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode (with the
lane views' early derate), floorplan, power grid, scan stitching,
reordering and clock tree scripts, both levels to GDS from one clean build
(r23), the lane's SIGNOFF PASS and release run (r23), both
levels' scan shift and clock reports, hand-off views (`make lane-handoff
top-handoff`), the project's own checks each seen to fail on a bad input,
and CI with its checks side by side.

Open, with their figures in signoff/pending and the runs record:
- flat timing's hold: -4.3 ps at SS on `scan_in[15]` (r23e; FF passes at
  +1.9 ps, and no lane output is among the worst); the input paths read worse flat because
  the constraints' port delays refer to the register nearest the mean
  clock arrival, which is a lane's register when the lanes are read flat;
  flat timing reading the hand-off constraints, which name the top's
  reference register, would judge the same budgets as sign-off,
- the top's hold after the build's own ECO: its estimate for the rerouted
  buffers' nets left three endpoints 2.1 ps short, which a second ECO round
  by hand mended (r23e); the ECO's hold margin (3 ps) needs to cover that
  gap for one `make signoff` to end in both verdicts with no round by hand,
- one uninterrupted `make -k -j2 signoff` that ends in both verdicts: r23's
  make built both levels and ran the post-layout scripts, and its sign-off
  runs were run by hand after the `--record --release` refusal (the
  Makefile now gives the command that was run),
- release 1.0: the lane's release run passes (r23); the top has none yet,
  and doc/signoff.rst still gives r21 and r21e,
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
| `make release` | release runs of both levels (`signoff run --release`) on the databases that `make signoff` judged |
| `make lane-handoff top-handoff` | hand-off views of each level into build/handoff/ |
| `make summary LANE_RUN=... TOP_RUN=...` | doc/signoff.rst from the sign-off runs |
| `make bumps` | regenerates the top's bump feed points for the drop analysis from its supply grid |
| `make check-lane-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early-lane early-top` | sign-off's early checks of the constraints and taps |

`FLOW_VARIANT=NAME` names a run's folder under build/flow, and
`LANE_VARIANT=NAME` the lane run that the top takes its views from (the
top's own name unless given).

Make `build/` a link to a folder outside the checkout before long runs.
