First make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone with an empty build folder on a new
machine, 8 threads for every stage, from synthesis to GDS, the hand-off
views, the own checks and ``signoff run --record`` in both modes and at
every corner. It started at commit 85461d4. Commit 19b295b (the ECO's trim
and the IR feed points) was pulled into the clone while detailed routing
ran, before the ECO stage started, so every stage ran the scripts of
19b295b. The whole run took about 3 h 50 min, of which 1 h 16 min was
detailed routing and 1 h 19 min the ECO.

Verdict::

    SIGNOFF FAIL sra_aligner (not signed off): 21 passed; failed: routing, drc,
    lvs, slack, clocks, electrical; open: ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

lock, size, structure, placement, bench, design, equiv, coverage (100% of
lines, 99.6% of branches), crossings (9 of 9), grid, macros, parasitics,
corners, power (76.6 mW), gatesim (24 of 24), rtl, exceptions, constrained,
sdc, mutants (100%, 95% in control logic) and goals passed. runs/signoff.csv
holds its figures.

Power grid and IR drop
----------------------

Before this run, M8 and M9 went from a 21.6 um to a 10.8 um pitch per rail,
and the IR sources from one point a bump to points 2 um apart on every M9
strap of the rail under a 16 um pad (doc/integration.rst, Power). Neither
changes a signal layer. The tree and global routing came out as in run
full-pass to the picosecond, and detailed routing ended its iterations
with the same counts (1,350, 18, 0).

.. list-table::
   :header-rows: 1

   * - run
     - grid (M8, M9 pitch)
     - feed
     - VDD
     - VSS
   * - full-pass, before the ECO
     - 21.6 um
     - one point a bump, nearest strap
     - 5.97%
     - 5.02%
   * - full-pass, probe
     - 21.6 um
     - nine points along the nearest strap
     - 3.24%
     - did not run
   * - make-signoff-1
     - 10.8 um
     - 16 um pad over every strap of the rail
     - 1.87% (13.1 mV)
     - 4.57% (32.0 mV)

The worst VSS point is the ring 3 macro in the south-east corner. The
three VSS bumps of the east column stand 2.6 um inside the die's east edge,
and the last VSS strap ends 0.04 um short of their pads, so the script
leaves them out and that corner is fed from bumps about 50 um away. A VSS
strap under the east-edge bumps is the next grid change.

ECO
---

The trim now measures as the clock report does and sizes the macro feed
first::

    eco: mean register arrival 306.4 ps late at SS
    eco: macro_clock_feed BUFx8_ASAP7_75t_SL, 11.1 ps from the offset by mean_offset_error (21.5 ps as BUFx24_ASAP7_75t_SL)
    eco: macro_clock_pair_buffer_0 BUFx8_ASAP7_75t_SL, 6.5 ps from the offset by worst_offset_error (22.7 ps as BUFx16f_ASAP7_75t_SL)
    eco: macro_clock_pair_buffer_1 BUFx8_ASAP7_75t_SL, 5.7 ps from the offset by worst_offset_error (21.9 ps as BUFx16f_ASAP7_75t_SL)

Repair then inserted 9 slew buffers, resized 26 cells and cloned 4 for 5
setup endpoints, and inserted 293 hold buffers against the shift-mode
input floor (151 endpoints); 580 nets changed. Every wire was routed again
and the router ended at 0 violations after five iterations (19,765, 2,101,
1,312, 28, 0) in 1 h 9 min.

.. list-table::
   :header-rows: 1

   * - database
     - SS setup
     - SS hold
     - FF hold
   * - routed, before the ECO
     - -19.1 ps (TNS -60.3 ps)
     - +6.0 ps
     - -7.2 ps
   * - after the ECO and its reroute
     - -23.2 ps (TNS -31.3 ps, 2 endpoints)
     - +10.8 ps
     - +4.2 ps

Sign-off agrees with these figures: setup -23.2 ps at SS in func on
``u_cfg_regs.g_subband[3].delay[0]`` to
``u_weight_engine.correlation_operand_i[7]``, hold +4.2 ps at FF, and shift
mode now meets hold (+5.8 ps at SS, +4.2 ps at FF). The electrical check
passes (worst slew 313 ps at FF against 320 ps), so the slew margin of the
repair cured the scan_en tree.

Worst paths and congestion
--------------------------

Worst slack per mode and corner from ``signoff run`` (ps), with the
endpoint of the worst path where it tells something:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst setup path
     - worst hold path
   * - func, SS
     - -23.2
     - +5.8
     - ``u_cfg_regs.g_subband[3].delay[0]`` to ``u_weight_engine.correlation_operand_i[7]``
     - ``scan_in[4]`` to an operand line entry's SI
   * - func, TT
     - +231.3
     - +6.4
     - the same
     - the same
   * - func, FF
     - +345.8
     - +4.2
     - ``u_cfg_regs.access_addr[3]`` to ``u_cfg_regs.ack_rdata[0]``
     - ``u_ring_bank.ring[7].pick[0]`` to ``u_weight_engine.correlation_operand_q[4]`` SI
   * - shift, SS
     - +563.0
     - +5.8
     - ``core_rst_n`` to its synchronizer's first stage
     - as in func
   * - shift, TT
     - +674.5
     - +6.4
     - as at SS
     - as in func
   * - shift, FF
     - +733.4
     - +4.2
     - as at SS
     - as in func

Global routing before detailed routing had no overflow; usage was M2
51.4%, M3 36.1%, M4 30.1%, M5 8.2%, M6 7.1% and M7 0.1%. Routed wire is
387,724 um with 813,544 vias (M2 85,797 um, M3 134,921 um, M4 114,908 um,
M5 33,321 um, M6 18,328 um, M7 449 um).

Misses and their causes
-----------------------

* routing, drc and lvs. The signoff routing check found 28,611 markers
  (Min_Area on M2 20,820, Corner_Spacing 5,539) and noted that no wire had
  a patch. The ECO wrote its database after the extraction, which drops the
  router's patches. The script now writes it first. The 12 M2 shapes that
  drc and lvs found missing from the GDS have not been traced. The routed
  database before the ECO had none of them.
* setup at SS, -23.2 ps. The repair had reached +5 ps on the old wires, and
  the full reroute took it back. A threshold-swap stage now follows the
  ECO: it swaps the LVT logic cells on every path under 5 ps to their SLVT
  twins, which have the same outline and pins, so no wire moves. Tried on
  this run's ECO database, it swapped 18 cells in one pass and gave +11.4
  ps with hold unchanged (SS +5.8 ps, FF +4.2 ps).
* clock slew at TT, 61.2 ps on 17 loop operand register clock pins (limit
  60 ps). The trim had made three operand drivers BUFx2. It no longer
  offers BUFx2.
* IR drop on VSS, above.
* Not judged by sign-off, whose clock slew check leaves macros out, but
  read from its TT timing tables: the clock pins of the four north macros
  (rings 4 to 7) see 100 to 110 ps of slew, against 47 ps at the south
  ones and the 60 ps of the plan. The pair drivers sit at the channel
  mouth, and in the north row the macro clock pin lies at the far end of
  the macro from it. Moving those drivers to the pins, or sizing for that
  wire, is open.

The three fixes are committed. They have not yet run through
``make signoff``.

Own checks
----------

The scan shift simulation passed on all eight chains of the final netlist
(431 s), and the four-state run on the synthesized netlist passed. The
routed clock report, on the final database with its extraction:

::

    core_clk insertion, ps (13736 sinks)              337.2     <= 350.0  pass
    core_clk skew beyond offsets, ps                   57.0      <= 80.0  pass
    ref_clk insertion, ps (798 sinks)                 201.0     <= 350.0  pass
    cfg_clk insertion, ps (81 sinks)                  154.2     <= 350.0  pass
    ring_macros offset, ps (8 sinks, table -60)       -62.3    -60 +- 20  pass
    ring_macros worst member from the table, ps         7.6      <= 20.0  pass
    loop_operands offset, ps (176 sinks, table -40)   -45.7    -40 +- 20  pass
    loop_operands worst member from the table, ps      21.6      <= 20.0  FAIL
    hold buffers, percent of cell area                 3.94        < 8.0  pass
    SLVT cells, percent                                5.69      <= 28.0  pass
    utilization, cells and macros over the core 60.9 percent

The macros moved from -81.5 ps (worst member 33.1 ps off) to -62.3 ps
(7.6 ps), so the trim's new measure and the feed trim did what they were
for. The worst operand member is in operand_clock_buffer_10's group of two
registers, 21.6 ps early, which no size from BUFx3 to BUFx8 improved. The
threshold-swap stage now also tries the L, SL and R twins of every schedule
driver, with the clock pin slew at SS held to 80 ps (a BUFx2 gave 90.1 ps
at SS where sign-off read 61.2 ps at TT). On this run's ECO database it put
eight drivers on other thresholds and took that group to 12.9 ps with an
RVT driver. SS setup was then +11.4 ps after the setup swap and FF hold
+2.7 ps.
