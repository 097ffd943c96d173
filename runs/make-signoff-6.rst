Sixth make signoff: both fixes, up to global routing
====================================================

``make signoff`` started at 8a557ff in a fresh clone with an empty build
directory, on 8 threads. The commit carries both fixes of make-signoff-5:
at most 20 loop-operand registers per operand buffer, and every output
buffer at its pin. The session ended while detailed routing was running, so
this record holds the figures up to global routing. The next session runs
the stages from detailed routing on, which its content stamps allow if the
build directory is kept.

Clock tree and global routing::

    cts: 176 loop operand registers under 18 buffers
    cts: after repair, ss setup, worst slack 0.7 ps, TNS 0.0 ps
    global route: func ss setup, worst slack 27.2 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 9.9 ps, TNS 0.0 ps

Global routing left no overflow (19.0% of the resources used). A probe of
the register clock pins at TT on the clock tree database gave 46.5 ps at
worst, with no pin over 60 ps.

The output ports were timed on the global-route parasitics with the load of
11.52 fF set after a first update at zero load, as the timing model sees
them, and set before any update, as the netlist is. The gap between the two
is what the views check measures on the routed block:

.. list-table::
   :header-rows: 1

   * - output
     - make-signoff-5 layout
     - this layout
   * - ``cfg_ack``
     - 12.6 ps
     - 2.1 ps
   * - ``cfg_rdata[0]``
     - 12.4 ps
     - 2.7 ps
   * - ``canc_data[0]``
     - 5.0 ps
     - 3.8 ps
   * - ``canc_valid``
     - 5.3 ps
     - 5.4 ps

On the routed and extracted make-signoff-5 block the same gaps were smaller
on the ``canc`` ports (3.3 to 4.8 ps) and about 2 ps smaller on the ``cfg``
ports than on its global-route estimate. Whether ``canc_valid`` stays within
the check's 5 ps on this layout is open until the routed run. The ``cfg``
clock-to-output is about 20 ps later than before, since the wire now runs
before the buffer, and still has more than 3.5 ns to spare.

Not checked: detailed routing, the ECO, the views, the own checks and
sign-off of this layout.
