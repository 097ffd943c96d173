Ninth make signoff: through detailed routing
============================================

``make signoff`` started in a fresh clone of de64342 with an empty build
directory, on 8 threads. The commit carries BUFx4f output buffers
(0f097ba), the global-route hold margin of 15 ps (d1830f6) and the routed
clock report that names the worst member of each offset group (001c2d6).
Its ECO was then corrected twice (f4ceb17, b5a177d), so the run is to be
stopped when its ECO stage starts and ``make signoff`` run again on the
same build directory from a checkout of the corrected commit. The content
stamps of the stages keep every database up to detailed routing, because
no input of those stages changed.

Up to global routing
--------------------

Placement took the same target density as make-signoff-8 (0.642 over a
lowest of 0.540) and moved the 58 output buffers to their pins. The clock
tree stage inserted 5,769 hold buffers against its 10 ps margin and ended
at +1.6 ps SS setup and +9.9 ps FF hold on placement parasitics. Global
routing found 4,592 endpoints under its new 15 ps hold margin and inserted
4,448 hold buffers (make-signoff-8: 689 at 10 ps). On global-route
parasitics the hold-buffer share is 5.67% (limit 8%) and SLVT 6.27%::

    global route: func ss setup, worst slack 29.9 ps, TNS 0.0 ps
    global route: func ss hold, worst slack 13.4 ps, TNS 0.0 ps
    global route: func ff setup, worst slack 404.9 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 5.6 ps, TNS 0.0 ps

Reference registers of the input ports
--------------------------------------

The FF hold figure of mode ``func`` was under the 15 ps margin that the
repair had just met. The two endpoints under 12 ps are scan inputs fed from
ports (``scan_in[2]`` +5.6 ps, ``scan_in[1]`` +7.25 ps). Timed on the same
database, the path from ``scan_in[2]`` reads

.. list-table::
   :header-rows: 1

   * - constraints
     - FF hold of ``scan_in[2]``
     - reference register of ``core_clk`` ports
   * - flow (as the repair sees them)
     - +22.6 ps
     - ``u_ring_bank.ring[0].even_sample[11]``
   * - mode ``shift``
     - +6.4 ps
     -
   * - mode ``func``
     - +5.6 ps
     - ``u_weight_engine.rotation_carry_i[16]``

Port delays are counted from the register nearest the mean clock arrival
at every corner, and that register is chosen again for each set of
constraints. The two choices lie about 17 ps apart at FF, so hold met in
the flow constraints does not carry over to a port path in the sign-off
modes. No other endpoint was under 12 ps in either mode. The ECO now runs
its hold passes again on the constraints of both modes (b5a177d). Global
routing still repairs in the flow constraints alone, so a port path can
reach detailed routing under the margin, as here.

Detailed routing
----------------

Detailed routing started at 03:24 and ended at 06:39 with no marker and no
antenna violation, in 3 h 06 min at 8 threads (peak 29.9 GB). Its
iterations left 20,172, 2,060, 1,221, 27, 4, 4 and 0 markers
(make-signoff-8: 21,125, 2,132, 1,239, 33, 2, 2, 0), with 388,680 um of
wire and 830,182 vias::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The run was stopped when its ECO stage started, and ``make -j2 signoff``
was started on the same build directory from a checkout of 08f4d69. The
stamps kept every stage through extraction. With two jobs, make found no
rule for ``ir-sources``, whose prerequisite named the final database by a
relative path, and the copy of the scan order ran before the views folder
existed. Both were fixed in the Makefiles (the prerequisite by its full
path, the folder made by the rule), which no stage stamp covers.

ECO at 8508a89
--------------

``make signoff`` was started once more on the same build directory from a
checkout of 8508a89. The stamps kept every stage through detailed routing.
The ECO read a mean register arrival of 307.9 ps, trimmed every loop-operand
driver to RVT and slowed 801 cells in its hold passes (791 and 9 in the
flow constraints, 3 in mode ``shift`` and 1 in mode ``func``). It ended at
+36.8 ps SS setup and 6.23% SLVT. The routed clock report of the final
database gave

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-8
     - make-signoff-9
   * - latest sink (limit 350 ps)
     - 342.1 ps
     - 339.7 ps
   * - skew beyond the offsets (limit 80 ps)
     - 67.6 ps
     - 72.0 ps
   * - macro group, realized offset (worst member)
     - -60.3 ps (2.9 ps)
     - -57.2 ps (6.1 ps)
   * - loop-operand group, realized offset (worst member)
     - -39.6 ps (19.0 ps)
     - -40.7 ps (19.4 ps)
   * - hold buffers (limit 8%)
     - 4.13%
     - 5.67%

The worst operand member is ``rotation_operand_correlation_q[0]``, the only
load of ``operand_clock_buffer_12``. Its clock arrives at 248.6 ps against a
target of 267.9 ps at SS, because the buffer hangs on the early tree net
``delaynet_9_core_clk`` (215.8 ps), while the other operand buffers sit on
``clknet_leaf_4`` at about 202 ps and drive 6 to 8 registers each, which
slows their output. With one light load the buffer stays early even as the
slowest twin, so a threshold swap cannot move it further.

Sign-off timing
---------------

``signoff run --only slack`` on the final database (its own output folder)
failed on one endpoint, in both modes::

    scan_in[2] -> u_weight_engine.correlation_i[13]$_SDFF_PN1_/SI
    FF hold  -10.3 ps (func and shift)   TT hold  -2.4 ps

The next endpoints at FF were ``scan_in[1]`` (+2.1 ps),
``local_loop_phase[17]/D`` (+5.6 ps), ``scan_in[3]`` (+5.8 ps),
``ring[4].chip_enable/SI`` (+6.8 ps) and ``scan_in[6]`` (+9.1 ps). The
ECO had read this path at +3.0 ps. Its session loads SS and FF together,
and the reference register of the ports is chosen when the constraints
are read. Timed in a session of FF alone, the same path reads -7.7 ps when
the constraints come before the parasitics and -10.3 ps when they come
after, which is the order of the sign-off command. The only cell on the
path is the port buffer, which is already at RVT, so no threshold swap can
repair it. This led to the hold-buffer ECO stage after the threshold ECO
(2d2e1d3), which judges every endpoint at FF in each mode as the sign-off
command reads it, and puts one delay buffer behind a schedule driver whose
loads all stay early.

Not completed
-------------

The final stage, the views and the own checks ran, and the sign-off command
had passed its corner and shift trace checks when the machine running it
was shut down. Of the own checks, only the scan shift (all 8 chains
passing) was read before then. The run gave no
verdict, and its build directory was lost with the machine. The FF hold
miss above would have failed it.
