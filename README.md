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
testbenches are complete and pass. Both levels are placed at 889 ps, and
neither meets timing at placement yet. Routing, the clock trees and the
sign-off runs of both levels have not been run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, SS, 5% OCV | 889 ps | lane placed WNS -112.5 ps | r02 | see r02 |
| clock, top | 889 ps | top placed WNS -2,036 ps (lane views from placement) | r03 | see r03 |
| 6x6 throughput | at most 144 cycles a block | 140 | bench `workload` | this commit |
| 4x4 throughput | at most 80 cycles a block | 80 | bench `workload` | this commit |
| lane count | 12 to 16 | 12 | r01 | see r01 |
| cells | about 327,000 placed | 778,905 synthesized (lane 62,913, top 23,949) | r01 | see r01 |
| lane outline | 2:3 at 58% | 148.5 x 98.3 um core, 62% after placement | r02 | see r02 |
| channels | at most 12 um | 4 um with hard blockages | r03 | see r03 |
| SLVT share | at most 25% per level | lane 15.2%, top 14.1% | r02, r03 | see runs |
| static IR drop | 0.5% lane, 2.5% top | not run | | |
| DRC, LVS, sign-off | SIGNOFF PASS per level | not run | | |

Closed: specification, model with a decoder check of every packed block,
RTL of both levels, testbenches passing on the RTL, constraints by mode,
floorplan, power grid and scan stitching scripts, both levels placed with
their floorplan targets met, and the floorplan and early sign-off checks in
CI.

Open, with their figures in signoff/pending and the runs record:
- timing at placement (both levels),
- the lane's size against the plan (r01),
- mutants, which cannot start because the lane RTL as Yosys reads it
  differs from the RTL as Verilator reads it,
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
