Twelfth make signoff: ring macro clock gates (release 1.3)
==========================================================

``make signoff`` ran in a fresh clone of c02dc02 on 8 threads, from an empty
build directory, in a folder beside the locked files so that the sign-off
command compares the lock. The commit gives each ring macro a clock gate of
its own, enabled by the ring's chip-enable register, for the power that
run power-1.2 found in the macro clock edges. The tree stage sets the macro
gates to ICGx8DC beside the clock pins and hangs their clock pins on the
pair nets (review rows P3 and P5), every lookup of a schedule driver steps
back through a gate to its pair driver (P1), and the flow check finds a
clock pin by its Liberty clock role (P2).

Synthesis to the hold buffers
-----------------------------

Synthesis gave 79,436 cells by the sign-off count (79,288 in
make-signoff-11). The tree stage realized the schedule with the gates in
the macro branch. The feed of the macro branch took the root net of the
tree, where in make-signoff-11 it took a delay net further down, since the
gates add about 37 ps at SS::

    cts: pass 4, macro_clock_feed on clknet_0_core_clk, loads at 256.9 ps for a target of 257.9
    cts: mean register arrival 320.1 ps, macros -62.8 ps, loop operands -40.6 ps from it
    cts: after repair, ss setup, worst slack 0.9 ps, TNS 0.0 ps
    cts: after repair, ff hold, worst slack 9.6 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - stage
     - make-signoff-11
     - make-signoff-12
   * - tree, after repair: SS setup, FF hold
     - +1.6 ps, +9.9 ps
     - +0.9 ps, +9.6 ps
   * - global routing: SS setup, FF hold (flow constraints)
     - +29.9 ps, +5.6 ps
     - +30.2 ps, +13.8 ps
   * - hold buffers at global routing
     - 4,448
     - 4,337
   * - trial routing: markers after iterations 0 and 1
     - 20,172, 2,060 (52 min)
     - 20,820, 2,144 (51 min)
   * - hold plan: worst FF hold on the trial, endpoints under 13 ps
     - -14.6 ps, 444
     - -5.4 ps, 165
   * - hold plan: buffers, delay buffers behind schedule drivers
     - 450, 1
     - 167, 0

The hold plan set 19 schedule drivers to RVT, the four pair drivers of the
macro branch and the 15 loop-operand buffers, which shows that the lookup
reached the pair drivers through the gates::

    hold_buffers: mode func trial, FF hold -5.4 ps, 165 endpoints under 13.0 ps
    hold_buffers: 19 schedule drivers at RVT
    hold_buffers: 167 buffers in front of 165 endpoints
    hold_buffers: 0 delay buffers behind schedule drivers

Flow check and the macro pins in mode shift
-------------------------------------------

Review row P2 expected the ``ce_in`` and ``we_in`` pins of the gated macros
to read as unconstrained endpoints in mode ``shift``, which the check
excused only for registers with a clock pin named ``CLK``. On the placed
database of the gated design the check passed both with that rule and with
the new one, which finds the clock pin by its Liberty clock role. OpenSTA
26Q2 lists the 576 address and write-data pins of the macros as
unconstrained there, and their launching registers are all gated, so the
rule for pins fed only by gated registers already excused them. It lists
neither ``ce_in`` nor ``we_in``, whose registers run on the free clock.

The check was then run on a copy of that database with the address pin
``addr_in[0]`` of ring 3 left open. Both rules fail it in the flow and
``func`` constraints::

    FAIL func.sdc: check_setup (unconstrained endpoints, missing delays, clocks, loops) (11 s)
         Warning: There is 1 unconstrained endpoint.
         u_ring_bank.ring[3].u_ring_sram.u_macro/addr_in[0]

In the ``shift`` constraints the name rule fails it as well, because it
does not see that the macro is behind a gate, and the role rule excuses it
as a pin of a gated macro (14,133 endpoints excused, as on the intact
database).

Detailed routing, ECO and the final database
--------------------------------------------

Detailed routing went 20,997, 2,238, 1,319, 19, 4, 4 and 0 markers in
1 h 21 min of routing after pin access (peak 30.4 GB), for 392,776 um of
wire and 840,345 vias. The ECO's trim moved nine of the loop-operand
drivers off RVT, where the hold plan had put them, and kept the pair
drivers of the macro branch at RVT. Its hold pass slowed 12 cells and its
setup pass had nothing to do::

    eco before: ss setup, worst slack 8.5 ps, TNS 0.0 ps
    eco: operand_clock_buffer_12 BUFx4_ASAP7_75t_L, worst load 1.2 ps from its offset (15.2 ps as BUFx4_ASAP7_75t_R)
    eco: hold pass 1 (flow), 6 paths under 12.0 ps, 12 cells one threshold slower, worst hold now 10.3 ps at FF
    eco: 0 cells swapped to SLVT for setup
    eco after: ss setup, worst slack 32.7 ps, TNS 0.0 ps

The ECO and the final database took 11 min. The whole run from an empty
build directory took 3 h 31 min to the final database (synthesis to
placement 10 min, tree 8 min, global routing 30 min, trial routing with
its extraction 58 min, hold buffers 6 min, detailed routing 1 h 28 min).

Sign-off
--------

After the final database was written, ``signoff run --only power`` in a
folder of its own gave 60.29 mW, under the 62 mW goal, so the pending row
of the goal would have failed the run as stale. The run was stopped in its
first own check, the row was removed (a173984), and ``make signoff`` was
started again from a checkout of a173984 on the same build directory. Make
and the content stamps kept every database and view, since no input of a
stage changed. The own checks and the sign-off command then ran::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: pass
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 412 s
    PASS  clocks       22 of 22 items passed, 718 s
    PASS  power        5 of 5 items passed, 720 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS sra_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared this time, since the clone stood beside the locked
files. Worst SS setup is +32.7 ps in mode ``func``, from
``u_weight_engine.local_loop_delay[30]`` into
``u_weight_engine.correlation_operand_q[7]`` D, the operand-line read that
the README lists as the worst stage before repair. FF hold is +12.1 ps in
both modes, from ``u_weight_engine.rotation_operand_correlation_q[9]`` into
``u_weight_engine.rotation_carry_q[23]`` D, and +19.4 ps at TT. The flow's
own final report reads mode ``func`` at +10.3 ps of FF hold, on a scan hop
into ``u_weight_engine.g_line[0].u_line.entries[312]`` SI. It is not the
sign-off figure, but it is the figure that the ECO's hold pass left.

Macro gates
-----------

``make macro-gates`` on the final database with its SPEF (late SS
arrivals against the mean register arrival of 306.1 ps, enable slacks in
the flow constraints):

.. list-table::
   :header-rows: 1

   * - gates
     - gate clock pin
     - macro clock pin
     - enable setup at SS
     - enable hold at FF
     - macro pin slew at TT
   * - rings 0, 1, 4, 5 (pair drivers 0 and 2)
     - -97.8 to -98.3 ps
     - -61.3 to -61.9 ps
     - 271.6 to 334.1 ps
     - 94.9 to 103.5 ps
     - 21.7 to 22.4 ps
   * - rings 2, 3, 6, 7 (pair drivers 1 and 3)
     - -101.7 to -102.3 ps
     - -65.2 to -65.8 ps
     - 254.9 to 325.2 ps
     - 98.8 to 127.9 ps
     - 22.0 to 22.5 ps

Each gate adds about 37 ps at SS. Its clock pin stands 98 to 102 ps
before the mean, a little less early than the 110 to 135 ps that review row
P4 expected, because the gate is faster than assumed. The enable keeps 255
to 334 ps of setup, not the 700 ps of P4, because the core reset, ORed
into the enable inside the wrapper, comes from the west edge. The worst
path into the enable of rings 0, 2, 4 and 7 starts at the core reset
register (``u_core_reset.rst``) in each case.

Power
-----

.. list-table::
   :header-rows: 1

   * - group (sign-off command)
     - make-signoff-11
     - make-signoff-12
   * - ring macros, with the 12.0 mW added for IR
     - 34.62 mW
     - 17.28 mW
   * - combinational cells
     - 17.70 mW
     - 17.52 mW
   * - sequential cells
     - 13.62 mW
     - 13.64 mW
   * - clock network
     - 11.75 mW
     - 11.85 mW
   * - total (goal 62 mW)
     - 77.68 mW
     - 60.29 mW
   * - leakage, within the groups
     - 1.29 mW
     - 1.29 mW

The macros' internal power fell from 21.57 to 4.23 mW (``scripts/power_table.py``
on the sign-off folder), 19.6% of what it was, against the 3/16 (18.8%) of
edges that the accesses alone leave. The gates are also open in every
cycle of a core reset, and the rest was not traced further.
The eight gates and their nets add 0.1 mW to the clock network. The
estimate of 17.5 mW saved held: 17.39 mW. Every macro figure rests on the
macro's typical Liberty view.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-11 (release 1.2)
     - make-signoff-12
   * - power at TT, workload run
     - 77.68 mW
     - 60.29 mW
   * - SS setup, ``func`` / ``shift``
     - +37.6 / +550.7 ps
     - +32.7 / +564.4 ps
   * - FF hold, ``func`` / ``shift``
     - +12.1 / +12.1 ps
     - +12.1 / +12.1 ps
   * - insertion, skew beyond the offsets
     - 339.7 ps, 72.1 ps
     - 330.6 ps, 56.9 ps
   * - macros, realized and worst member
     - -57.8 ps, 5.1 ps
     - -63.5 ps, 5.8 ps
   * - loop operands, realized and worst member
     - -40.6 ps, 8.8 ps
     - -40.1 ps, 8.6 ps
   * - clock slew at TT, registers / macros
     - 41.3 / 35.4 ps
     - 47.5 / 22.5 ps
   * - hold buffers, SLVT
     - 5.90%, 6.24%
     - 6.15%, 5.64%
   * - routed cells, standard-cell area
     - 90,757, 13,180.2 um2
     - 91,480, 13,245.5 um2
   * - IR drop VDD, VSS
     - 1.85%, 2.78%
     - 1.39%, 2.05%
   * - views, worst output arc
     - 1.0 ps
     - 0.9 ps
   * - detailed routing
     - 1 h 25 min, after a 52 min trial
     - 1 h 21 min, after a 51 min trial

The IR drop fell with the macro power, since each macro's 1.5 mW is fixed
but its clock-edge power is not. The register clock slew rose to 47.5 ps
on a loop-operand register behind an RVT driver, within the 60 ps limit.

Not checked
-----------

The SS setup loss against release 1.2 (37.6 to 32.7 ps) was not traced
path by path; the worst path is again the operand-line read, and the ECO
keeps its 30 ps floor. The flow's final report and the sign-off command
read FF hold in mode ``func`` 1.8 ps apart (+10.3 and +12.1 ps), which was
not traced either.
