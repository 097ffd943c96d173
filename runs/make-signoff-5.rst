Fifth make signoff: the four-state check passes, clock slew at TT fails
=======================================================================

``make signoff`` ran at d47523b in a fresh clone with an empty build
directory, on 8 threads. The commit resets the delay lines and outputs of the
inverse FFT's butterfly stages, an RTL change after freeze whose reason is
the four-state miss of make-signoff-3 and make-signoff-4. It also carries the
comment pass of the stage scripts that 1a0f4b1 had taken back, so every
stage ran again. The whole run took 3 h 7 min, detailed routing 1 h 30 min
(peak 29.5 GB).

The sign-off command gave::

    FAIL  clocks       20 of 22 items passed, 847 s
            fail slew/func/TT: 69.448 ps (at most 60), u_weight_engine.rotation_operand_weight_q[2]$_DFF_P_/CLK; 38 of 14711 pins over
            fail slew/shift/TT: 69.448 ps (at most 60), u_weight_engine.rotation_operand_weight_q[2]$_DFF_P_/CLK; 38 of 14711 pins over
    SIGNOFF FAIL sra_aligner (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: pass
    own check views-check: FAIL

Four-state check
----------------

With the reset in place the synthesized netlist (79,296 cells, 45 more than
before) shows no unknown output::

    fourstate: checks from 40.000 ns, canc_valid first high 219.000 ns, 1391 valid cycles, 1091 nonzero samples
    fourstate: 0 unknown samples, 0 failures
    FOURSTATE PASS

Before the run, on the same commit, the unit tests, the 12 bench runs and
``signoff --only lock,design,bench,mutants,coverage`` passed (mutants 30 of
30 and 20 of 20, lines 854 of 854, branches 258 of 259).

Clock slew at TT
----------------

The 38 failing pins all hang on ``operand_clock_buffer_13``, a BUFx4 that
drives the loop-operand registers of one 15 um square. The clock tree stage
made one buffer for each square, and with this placement one square held 38
registers, where the largest in make-signoff-4 held 25. A probe on the final
database with the buffer swapped to each threshold:

.. list-table::
   :header-rows: 1

   * - operand_clock_buffer_13
     - TT slew (ps)
     - SS slew (ps)
   * - BUFx4, LVT (as routed)
     - 69.4
     - 98.0
   * - BUFx4, SLVT
     - 63.0
     - 85.4
   * - BUFx4, RVT
     - 80.3
     - 119.1

No same-footprint swap brings it under 60 ps, and a larger buffer would need
a new detailed route of the whole block (run record eco-reroute-probe). The
ECO's schedule trim had kept the buffer at LVT without a message, because no
threshold met its 80 ps SS limit. The fix is in the clock tree stage
(564f062): a crowded square is split along x into groups of at most 20
registers, each with its own buffer, and the ECO now reports a driver that no
threshold can hold to the limit.

Views check
-----------

The check failed on ``cfg_ack``: Liberty 267.6 ps against 274.0 ps from the
netlist on its SPEF, over the 5 ps limit. Reading the check's timing session
showed that it measured each output after the previous output had been timed,
so the reduced parasitics of a port net kept the SDC's 10 fF load and the
later ports read low. With every load set before the first update (9bc8c43)
the check reads:

.. list-table::
   :header-rows: 1

   * - clock-to-output at SS, 11.52 fF
     - Liberty
     - netlist and SPEF, check of the run
     - netlist and SPEF, check of 9bc8c43
   * - ``canc_data[0]``
     - 411.7
     - 411.5
     - 415.6
   * - ``canc_valid``
     - 421.6
     - 421.4
     - 424.9
   * - ``cfg_rdata[0]``
     - 263.2
     - 265.8
     - 270.0
   * - ``cfg_ack``
     - 267.6
     - 274.0
     - 278.2

The corrected check also fails on the views of make-signoff-4 (``cfg_ack``
270.7 against 279.6 ps), which passed there only because of the same flaw.

The model itself shows the same effect. Timed with each load in place from
the start, ``cfg_ack`` is 9.0, 10.6 and 17.5 ps later than the Liberty table
at 1.44, 11.52 and 46.08 fF. Timed after one update at zero port load, as the
views session stands when ``write_timing_model`` sweeps its loads, the same
netlist matches the table:

.. list-table::
   :header-rows: 1

   * - load (fF)
     - Liberty ``cfg_ack``
     - loads set after an update at zero load
     - loads set before any update
   * - 1.44
     - 241.0
     - 245.9
     - 250.0
   * - 11.52
     - 267.6
     - 266.7
     - 278.2
   * - 46.08
     - 355.6
     - 354.6
     - 373.1

So the model keeps the port nets' parasitics as reduced at zero load and
leaves out the delay of the load through the wire from the port buffer (a
BUFx2 with 3.1 fF of wire on ``cfg_ack``). The Arnoldi delay calculator
follows the load (276.7 ps at 11.52 fF) but differs from the default one by
up to 8 ps, and PRIMA ignored the load altogether, so neither was taken for
the views. The integration notes tell the chip team to add the margin or
time the block flat.

The gap is largest where the port buffer stands far from its pin. The
global placement put the BUFx2 of ``cfg_ack`` 16.6 um from its pin and that
of ``cfg_rdata[0]`` about 13 um, while the ``canc`` buffers stand about 5 um
from theirs. Placing every output buffer at its pin shortens the wire that
the model leaves out. Placement does that since 8a557ff, which has not had a
full run yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-4
     - make-signoff-5
   * - global route SS setup, FF hold
     - +30.3 ps, +9.6 ps
     - +30.2 ps, +9.7 ps, no overflow
   * - detailed routing
     - 0 violations
     - 0 violations (20,659 after iteration 0)
   * - routed SS setup before the ECO
     - +11.1 ps
     - -3.1 ps
   * - ECO
     - 5 data cells slower for hold
     - 3 cells slower for hold, 4 to SLVT for setup
   * - SS setup, func
     - +56.7 ps
     - +27.0 ps (``u_ref_fifo.read_pointer[0]`` to ``u_ref_fifo.word[31]``)
   * - FF hold, func and shift
     - +3.7 ps
     - +3.8 ps
   * - core_clk insertion, skew beyond the offsets
     - 334.4 ps, 58.9 ps
     - 345.3 ps, 71.8 ps
   * - ring macros: offset, worst member
     - -63.3 ps, 8.8 ps
     - -58.3 ps, 4.8 ps
   * - loop operands: offset, worst member
     - -41.3 ps, 9.9 ps
     - -42.5 ps, 16.5 ps
   * - TT clock slew (registers, macros)
     - 50.6 ps, 35.1 ps
     - 69.4 ps (missed), 35.5 ps
   * - IR drop VDD, VSS
     - 1.88%, 2.81%
     - 1.84%, 2.79%
   * - cells, utilization
     - 86,478, 60.9%
     - 87,728, 61.1%
   * - hold buffers, SLVT
     - 3.60%, 6.83%
     - 4.27%, 6.50%
   * - power at TT (workload)
     - 77.7 mW
     - 77.8 mW

Routing, DRC and LVS passed with no marker. The scan shift simulation passed
on all eight chains (2,306 flops in chains 0 to 4, 2,302 in chain 5, 798 on
``ref_clk`` and 81 on ``cfg_clk``).

What was not checked
--------------------

The lock comparison is not applicable in the clone; CI runs it. The antenna
check is not applicable, since the PDK has no antenna rules, and lvs traced
metal and vias only, as ASAP7 has no LVS deck. Every figure through a ring
macro rests on its single typical view and is an estimate. The self-test of
the views check was not run again after 9bc8c43, because the views of this
run already fail the timing case it damages.

The clock tree fix has not had a full run. A run from the clock tree on
(clone of 564f062, every earlier stage kept) was started after this one;
see the runs table for how far it got.
