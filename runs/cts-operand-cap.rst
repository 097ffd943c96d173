Clock tree with at most 20 registers per operand buffer
=======================================================

This run checked the clock tree fix of 564f062 before a full run. It ran
``make signoff`` in a clone of 564f062 whose build directory was a copy of
make-signoff-5's, so synthesis to scan stitching were kept by their content
stamps and the run started at the clock tree. It was stopped early in
detailed routing, once 8a557ff had changed the placement, because its
routed database could no longer serve a later run.

The clock tree stage now reports::

    cts: 176 loop operand registers under 18 buffers

against 15 buffers in make-signoff-5, where one of them drove 38 registers.
The largest group is now 19. A probe of the clock pins at TT on the clock
tree database, with parasitics estimated from placement, gives:

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5
     - this run
   * - worst register clock slew at TT, clock tree stage
     - 66.4 ps (38 pins over 60)
     - 42.7 ps (none over 60)
   * - SS setup after the clock tree repair
     - -14.6 ps
     - -5.4 ps
   * - FF hold after the clock tree repair
     - +9.5 ps
     - +9.5 ps
   * - global route SS setup, FF hold
     - +30.2 ps, +9.7 ps
     - +30.9 ps, +10.0 ps, no overflow

The same probe on the routed database of make-signoff-5 read 69.4 ps with
38 pins over the limit, as sign-off did, so the estimate at the clock tree
stage tracks the routed figure within a few ps.

Not checked: the routed tree, the ECO and sign-off of this layout, since the
run did not get that far.
