Both levels from fresh syntheses, side by side
==============================================

This run (flow variant ``r16`` at both levels) takes the frozen RTL (commit
``c506214``) through both levels again with every flow fix since r12 and
r14, and runs the levels side by side for the first time: the top starts
as soon as the lane is placed. The lane ran with 8 threads and the top with
6 (7 for its router), next to each other on the 15 cores.

The commands were the make targets of this commit's flow, started by hand
stage by stage (``make FLOW_VARIANT=r16 lane-cts``, the lane's global route
and router, ``make top-place``, ``make top-cts`` and so on), so that each
stage could be judged before the next one started.

What changed
------------

Lane:

- Synthesis maps register arrays first (``SYNTH_ARRAYS_AS_FLOPS``), so that
  the netlist keeps the RTL's register names (the ``rtl`` miss of r12).
- Nets of more than 24 sinks are split by repair_design (a flow-only
  ``set_max_fanout``). r12's worst setup path started at a register that
  drove 81 sinks through one buffer, and its far sink arrived 150 ps late
  once extracted.
- Repair after the tree and after global route keeps 20 ps of setup in
  hand (``SETUP_SLACK_MARGIN``), for the 27 ps that r12 lost between global
  route and extraction.
- Global route gets less room on M2 and M3 than on the layers above
  (flow/scripts/grt_layers.tcl), set just before global routing so that
  placement does not inflate cells for it.

Top:

- The lane abstract is written once, as soon as the lane's pins are placed,
  with one obstruction over the whole die on M1 to M6, and the routed lane
  is checked to keep its pins (flow/scripts/write_views.tcl). The top places
  against the placed lane's timing views, builds its tree and routes against
  the lane tree's, and reads the routed lane's from its final stage on.
- repair_design keeps 30% of the slew limit and 20% of the load limit in
  hand (``SLEW_MARGIN``, ``CAP_MARGIN``), for r14's 15 outputs over 320 ps.
- Global route as at the lane.
- The tree's leaf clusters are at most 20 um across (see below).
- Carried over from r14's fixes, first used here: 1.1 um between the
  shortlist banks, SRAM clocks on ungated register leaves, net names apart
  from instance names, register arrays mapped first.

@@RESULTS@@
