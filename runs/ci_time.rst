CI time
=======

CI (``bash .ci/run``) ran the parts of ``make ci`` one after another and
took 2,912 s at the last landing. It now runs them side by side under
``make -j 6 -Otarget ci`` and takes 1,344 s from an empty build, with every
check kept: the model's tests, sign-off's bench, coverage and mutants at
both levels, the four-state simulation, the lane through synthesis,
floorplan and placement with ``scripts/check_floorplan.tcl`` and sign-off's
early checks on the placed database, and the top's synthesis with its early
checks. All of them pass.

Both runs were made on a 15-core machine, restricted to 6 of its cores
(``taskset``) and at low priority, while other flow runs used the rest
(load average 15 to 30). On an idle machine every figure below will be
shorter.

Where the time went
-------------------

The serial run (commit ``22a00cf``, the flow at its 8 threads and each
sign-off run on all 6 cores) spent 1,383 s in the lane's flow, 962 s in the
top's bench and the rest in short checks. Three quarters of the lane's time
went to floorplan and placement, and global placement was the longest stage
(412 s). Time stamps put on its log as the lines were written split it as
follows:

=================================  ======
step of 3_3_place_gp               time
=================================  ======
libraries and database read        25 s
buffer removal, port buffers       6 s
initial placement                  18 s
Nesterov, iterations 0 to 300      31 s
timing-driven pass 1               102 s
Nesterov and routability           27 s
timing-driven pass 2               102 s
Nesterov to the end                5 s
parasitics estimate                7 s
metric reports                     82 s
placement check and write          7 s
=================================  ======

The two timing-driven passes each estimate parasitics, time the design, run
repair_design, then take its buffers out and buffer the nets again. They
stay in CI, because the buffers that they insert are part of the placed
lane. The metric reports
are another matter. ORFS's ``report_metrics`` times the whole design again
and adds power and electrical reports at the end of four of the lane's
stages (77 s at floorplan, 82 s at global placement, 110 s at resize, 96 s
at detailed placement). That is 365 s of the 1,043 s of floorplan and
placement, and no check in CI reads those reports.

Changes
-------

The ``ci`` target of the Makefile now sets, for itself and for everything
that it builds:

- ``SKIP_REPORT_METRICS=1`` for the flow, so that its stages write no
  metric reports,
- 4 flow threads (``LANE_CORES`` and ``TOP_CORES``) and 6 cores for each sign-off run
  (``signoff run -j``), which together fit a 15-core machine,
- a lower priority (``nice -n 10``) for the two bench runs, so that the
  lane's flow keeps its cores,
- ``/usr/bin/time`` in front of each check, which prints its wall time when
  it ends, and ORFS's table of stage times at the end.

The flow's own make is called with ``-j1``. Under a parallel make it would
otherwise share the job slots and start the stages of ``do-place`` (and the
two synthesis steps) at the same time. The release flow is unchanged: the
``lane-*``, ``top-*`` and ``signoff`` targets keep their reports, their 8
threads and sign-off's default cores.

The placed lane is the same database as before. ORFS's stage table prints
the first 20 hex digits of each database's SHA-1, and all of them agree,
for example:

.. code-block:: text

   serial, 8 threads, reports
   3_3_place_gp                     412           1554 e0a47e45b4f3b1d98f10
   3_4_place_resized                179           1091 e0a47e45b4f3b1d98f10
   3_5_place_dp                     153           1179 56342349298fc5bbd2cf

   CI, 4 threads, no reports
   3_3_place_gp                     339           1547 e0a47e45b4f3b1d98f10
   3_4_place_resized                 53           1044 e0a47e45b4f3b1d98f10
   3_5_place_dp                      61            999 56342349298fc5bbd2cf

Times
-----

Each part's wall time in the serial run and in the final side-by-side run
of ``.ci/run`` (``HOME`` set to an empty folder). Parts of the second run
overlap, so they do not add up to its total.

==================================  ==========  ==============
part                                serial      side by side
==================================  ==========  ==============
model-test                          97 s        117 s
bench-lane                          212 s       457 s
bench-top                           962 s       1,342 s
xcheck                              65 s        70 s
lane synthesis                      340 s       395 s
lane floorplan                      186 s       105 s
lane placement                      857 s       565 s
check_floorplan.tcl                 6 s         3 s
early-lane                          100 s       103 s
top synthesis                       68 s        77 s
early-top                           53 s        65 s
total                               2,960 s     1,344 s
==================================  ==========  ==============

In the side-by-side run the lane's path (synthesis, floorplan, placement
and its early checks) ended at 1,185 s, and the top's bench at 1,342 s. The
bench runs at low priority and got the cores that the flow left, which on
6 cores were few. A first side-by-side run without the lower priority took
1,434 s, because the lane's synthesis then needed 547 s and its path ended
last.

On 15 cores the lane's path sets CI's length. Without the competition for
cores its stages add up to about 1,120 s (340 s synthesis, 109 s floorplan
and 569 s placement without reports, and 106 s of checks), so CI comes in
under 20 minutes with little to spare. Most of what is left on that path is
synthesis (abc alone takes about 200 s), the two timing-driven passes and
the libraries that every stage reads again (about 25 s each). The first two
make the placed lane and the last comes with running the stages as the
release flow does, so they stay.

Run at commit 3a3f37b
---------------------

``bash .ci/run`` from a fresh clone of commit ``3a3f37b`` (empty build, an
empty home folder) beside the top's sign-off run on 7 cores took 1,203 s
and passed: every check it runs passed, with both levels' early and bench
runs PARTIAL as their ``--only`` and ``--early`` leave the rest out. The
lane's placement setting had gone back to r16's by then, and the clock
estimate's scale (flow/scripts/layer_rc.tcl) was in.

Run at commit 32ff101, on an idle machine
-----------------------------------------

``bash .ci/run`` from a fresh clone of commit ``32ff101`` (empty build, an
empty home folder), with nothing else running, on a machine of the same
kind that ran r21's flow steps in about half of r20's time: 735 s, and
passed. The checks' own times:

.. code-block:: text

   xcheck took 36.23 s
   model-test took 47.94 s
   early-top took 29.61 s
   bench-lane took 137.83 s
   early-lane took 48.77 s
   bench-top took 733.15 s
   ci took 735 s

The top's bench run (733 s) now sets CI's length, not the lane's
flow.

Run at commit 7b13105, beside the top's release run
---------------------------------------------------

``bash .ci/run`` from a fresh clone of commit ``7b13105`` (empty build, an
empty home folder, a bare environment but for PATH, FLOW_HOME, PDK_ROOT
and PYTHON_EXE), while the top's release run held 6 cores: 733 s, and
passed. The checks' own times:

.. code-block:: text

   xcheck took 22.35 s
   model-test took 38.79 s
   early-top took 23.95 s
   bench-lane took 158.07 s
   early-lane took 56.64 s
   bench-top took 731.57 s
   ci took 733 s

Not checked
-----------

The runs before commit 32ff101 were not made on an idle machine. The package
step of ``.ci/run`` installs ``time`` where ``/usr/bin/time`` is missing.
It was present here, so that install has not run.
