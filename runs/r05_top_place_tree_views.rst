Top placement on lane views from after the clock tree
=====================================================

The top was placed again with the lane views written from r04's clock tree
(one corner a session), and with ``scan_en`` given eleven cycles in the
flow's copy of the functional constraints (r03). The top's RTL is that of
the commit that added the runs record.

===========================  ===========  ===========
figure                       r03          this run
===========================  ===========  ===========
die (um)                     924.1 x 295.8  897.5 x 289.9
cells at placement           27,200       25,540
SLVT share                   14.1%        9.4%
WNS                          -2,036 ps    -171 ps
TNS                          -3,299 ns    -5,977 ps
failing endpoints                         78
===========================  ===========  ===========

.. image:: pictures/astc_encoder_place.png

The worst path starts at a flop that synthesis merged and renamed
(``_39613_``), placed at x = 147 um, and ends at ``u_select.best_error`` at
the east end of the spine, 750 um away. It crosses the die through six
repeaters, 38 endpoints in all. It is a signal between the sequencer in the
west and the select unit in the east that the RTL gives one cycle. The next
are ``gen_spine[5]`` into ``u_select`` (-80 ps), and the lanes' scan outputs
to the top's scan outputs in ``func`` (-14 to -45 ps against their 400 ps
budget).

Fix for the next run: a register stage in the RTL on every signal between
the sequencer and the select unit, placed by the spine stages' chain, and a
reset fan-out tree (the reset drives 1,200 endpoints from one flop).

Not run: clock tree, routing and hold of the top.
