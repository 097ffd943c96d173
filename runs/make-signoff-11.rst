Eleventh make signoff: hold buffers before detailed routing
===========================================================

``make signoff`` ran in a fresh clone of 1cc0506 on 8 threads, with the
build directory of run make-signoff-10 copied in. Every stage up to global
routing had the same inputs there, so their content stamps kept the
databases of that run, which repeated make-signoff-9 exactly. The commit
adds two stages between global and detailed routing:

- a trial pass of the detailed router over the global-routed database,
  extracted for its parasitics;
- the hold-buffer stage, which times each sign-off mode at FF on those
  parasitics in a session of its own and puts RVT buffers in front of every
  endpoint under 13 ps, as its setup allows. It also sets the drivers of the
  skew schedule to RVT and puts a delay buffer behind a schedule driver
  whose loads all stay more than 10 ps early even at RVT.

Once the ECO was done, ``signoff run --only slack`` on its database gave
SS setup +29.3 ps, under the 30 ps that this release keeps. The ECO's setup
pass was raised to a 30 ps floor and the two stale rows of signoff/pending
were removed (02e7b31). The run was stopped before its sign-off step, and
``make signoff`` was started again on the same build directory from a
checkout of 02e7b31, which redid the ECO and every stage after it.

Why the buffers moved
---------------------

The hold-buffer ECO of make-signoff-10 ran a second detailed routing over
the routed block, and its markers did not fall (1,815, then 1,738). The
same second pass over the routed database of make-signoff-10 with nothing
changed found the same 632 M1 and 1,103 M2 spacing markers after its first
iteration, with the wire length unchanged to the micron. A second routing
pass over a routed block therefore starts from markers of its own making,
whatever the ECO changed, and the hold buffers have to be in place before
the first routing.

Planning them on global-route parasitics was measured first. Timed per
mode at FF on the global-routed database of make-signoff-10,
``scan_in[2]`` into ``u_weight_engine.correlation_i[13]`` read +4.6 ps,
where the sign-off command read -10.3 ps on the routed database. The path
showed where the 15 ps went: the port net's wire delay fell from 20.0 to
12.4 ps once routed, the flop's hold time rose by 3.3 ps with the faster
slew, and the reference register of the port moved. On
``local_loop_phase[17]`` the launch and capture branches of the tree came
out 27.9 and 20.5 ps earlier than estimated, which cost 7.4 ps of hold.
On those estimates 8,383 endpoints read under 20 ps in mode ``func``, so a
margin that covered both would have buffered most of them.

Trial routing
-------------

``detailed_route -droute_end_iter 1`` ran two iterations, not one, and
left 2,060 markers, the same counts as the first two iterations of the
full routing in make-signoff-9 (20,172 and 2,060). It took 52 min with pin
access (peak 30.3 GB). One iteration would take about 22 min.

Hold-buffer plan
----------------

With the schedule drivers at RVT, the sessions read::

    hold_buffers: mode func trial, FF hold -14.6 ps, 435 endpoints under 13.0 ps
    hold_buffers: mode shift trial, FF hold -14.1 ps, 443 endpoints under 13.0 ps
    hold_buffers: 444 endpoints under 13.0 ps at FF in mode func or shift
    hold_buffers: operand_clock_buffer_12 loads -19.3 to -19.3 ps from their offset, one delay buffer behind it
    hold_buffers: u_weight_engine.rotation_operand_correlation_q[0]$_DFF_P_/SI counted at 12.3 ps behind the later clock
    hold_buffers: 450 buffers in front of 445 endpoints
    hold_buffers: 1 delay buffers behind schedule drivers

Mode ``shift`` is timed with ``scan_en`` free. With it held at 1, OpenSTA
passes no clock through a clock gate whose test enable is set, and the
session left every gated register untimed (10 endpoints under 13 ps
instead of 206 on the make-signoff-10 database). Its port paths are
counted 6 ps worse, because on the same database it read ``scan_in[2]``
5.4 ps better than the sign-off command, which times the ports in that mode
from the same reference register as in mode ``func``. The ``func`` session
repeated the sign-off command's -10.3 ps there.

The four chain heads fed from ``scan_in`` got two or three buffers, the
rest one:

.. list-table::
   :header-rows: 1

   * - endpoint
     - FF hold on the trial routing
     - buffers
   * - ``u_weight_engine.correlation_i[13]`` SI
     - -14.6 ps
     - 3
   * - ``u_weight_engine.g_bank[4].rate[16]`` SI
     - -3.1 ps
     - 2
   * - ``u_synthesis_filter.history[948]`` SI
     - +0.9 ps
     - 2
   * - ``u_weight_engine.g_line[4].u_line.entries[91]`` SI
     - +2.6 ps
     - 2
   * - ``u_weight_engine.local_loop_phase[17]`` D
     - +4.8 ps
     - 1

Detailed routing and the first ECO
----------------------------------

Detailed routing went 20,390, 2,231, 1,398, 43, 17, 11 and 0 markers in
1 h 25 min (peak 29.8 GB), for 390,149 um of wire and 833,393 vias. The
ECO's trim brought five operand drivers back to LVT, the new delay buffer
among them (0.6 ps from its offset), and its hold pass slowed 51 cells::

    eco: offset_delay19035 BUFx2_ASAP7_75t_L, worst load 0.6 ps from its offset (6.1 ps as BUFx2_ASAP7_75t_R)
    eco: hold pass 1 (flow), 19 paths under 12.0 ps, 51 cells one threshold slower, worst hold now 12.1 ps at FF
    eco after: ss setup, worst slack 29.3 ps, TNS 0.0 ps
    eco after: ff hold, worst slack 12.1 ps, TNS 0.0 ps

On that database the sign-off command gave::

    FAIL  slack        36 of 38 items passed, 266 s
            fail pending/hold/*/FF: nothing fails under the pending row sra_aligner:slack:hold/*/FF: remove the row
            fail pending/hold/*/TT: nothing fails under the pending row sra_aligner:slack:hold/*/TT: remove the row
    figures: period_ns=1 setup_slack_ns=0.029324 hold_slack_ns=0.012063

The worst setup path ran from ``local_loop_delay[10]`` into
``correlation_operand_q[7]`` D through mostly LVT cells, so the ECO's
setup pass, which only acted under 5 ps, could have lifted it. The routed
clock report and the four own checks on the final database of 1cc0506 all
passed (insertion 339.7 ps, skew 72.1 ps, macros -57.8 ps with worst member
5.1 ps, loop operands -40.6 ps with worst member 8.8 ps, hold buffers 5.90%,
SLVT 6.23%).

Second ECO and sign-off
-----------------------

At 02e7b31 the ECO repeated its trim and hold pass, and its setup pass then
swapped 6 cells on the one path under 30 ps to SLVT::

    eco: setup pass 1, 1 paths under 30.0 ps, 6 cells to SLVT, worst setup now 37.6 ps at SS
    eco: SLVT cells 6.24 percent (5660 of 90757)

The sign-off step gave::

    PASS  slack        36 of 36 items passed, 388 s
    PASS  clocks       22 of 22 items passed, 675 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  drc          3 of 3 items passed, 852 s
    SIGNOFF PASS sra_aligner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: pass

The command marked the lock check not applicable, because the clone stood
in a folder where the locked limits are not found. ``signoff run --only
lock`` from a checkout of 02e7b31 beside them passed (2 of 2 items).

FF hold is +12.1 ps in both modes, on a scan hop from
``u_weight_engine.g_bank[0].rate[9]`` into ``u_weight_engine.rotation_i[20]``
SI, and +19.8 ps at TT. Worst SS setup is +37.6 ps in mode ``func``, from
``u_weight_engine.rate_shift_delay[6]`` into
``u_weight_engine.rotation_operand_rate[18]`` D. The routed clock report
puts the worst loop-operand member 8.8 ps from the table, behind
``operand_clock_buffer_6`` at RVT, and the views check reads the SS
Liberty within 1.0 ps of the netlist on every output arc (``canc_valid``
391.2 ps in the netlist, 390.2 ps in the Liberty).

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-8 (release 1.1)
     - make-signoff-11
   * - SS setup, ``func`` / ``shift``
     - +51.0 / +563.8 ps
     - +37.6 / +550.7 ps
   * - FF hold, ``func`` / ``shift``
     - +5.1 / +5.2 ps
     - +12.1 / +12.1 ps
   * - insertion, skew beyond the offsets
     - 342.1 ps, 67.6 ps
     - 339.7 ps, 72.1 ps
   * - loop operands, worst member
     - 19.0 ps
     - 8.8 ps
   * - macros, worst member
     - 2.9 ps
     - 5.1 ps
   * - views, worst output arc
     - 3.4 ps
     - 1.0 ps
   * - hold buffers, SLVT
     - 4.13%, 6.48%
     - 5.90%, 6.24%
   * - routed cells, wire
     - 87,496, 388,367 um
     - 90,757, 390,150 um
   * - IR drop VDD, VSS
     - 1.83%, 2.79%
     - 1.85%, 2.78%
   * - power at TT
     - 77.89 mW
     - 77.68 mW
   * - detailed routing
     - 3 h 20 min
     - 1 h 25 min, after a 52 min trial

Not checked
-----------

No run from an empty build directory has been made at 02e7b31. The stages
up to global routing are those of make-signoff-10, which started empty and
repeated make-signoff-9 exactly, and their inputs are the same at 02e7b31.
The SS setup loss against release 1.1 (13.4 ps) was not traced path by
path. The trial routing's ``-droute_end_iter 1`` runs two iterations, and
whether one would plan the same buffers was not tried.
