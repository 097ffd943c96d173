Subband reference aligner: release 1.1
======================================

Release 1.1 hands ``sra_aligner`` to chip integration, signed off. Its
database is that of run make-signoff-8: ``make signoff`` in a fresh clone of
commit 18617f7 with an empty build directory. The sign-off step of that run
read the pending list of 79af2be, which removed the last row (FF hold) once
``signoff run --only slack`` on the run's final database showed it passing.
Later commits change documents and run records, and commit the figures that
the run wrote (runs/signoff.csv). Release 1.0 was the database of run
make-signoff-4, which was not signed off.

Verdict
-------

The sign-off command gave SIGNOFF PASS (27 checks passed, none failed), with nothing left in
signoff/pending. The project's own checks (the routed clock report, the scan
shift simulation through all eight chains, the four-state check and the
check of the hand-off views) pass.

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

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, 1.0 GHz
     - +51.0 ps in mode ``func``, +552.2 ps in mode ``shift``
   * - hold at FF
     - +5.1 ps in ``func``, +5.2 ps in ``shift``
   * - clock insertion, skew beyond the offsets
     - 342.1 ps, 67.6 ps
   * - realized offsets
     - macros -60.3 ps, loop operands -39.6 ps (worst members 2.9 and
       19.0 ps from the table)
   * - IR drop VDD, VSS
     - 1.83%, 2.79%
   * - cells, utilization
     - 87,496 routed, 61.1%
   * - SLVT share, hold-buffer share
     - 6.48%, 4.13%
   * - power at TT, workload run
     - 77.9 mW

Known limits
------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what to do
   * - Liberty clock-to-output
     - ``canc_valid`` 3.4 ps below the netlist on its SPEF at SS and
       11.52 fF (limit 5 ps)
     - The model leaves out about 1.5 fF of wire and pin behind each output
       buffer. Add the margin that the integration notes give, or time the
       block flat with its netlist and SPEF.
   * - hold margin at FF
     - +5.1 ps
     - Flat timing at the top can read a few ps worse, so the chip team
       should time the block flat.
   * - loop-operand offset
     - worst member 19.0 ps from the table (limit 20 ps)
     - None at the block. A change to the operand clock buffers needs the
       routed clock report again.
   * - SRAM timing
     - every path through a macro
     - An estimate, from the macro's single typical view.
