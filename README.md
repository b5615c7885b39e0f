# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after its final stage (r26, release 1.1): twelve lanes (grey) in two rows around the spine, the SRAMs in blue, the spine's cells in orange and the top's wires by layer](runs/pictures/astc_encoder_final_r26.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) and the
[sign-off summary](doc/signoff.rst). The runs record is in
[runs/](runs/runs.rst). A close-up of the spine's west end, with the
resolve port and the tile buffer, is in
[runs/pictures](runs/pictures/astc_encoder_west_r26.png).

## Status

Release 1.1 is the build of commit `824f94a` (r26). The records, this
README and the picture scripts landed after it. Of the files the build
reads, only the Makefile changed (c3de9b5, a new `pictures-final` target,
which `make signoff` does not run).
Both levels are **signed off** from one uninterrupted
`make -k -j2 signoff FLOW_VARIANT=r26` from an empty build folder on that
commit (runs record r26): SIGNOFF PASS at the lane (27 checks) and at the
top (29 checks). The final stage now closes on extracted timing at each
corner, and the flow's final timing reads the same figures as sign-off in
`func` at both levels, to 0.01 ps. The RTL is frozen at commit `c506214`;
the reference model and both testbenches pass, with mutants and coverage
passing at both levels.

Release 1.2 (lane power) is signed off at both levels but **not yet
released**. Its third clean build r34 (`make -k -j2 signoff
FLOW_VARIANT=r34` from an empty build folder, a build of commit `4b4d20b`,
runs record r34) gave SIGNOFF PASS inside make at the lane (27 checks) and
at the top (29 checks). The lane draws **8.43 mW** on its workload run
(release 1.1: 10.43 mW, 19.2% less; goal 8.87 mW met): clock network 2.35,
registers 2.65, logic 3.42 mW (runs record r32, whose figures r33 and r34
repeat exactly). Its setup is +9.3 ps at SS and hold +9.4 ps at FF, drop
0.357%, SLVT 15.8%. The top's setup is +4.4 ps at SS (at
`gen_spine[3].u_stage.result_error_out[10]`), its hold +3.05 ps at FF in
both modes, clock slew 51.2 ps at TT against 60, port skew 38.3 ps against
44.45, power 147.5 mW (release 1.1: 171.5 mW) and drop 1.62%. The top's
final stage accepts a database only once sessions timed as sign-off times,
one mode and corner each, read 1 ps of setup and hold slack. make's post-layout scripts
passed at both levels in r34: scan shift (lane: 2 chains, longest 3,726;
top: 24 chains, longest 3,996), the clock reports (top: port registers
within 24.0 ps of the mean, against 30), and flat timing of the assembled
macro (setup +4.4 ps at SS, hold +3.1 ps at FF), and make wrote the
hand-off views of both levels; its log shows no failed target, 5 h 54 min
after the start.
The release runs of release 1.2 have not been made, and
[doc/signoff.rst](doc/signoff.rst) and the table below still give release
1.1's figures (r26).

Release 1.1 stays buildable from its commit: `git checkout 824f94a`, then
`make -k -j2 signoff FLOW_VARIANT=r26` and `make release FLOW_VARIANT=r26`
from an empty build folder (about 4 h 40 min and 1 h 30 min).

Release 1.0 is the build of commit `3b87e35` (r24): SIGNOFF PASS at both
levels, with setup +12.9 ps and hold +8.6 ps at the lane and setup
+3.7 ps and hold +0.75 ps at the top, and its release runs passed.

In release 1.1 (r26), make's post-layout scripts all pass at both levels:
scan shift, the clock reports and flat timing of the assembled macro
(setup +11.2 ps at SS, hold +1.6 ps at FF). make ended with exit status 0 after 4 h 39 min, and the
hand-off views of both levels are in build/handoff/. The release runs on
the same databases (`signoff run --release`, the two lines of
`make release`) give SIGNOFF PASS at both levels (lane: 28 checks; top: 30 checks, both with `"release": true`).

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | +12.9 ps, extracted (sign-off) | r26 |
| hold, lane | 0 ps | +8.6 ps (sign-off, FF) | r26 |
| clock, top, SS, 5% OCV | 889 ps | +11.1 ps at SS (the resolve input `rsv_kind[0]`), +89.3 at TT, +130.6 at FF, extracted (sign-off) | r26 |
| hold, top | 0 ps | +1.57 ps at FF (a spine scan path), +5.2 ps at TT, +3.2 ps at SS, in both modes (sign-off) | r26 |
| clock insertion and skew, lane | port registers within 30 ps of the mean | 311.7 ps mean at SS; sign-off port skew 18.4 ps against 44.45, clock slew 31.1 ps at TT; clock report PASS | r26 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 605.8 ps mean at SS, 58.1 ps skew; sign-off port skew 37.3 ps against 44.45, clock slew 54.3 ps at TT; clock report PASS, port registers within 18.1 ps of the mean | r26 |
| routing, lane | no overflow, no DRC | 0 overflow, 0 router violations after 7 passes, nothing routed again in the ECO (sign-off routing and lvs) | r26 |
| routing, top | no overflow, no DRC | 0 overflow, 0 router violations after 7 passes and after the ECO's 4 (476 nets routed again); sign-off routing, lvs and drc pass | r26 |
| scan shift, lane | every chain shifts, then a functional reset | 2 chains of 3,719 flops, reordered by clock leaf, 0 mismatches (`scripts/scan_shift.sh`) | r26 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains, longest 3,989, 0 mismatches (`scripts/scan_shift.sh` in make) | r26 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | lane 93.3% of all and 95.0% of control mutants, top 90.0% and 85.0% (sign-off `mutants`) | r26 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with exclusions and reasons in signoff/ | r26 |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed (716,000 as corrected in the specification) | lane 57,712 synthesized and 60,060 placed; top 32,145 placed of its own, with 12 lanes and 5 SRAMs; 752,865 placed in all (sign-off's placed counts, top plus twelve lanes) | r26 |
| lane outline | 2:3 at 58%, at most 14,700 um2 | 146.61 x 97.74 um (14,330 um2), 61.2% after routing | r26 |
| top outline | at most 270,000 um2 | 904.66 x 291.48 um (263,690 um2), 70.3% | r26 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 14.8%, top 6.1% of cell area (the ECO stage's count on each final database) | r26 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.424% with the workload's 10.43 mW; top VDD 1.74%, VSS 1.63% with the workload's 171.5 mW | r26 |
| flat timing | met across the hierarchy | setup +11.2 ps at SS, hold +1.6 ps at FF and +3.4 ps at SS, in both modes, `scripts/flat_timing.sh` PASS | r26 |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: SIGNOFF PASS, 27 checks, and its release run, SIGNOFF PASS, 28 checks; top: SIGNOFF PASS, 29 checks, and its release run, SIGNOFF PASS, 30 checks | r26 |

The planned size was corrected in the specification (Size) to about
716,000 cells (12 lanes of about 58,000 and 20,000 of the top's own), against
the requirements' 327,000, since the lane came to 2.2 times its estimate.
The bench, mutant and coverage figures come from r26's sign-off runs, on
commit `824f94a`. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode (with the
lane views' early derate), floorplan, power grid, scan stitching,
reordering and clock tree scripts, a final stage that closes on extracted
timing at each corner, both levels to GDS and SIGNOFF PASS from one
uninterrupted `make signoff` (r26), the release runs of both levels,
both levels' scan shift and clock reports, flat timing, hand-off views
(`make lane-handoff top-handoff`, run by `make signoff`), the timing and
IR summary ([doc/signoff.rst](doc/signoff.rst), from r26), the project's
own checks each seen to fail on a bad input, and CI with its checks side by
side.

Open, and seen but left alone:
- release 1.2: the release runs of both levels on r34's databases
  (`make release FLOW_VARIANT=r34`), then doc/signoff.rst and the table
  below from r34,
- the top's setup at SS is +4.4 ps in r34, against +21.7 ps in r33, whose
  tree step differed (commit `f85a85f` came between them),
- the flow's `shift` sessions read the resolve registers' hold at FF up to
  2.8 ps lower than its `func` sessions (r34), so the final stage's
  acceptance is stricter than sign-off there; the cause is not known,
- the lane's rtl check rests on two `[[retimed]]` entries for the merged
  enable flops of the mode decode and the partition hash; one delay line
  for both gates in the RTL would remove them,
- two lane mutants survive in `rtl/lane_axis.v`, which release 1.2 does not
  change (sign-off `mutants` passes at 93.3%): a partition count bit stuck
  at 1 in the first operands and an inverted step bit in the entry
  magnitude. Which inputs would make either reach an output was not
  worked out; the testbench is locked in this release,
- the top's hold at FF is +1.57 ps in sign-off. It is closed on the
  final extraction with no allowance, and the flow reads the same figure,
  but the margin is small,
- the top's setup at the resolve inputs is +11.1 ps at SS, 2.7 ps short of
  r23e's +13.8 ps,
- in `shift` the flow's final timing reads up to 9 ps more slack than
  sign-off at SS (hold at the lane, setup at both levels). Sign-off reads
  its own copy of the kit's sequential Liberty without the clock gates'
  `when` conditions; with that copy the flow's session gives sign-off's
  figures (runs record r26). The flow keeps the kit's files,
- the ECO's router still makes two passes over the whole top, about 14 min
  each, however few nets it routes: 476 nets took 35 min (9,251 took
  42 min in r24),
- the release runs are runs of their own, outside `make signoff`, since
  sign-off refuses `--record` with `--release`,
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
