Where the power of release 1.2 goes
===================================

This record reads the power of run make-signoff-11 (release 1.2) and decides
what the power recovery of release 1.3 changes. The sign-off command wrote
the power of every instance at TT in mode ``func`` on the workload run
(``power/instances.tsv``), with the activity that it annotated from that
run (``activity/activity.tcl``). ``scripts/power_table.py`` sums both by
group, by module and by register bank::

    python3 scripts/power_table.py build/signoff/sra_aligner

The command gave 77.68 mW in all, 12.0 mW of which is the 1.5 mW per macro
that the sign-off configuration adds for IR analysis::

    pass total 77.68 mW on the run test=workload, mode func, corner TT
    power_mw 77.68, macro 34.62, combinational 17.70, sequential 13.62, clock 11.75, leakage 1.29

By group
--------

The script groups a cell by its master and its name. Clock tree cells are
the buffers and inverters that the tree stage named, the schedule drivers
and every clock gate. This puts 0.4 mW less into the clock network and as
much more into combinational cells than the command's own split.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - ring macros
     - 8
     - 21.57
     - 0.01
     - 1.03
     - 22.62
   * - macro addition for IR
     - 8
     -
     -
     -
     - 12.00
   * - combinational
     - 72,752
     - 9.19
     - 8.83
     - 0.09
     - 18.11
   * - sequential
     - 14,711
     - 11.83
     - 1.74
     - 0.04
     - 13.62
   * - clock network
     - 3,294
     - 7.45
     - 3.76
     - 0.13
     - 11.34

The macros are the largest consumer. Almost all of their 21.57 mW of
internal power is clock edges: the macro Liberty charges 1.345 pJ on every
rising and every falling edge of ``clk`` whatever ``ce_in`` is, which is
2.69 mW per macro at 1 GHz, 21.5 mW for eight. A ring is accessed in 3 of
16 cycles, so the macros are clocked in 13 of 16 cycles in which nothing
uses the edge.

A flop's internal power also follows its clock edges. A flop of the
synthesis history line, clocked every cycle, draws 1.86 uW, and an operand
line flop, clocked in one cycle of eight, 0.26 uW, about the ratio of their
edges.

By module and register bank
---------------------------

Combinational cells lose their module in the flat netlist, so only flops
are counted by module. "Every cycle" counts the flops whose clock pin sees
a rising edge in every core cycle.

.. list-table::
   :header-rows: 1

   * - module
     - flops
     - clocked every cycle
     - power (mW)
   * - ``weight_engine``
     - 7,412
     - 1,862
     - 4.76
   * - ``synthesis_filter``
     - 2,451
     - 2,259
     - 4.38
   * - ``ifft8``
     - 662
     - 662
     - 1.37
   * - ``fft8``
     - 616
     - 616
     - 1.30
   * - ``analysis_filter``
     - 1,160
     - 440
     - 1.10
   * - ``ring_bank``
     - 635
     - 17
     - 0.25
   * - every other module
     - 1,775
     - 198
     - 0.45

The largest banks, with their rising clock edges and output transitions per
core cycle (a bank that takes fresh data every cycle shows about 0.4
transitions a bit):

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - power (mW)
     - clock edges
     - transitions
   * - ``synthesis_filter.history``
     - 1,216
     - 2.27
     - 1.000
     - 0.363
   * - ``synthesis_filter.first_partial``
     - 389
     - 0.79
     - 1.000
     - 0.336
   * - ``weight_engine`` operand line entries
     - 2,688
     - 0.70
     - 0.132
     - 0.042
   * - ``synthesis_filter.hold_line``
     - 360
     - 0.68
     - 1.000
     - 0.387
   * - ``weight_engine`` operand line choices
     - 2,048
     - 0.51
     - 0.132
     - 0.041
   * - ``weight_engine.weighted_delay``
     - 128
     - 0.25
     - 1.000
     - 0.410
   * - ``analysis_filter.window``
     - 672
     - 0.19
     - 0.132
     - 0.052

Of the 6,054 flops clocked in every cycle, 5,017 (10.09 mW) change in at
least one cycle of five, so they take a new value in most cycles: the
synthesis history is a shift register of inverse FFT outputs, and the
partial sums, butterfly lines and FFT delays are pipelines that carry a
sample in each cycle. Banks that hold their value between loads are already
behind clock gates, at one edge in eight cycles (operand lines, analysis
window, weight banks) or fewer.

659 flops clocked in every cycle change less than once in 20 cycles and draw
0.83 mW in all. The largest banks among them are the weight engine's copies
of the per-subband settings (``local_loop_delay``, ``local_rate_shift``,
``local_step_shift``, 40 flops and 0.05 mW each), which are loaded in every
cycle from the register file without an enable, and carry bits of the
product pipelines that stay at one value on this workload. None of them has
a load enable in the RTL.

What follows
------------

- The ring macros get a clock gate each, enabled by the ring's registered
  chip enable. Estimated saving 13/16 of 21.5 mW, about 17.5 mW, which
  brings the block to about 60.2 mW against the goal of 62 mW. The figure
  rests on the macro's typical Liberty view. Run make-signoff-12 measured
  60.29 mW.
- No register bank is gated further. Every bank that takes new data in
  fewer than all cycles is already gated on its load enable, and what is left
  clocked in every cycle either takes new data in most cycles or has no
  enable in the RTL (0.83 mW for the flops that change less than once in 20
  cycles).
- No operand isolation. The combinational power cannot be split by module
  from the flat netlist, and the banks that feed the large arithmetic (the
  synthesis filter, the FFTs and the weight engine's products) take a sample
  in every cycle, so the logic behind them has a result in use in every
  cycle. Whether a block toggles in cycles whose result is dropped was not
  measured cell by cell.
