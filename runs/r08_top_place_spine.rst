Top placement after the spine change, and a first clock tree
============================================================

The top was placed with the round records, hand-over and credit carried
through the spine stages, the select unit's registered inputs and the reset
root copied per lane-pair column (commit ``5416e90``), on the lane views of
r04's tree. The chains now end on a scan flop beside each lane.

=====================  ===========  ===========
figure                 r05          this run
=====================  ===========  ===========
cells at placement     25,540       25,954
SLVT share             9.4%         9.3%
WNS                    -171 ps      +21.5 ps
TNS                    -5,977 ps    0
failing endpoints      78           0
=====================  ===========  ===========

.. image:: pictures/astc_encoder_place_r08.png

Every floorplan and scan item of ``scripts/check_floorplan.tcl`` passes,
among them ``chains: 24 chains, 268 to 269 spine flops each, 6466 of 6466
flops on them``. The worst path is now inside the result reduction of one
spine stage, from ``gen_spine[1].u_stage.result_error_out[1]`` through the
24-bit compare to ``gen_spine[2].u_stage.result_error_out[18]``.

Clock tree. A first tree was built with the SRAM clock pins taken off the
net and joined to the nearest register's leaf afterwards (all five landed
within 12 um of a register), and with the lanes balanced by the clock tree
paths of their views. The tree builder put 183 delay buffers in series at
the root of the register tree (about 290 ps at the fast corner) to match
the lanes' insertion delay, and the register tree's own arrivals then spread
by about 130 ps at the fast corner, with leaf buffers between 39 and 91 ps.

.. code-block:: text

   Startpoint: rsv_data[83]   Endpoint: u_rsv_port.beat_data[83]   corner fast
   reference register clock   631.1 ps   (gen_spine[5], leaf 85)
   u_rsv_port clock           764.9 ps   (leaf 72)
   slack (VIOLATED)          -136.4 ps
   [INFO RSZ-0046] Found 4980 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7106 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold failed by up to 136 ps over 4,980 endpoints, the resolve port's 199
input flops and the spine stages' lane inputs first, and the repair stopped
at its buffer limit. Setup after the tree failed only at the reset
synchronizer's recovery check (-702 ps), a fault of the constraints: the
input delay of ``rst_n`` counted from the tree's mean arrival while its
bound ignored clock latency. The constraints now give ``rst_n`` its delay
from the clock edge.

Three settings of the tree builder were then tried on the same database,
each judged right after the tree with the constraints read again and no
repair. Sink clustering and buffer spacing move nothing that matters:

==========================================  ==========  ==========  ==========
tree builder setting                        hold WNS    hold fails  setup WNS
==========================================  ==========  ==========  ==========
as in the flow                              -179.1 ps   3,089       -106.9 ps
clusters of 12 within 30 um, balanced       -172.8 ps   3,163       -110.8 ps
buffers 60 um apart, balanced               -179.7 ps   2,895       -111.1 ps
==========================================  ==========  ==========  ==========

In all three the register tree reaches its flops about 1.2 ns after the
clock port at the slow corner, through ten or eleven levels and the serial
delay chain, with 424 um of wire on average from a leaf buffer to its sinks
in a spine 900 um long and 92 um high.

Next for the tree: a trunk along the spine with a tap per lane pair, as the
plan has it, in place of one balanced tree with a serial delay chain, so
that the register arrivals stay within the sign-off bar, and lane views
written from the routed lane. Not run: routing of the top.
