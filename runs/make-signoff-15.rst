Fifteenth make signoff: release 1.3 on the crossing constraints
===============================================================

``make signoff ECO_SATURATION=0`` ran in a fresh clone of 5a7cb96 on 8
threads, from an empty build directory, in a folder beside the locked files,
from 05:17 to 09:47. No input of any stage differs between 5a7cb96 and
0193305, the commit that narrowed the crossing exceptions (run
make-signoff-14 records the change and the path listings that compare it);
the later commits change documents, run records and
``scripts/exception_paths.tcl``, which no stage reads. ``ECO_SATURATION=0``
builds release 1.3 and runs its sign-off beside its own checks, without the
ECO of release 1.4.

Stages
------

Every stage gave the figures of run make-signoff-12::

    cts: after repair, ss setup, worst slack 0.9 ps, TNS 0.0 ps
    cts: after repair, ff hold, worst slack 9.6 ps, TNS 0.0 ps
    global route: func ss setup, worst slack 30.2 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 13.8 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 20820.
    [INFO DRT-0199]   Number of violations = 2144.
    hold_buffers: mode func trial, FF hold -5.4 ps, 165 endpoints under 13.0 ps
    hold_buffers: 167 buffers in front of 165 endpoints
    hold_buffers: 0 delay buffers behind schedule drivers

Detailed routing went 20,997, 2,238, 1,319, 19, 4, 4 and 0 markers in
1 h 31 min (peak 29.9 GB), and the ECO repeated make-signoff-12's trim::

    eco: hold pass 1 (flow), 6 paths under 12.0 ps, 12 cells one threshold slower, worst hold now 10.3 ps at FF
    eco: 0 cells swapped to SLVT for setup
    eco after: ss setup, worst slack 32.7 ps, TNS 0.0 ps
    eco after: ff hold, worst slack 12.1 ps, TNS 0.0 ps

The layout picture drawn from the final database by
``scripts/layout_picture.tcl`` is byte for byte the committed one of
make-signoff-12.

.. list-table::
   :header-rows: 1

   * - stage
     - make-signoff-12
     - make-signoff-15
   * - synthesis to detailed placement
     - 10 min
     - 10 min
   * - scan stitching and tree
     - 8 min
     - 8 min
   * - global routing
     - 30 min
     - 31 min
   * - trial routing with extraction
     - 58 min
     - 67 min
   * - hold buffers
     - 6 min
     - 7 min
   * - detailed routing
     - 1 h 28 min
     - 1 h 39 min (its last 12 min beside a CI check on 7 cores)
   * - extraction, ECO, final database
     -
     - 15 min
   * - final report, GDS, views, IR sources
     -
     - 13 min
   * - sign-off beside the own checks
     -
     - 19 min

Hand-off views
--------------

The ``func`` view written from the final database holds the crossing
bounds of the committed constraints and no exception between ``core_clk``
and ``ref_clk``: four ``set_max_delay 1000 -ignore_clock_latency`` (from 33
acknowledge registers to ``cfg_clk``, from 42 request registers and from
789 FIFO write-pointer and entry registers to ``core_clk``, and from the
three reset pins), and three hold waivers, where the writer merged the
request and FIFO sources (831 registers) into one, since both end at
``core_clk``.

Sign-off
--------

The lock was compared, since the clone stood beside the locked files, and
nothing stood in signoff/pending for ``sra_aligner``::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: pass
    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 125 s
    PASS  slack        36 of 36 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  clocks       22 of 22 items passed, 677 s
    PASS  sdc          24 of 24 items passed, 678 s
    PASS  power        5 of 5 items passed, 756 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS sra_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(excerpt; all 28 checks passed). The exceptions check reads "0 of 10
exceptions have no reason" and "0 of 10 exceptions match no path in any
mode". Every figure that the run recorded in runs/signoff.csv equals that
of make-signoff-12 except two: 10 exceptions against 12 (the two lines
from ``core_clk`` to ``ref_clk`` are gone), and 636 excepted endpoints
against 648. Both counts are multiples of 12; that the 12 are the one
endpoint of the removed lines, the core reset pin's ``ref_clk``
synchronizer stage, counted per mode, corner and check, is an inference
from the numbers that was not traced in the command's report.

The figures that the README gives for release 1.3 are this run's and the
same as make-signoff-12's: SS setup +32.7 ps in ``func`` and +564.4 ps in
``shift``, FF hold +12.1 ps in both modes (+19.4 ps at TT), 60.29 mW at TT
on the workload run, IR drop 1.39% on ``VDD`` and 2.05% on ``VSS``, 74,407
logic cells, 392,776 um of wire. The routed clock report gives 330.6 ps of
insertion, 56.9 ps of skew beyond the offsets, macros -63.5 ps and loop
operands -40.1 ps, 6.15% hold buffers and 5.64% SLVT. The views check
prints 0.9 ps between the SS Liberty and the netlist on its SPEF at each of
the five output arcs and 0.0 ps at the six input arcs; its summary line,
which rounds the unrounded worst, reads 1.0 ps (limit 5 ps). The scan
shift simulation passed all eight chains in four runs, and the four-state
check found 0 unknown samples in 1,391 valid cycles.

Not checked
-----------

The path listings of ``scripts/exception_paths.tcl`` were compared on the
placed and globally routed databases (run make-signoff-14), not on this
run's routed one; the sign-off command's crossings, constrained,
exceptions and slack checks ran on the routed database instead. The
excepted-endpoint difference was not broken down endpoint by endpoint.
