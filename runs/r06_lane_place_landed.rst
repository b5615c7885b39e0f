Lane placement of the landed RTL
================================

The lane was taken through synthesis and placement twice from clean
clones at 8 threads. The first run is the commit that added the runs record,
inside the continuous-integration command (58 minutes for the whole
command, the lane's flow about 40 of them), where the floorplan check and
the early sign-off checks of both levels passed. The second is the landed
RTL, which registers the grid-point texel ahead of the kept-value read in
gap 2 and precomputes the zero-span flags of the weight division.

.. code-block:: text

   PASS slvt_share: 5309 of 65160 cells, 8.1%, at most 25%
   PASS utilization: placed 63.0% of 13497 um2 free in a 142.830 x 94.500 um core
   PASS utilization: starting 57.9% of the scan-inserted cells, target 58%
   PASS chains: 2 chains of 3598 3598 flops from scan_in to scan_out, 7196 of 7196 flops on them

=====================  ===========  ===========  ===========
figure                 r04          first run    landed RTL
=====================  ===========  ===========  ===========
synthesized cells      58,093       57,508       58,079
flops                  7,074        7,196        7,255
WNS                    -23.9 ps     -176.1 ps    -79.6 ps
TNS                    -535 ps      -56,340 ps   -13,537 ps
=====================  ===========  ===========  ===========

.. image:: pictures/astc_lane_place_landed.png

Both are later steps of the rework than r04's, and both lost timing in
gap 1. In the first run the worst path runs from the operand select of the
shared dot products (``u_axis.pick_scatter``) through the partial products
and the carry-save tree to the sum register (``u_axis.g_dot[2].u_dot.sum``),
25 cells and 1,010 ps in one stage. In the landed RTL the worst path runs
from a dot product's sum register into the negation of the power-iteration
rows (``u_axis.g_dot[3].u_dot.sum[6]`` to ``u_axis.negated_high[0][60]``).
Both want one more register stage in gap 1, which the 16-cycle gap has
room for.

The picture is of the landed RTL. Not run: clock tree and routing of either state.
