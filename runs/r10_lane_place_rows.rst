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

Global route
------------

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Overflow
   M2     348709    181940  52.18%     0
   M3     494570    174598  35.30%     0
   M4     380630    110859  29.13%     0
   M5     365027     14308   3.92%     0
   M6     233082     18026   7.73%     0
   Total wirelength: 392456 um
   final | 1 | 162 | 9 | 1 | 4 | +0.0% | 0.252 | 0.0 | 0.0 | 0 | u_axis.g_dot[1].u_dot.sum[12]
   final | 0 | 175 | 0 | +0.1% | 15.001 | 0.000 | g_color[2].u_color.rank_3[6]/SI

No overflow, and after repair on the global-route parasitics setup is met
(+0.25 ps) and hold with its margin (175 more buffers). Detailed routing
was started at 14 threads from this database. Its first pass took 14
minutes and ended with 20,610 violations, about as many as r09's, and the
second pass was running when this record was written, so no DRC count,
GDS, extraction or sign-off run exists yet. The violations of the first pass
were not read by type.
