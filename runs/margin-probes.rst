Hold, offset and routing probes on release 1.1
=============================================

These probes ran on the databases of run make-signoff-8 (release 1.1) to
find where the FF hold margin and the loop-operand offset are lost, and why
detailed routing takes so long. Each probe read a copy of one stage's
database and wrote into a folder of its own, so the released databases stay
as they were. The timing scripts used 2 to 4 threads, the router 7.

Hold at FF by class
-------------------

Every endpoint with less than 30 ps of FF hold was listed in each mode on
three databases: global routing (estimated parasitics), detailed routing and
the final database (both extracted). After the ECO, 306 endpoints in mode
``func`` and 54 in mode ``shift`` were under 10 ps. The loss is the global-route
slack less the final slack of the same endpoint.

.. list-table::
   :header-rows: 1

   * - class (mode ``func``)
     - endpoints under 10 ps
     - worst
     - largest loss
     - mean loss
   * - scan hops (a register's output into the next scan input)
     - 237
     - +5.05 ps
     - 12.4 ps
     - 3.2 ps
   * - inside the analysis filter
     - 33
     - +5.65 ps
     - 6.9 ps
     - 3.5 ps
   * - register file into the weight engine's own copies
     - 20
     - +6.91 ps
     - 4.1 ps
     - 3.2 ps
   * - inside the weight engine
     - 9
     - +5.17 ps
     - 4.9 ps
     - 2.0 ps
   * - inside the synthesis filter
     - 4
     - +7.81 ps
     - 2.6 ps
     - 1.7 ps
   * - ports (``scan_in``)
     - 2
     - +8.57 ps
     - 9.8 ps
     - 7.1 ps
   * - inside the FFT
     - 1
     - +9.39 ps
     - 1.9 ps
     - 1.9 ps

In mode ``shift`` the 54 are 44 scan hops (worst +7.51 ps, largest loss
3.2 ps), 8 inside the weight engine (+5.17 ps), and one each in the
synthesis filter and the FFT. The worst endpoint of both modes, ring 0's
half-word select into a scan input of the inverse FFT's twiddle stage, had
13.5 ps at global routing.

Slower twins first
------------------

The ECO of eco.tcl was run on the routed database with its hold target
raised from 5 to 12 ps and nothing else changed::

    eco: hold pass 1, 1180 paths under 12.0 ps, 2149 cells one threshold slower, worst hold now 5.7 ps at FF
    eco: hold pass 2, 192 paths under 12.0 ps, 245 cells one threshold slower, worst hold now 5.7 ps at FF
    eco: hold pass 3, 34 paths under 12.0 ps, 6 cells one threshold slower, worst hold now 5.7 ps at FF

.. list-table::
   :header-rows: 1

   * - on the make-signoff-8 routed database
     - ECO target 5 ps (released)
     - ECO target 12 ps
   * - endpoints under 10 ps, ``func`` / ``shift``
     - 306 / 54
     - 5 / 0
   * - worst FF hold, ``func``
     - +5.05 ps
     - +5.72 ps
   * - worst SS setup, ``func``
     - +51.0 ps
     - +51.0 ps
   * - cells made slower
     - 14
     - 2,400
   * - SLVT share
     - 6.48%
     - 6.43%

Four of the five left are scan hops launched from a gated clock (ring 4's
address, ring 0's odd and ring 3's even sample registers, the weight
engine's readback registers), whose data cells are already RVT. They had
10.7 to 13.0 ps at global routing and lost 1.3 to 5.3 ps. The fifth is
``scan_in[6]`` into the reference FIFO. Its input buffer drives 14 fF of
wire, which global routing costed at 20.4 ps, and it lost 9.8 ps (18.9 ps
at global routing, 9.2 ps at the end).

Global-route margin
-------------------

The global-route stage was run again on the clock tree of make-signoff-8
with a hold margin of 15 ps instead of 10 ps.

.. list-table::
   :header-rows: 1

   * - global route of the make-signoff-8 tree
     - margin 10 ps
     - margin 15 ps
   * - endpoints under the margin before repair
     - 493
     - 4,329
   * - hold buffers inserted
     - 689 (+0.3% area)
     - 4,009 (+1.7% area)
   * - hold-buffer share of the cell area
     - 4.13% (routed)
     - 6.09%
   * - SS setup, ``func``
     - +27.2 ps
     - +27.1 ps
   * - FF hold, ``func``
     - +9.9 ps
     - +13.9 ps

The cost stays inside the 8% budget and setup does not move, so the flow
takes 15 ps at global routing and 12 ps in the ECO (d1830f6, 5f556f5).

Loop-operand offsets
--------------------

The routed clock report now names the worst member of each group and its
driver. On the final database of make-signoff-8::

    loop_operands worst member u_weight_engine.phase_operand_correlation_i[6]$_SDFF_PN1_/CLK, -19.0 ps from the table, behind operand_clock_buffer_4 (BUFx4_ASAP7_75t_L)

The ECO trims every driver of the schedule by threshold: it swaps all of
them to LVT, SLVT and RVT in turn, reads the SPEF again and keeps for each
the threshold whose loads come nearest the table. Its log of make-signoff-8
named no change for four operand drivers (0, 2, 4 and 17). Printing the
trim's own figures on a copy of the routed database showed why: for those
four the timer gave the same arrivals at all three thresholds, to the last
digit, while a fresh session gave different ones.

.. list-table::
   :header-rows: 1

   * - ``operand_clock_buffer_4``, worst load from the table
     - LVT
     - SLVT
     - RVT
   * - as the trim read it
     - 18.95 ps
     - 18.95 ps
     - 18.95 ps
   * - in a fresh session (swap, SPEF, timing)
     - 18.95 ps
     - 23.22 ps
     - 11.07 ps

Invalidating all arrivals right after the read did not help, nor did
invalidating all delays. One timer update after the read and all arrivals
invalidated after that gave every driver its own figures, so the ECO's
``read_parasitics`` does that now (f4ceb17). The whole ECO with this change
and the 12 ps hold target, run on the same routed database, took
``operand_clock_buffer_4`` to RVT::

    eco: operand_clock_buffer_4 BUFx4_ASAP7_75t_R, worst load 11.1 ps from its offset (19.0 ps as BUFx4_ASAP7_75t_L)

The routed clock report on that ECO's database gives::

    loop_operands worst member from the table, ps       13.4      <= 20.0  pass
    loop_operands worst member u_weight_engine.rotation_operand_correlation_q[3]$_DFF_P_/CLK, -13.4 ps from the table, behind operand_clock_buffer_14 (BUFx4_ASAP7_75t_R)

with insertion unchanged at 342.1 ps. The group's worst driver is now
``operand_clock_buffer_14`` at RVT, 13.4 ps early. Its loads were 21.8 ps early at LVT, and RVT is the slowest twin, so
the trim has no later step for it.

The routed groups come out early against the placement estimate on which
the tree builder hung them. When the taps were chosen, the last pass put
every operand group within 17 ps of its target, most within 5 ps. On the
routed tree at LVT, 15 of the 18 drivers had their worst load nearer the
table at RVT, so those groups were early, by up to 21.8 ps. The trim covers
such a drift only while it stays within the step from LVT to RVT (8 to
12 ps on these drivers).

Detailed routing
----------------

The router's first iteration was run again on the global-route database of
make-signoff-8 with ``-droute_end_iter 0`` and a marker report. It repeated
the 21,125 markers of the run exactly, in 1 h 08 min at 7 threads (26.6 GB
peak)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    151      0    134      0     52      0      9      0
    EOL                  0      0    760      0    100      0     63      0     12      0      9      0      0
    Metal Spacing      279      0    402      0    877      0    108      0    192      0    141      0      3
    Recheck             14      0   5287      0   3344      0    848      0    112      0     16      0      1
    Short                0      1   1184     24    212     10     90     15     99      2     83      2      0
    eolKeepOut           0      0   5634      0    418      0    341      0     54      0     42      0      0

M2 holds 13,267 of the markers, mostly end-of-line keep-out (5,634) and
markers left to be checked again (5,287). Only 1,282 involve a supply net
and 558 a cell pin or obstruction, so neither the power grid nor the pin
shapes of one cell are the cause. The markers are spread over every logic
area (10,209 west of the rings, 6,185 in the band between the ring rows,
4,731 in the ring rows and their channels) with no single hot spot, the
densest 10 um square holding 220.

They follow the local cell density. Counted in 10 um squares of the
placement, with the macro area taken out:

.. list-table::
   :header-rows: 1

   * - cell density of the square
     - squares
     - markers per square
   * - under 0.45
     - 74
     - 26
   * - 0.45 to 0.55
     - 36
     - 82
   * - 0.55 to 0.65
     - 80
     - 83
   * - 0.65 to 0.75
     - 64
     - 121
   * - over 0.75
     - 12
     - 154

The correlation between markers and cell density over the squares is 0.79.
Global placement packs the logic to its target density of 0.642 (the lowest
it accepts, 0.540, plus a fifth of the rest), and many squares end above it
after repair and hold buffering. The cause is the pin density of the packed
logic on M2, not a fault of the floorplan. Cell padding or a lower target
density would spread the cells, but whether either shortens routing can be
shown only by a detailed-routing pass of about an hour, not at global
routing, so the flow is left as it is and the item stays open.
