Clean build of both levels (r19)
================================

``make -k -j2 signoff FLOW_VARIANT=r19`` from an empty build folder, on
commit ``eece8a0``, started 14:19 UTC, lane on 8 threads and top on 7. At
this record both levels were in detailed routing; nothing below is from
extraction or sign-off.

Figures from the flow's own logs (``scripts/stage_times.py``):

.. code-block:: text

   level          run    step                        wall  peak GB
   astc_lane      r19    1_2_yosys                0:05:57      0.6
   astc_lane      r19    3_3_place_gp             0:06:49      1.5
   astc_lane      r19    4_1_cts                  0:09:24      1.7
   astc_lane      r19    5_1_grt                  0:21:43      2.4
   astc_lane      r19    total to global route    0:56:08      2.4
   astc_encoder   r19    3_3_place_gp             0:35:39      2.2
   astc_encoder   r19    4_1_cts                  0:06:52      1.3
   astc_encoder   r19    5_1_grt                  0:21:20      3.0
   astc_encoder   r19    total to global route    1:16:42      3.0

- Lane: 57,712 cells synthesized (7,473 um2). Tree: 5,333 hold buffers,
  hold +15.0 ps. Global route: 405,739 um, setup +2.98 ps after repair
  (345 buffers), hold +15.0 ps after 463 buffers. Router: 7,879 then 4,653
  violations at 70 and 90% of its first pass.
- Top: tree hold -5.80 ps at ``u_rsv_port.beat_data[72]`` after 3,952
  resizer buffers; the SLVT window repair then made 392 buffers SLVT and
  added 198, leaving 10 endpoints short of its 5 ps in its last round.
  Global route: 510,906 um; setup +0.15 ps, hold -8.66 ps at
  ``beat_data[124]`` after 574 buffers, then 228 made SLVT and 114 added,
  with 60 endpoints still short of 5 ps. The resolve window is still not
  closed in the flow's estimate before routing (r18 met it at the tree).
