Lane placement after the gap-1 rework
=====================================

The gap-1 unit was rebuilt (commit ``e481d7c``): each dot unit adds its
own registered sum in a second cycle, the operands come from registers with
the multiplier already Booth-decoded, the row stage keeps the OR of the four
row magnitudes, the start-column compare runs a cycle earlier, and normalize
is a leading-zero tree and one shift. The lane was then synthesized and
placed from scratch at 8 threads.

=====================  ==============  ==============
figure                 r06             this run
=====================  ==============  ==============
synthesized cells      58,079          58,487
flops                  7,255           7,452
cells at placement                     57,508
SLVT share             8.1%            13.3%
core (um)              142.8 x 94.5    145.3 x 96.1
WNS                    -79.6 ps        -85.5 ps
TNS                    -13,537 ps      -287 ps
failing endpoints      477             16
=====================  ==============  ==============

.. image:: pictures/astc_lane_place_r09.png

Every floorplan and scan item of ``scripts/check_floorplan.tcl`` passes.
The failing endpoints fell from 477 to 16, but the worst path got no better:

.. code-block:: text

   -81.8   6  u_axis.row_magnitude
   -13.2   6  u_axis.g_dot[2].u_dot.sum
    -7.0   1  u_axis.g_dot[3].u_dot.sum
    -6.2   1  u_axis.g_dot[2].u_dot.carry
    -6.2   2  u_axis.multiplier

The row-magnitude path runs from a dot unit's carry register through the
row's carry-propagate add (four MAJ cells in series at its top), the sign
bit fanning out to 13 loads, the conditional negation and the OR of the four
magnitudes, 920 ps against 838 ps. The two carry chains, the row total and
its negation, are in series. The next change computes them side by side
from the carry-save pair and selects by the sign (r10).

The run went on to the clock tree and routing on this database while that
change was made (see below).

Clock tree and global route
---------------------------

The tree and its repair took 17 minutes here, against over two hours in
r07, because only 400 endpoints failed with propagated clocks instead of
870 deeper ones:

.. code-block:: text

   final |  3 | 622 | 40 | 0 | 36 | +0.1% | -1.710 | -2.4 | -2.2 | 2 | u_axis.row_magnitude[28]
   final |  0 | 4572 |   0 | +5.3% | 15.001 | 0.000 | result[416]/SI
   [INFO RSZ-0032] Inserted 4572 hold buffers.

Global route, with the platform's 25% derating on M2 to M6, then repair on
its parasitics:

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Overflow
   M2     351634    185404  52.73%     0
   M3     498675    180571  36.21%     0
   M4     383157    116594  30.43%     0
   M5     368199     13403   3.64%     0
   M6     234885     20457   8.71%     0
   final |  5 | 586 | 100 | 9 | 126 | +0.2% | 0.091 | 0.0 | 0.0 | 0 | u_axis.row_magnitude[29]
   final |  0 | 217 |   0 | +0.2% | 15.001 | 0.000 | in_footprint[1]

==========================  ===========  ==============  ==============
figure                      placed       after the tree  global route
==========================  ===========  ==============  ==============
WNS                         -85.5 ps     -1.7 ps         +0.09 ps
TNS                         -287 ps      -2.4 ps         0
hold (15 ps margin)                      met             met
hold buffers                             4,572           217 more
==========================  ===========  ==============  ==============

Detailed routing was started at 8 threads. Its first pass took about 45
minutes and ended with 21,556 violations, and the second had brought them to
16,018 at 30% when the run was stopped to give its cores to r10, whose RTL
is the landed one. No DRC count, GDS or extraction came from this run.
