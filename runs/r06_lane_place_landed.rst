Lane placement of the landed RTL
================================

This is the lane as committed with the runs record, taken through
synthesis and placement by the continuous-integration command from a clean
clone (8 threads, 58 minutes for the whole command, the lane's flow about 40
of them). The floorplan check and the early sign-off checks of both levels
passed on it.

.. code-block:: text

   PASS slvt_share: 5309 of 65160 cells, 8.1%, at most 25%
   PASS utilization: placed 63.0% of 13497 um2 free in a 142.830 x 94.500 um core
   PASS utilization: starting 57.9% of the scan-inserted cells, target 58%
   PASS chains: 2 chains of 3598 3598 flops from scan_in to scan_out, 7196 of 7196 flops on them

=====================  ===========  ===========
figure                 r04          this run
=====================  ===========  ===========
synthesized cells      58,093       57,508
flops                  7,074        7,196
placed cells           59,912       65,160
WNS                    -23.9 ps     -176.1 ps
TNS                    -535 ps      -56,340 ps
=====================  ===========  ===========

.. image:: pictures/astc_lane_place_landed.png

The landed RTL is a later step of the rework than r04's, and it lost
timing in gap 1. The worst path now runs from the operand select of the
shared dot products (``u_axis.pick_scatter``) through the partial products
and the carry-save tree to the sum register (``u_axis.g_dot[2].u_dot.sum``),
25 cells and 1,010 ps in one stage. The operand select needs a register
of its own ahead of the multiplier, which the 16-cycle gap has room for.

Not run: clock tree and routing of this state.
