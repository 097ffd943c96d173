Runs
====

Every run that decided something, newest last. Slack figures are at SS in
mode ``func`` with ideal clocks and placement parasitics, with scan flops,
clock gates, 5% derates, uncertainty and the modelled skew offsets in. Hold is
at FF. Overflow and DRC count stay empty until routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - cells placed
   * - trial-taps4_
     - 3cd21cb, with the front-end timing edits of a331c56
     - detailed placement
     - +42
     - 0
     - -9
     -
     -
     - 12,316
     - 80,714
   * - trial-taps3_
     - as above, TAPS 3
     - detailed placement
     - +36
     - 0
     - -8
     -
     -
     - 11,504
     - 75,473
   * - place-taps3_
     - 6adcc7d
     - detailed placement
     - +9
     - 0
     - -7
     -
     -
     - 11,735
     - 76,775
   * - cts-groute_
     - 6adcc7d placement, stage scripts of the commit that adds this record
     - global routing
     - -91
     - -896
     - +3.5
     - 0
     -
     - 
     - 

   * - route-signoff_
     - 1ccda77 to the commit that adds this record, RTL of 6adcc7d
     - detailed routing, stopped in iteration 2 (layer adjustment 0.25)
     - -1.4 at global route
     - -2.2
     - +7.8
     - 0
     - 92,858 after iteration 0, 50,869 after iteration 1
     -
     -

   * - route-signoff_, second attempt
     - 8cee3fb, RTL of 6adcc7d
     - detailed routing, not finished (adjustments 0.6 to 0.15)
     - -5.1 at global route
     - -6.9
     - +7.2
     - 0
     - 79,833 after iteration 0
     -
     -

   * - full-pass_
     - 45d290d, RTL of 6adcc7d
     - detailed routing, clean (0 violations after iteration 4)
     - -45.5 at global route, -19.2 routed (extracted)
     - -180.4, -60.6
     - +9.8, -7.5
     - 0
     - 0
     - 12,872
     - 90,635 routed, filler not counted

   * - full-pass_, sign-off before the ECO
     - 2707638, final stage by hand on the routed database
     - ``signoff run``, both modes: FAIL (24 passed; ir, slack, electrical, sdc, record failed)
     - -19.2
     - -60.6
     - -9.5 (func), -33.4 (shift, SS)
     - 0
     - 0 judged (drc passed)
     - 12,872
     -

   * - make-signoff-1_
     - 85461d4, scripts of 19b295b from the ECO on; RTL of 6adcc7d
     - ``make signoff`` from a clean checkout to GDS and ``signoff run --record``: FAIL (21 passed; routing, drc, lvs, slack, clocks, electrical failed; ir open)
     - -23.2
     - -31.3
     - +4.2 (FF), shift +4.2
     - 0
     - 28,611 router markers (patches dropped)
     - 12,897
     - 86,991 routed, filler not counted

   * - size-by-unit_
     - RTL of 6adcc7d, synthesis with the hierarchy kept
     - synthesis (cell shares by unit)
     -
     -
     -
     -
     -
     -
     - 89,959 synthesized (flat: 79,296)

   * - eco-reroute-probe_
     - routed database of make-signoff-1, scripts of 0ac1d34
     - detailed routing after a 7-net repair, stopped at 30% of iteration 0
     - -19.1 routed
     - -60.3
     -
     - 0
     - 626 at 30% of iteration 0
     -
     -

   * - gds-shapes_
     - final database of make-signoff-1, gds.py of e8a844d
     - GDS streamed again
     -
     -
     -
     -
     - 12 M2 wire ends missing before, 0 after
     -
     -

   * - floorplan-probe_
     - netlist of make-signoff-1, floorplan of e1f4ec2, tree of c413bd0
     - global routing
     - +2.7 at global route
     - 0
     - +10.0
     - 0
     -
     -
     -

   * - make-signoff-2_
     - synthesis at f1eb160, floorplan to tree at c350919, global route at fb96d4e
     - ``make signoff`` from a clean checkout, stopped in detailed routing (DRT-0255 on six pins of ring 2); the restart from the floorplan at 34493b7 ended with the session in the fourth routing iteration (1,189 violations after the third)
     - +30.1 at global route
     - 0
     - +8.4
     - 0
     - stopped at 70% of iteration 0
     -
     -

   * - grid-probe_
     - netlist and placement of make-signoff-1, grid of 9c894bf
     - power grid and an IR estimate on placement parasitics
     -
     -
     -
     -
     -
     -
     -

   * - make-signoff-3_
     - bb2334a, from an empty build directory
     - ``make signoff``, SIGNOFF FAIL (routing and drc: router patches lost in the ECO; clock report; four-state check)
     - +31.9
     - 0
     - +5.0
     - 0
     - 25,588 (0 at the end of detailed routing)
     - 12,890.6
     - 86,478

   * - make-signoff-4_
     - e072bf7 (pending list of fbfbef9), floorplan to detailed routing kept from make-signoff-3
     - ``make signoff``, SIGNOFF PASS (27 checks); own checks pass but the four-state check (listed)
     - +56.7
     - 0
     - +3.7
     - 0
     - 0
     - 12,890.6
     - 86,478

   * - make-signoff-5_
     - d47523b, from an empty build directory
     - ``make signoff``, SIGNOFF FAIL (clocks: TT slew 69.4 ps on 38 operand registers); four-state check passes, views check fails
     - +27.0
     - 0
     - +3.8
     - 0
     - 0
     - 12,966.2
     - 87,728

   * - cts-operand-cap_
     - 564f062, build of make-signoff-5 up to scan stitching
     - detailed routing, stopped in iteration 0 after 8a557ff changed the placement
     - +30.9 (global route)
     - 0
     - +10.0
     - 0
     -
     -
     -

   * - make-signoff-6_
     - 8a557ff, from an empty build directory
     - global routing done, detailed routing running when the session ended
     - +27.2 (global route)
     - 0
     - +9.9
     - 0
     -
     -
     -

   * - make-signoff-7_
     - 675168a, from an empty build directory
     - ``make signoff``, SIGNOFF FAIL (slack: FF hold -0.5 ps on one scan hop); all four own checks pass
     - +51.0
     - 0
     - -0.5
     - 0
     - 0
     - 12,952.2
     - 87,496

   * - make-signoff-8_
     - 18617f7, from an empty build directory; sign-off step at 79af2be
     - ``make signoff``, SIGNOFF PASS; all four own checks pass
     - +51.0
     - 0
     - +5.1
     - 0
     - 0
     - 12,952.2
     - 87,496
   * - margin-probes_
     - ECO and global route of 001c2d6 to f4ceb17 on the databases of make-signoff-8
     - routed ECO (12 ps hold target) and global route (15 ps hold margin)
     - +51.0 (ECO)
     - 0
     - +5.7 (ECO)
     -
     - 21,125 after the first router pass
     -
     - 87,496 (ECO), 4,009 hold buffers at global route
   * - make-signoff-9_
     - de64342, from an empty build directory; ECO onward at 8508a89
     - sign-off command started, no verdict (machine shut down); ``signoff run --only slack``: FAIL, FF hold -10.3 ps on ``scan_in[2]``
     - +36.8
     - 0
     - -10.3
     -
     - 0 (20,172 after the first router pass)
     -
     -

   * - make-signoff-10_
     - 56e6a03, from an empty build directory; hold-buffer ECO onward at 9ae8511
     - hold-buffer ECO, stopped on DRT-1231 in the third router iteration (1,815 and 1,738 markers); no final database
     - +36.8 (threshold ECO)
     - 0
     - -10.3 (before the hold-buffer ECO)
     -
     - 0 after the first routing (20,172 after its first pass)
     -
     -

   * - make-signoff-11_
     - 1cc0506 on the build directory of make-signoff-10 (stages to global routing kept); ECO onward at 02e7b31
     - SIGNOFF PASS, all four own checks pass (release 1.2)
     - +37.6
     - 0
     - +12.1
     -
     - 0 (20,390 after the first router pass)
     - 13,180
     - 90,757

   * - power-1.2_
     - the database of make-signoff-11 (5abdc38)
     - power by group, module and register bank; no layout run
     - +37.6
     - 0
     - +12.1
     -
     - 0
     - 13,180
     - 90,757

   * - trial-iterations_
     - the global-routed database of make-signoff-11, trial at one router iteration
     - hold-buffer plan (384 buffers in front of 379 endpoints, against 450 in front of 445)
     -
     -
     - -13.4 (trial, FF)
     -
     - 20,172 after the single pass
     -
     -

   * - make-signoff-12_
     - c02dc02 from an empty build directory; own checks and sign-off at a173984 on the same build directory
     - SIGNOFF PASS with the lock compared, all four own checks pass, 60.29 mW at TT (release 1.3)
     - +32.7
     - 0
     - +12.1
     -
     - 0 (20,997 after the first router pass)
     - 13,246
     - 91,480
   * - eco-saturation-probes_
     - ECO scripts of 0d2dfd3 on the databases of make-signoff-12 (working build); later attempts at e2c7a80 to 63f6301
     - ECO database of the first held-nets attempt, sign-off with ``--only``: 57 router markers, 13 shorts, 3 DRC markers open; no ``make signoff`` reached the ECO's sign-off (release 1.4 not signed off)
     - +32.7
     - 0
     - +11.9
     -
     - 57 router markers that release 1.3 lacks
     -
     - 91,550

   * - make-signoff-13_
     - d5621af from an empty build directory; the ECO stopped in its first routing round (DRT-1231)
     - release 1.3 again with the same figures, SIGNOFF PASS; ECO routing in the ECO database took the router over the whole die (first iteration 33 min, 28 GB, 2,236 markers with those of the start), then DRT-1231 on an untouched flop in the second; no ECO database
     - +32.7
     - 0
     - +12.1
     -
     - 0 for release 1.3
     - 13,246
     - 91,480
   * - make-signoff-14_
     - 0193305 from an empty build directory, ``ECO_SATURATION=0``; stopped during detailed routing
     - release 1.3 on the narrowed crossing constraints: placement to the hold buffers and the router's first iteration (20,997 markers) with make-signoff-12's figures at every stage; no routed database or sign-off
     - +30.2 (global routing)
     - 0
     - +13.8 (global routing)
     -
     -
     -
     -
   * - make-signoff-15_
     - 5a7cb96 (stage inputs those of 0193305) from an empty build directory, ``ECO_SATURATION=0``
     - SIGNOFF PASS with the lock compared, all four own checks pass: release 1.3 on the narrowed crossing constraints, every figure that of make-signoff-12 but 10 exceptions (12) and 636 excepted endpoints (648)
     - +32.7
     - 0
     - +12.1
     -
     - 0 (20,997 after the first router pass)
     - 13,246
     - 91,480

.. _trial-taps4: trial-taps4.rst
.. _trial-taps3: trial-taps3.rst
.. _place-taps3: place-taps3.rst
.. _cts-groute: cts-groute.rst
.. _route-signoff: route-signoff.rst
.. _full-pass: full-pass.rst
.. _make-signoff-1: make-signoff-1.rst
.. _size-by-unit: size-by-unit.rst
.. _eco-reroute-probe: eco-reroute-probe.rst
.. _gds-shapes: gds-shapes.rst
.. _floorplan-probe: floorplan-probe.rst
.. _make-signoff-2: make-signoff-2.rst
.. _grid-probe: grid-probe.rst
.. _make-signoff-3: make-signoff-3.rst
.. _make-signoff-4: make-signoff-4.rst
.. _make-signoff-5: make-signoff-5.rst
.. _cts-operand-cap: cts-operand-cap.rst
.. _make-signoff-6: make-signoff-6.rst
.. _make-signoff-7: make-signoff-7.rst
.. _make-signoff-8: make-signoff-8.rst
.. _margin-probes: margin-probes.rst
.. _make-signoff-9: make-signoff-9.rst
.. _make-signoff-10: make-signoff-10.rst
.. _make-signoff-11: make-signoff-11.rst
.. _power-1.2: power-1.2.rst
.. _trial-iterations: trial-iterations.rst
.. _make-signoff-12: make-signoff-12.rst
.. _eco-saturation-probes: eco-saturation-probes.rst
.. _make-signoff-13: make-signoff-13.rst
.. _make-signoff-14: make-signoff-14.rst
.. _make-signoff-15: make-signoff-15.rst
