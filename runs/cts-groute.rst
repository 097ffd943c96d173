Scan stitching, clock tree with the skew schedule, and global routing
=====================================================================

First pass past placement, from the placement of place-taps3 (commit
6adcc7d RTL), in a build folder of its own (``make clock-report
global-route``). Two runs: the first realized the schedule too loosely, the
second moved each new driver onto the tree net whose arrival best fits its
target and re-measured over four passes.

Scan: eight chains, six on ``core_clk`` (2,225 to 2,357 flops), one on
``ref_clk`` (798) and one on ``cfg_clk`` (81), each from ``scan_in[i]`` through
a buffer to ``scan_out[i]``. No chain ends on a synchronizer's first stage,
and the 176 loop operand registers form one block in one chain. The chains
pass QN to the next SI, so each chain inverts by its length parity.

Clock tree (SS, placement parasitics, clock wires at M5 RC), from
``scripts/clock_report.tcl``:

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
     - limit
   * - core_clk insertion, worst sink
     - 348.1 ps
     - 346.1 ps
     - 350 ps
   * - core_clk skew beyond the offsets
     - 55.1 ps
     - 53.6 ps
     - 80 ps
   * - ref_clk, cfg_clk insertion
     - 203.7, 155.2 ps
     - 203.7, 155.2 ps
     - 350 ps
   * - ring macros, group offset (table -60 ps)
     - -78.6 ps
     - -63.4 ps
     - within 20 ps
   * - ring macros, worst member from the table
     - 30.5 ps (fail)
     - 13.4 ps
     - 20 ps
   * - loop operands, group offset (table -40 ps)
     - -47.2 ps
     - -44.2 ps
     - within 20 ps
   * - loop operands, worst member from the table
     - 21.6 ps (fail)
     - 11.3 ps
     - 20 ps
   * - hold buffers, share of cell area
     - 4.18%
     - 3.45% (6,060 buffers)
     - under 8%
   * - SLVT share of cells
     - 5.60%
     - 5.68%
     - at most 28%

With LVT tree buffers the mean arrival was 358 ps, already over the limit,
so the tree buffers are SLVT. The worst sink is 4 ps inside the limit, and
that is with placement parasitics, not the routed clock. The north macro row
arrives 18 to 22 ps later than the south row; moving the feed made up only
3.6 ps.

The script fails on a copy of the database with the clock pin of ring 3
moved to an ordinary leaf net: insertion 404.3 ps, skew 171.8 ps, ring 3
140.2 ps from its offset, three checks failed.

After the tree, in mode func: SS setup +1.1 ps, FF hold +9.9 ps.

Global routing (M2 to M7, clock nets M5 to M7): no overflow on any layer,
523,317 um of wire. With global-route parasitics, SS setup in func is -91.0 ps
(TNS -896 ps), FF hold +3.5 ps. The worst paths run from the per-subband loop
configuration registers to the correlation operand registers of the weight
engine, through a buffer with 114 loads (174 ps) and against 48 ps of clock
skew. No repair has run at global route yet, and detailed routing has not
started. 240 nets are listed over the 320 ps slew limit, the worst by under
1 ps.
