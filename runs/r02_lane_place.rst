First lane placement
====================

The lane's first complete RTL (working tree of 18:22, before the timing
rework of r04) was synthesized, floorplanned at 58% and placed at 889 ps
with 8 threads. Scan flops were swapped in after the floorplan and two
chains stitched by location after global placement.

.. code-block:: text

   PASS slvt_share: 11241 of 73996 cells, 15.2%, at most 25%
   PASS utilization: placed 63.9% of 14595 um2 free in a 148.500 x 98.280 um core

=====================  =============
figure                 value
=====================  =============
synthesized cells      64,519
flops                  6,689
placed cells           73,996
WNS                    -140 ps
TNS                    -114,351 ps
failing endpoints      1,460
=====================  =============

The worst paths were in gap 1. The power-iteration step counter selects the
operands of the shared dot products, and that select, the carry-save tree
and the final add were one stage (``u_axis.step[3]`` to
``u_axis.g_dot[1].u_dot.sum[11]``, 20 cells after two fan-out buffers).
The fix, taken in r04, registers the selected operands and splits the final
add from the tree.

Not run: clock tree, routing.
