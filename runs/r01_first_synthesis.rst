First synthesis and the lane count
==================================

Both levels were synthesized at 889 ps with the flow's settings (Yosys with
``-noabc``, no adder map, LVT, RVT and SLVT allowed) from the RTL of the
commit that added the lane. Scan flops are swapped in after synthesis, one
for one.

=====================  ==========  ======  ===========  ==========
level                  cells       flops   clock gates  area (um2)
=====================  ==========  ======  ===========  ==========
``astc_lane``          62,913      6,950   143          7,860
``astc_encoder`` own   23,949      6,090                3,380
=====================  ==========  ======  ===========  ==========

The top's area without the five SRAM macros (4,817 um2) is given. The lane
is 2.4 times the planned 26,000 cells. Most of it is state the plan does not
count: per texel, the lane keeps a 25-bit projection and the second-plane
channel for gap 2, a partition bit and the unquantized grid weights for
pass 3, and the pass-3 context is kept apart from the next round's pass-1
state. The power-iteration datapath shares its multipliers over the 16 gap
cycles. No function was added to reach a size and none was cut.

Lane count. The planned total of about 327,000 cells assumed 26,000 cells a
lane. With 62,913 a lane, the smallest count that the architects accept,
N = 12, gives 12 x 62,913 + 23,949 = 778,905 synthesized cells, so N stays
at 12. A smaller lane would need a different pass structure (fewer kept
values per texel), which is an architecture change with its own review.

Outline. The scan-inserted lane, at 58% starting utilization and a height
to width of 2:3, gives a core of 148.5 x 98.3 um and a lane of
149.9 x 99.9 um with its margin. With 6 lanes a row, 4 um channels and the
92 um spine, the top is 924.1 x 295.8 um.

Not run: per-unit counts of the lane, since the flow synthesizes it flat.
