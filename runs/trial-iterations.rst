Trial routing with one router iteration
=======================================

The trial routing that plans the hold buffers runs ``detailed_route
-droute_end_iter 1``, which in this OpenROAD is two iterations (0 and 1),
and took 52 min of routing plus 4.5 min of pin access in run
make-signoff-11. This probe ran the trial with ``-droute_end_iter 0`` on a
copy of the global-routed database of make-signoff-11 (identical by
``cmp``), then the hold-buffer stage on its parasitics, both on 6 threads,
with every other script as at 02e7b31. The log shows "Start 0th optimization
iteration" and no later one, so 0 gives exactly one iteration.

.. list-table::
   :header-rows: 1

   * - figure
     - two iterations (make-signoff-11)
     - one iteration (this probe)
   * - router time, pin access
     - 52:01, 4:31 (8 threads)
     - 28:44, 5:24 (6 threads)
   * - peak memory of the router
     - 30,291 MB
     - 27,495 MB
   * - markers, wire, vias after the trial
     - 2,060, 388,918 um, 831,943
     - 20,172, 390,812 um, 851,680
   * - worst FF hold, ``func`` / ``shift``
     - -14.6 / -14.1 ps
     - -13.4 / -12.9 ps
   * - endpoints under 13 ps in either mode
     - 444
     - 378
   * - hold buffers, endpoints
     - 450, 445
     - 384, 379
   * - delay buffers behind schedule drivers
     - 1 (``operand_clock_buffer_12``)
     - 1 (the same)

The first iteration of the two-iteration trial gave the same markers, wire
and vias as the one-iteration trial to the unit, at 8 threads against 6.

Endpoint by endpoint, 354 endpoints are in both plans, each with the same
number of buffers (the four with two or three buffers included). Their FF
hold on the one-iteration trial differs from the two-iteration figure by
-2.8 to +2.9 ps, +0.56 ps on average. 91 endpoints are only in the
two-iteration plan (10.0 to 13.0 ps there, 13.0 to 15.7 ps on one
iteration) and 25 only in the one-iteration plan (13.0 to 16.0 ps on two
iterations, 11.6 to 13.0 ps on one). Each of these 116 has one buffer in
its own plan. The slacks above the margin were read by the same FF session
with a margin of 30 ps, which gave every planned slack again exactly.

Decision
--------

The plans are not the same, so the trial keeps two iterations. The
one-iteration plan leaves 91 endpoints unbuffered that read 10.0 to 13.0 ps
on the two-iteration trial, and whether a release run from it would keep
+10 ps of FF hold was not measured, since no full routing was made from
it. The one-iteration trial would
save about 23 min a run. The release run of 1.3 (make-signoff-12) used two
iterations.
