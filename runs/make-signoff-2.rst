Second make signoff, stopped in detailed routing
================================================

``make signoff`` ran in a fresh clone with an empty build folder, 8 threads
for every stage. Synthesis ran at f1eb160 (the weight engine's own copies of
the per-subband settings), floorplan to clock tree at c350919, and the later
stages at the commits named below, each pulled into the clone before its
stage started. Every stage hashes the content of its inputs, so the stages
that had run were kept when nothing that they read had changed. The run did
not reach sign-off: detailed routing stopped with an error on the pins of
ring 2.

What changed since make-signoff-1
---------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason in make-signoff-1
   * - limits copied from the lock (die area goal)
     - 99fdb24
     - the outline joins the limits at RTL freeze
   * - weight engine keeps its own copies of loop delay, loop phase, step
       and rate shift
     - f1eb160
     - worst SS path from the register file through a 114-load buffer
   * - south ring row R180 and MX, pair clock drivers beside the clock pins
     - e1f4ec2, c413bd0
     - north macro clock pins at 100 to 110 ps of slew at TT
   * - M8 and M9 straps from the bump grid; feed points fail on an unlanded bump
     - 9c894bf
     - VSS drop 4.57%, east VSS bumps on no strap
   * - scan order written by the stitching and read by the scan shift run
     - d130e11
     - the simulation repeated the stitching's regrouping
   * - GDS keeps the cut wire ends
     - e8a844d
     - 12 M2 shapes of the database missing from the GDS (runs/gds-shapes.rst)
   * - repair that adds cells before detailed routing; routed ECO of
       threshold swaps only
     - e4db3a2
     - the ECO's full reroute took back its setup gain
       (runs/eco-reroute-probe.rst)

Global routing, three starts
----------------------------

The first start sized the schedule's drivers on global-route parasitics.
After the first pair driver was resized, the next three pairs were measured
80 to 100 ps off their offset::

    global route: macro_clock_pair_buffer_0 BUFx16f_ASAP7_75t_SL, 5.2 ps from the offset by worst_offset_error (5.2 ps as BUFx16f_ASAP7_75t_SL)
    global route: macro_clock_pair_buffer_1 BUFx6f_ASAP7_75t_SL, 78.1 ps from the offset by worst_offset_error (97.5 ps as BUFx16f_ASAP7_75t_SL)

A resize leaves the nets of the cell without parasitics, so the timer saw
the shared leaf net as bare pins. The second start (926db92) measured each
trial on a new estimate of the whole block, which took about 20 s a trial,
and its first figure showed the estimate itself to be the problem: the macro
branch was 39 ps off its offset on global-route parasitics where the
placement estimate had it 3 ps off, and the mean register arrival was
342.6 ps against 305.9 ps on the routed tree of make-signoff-1. Sizing at
global route was dropped (7a2bdac); the routed ECO trims the drivers by
threshold on extracted parasitics.

The third start repaired setup with a 30 ps margin and stalled for 16
minutes at -16 ps on 791 endpoints, nearly all of them scan-enable pins::

    1951* | 0 | 129 | 22 | 3 | 9 | +0.0% | -16.041 | -16.0 | -664.2 | 791 | u_core_reset_ref.first_stage$_DFF_P_/SE

Neither sign-off mode times a scan-enable path, since both hold ``scan_en``
constant, so setup is now repaired with ``scan_en`` held low and hold with
it free (fb96d4e). The fourth start finished in 27 minutes:

.. list-table::
   :header-rows: 1

   * - global route, mode func
     - make-signoff-1
     - this run
   * - SS setup
     - -45.5 ps
     - +30.1 ps
   * - FF hold
     - +9.8 ps
     - +8.4 ps
   * - hold buffers inserted here
     - 307
     - 201
   * - overflow
     - 0
     - 0 (M2 at 51.9%)

The worst 20 SS setup endpoints by class (flow/setup_classes.tcl) hold no
register-file path any more. Four are the operand-line read, from the
weight engine's copies of the loop delay through the tap selects and the
32:1 tap multiplexers to the correlation operands (+30.1 ps, with the 30 ps
margin met). Fifteen are the phase-rate update into the rotation operand
(+45.9 ps), and one is the frame slot to a ring's clock-gate enable
(+44.9 ps). Before repair the operand-line read was the worst path at
-47.1 ps, against -28.1 ps in the trial of the old RTL on the same
floorplan (runs/floorplan-probe.rst). The copies moved the source of the
tap selects but not the stage itself: an 80-load select net across the
operand lines, the multiplexers, the subband select and the loop-phase
rotation all sit between two registers. Reading the tap one cycle earlier
into a register per subband would split that stage; it was not done in this
run.

The ring reads keep more than 310 ps at SS (worst ring 7, 310.0 ps).

Detailed routing
----------------

Detailed routing stopped at 70% of its first iteration::

    Failed to find a path between pin u_ring_bank.ring\[2\].u_ring_sram.u_macro/rd_out[58] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_ring_bank.ring\[2\].read_data\[58\] in worker of routeBox ( 171570 23940 ) ( 175560 27930 ).

Seven such errors named six pins, all of ring 2 (``clk``, ``wd_in[30]``,
``wd_in[48]``, ``rd_out[10]``, ``rd_out[30]``, ``rd_out[58]``), in the
channel east of it. The
macro's pins lie on the M4 tracks (offset 12 nm, pitch 48 nm) when it stands
unmirrored in y on the core grid. Mirrored in y and flush with the core edge,
every pin of the south row fell exactly halfway between two tracks
(``rd_out[58]`` at y 27.396 um, track index 570.5). The other three south
macros stood the same way and had not failed by then, so the off-track pins
made the access marginal rather than impossible. The floorplan now moves
the south row up by the part of an M4 pitch that puts the pins back on the
tracks (24 nm), and the floorplan check holds every ring's pins on the
tracks; it fails on this run's placement::

    FAIL macros: ... read data toward the band, pins on M4 tracks
         south u_ring_bank.ring\[0\].u_ring_sram.u_macro has its pins between M4 tracks

Restart from the floorplan
--------------------------

The clone was pulled to 34493b7 and ``make signoff`` started again; the
floorplan and every later stage ran anew, synthesis was kept. With the
south row 24 nm up, the tree and global routing gave:

.. list-table::
   :header-rows: 1

   * - figure
     - south row flush (fb96d4e)
     - south row on the tracks (34493b7)
   * - tree, macros from the mean (table -60 ps)
     - -56.9 ps
     - -61.3 ps
   * - tree, loop operands from the mean (table -40 ps)
     - -45.9 ps
     - -40.4 ps
   * - global route, SS setup
     - +30.1 ps
     - +30.3 ps
   * - global route, FF hold
     - +8.4 ps
     - +9.6 ps
   * - hold buffers inserted at global route
     - 201
     - 596
   * - worst ring read at SS
     - 310.0 ps (ring 7)
     - 339.1 ps (ring 2)

The worst 20 setup endpoints are again the operand-line read (from
+30.3 ps) and the phase-rate update, with four paths from the register
file's preset subband into ring 4's half-word select (+37.1 ps).

Detailed routing finished its first iteration with no error::

    [INFO DRT-0199]   Number of violations = 20337.

(make-signoff-1: 19,493 after the first iteration). The second iteration
ended at 2,032 (make-signoff-1: 2,049) and the third at 1,189
(make-signoff-1: 1,350). The fourth iteration was running when this record
was written.

Not reached
-----------

The ECO, the final stage, the views, the own checks and ``signoff run`` had
not run when this record was written, so no sign-off figure of this run
exists and nothing was removed from signoff/pending.

The session ended during the fourth iteration, and the run went no further.
Run make-signoff-3 repeated it from an empty build directory on a new
machine, with the same global-route figures.
