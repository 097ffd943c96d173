Tenth make signoff: stopped in the hold-buffer ECO
==================================================

``make signoff`` started in a fresh clone of 56e6a03 with an empty build
directory, on 8 threads. The commit adds the hold-buffer ECO stage after
the threshold ECO (run make-signoff-9, section Sign-off timing). When that
stage had planned its buffers, the run was stopped, the stage was
corrected twice (6250c05, then 9ae8511), and ``make signoff`` was started
again on the same build directory from a checkout of 9ae8511. No input of
an earlier stage changed, so their databases were kept.

Up to the threshold ECO
-----------------------

Every stage up to the threshold ECO repeated run make-signoff-9 exactly:
clock tree +1.6 ps SS setup and +9.9 ps FF hold, 4,448 hold buffers at
global routing (+29.9 ps SS setup, +5.6 ps FF hold in the flow
constraints), and detailed routing with 20,172, 2,060, 1,221, 27, 4, 4
and 0 markers, 388,680 um of wire and 830,182 vias. Detailed routing took
1 h 44 min at 8 threads (peak 29.3 GB), against 3 h 06 min in
make-signoff-9 on the same database. The threshold ECO again ended at
+36.8 ps SS setup and -10.9 ps FF hold in its own two-corner view::

    eco: hold pass 1 (func), 62 paths under 12.0 ps, 1 cells one threshold slower, worst hold now -10.9 ps at FF
    eco: 801 cells made slower for hold
    eco: SLVT cells 6.23 percent (5622 of 90306)

Hold-buffer ECO
---------------

The stage times each sign-off mode at FF in a session of its own. Mode
``func`` read -10.3 ps on ``scan_in[2]``, the figure of the sign-off
command in make-signoff-9. Mode ``shift`` read -3.7 ps on the same path,
where the sign-off command had read -10.3 ps, so the FF-only session does
not repeat the command's reference register in that mode. The path is
buffered from the ``func`` figure, and the union of the two modes gave
62 endpoints under 12 ps::

    eco_hold: mode func before, FF hold -10.3 ps, 62 endpoints under 12.0 ps
    eco_hold: mode shift before, FF hold -3.7 ps, 2 endpoints under 12.0 ps

At 56e6a03 the stage refused the delay buffer behind
``operand_clock_buffer_12``, because the paths into its one load had
26.6 ps of FF hold and the buffer was counted at 15 ps against a 12 ps
margin. 6250c05 counted the buffer at 13 ps instead, which the FF Liberty
does not support (13 to 17 ps for one or two register clock pins), so it
was replaced before it ran. At 9ae8511 the buffer is counted at 15 ps, and
the endpoints that it takes under the margin join those that get hold
buffers::

    eco_hold: operand_clock_buffer_12 loads -19.4 to -19.4 ps from their offset, one delay buffer behind it
    eco_hold: u_weight_engine.rotation_operand_correlation_q[0]$_DFF_P_/SI counted at 11.6 ps behind the later clock
    eco_hold: 65 buffers in front of 63 endpoints
    eco_hold: 1 delay buffers behind schedule drivers

The new cells were placed with every other cell locked (largest move
3.7 um) and the changed nets were routed again by the detailed router,
which in this version works over the whole die even when few nets changed
(run eco-reroute-probe). Pin access took 5 min 27 s. The first iteration
found 1,815 markers in 25 min 53 s and the second left 1,738 in 23 min 15 s
(peak 29.8 GB), where the first routing of the block went from 2,060 to
1,221 and then 27 at the same point. Two minutes into the third iteration
the router stopped on a flop that the ECO had not touched::

    [ERROR DRT-1231] Pin u_weight_engine.g_line\[7\].u_line.entries\[1\]$_DFF_P_/SI does not have access point
    Error: eco_hold.tcl, 290 DRT-1231
    eco_hold: failed

The stage wrote no database, so the final stage, the views, the own checks
and the sign-off command did not run, and the run gave no verdict.

Cause and what follows
----------------------

The failure is in the router's second pass over a routed block, not in
the plan. With 65 buffers and one clock buffer in place, we take a count
near 1,800 that hardly falls to be the whole die checked again with pin
access computed afresh, as the earlier probe saw with no cell changed,
rather than markers on the new wires alone. The flop whose pin
lost its access point lies in an operand line that the ECO did not touch.
The router's report of those markers was not written, because the stage
writes it only when routing ends, so their kinds and places were not read.

Four of the seven worst FF hold endpoints in the stage's ``func`` session
are the first flops of scan chains, fed straight from their ``scan_in``
pins at the south edge (x = 46 to 47 um). That session repeats the
sign-off command of make-signoff-9 on the three that both list. The scan
plan cuts one serpentine over every ``core_clk`` flop into six pieces, so
each chain starts where the one before it ends, far from its pin. The
places below were read on the threshold ECO's database:

.. list-table::
   :header-rows: 1

   * - chain
     - first flop
     - place (um)
     - FF hold, ``func`` session (sign-off, make-signoff-9)
   * - 1
     - ``u_weight_engine.g_bank[4].rate[16]``
     - 32.9, 88.3
     - +2.1 ps (+2.1 ps)
   * - 2
     - ``u_weight_engine.correlation_i[13]``
     - 69.3, 86.1
     - -10.3 ps (-10.3 ps)
   * - 3
     - ``u_weight_engine.g_line[4].u_line.entries[91]``
     - 80.6, 113.9
     - +5.9 ps (+5.8 ps)
   * - 5
     - ``u_synthesis_filter.history[948]``
     - 150.3, 51.6
     - +7.5 ps

The distance alone does not order them (chain 5 is the farthest). We
expect the clock arrival at each first flop, against the reference
register of the port, to decide, but that was not read in this run.

The stage was taken out of the flow again, so that ``make signoff`` on main
builds the database of run make-signoff-9, whose FF hold miss stands in
signoff/pending. The hold buffers and the clock delay buffer belong before
detailed routing, where the first routing draws their wires. The next step
is to time the sign-off modes at FF in sessions of their own at the end of
the global-route stage, as this stage did, and to add the buffers there,
with the routing loss of up to 17 ps counted in the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-9
     - make-signoff-10
   * - stages up to the threshold ECO
     - as listed above
     - the same
   * - detailed routing
     - 3 h 06 min, 0 markers
     - 1 h 44 min, 0 markers
   * - FF hold after the threshold ECO, mode ``func``, FF session
     - -10.3 ps (sign-off command, ``--only slack``)
     - -10.3 ps
   * - endpoints under 12 ps at FF, either mode
     - 62
     - 62, planned with 65 hold buffers and 1 clock delay buffer
   * - hold-buffer ECO routing
     - not in the flow
     - stopped on DRT-1231 in the third iteration (1,815 and 1,738 markers)
   * - verdict
     - none (machine shut down in the sign-off step)
     - none (no final database)

Not run
-------

The final stage, the views, the routed clock report, the scan shift, the
four-state check, the views check and the sign-off command. The FF hold of
the planned buffers, the loop-operand member behind the clock delay buffer
and the views-check gap of the BUFx4f output buffers are therefore not
measured on a full run.
