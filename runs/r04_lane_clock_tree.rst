Lane placement and clock tree on the timing-reworked RTL
=========================================================

The lane's RTL was reworked for timing after its first placement (r02):
the power-iteration dot products, the gap-2 weight division and the pass-3
weight infill were split over more stages, and the per-texel state was
trimmed. This run took that RTL (working tree of 18:57, between the commit
that added the lane and the commit that added the runs record) through
synthesis, placement and the clock tree at 4 threads.

==========================  =============  =============
figure                      r02            this run
==========================  =============  =============
synthesized cells           64,519         58,093
flops                       6,689          7,074
placed logic cells          73,996         59,912
SLVT share                  15.2%          18.9% (18.2% after the tree)
core (um)                   150.7 x 100.4  145.4 x 96.9
utilization, start/placed   58.1 / 63.9%   58.1 / 59.6%
WNS at placement            -140 ps        -23.9 ps
TNS at placement            -114,351 ps    -535 ps
failing endpoints           1,460          85
==========================  =============  =============

The worst path at placement runs from a dot product's final carry add into
the magnitude logic of the normalization (``u_axis.g_dot[2].u_dot.carry[21]``
to ``u_axis.row_magnitude[29]``, 27 cells with 4 placement buffers). Sixty
nine endpoints of that kind remain in ``u_axis``. The error loop meets with
72 ps to spare at ``aborted`` and 92 ps at ``total[23]``, and every port
path has at least 50 ps.

Clock tree. Built with BUFx12f buffers and the tree's wires estimated on
M5, then the functional constraints sourced again with
``::clock_tree_built`` set, and repaired. Setup repair reached +0.02 ps and
hold +15 ps, but hold took 5,869 buffers (5.1% of the area), most of them on
inputs with a 0 ps minimum delay and on scan shift paths. The step took
49.6 minutes and 1.9 GB.

Not run: routing, extraction, sign-off timing. The views written from this
tree carry the BUFx2 driver of the clock port in every arc, which must be
removed before they serve the top's sign-off.
