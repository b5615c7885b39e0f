Lane placement with the row magnitude taken without its sign
============================================================

The row stage of the gap-1 unit no longer waits for each row's sign
(commit ``bf0d93d``). The normalize stage reads only the top set bit of the
row magnitude, so each row gives a word with that same top bit, from its
total XOR the total shifted by one and its lowest set bit, and the second
carry chain (the negation) is gone. The lane was synthesized and placed from
scratch at 6 threads.

=====================  ==============  ==============
figure                 r09             this run
=====================  ==============  ==============
synthesized cells      58,487          57,948
flops                  7,452           7,452
cells at placement     57,508          56,324
SLVT share             13.3%           18.8%
core (um)              145.3 x 96.1    144.9 x 95.9
WNS                    -85.5 ps        +30.9 ps
TNS                    -287 ps         0
failing endpoints      16              0
=====================  ==============  ==============

.. image:: pictures/astc_lane_place_r10.png

Every floorplan and scan item of ``scripts/check_floorplan.tcl`` passes, and
sign-off's early checks of the placed database pass (lock, placement,
exceptions, constrained, sdc). The worst path is now a control path of the
gap-1 sequence, ``u_axis.step[6]`` to ``u_axis.scale_shift[1]``, with 30.9 ps
to spare. Both levels are now placed within the 45 ps goal at 889 ps.

Clock tree
----------

With propagated clocks 72 endpoints failed, the worst a clock gate's enable
in the extremes unit (-51.3 ps). Repair after the tree closed them in a few
minutes:

.. code-block:: text

   0* | 0 |  0 | 0 | 0 | 0 | +0.0% | -51.254 | -588.1 | -950.8 | 72 | u_extremes.g_partition[0].u_high_gate.u_icg/ENA
   final | 1 | 60 | 8 | 0 | 2 | +0.0% | 0.789 | 0.0 | 0.0 | 0 | u_moments.g_partition[0].product_reg[3][21]
   [INFO RSZ-0046] Found 4067 endpoints with hold violations.
   final | 0 | 5896 | 0 | +5.2% | 15.001 | 0.000 | u_weights.channel_code_high_6[0]/SI

Setup is met after the tree (+0.79 ps) and hold with its 15 ps margin, at
the cost of 5,896 hold buffers, most of them on the scan shift paths.
Reordering each chain by clock-tree leaf after the tree would remove most
of those and is the next flow change.
