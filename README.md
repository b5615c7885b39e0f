# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after routing (r14): twelve lanes in two rows around the spine](runs/pictures/astc_encoder_route_r14.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit `c506214`:
the last change kept `blk_ready` off the output buffer's clock gates, after
the top's first trunk clock tree showed it failing setup there (r11). The
reference model and both testbenches pass, with mutants and coverage passing
at both levels; coverage has run in CI since the freeze.

The lane is routed to GDS with no DRC violation and has had a whole sign-off
run (r12). It passed 24 checks, IR drop among them at 0.497% against its
0.5% share, and failed two. Setup misses by 26.1 ps at 12 endpoints once
extracted; the timing ECO closes it (+3.9 ps), but its rerouting has not
finished yet, so r10's figures stand. The `rtl` check pairs 143 of the
RTL's registers with none, because synthesis renamed register arrays; the
next synthesis of each level keeps their names.

The top is routed to GDS (r14, one router violation left) and has had its
first whole sign-off run. It passed 18 checks, DRC, LVS, bench, coverage
and mutants among them, and setup at every corner. Its gate-level runs fail,
because the tree hook had put both tile banks' clocks on a gated leaf; that
is fixed in the scripts and in the ECO stage, which was still running on a
copy of the database (r14e) at this writing. Hold misses by 15.9 ps at the
resolve inputs, whose window is narrowed by 5% variation over about 600 ps
of insertion. Every miss is listed with its figure and cause in
signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps | -26.1 ps at 12 endpoints, extracted (sign-off) | r12 |
| hold, lane | 0 ps | +7.0 ps (sign-off, FF) | r12 |
| clock, top, SS, 5% OCV | 889 ps | met in both modes at every corner, extracted (sign-off) | r14 |
| hold, top | 0 ps | -15.9 ps at 122 resolve inputs (sign-off, FF); -9.5 ps at `scan_in[15]` (SS) | r14 |
| clock insertion and skew, top | port registers within 30 ps of the mean | 601.9 ps mean at SS, 50.5 ps skew; port registers within 18.4 ps (clock report PASS) | r14 |
| routing, lane | no overflow, no DRC | 0 DRC after 8 router passes | r12 |
| scan shift, top | every chain shifts, then a functional reset | 24 chains of 3,995 or 3,996 flops (95,890), 0 mismatches, ports low after reset (`scripts/scan_shift.sh`) | r14 |
| routing, top | no overflow, no DRC | 0 overflow at global route (5.8% used); 1 router violation after 64 passes, at the abutted shortlist banks | r14 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 85% of 30 and 70% of 20 at each level | lane 90% and 95% (r12); top passes | signoff `mutants` |
| coverage | 90% of lines and branches | lane 100% and 100% (r12); top passes, with exclusions and reasons in signoff/ | signoff `coverage` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed | lane 57,948 synthesized, 63,894 placed (r12); top 41,337 instances routed, with taps and without fill (r14) | r12, r14 |
| lane outline | 2:3 at 58% | 147.0 x 98.0 um die, 63.1% after routing | r12 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 18.8% (r10 placed), top 9.3% (r08) | r10, r08 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.497% with the workload's 10.5 mW (r12); top not judged, the workload fails on its final netlist (r14) | r12, r14 |
| flat timing | met across the hierarchy | -26.1 ps setup at SS (in the lane), -15.1 ps hold at FF (a scan path between columns 4 and 5), `scripts/flat_timing.sh` FAIL | r14 |
| DRC, LVS, sign-off | SIGNOFF PASS per level | lane: drc and lvs pass, SIGNOFF FAIL on slack and rtl (r12); top: drc (546 of 2,730 windows) and lvs pass, SIGNOFF FAIL on 11 checks (r14) | r12, r14 |

The bench, mutant and coverage figures of the top come from the commit that
carries this README. The flow runs name their commits in their records.

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels (frozen), testbenches passing on the
RTL, mutants and coverage of both levels, constraints by mode, floorplan,
power grid, scan stitching and clock tree scripts, both levels to GDS with a
whole sign-off run each, and the floorplan and early sign-off checks in CI.

Open, with their figures in signoff/pending and the runs record:
- the lane's setup miss (the ECO's rerouting) and its `rtl` check (the next
  synthesis),
- the top's gate-level runs, power and drop (the tile banks' clocks, fixed
  for the next run and in the ECO stage), its resolve port window, the
  `rtl` check (the next synthesis), the lane abstract in its layout, and the
  last router violation at the shortlist banks,
- the lane's size, 2.2 times the plan (r01), which sets the total near
  730,000 placed cells.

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
| `make signoff` | every level to GDS, then sign-off with `--record` and the post-layout scripts; hours, outside CI |
| `make bumps` | regenerates the top's bump feed points for the drop analysis from its supply grid |
| `make check-lane-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early-lane early-top` | sign-off's early checks of the constraints and taps |

`FLOW_VARIANT=NAME` names a run's folder under build/flow, and
`LANE_VARIANT=NAME` the lane run that the top takes its views from (the
top's own name unless given).

Make `build/` a link to a folder outside the checkout before long runs.
