Thirteenth make signoff: release 1.3 again, ECO routing in the ECO database
===========================================================================

``make signoff`` ran in a fresh clone of d5621af on 8 threads, from an empty
build directory, in a folder beside the locked files, from 10:42. The
commit routes the ECO's nets in the ECO database itself, on guides from the
scratch session (runs/eco-saturation-probes.rst, fourth attempt). Earlier
starts under this name, with the splice of the second attempt, were stopped
before an ECO database and are described in that record. The ECO's first
routing round stopped with an error, so this run gives no verdict on
release 1.4.

Release 1.3
-----------

Every stage of release 1.3 gave the figures of run make-signoff-12, so the
build repeats exactly at 8 threads on this machine::

    global route: func ss setup, worst slack 30.2 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 13.8 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 20997.
    [INFO DRT-0199]   Number of violations = 2238.
    [INFO DRT-0199]   Number of violations = 1319.
    eco: hold pass 1 (flow), 6 paths under 12.0 ps, 12 cells one threshold slower, worst hold now 10.3 ps at FF
    eco after: ss setup, worst slack 32.7 ps, TNS 0.0 ps
    eco after: ff hold, worst slack 12.1 ps, TNS 0.0 ps

The sign-off command ran beside the ECO stage and passed. Its record wrote
the 15 figures of runs/signoff.csv with the same values, so the file did not
change::

    PASS  routing      6 of 6 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 1636 s
    SIGNOFF PASS sra_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stages took longer than in make-signoff-12.

.. list-table::
   :header-rows: 1

   * - stage
     - make-signoff-12
     - make-signoff-13
   * - synthesis to detailed placement
     - 10 min
     - 12 min
   * - tree
     - 8 min
     - 8 min
   * - global routing
     - 30 min
     - 37 min
   * - trial routing with extraction
     - 58 min
     - 68 min
   * - detailed routing
     - 1 h 28 min
     - 1 h 38 min
   * - to the final database
     - 3 h 31 min
     - 4 h 04 min
   * - GDS, views and IR sources, then the ECO starts
     -
     - 17 min
   * - sign-off of release 1.3
     - about 30 min
     - 27 min

The ECO's first routing round
-----------------------------

The cells went in as on the earlier attempts, in 3 minutes, and the scratch
session wrote the guides of the listed nets in one minute::

    eco saturation: 69 listed cells, 164 nets to route
    held_route: 90742 nets held with 1463713 shapes and 150040 patches, 164 nets to route
    held_route: guides of 164 nets written to .../route_1_1.guide
    guided_route: 90742 nets held with 150040 patches, 164 nets to route

The detailed router then ran pin access over every instance, as in the main
flow, and its first iteration over the whole die, although only 164 nets had
guides. That iteration took 33 minutes and 28 GB, close to a full routing of
the block, and ended with 2,236 markers::

    [INFO DRT-0267] cpu time = 01:05:34, elapsed time = 00:09:49, memory = 1518.30 (MB), peak = 1543.06 (MB)
    [INFO DRT-0199]   Number of violations = 2236.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    CutSpcTbl            0      0      0      0     17      0      5
    EOL                  0     11      0      6      0      8      0
    Metal Spacing      625   1081      0     13      0      6      0
    Recheck              0     23      0     10      0      0      0
    Short                0    169      5     61      0     42      0
    eolKeepOut           0     99      0     22      0     33      0
    [INFO DRT-0267] cpu time = 04:00:13, elapsed time = 00:32:46, memory = 26629.86 (MB), peak = 28132.87 (MB)

The markers lie over the whole die. The router's own check finds markers of
this kind in the start as well (385 in the box of the earlier router checks,
and 621 at 30% of a first iteration with nothing changed in the reroute
probe of release 1.1), where sign-off's routing check finds none. The second
iteration reworked the workers with markers, 90% of them in 26 minutes, and
then stopped on the scan input of a flop that the ECO had not touched, as
the incremental routing of run make-signoff-10 had::

    Completing 90% with 1798 violations.
    elapsed time = 00:25:44, memory = 28520.11 (MB).
    [ERROR DRT-1231] Pin u_residual_buffer.g_parity\[1\].g_subband\[0\].stored\[4\]$_DFF_P_/SI does not have access point
    Error: guided_route.tcl, 83 DRT-1231
    eco: route_1_1 failed

So the router takes up a net without guides when it lies in a marker, and
then cannot route it. Make went on to the ECO's sign-off and the own checks,
which had no ECO database to read, and the run was stopped at 16:26, after
the routed clock report of release 1.3 had passed.

Diagnosis
---------

Routing in the ECO database lets the router judge the new wires by every
rule, but a held net keeps its wire only while it lies in no marker: from
the second iteration on, the router also reworks nets without guides that
lie in markers, and the start has markers of the router's own check all
over the die. Its iterations also cover the whole die whatever the number
of guided nets. One round costs about 10
minutes of pin access, 33 minutes for the first iteration and some 20
minutes for each further one, at 28 GB. The ECO needs two rounds when a new
path gets a delay buffer, as on the first attempt, so the ECO stage alone
would take about 2.5 hours, and ``make signoff`` from an empty build
directory about 7.5 hours, against the 4.5 hours that finding E2 budgets.
With the release 1.3 stages taken from a build directory by their content
stamps, as the issue allows, it would take about 3.5 hours.

Not checked
-----------

Whether the routed nets of this method leave markers that the start lacks
was not seen, because the router check was not reached. No ECO database,
ECO sign-off, own check of the ECO or gate-level run of the patched bench
came out of this run. Three changes were not tried: a single iteration,
after which no net without guides is reworked but markers between the new
and held wires may stay, the net of a DRT-1231 pin added to the routed list
for the next try, and the delay buffers placed before the first routing
from timing on global-route parasitics, so that one round serves.
