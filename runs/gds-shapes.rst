M2 wire ends missing from the GDS
=================================

The sign-off of make-signoff-1 failed ``gds/wires`` in both drc and lvs with
12 M2 shapes of the database that the GDS did not have. We traced them on
that run's final database and GDS and streamed the same database again with
the corrected ``flow/gds.py``.

What the shapes are
-------------------

Every one of the 12 is the last 6 nm of a signal wire on M2 that ends in a
3 nm stub on the M2 pin of an ``SDFHx1_ASAP7_75t_L`` scan flop (D, SI or SE).
The missing area is 6 nm by 18 nm, from the stub end to the end of the
previous segment's half-width extension. None of them is a patch, a special
net, a via or a block pin.

.. list-table::
   :header-rows: 1

   * - point (um)
     - net
     - database segment on M2 (nm)
     - pin it ends on
   * - 70.674 28.737
     - ``_011925_``
     - 70671 28728 70758 28746
     - ``u_analysis_filter...g_adder[0].z[26]$_DFF_P_/SI``
   * - 146.496 48.717
     - ``u_synthesis_filter.history[228]``
     - 146142 48708 146499 48726
     - ``u_synthesis_filter.history[266]$_DFF_P_/D``
   * - 2.856 49.023
     - ``_016761_``
     - 2736 49014 2859 49032
     - ``u_ref_fifo.g_entry[6].stored[12]$_DFF_P_/D``
   * - 2.856 54.117
     - ``_016775_``
     - 2808 54108 2859 54126
     - ``u_ref_fifo.g_entry[4].stored[25]$_DFF_P_/D``
   * - 13.116 57.123
     - ``_016781_``
     - 12996 57114 13119 57132
     - ``u_ref_fifo.g_entry[12].stored[30]$_DFF_P_/D``
   * - 146.496 67.077
     - ``u_synthesis_filter.history[507]``
     - 146268 67068 146499 67086
     - ``u_synthesis_filter.history[545]$_DFF_P_/D``
   * - 2.856 85.437
     - ``_017002_``
     - 2736 85428 2859 85446
     - ``u_weight_engine.g_bank[1].weight_q[1]$_DFF_P_/D``
   * - 56.994 89.685
     - ``net7642``
     - 56991 89676 57114 89694
     - ``u_weight_engine.g_bank[7].weight_i[12]$_DFF_P_/SE``
   * - 56.994 93.537
     - ``net11066``
     - 56991 93528 57150 93546
     - ``u_weight_engine.readback_weight[8]$_SDFF_PP0_/SI``
   * - 70.674 93.843
     - ``net12667``
     - 70671 93834 70974 93852
     - ``u_weight_engine.correlation_delay_i[34]$_DFF_P_/SI``
   * - 33.054 121.995
     - ``net7661``
     - 33051 121986 33642 122004
     - ``u_weight_engine.g_line[5].u_line.entries[54]$_DFF_P_/SE``
   * - 70.674 122.463
     - ``_007001_``
     - 70671 122454 70974 122472
     - ``u_weight_engine.g_line[1].u_line.choices[369]$_DFF_P_/SI``

A 13th wire end of the same kind (``net7803`` at 104.874 125.325 um) loses the
same sliver, but a VIA23 lands on it, so the comparison did not list it.

Why they were missing
---------------------

The detailed router writes each pin stub as a path of its own, for example
in ``5_2_route.odb``::

    + ROUTED M2 ( 146151 48717 ) ( 146490 * )
    NEW M2 ( 146490 48717 ) ( 146493 * 0 )

Extraction reorders the wires of every net, and the reordered wire carries
the stub on as the last segment of the same path. The ECO database of that
run was written after extraction, so the final DEF has::

    + ROUTED M1 ( 146151 48717 ) VIA12 ( 146490 * ) ( 146493 * 0 ) ;

The database still draws each segment with its own half-width extension, so
the wire reaches 146499. The KLayout DEF reader, however, joins a first or
last segment shorter than half the width into its neighbour, and the joined
path ends at 146493 with the stub's extension of 0. The log of that stream
shows one warning per joined path (13 in all)::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments
      (layer M2 (20/0), first point 584604,194868) (line=932527, cell=, file=sra_aligner.def)

So the shape was dropped while the DEF was read in ``flow/gds.py``, not when
OpenROAD wrote it, and neither the layer map nor the cell views play a part.
Each sliver lies inside the M2 pin of the flop it connects to, so the merged
M2 of the layout was unchanged and no open or spacing error came of it. Only
the wire shapes of the top cell differed from the database.

Fix
---

After the DEF is read, ``flow/gds.py`` now splits every path that the reader
joined into one path per segment, with the half-width extension at inner
joints and the original extensions at the two ends. This is what the reader
produces for any other multi-segment wire. The stream log reports the count
(``gds: 13 joined paths split into segments``). The fix holds for either
wire encoding, so it does not depend on where the ECO stage extracts.

Result
------

The final database of make-signoff-1 was streamed again with the same
commands as the make rule, with the output in a separate build folder. The
DEF written was byte-identical to that run's. A comparison of every wire,
special wire and block pin of the database with the GDS, for M1 to M9, gave:

.. list-table::
   :header-rows: 1

   * - M2 wire areas missing from the GDS
     - old ``flow/gds.py``
     - fixed ``flow/gds.py``
   * - top cell and vias only
     - 12
     - 0
   * - top cell only
     - 13
     - 0
   * - with the cell layouts
     - 0
     - 0

An XOR of the new GDS against the old one shows exactly 13 slivers of
6 by 18 nm added to the top cell on 20/0 and nothing else. The flattened XOR
is empty, and the via counts in the stream log did not change.

Not checked
-----------

The sign-off command was not run on the new GDS, so ``gds/wires`` passing is
inferred from the comparison above. The DRC deck and LVS were not run
either. They should not change, because the merged geometry is the same.
Extraction alone reorders the wires, as a run of it on ``5_2_route.odb``
showed. The ECO stage still extracts once before it writes its database, yet
a later ``5_3_eco.odb`` kept the stubs as separate paths, so we have not
settled whether the next final DEF carries joined stubs. Either way, the
stubs are now streamed correctly.
