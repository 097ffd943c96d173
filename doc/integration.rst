Subband reference aligner: integration notes
============================================

``sra_aligner`` is handed to chip integration as one hard block with its own
layout, timing views and constraints. It is one flat level, so the hub sees no
hierarchy below it. The interface document (Subband reference aligner:
interface) gives the ports and registers, and the specification gives the
floorplan, clocks and skew schedule. This note covers what the chip team needs
to place, connect and time the block.


Release 1.4
-----------

Release 1.4 is not signed off, and release 1.3 stays the hand-off. The
routing of its ECO still leaves markers against the held wires (README and
runs/eco-saturation-probes.rst). This section says what will change.

Release 1.4 is release 1.3 with one more register, ``SATURATION`` at
address 0x04 (interface document, section Register map), added to the routed
block by a functional ECO. The ports, pins, outline, power grid and clock tree
are those of release 1.3. The ECO adds 11 flops on two existing ``core_clk``
leaves, 58 gates and a delay buffer in free sites at the west end, and routes
only the nets that it changed. Its views are built into
build/eco_saturation/views/ by ``make eco-saturation``, with the same names
and content as the views of release 1.3 in build/views/, which
``make views`` still builds. The figures below are those of the views of
release 1.4 wherever the two differ.

The 11 new flops are stitched into chain 0, which grows from 2,305 to 2,316
flops, and the scan order view gives the new order. Every other chain is
unchanged. Release 1.3 reads zero at 0x04.


Outline and pins
----------------

The outline was fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 202.608 x 157.680 um (31,947.2 um2)
   * - core
     - 198.288 x 153.360 um at an offset of 2.16 um (30,409.4 um2)
   * - signal pins
     - west and east edges on M4, south edge on M5
   * - supply pins
     - ``VDD`` and ``VSS`` as vertical M9 and horizontal M8 straps, 1.6 um
       wide at a 10 um pitch per rail, the rails 5 um apart (see Power)
   * - routing inside
     - signals on M2 to M7, supply on M1, M2 and M5 to M9

The pins stand in the groups that the data flow asks for. The clock entry
(``core_clk``, ``core_rst_n``) is at the lowest part of the west edge, beside
the hub clock synthesizer. The reference bus and ``ref_clk`` are in the middle
of the west edge, and the register port with ``cfg_clk`` in its upper part.
The residual inputs and the cancellation outputs are in the middle of the east
edge, and the scan ports at the west end of the south edge. The exact order
and coordinates of every pin are in ``sra_aligner_pins.csv`` among the views.


Hand-off views
--------------

``make views`` writes the views into build/views/ from the routed database.
Each OpenROAD session checks what it has written and stops on a mismatch, so
a view that is there was made completely.

The views of release 1.3 are those of run make-signoff-15, built on the
committed constraints. Every figure of it that was compared with run
make-signoff-12 (sign-off timing, power, IR drop and size, the figures that
sign-off records, the routed clock report, the scan shift times, and the
layout picture, byte for byte) came out the same, except that sign-off
counts two fewer exceptions. Figures below that name run make-signoff-12
were not all read again in make-signoff-15.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``sra_aligner.gds``
     - the layout, top cell ``sra_aligner``. The eight ``fakeram_256x64``
       cells are empty, as in the platform's own flow, and take the SRAM
       layout at chip assembly
     - the routed DEF merged in KLayout with the LVT, SLVT and RVT cell
       layouts (flow/gds.py)
   * - ``sra_aligner.lef``
     - abstract with the signal pins, ``VDD`` and ``VSS`` on their M8 and M9
       stripes, and an obstruction over the whole die on M1 to M7
     - ``write_abstract_lef``, with the M8 stripes added as pins and the
       obstructions replaced
   * - ``sra_aligner_ss.lib``, ``sra_aligner_tt.lib``, ``sra_aligner_ff.lib``
     - timing models of mode ``func``, with the die area as the cell area
     - ``write_timing_model``, one session per corner on extracted
       parasitics, with the port driving cell and load left out
   * - ``sra_aligner_ss.spef``, ``sra_aligner_tt.spef``, ``sra_aligner_ff.spef``
     - parasitics. The platform has one RC corner, so the three files hold
       the same values
     - OpenRCX with the platform's rules
   * - ``sra_aligner.v``, ``sra_aligner_lvs.v``
     - netlist without taps and filler, and one with them and the supply
       ports for LVS
     - ``write_verilog``
   * - ``sra_aligner_func.sdc``, ``sra_aligner_shift.sdc``
     - constraints of modes ``func`` and ``shift``, with the skew schedule
       and its reasons as comments
     - ``write_sdc`` in an SS session of each mode
   * - ``sra_aligner_pins.csv``
     - edge, order along the edge, port, direction, layer, centre and size
       of every pin shape
     - from the database
   * - ``sra_aligner_scan_order.txt``
     - the scan chains as stitched (see Scan below)
     - copy of build/layout/scan_order.txt

Each timing model is written in a session that loads only its own corner.
With both corners loaded, the fast model took the slow clock-to-output and
would hide hold misses at the top. The driving cell and the 10 fF load of the
ports are left out while the models are written, because the tool would
otherwise count them into every arc on top of the chip's own. The load alone
added about 25 ps to every clock-to-output. The models carry no derate and no
clock uncertainty, which the chip applies itself. The ring macro has a single
timing view, which is used at every corner.

The SS models read a little low on the output ports. Every output is
driven by a BUFx4f at its pin, and in release 1.3 (run make-signoff-12) at
11.52 fF the Liberty clock-to-output is below the netlist timed on its SPEF
by 0.9 ps for ``cfg_ack``, ``cfg_rdata[0]``, ``canc_valid``,
``canc_data[0]`` and ``canc_data[23]`` (1.0 ps at most in release 1.2).
Release 1.1, with BUFx2 output buffers, read up to 3.4 ps low on
``canc_valid``. The model leaves out the
wire and pin between each output buffer and its pin. Input setup arcs agree
within 0.1 ps. These outputs have been compared at 11.52 fF only. When the
output buffers still stood away from their pins, the gap grew with the load
(run make-signoff-5, 10.6 ps for ``cfg_ack`` at 11.52 fF and 17.5 ps at
46 fF). Add 2 ps to every clock-to-output of the block at SS up to 20 fF,
10 ps above it, or time the block flat with its netlist and SPEF.

The committed constraints (flow/sra_aligner.sdc with flow/func.sdc and
flow/shift.sdc) are the source of the written SDC. The port budgets in them
are measured from the mean clock arrival at the block's registers, so they
fit flat timing of the block's netlist and SPEF with the chip's clocks.
Mode ``shift`` gets a session of its own on the SS parasitics, because
constraints that have been read can't be taken back for a second mode.

Every port stands on one edge and its layers as below. The order counts
along the edge from south to north on the west and east edges and from west
to east on the south edge, with bus bits in ascending order. The area pins
are the supply stripes over the die. The positions are those of the views
of run make-signoff-12, the same as in releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - layer
     - order
     - position
   * - ``core_clk``, ``core_rst_n``
     - west
     - M4
     - 1 to 2
     - y = 18.6 to 18.8 um
   * - ``ref_clk``, ``ref_rst_n``, ``ref_data[47:0]``, ``ref_valid``
     - west
     - M4
     - 3 to 53
     - y = 73.3 to 82.9 um
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
       ``cfg_rdata[31:0]``
     - west
     - M4
     - 54 to 130
     - y = 121.9 to 136.5 um
   * - ``res_data[23:0]``, ``res_index[2:0]``, ``res_valid``,
       ``canc_data[23:0]``, ``canc_valid``
     - east
     - M4
     - 1 to 53
     - y = 83.5 to 93.5 um
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - 1 to 17
     - x = 45.9 to 48.9 um
   * - ``VDD``, ``VSS``
     - area
     - M8, M9
     -
     - straps (see Power)

``make views-check`` compares the views with each other and with the routed
database (scripts/check_views.py, with an OpenROAD session for the database
and one for the timing). It prints one line per check and fails when a check
fails or a view can't be read.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - port sets
     - the LEF, both netlists, the three models, the three SPEF files and
       the pin order file carry the ports of the database with the same
       directions (supply ports where the view has them)
   * - GDS labels
     - every port has its label on its pin in the top cell, and no other
       label is there
   * - SDC func, SDC shift
     - every port that the constraints name exists, every input and output
       but the clocks has a delay, and every row of the skew schedule is
       quoted with its reason
   * - pin sides and layers
     - the LEF, the database and the pin order file agree with the table
       above
   * - LEF size and shapes
     - the LEF size is the die of the database, the pin shapes are those of
       the database, and M1 to M7 alone are obstructed, over the whole die
   * - scan order
     - every flop of the chains is in the netlist and every scan port exists
   * - Liberty timing
     - the setup of six inputs and the clock-to-output of five outputs
       (at the fourth load index, 11.52 fF) in the SS model are within 5 ps
       of static timing of the netlist on the SS SPEF in mode ``func``,
       taken like the model, and each clock-to-output falls from SS to TT
       to FF

``make views-check-selftest`` runs the check on copies of the views with one
view damaged each (a LEF pin removed, a LEF pin moved to the wrong edge, a
port renamed in the SS model, an input delay removed from the ``func`` SDC)
and passes only when each copy fails the check it was meant to.


Clocks
------

The three clocks are asynchronous to each other and need no balancing
against one another at the top. The table gives the routed tree of run
make-signoff-12 from the clock pin to the register clock pins, on the
extracted parasitics. The mean register arrival is that of sign-off, taken
midway between the early and late arrival over every register of the clock,
at SS, TT and FF. The latest sink and the skew beyond the offsets are those
of the routed clock report at SS, whose sinks include the eight macro clock
pins on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - mean register arrival (SS / TT / FF)
     - latest sink
     - skew beyond the offsets
   * - ``core_clk``
     - 13,838
     - 284.0 / 219.0 / 185.3 ps
     - 330.6 ps
     - 56.9 ps
   * - ``ref_clk``
     - 798
     - 181.8 / 135.2 / 111.6 ps
     - 202.4 ps
     - 8.3 ps
   * - ``cfg_clk``
     - 81
     - 142.2 / 105.6 / 87.2 ps
     - 155.6 ps
     - 3.9 ps

The port budgets are counted from the mean register arrival of each clock,
so the chip's tree must bring its own launching and capturing registers of
these buses to the same point. For ``core_clk`` that means the chip's
registers at the ``res_`` and ``canc_`` buses must be clocked about 284 ps
after the block's ``core_clk`` pin at SS, or the difference must come out of
the 450 ps and 400 ps budgets. The 65 ``core_clk`` registers at the ports
arrive within 22.7 ps of that mean at SS (sign-off limit 50 ps). The routed
clock report's own mean for ``core_clk`` (306.1 ps) takes the late arrival
alone and leaves out the registers with an offset. It is the reference of
the skew schedule's offsets, not of the port budgets.

The ring macros (-63.5 ps realized at their clock pins, worst member
5.8 ps off the table's -60 ps) and the loop operand registers (-40.1 ps
realized, worst member 8.6 ps off -40 ps) are clocked earlier on purpose (the skew schedule in the
specification). No register facing a port carries an offset.

Sign-off of run make-signoff-12 gives a hold margin at FF of +12.1 ps inside
the block in both modes (+19.4 ps at TT). The path runs inside the weight
engine, from ``u_weight_engine.rotation_operand_correlation_q[9]`` into
the data input of ``u_weight_engine.rotation_carry_q[23]``. Flat timing of a block inside
a top has been seen to read hold 4 to 6 ps worse than the block alone, and
the block keeps at least 10 ps for that. The chip team can still time the
block flat with its netlist and SPEF before tape-out.

Each ring macro is clocked through a clock gate of its own (an
``ICGx8DC`` beside the macro's clock pin), which passes only the edges at
which the macro is accessed, 3 in every 16 cycles. The gate is enabled by
the ring's chip-enable register and, like every gate in the block, is held
on by the core reset and by ``scan_en``. The four pair drivers of the macro
branch feed the gates, and the -60 ps offset of the macros is measured at
the macro pins, behind the gates. A timing tool that holds ``scan_en`` at 1
by case analysis passes no clock through these gates (OpenSTA among them),
so the macro inputs are untimed in such a session of mode ``shift``.
Sign-off times them with the gates on.

In mode ``shift`` every clock pin runs at 10 ns and ``scan_en`` is held at 1.


Resets
------

The three reset pins are active low and asynchronous at the pins. Inside,
each enters a two-flop synchronizer in every domain that it reaches, so it
takes effect two edges of that domain's clock after the pin falls and ends two
edges after it rises. The pins need no timing relation to any clock, and the
constraints bound their paths to the synchronizers at 1 ns with no hold check.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
   * - ``core_rst_n``
     - 40 ns
     - every core register but the held read data of the register port. Both
       FIFO sides restart, and requests wait until the reset ends
   * - ``ref_rst_n``
     - 20 ns
     - the FIFO write side. The read side primes again and, if it was
       delivering words, sets its underflow status. ``canc_valid`` falls
       while the stream restarts
   * - ``cfg_rst_n``
     - 40 ns
     - the register port handshake, ``cfg_ack`` and ``cfg_rdata``. No
       register of the core changes

The lengths are five cycles of the slowest clock that each reset must reach.
Any of the three can be asserted alone, in any order, with the others
running. The specification (section Resets) and the interface document give
what the other domains see and how a request that meets a reset is served.


Port budgets
------------

Every budget is counted from the mean arrival of the port's clock at the
block's registers, so it fits flat timing of the block with the chip's clock
latency. The inputs are driven through a ``BUFx4`` and the outputs see 10 fF
in the block's own timing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``: input delay or output delay (max / min)
     - ``shift``
   * - ``ref_data``, ``ref_valid``
     - ``ref_clk``
     - input 1600 / 1600 ps
     - input 3000 / 0 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 4000 / 4000 ps
     - input 3000 / 0 ps
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output 4000 / 0 ps
     - output 3000 / 0 ps
   * - ``res_valid``, ``res_index``, ``res_data``
     - ``core_clk``
     - input 450 / 450 ps
     - input 3000 / 0 ps
   * - ``canc_valid``, ``canc_data``
     - ``core_clk``
     - output 400 / 0 ps
     - output 3000 / 0 ps
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - held at 1
   * - ``scan_in[i]``, ``scan_out[i]``
     - the chain's clock
     - untimed, scan held off
     - 3000 / 0 ps

The hub gives each input budget as one figure, so in mode ``func`` the
constraints use it as the minimum delay too. An input that can change earlier
than its budget at the chip needs its hold checked there, because the block
has no hold buffers at its inputs for a zero minimum delay. In mode ``shift`` the tester drives and
strobes every port at 30% of the 10 ns period and the minimum delays are
zero, which the hold repair of the flow covers.


SRAM model
----------

The eight ``fakeram_256x64`` macros come with one typical timing view and an
empty layout. The block's timing uses that view at every corner, with a
derate of 10% on the macro instead of the 5% on the cells. Every figure
through a macro (ring reads, the hold of the macro inputs, the clock-to-output
of a path that starts at a macro) is therefore an estimate, and the chip team
should time those paths again once the SRAM has corner views. The macro
layout is placed at chip assembly, and the block's GDS holds the macro cells
as empty cells of the same name.


Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5 on
``core_clk``, chain 6 on ``ref_clk`` and chain 7 on ``cfg_clk``. No chain mixes
clocks, so none has a lockup latch. The scan flops have an inverted output
only, so a chain inverts the shifted data when its length is odd.

The stitching stage writes the chains as it made them into
build/layout/scan_order.txt, next to the stitched database. Each chain
starts with a header line that gives its number, its clock and its length in
flops. The scan-in port follows, then one line per flop from scan in to scan
out with the instance name as it stands in the netlist and the flop's clock,
and last the scan-out port. The start of chain 0 reads:

.. code-block:: text

   chain 0 core_clk 2316
   scan_in scan_in[0]
   flop u_analysis_filter.window[603]$_SDFF_PP0_ core_clk

The scan shift simulation (``make scan-shift``) traces every chain of the
final netlist and shifts patterns through it. It fails when the order file is
missing, holds a line it cannot read, or differs from the netlist in a chain's
flops, their order or their clocks.


Power
-----

Sign-off of run make-signoff-12 gives the power below at TT in mode ``func``,
on the workload run of the testbench (test=workload). The activity comes from
a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - group
     - power at TT
   * - clock network
     - 11.85 mW
   * - sequential cells
     - 13.64 mW
   * - combinational cells
     - 17.52 mW
   * - ring macros (estimate)
     - 17.28 mW
   * - total
     - 60.29 mW
   * - leakage, included in the groups above
     - 1.29 mW

The macro figure is an estimate. The SRAM has a typical view only, and the
figure is what that Liberty gives for the eight macros (5.3 mW, nearly all
of it the clock edges that the gates pass) plus the 1.5 mW that the
sign-off configuration adds to each of them (12.0 mW). Release 1.2, whose
macros took a clock edge in every cycle, drew 77.68 mW with 34.62 mW in
the macros.

The block takes ``VDD`` and ``VSS`` from the hub's bumps through its M9
straps. The static IR analysis assumes each rail's bumps on a 50 um grid,
with the ``VSS`` grid moved by 25 um in both directions and the first
``VDD`` bump 25 um in from the south-west corner of the die. Each bump is
taken to land on a 16 um square pad, which joins every M9 strap of its rail
underneath, and the analysis feeds those straps at points 2 um apart inside
the pad (signoff/power_sources.toml, written by scripts/ir_sources.tcl).

The M8 and M9 straps are derived from this bump plan in the power-grid
stage. Each rail has five straps per bump pitch, 10 um apart, and the two
rails alternate every 5 um. The 25 um stagger is then an odd number of half
pitches, so a strap of the right rail runs under every bump row and column.
The whole pattern is moved 0.4 um west so that the strap under the east
column of ``VSS`` bumps (x = 200 um) stays inside the core. Every pad then
covers exactly one strap of its rail, at most 0.4 um from the bump centre.
The straps are 1.6 um wide with 3.4 um between the rails.

.. list-table::
   :header-rows: 1

   * - layer
     - rail
     - first centre
     - last centre
   * - M8 (horizontal)
     - ``VDD``
     - y = 5.0 um
     - y = 155.0 um
   * - M8 (horizontal)
     - ``VSS``
     - y = 10.0 um
     - y = 150.0 um
   * - M9 (vertical)
     - ``VDD``
     - x = 4.6 um
     - x = 194.6 um
   * - M9 (vertical)
     - ``VSS``
     - x = 9.6 um
     - x = 199.6 um

scripts/ir_sources.tcl stops with an error when a bump over the die lands
on no M9 strap of its rail, so a bump can't silently drop out of the
analysis. Both the power-grid stage and that script read the bump plan
from flow/bump_plan.tcl, so a hub with another plan changes that file
alone. The analysis draws the power given above. In run make-signoff-12
sign-off gives a static drop of 1.39% on ``VDD`` and 2.05% on ``VSS``. The
chip's own drop from the bumps to the block's straps adds to the block's
figure, so the limit of 3% per rail has to be shared between the levels.
