Top clock tree on trunks of its own
===================================

The top's clock is now built by flow/scripts/top_cts_pre.tcl and
flow/scripts/top_clock_balance.tcl (commit ``db27dfa``). The stock tree of
r08 is replaced by two trunks along the spine, one for the lane clock pins
and one for the top's registers, with the tree builder working only below
each column's register root and each clock gate. The trials ran on the r08
placement, and the run itself on a new placement of the same top RTL with
the views of the r10 lane written after its tree (flow variant ``r10``,
4 threads).

Why the stock tree failed
-------------------------

With the lanes and SRAMs taken off the clock net, the tree builder still put
the 44 clock gates on its macro tree and balanced the registers against
them:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 44 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3974 sinks.
   [INFO CTS-0036]  inserted 41 delay buffers

The registers then arrived at about 1.0 ns at the slow corner, after five
repeaters from the west port, a ten-level tree and 11 delay buffers, while
the gates' clock pins came 300 ps earlier. A gate's enable lost those
300 ps (the output FIFO's gate failed setup by 138 ps) and 2,702 endpoints
failed hold.

The structure
-------------

A lane's registers sit behind the lane's own insertion delay, so the top's
registers must be clocked that much after the lane pins. Each trunk reaches
the middle of the die, then each half's middle column, then its end in
every column, with a buffer at least every 75 um. The lane trunk ends in a
tap for the column's two lane pins. The register trunk ends in a column
buffer with two branches, the register tree's root and the clock gates'
root. After the tree, the column buffers are padded to the latest column,
then every branch to the lanes' arrival plus the lane's insertion delay.
What all register and gate branches lack in common goes at the root of the
register trunk, where paths between columns share it.

.. image:: pictures/astc_encoder_clock_r10.png

The picture draws each clock net as straight lines from its driver to its
loads, down to the last buffer before the registers.

================================  ===========  ===============  ==================
figure (slow corner)              stock, r08   trunks, r08      trunks, r10 run
================================  ===========  ===============  ==================
register insertion delay (mean)   955 ps       930 ps           874 ps
branches in a column apart by     300 ps       within 10 ps     within 10 ps
worst setup before repair         -137.8 ps    -56.7 ps         not taken
setup after repair (estimated)    not run      not run          -43.5 ps, 85 ends
hold after repair (estimated)     not run      not run          -84.8 ps, 131 ends
hold buffers                      not run      not run          1,366
================================  ===========  ===============  ==================

The lane's insertion delay in its view was 226 to 313 ps in this run, taken
as their mean, 270 ps. The columns' arrivals at their buffers came within
6 ps of each other after padding:

.. code-block:: text

   column buffer arrivals (ps): 557.7 486.3 555.0 555.1 484.3 554.5
   column buffer arrivals (ps): 557.7 553.5 555.0 555.1 551.6 554.5
   registers' trunk delayed by 4 pads

Ports
-----

After repair, every remaining hold failure was a resolve input and every
setup failure but one was ``blk_ready`` into the output FIFO:

.. code-block:: text

   min: rsv_data>u_rsv_port 128 rsv_kind>u_rsv_port 2 rsv_valid>u_rsv_port 1
   max: scan_in>gen_spine 1 blk_ready>u_out_fifo 84

An input delay counts from a register's clock (the register nearest the
mean arrival), and that clock path shares nothing with the capturing
register's, so 5% of variation on each side of 870 ps of insertion costs
about 87 ps on both the setup and the hold check of every port path. The
resolve inputs were left with 95 ps of setup slack against an 85 ps hold
miss, too narrow a window for the repair, which stopped with RSZ-0064.
``blk_ready`` reached the output buffer's two clock gates, whose enables
are timed against the gate's own early clock and a 111 ps setup time.

Global route ran without overflow (5.9% of the routing resources used,
517,253 um of wire). Hold repair after it stood at -125.8 ps on the resolve
inputs for 500 rounds, and the run was stopped there.

Fixes for the next run (commit ``c506214``): the clock port moves to the
north edge at the middle channel, which puts every column within 380 um of
the root in place of 830 um and should take about 185 ps off the insertion
delay, and the output FIFO's gates open on every cycle that a word may move,
so that ``blk_ready`` reaches only register selects.

Not checked: the trunk nets' real routing layers (the estimate assumes M5
for every clock net) and the fast corner's balance, which the padding does
not look at.
