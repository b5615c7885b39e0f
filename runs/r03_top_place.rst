Top placement with lane views from placement
============================================

The top was synthesized with the lanes as black boxes and placed at 889 ps
with the floorplan of the plan: six lanes a row (R0 north, MX south), 4 um
channels under hard blockages, the five SRAMs in the 92 um spine, the
resolve port west and the block port east. The lane views (LEF and Liberty)
came from the lane's placed database, before its clock tree. The top's RTL
is that of the commit that added the runs record. The floorplan check
passed every item (``check_floorplan.log``):

.. code-block:: text

   PASS slvt_share: 3835 of 27200 cells, 14.1%, at most 25%
   PASS macro_orientation: 12 lanes, 6 north in R0 and 6 south in MX, pins facing the spine
   PASS keepouts: 10 channels of 3.990 4.038 um, at most 12, each under a hard blockage
   PASS chains: 24 chains, 253 to 254 spine flops each, 6088 of 6088 flops on them

The die is 924.1 x 295.8 um. Timing after detailed placement is far off:

.. code-block:: text

   gen_lanes[11].u_lane/scan_en (astc_lane) -880.04 1157.23 -2037.27 (VIOLATED)
   gen_lanes[11].u_lane/best_tag[2] (astc_lane) -513.08  518.73 -1031.81 (VIOLATED)
   u_select.tile_x[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.17 1241.58 -403.41 (VIOLATED)

Three causes were read from the paths.

1. ``scan_en`` is left free in the flow's constraints so that the shift
   paths get hold repair, and the flow then times it at the functional
   period from the west edge into every lane's 7,000 scan enables. In
   sign-off, ``scan_en`` is held at 0 in ``func`` and timed at 10 ns in
   ``shift``. The functional constraints now give ``scan_en`` eleven cycles
   (9.8 ns) in the flow only, with its hold check kept, which matches the
   shift clock it changes under.
2. Every path into a lane ends at a required time near -500 ps, because the
   lane's Liberty view, written from the lane before its clock tree, gives
   the macro a clock tree delay of -1,324 ps. The top must be timed against
   views written from the lane after its clock tree, one corner a session.
3. Top-internal paths cross the die. The worst runs from the east spine
   stage's ``result_done`` through 13 buffers (about 75 ps each) to the
   tile record in the select unit, whose flops the placer spread toward
   the sequencer in the west. The select unit's tile record needs its own
   register stage at the east end, or the select unit a placement region.

================  ==========  ==========
figure            placement   goal
================  ==========  ==========
WNS               -2,036 ps   -45 ps
TNS               -3,299 ns
own cells         27,200
================  ==========  ==========

Not run: clock tree, routing, hold, and timing with views from a lane that
has a clock tree.
