# Putumayo-ASTC

Putumayo-ASTC is a real-time ASTC LDR texture encoder for the
render-to-texture path of a GPU. It takes resolved RGBA8 tiles on a 128-bit
valid/ready port and returns one 128-bit ASTC block per tile, for footprints
from 4x4 to 6x6 with one or two partitions and one or two weight planes. A
probe ranks a shortlist of candidate encodings, twelve hardened candidate
lanes try them on a shared texel stream, and the top packs the least-error
candidate. It is built as a hard macro in ASAP7 at 1.125 GHz (889 ps).

![Top level after placement: twelve lanes in two rows around the spine](runs/pictures/astc_encoder_place.png)

The specification is in [doc/](doc/plan.rst): the plan with floorplan and
clocking, the [interface](doc/interface.rst), the bit-exact
[candidate arithmetic](doc/arithmetic.rst), the generated
[tables](doc/tables.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst). The runs record is in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the reference model and both
testbenches are complete and pass. Both levels are placed at 889 ps. The
landed lane misses the placement goal by 35 ps (an earlier state of its
RTL met it and took a clock tree), and the top misses it by 126 ps. Routing, the clock trees and the
sign-off runs of both levels have not been run.

| target | specification | measured | run |
|---|---|---|---|
| clock, lane, SS, 5% OCV | 889 ps, WNS no worse than -45 ps at placement | landed RTL -79.6 ps placed; an earlier state -23.9 ps placed and +0.02 ps after its clock tree | r06, r04 |
| clock, top | 889 ps, WNS no worse than -45 ps at placement | -171 ps placed | r05 |
| hold, lane | 0 ps | +15 ps after the tree (flow estimate) | r04 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` |
| lane count | 12 to 16 | 12 | r01 |
| cells | about 327,000 placed | lane 59,912 placed, top 25,540, about 745,000 in all | r04, r05 |
| lane outline | 2:3 at 58% | 145.4 x 96.9 um, 59.6% after placement | r04 |
| channels | at most 12 um | 4 um with hard blockages | r03 |
| SLVT share | at most 25% per level | lane 18.2%, top 9.4% | r04, r05 |
| static IR drop | 0.5% lane, 2.5% top | not run | |
| DRC, LVS, sign-off | SIGNOFF PASS per level | not run | |

The bench figures and r06 come from the commit that carries this README.
The flow runs r04 and r05 were made on the working tree between the commits
named in their records, as the records say.

Closed: specification, model with a decoder check of every packed block,
RTL of both levels, testbenches passing on the RTL, constraints by mode,
floorplan, power grid and scan stitching scripts, both levels placed with
their floorplan targets met, and the floorplan and early sign-off checks in
CI.

Open, with their figures in signoff/pending and the runs record:
- the top's timing at placement (r05), which needs register stages between
  the sequencer and the select unit,
- the lane's size, 2.3 times the plan (r01),
- mutants at the top level, 25 of 30 caught where 26 are needed (the lane
  level passes), and survivors at both levels that need sharper tests,
- coverage (branches of the generated tables),
- clock trees, routing, GDS, sign-off, IR drop, the hand-off views.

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
| `make lane-place top-place` | the flow of each level through placement |
| `make check-lane-floorplan` | holds the placed lane to the floorplan and scan targets |
| `make early-lane early-top` | sign-off's early checks of the constraints and taps |

Make `build/` a link to a folder outside the checkout before long runs.
