Trial placement at TAPS 4
=========================

The first full synthesis and placement of the whole design, with every unit
at full size and the eight macros on the planned floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 83,350 (15,175 flops, 108 clock gates)
   * - synthesized area
     - 16,854 um2
   * - core
     - 199.2 x 157.7 um at 54.0%
   * - placed cells
     - 80,714 (taps and endcaps not counted)
   * - utilization after placement
     - 57.5%
   * - worst setup slack, SS func
     - +42 ps, TNS 0
   * - worst hold slack, FF
     - -9 ps (TNS -33 ps), before any hold repair

The worst setup path starts at a loop-delay configuration register in
``cfg_regs`` and ends at the correlation operand register of the weight
engine::

    Startpoint: u_cfg_regs.g_subband[7].delay[1]
    Endpoint:   u_weight_engine.correlation_operand_i[7]/D
    arrival 892 ps, required 934 ps, slack 41.6 ps

The cell count is far above the plan's 50,000. The weight engine alone is
about 34,000 cells (7,300 flops), of which the operand delay lines (4,736
flops and their tap multiplexers, added for R18) are the largest part, and the
synthesis filter has 3,210 flops at this size. TAPS moves the two filters only,
so the next run tries the smallest value.

The worst hold path is ``u_weight_engine.rotation_carry_q[23]/D``, launched by
a loop operand register whose clock the SDC models 40 ps early. Hold is
repaired after the clock tree.
