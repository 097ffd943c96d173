Full pass to GDS and sign-off
=============================

The second full pass, in a clean clone with an empty build folder except for
the stages whose inputs were unchanged (synthesis to the scan stitching, from
run route-signoff), 8 threads for every stage. It starts at the clock tree,
whose script changed.

Clock wire rule
---------------

Detailed routing in run route-signoff took about 50 minutes an iteration and
left 79,833 violations after the first, 24,254 of them ``Rect Only`` on M2
and 9,245 on M5. Those markers flag a polygon that is not a rectangle. The
clock tree had put a non-default rule of double width and double spacing on
all 2,054 clock nets. Double width is not in the kit's width table on any
routing layer (M2 allows 18 nm and then 90 nm, M5 24 nm and then 120 nm), and
the router joins such a wire to a single via of minimum width, so every wire
end leaves a notch.

To find the cause we routed the first iteration again on the same global
routes (the route-signoff database) with the rule changed in memory and
nothing else touched:

.. list-table::
   :header-rows: 1

   * - clock net rule
     - threads
     - violations at 30% of iteration 0
     - after iteration 0
     - time of iteration 0
   * - double width and spacing, every clock net (route-signoff)
     - 8
     - 18,587
     - 79,833
     - 49:38
   * - none
     - 7
     - 2,845
     - 18,580
     - 10:53
   * - double spacing, every clock net
     - 7
     - 6,226
     - not run to the end
     - 
   * - double spacing on the 452 trunk nets, none on the 1,602 leaf nets
     - 8
     - 3,240
     - not run to the end
     - 

The two runs on 7 threads ran side by side and the trunk run beside the
clock-tree stage, so their times compare only roughly. Double spacing on
the leaf nets, which reach the register clock pins on M1, doubled the
markers near the pins. The tree script now creates the rule with double
spacing and minimum width, and puts it on the trunk nets only (those that
reach no register or macro clock pin). The pair and operand drivers of the
schedule also got names of their own, so the final stage no longer has
nets to rename.

Clock tree and global routing
-----------------------------

The tree stage ran again with the new rule (452 trunk nets at double
spacing). After its repair, on placement parasitics, SS setup was +2.2 ps
and FF hold +7.7 ps, and the schedule came out at -68.3 ps for the macros
and -40.3 ps for the loop operands. Global routing with repair, on its own
parasitics:

::

    global route: func ss setup, worst slack -45.5 ps, TNS -180.4 ps
    global route: func ss hold, worst slack 21.1 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 9.8 ps, TNS 0.0 ps

The setup repair had reached +0.1 ps, and the 307 hold buffers that followed
with their incremental route took it back to -45.5 ps. The worst path runs
from the loop-delay register ``u_cfg_regs.g_subband[3].delay[0]`` to
``u_weight_engine.correlation_operand_i[7]`` behind a 101-load buffer
(122 ps), with the launch clock at 350 ps and the capture clock at 303 ps.
There was no overflow (M2 51.4%, M3 36.1%, M4 30.1%, M5 8.2%, M6 7.1%).

Detailed routing
----------------

The router converged in five iterations and 1 h 15 min on 8 threads, with
a peak of 29 GB, and no antenna violation:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 19,493
     - 19:58
   * - 1
     - 2,049
     - 29:15
   * - 2
     - 1,350
     - 16:25
   * - 3
     - 18
     - 8:32
   * - 4
     - 0
     - 0:41

Wire length is 387,198 um with 811,773 vias. On extracted parasitics the
routed database has SS setup at -19.2 ps (TNS -60.6 ps, 5 endpoints) and FF
hold at -7.5 ps (one endpoint), so routing gained 26 ps of setup on the
global-route estimate and lost 17 ps of hold.

ECO, first attempt
------------------

The ECO stage repaired the routed database on extracted parasitics (2 slew
buffers, 26 cells resized, 4 clones, 14 hold buffers, 105 nets changed),
destroyed the wires of the changed nets and ran the router. It reached
1,159,614 violations 60% into its first pass and was stopped. Global
routing had changed the guides of 38 nets only. A probe that ran the router
on the routed database with nothing changed went through the whole block
again (621 violations 30% into its first pass, in 7 minutes). The ECO stage
now destroys every wire once the repair is done and routes again from the
guides, which is what the detailed-routing stage did. Before the repair it
also sizes the drivers that the tree stage hung for the schedule, since the
routed tree left the macros off their offset (below).

Sign-off on the routed database before the ECO
----------------------------------------------

While the ECO was mended, the final stage (filler and extraction) was run by
hand on the routed database, the views and GDS were made from it, and
``signoff run`` ran on it in both modes (4 jobs, 27 minutes). This is not a
``make signoff`` run, so nothing was recorded. It first stopped in the final
stage with ``DPL-0050 No fillers found for SLVTN``, since the filler list had
LVT cells only; it now names the fillers of all three VTs.

::

    FAIL  slack        30 of 36 items passed
      fail setup/func/SS: -0.019199 ns, u_cfg_regs.g_subband[3].delay[0]$_DFF_P_/QN
           to u_weight_engine.correlation_operand_q[7]$_DFF_P_/D; 4 of 29915 endpoints miss
      fail hold/func/FF: -0.009475 ns, scan_in[3] to u_weight_engine.frame_count[0]$_SDFFE_PP0P_/SI
      fail hold/shift/SS: -0.033425 ns, res_data[0] to u_residual_buffer.arrival_data[0]$_DFF_P_/D;
           69 of 29867 endpoints miss
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 65 pins over; worst u_weight_engine.rotation_operand_correlation_i[27]$_DFF_P_/SE
           0.3533 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 5.9701 % (at most 3), 41.8 mV at u_ring_bank.ring[6].u_ring_sram.u_macro
      fail drop/VSS: 5.024 % (at most 3), 35.2 mV at u_ring_bank.ring[5].u_ring_sram.u_macro
    SIGNOFF FAIL sra_aligner (not signed off): 24 passed; failed: ir, slack, electrical, sdc, record

The checks that passed are lock, size, structure, placement, design, grid,
lvs, macros, equiv, parasitics, corners, crossings, coverage, bench,
constrained, clocks, exceptions, power (76.6 mW), routing, rtl, gatesim (24
of 24), drc (the deck ran on 68 of the 336 windows, and 33,640 markers in 17
rules that stock blocks break too are not judged), mutants and goals. The
sdc check failed because the configuration gave the scan ports no budget in
func mode. It now gives them 30% of their chain clock's period, as the SDC
does, and ``signoff run --only sdc`` on the same database then passed 24 of
24.

The causes of the other misses:

* Setup and func hold are what the ECO is for. The flow's own figures on the
  same parasitics were -19.2 ps and -7.5 ps.
* In shift mode the functional inputs have no minimum delay, while the
  flow's constraints give them their func budget, so no stage repaired
  their hold. The ECO now sets that floor before its hold repair. A trial of
  the repair found 145 endpoints, worst -34.1 ps at SS, which agrees with
  sign-off, and inserted 286 hold buffers.
* The slew misses are SE pins on the scan_en tree. On the same parasitics
  the ECO's repair found 2 of them, so it now repairs with a margin of 20%.
* IR drop is worst at the north-east macros. Each bump feeds the grid at one
  point on its nearest M9 strap, up to 19.6 um from the bump's centre, and
  each macro draws 1.5 mW through the M5 straps over its M4 pins. A probe
  with ``signoff run --only ir`` on the same database, with nine feed points
  2 um apart along the strap under each bump in place of one, gave 3.24% on
  VDD (22.7 mV, now at the ring 1 macro); its VSS set had a point past the
  end of a strap and did not run. So most of the drop is the current
  crowding at a single feed point on the thin M9, and the rest must come
  from a grid whose M9 straps lie under the bumps. Neither the feed model
  nor the grid has been changed yet.

Own checks on this database: the scan shift simulation passed on all eight
chains of the final netlist (302 s), the four-state run passed on the
synthesized netlist, and the routed clock report missed the offsets:

::

    core_clk insertion, ps (13736 sinks)              337.0     <= 350.0  pass
    core_clk skew beyond offsets, ps                   63.7      <= 80.0  pass
    ref_clk insertion, ps (798 sinks)                 200.6     <= 350.0  pass
    cfg_clk insertion, ps (81 sinks)                  154.0     <= 350.0  pass
    ring_macros offset, ps (8 sinks, table -60)       -81.5    -60 +- 20  FAIL
    ring_macros worst member from the table, ps        33.1      <= 20.0  FAIL
    loop_operands offset, ps (176 sinks, table -40)   -46.4    -40 +- 20  pass
    loop_operands worst member from the table, ps      20.6      <= 20.0  FAIL
    hold buffers, percent of cell area                 3.78        < 8.0  pass
    SLVT cells, percent                                5.68      <= 28.0  pass
    utilization, cells and macros over the core 60.8 percent

The macros came out 13 ps earlier on the routed tree than on the
placement estimate (-68.3 ps). The ECO's trim measures the same group
differently (pair 0 was 24.2 ps from its target there, against 33.1 ps for
the worst macro here), which is not yet understood.

ECO, second attempt
-------------------

With the trim added, the second attempt stopped in legalization with
``DPL-0033``: ``operand_clock_buffer_2 (BUFx5_ASAP7_75t_L) overlaps
_111247_``. The list of unchanged cells was taken after the trim, so the
resized drivers were locked in place. It is now taken before.
