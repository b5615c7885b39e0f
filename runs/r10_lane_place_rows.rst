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
