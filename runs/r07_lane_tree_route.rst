Lane clock tree and global route of the landed RTL
==================================================

The placed database of r06 (commit ``b568317``, placed WNS -79.6 ps) was
taken through the clock tree and global routing at 8 threads, with its
constraint copy edited to drop the driving cell of the clock port. The
purpose was to see the lane's routing resources and the cost of repair
after the tree before the next RTL change.

Clock tree. The tree itself took 35 s. With propagated clocks the lane
opened at WNS -164.9 ps and TNS -59.8 ns over 870 endpoints. The repair
after the tree then ran for 2 hours 10 minutes and stopped at:

.. code-block:: text

   final |  9 | 5496 | 135 | 26 | 188 | +0.4% | -45.774 | -3881.1 | -12385.4 | 588 | u_weights.swapped[1]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3739 endpoints with hold violations.
   final |  0 | 5846 |   0 | +4.9% | 15.001 | 0.000 | u_extremes.g_kept[27].kept_value[10]/SI
   [INFO RSZ-0032] Inserted 5846 hold buffers.

Global route, with the platform's 25% derating on M2 to M6:

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Overflow
   M2     342758    193681  56.51%     0
   M3     485981    181069  37.26%     0
   M4     373368    127903  34.26%     0
   M5     358719     16145   4.50%     0
   M6     228590     27977  12.24%     0
   Total wirelength: 426401 um, 69037 nets

==========================  ===========  ==============  ==============
figure                      placed       after the tree  global route
==========================  ===========  ==============  ==============
WNS                         -79.6 ps     -45.8 ps        -74.3 ps
TNS                         -13.5 ns     -12.4 ns        -33.8 ns
failing endpoints           477          588             928
hold buffers                             5,846
==========================  ===========  ==============  ==============

The lane routes with room to spare, M2 at 57% and nothing above M4 past
13%, so routing is not what limits the lane. Timing is: repair after the
tree took two hours and left the same gap-1 paths that failed at placement,
and the global-route parasitics took another 29 ps off. Most hold buffers
sit on the scan shift paths (QN to the next SI), which the flow repairs
because it leaves ``scan_en`` free.

The run was stopped in the repair after global routing, since the gap-1
unit was rebuilt in the RTL meanwhile (r09). Not run: detailed routing,
extraction, views from a routed database.
