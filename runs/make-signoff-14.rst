Fourteenth make signoff: crossing constraints (release 1.3)
===========================================================

``make signoff ECO_SATURATION=0`` ran in a fresh clone of 0193305 on 8
threads, from an empty build directory, in a folder beside the locked files,
from 23:17. The commit changes the crossing exceptions of the block
constraints and nothing else that a stage reads. ``ECO_SATURATION=0`` builds
release 1.3 and runs its sign-off beside its own checks, without the ECO of
release 1.4, whose routing is still open (run make-signoff-13).

The constraint change
---------------------

The exception from ``core_clk`` to ``ref_clk`` gave the FIFO read pointer as
its reason, but the FIFO has no read pointer and no ``ref_clk`` register
takes data from ``core_clk``. ``scripts/exception_paths.tcl`` lists, for one
mode and one copy of the constraints, every endpoint reached from each clock
and from the reset pins, with its check (a full check or a bound) and its
required time, and the unconstrained endpoints. Run on the placed database
with the constraints of release 1.3, it showed what the exception covered:

.. list-table::
   :header-rows: 1

   * - mode
     - paths under the ``core_clk`` to ``ref_clk`` exception
     - other cover
   * - ``func``, ``shift``
     - the core reset pin into the first stage of its ``ref_clk``
       synchronizer
     - the reset pins' own bound, which takes precedence
   * - flow mode (``scan_en`` free)
     - that path, and ``scan_en`` into the scan enables of 814 ``ref_clk``
       registers and clock gates
     - none

In the flow mode the ``core_clk`` to ``cfg_clk`` exception likewise bounded
``scan_en`` into 83 ``cfg_clk`` scan enables, which its reason did not name
either. A first start at 772780d, which only removed the exception, was
stopped during global placement when the listing showed that it timed the
814 ``ref_clk`` paths in full. Timed in full, the 83 ``cfg_clk`` paths
would miss setup by 60 ps at placement (``u_cfg_port.request_wdata[4]``,
-60.5 ps), because 3% of the 8 ns period is uncertainty, so the repair in
the flow would have changed the layout.

At 0193305 each crossing bound starts at the registers that its reason
names (FIFO write pointer and entries, request registers, acknowledge
registers), the ``core_clk`` to ``ref_clk`` exception is gone, and
``scan_en`` has a bound of its own into the ``ref_clk`` and ``cfg_clk``
scan enables in the flow mode alone, since both sign-off modes hold it. The
listings before and after the change are the same, endpoint for endpoint,
with the same check and required time:

.. list-table::
   :header-rows: 1

   * - database
     - ``func``
     - ``shift``
     - flow mode
   * - placed (3_3_place_dp of a build at 772780d), ideal clocks
     - same
     - same
     - same
   * - global routing of this run, propagated clocks
     - same (60,481 lines)
     - same (37,344 lines)
     - same (89,250 lines)

The listing does see a lost bound: with the reset pins' bound taken out of
the new constraints, the core reset pin's path into
``u_core_reset.first_stage`` turns from a bound (required 955.5 ps) into a
full check (925.5 ps) in all three modes. The flow check (``check_setup``
in each mode, every pattern matches an object) and ``signoff --early``
(exceptions, constrained, sdc) passed on the placed database. An
intermediate version that kept the ``scan_en`` bound in every mode failed
the sign-off command's exceptions check ("2 of 12 exceptions match no path
in any mode"), so the bound stands in the flow mode alone. Written by the
views session from a placed database, the ``func`` SDC holds the three
bounds with their 33, 42 and 789 registers, and an OpenSTA session on the
hand-off netlist applied them.

Stages
------

Every stage that finished gave the figures of run make-signoff-12, as the
listings predict::

    cts: mean register arrival 320.1 ps, macros -62.8 ps, loop operands -40.6 ps from it
    cts: after repair, ss setup, worst slack 0.9 ps, TNS 0.0 ps
    cts: after repair, ff hold, worst slack 9.6 ps, TNS 0.0 ps
    global route: func ss setup, worst slack 30.2 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 13.8 ps, TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 20820.
    [INFO DRT-0199]   Number of violations = 2144.
    hold_buffers: mode func trial, FF hold -5.4 ps, 165 endpoints under 13.0 ps
    hold_buffers: 167 buffers in front of 165 endpoints
    hold_buffers: 0 delay buffers behind schedule drivers

The stages ran much slower than in the earlier runs on this kind of
machine, the detailed router at about half the speed (trial routing at
28 to 29 GB):

.. list-table::
   :header-rows: 1

   * - stage
     - make-signoff-12
     - make-signoff-13
     - make-signoff-14
   * - synthesis to detailed placement
     - 10 min
     - 12 min
     - 18 min (beside a CI check on 7 cores)
   * - scan stitching and tree
     - 8 min
     - 8 min
     - 16 min (beside the same)
   * - global routing
     - 30 min
     - 37 min
     - 61 min
   * - trial routing with extraction
     - 58 min
     - 68 min
     - 2 h 03 min
   * - hold buffers
     -
     - 7 min
     - 13 min

Detailed routing started at 03:08, and its first iteration ended at 04:28
with the marker count of make-signoff-12::

    [INFO DRT-0199]   Number of violations = 20997.

At that pace it and the stages after it
(routed ECO, filler, final database, GDS, views, IR sources) would have
ended after 06:00, with the sign-off and the own checks after that, so the
run was stopped during detailed routing. No routed database, sign-off or
own check came out of it, and release 1.3 is not yet signed off on the
constraints of 0193305. Where its build directory is kept, ``make signoff
ECO_SATURATION=0`` at 0193305 starts again at detailed routing, since the
content stamps keep the databases up to the hold buffers.
Run make-signoff-15 built the same commit's stages again from an empty
build directory, to SIGNOFF PASS.

Not checked
-----------

The listings compare the constraints on the placed and the globally routed
database, not on the routed one, and the hand-off SDC views of this commit
were written only from a placed database. The sign-off command, the own
checks and the views check have not run on a database of this commit.
