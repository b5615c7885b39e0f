Integration notes
=================

This page is for the team that places ``astc_encoder`` in a render back
end. The macro is a hard block in ASAP7 with one clock, one reset and two
valid/ready ports. Its behavior at the ports is in :doc:`interface`.

Views
-----

The macro is handed over with the views below. They come from the routed
databases of both levels, which do not exist yet, so this table states what
the hand-off will contain rather than what has been built.

==========================  ===============================================
view                        contents
==========================  ===============================================
``astc_encoder.gds``        layout with the lanes and the SRAM macros merged
``astc_encoder.lef``        abstract: outline, pins, M1 to M7 obstructions
``astc_encoder_ss.lib``     timing model at SS, written alone
``astc_encoder_ff.lib``     timing model at FF, written alone
``astc_encoder.v``          final netlist, lanes as instances
``astc_encoder.spef``       extracted parasitics of the top
``astc_lane.*``             the same views of the lane
``astc_encoder.*.sdc``      constraints by mode (``func``, ``shift``)
==========================  ===============================================

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model would carry the slow clock-to-output.
The SRAM views are typical-only, so timing through the memories is an
estimate derated by 10%.

Placement
---------

The resolve port (``rsv_``) is on the west edge and the block port
(``blk_``) on the east edge, so the macro sits between the resolve unit and
the memory interface. The top routes on M1 to M7. M8 and M9 carry the supply
grid and must be fed from bumps at most 50 um apart for each rail.

Clock and reset
---------------

``clk`` enters on the north edge, in the channel between the two middle
lane columns, at the middle of the die. The port budgets
are counted from the mean clock arrival at the macro's registers, so the
chip's clock tree must balance the macro's insertion delay (given in the
timing model) against the resolve unit and the memory interface.

``rst_n`` may be asserted at any time and is synchronized inside. Hold it low
for at least 6 cycles with ``scan_en`` low, and discard transfers in the 5
cycles after it falls. Apply a functional reset after every scan shift.

Timing at the ports
-------------------

===============  ==================  ===================
port group       input delay (max)   output delay (max)
===============  ==================  ===================
``rsv_``         578 ps              578 ps
``blk_``         400 ps              400 ps
``scan_en``      400 ps
scan (shift)     4 ns                4 ns
===============  ==================  ===================

The drivers assumed are ``BUFx2_ASAP7_75t_R`` and the loads 4 fF.

Test
----

The macro is full scan with 2N = 24 chains on ``scan_in`` and ``scan_out``,
shifted at 100 MHz with ``scan_en`` high. Chains invert, because the scan
flops have only an inverted output. Each lane carries two chains, and chain k
of the top runs through its spine segment and then through lane k/2.
