Fourth make signoff: SIGNOFF PASS from the routed database of make-signoff-3
============================================================================

``make signoff`` ran again in the clone of make-signoff-3, at e072bf7, which
carries the two ECO fixes of that record. Every stage hashes the content of
its inputs, so synthesis ran again (3.5 min, the same database byte for
byte), the floorplan to detailed-routing stages were kept, and the run
started over from the new extraction stage. The comment pass of the stage
scripts up to detailed routing had been taken back for this (1a0f4b1), since
it would have changed their content. The pending list of fbfbef9 (the clock
report, routing and drc rows removed) was pulled in before sign-off read it.
The whole run took 56 min, of which the sign-off command took 17.

The sign-off command gave::

    SIGNOFF PASS sra_aligner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks::

    own check routed-clock-report: pass
    own check scan-shift: pass
    own check fourstate: FAIL, listed in signoff/pending
    own check views-check: pass

The block is therefore not signed off: the four-state check still fails,
for the cause given in the record of make-signoff-3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-3
     - make-signoff-4
   * - router patches in the final database
     - 0 of 145,231
     - 145,231 of 145,231
   * - routing markers, drc markers
     - 28,737, 25,588
     - 0, 0
   * - ECO
     - 18 cells slower for hold (10 of them clock buffers), 2 to SLVT
     - 5 data cells slower for hold, none to SLVT
   * - SS setup, func
     - +31.9 ps
     - +56.7 ps
   * - FF hold, func and shift
     - +5.0 ps
     - +3.7 ps
   * - core_clk insertion, mean register arrival
     - 351.9 ps, 315.1 ps
     - 334.4 ps, 301.7 ps
   * - skew beyond the offsets
     - 64.5 ps
     - 58.9 ps
   * - ring macros: offset, worst member
     - -64.9 ps, 10.3 ps
     - -63.3 ps, 8.8 ps
   * - loop operands: offset, worst member
     - -33.8 ps, 22.3 ps
     - -41.3 ps, 9.9 ps
   * - TT clock slew (registers, macros)
     - 50.6 ps, 35.1 ps
     - 50.6 ps, 35.1 ps
   * - IR drop VDD, VSS
     - 1.88%, 2.81%
     - 1.88%, 2.81%
   * - hold buffers, SLVT
     - 3.60%, 6.82%
     - 3.60%, 6.83%
   * - power at TT (workload)
     - 77.7 mW
     - 77.7 mW

The worst setup path at SS runs from ``u_cfg_regs.preset_subband[2]`` into
ring 4's half-word select (``u_ring_bank.ring[4].pick[1]``), one of the four
register-file paths that the setup classes at global route listed. The worst
hold at FF is ``u_cfg_regs.preset_value[5]`` into a scan input of the
operand line of subband 5. The ECO's hold target was 5 ps, and its hold pass
stopped at +3.7 ps once the cells on the last path had no slower twin that
kept the setup margin.

The views check passed 8 of 8, with the SS Liberty within 4.6 ps of the
block's own timing (limit 5 ps). The scan shift simulation passed on all
eight chains (2,306 flops in chains 0 to 4, 2,303 in chain 5, 798 on
``ref_clk`` and 81 on ``cfg_clk``).

What was not checked
--------------------

The lock comparison is not applicable in the clone, which has no lock to
compare with; CI runs it. The antenna check is not applicable, since the
PDK has no antenna rules. ASAP7 has no LVS deck, so lvs traced the GDS's
metal and vias to the cells' pins and extracted no device. Every figure
through a ring macro rests on its single typical view and is an estimate.
