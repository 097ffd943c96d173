Saturation ECO: first passes on a working build
===============================================

These passes ran ``make eco-saturation`` in a working build directory that
held the databases of run make-signoff-12, on 6 threads, while the scripts
were written. Each decided a change to the routing of the ECO. The sign-off
command was run on them with ``--only`` and a folder of its own.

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

The second attempt (f04461e) reads the patches from the DEF into the
scratch session as boxes of the held nets, routes again every held net with
M1 or M2 across a new flop, and ends each routing with the router check
against the start, whose new markers send their held nets into the next
attempt. Its result is in run make-signoff-13.
