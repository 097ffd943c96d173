Eighth make signoff: SIGNOFF PASS
=================================

``make signoff`` ran in a fresh clone of 18617f7 with an empty build
directory, on 8 threads. The commit carries the ECO's hold fix for a scan
hop with no cell between its registers (e5304e4), which make-signoff-7
missed by 0.5 ps. Up to detailed routing the run repeated make-signoff-7
exactly (global route SS setup +27.2 ps and FF hold +9.9 ps, detailed
routing 21,125, 2,132, 1,239 and 33 violations in the first four
iterations and none at the end). Detailed routing took 3 h 20 min (peak
29.8 GB), with the machine to itself apart from a CI check in the first
30 min.

Pending row and sign-off
------------------------

Once the final database and its SPEF were written, ``signoff run --only
slack`` on them (own output folder, 4 jobs) gave FF hold +5.05 ps and failed
only on the stale pending row::

    FAIL  slack        36 of 37 items passed, 497 s
            fail pending/hold/*/FF: nothing fails under the pending row sra_aligner:slack:hold/*/FF: remove the row
    figures: period_ns=1 setup_slack_ns=0.050987 hold_slack_ns=0.005054

The row was removed (79af2be), and the clone was moved to 79af2be while
the run wrote its views, before its own checks and its sign-off step. That
commit changes signoff/pending alone, so no stage input changed. The
sign-off step then gave::

    PASS  slack        36 of 36 items passed, 759 s
    PASS  clocks       22 of 22 items passed, 1294 s
    PASS  routing      6 of 6 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF PASS sra_aligner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: pass

ECO
---

The routed ECO found the scan hop of make-signoff-7 again and slowed its
launching register, with no wire touched::

    eco before: ff hold, worst slack -0.5 ps, TNS -0.5 ps
    eco: hold pass 1, 12 paths under 5.0 ps, 14 cells one threshold slower, worst hold now 5.1 ps at FF
    eco: 0 cells swapped to SLVT for setup
    eco: SLVT cells 6.48 percent (5673 of 87496)
    eco after: ss setup, worst slack 19.6 ps, TNS 0.0 ps
    eco after: ff hold, worst slack 5.1 ps, TNS 0.0 ps

The SS setup figure of the ECO is its own estimate on the routed SPEF. The
final report on the re-extracted database gives +51.0 ps, as in
make-signoff-7.

Worst paths
-----------

Worst slack per mode and corner from ``signoff run``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst setup path
     - worst hold path
   * - func, SS
     - +51.0
     - +22.7
     - ``u_weight_engine.local_loop_delay[6]/QN to u_weight_engine.correlation_operand_i[7]/D``
     - ``scan_in[3] to u_weight_engine.g_line[2].u_line.choices[305]/SI``
   * - func, TT
     - +286.9
     - +14.2
     - ``u_weight_engine.local_loop_delay[6]/QN to u_weight_engine.correlation_operand_i[7]/D``
     - ``u_ring_bank.ring[0].pick[0]/QN to u_ifft8.u_twiddle.out_data[28]/SI``
   * - func, FF
     - +411.8
     - +5.1
     - ``res_data[7] to u_residual_buffer.arrival_data[7]/D``
     - ``u_ring_bank.ring[0].pick[0]/QN to u_ifft8.u_twiddle.out_data[28]/SI``
   * - shift, SS
     - +563.8
     - +22.7
     - ``core_rst_n to u_core_reset_cfg.first_stage/D``
     - ``scan_in[3] to u_weight_engine.g_line[2].u_line.choices[305]/SI``
   * - shift, TT
     - +675.8
     - +14.2
     - ``core_rst_n to u_core_reset_cfg.first_stage/D``
     - ``u_ring_bank.ring[0].pick[0]/QN to u_ifft8.u_twiddle.out_data[28]/SI``
   * - shift, FF
     - +734.0
     - +5.1
     - ``core_rst_n to u_core_reset_cfg.first_stage/D``
     - ``u_ring_bank.ring[0].pick[0]/QN to u_ifft8.u_twiddle.out_data[28]/SI``

Clock report
------------

The routed clock report on the final database and its SPEF gave the same
figures as make-signoff-7, because both runs built the same tree and the
ECO's clock trim chose the same cells::

    core_clk insertion, ps (13840 sinks)              342.1     <= 350.0  pass
    core_clk skew beyond offsets, ps                   67.6      <= 80.0  pass
    ring_macros offset, ps (8 sinks, table -60)       -60.3    -60 +- 20  pass
    ring_macros worst member from the table, ps         2.9      <= 20.0  pass
    loop_operands offset, ps (176 sinks, table -40)      -39.6    -40 +- 20  pass
    loop_operands worst member from the table, ps       19.0      <= 20.0  pass
    macro clock slew at TT, ps (8 pins)                35.4      <= 60.0  pass
    hold buffers, percent of cell area                 4.13        < 8.0  pass
    SLVT cells, percent                                6.48      <= 28.0  pass

The loop-operand group's worst member is 1.0 ps inside its limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-7
     - make-signoff-8
   * - global route SS setup, FF hold
     - +27.2 ps, +9.9 ps, no overflow
     - the same
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO
     - 7 cells slower for hold
     - 14 cells slower for hold, one of them the scan hop's launching register
   * - SS setup, func and shift (final report)
     - +51.0 ps, +552.2 ps
     - +51.0 ps, +552.2 ps
   * - FF hold, func and shift (final report)
     - -0.5 ps (missed)
     - +5.1 ps, +5.2 ps
   * - core_clk insertion, skew beyond the offsets
     - 342.1 ps, 67.6 ps
     - the same
   * - offsets: macros, loop operands (worst members)
     - -60.3 ps (2.9 ps), -39.6 ps (19.0 ps)
     - the same
   * - views check, worst port
     - ``canc_valid`` 3.4 ps
     - the same
   * - IR drop VDD, VSS
     - 1.83%, 2.79%
     - 1.83%, 2.79%
   * - power at TT, workload run
     - 77.9 mW
     - 77.9 mW
   * - cells, utilization, hold buffers, SLVT
     - 87,496, 61.1%, 4.13%, 6.48%
     - the same
   * - verdict
     - SIGNOFF FAIL (FF hold)
     - SIGNOFF PASS

The command marked lock, frozen, antenna, rebuilt, levels, faults and
record not applicable, as in make-signoff-7. Its mutant check passed with
the known control survivor (ring 5's address gate), which
``make ring-address-gate`` proves equivalent. The margins stay thin:
FF hold +5.1 ps and the loop-operand group's worst member 1.0 ps inside its
limit.
