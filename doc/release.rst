Subband reference aligner: release 1.2
======================================

Release 1.2 hands ``sra_aligner`` to chip integration, signed off. Its
database is that of run make-signoff-11: ``make signoff`` in a fresh clone of
commit 02e7b31, on 8 threads. The build directory came from run
make-signoff-10, whose stages up to global routing had the same inputs, so
their content stamps kept those databases. The trial routing, the hold
buffers and the detailed routing ran at 1cc0506, whose inputs to those
stages 02e7b31 leaves unchanged. The ECO, the final database, the views and
the sign-off ran at 02e7b31. Later commits change documents and run records,
and commit the figures that the run wrote (runs/signoff.csv). Release 1.1
was the database of run make-signoff-8.

Verdict
-------

The sign-off command gave SIGNOFF PASS (27 checks passed, none failed), with
nothing in signoff/pending. The project's own checks (the routed clock
report, the scan shift simulation through all eight chains, the four-state
check and the check of the hand-off views) pass. The command marked the lock
check not applicable, because the clone stood where the locked limits are
not found. ``signoff run --only lock`` from a checkout of 02e7b31 beside
them passed.

Hand-off files
--------------

``make signoff`` builds every file below into build/views/ from a clean
checkout. On a checkout whose layout is already built, ``make views``
writes them from build/layout/6_final.odb, and ``make views-check`` checks
them against each other and the database. The integration notes
(Subband reference aligner: integration notes, section Hand-off views) give
the content of each.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sra_aligner.gds``
     - layout, with the eight SRAM cells empty
   * - ``sra_aligner.lef``
     - abstract with signal pins on M4 and M5 and supply pins on M8 and M9
   * - ``sra_aligner_ss.lib``, ``sra_aligner_tt.lib``, ``sra_aligner_ff.lib``
     - timing models of mode ``func``, one session per corner
   * - ``sra_aligner_ss.spef``, ``sra_aligner_tt.spef``, ``sra_aligner_ff.spef``
     - parasitics
   * - ``sra_aligner.v``, ``sra_aligner_lvs.v``
     - netlist, and the netlist with taps, filler and supply ports
   * - ``sra_aligner_func.sdc``, ``sra_aligner_shift.sdc``
     - constraints of both modes, with the skew schedule and its reasons
   * - ``sra_aligner_pins.csv``
     - pin order and coordinates
   * - ``sra_aligner_scan_order.txt``
     - scan chains as stitched

What changed since release 1.1
------------------------------

- Hold buffers are planned on the parasitics of a trial detailed routing,
  with each sign-off mode timed at FF in a session of its own, and placed
  before the full routing. Every endpoint under 13 ps gets RVT buffers as
  its setup allows (450 buffers in front of 445 endpoints in this run).
- The drivers of the skew schedule start the routing at RVT, and a driver
  whose loads all stay more than 10 ps early gets a delay buffer behind it.
  This took the loop-operand group's worst member from 19.0 to 8.8 ps.
- Outputs are buffered with BUFx4f at their pins, which takes the views'
  clock-to-output gap from 3.4 to 1.0 ps.
- The routed ECO lifts SS setup to 30 ps by SLVT twins, keeping the 12 ps
  hold margin on every swap.

Main figures
------------

All figures are from run make-signoff-8 (release 1.1) and run
make-signoff-11 (release 1.2). Setup, hold, IR drop and power are the
sign-off command's, the clock figures and shares the routed clock report's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, 1.0 GHz
     - +51.0 ps in ``func``, +563.8 ps in ``shift``
     - +37.6 ps in ``func``, +550.7 ps in ``shift``
   * - hold at FF
     - +5.1 ps in ``func``, +5.2 ps in ``shift``
     - +12.1 ps in ``func`` and in ``shift``
   * - clock insertion, skew beyond the offsets
     - 342.1 ps, 67.6 ps
     - 339.7 ps, 72.1 ps
   * - realized offsets (worst member from the table)
     - macros -60.3 ps (2.9 ps), loop operands -39.6 ps (19.0 ps)
     - macros -57.8 ps (5.1 ps), loop operands -40.6 ps (8.8 ps)
   * - clock slew at TT, register clock pins
     - 52.4 ps
     - 41.3 ps
   * - Liberty clock-to-output against the netlist on its SPEF
     - 3.4 ps low (``canc_valid``)
     - 1.0 ps low at worst
   * - IR drop VDD, VSS
     - 1.83%, 2.79%
     - 1.85%, 2.78%
   * - cells, utilization
     - 87,496 routed, 61.1%
     - 90,757 routed, 61.8%
   * - SLVT share, hold-buffer share
     - 6.48%, 4.13%
     - 6.24%, 5.90%
   * - power at TT, workload run
     - 77.9 mW
     - 77.7 mW

Known limits
------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what to do
   * - Liberty clock-to-output
     - up to 1.0 ps below the netlist on its SPEF at SS and 11.52 fF
       (limit 5 ps)
     - The model leaves out the wire and pin behind each output buffer.
       Add the margin that the integration notes give, or time the block
       flat with its netlist and SPEF.
   * - SRAM timing
     - every path through a macro
     - An estimate, from the macro's single typical view.
   * - SS setup in mode ``func``
     - +37.6 ps, 13.4 ps less than release 1.1
     - None needed at the block, where the ECO keeps at least 30 ps. The
       loss was not traced path by path. The worst path now ends at a
       rotation operand register, one of the scheduled loads.
