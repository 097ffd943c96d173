Ring orientation and pair clock drivers, trial to global routing
================================================================

The synthesized netlist of make-signoff-1 (RTL of 6adcc7d) was taken from
the floorplan to global routing in a build folder of its own, 8 threads, with
two changes against that run: the south ring row stands as R180 and MX
(commit e1f4ec2), and each pair's clock driver stands in its channel beside
the two clock pins at the outer core edge (commit c413bd0). Every other
script was that of commit 0ac1d34, so the global route repaired setup with
no margin, as make-signoff-1 did.

The floorplan check holds the new orientation and the side of the read
data. It failed on the placement of make-signoff-1 and passed on this one::

    FAIL macros: eight fakeram_256x64 in two rows of four, ... read data toward the band
         south pair u_ring_bank.ring\[0\].u_ring_sram.u_macro, u_ring_bank.ring\[1\].u_ring_sram.u_macro is MY, R0, planned R180, MX
         south u_ring_bank.ring\[0\].u_ring_sram.u_macro has its read data at the outer edge and its clock toward the band
    PASS macros: eight fakeram_256x64 in two rows of four, ... read data toward the band

Clock tree
----------

With the drivers at the channel mouths, the north row came out 48 ps later
than the south one and the feed was moved 25 um north to win back 7 ps of
it. With the drivers beside the clock pins the two rows come out together::

    cts: feed +0.0 um off the middle, north rows 0.0 ps later than south

The clock report (scripts/clock_report.tcl, which now adds the slew at every
macro clock pin at TT) on the tree database of each run, both on the
placement estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-1 tree
     - this trial
   * - core_clk insertion (limit 350 ps)
     - 368.8 ps
     - 365.3 ps
   * - skew beyond offsets (limit 80 ps)
     - 63.6 ps
     - 53.4 ps
   * - ring macros offset (table -60 ps), worst member
     - -76.4 ps, 39.3 ps off
     - -65.0 ps, 8.0 ps off
   * - loop operands offset (table -40 ps), worst member
     - -44.2 ps, 17.8 ps off
     - -45.8 ps, 11.9 ps off
   * - macro clock slew at TT (limit 60 ps)
     - 156.7 ps
     - 30.6 ps

The placement estimate is pessimistic for insertion: the routed tree of
make-signoff-1 measured 337.2 ps where its estimate gave 368.8 ps. On that
routed database the new macro slew line fails, as it should::

    worst macro clock slew at TT on u_ring_bank.ring[5].u_ring_sram.u_macro/clk
    macro clock slew at TT, ps (8 pins)               110.5      <= 60.0  FAIL

Global routing and the ring reads
---------------------------------

Global routing has no overflow (M2 at 51.3%). After its repair, SS setup in
func is +2.7 ps (make-signoff-1: -45.5 ps) and FF hold +10.0 ps. The worst
read slack of each ring at SS on global-route parasitics, from its macro's
data outputs (flow/setup_classes.tcl):

.. list-table::
   :header-rows: 1

   * - ring
     - make-signoff-1
     - this trial
   * - 0 (south)
     - 415.6 ps (MY)
     - 397.7 ps (R180)
   * - 1 (south)
     - 372.1 ps (R0)
     - 343.6 ps (MX)
   * - 2 (south)
     - 327.1 ps (MY)
     - 376.3 ps (R180)
   * - 3 (south)
     - 369.0 ps (R0)
     - 372.9 ps (MX)
   * - 4 (north)
     - 373.7 ps
     - 338.3 ps
   * - 5 (north)
     - 434.0 ps
     - 435.0 ps
   * - 6 (north)
     - 346.6 ps
     - 378.1 ps
   * - 7 (north)
     - 323.9 ps
     - 354.3 ps

The ring reads keep more than 320 ps in either floorplan, so they are not
what limits the block. The worst ring goes from 323.9 to 338.3 ps.

The worst 20 SS setup endpoints by class:

.. list-table::
   :header-rows: 1

   * - class
     - make-signoff-1
     - this trial
   * - settings (register file to the weight engine's operand selects)
     - 8, worst -45.5 ps
     - 6, worst +3.9 ps
   * - weight loop (phase-rate update to the rotation operand)
     - 10, worst +3.3 ps
     - 14, worst +2.7 ps
   * - ring bank (frame slot to the ring clock-gate enables)
     - 2, worst +6.1 ps
     - none

Four of the six settings paths are the register file's loop delay driving
the operand tap selects across the block; the RTL now registers these
settings again inside the weight engine (commit f1eb160). The other two run
from the register file's access address through ``coarse_delay_next``, the
coarse delay that a pending write will give, into the half-word select of
ring 0 in the east. They had +3.9 ps here without a margin, and no RTL change
was made for them.
The weight-loop class is the phase-rate update stage (shift by the rate
shift, round, add, saturate) into the rotation operand registers, which sit
40 ps early by the schedule. It had positive slack here without a margin and
is left to the repair at global route, which now keeps 30 ps.

Not checked: the trial did not go past global routing, and its netlist is
that of make-signoff-1, not of the RTL with the settings copies.
