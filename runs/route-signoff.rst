First routing pass and partial sign-off
=======================================

The first pass from the placement of place-taps3 (RTL of 6adcc7d) through
global and detailed routing, in a clean clone of the repository with an
empty build folder, 8 threads for every stage. Synthesis, placement, the
scan stitching and the clock tree gave the same figures as run cts-groute.

Global routing with repair
--------------------------

Run cts-groute left SS setup at -91 ps on global-route parasitics. The worst
paths ran from the per-subband loop-delay registers in ``u_cfg_regs`` to the
correlation operands of the weight engine, through a buffer with 114 loads
(174 ps), against 48 ps of adverse clock skew. The global-route stage now
repairs design rules and timing on its own parasitics, with an incremental
route and legalization after each step.

::

    [INFO RSZ-0038] Inserted 23 buffers in 12 nets.
    [INFO RSZ-0040] Inserted 13 buffers.
    [INFO RSZ-0051] Resized 97 instances: 45 up, 0 up match, 0 down, 52 VT
    [INFO RSZ-0049] Cloned 12 instances.
    [INFO RSZ-0032] Inserted 186 hold buffers.
    global route: func ss setup, worst slack -1.4 ps, TNS -2.2 ps
    global route: func ff hold, worst slack 7.8 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure, mode func
     - before repair (cts-groute)
     - after repair
   * - SS setup, worst
     - -91.0 ps
     - -1.4 ps
   * - SS setup, TNS
     - -896 ps
     - -2.2 ps
   * - FF hold, worst
     - +3.5 ps
     - +7.8 ps
   * - overflow
     - 0
     - 0

The remaining worst path is the same loop-delay register to
``correlation_operand_q[7]``, now through a 54-load and a 19-load buffer.

The report of this stage still lists 52 pins over the 320 ps slew limit, all
on the ``scan_en`` tree: the worst is 441 ps at the SE pin of
``u_frame_timer.second_word``, behind a BUFx24 that drives 92 loads over a
long wire (the slew is 51 ps at the buffer and 241 ps at its far loads).
The repair in this stage found only 12 slew violations, so the rest appeared
with the later buffering and the incremental route. The ECO stage repairs
design rules again on extracted parasitics.

Detailed routing
----------------

The router ran on 8 threads with 26 to 27 GB of memory. Iteration 0 took
50 minutes and ended with 92,858 violations, most of them on M2 to M4
(``Rect Only`` 26,379 on M2, ``eolKeepOut`` 10,137 on M2, metal spacing
8,024 on M2). M5 to M7 carry little of the signal wire (15,009, 12,014 and
120 um of 395,109 um), so the lower layers are crowded: the global-route
adjustment of 0.25 on every layer leaves the upper layers unused.

Iteration 1 took another 70 minutes and left 50,869 violations. At that
pace the router needs several more hours, about half of which goes to the
crowded M2. Global routing spreads the demand unevenly: with the adjustment
of 0.25 on every layer it puts 268,509 units of demand on M2 (41.5% of its
capacity) and only 100 on M7. A trial of global routing alone on the same
clock-tree database, with adjustments of 0.6 on M2, 0.45 on M3, 0.3 on M4
and 0.15 on M5 to M7, moved demand up without overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, 0.25 on every layer
     - demand, 0.6 / 0.45 / 0.3 / 0.15
   * - M2
     - 268,509 (41.5%)
     - 164,449 (52.2% of the smaller capacity)
   * - M3
     - 267,498 (29.4%)
     - 234,963 (38.0%)
   * - M4
     - 114,642 (16.4%)
     - 197,923 (31.7%)
   * - M5
     - 32,363 (4.4%)
     - 71,998 (8.7%)
   * - M6
     - 29,739 (5.7%)
     - 46,177 (7.8%)
   * - M7
     - 100
     - 712
   * - wire length
     - 523,317 um
     - 527,318 um

Setup before repair was -83 ps against -91 ps. A second router run does not
fit in memory beside the first (26 GB each), and the first would not have
finished within the working time left, so it was stopped 30% into its third
iteration (50,543 violations), and global and detailed routing were started
again with these adjustments.

Second routing attempt
----------------------

``make signoff`` was started in the same clone at commit 8cee3fb. Every stage
up to the clock tree kept its database, since the content of its inputs was
unchanged, and global routing ran again with the new adjustments:

::

    global route: func ss setup, worst slack -5.1 ps, TNS -6.9 ps
    global route: func ss hold, worst slack 15.5 ps, TNS 0.0 ps
    global route: func ff hold, worst slack 7.2 ps, TNS 0.0 ps

The first router iteration took 49 minutes again and ended with 79,833
violations instead of 92,858:

.. list-table::
   :header-rows: 1

   * - after iteration 0
     - 0.25 on every layer
     - 0.6 / 0.45 / 0.3 / 0.15
   * - violations
     - 92,858
     - 79,833
   * - ``Rect Only`` on M2, M5
     - 26,379, 9,415
     - 24,254, 9,245
   * - metal spacing on M2
     - 8,024
     - 5,655
   * - shorts on M2
     - 4,250
     - 2,234
   * - elapsed
     - 49:47
     - 49:38
   * - peak memory
     - 27.5 GB
     - 28.0 GB

Spacing and shorts on M2 fell by a third to a half, but most of the
violations are ``Rect Only`` shapes on M2 and M5, which the layer
adjustments do not touch, and the time per iteration stayed at about 50
minutes on 8 threads. The run was still routing when the working time ran
out, so this pass ends without a routed database. What makes an iteration
this slow has not been found yet. The next pass should time the router on 14
threads, look at where the ``Rect Only`` markers lie (pin access at the
cells or jogs in the wires), and try the router's own options for them
before the whole routing is run again.

Netlist names
-------------

The first partial sign-off run on the globally routed database stopped in
Yosys: ``Cannot add cell `\macro_clock_pair_0' because a signal with the same
name was already created``. The clock tree's pair and operand drivers are
named like the nets they drive, which a Verilog netlist cannot hold. The
final stage now renames those 19 nets. The tree script itself still makes
them and should name them apart when the tree is next rebuilt.

Partial sign-off on the globally routed database
------------------------------------------------

With those nets renamed in a copy of the database, ``signoff run --only``
passed gatesim (24 of 24, 399 s), equiv (36 s), rtl (363 s), structure,
size, placement, macros and grid. Crossings failed with 1,081 unlisted
crossings until the configuration listed them (three synchronizer groups,
the three reset pins, and the qualified FIFO words, held request and held
read data), and then passed 9 of 9. Power and IR cannot run before detailed
routing (no routed net to extract).

Still to run: the end of detailed routing, the ECO, the final database,
the views, the own checks on the final netlist and the whole ``signoff``
run. The stages after detailed routing (ECO, filler, final reports, views,
GDS, IR feed points) have been tried only on unrouted databases: the ECO
stage on the global-route database with estimated parasitics (where it
found DPL-0033 overlaps, since fixed), the views and GDS on the clock-tree
and global-route databases and on a small routed design.
