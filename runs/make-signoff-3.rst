Third make signoff: routed clean, router patches lost in the ECO
================================================================

``make signoff`` ran at bb2334a in a fresh clone with an empty build
directory, 8 threads for every stage, on a new machine. It reached sign-off
in 3 h 6 min (detailed routing 1 h 24 min) and gave SIGNOFF FAIL with 21
checks passed. Setup, hold, clock slew, IR drop and the GDS wires, which
make-signoff-1 missed, now pass. The failures were routing and drc (the
router patches were lost after routing), two lines of the clock report and
the four-state check. A second clone of the same flow with the comment pass
(bf947ae) produced byte-identical databases from synthesis to global
routing, and its detailed routing was stopped by the kernel's out-of-memory
killer while the first run's sign-off was running beside it (two routers
need about 29 GB each).

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - FF hold (ps)
     - other
   * - clock tree (placement parasitics)
     - -3.4
     - +8.3
     - mean register arrival 317.9 ps, macros -61.3 ps, loop operands -40.4 ps from it
   * - global route, after repair
     - +30.3
     - +9.6
     - no overflow (M2 51.2%, M3 35.4%, M4 29.7%), 596 hold buffers
   * - detailed route
     -
     -
     - 0 violations after 7 iterations (11,304, 1,648, 938, 21, 3, 3, 0), 386,357 um of wire, 809,978 vias, 145,231 patches
   * - ECO start (extracted)
     - +11.1
     - -0.3
     - the reroute loss from global route was 19 ps (make-signoff-1: 28 ps)
   * - ECO end
     - +9.3
     - +5.1
     - 18 cells slower for hold, 2 to SLVT, SLVT 6.82%
   * - sign-off
     - +31.9 (func)
     - +5.0 (shift), +5.9 (func)
     - IR VDD 1.88%, VSS 2.81%; TT clock slew 50.6 ps; 77.7 mW at TT

The ECO reports its slack with ``scan_en`` free, so its SS setup figure
includes scan-enable paths that neither sign-off mode times. Sign-off reads
+31.9 ps in mode ``func``.

Setup classes at global route (flow/setup_classes.tcl): 16 of the worst 20
endpoints are in the weight loop and 4 are register-file settings into
ring 4's half-word select. The worst ring read from a macro is ring 2 at
+339.1 ps.

Misses and their causes
-----------------------

**Router patches.** Sign-off reported::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rules/Min_Area/M2: 21004 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 24461 of 'enclosure of V1 by M2 on one side : 5nm'

Counting the patch rectangles of each database showed 145,231 in
5_2_route.odb and none in 5_3_eco.odb or 6_final.odb. The ECO wrote its
database before its closing extraction, as fixed after make-signoff-1, but
it also extracted the routed database at its start, in the same session,
and that extraction had already dropped every patch. Extraction of the
routed database is now a stage of its own (flow/extract_route.tcl) that
writes only the SPEF, the ECO reads that SPEF, and the ECO stops with an
error when its database holds fewer patches than it read. Run on the routed
database of this run, the changed ECO kept all 145,231. Given the database
that the old ECO wrote as its input, it stops at once::

    eco: 0 router patches
    Error: eco.tcl, 39 eco: the routed database has no router patches

**Clock report.** The routed clock report failed two lines::

    core_clk insertion, ps (13841 sinks)              351.9     <= 350.0  FAIL
    loop_operands worst member from the table, ps       22.3      <= 20.0  FAIL

The ECO measured a mean register arrival of 301.7 ps and trimmed the
schedule drivers to it (every driver within 8.8 ps of its offset). Its hold
pass then took the cells of every path under the margin, and a path's pins
include the clock tree ahead of the launching register. Ten tree buffers,
the ``core_clk`` root among them, went from SLVT to LVT, the mean moved to
315.1 ps and the maximum insertion from 334.4 to 351.9 ps. The trimmed
operand group, set against the old mean, was left 6 ps late on average and
one member 22.3 ps off. Clock pins are now left out of the hold and setup
swaps. On the same routed database the changed ECO slowed 5 data cells for
hold (FF hold +3.7 ps) and needed no SLVT swap.

**Four-state check.** On the synthesized netlist ``canc_data`` was unknown
in 456 of 1,391 valid cycles from 219 ns::

    fourstate: FAIL canc_data = 24'b000000000000xxxxxxxxxxxx unknown at 219.000 ns
    fourstate: 456 unknown samples, 456 failures

The netlist of the RTL before the weight engine's local settings copies
(f1eb160) passes, with the same stimulus. A trace of the unknown nets at
200 ns back through the netlist ends in a loop of eight flops of the ifft8
second stage (line bits 16 and 17 and the difference register) that no
reset reaches, and which the gate mapping of this synthesis closes so that
an unknown value circulates until the data break it. The RTL of ifft8 did
not change; the mapping did. Forcing those eight flops after the resets to
all 0, all 1 and four random patterns gave the same ``canc_data`` in all
1,391 valid cycles and 0 unknown samples each time, and sign-off's
gate-level runs from random starts (gatesim, 24 of 24) pass. The miss is
therefore four-state pessimism of the netlist. It stays listed, because the
check fails as written, and a reset on those registers is an RTL change that
needs a full run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-1
     - make-signoff-3
   * - SS setup, func (sign-off)
     - -23.2 ps
     - +31.9 ps
   * - FF hold (sign-off)
     - +4.2 ps
     - +5.0 ps
   * - TT clock slew
     - 61.2 ps
     - 50.6 ps
   * - macro clock slew at TT (clock report)
     - 110.5 ps
     - 35.1 ps
   * - IR drop VDD / VSS
     - 1.87% / 4.57%
     - 1.88% / 2.81%
   * - GDS wires missing
     - 12
     - 0
   * - router markers at sign-off
     - 28,611
     - 28,737 (patches lost)
   * - ring macro offset, worst member
     - -62.3 ps, 7.6 ps
     - -64.9 ps, 10.3 ps
   * - loop operand offset, worst member
     - -45.7 ps, 21.6 ps
     - -33.8 ps, 22.3 ps
   * - core_clk insertion
     - 337.2 ps
     - 351.9 ps
   * - hold buffers, SLVT
     - 3.94%, 5.69%
     - 3.60%, 6.82%

Both ECO fixes ran in make-signoff-4, from this run's routed database.
