Placement at TAPS 3 with the 16-word FIFO
=========================================

The bench showed that an 8-word FIFO cannot keep a fixed latency: priming is
judged only every 16 cycles, so the level after it lies anywhere from 4 to 7
words, and a level of 7 raised ``fifo_overflow`` at start-up. The FIFO now
has 16 words and flags overflow at 12. This run places that RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS 3 trial
     - this run
   * - synthesized cells
     - 77,927
     - 79,296
   * - placed cells
     - 75,473
     - 76,775
   * - std-cell area
     - 11,504 um2
     - 11,735 um2
   * - core
     - 
     - 198.3 x 153.4 um, aspect 1.29
   * - utilization after placement
     - 57.4%
     - 57.4%
   * - SLVT share of cells
     - 4.1%
     - 2.6%
   * - WNS SS func
     - +36 ps
     - +9 ps
   * - hold WNS FF
     - -8 ps
     - -7 ps (TNS -21 ps)

The worst setup endpoints are the correlation operand registers of the weight
engine, fed from the per-subband loop configuration::

    u_weight_engine.correlation_operand_i[7]/D   required 945.7  actual 936.5  slack 9.2
    u_weight_engine.correlation_operand_q[7]/D   required 936.2  actual 924.4  slack 11.8

The placed-timing target of the trial (WNS of -50 ps or better) is met by
59 ps. The slack of the weight engine is thin, so the loop stages are the
first place to look once the tree and the wires are real.

Checks on this database: ``make flow-check`` (no unconstrained endpoint, every
constraint matches, macros legal, every supply pin connected), ``make
floorplan-check`` (utilization, outline, macro rows and orientation, keep-outs,
pin sides and layers, signal layers up to M7, 14,607 scan flops and 116 clock
gates with SE on ``scan_en``) and ``make early`` (SIGNOFF PARTIAL, sdc,
constrained and exceptions pass in both modes) all pass. ``make early`` first
failed on this run's SDC because shift mode kept the functional port budgets,
for which the limits have no shift entry; the SDC now gives every port 30% of
the 10 ns shift period, and the sign-off configuration states that.

Not checked here: clock tree, routing, parasitics from extraction, and the
hold repair, which come with the first full pass.
