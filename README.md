# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after placement: twelve lanes in two rows around the spine](runs/pictures/astc_encoder_place_r08.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the reference model and both
testbenches are complete and pass, with mutants and coverage passing at both
levels. Both levels are placed at 889 ps with no failing path: the lane with
30.9 ps to spare (r10) and the top with 21.5 ps (r08). The lane's clock tree
and global route close setup and hold after repair, with no overflow (r10). The top's first clock tree
failed in hold repair, because its register arrivals spread by 130 ps (r08).
Detailed routing of the lane was still running when these figures were
taken; GDS and the sign-off runs of both levels have not been run.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps, WNS no worse than -45 ps at placement | +30.9 ps placed | r10 |
| clock, lane, after the tree and global route | 889 ps | +0.79 ps after the tree, +0.25 ps after global route (flow repair) | r10 |
| clock, top | 889 ps, WNS no worse than -45 ps at placement | +21.5 ps placed | r08 |
| hold, lane | 0 ps | +15 ps after the tree and after global route, 5,896 + 175 hold buffers (flow estimate) | r10 |
| hold, top | 0 ps | -136 ps after the tree (fast corner); repair stopped | r08 |
| routing, lane | no overflow, no DRC | 0 overflow at global route, M2 at 52%; detailed routing not finished | r10 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| mutants | 26 of 30 and 14 of 20 at each level | top 27 of 30 and 17 of 20; lane 27 of 30 and 19 of 20 | signoff `mutants` |
| coverage | 90% of lines and branches | top and lane pass, with exclusions and reasons in signoff/ | signoff `coverage` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed | lane 56,324 placed, top 25,954, about 702,000 in all | r10, r08 |
| lane outline | 2:3 at 58% | 147.0 x 98.0 um die, 57.2% after placement | r10 |
| channels | at most 12 um | 4 um with hard blockages | r08 |
| SLVT share | at most 25% per level | lane 18.8%, top 9.3% | r10, r08 |
| static IR drop | 0.5% lane, 2.5% top | not run | |
| DRC, LVS, sign-off | SIGNOFF PASS per level | not run | |

The bench, mutant and coverage figures come from the commit that carries
this README. The flow runs name their commits in their records; r07 ran on
the database of r06 (commit b568317).

Closed: specification with its design review, model with a decoder check of
every packed block, RTL of both levels, testbenches passing on the RTL,
mutants and coverage of both levels, constraints by mode, floorplan, power grid
and scan stitching scripts, both levels placed at 889 ps with their
floorplan targets met, and the floorplan and early sign-off checks in CI.

Open, with their figures in signoff/pending and the runs record:
- the top's clock tree: the plan's trunk along the spine with a tap per lane
  pair in place of one balanced tree, and views from the routed lane,
- the lane's size, 2.3 times the plan (r01), which sets the total near
  702,000 placed cells,
- detailed routing, GDS, sign-off, IR drop and the hand-off views of both
  levels.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and Python 3.11 with pytest. The model's test also imports
`astc-encoder-py`, a wrapper of the reference ASTC codec, as an independent
decoder.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make model-test` | the model's own tests, with every block decoded by the reference codec |
| `make tables vectors` | regenerates the tables and the bench vectors from the model |
| `make bench` | sign-off's lock, design and bench checks of both levels |
| `make xcheck` | four-state simulation of the whole encoder in Icarus |
| `make lane-place top-place` | the flow of each level through placement (also `-cts`, `-route`, `-final`, `-gds`) |
| `make signoff` | every level to GDS, then sign-off with `--record` and the post-layout scripts; hours, outside CI |
| `make check-lane-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early-lane early-top` | sign-off's early checks of the constraints and taps |

Make `build/` a link to a folder outside the checkout before long runs.
