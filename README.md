# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after its final stage (r24, the release build): twelve lanes in two rows around the spine](runs/pictures/astc_encoder_final_r24.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) and the
[sign-off summary](doc/signoff.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

Release 1.0 is the build of commit `3b87e35` (r24); the records and this
README landed after it, in commits that change no file the build reads.
Both levels are **signed off**
from one uninterrupted `make -k -j2 signoff FLOW_VARIANT=r24` from an
empty build folder on commit `3b87e35` (runs record r24): SIGNOFF PASS at
the lane (27 checks) and at the top (29 checks), the lane's and the top's
scan shift and clock reports pass, and flat timing of the assembled macro
passes. The release runs on the same databases (`signoff run --release`,
the two lines of `make release`) give SIGNOFF PASS at both levels
(lane: 28 checks, 14:26 to 14:41; top: 30 checks, 16:04 to 17:21, both
with the record check and `"release": true`). The RTL is frozen at commit `c506214`; the reference model
and both testbenches pass, with mutants and coverage passing at both
levels.

The build took 3 h 32 min from the empty folder to the top's sign-off
verdict: the lane's GDS at 1 h 18 min, the top's at 2 h 31 min, the top's
sign-off run on 8 cores for an hour; make's post-layout scripts and
hand-off views followed, and make ended with exit status 0 after 4 h 25
min. The lane's build repeats r23's
figure for figure. At the top, the final stage's ECO now repairs hold to
8 ps, since sign-off's extraction of the rerouted top reads hold several
ps under the ECO's own reading (5.1 ps in r23, 7.3 ps in r24): it made 291
threshold swaps and 337 hold buffers, routed 9,251 nets again, and left
sign-off's hold at +0.75 ps at FF, with setup +3.7 ps at SS. Flat timing
now counts the port budgets from the top's own registers, as sign-off
does, and passes (setup +4.5 ps at SS, hold +0.7 ps at FF, the same worst
path as sign-off's).

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | +12.9 ps, extracted (sign-off) | r24 |
| hold, lane | 0 ps | +8.6 ps (sign-off, FF) | r24 |
| clock, top, SS, 5% OCV | 889 ps | +3.7 ps at SS, +89.3 at TT, +131.2 at FF, in both modes, extracted (sign-off); flat timing +4.5 ps at SS | r24 |
| hold, top | 0 ps | +0.75 ps at FF (a spine scan path), +8.4 ps at TT, +7.0 ps at SS, in both modes (sign-off); flat timing +0.7 ps at FF | r24 |
| clock insertion and skew, lane | port registers within 30 ps of the mean | 311.7 ps mean at SS, 40.4 ps skew; port registers within 21.0 ps of the mean (sign-off port skew; clock report PASS) | r24 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 606.2 ps mean at SS, 58.5 ps skew; sign-off port skew 37.2 ps against 44.45, clock slew 51.5 ps at TT; clock report PASS, port registers within 18.2 ps of the mean | r24 |
| routing, lane | no overflow, no DRC | 0 overflow, 0 router violations after 7 passes, nothing routed again in the ECO (sign-off routing and lvs) | r24 |
| routing, top | no overflow, no DRC | 0 overflow, 0 router violations after 7 passes and after the ECO's 5; sign-off routing, lvs and drc (546 windows) pass | r24 |
| scan shift, lane | every chain shifts, then a functional reset | 2 chains of 3,719 flops, reordered by clock leaf, 0 mismatches (`scripts/scan_shift.sh`) | r24 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains, longest 3,989, 0 mismatches (`scripts/scan_shift.sh` in make) | r24 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | lane 93.3% and 95.0% of control mutants, top 90.0% and 85.0% (sign-off `mutants`) | r24 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with exclusions and reasons in signoff/ | r24 |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed (716,000 as corrected in the specification) | lane 57,712 synthesized and 60,060 placed; top 32,597 placed of its own, with 12 lanes and 5 SRAMs; 753,317 placed in all (sign-off's placed counts, top plus twelve lanes) | r24 |
| lane outline | 2:3 at 58%, at most 14,700 um2 | 146.61 x 97.74 um (14,330 um2), 61.2% after routing | r24 |
| top outline | at most 270,000 um2 | 904.66 x 291.48 um (263,690 um2), 70.3% | r24 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 14.8%, top 6.0% of cell area (the ECO stage's count on each final database) | r24 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.424% with the workload's 10.43 mW; top VDD 1.75%, VSS 1.63% with the workload's 171.5 mW (157.0 mW in the macros: twelve lanes at the lane's 10.43 mW each, and the five SRAMs) | r24 |
| flat timing | met across the hierarchy | setup +4.5 ps at SS, hold +0.7 ps at FF and +7.0 ps at SS, in both modes, `scripts/flat_timing.sh` PASS | r24 |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: SIGNOFF PASS, 27 checks, and its release run, SIGNOFF PASS, 28 checks; top: SIGNOFF PASS, 29 checks, and its release run, SIGNOFF PASS, 30 checks | r24 |

The planned size was corrected in the specification (Size) to about
716,000 cells (12 lanes of about 58,000 and 20,000 of the top's own), against
the requirements' 327,000, since the lane came to 2.2 times its estimate.
The bench, mutant and coverage figures come from r24's sign-off runs, on
commit `3b87e35`. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode (with the
lane views' early derate), floorplan, power grid, scan stitching,
reordering and clock tree scripts, both levels to GDS and SIGNOFF PASS
from one uninterrupted `make signoff` (r24), the release runs of both
levels (r24), both levels' scan shift and clock reports, flat
timing, hand-off views (`make lane-handoff top-handoff`, run by `make
signoff`), the timing and IR summary ([doc/signoff.rst](doc/signoff.rst),
from r24), the project's own checks each seen to fail on a bad input, and
CI with its checks side by side.

Open, and seen but left alone:
- the top's hold at FF is +0.75 ps in sign-off: the ECO's 8 ps margin
  covered a 7.3 ps gap between its own reading and sign-off's extraction
  of the rerouted top, and that gap grows with the number of nets routed
  again (5.1 ps for 1,810 nets in r23, 7.3 ps for 9,251 in r24); a change
  that adds hold buffers at the top's final stage can fail it,
- the top's setup fell from +13.8 ps (r23e) to +3.7 ps at SS, the cost of
  the 8 ps margin on the resolve inputs' hold window,
- the flow's own final report of the top reads hold -3.46 ps at FF at 13
  endpoints, 9 of them SRAM inputs, which sign-off passes: the stock report
  reads the SPEF once for both corners; read for each corner, the same
  database gives sign-off's +0.75 ps (runs record r24 readings); the
  stock report is left as it is,
- the ECO stage reads setup from the timer's worst-slack figure, which
  after threshold swaps on slew drivers reads about -1,000 ps where no path
  is under -100 ps (r24 readings); r24's stage had hold to repair in any
  case, so the figure changed nothing there, but it would send a stage
  whose swaps met every check on to a router run it does not need; the
  stage is not changed in the release,
- the build took 4 h 25 min with its post-layout scripts and views; the
  release runs are runs of their own on top of that (about 15 minutes for
  the lane and 77 minutes for the top on 6 cores),
- the lane's size, 2.2 times the plan (r01), which sets the total near
  753,000 placed cells.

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
