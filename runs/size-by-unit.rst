Cell count by unit
==================

The flat synthesis of the frozen RTL (6adcc7d, ``TAPS`` 3) counts 79,296
cells, which is the planned size. It gives no count per unit, so the same
RTL was synthesized once more with the hierarchy kept, with the flow's own
settings and ``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` on the
command line (4 threads, in a build folder of its own). That synthesis counts
89,959 cells, since no logic is shared or simplified across unit boundaries,
so only its shares are used:

.. list-table::
   :header-rows: 1

   * - unit
     - cells (hierarchical)
     - share
   * - ``weight_engine``
     - 46,346
     - 51.5%
   * - ``synthesis_filter``
     - 14,742
     - 16.4%
   * - ``analysis_filter``
     - 8,833
     - 9.8%
   * - ``fft8``
     - 5,390
     - 6.0%
   * - ``ifft8``
     - 5,291
     - 5.9%
   * - ``ring_bank``
     - 3,212
     - 3.6%
   * - ``ref_fifo``
     - 2,791
     - 3.1%
   * - ``cfg_regs``
     - 1,527
     - 1.7%
   * - ``residual_buffer``
     - 1,510
     - 1.7%
   * - ``cfg_port``, ``frame_timer``, resets and top
     - 317
     - 0.4%

The run stopped after the cell statistics, when the flow's SDC step found
no clock pin for the loop-operand registers under their hierarchical names
(``skew schedule: register u_weight_engine.phase_operand* ... matches no
clock pin``). Nothing after synthesis was needed from it.
