Scan chains by clock leaf, in a clean build of both levels (r20)
================================================================

``make -k -j2 signoff FLOW_VARIANT=r20`` from an empty build folder, on
commit ``4dc4762``, started 18:15 UTC, lane on 8 threads and top on 7. Up
to each level's tree it repeats r19 exactly (the same hold buffer counts at
both trees). Each level's tree was then built again with its scan chains
reordered after the tree (below): the lane's at 19:00 on commit
``4feb0a2``, the top's at 19:43 (commit ``b7337be``) and again at 20:23
(commit ``2e012c5``). The lane's tree came from ``make lane-cts``, and
the same ``make -k -j2 signoff`` started again took the lane on from it;
the top's trees came from ``make top-cts`` and its routing from ``make
top-route``.

Scan links across clock leaves
------------------------------

The location stitch after the first global placement
(flow/scripts/scan_stitch.tcl) orders each chain before any tree exists,
so the tree builder's leaves cut across it. A scan link has no logic
between QN and SI, so its hold check is the two flops' clock skew against
their clock-to-output. Counted on r20's first lane tree
(``4_1_cts.odb``), tracing each SI back through hold buffers to the flop
that drives it:

=================================  =======  ===============  ============
link                               links    with hold bufs   hold buffers
=================================  =======  ===============  ============
both flops on one leaf net         2,309    121              121
flops on different leaf nets       4,586    3,614            4,675
=================================  =======  ===============  ============

Of the lane's 5,333 hold buffers from the tree's repair, 4,796 were on
scan links, and 3,709 of its 7,438 SI pins had one or more.

flow/scripts/scan_reorder.tcl runs after the tree and before hold repair
(in flow/scripts/cts_repair.tcl, SCAN_REORDER in each level's config).
Each chain keeps its flops, its scan input's net and its end. Within a
chain the flops are grouped by the net that clocks them, and each group is
walked nearest flop first from where the last one ended. The lane takes
its groups in a serpentine through stripes by their centroids, so that both
ends stay at the south edge beside its pins. The top takes them in the
order that the location stitch first reaches them, and keeps each chain's
old first and last flops (SCAN_REORDER_BY = stitch); see the second top
tree below for why. Buffers that served only the old links are removed.

Lane tree, before and after (the tree step's own log):

=========================================  ==========  ==========
                                           first tree  reordered
=========================================  ==========  ==========
links across leaves (of 7,436)             4,971       737
hold endpoints before repair               4,085       896
hold buffers from the tree's repair        5,333       1,300
instances in the tree's database           65,405      61,371
=========================================  ==========  ==========

The lane's global route on the reordered tree: 401,234 um of wire
(r19: 405,739), setup +19.9 ps after repair (r19: +2.98), hold +15.0 ps
after 192 buffers (r19: 463).

Top trees
---------

- First tree (as r19): 3,952 hold buffers; 2,301 hold endpoints before
  repair; 3,558 of the spine's 6,408 scan links crossed leaves (the
  reorder script's count), and 1,970 hold buffers sat on such links.
- Second tree, leaves in stripes from the south-west as in the lane: 1,069
  hold endpoints, 2,763 hold buffers. At global route, setup failed by
  111.2 ps at ``gen_spine[2].u_stage.data_b[15]/SI``, the first flop of
  chain 12: from ``scan_in[12]`` the path took about 340 ps of wire and
  repeaters to a flop far from the port (the old order began beside it).
  The route was stopped.
- Third tree, leaves in the stitch's order with each chain's ends kept:
  every chain starts and ends on the flops that the location stitch chose
  (chain 12's first flop 0.0 um from the old one). 1,045 hold endpoints,
  2,744 hold buffers, 1,208 fewer than the first tree. Global route:
  515,643 um of wire, setup +0.04 ps after repair and -3.9 ps in the
  step's last report after hold repair (r19: +0.15), hold -8.48 ps at
  ``u_rsv_port.beat_data[125]`` after 502 buffers, and the SLVT window
  repair left 61 endpoints short of 5 ps (r19: -8.66 ps, 60 short). The
  resolve window is as in r19: met on placement's fitted clock estimate
  after the tree, missed on global route's.

Stage times
-----------

From the flow's logs (``scripts/stage_times.py``); the tree and global
route figures are those of the reordered trees:

.. code-block:: text

   level          run    step                        wall  peak GB
   astc_lane      r20    1_2_yosys                0:04:32      0.6
   astc_lane      r20    3_3_place_gp             0:06:19      1.5
   astc_lane      r20    4_1_cts                  0:08:38      1.7
   astc_lane      r20    5_1_grt                  0:20:27      2.3
   astc_lane      r20    total to global route    0:50:15      2.3
   astc_encoder   r20    3_3_place_gp             0:31:35      2.2
   astc_encoder   r20    4_1_cts                  0:06:03      1.4
   astc_encoder   r20    5_1_grt                  0:17:55      3.0
   astc_encoder   r20    total to global route    1:06:26      3.0

Lane routing
------------

``do-route`` from the reordered tree, 8 threads, beside the top's own
routing on 7:

.. code-block:: text

   pass   violations   wall       notes
   0      15,135       0:27:03    M2: 4,704 end-of-line keep-outs, 3,142 rechecks, 907 shorts
   1       2,021       0:41:13
   2       1,499       0:31:23
   3          23       0:20:23
   4           0       0:02:30
   5_2_route step      2:09:43    peak 20.0 GB (r16: 2 h 23 min in 7 passes, 21.7 GB)

298,427 um of routed wire (M2 62.5, M3 93.2, M4 91.7, M5 19.6, M6 33.2 mm
after the first pass) and 617,027 vias. The first pass's violations are
still end-of-line keep-outs and rechecks on M2 and M3 at the cells' pins,
as in r16; passes 1 and 2 take more than half of the step. The picture is
of the routed lane (cells only):

.. image:: pictures/astc_lane_route_r20.png

Top routing
-----------

``do-route`` from the third top tree, 7 threads, beside the lane's router
and then its final stage:

.. code-block:: text

   pass   violations   wall
   0       8,716       0:34:46
   1       1,025       0:49:44
   2         678       0:23:15
   3           8       0:12:17
   4           0       0:02:27
   5_2_route step      2:09:05    peak 14.8 GB (r18: 1 h 31 min in 7 passes on 12 threads)

455,414 um of routed wire. As at the lane, the second pass is the longest.
The routed top, twelve lane abstracts in two rows around the spine:

.. image:: pictures/astc_encoder_route_r20.png

Lane final stage and its ECO
----------------------------

The lane's final stage (flow/scripts/eco_repair.tcl) read the extracted
parasitics once for each corner: setup -5.65 ps at
``u_axis.multiplier[131]/D`` and hold -4.29 ps at
``u_partition.product_high[31]/SE`` (a scan enable input) before it. The
resizer swapped one threshold and inserted 6 hold buffers, for setup
+12.58 ps and hold +4.03 ps in the same extraction. With the cells near
them, 147 nets were routed again, and the router's first pass over the
whole lane took 39 min 8 s and left 533 violations, and its second pass left 470;
its third was under way at this record, so the ECO's routing was not
converging quickly. A six-buffer change costs a whole pass over the
lane, so a lane that leaves routing within its margins, with no ECO to
make, is worth more to the build's time than the ECO's own speed.

What was not run
----------------

At this record the lane's ECO was still routing, and the top's final
stage was waiting for the routed lane's views. Neither level's final
report, GDS, views or sign-off run exists for r20, so r20 has no extracted
top figures and no sign-off figures. The scan shift simulation, which
would flush the reordered chains, runs after the lane's GDS and was not
reached either.
