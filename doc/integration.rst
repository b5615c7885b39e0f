Integration notes
=================

This page is for the team that places ``astc_encoder`` in a render back
end. The macro is a hard block in ASAP7 with one clock, one reset and two
valid/ready ports. Its behavior at the ports is in :doc:`interface`.

Views
-----

``make lane-handoff`` and ``make top-handoff`` write the views of a level
from its final database into ``build/handoff/astc_lane/`` or
``build/handoff/astc_encoder/``, for the flow variant given by
``LANE_VARIANT`` or ``FLOW_VARIANT``. The table lists the top's files, and
the lane's have the same names with ``astc_lane``.

==============================  ================================================
file                            contents
==============================  ================================================
``astc_encoder.gds``            the flow's final layout, lanes and SRAM macros
                                merged
``astc_encoder.lef``            abstract: outline, pins, obstructions on the
                                routing layers (M1 to M7, lane M1 to M6)
``astc_encoder_slow.lib``       timing model at SS, 0.63 V, 100 C
``astc_encoder_typ.lib``        timing model at TT, 0.70 V, 25 C
``astc_encoder_fast.lib``       timing model at FF, 0.77 V, 0 C
``astc_encoder.v``              final netlist, lanes as instances, without
                                fill, tap and decap cells
``astc_encoder.pg.v``           final netlist with every cell and ``VDD`` and
                                ``VSS`` on each, for LVS
``astc_encoder_slow.spef``      extracted parasitics, also as ``_typ.spef`` and
                                ``_fast.spef``
``astc_encoder.func.sdc``       constraints of mode ``func`` on the final
                                netlist's names
``astc_encoder.shift.sdc``      constraints of mode ``shift`` on the final
                                netlist's names
==============================  ================================================

The RTL and the final netlists instantiate the SRAM macros
``fakeram_256x128`` and ``fakeram7_256x32``. The kit's Verilog models of the
SRAM macros OR each write into the old word, so the RTL and netlists must be
simulated with a model whose write replaces the word.

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with several loaded the fast model would carry the slow
clock-to-output. The models are written with no driving cell on ``clk``, so
that no driver delay counts into their arcs. The SRAM views are
typical-only, so timing through the memories is an estimate derated by 10%.

Each arc of a timing model carries one delay, that of the latest path, and
it is written without on-chip variation derates. The earliest arrival at an
output is shorter: on r21e's top (read with r21's lane views, derates
removed), every output's earliest arrival was at least 0.950 of its latest
at FF and 0.929 at SS, the worst on ``blk_data``. A chip that times hold
into its own registers from the macro's outputs should therefore give the
models an early cell derate that covers this, such as 0.88 (0.95 x 0.929),
in place of its common early derate. The top does the same with the lane's
models: its constraints give them an early derate of 0.86, and the script
that writes the lane's models measures the lane's outputs and stops where
that derate would not cover them (0.917 at SS in r21, on ``scan_out[1]``).

The kit's extraction rules hold a single RC corner with no scaling, so the
three SPEF files carry the same parasitics. Each is the one that its corner's
timing model was written from. The SDC files are the mode constraints as
sign-off reads them, with ``scan_en`` held by case analysis and ``clk``
driven. Their port delays refer to the clock pin of the register nearest the
mean clock arrival at the slow corner. Times are in ps and loads in fF.

A level's views are written again when the checksum of their inputs changes
(final database and GDS, mode constraints, the script that writes them, and
for the top the lane's timing models), not when only a date does.
``make signoff`` writes both levels' views at its end.

Outline and pins
----------------

The macro is a rectangle of 904.66 x 291.48 um (263,690 um2) in r26. Its
width and height follow from the lane abstract, six lanes a row with 4 um
channels and the 92 um spine between the two rows, so a rebuilt lane moves
them. The specification caps the die at 270,000 um2. Its cells and SRAMs
keep 2 um inside the die edge.

=======  =====  ============================================================
edge     layer  pins
=======  =====  ============================================================
west     M4     ``rsv_valid``, ``rsv_kind[1:0]``, ``rsv_data[127:0]``,
                ``rsv_ready``, ``rst_n``, ``scan_en``, ``scan_in[11:0]``,
                ``scan_out[11:0]`` (158 pins)
east     M4     ``blk_ready``, ``blk_valid``, ``blk_last``,
                ``blk_data[127:0]``, ``scan_in[23:12]``, ``scan_out[23:12]``
                (155 pins)
north    M5     ``clk``
south           none
=======  =====  ============================================================

The west and east pins are spread over the height of the spine, keeping
2 um clear of the lane rows (about y = 102 to 190 um in r14; not measured
again on r24's outline). The
clock pin is on the north edge in the 4 um channel between the third and
fourth lane columns, near x = 453 um, because that point is nearest to
every column. The supply pins are the M9 straps (next section).

Halo and keep-outs
------------------

Every layer from M1 to M9 is in use over the whole outline: signals on M2
to M7 and the supply grid on M1, M2 and M5 to M9. The chip therefore routes
nothing across the macro and reaches its pins from outside on M4 and M5.

The macro needs no halo for its own sake. The north and south edges carry
no signal pin apart from ``clk`` and may abut other blocks as long as the
clock can still reach its pin. In front of the west and east edges, the
chip should keep room for the buffers that drive and receive the two
128-bit buses, because the constraints assume a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load at every pin (see Port timing below). A longer
wire between the pin and that buffer must be timed into the budget.

Supply grid
-----------

There is one supply, ``VDD`` and ``VSS``, with no power switch. The grid has
M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over the whole
die, which also drop onto the lanes' M6 pins, and the M8 and M9 grid on
top. On M8
and M9 every strap is 1.6 um wide, the ``VDD`` and ``VSS`` straps of a pair
are 3.2 um apart centre to centre, and a pair repeats every 25 um. The M9
straps run north to south over the full height and are the macro's supply
pins.

The chip's bumps are expected straight on those straps. Each rail's bumps
stand 50 um apart on a square grid, and the ``VSS`` bumps sit near the
centres of the ``VDD`` squares. Each pad covers an M8 strap of its own
rail, so that the via stack from M9 down lies under the pad: a ``VSS`` row
centred exactly between the ``VDD`` rows would miss its M8 straps by
0.34 um, and its current would then reach M8 through 9.5 um of M9 (3.51%
of ground drop on r16, against 1.71% with the pads over the straps). The
drop analysis models each bump as a 16 um pad on an M9 strap of its rail,
fed at five points 3.2 um apart along the strap. In the committed feed
points (origin at the lower left corner of the die) the pads are centred
at:

=======  =======================  ======================  ====================
rail     x (um)                   y (um)                  pads
=======  =======================  ======================  ====================
``VDD``  7.252 + 50i, i = 0..17   12.5 + 50j, j = 0..5    108
``VSS``  29.052 + 50i, i = 0..17  35.16 + 50j, j = 0..5   108, the top row
                                                          with 4 points each
=======  =======================  ======================  ====================

These points are generated from the top's supply grid by ``make bumps``
(``scripts/bump_sources.tcl``) into ``signoff/astc_encoder.bumps.toml``,
where the top's drop check reads them. If the chip places its bumps
elsewhere over the macro, that file must hold the chip's own points and the
top's drop must be judged again.

The specification allows 3% of static drop on each rail, from these feed
points down to the cells. It is split as 0.5% inside the lane and 2.5% at
the top, because the two drops add. The chip's own drop above M9, in the
bumps and the package, is not part of that budget. The lane's drop is
0.424% in r26. The top's drop with the workload's activity is 1.74% on
``VDD`` and 1.63% on ``VSS`` (r26, sign-off's drop check).

Clock
-----

``clk`` comes down the middle channel from the north pin to a root at the
spine's north edge. From there one trunk feeds the lane clock pins and one
feeds the top's registers. The top's registers are clocked one lane
insertion delay later than the lane pins, so every register of the macro,
in the lanes and in the top, sees the edge at nearly the same time.

The port budgets count from the mean clock arrival at the macro's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
deliver the edge to the ``clk`` pin early by the macro's insertion delay,
so that the resolve unit and the memory interface are clocked together
with the macro's registers. The figures to balance against are those of
the release build r26 (the top's clock report, ``scripts/clock_report.tcl``,
on the flow's extraction, over its 6,460 register clock pins; the mean at
TT is sign-off's):

======  ==============  ==================  =======
corner  mean insertion  range               skew
======  ==============  ==================  =======
SS      605.8 ps        585.0 to 643.1 ps   58.1 ps
TT      456.6 ps        not reported
FF      374.0 ps        355.8 to 409.9 ps   54.1 ps
======  ==============  ==================  =======

In r26 the clock report finds every register behind the resolve and block
ports within 30 ps of the mean, as the plan asks: 18.1 ps at worst at the
resolve port at SS, 7.5 ps at the block port. The top's timing views in
build/handoff/ (``make top-handoff``), written from the final database,
carry the clock arcs that these figures describe.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer next to the west edge. Its two flops are the only flops
without scan. The synchronized reset then takes exactly three register
stages to every unit and every lane, so the whole macro leaves reset on one
edge. How long ``rst_n`` must stay low, which transfers a reset discards and
when the first resolve beat can follow are given in :doc:`interface`
(Reset).

The constraints bound the path from the ``rst_n`` pin to the synchronizer
at one period, ignoring clock latency, and check no removal or hold on it.
The chip may therefore drive ``rst_n`` from any clock domain, as long as it
stays low for the cycles that the interface asks for. In r26 that path has
397.7 ps of recovery slack at SS (sign-off).

Scan
----

The macro is full scan with 2N = 24 chains. Chain k runs from
``scan_in[k]`` through its spine segment and then through lane k/2 to
``scan_out[k]``, and chains 0 to 11 have their pins on the west edge and
chains 12 to 23 on the east. In r26 the longest chain holds 3,989 flops,
and the scan shift simulation of the final netlists shifts all 24 without a
mismatch. Each scan flop passes the chain on from its inverted
output, so a chain with an odd number of flops delivers its data inverted.

To shift, hold ``scan_en`` high and run ``clk`` at 100 MHz or slower. The
clock gates take ``scan_en`` as their test enable, so every gated register
shifts too. A full load takes 3,996 cycles, 40 us at 100 MHz. The shift
constraints (``constraints/astc_encoder.shift.sdc``) hold ``scan_en`` high
and give every port 4 ns each way at 10 ns. Capture runs with ``scan_en``
low under the functional constraints. Sign-off checks ``scan_en`` only
while it is held, and the flow allows it eleven functional cycles (9.8 ns)
to reach every scan flop. A change of ``scan_en`` must therefore be
followed by at least 9.8 ns before the next rising edge, which the 10 ns
shift clock gives.
A functional reset must follow every shift before traffic starts.

``scripts/scan_shift.sh astc_encoder`` traces the chains of the final
netlists in OpenROAD, shifts a pattern through every chain in Icarus and
then releases a functional reset. On r26 it passed with no mismatch on
any of the 24 chains (longest 3,989 flops). On r14 ``rsv_ready`` and
``blk_valid`` were seen low four cycles after the release; that line of
its output was not read again on r26.

Port timing
-----------

The budgets below are the delays outside the macro, counted from the mean
clock arrival at its registers (Clock, above). Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The minimum delay is
0 ps at every port in both modes.

==========================================  ===  ================  ================
ports                                       dir  ``func``, 889 ps  ``shift``, 10 ns
==========================================  ===  ================  ================
``rsv_valid``, ``rsv_kind``, ``rsv_data``   in   578 ps            4 ns
``rsv_ready``                               out  578 ps            4 ns
``blk_ready``                               in   400 ps            4 ns
``blk_valid``, ``blk_last``, ``blk_data``   out  400 ps            4 ns
``scan_en``, ``scan_in``                    in   400 ps            4 ns
``scan_out``                                out  400 ps            4 ns
``rst_n``                                   in   889 ps to the     10 ns to the
                                                 synchronizer      synchronizer
==========================================  ===  ================  ================

In ``func`` sign-off holds ``scan_en`` low, and in ``shift`` it holds it
high. The resolve port leaves 284 ps inside the macro for its capture and
for ``rsv_ready``, and the block port 462 ps.

In r26 (sign-off) setup and hold are met at every port in both modes and
at every corner. The closest are the resolve inputs' setup at SS, +11.1 ps
at ``rsv_kind[0]``, their hold at FF, +1.7 ps at ``rsv_data[30]``,
``rsv_ready``'s output setup, +134.7 ps at SS, and ``scan_out[0]``'s
output hold, +47.2 ps at FF. The worst hold inside the
macro is +1.57 ps at FF on a scan path of the spine. The slack of
every port group is in :doc:`signoff`.

Power
-----

=========  ============  ===========================================  ======
mode       level         power                                        run
=========  ============  ===========================================  ======
``func``   astc_lane     10.43 mW, sign-off's power check on the      r26
                         workload's activity
``func``   astc_encoder  171.5 mW on the workload (10.9 us), of       r24
                         which 157.0 mW in the macros: the twelve
                         lanes at the 10.43 mW of the lane's own run
                         and the five SRAMs (typical views only, so
                         an estimate); 6.8 mW in the clock network
``shift``  both          not measured
=========  ============  ===========================================  ======

In r26 sign-off's power check gives the same totals, 10.43 mW at the lane
and 171.5 mW at the top; the top's split was not read again.

Release 1.2, which is not yet signed off at the top, cuts the lane's power:
the lane of r32 draws 8.43 mW in sign-off's power check on the same
workload run (clock network 2.35, registers 2.65, logic 3.42 mW). Counted
twelve times, that is about 24 mW under release 1.1's lanes at the top, by
arithmetic; the top's own power check of release 1.2 has not been run.

For the drop analysis each 256x128 SRAM is taken at 4 mW and each 256x32
SRAM at 2 mW, 16 mW for the five, as the specification sets, because their
views are typical only. The lane figure includes no SRAM.

Rebuilding the views
--------------------

Every view is built from a clean checkout with the installed
OpenROAD-flow-scripts and the ``signoff`` command. ``FLOW_VARIANT`` names
the run's folder under ``build/flow``, and ``LANE_VARIANT`` the lane run
whose views the top takes (the top's own name unless given).

======================  =====================================================
command                 result
======================  =====================================================
``make lane-gds``       the lane from its RTL to GDS: synthesis, floorplan,
                        placement, clock tree, routing, the final stage with
                        its timing ECO, and GDS
``make lane-abstract``  the lane's LEF and one Liberty view for each of the
                        slow, fast and typical corners, which the top reads
``make top-gds``        the top from its RTL to GDS, with the lanes' and the
                        SRAMs' layouts merged
``make signoff``        both levels to GDS, then sign-off of each level with
                        its record, the scan shift simulation, flat timing
                        across the hierarchy and the clock report
``make summary``        :doc:`signoff` from the last sign-off run of each
                        level (``LANE_RUN`` and ``TOP_RUN`` name the runs)
``make lane-handoff``   the lane's hand-off views in ``build/handoff/``
``make top-handoff``    the top's hand-off views in ``build/handoff/``
``make bumps``          the bump feed points from the top's supply grid
======================  =====================================================

A whole build takes hours, so ``make signoff`` runs outside CI. Running
``make signoff`` and then ``make lane-handoff top-handoff`` with the same
``FLOW_VARIANT`` and ``LANE_VARIANT`` gives one consistent set of views
from one checkout.
