Subband reference aligner: release 1.3
======================================

Release 1.4, which adds the ``SATURATION`` register by a functional ECO on
this release's routed database, is not released. Its patch, tests, ECO script
and sign-off configuration are in the repository (``make eco-saturation``,
``signoff/sra_aligner_saturation.toml``). The one ECO database that the
sign-off command has checked so far, with ``--only`` on a working build,
meets equivalence, ``[frozen]``
(70 cells added, none removed or moved), timing (SS setup +32.7 ps in
``func``, FF hold +11.9 ps) and the clock targets, but its routing leaves 57
router markers, 13 shorts and 3 DRC markers against the wires that it held.
Those items stand in signoff/pending, and no ``make signoff`` run has reached
the ECO's sign-off (runs/eco-saturation-probes.rst). Run make-signoff-13
rebuilt release 1.3 with the same figures and SIGNOFF PASS. The ECO, whose
nets are now routed in the ECO database itself, stopped in its first
routing round with DRT-1231 on a flop that it had not touched
(runs/make-signoff-13.rst). Release 1.3 below stays the
hand-off until a release 1.4 run signs off.

Release 1.3 hands ``sra_aligner`` to chip integration, signed off, at 60.3 mW
instead of the 77.7 mW of release 1.2, with the same function, outline,
pins, skew schedule and margins. Its database is that of run make-signoff-15,
``make signoff ECO_SATURATION=0`` in a fresh clone of 5a7cb96 beside the
locked files, on 8 threads, from an empty build directory, where every stage,
the own checks and the sign-off command ran. Each crossing bound of its
constraints starts at the registers that its reason names or at the reset
pins, and every other path between clocks is timed in full (specification,
section Clocks).
Later commits change documents and run records, and commit the figures that
the run wrote (runs/signoff.csv). Release 1.2 was the database of run
make-signoff-11.

Verdict
-------

The sign-off command gave SIGNOFF PASS (28 checks passed, none failed),
with no row for ``sra_aligner`` in signoff/pending and the lock compared (3 of 3 items). The
project's own checks (the routed clock report, the scan shift simulation
through all eight chains, the four-state check and the check of the
hand-off views) pass. Power at TT on the workload run is 60.29 mW against
the goal of 62 mW.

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

What changed since release 1.2
------------------------------

- Each ring macro is clocked through a clock gate of its own, enabled by the
  ring's chip-enable register, so it sees a clock edge only in the 3 of 16
  cycles in which it is accessed. The macro Liberty charges every edge, and
  the macros drew 21.6 mW of clock-edge power in release 1.2 (run
  power-1.2). The function is unchanged.
- The gates are ICGx8DC cells beside the macro clock pins, hung on the pair
  nets of the macro branch by the tree stage. The pair drivers stay the
  schedule drivers of the macro group, and the flow check finds clock pins
  by their Liberty role (review rows P1 to P5).
- The register banks and the clock tree are otherwise as in release 1.2.
  Every bank that holds its value between loads was already gated, and the
  free-running banks take new data in most cycles (run power-1.2).
- The hand-off netlist, SPEF and Liberty carry the eight new gates. The
  ports, pins and outline are those of release 1.2.

Main figures
------------

All figures are from run make-signoff-11 (release 1.2) and run
make-signoff-15 (release 1.3). Setup, hold, IR drop and power are the
sign-off command's, the clock figures and shares the routed clock report's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power at TT, workload run (goal 62 mW)
     - 77.68 mW, 34.62 mW of it in the macros
     - 60.29 mW, 17.28 mW of it in the macros
   * - setup at SS, 1.0 GHz
     - +37.6 ps in ``func``, +550.7 ps in ``shift``
     - +32.7 ps in ``func``, +564.4 ps in ``shift``
   * - hold at FF
     - +12.1 ps in ``func`` and in ``shift``
     - +12.1 ps in ``func`` and in ``shift``
   * - clock insertion, skew beyond the offsets
     - 339.7 ps, 72.1 ps
     - 330.6 ps, 56.9 ps
   * - realized offsets (worst member from the table)
     - macros -57.8 ps (5.1 ps), loop operands -40.6 ps (8.8 ps)
     - macros -63.5 ps (5.8 ps), loop operands -40.1 ps (8.6 ps)
   * - clock slew at TT, register / macro clock pins
     - 41.3 / 35.4 ps
     - 47.5 / 22.5 ps
   * - Liberty clock-to-output against the netlist on its SPEF
     - 1.0 ps low at worst
     - 1.0 ps low at worst
   * - IR drop VDD, VSS
     - 1.85%, 2.78%
     - 1.39%, 2.05%
   * - cells, utilization
     - 90,757 routed, 61.8%
     - 91,480 routed, 62.0%
   * - SLVT share, hold-buffer share
     - 6.24%, 5.90%
     - 5.64%, 6.15%

Known limits
------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what to do
   * - power and every path through a macro
     - the macro's share of the power (17.3 mW, of which 12.0 mW is the
       figure that the sign-off configuration adds) and every ring read and
       macro hold
     - Estimates, from the macro's single typical view. Time and measure
       them again once the SRAM has corner views and a power model.
   * - Liberty clock-to-output
     - up to 1.0 ps below the netlist on its SPEF at SS and 11.52 fF
       (limit 5 ps)
     - The model leaves out the wire and pin behind each output buffer.
       Add the margin that the integration notes give, or time the block
       flat with its netlist and SPEF.
   * - timing tools with ``scan_en`` held at 1
     - the macro inputs and every gated register untimed in mode ``shift``
     - OpenSTA passes no clock through a gate whose test enable is held, so
       such a session does not time them. Time mode ``shift`` with
       ``scan_en`` free, as the flow does, or with a tool that passes the
       clock.
   * - SS setup in mode ``func``
     - +32.7 ps, 4.9 ps less than release 1.2
     - None needed at the block, where the ECO keeps at least 30 ps. The
       worst path is the operand-line read of the weight engine, and the
       loss was not traced path by path.
