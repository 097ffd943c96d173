Seventh make signoff: clock slew and views pass, FF hold misses by 0.5 ps
=========================================================================

``make signoff`` ran at 675168a in a fresh clone with an empty build
directory, on 8 threads. The commit carries both fixes of make-signoff-5 (at
most 20 loop-operand registers per operand buffer, output buffers at their
pins) and its flow is that of make-signoff-6, which the session before had
stopped in detailed routing. Up to global routing the run repeated
make-signoff-6 exactly (CTS SS setup +0.7 ps, global route SS setup
+27.2 ps, FF hold +9.9 ps). Detailed routing took 2 h 39 min (peak 28.5 GB),
longer than the 1 h 30 min of make-signoff-5 because a second flow shared
the machine for its first 1 h 50 min.

The sign-off command failed ``slack`` on one hold endpoint and flagged the
clock-slew row of signoff/pending as stale::

    FAIL  slack        34 of 36 items passed, 444 s
            fail hold/func/FF: -0.000531 ns (at least 0), u_ring_bank.ring[3].even_sample[21]$_DFF_P_/QN to u_synthesis_filter.history[839]$_DFF_P_/SI; 1 of 30075 endpoints miss, by 0.000531 ns in all
            fail hold/shift/FF: -0.000531 ns (at least 0), u_ring_bank.ring[3].even_sample[21]$_DFF_P_/QN to u_synthesis_filter.history[839]$_DFF_P_/SI; 1 of 30075 endpoints miss, by 0.000531 ns in all
    FAIL  clocks       22 of 23 items passed, 904 s
            fail pending/slew/*/TT: nothing fails under the pending row sra_aligner:clocks:slew/*/TT: remove the row

All four of the project's own checks passed::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: pass

Clock slew and views
--------------------

With 18 operand buffers the TT clock slew item of ``clocks`` passes, so the
pending row is removed. The views check passed with every output buffer at
its pin::

    clock-to-output canc_data[0]/core_clk: Liberty SS 415.3 ps, netlist and SPEF 417.8 ps
    clock-to-output canc_data[23]/core_clk: Liberty SS 413.1 ps, netlist and SPEF 416.4 ps
    clock-to-output canc_valid/core_clk: Liberty SS 422.2 ps, netlist and SPEF 425.6 ps
    clock-to-output cfg_rdata[0]/cfg_clk: Liberty SS 289.0 ps, netlist and SPEF 290.3 ps
    clock-to-output cfg_ack/cfg_clk: Liberty SS 297.9 ps, netlist and SPEF 299.0 ps
    PASS Liberty timing: 11 port arcs of the SS Liberty within 3.4 ps of the netlist on its SPEF (limit 5 ps, load 11.52 fF); TT and FF faster in order

The margin on ``canc_valid`` is 1.6 ps. While the run was routing, views
written from its global-route database (with the SPEF read back, as the
routed flow does) put ``canc_valid`` 5.0 ps low. The rest of that gap is the
wire and pin inside the block, about 1.5 fF that the model's driver table
leaves out, at about 2.5 ps a fF for a BUFx2. With BUFx4f output buffers,
resized and rerouted on the same global-route database, the gap was 1.4 to
3.4 ps, and a flow with BUFx4f from global placement on (kept on a branch,
not on main) read at most 1.9 ps at global routing. That probe also showed
that the check read every table at its fourth column, which is 11.52 fF
only for the BUFx2's load axis; 9ba724c reads each table at 11.52 fF on its
own axis, which changes no figure of this run.

FF hold
-------

Detailed routing took FF hold from +9.9 ps to -0.5 ps on a scan hop, where
the ``QN`` of a ring register is wired straight to the ``SI`` of a
synthesis-filter register across the ring rows. The routed ECO ended at the
same figure::

    eco before: ff hold, worst slack -0.5 ps, TNS -0.5 ps
    eco: hold pass 1, 12 paths under 5.0 ps, 7 cells one threshold slower, worst hold now -0.5 ps at FF
    eco: ff hold still misses by -0.5 ps and needs a cell change before detailed routing

Its hold pass slows cells between registers and leaves registers alone, so
on this path it had nothing to swap. Since e5304e4 a hold path with no cell
between its registers slows the launching register by one threshold, where
the register's outputs keep the setup margin. The ECO stage of e5304e4, run
on this run's routed database and SPEF with 8 threads, gave::

    eco: hold pass 1, 12 paths under 5.0 ps, 14 cells one threshold slower, worst hold now 5.1 ps at FF
    eco after: ss setup, worst slack 19.6 ps, TNS 0.0 ps
    eco after: ff hold, worst slack 5.1 ps, TNS 0.0 ps

The stages after the ECO and sign-off have not run on that database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5
     - make-signoff-7
   * - global route SS setup, FF hold
     - +30.2 ps, +9.7 ps
     - +27.2 ps, +9.9 ps, no overflow
   * - detailed routing
     - 0 violations
     - 0 violations (21,125 after iteration 0)
   * - ECO
     - 3 cells slower for hold, 4 to SLVT
     - 7 cells slower for hold
   * - SS setup, func and shift (final report)
     - +27.0 ps, +565.8 ps
     - +51.0 ps, +552.2 ps
   * - FF hold, func and shift
     - +3.8 ps
     - -0.5 ps (missed)
   * - core_clk insertion, skew beyond the offsets
     - 345.3 ps, 71.8 ps
     - 342.1 ps, 67.6 ps
   * - ring macros: offset, worst member
     - -58.3 ps, 4.8 ps
     - -60.3 ps, 2.9 ps
   * - loop operands: offset, worst member
     - -42.5 ps, 16.5 ps
     - -39.6 ps, 19.0 ps
   * - TT clock slew (registers, macros)
     - 69.4 ps (missed), 35.5 ps
     - passes in sign-off, 35.4 ps
   * - views check, worst port
     - ``cfg_ack`` 10.6 ps (missed)
     - ``canc_valid`` 3.4 ps
   * - cells, utilization
     - 87,728, 61.1%
     - 87,496, 61.1%
   * - hold buffers, SLVT
     - 4.27%, 6.50%
     - 4.13%, 6.48%
