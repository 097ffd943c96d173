Reroute after a routed ECO
==========================

We wanted to know whether the detailed router can route only the nets that a
repair on the routed database changes, and leave the rest of the block as it
is. The probe ran on a copy of the routed database of make-signoff-1
(``5_2_route.odb`` with its SPEF, SS setup -19.1 ps), with 4 threads and
``detailed_route -verbose 1``.

Setup
-----

The stage's own repair, ``repair_timing -setup`` with one pass and eight
moves after ``global_route -start_incremental`` on the read SPEF, stopped on
its first move:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -19.147 |      -19.1 |      -60.3 |      4 | u_weight_engine.correlation_operand_q\[7\]$_DFF_P_/D
    Signal 11 received
    13# rsz::RepairSetup::repairSetup(float, double, int, int, int, bool, ...

The repair was then made by hand on the worst SS path: three buffers sized up
(``place7572``, ``rebuffer14378`` and the ``scan_en`` input buffer
``input138``) and one buffer inserted with ``insert_buffer``, followed by
legalization with every other cell locked and the incremental global route.
Seven nets changed pins or places (``scan_en`` among them). None of the seven
still had a wire when the script came to destroy them, so the edits or the
incremental global route had removed them already. The other 86,083 nets kept
their wires.

What the router did
-------------------

The router read guides for the whole block, ran pin access on every unique
instance, assigned tracks to every wire, and started its first iteration over
the whole die:

::

    [INFO DRT-0078]   Complete 2987 pins.
    [INFO DRT-0084]   Complete 49876 groups.
    [INFO DRT-0267] cpu time = 00:36:57, elapsed time = 00:10:42, memory = 4306.07 (MB), peak = 4335.38 (MB)
    [INFO DRT-0157] Number of guides:     820703
    [INFO DRT-0184] Done with 368045 vertical wires in 8 frboxes and 271229 horizontal wires in 6 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:27, memory = 16427.15 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:54, memory = 25025.11 (MB).
        Completing 30% with 626 violations.
        elapsed time = 00:12:29, memory = 28063.36 (MB).

It was stopped 26 minutes after the start of the script, 13 minutes into
the first iteration. At about 3.5 minutes per 10% the first iteration alone
would take some 40 minutes on 4 threads, and the 626 violations at 30% are
in line with the 621 that the earlier probe with nothing changed reached at
the same point (run full-pass, section "ECO, first attempt"). The router has
no mode in this version that confines its workers to the changed nets, so
every repair that adds or moves a cell now runs in the global-route stage,
before detailed routing, and the routed ECO only swaps cells for their
threshold twins.

.. list-table::
   :header-rows: 1

   * - what was tried
     - changed nets
     - what the router did
   * - setup repair by the resizer after ``global_route -start_incremental``
     - none
     - not reached, the resizer stopped with signal 11 on its first move
   * - three cells sized up, one buffer inserted, changed wires destroyed
     - 7 of 86,090
     - pin access, track assignment and iteration 0 over the whole die,
       626 violations at 30% after 12:29, stopped
   * - nothing changed, every wire kept (run full-pass)
     - 0
     - iteration 0 over the whole die, 621 violations at 30% after 7 minutes
   * - changed wires destroyed after a full repair (run full-pass)
     - 105
     - 1,159,614 violations at 60% of iteration 0, stopped

Not tried
---------

The probe did not let an iteration finish, so we do not know whether the
later iterations would have settled the violations or how far the timing of
the untouched nets would have moved. ``-droute_end_iter``, ``-no_pin_access``
and ``-clean_patches`` were not tried, nor was the resizer crash followed up
beyond the stack shown above. The log is kept in the build folder
``build/eco-probe/reroute`` (``probe.log``, and ``probe_repair_timing_crash.log``
for the crash).
