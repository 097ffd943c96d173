Subband reference aligner: release 1.0
======================================

Release 1.0 hands ``sra_aligner`` to chip integration with the figures of
run make-signoff-4, ``make signoff`` at commit e072bf7. That run reused the
floorplan to detailed-routing databases that run make-signoff-3 built from
an empty build directory at bb2334a, because their inputs had the same
content. Its pending list was that of fbfbef9. Later commits change
documents and run records, and commit the feed-point file
(signoff/power_sources.toml) and the figures (runs/signoff.csv) that the
run wrote.

Verdict
-------

The sign-off command gave SIGNOFF PASS (27 checks passed, none failed). Of
the project's own checks, the routed clock report, the scan shift simulation
and the check of the hand-off views pass, and the four-state check fails.
The block is therefore not signed off. The release is the best routed
database, and the open items below say what stands between it and sign-off.

The views check passed in that run only because it timed the output ports
with the SDC's load left in the reduced parasitics. Corrected (9bc8c43), it
fails on these views too: the SS Liberty gives ``cfg_ack`` a clock-to-output
of 270.7 ps where the netlist on its SPEF gives 279.6 ps.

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
   * - setup at SS, mode ``func``
     - +56.7 ps at 1.0 GHz
   * - hold at FF, both modes
     - +3.7 ps
   * - clock insertion, skew beyond the offsets
     - 334.4 ps, 58.9 ps
   * - realized offsets
     - macros -63.3 ps, loop operands -41.3 ps (worst members 8.8 and 9.9 ps
       from the table)
   * - IR drop VDD, VSS
     - 1.88%, 2.81%
   * - cells, utilization
     - 86,478 routed, 60.9%
   * - SLVT share, hold-buffer share
     - 6.83%, 3.60%
   * - power at TT, workload run
     - 77.7 mW

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - state
   * - four-state check
     - ``canc_data`` unknown in 456 of 1,391 valid cycles from 219 ns
     - Eight ``ifft8`` flops without a reset form a loop in the gate mapping.
       Six forced start values give the same output, so it is four-state
       pessimism. The reset is in the RTL since d47523b, and run
       make-signoff-5 passes the check, but that run is not this database.
   * - Liberty clock-to-output (signoff/pending)
     - ``cfg_ack`` 8.9 ps, ``cfg_rdata[0]`` 4.7 ps and the ``canc`` ports
       about 2 ps below the netlist on its SPEF, at SS and 11.52 fF
     - The chip team should add 10 ps to the block's clock-to-output at SS
       or time the block flat with its SPEF.
   * - hold margin at FF
     - +3.7 ps
     - Under the ECO's 5 ps target. Flat timing at the top can read a few ps
       worse, so the chip team should time the block flat.
   * - SRAM timing
     - every path through a macro
     - An estimate, from the macro's single typical view.
