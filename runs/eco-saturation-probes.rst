Saturation ECO: the held-nets routing
=====================================

The first passes ran ``make eco-saturation`` in a working build directory
that held the databases of run make-signoff-12, on 6 threads, while the
scripts were written. The later ones are starts of ``make signoff`` (run
make-signoff-13) in a clone beside the locked files, whose build directory
held the databases of run make-signoff-12, so that make and the content
stamps kept every stage of release 1.3. Each decided a change to the routing
of the ECO, and none reached the ECO's sign-off. The sign-off command was run
on the working build with ``--only`` and a folder of its own.

Router patches lost in the timing session
-----------------------------------------

The first complete pass (scripts of 415c89a) spliced the routed nets into the
database, extracted it and timed the new paths in one session, and wrote the
ECO database from that session. Sign-off's ``frozen`` check then counted
61,853 rerouted nets, where the list had 122. A count of the router patches
showed why::

    6_final.odb (release 1.3)         patches 150507
    7_1_eco_cells.odb                 patches 150507
    7_2_eco_round_1.odb               patches 0
    5_3_eco.odb                       patches 0

Extraction drops the patches from every wire of its session, as the main
flow's ECO had once found. The round was split into three sessions: the
splice, which writes the database and counts the patches through it, the
timing, which extracts and never writes, and the hold buffers, which read the
spliced database again. The next pass kept every patch::

    eco round 1: 121 nets spliced, router patches 150507 - 155 + 303 = 150655
    eco round 2: 2 nets spliced, router patches 150655 - 5 + 4 = 150654

Shorts to held wires (first routing attempt)
--------------------------------------------

On that pass (scripts of 0d2dfd3), the first attempt of the held-nets
routing, sign-off gave these results on the ECO database::

    PASS  frozen       cells_added 70, cells_removed 0, cells_moved 0, nets_rerouted 122
    PASS  equiv, rtl, structure, crossings, slack, clocks, electrical, sdc
    FAIL  routing      router_violations 57
    FAIL  lvs          13 shorts: eco_saturation_next_5_net to net6812 on M2 at 15.696 104.103 um, ...
    FAIL  drc          rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The held-nets router had ended with no marker, so the markers lay between
its routing and shapes that it did not see or did not judge. Two causes were
found:

- The scratch session built the held nets from the wire's path iterator,
  which leaves out the router's patches. The held nets went into the router
  without their 150,507 patches, and new wires were laid against them.
- ``SDFHx1`` has M2 and V1 inside, unlike the gates of the list. Of the 26
  short markers of the router check below, 13 lie between a held M2 wire
  and the inside of a new flop. The router sees both the cell and the held
  wire as fixed, and reports no marker between two fixed shapes.

A router check of the ECO database (``drt::check_drc`` over the extent of
the routed nets) against the same box of the start found 57 markers that the
start lacks, the same count as sign-off's routing check, with 41 held nets
in them. The same check finds 385 markers in that box of the start, where
sign-off's routing check found none in run make-signoff-12, so only the
markers that the start lacks are taken.

Held patches, flop crossings and the check against the start (second attempt)
-------------------------------------------------------------------------------

The second attempt (f04461e and e2c7a80) reads the patches from the DEF into
the scratch session as boxes of the held nets (150,040 of them), routes again
every held net with M1 or M2 across a new flop (47 nets), and ends each
routing with the router check against the start, whose new markers send
their held nets into the next try. It ran in a clone beside the locked files
(/work/rel14 build of make-signoff-13, stopped in its ECO stage)::

    eco saturation: 47 held nets cross the new flops on M1 or M2
    eco saturation: 69 listed cells, 164 nets to route
    held_route: 90742 nets held with 1463713 shapes and 150040 patches, 164 nets to route
    held_route: 2 markers, 2 held nets among them
    eco round 1: 166 nets spliced, router patches 150507 - 488 + 672 = 150691
    new_markers: 49 markers that the start lacks, 40 held nets in them

The shorts were gone, but 46 of the 49 markers were corner spacing on M3 (37)
and M2 (9) between a routed wire and a held one, and 3 were end-of-line
keep-outs. The router does not judge corner spacing against special wires,
so it laid these corners without a marker of its own. The third try routed
the 40 held nets as well and stayed at 10 router markers after 10
iterations, so the marker set moved outwards rather than shrinking, and the
run was stopped.

Double spacing on the routed nets (third attempt)
-------------------------------------------------

To keep the routed wires clear of every held corner, a probe gave the 206
routed nets of that try a rule of double spacing on M2 to M7, at the
default width, in the scratch session. The router started from 3,475
markers and had 2,025 after its first iteration, since the rule also keeps
the routed nets off the tracks beside every held wire. It was stopped there.

The scripts of e080b1e route each round in two tries of the second attempt
and go on with the try that leaves the fewest markers that the start lacks,
recording them as open. Two starts of make-signoff-13 with them (e080b1e
and 83ef33e) lost the router check of the first try to the kernel's
out-of-memory killer, which stopped the check at 33 GB beside the release
1.3 sign-off. The check of the whole box took 28 GB even without the
block's routing guides, and 9 GB in four overlapping tiles (63f6301), on the
database of the first attempt, where the tiles listed 430 markers against
442. No start of make-signoff-13 reached an ECO database, and the full
detailed routing of the ECO database that the plan gives as the fallback
(about 1.5 hours more, with the routed ECO's trim, hold and setup passes
over the whole block after it) was not run.

A further probe left the held nets as regular nets with their wires and
made them special only for global routing, so that the detailed router had
no guides for them. It spent 8 minutes in pin access over every net and was
stopped in its first iteration, before it showed whether the router keeps
wires that have no guides.

Routing in the ECO database on scratch guides (fourth attempt)
---------------------------------------------------------------

The probe without guides raised the question whether the router keeps the
wire of a net that has no guide. It was answered on the flow's example block
(``gcd`` on the same platform, 441 nets, routed by the stock flow, 4
threads): with every guide cleared but those of six nets whose wires had
been destroyed, the router routed the six in five iterations and wrote back
no other net's wire, apart from the two clock nets, whose vias lost their
``TAPER`` flag with the same shapes. Its four markers, M1 spacing on a clock
net, are also there when no net is destroyed. ``read_guides`` with a guide
file cut down to the six nets served as well::

    441 nets 6 changed
    ['_137_', '_226_', 'clk', 'clknet_0_clk', 'dpath.a_lt_b$in1\\[0\\]', 'net84']

The held nets then stay regular wires in the ECO database, which the router
judges by every rule, and only the global routing of the listed nets runs in
the scratch session, where the held wires are blockages. The scripts of
5745be7 route each round so (spec, section Functional ECO of release 1.4),
and run make-signoff-13 is the first to use them.

Results on the database of the first attempt
--------------------------------------------

These figures are from the working build (first attempt, 70 cells added)
and sign-off with ``--only``. They are the only sign-off figures of an ECO
database so far.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (make-signoff-12)
     - ECO, first attempt
   * - setup at SS, ``func`` and ``shift``
     - +32.7 ps, +564.4 ps
     - +32.7 ps, +564.6 ps
   * - hold at FF, both modes
     - +12.1 ps
     - +11.9 ps
   * - ``[frozen]``
     -
     - 70 cells added, 0 removed, 0 resized, 0 moved, 122 nets rerouted
   * - equivalence with the patched synthesis, ``rtl`` with the patched RTL
     -
     - pass, pass
   * - core_clk insertion, skew beyond the offsets (routed clock report)
     - 330.6 ps, 56.9 ps
     - 330.6 ps, 56.9 ps (13,849 sinks)
   * - offsets, worst member from the table
     - macros 5.8 ps, loop operands 8.6 ps
     - macros 5.9 ps, loop operands 8.5 ps
   * - hold buffers, SLVT
     - 6.15%, 5.64%
     - 6.15%, 5.63%
   * - routing, LVS, DRC
     - 0, pass, pass
     - 57 markers, 13 shorts, 3 markers of M3.S.6
   * - IR drop, power, grid, placement, macros, size
     - pass
     - pass

The own checks passed on that database: the routed clock report, the scan
shift through all eight chains (chain 0 at 2,316 flops), the four-state
check with ``FOURSTATE_STITCHED=1`` and the views check (11 port arcs
within 1.0 ps).
