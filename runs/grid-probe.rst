Power grid from the bump grid, trial
====================================

The M8 and M9 straps now follow the hub's bump plan (commit 9c894bf): five
straps per rail in each 50 um bump pitch, the rails 5 um apart, so the 25 um
stagger between VDD and VSS bumps is an odd number of half pitches and every
bump of each rail, at every edge, sits on a strap of its own rail. The
pattern moves 0.4 um west (five M9 tracks) so that the strap under the east
VSS bumps at x = 200 stays inside the core.

The floorplan and power-grid stages ran on the synthesized netlist of
make-signoff-1 in a build folder of their own (4 threads)::

    power_grid: M8 offset 2.840 from POWER, M9 offset 2.440 from POWER, pitch 10.000
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    ir_sources: VDD, 12 bumps fed at 108 points on 20 straps
    ir_sources: VSS, 12 bumps fed at 100 points on 20 straps

The feed-point script now fails on a bump that lands on no strap of its
rail. On the final database of make-signoff-1::

    Error: ir_sources.tcl, 84 ir_sources: VSS bumps land on no M9 strap of the rail: (200.0, 50.0), (200.0, 100.0), (200.0, 150.0)

To judge the grid before a full run, ``analyze_power_grid`` ran on the
placed database of make-signoff-1 with each grid put in, the same feed
points, 1.5 mW per SRAM and an activity scaled to a total of 77.8 mW, on
placement parasitics. These are estimates of this trial, not sign-off
figures:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - worst VSS point
   * - 10.8 um pitch (make-signoff-1)
     - 13.8 mV (1.97%)
     - 28.8 mV (4.11%)
     - ring 3 macro, south-east
   * - 10 um pitch from the bump grid
     - 15.3 mV (2.19%)
     - 17.6 mV (2.51%)
     - ring 1 macro

The old grid's figures are close to the sign-off's 1.87% and 4.57% of
make-signoff-1. VDD rises a little, since each pad now covers one strap of
its rail where it covered up to two (108 feed points instead of 162). No DRC
was run on the new grid, and the full flow has not yet run on it.
