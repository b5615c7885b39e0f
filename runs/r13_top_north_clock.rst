Top with the clock from the north edge, on the routed lane's views
=================================================================

This run (flow variant ``r11``, 4 threads, 5 for detailed routing) takes the
frozen RTL (commit ``c506214``) with the clock port in the middle of the
north edge and the output FIFO change of r11. It was synthesized and placed
with the views of the r10 lane written after its tree, and its tree was
built again, with a hold margin of 5 ps, once the routed lane's views
existed (``LANE_VARIANT=r10``). The lane's insertion delay in those views is
216 to 302 ps at the slow corner and 132 to 207 ps at the fast one.

=======================================  ============  ===================
figure                                   r11 (west)    this run
=======================================  ============  ===================
WNS at placement, ideal clock            -49.4 ps      +89.4 ps
insertion delay, slow, late              874 ps        720 ps
column buffers, slow                     555 ps        420 ps
hold buffers at the tree                 1,366         523
setup after the tree (estimated)         -43.5 ps, 85  -2.4 ps, 2
hold after the tree (estimated)          -84.8 ps, 131 -18.8 ps, 116
overflow at global route                 0             0 (5.8% used)
setup after global route repair          not run       +0.23 ps
hold after global route repair           -125.8 ps     -32.8 ps, 265 buffers
=======================================  ============  ===================

The floorplan check (``make check-top-floorplan``) now holds the clock pin
to the middle channel of the north edge. It passes on this placement and
fails on r11's, whose clock pin is on the west edge:

.. code-block:: text

   PASS pins: clk: 1 pins, 0 off the north edge from 451.218 to 455.184 um
   FAIL pins: clk: 1 pins, 1 off the north edge from 451.218 to 455.184 um clk

.. image:: pictures/astc_encoder_clock_r11.png

The clock now comes down the channel between the two middle lane columns,
and every branch of every column arrives within 10 ps of 720 ps at the slow
corner:

.. code-block:: text

   lanes_0        0     0     718.9
   registers_0    0     6     719.3
   lanes_5        5     4     721.7
   registers_5    5     7     713.1

``blk_ready`` no longer appears among the failures. What is left is the
resolve port. Its inputs go straight to flops, and an input delay counts
from the clock of the register nearest the mean arrival, a path that shares
nothing with the capturing flop's clock. With 5% of variation over 720 ps at
the slow corner and 420 ps at the fast one, hold at the fast corner needs
about 60 ps of delay on each input, which costs about 150 ps at the slow
corner, and setup there leaves about 190 ps. After the tree the repair stopped
at -18.8 ps of hold with setup at -2.4 ps:

.. code-block:: text

   min: rsv_data>u_rsv_port 114 u_tile_buffer>u_tile_buffer 2
   max: rsv_data>u_rsv_port 2

The port's window can only widen with less insertion delay, and most of what
is left is the lane's own (259 ps) and the 83 ps that the clock takes from
its port down the channel, driven by the port's BUFx2.

Detailed routing
----------------

Detailed routing (5 threads) went from 10,466 violations after the first
pass to 1,403, 935, 148, 124, 120 and 119, and was still in its eighth pass
when this record was written, with the rest on M5 near the straps and pins:

.. code-block:: text

   Viol/Layer          M3     M4     M5     M6
   Metal Spacing        0      9     63      6
   Short                5      5      9      0
   eolKeepOut           0      0     23      0

The router's report after pass 5 puts them along the north row's inner
edge (y 191.8 to 192.0 um), where signal wires reach the lanes' M5 pins
between the top's VSS shapes on M5 and the lanes' M4 obstructions:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:chain_best_error\[148\] net:VSS
           bbox = (137.3280, 191.8170) - (137.3520, 191.8450) on Layer M5
   violation type: Metal Spacing
           srcs: inst:gen_lanes\[0\].u_lane net:chain_best_error\[147\]
           bbox = (137.4130, 191.9280) - (137.5130, 191.9700) on Layer M4

Keeping the top's M5 straps back from the lane edges, or a wider halo there,
is the next change; it was not tried.

Not yet run for this top: the final stage and its ECO, GDS, sign-off, flat
timing, the scan shift simulation and the clock report on the routed
netlist.
