Subband reference aligner: design review
========================================

The plan was given an independent reading against the requirements, with
concrete cases worked through it in ordinary operation, at limits and mode
changes, and against the budgets. Every finding comes with the case that shows
it. A second reading of the plan and the requirements added R17 to R21. The
amendments after the first full pass were read the same way (A1 to A4), and
the closing work on that pass added R22 to R27. The work towards release 1.2
added R34 to R43, and the power recovery of release 1.3 (ring macro clock
gates) was read against the landed release 1.2 design (P1 to P5), and the
functional ECO of release 1.4 (the ``SATURATION`` register) against the
landed release 1.3 design (E1 to E3). Bench runs are named as in the
verification plan (Subband reference aligner: verification).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Residuals that arrive in index order meet bit-reversed slots, so some
       subbands are consumed a frame later than others and no single loop delay
       fits all eight. Content 31 MHz off centre sees about 89 degrees of
       gradient error.
     - serious
     - Residuals are collected per core frame and all are used two frames
       later, whatever their slot. Loop delay is a register per subband.
     - bench run ``residuals``, and ``workload``, which sends residuals in an
       order unlike the slot order
   * - R2
     - The second ring read, for LMS, runs off the ring. Coarse 505 plus loop
       10 reads a word already overwritten, and coarse 0 asks for a sample
       still in the holding register.
     - serious
     - The cancellation read serves every coarse delay from 0 to 511 from the
       SRAM, the holding register or the incoming sample. The LMS operand no
       longer comes from the ring (see R18).
     - bench run ``delays`` (coarse 0, 1, 2, 255, 256, 510, 511)
   * - R3
     - 16-bit weights lose slow drift. At a weight of 0.5 a 100 Hz drift turns
       the weight by 0.08 LSB per visit, which rounds to zero.
     - serious
     - Weights carry 12 guard bits (28-bit I and Q), and the phase rate
       resolves about 1.2 Hz.
     - bench run ``drift``
   * - R4
     - Synthesis did not undo the analysis bank's odd-frame rotation, so odd
       subbands came out 62.5 MHz off.
     - minor
     - The inverse FFT output of odd frames is rotated back by 4 before the
       overlap-add.
     - bench run ``tone``
   * - R5
     - Clock-gated registers never see the synchronous reset, because the
       gate's enable is low during reset.
     - serious
     - ``clock_gate`` ORs the synchronized reset into the enable.
     - four-state Icarus run after reset, and gate-level runs from random
       starts
   * - R6
     - A ref reset alone clears the write pointer while the read side runs on,
       and a Gray step from 1011 to 0000 changes three bits.
     - serious
     - Either reset clears both FIFO sides through synchronized copies. The
       read side primes again and sets ``fifo_underflow``.
     - bench runs ``resets_alone`` and ``reset_min``
   * - R7
     - After a core reset the rings hold stale words, and with coarse 300 and
       loop 16 LMS correlates against them for 316 frames.
     - serious
     - A count of samples written since the reset makes older words read as
       zero. The operand delay lines are cleared by the reset.
     - bench run ``resets_alone`` and the four-state run
   * - R8
     - The platform's macro model ORs each write into the old word and reads X
       after an idle cycle, so every read after the first wrap is wrong.
     - serious
     - The project's own macro model replaces the word and is used in every
       simulation.
     - bench run ``delays``, which wraps every ring at least twice
   * - R9
     - With ``scan_en`` held by case analysis, gated banks are untimed through
       their clock gates in shift mode, so shift hold at FF is not repaired.
     - minor
     - The flow's SDC leaves ``scan_en`` free. The ``func`` and ``shift``
       sign-off modes set it by case analysis.
     - sign-off timing in mode ``shift`` at the FF corner (hold +4.2 ps in
       run make-signoff-1)
   * - R10
     - A coarse delay written in mid-traffic gives loop-delay frames of wrong
       gradient.
     - minor
     - The subband makes no update for ``7 + max(old, new loop delay)``
       frames after such a write.
     - bench run ``delays``
   * - R11
     - The band between the ring rows would hold the weight engine, residual
       buffer, inverse FFT and synthesis filter, 85% full before scan, tree and
       repair.
     - serious
     - Only the weight engine and the residual buffer sit between the rows.
       The inverse FFT and synthesis filter go just west of them.
     - region utilization and global-route overflow after placement (no
       overflow and M2 at 51.4% in run make-signoff-1)
   * - R12
     - The 850 ps stage budget ignores scan flop clock-to-Q and clock derate,
       and a 16 x 16 product with its adder does not fit one stage.
     - serious
     - The stage budget is 815 ps, and every product takes two stages.
     - placed timing at SS with scan flops, gates, OCV and uncertainty
   * - R13
     - An early weight-bank clock helps only the short select stage, and a late
       group would spend 40 ps of insertion delay at the far east.
     - serious
     - The loop group is the product operand registers, fed by the short
       select and phase-rate stages. Only early offsets are used.
     - placed timing of the loop stages with and without the group;
       insertion delay measurement
   * - R14
     - A hand-built clock trunk leaves gated branches unbalanced (about 84 ps
       of skew on ASAP7 with some 70 gates).
     - serious
     - The tree builder builds from the root, with clock wire RC on M5 and
       above and a non-default rule.
     - skew beyond the offsets, measured after the tree and after routing
       (57.0 ps routed in run make-signoff-1)
   * - R15
     - One tree net for all eight macro clocks (about 233 fF) gives about
       178 ps of slew and 90 ps of arrival spread.
     - minor
     - One driver per macro pair at the channel mouth, fed from a balanced
       four-leaf net.
     - clock slew at the macros and the offset realization report. In run
       make-signoff-1 the macros sat at -62.3 ps, the worst 7.6 ps off. Clock
       slew at TT was 47 ps at the south macros but 100 to 110 ps at the
       north ones, over the 60 ps of the plan. With each pair's driver
       beside its two clock pins (amendment), the worst macro clock pin saw
       35.4 ps at TT in run make-signoff-8.
   * - R16
     - At FF the -60 ps macro offset shrinks to about -36 ps, leaving about
       -22 ps of hold margin after tolerances.
     - minor
     - Two hold buffers per macro input are budgeted in the channels.
     - hold-buffer area share (3.94% in run make-signoff-1)
   * - R17
     - LMS has no correction for the phase that the outer loop adds. With 4
       samples of loop latency modulo 8, a tone at the centre of subband 1
       returns inverted, the update adds to the weight and the weight runs into
       saturation. No loop delay helps, because every stored sample is equal.
       A core reset can also change the frame parity against the channelizer.
     - serious
     - ``loop_phase`` per subband turns the correlation by multiples of -45
       degrees, outside the 8-stage loop. The core reset clears ``enable``,
       and the host calibrates ``loop_phase`` again before it sets it.
     - bench run ``loop_phase``, bit-exact against the model with the wrong
       and the right setting
   * - R18
     - The longest coarse delays never adapt. With loop 20 and coarse 500 the
       LMS read needs a sample older than the ring holds, so the plan held the
       weight, and with no weight write the subband stayed at its reset value.
       Coarse delays from 492 to 511 were lost.
     - serious
     - The operands used for weighting go into a delay line per subband (8-bit
       I and Q) that covers the largest loop delay, and LMS takes its operand
       from there. Every coarse delay now adapts with every loop delay, and
       the WEIGHT register can also be written.
     - bench run ``delays`` (coarse 511 with loop 31 adapting)
   * - R19
     - A one-cycle gap in ``ref_valid`` left the FIFO one word lower without
       any status, so every later sample left 4 ns sooner, which is 180
       degrees at the centre of subband 2.
     - serious
     - Once the stream has started, the write side writes a word in every
       ``ref_clk`` cycle, zero in a gap, and ``ref_gap`` records it.
     - bench run ``fifo``
   * - R20
     - At coarse plus loop delay of 511 the LMS read could meet the ring write
       of the same word in the next frame, and the plan did not order them.
     - serious for the plan
     - The LMS no longer reads the ring (R18), so the case cannot occur. The
       ring has one read and one write per frame in fixed slots.
     - bench run ``delays``
   * - R21
     - A core reset during a register read could clear the read data that the
       register port was about to capture, so ``cfg_ack`` came with cleared or
       torn data.
     - serious
     - The held read data is outside the core reset and changes only for a new
       request. A read that the core has completed may be acknowledged with its
       value from before the reset.
     - bench run ``read_reset``
   * - A1
     - If the readback bank's clock gate took the core reset, a core reset in
       the 16 to 24 ns in which the register port samples a finished read
       would reload the word while ``cfg_ack`` rises.
     - serious as stated
     - None needed. The readback word is gated by its load strobe alone, with
       no reset term (R21).
     - bench runs ``read_reset`` and ``reset_min``
   * - A2
     - With loop delay 31, a residual used one frame after it arrived would
       need an operand 32 frames back, one more than a 32-entry line holds.
     - minor as stated
     - None needed. Every residual is used exactly two frames after it
       arrives, so the lag is fixed and 32 entries cover loop delay 31.
     - bench runs ``delays`` and ``holds``
   * - A3
     - Nothing in the amended plan brought the loop-operand member that sat
       21.6 ps from its offset (run make-signoff-1) back within 20 ps.
     - minor
     - The schedule drivers are trimmed by threshold on the routed database,
       on extracted parasitics. Sizing them on global-route parasitics was
       tried and dropped, since that estimate put the macro branch 39 ps off
       where the placement estimate gave 3 ps. The clock report gives the
       worst member of each group.
     - routed clock report of run make-signoff-4: worst operand member
       9.9 ps and worst macro 8.8 ps from the table
   * - A4
     - The plan still held the weight of a subband whose coarse plus loop
       delay passed 511, and gave one ring write per frame, both obsolete once
       the LMS reads the operand line.
     - minor
     - Plan text corrected. Every coarse delay adapts at every loop delay.
     - bench run ``delays``
   * - R22
     - A register-file flop in the west drove the operand-line tap selects of
       the weight engine through a 114-load buffer, the worst setup path at
       SS in run make-signoff-1 (-23.2 ps).
     - serious
     - The weight engine keeps its own copies of loop delay, loop phase, step
       shift and rate shift, one cycle after the register file. Writes still
       take effect in the frame after they are served. The operand-line read
       stage itself stays the worst before repair (-47.1 ps at global route)
       and is open.
     - unit tests, bench and mutants, and the setup classes at global route
       of run make-signoff-2
   * - R23
     - The south ring row read out away from the band and the pair clock
       drivers stood at the channel mouths, 42 to 45 um from the north clock
       pins, which saw 100 to 110 ps of slew at TT.
     - serious
     - South row as R180 and MX, so every ring reads toward the band and every
       clock pin lies at the outer edge. Each pair's driver stands in its
       channel beside its two clock pins.
     - floorplan check; macro clock slew line of the clock report, 35.1 ps
       at TT in run make-signoff-4
   * - R24
     - The routed ECO destroyed every wire and routed the whole block again,
       which took back the setup that its repair had won.
     - serious
     - Repair that adds or moves cells runs before detailed routing with a
       margin from the measured loss. The routed ECO only swaps cells within
       their footprint and touches no wire.
     - run record eco-reroute-probe, and run make-signoff-4 (+30.3 ps SS
       setup at global route, +11.1 ps routed before the ECO)
   * - R25
     - The east column of VSS bumps landed on no VSS strap, and VSS drop
       reached 4.57% at the south-east macro.
     - serious
     - M8 and M9 offsets follow from the bump grid, and the feed-point script
       fails on a bump that lands on no strap of its rail.
     - IR check of run make-signoff-4 (VSS 2.81%, VDD 1.88%). The feed-point
       script fails on the make-signoff-1 database.
   * - R26
     - Extraction dropped the router's patches before the ECO wrote its
       database, so sign-off found 28,611 routing markers.
     - serious
     - The ECO writes its database before extraction. That was not enough:
       in run make-signoff-3 the ECO's extraction at its start had already
       dropped all 145,231 patches. The routed database is now extracted in
       a stage of its own, and the ECO stops if a patch is lost.
     - routing, drc and lvs checks of run make-signoff-4
   * - R27
     - With the south ring row mirrored in y and flush with the core edge,
       every pin of it lay halfway between two M4 tracks, and detailed
       routing stopped with DRT-0255 on six pins of ring 2.
     - serious
     - The south row stands 24 nm above the core edge, which puts its pins on
       the M4 tracks.
     - floorplan check (pins on M4 tracks), which fails on the placement of
       run make-signoff-2; detailed routing of run make-signoff-3 (0
       violations)
   * - R28
     - The ECO's hold pass took every cell of a failing path, and the path
       lists the clock tree ahead of the launching register. Ten tree
       buffers, the root among them, went from SLVT to LVT after the
       schedule trim, so insertion reached 351.9 ps and one loop operand sat
       22.3 ps from its offset (run make-signoff-3).
     - serious
     - Clock pins are left out of the ECO's swaps.
     - routed clock report of run make-signoff-4 (insertion 334.4 ps)
   * - R29
     - The four-state run of the synthesized netlist shows ``canc_data``
       unknown in 456 valid cycles. Eight ``ifft8`` flops without a reset
       form a loop in the gate mapping, and an unknown value circulates in it.
     - minor
     - Six forced start values of those flops give the same output, so it is
       four-state pessimism. The core reset now clears the butterfly lines
       and outputs (d47523b).
     - four-state check of run make-signoff-5 (0 unknown samples)
   * - R30
     - The clock tree gave each 15 um square of loop-operand registers one
       BUFx4. One square held 38, and their clock pins saw 69.4 ps at TT
       (limit 60). No threshold of that buffer meets the limit, and the ECO's
       trim kept it without a message (run make-signoff-5).
     - serious
     - A square is split into groups of at most 20 registers, each with its
       own buffer, and the ECO reports a driver that no threshold holds to
       its slew limit (564f062).
     - sign-off clock slew, run make-signoff-7 (passes)
   * - R31
     - The views check timed each output port after the previous one, so the
       reduced parasitics of a port net kept the SDC's 10 fF load and the
       check read clock-to-output up to 9 ps low. It passed the views of run
       make-signoff-4 on that account.
     - serious
     - Every output gets its load before the first timing update
       (9bc8c43). The check now fails on the views of both make-signoff-4
       and make-signoff-5, where the SS Liberty is up to 10.6 ps below the
       netlist on its SPEF, and the integration notes give that margin.
       Output buffers stand at their pins since 8a557ff.
     - views check, run make-signoff-7 (passes, 3.4 ps at worst)
   * - R32
     - The views check read each clock-to-output table at its fourth
       column, which is 11.52 fF only on a BUFx2's load axis. With BUFx4f
       output buffers it read 23.04 fF and showed the Liberty 13 ps high
       (probe on run make-signoff-7's global-route database).
     - minor
     - Each table is read at 11.52 fF on its own load axis (9ba724c).
     - views check, run make-signoff-7 (figures unchanged)
   * - R33
     - Detailed routing took a scan hop with no cell between its registers
       from +9.9 ps to -0.5 ps of FF hold, and the routed ECO, which only
       slowed cells between registers, had nothing to swap (run
       make-signoff-7).
     - serious
     - The ECO slows the launching register of such a hop by one threshold
       where its outputs keep the setup margin (e5304e4).
     - run make-signoff-8 (ECO: 14 cells slower, FF hold +5.1 ps; ``slack``
       passes)
   * - R34
     - Release 1.1 keeps +5.1 ps of FF hold, and a chip that times the block
       flat reads hold 4 to 6 ps worse. After its ECO, 306 endpoints in mode
       ``func`` were under 10 ps, 237 of them scan hops that lost up to
       12.4 ps between global routing and sign-off (run make-signoff-8).
     - serious
     - The routed ECO takes hold to 12 ps by slower twins (5f556f5), and
       global routing keeps 15 ps instead of 10 ps (d1830f6, 4,009 hold
       buffers where 10 ps took 689 on the same tree).
     - margin probes on the make-signoff-8 databases (5 endpoints under
       10 ps after the ECO, worst +5.7 ps). Not met in run make-signoff-9
       (-10.3 ps on a port path, R40). Met with the hold buffers of R40 in
       run make-signoff-11 (FF hold +12.1 ps in both modes)
   * - R35
     - The ECO's schedule trim read the same arrivals behind 4 of the 18
       loop-operand drivers at every threshold, so one group stayed 19.0 ps
       off its offset (limit 20 ps) where RVT gives 11.1 ps (run
       make-signoff-8).
     - serious
     - One timer update after each SPEF read, then every arrival again
       (f4ceb17). The routed clock report names the worst member of each
       group and the driver behind it (001c2d6).
     - margin probes (worst member 13.4 ps on the make-signoff-8 routed
       database). Run make-signoff-9 gave 19.4 ps, behind a single-load
       driver (R41). Run make-signoff-11: worst member 8.8 ps, insertion 339.7 ps
   * - R36
     - The sign-off modes time the input ports from another reference
       register than the flow constraints. At global routing of run
       make-signoff-9, ``scan_in[2]`` had +22.6 ps at FF in the flow
       constraints and +5.6 ps in mode ``func``, so a hold repair met in the
       flow constraints can leave a port path under its margin at sign-off.
     - serious
     - The ECO runs its hold passes again on the constraints of modes
       ``shift`` and ``func`` (b5a177d). Global routing still repairs in
       the flow constraints alone.
     - run make-signoff-9 (not enough: R40). The hold-buffer plan times
       each sign-off mode on its own (R40), run make-signoff-11
   * - R37
     - The SS Liberty reads ``canc_valid`` 3.4 ps below the netlist on its
       SPEF (limit 5 ps) with BUFx2 output buffers (run make-signoff-8).
     - minor
     - Outputs are buffered with BUFx4f (0f097ba).
     - views check of run make-signoff-11 (1.0 ps at worst, against 3.4 ps
       with BUFx2)
   * - R38
     - Detailed routing took 1 h 30 min to 3 h 20 min and up to 29.8 GB,
       with 21,125 markers after its first pass (run make-signoff-8).
     - minor
     - None yet. The markers follow the local cell density (82 per 10 um
       square at 0.45 to 0.55, 154 above 0.75), 63% of them on M2, with no
       hot spot at the macros or the power grid. Padding or a lower target
       density needs a detailed-routing pass to prove.
     - first-pass probe on the make-signoff-8 global-route database
   * - R39
     - The integration notes, the specification and the verification plan
       gave clock arrivals, offsets, the hold path, pin positions, routed
       sizes and scan-shift figures of run make-signoff-4 while release 1.1
       was the database of run make-signoff-8, and the README quoted the
       flow's +552.2 ps for SS setup in mode ``shift`` where sign-off gives
       +563.8 ps.
     - minor
     - Every hand-off figure now comes from the released run and names it,
       and the README table says which report gives each figure (de64342).
       The integration notes give power by group at TT.
     - figures read again from the reports of run make-signoff-8
   * - R40
     - After the ECO of run make-signoff-9, sign-off read ``scan_in[2]`` into
       the first flop of its chain at -10.3 ps of FF hold in both modes,
       where the ECO had read +3.0 ps. The ECO times SS and FF in one
       session, and the reference register of the ports, chosen when the
       constraints are read, then takes other arrivals. The path's only
       cell is the port buffer, already at RVT, so no threshold swap can
       repair it.
     - serious
     - A stage after the threshold ECO that added hold buffers on the routed
       block stopped in its second detailed routing (run make-signoff-10,
       R42). The buffers are now planned on the parasitics of a trial
       detailed routing, with each sign-off mode timed at FF in a session
       of its own, and placed before the full routing (e6bc1bb, 1b3463a,
       1cc0506): 450 buffers in front of 445 endpoints under 13 ps.
     - run make-signoff-11 (FF hold +12.1 ps in both modes, sign-off)
   * - R41
     - The worst loop-operand member of run make-signoff-9
       (``rotation_operand_correlation_q[0]``, 19.4 ps early) is the only
       load of ``operand_clock_buffer_12``, which hangs on an early tree net.
       With one light load the driver stays early at every threshold.
     - minor
     - The hold-buffer stage puts one delay buffer behind a schedule driver
       whose loads all stay more than 10 ps early with the driver at RVT,
       and hold buffers where the later clock takes an endpoint under the
       margin (e6bc1bb). The ECO's trim then set the new buffer to LVT,
       0.6 ps from the offset.
     - routed clock report of run make-signoff-11 (worst member 8.8 ps, insertion 339.7 ps)
   * - R42
     - A second detailed routing over a routed block starts from markers of
       its own. On the routed database of run make-signoff-10 with nothing
       changed, its first iteration found 632 M1 and 1,103 M2 spacing
       markers with the wire length unchanged, and the hold-buffer ECO of
       that run kept about 1,740 of them until the router stopped on
       DRT-1231.
     - serious
     - No cell is added after detailed routing. The routed ECO only swaps
       same-footprint twins, and the hold buffers go in before the full
       routing, planned on a trial routing (R40).
     - run make-signoff-11 (detailed routing 0 markers in 1 h 25 min, trial
       routing 52 min)
   * - R43
     - With ``scan_en`` held at 1, OpenSTA passes no clock through a clock
       gate whose test enable is set, so a session of mode ``shift`` leaves
       every gated register untimed, where the sign-off command times them.
       On the make-signoff-10 database such a session found 10 endpoints
       under 13 ps of FF hold, against 206 with ``scan_en`` free.
     - serious
     - The hold-buffer plan times mode ``shift`` with ``scan_en`` free, and
       counts its port paths 6 ps worse, the gap it showed to the sign-off
       command's reference register (1cc0506).
     - run make-signoff-11 (sign-off hold in mode ``shift``)
   * - P1
     - With a gate driving each macro pin alone, a script that takes a
       schedule pin's driver as the first output on its net finds the gate.
       The pair buffers would then stay SLVT and the macros come out about
       20 ps early, and the delay-buffer rule would put a BUFx2 behind the
       gate: about 120 ps at SS into 25 fF, 121 ps of slew at TT and skew
       about 135 ps beyond the offsets.
     - serious
     - The pair drivers and the feed stay the schedule drivers of the macro
       group. One lookup, ``skew_schedule_driver``, steps back through a
       clock gate, and the RVT setting, the hold-buffer plan, the ECO's trim
       and the clock report all use it, so a delay buffer can only go at a
       pair driver's output, never between a gate and its macro.
     - run make-signoff-12: 19 schedule drivers set to RVT by the hold plan,
       the pair drivers among them, no delay buffer; routed clock report
       macros -63.5 ps, worst member 5.8 ps, macro pin slew 22.5 ps at TT;
       sign-off FF hold +12.1 ps in both modes
   * - P2
     - In mode ``shift`` OpenSTA passes no clock through a gate held enabled
       by SE, so the macros behind the new gates have no clock there. The
       flow check excused only registers whose clock pin is named ``CLK``,
       and the macro's is ``clk``, so 16 macro pins read as unconstrained
       endpoints.
     - serious
     - The flow check finds the clock pin by its Liberty clock role. The
       sessions that time the macro inputs in ``shift`` are the hold-buffer
       plan, which leaves ``scan_en`` free, and sign-off.
     - flow check on the gated placement (runs/make-signoff-12.rst). The
       failing case did not appear with OpenSTA 26Q2, which lists only the
       macro address and data pins, already excused through their gated
       registers. With one macro pin left open, the check fails in modes
       flow and ``func``, and in ``shift`` only with the name rule.
   * - P3
     - The ``clock_gate`` wrapper instantiates ICGx1, which gives about
       240 ps of slew at TT into one macro pin and about 196 ps of delay at
       SS. ICGx5 meets TT but gives 85 ps at SS.
     - minor
     - The tree stage sets the macro gates to ICGx8DC, and no later stage
       sizes a clock gate.
     - routed clock report of run make-signoff-12 (macro pin slew 22.5 ps
       at TT, limit 60 ps)
   * - P4
     - The gate's clock pin stands about 110 to 135 ps before the mean at SS,
       not 60 ps, and its enable also carries the core reset net from the
       west edge.
     - minor
     - Plan and specification give the figures. Setup at the enable keeps
       about 700 ps and hold eases with the earlier clock.
     - ``make macro-gates`` on the database of run make-signoff-12: gate
       clock pins 98 to 102 ps before the mean, enable setup 255 to 334 ps
       at SS (the reset net from the west edge binds it, not 700 ps), enable
       hold 95 to 128 ps at FF
   * - P5
     - The tree stage stops with "clocked by ..., not core_clk" once a macro
       pin sits behind a gate.
     - minor
     - The tree stage takes the gates' clock pins off the tree and hangs them
       on the pair nets.
     - tree stage of run make-signoff-12 (macros -62.8 ps from the mean
       after the tree)
   * - E1
     - The routed block cannot take a small change through a second detailed
       routing without losing its timing. In run make-signoff-10 an
       incremental routing of 65 hold buffers ran over the whole die, left
       1,815 and then 1,738 markers and stopped on DRT-1231 at a flop that
       the ECO had not touched. A full reroute moves the worst SS path
       (+32.7 ps against the 30 ps floor) and FF hold (+12.1 ps against
       10 ps).
     - serious
     - Only the new and changed nets are routed, with every other net held.
       Since the fourth attempt they are routed in the ECO database itself,
       on guides that a scratch session with the held wires as special
       wires gives them, and nets without guides keep their wires in the
       router's first iteration. A full
       reroute of the ECO database would be a separate, recorded run.
     - open. On the first attempt's database (runs/eco-saturation-probes.rst)
       ``[frozen]`` counted 122 rerouted nets and the SS and FF slack stayed
       at +32.7 ps and +11.9 ps, but 57 router markers and 13 shorts against
       held wires remained. The second attempt (held patches, held wires
       across the new flops routed again, a router check against the start)
       left 49 corner-spacing markers, and a rule of double spacing did not
       converge. In run make-signoff-13 the fourth attempt's router
       stopped in its second iteration with DRT-1231 on an untouched flop,
       as in run make-signoff-10, before its router check. The full
       reroute has not been run
   * - E2
     - ``make signoff`` would not fit one session: 3 h 31 min to release
       1.3's final database, about 30 min of its sign-off, about 55 min of an
       incremental routing that stops, 1.5 h of full routing, 25 min of final
       stages and another 30 min of sign-off, about 7.5 hours.
     - serious
     - The held-nets routing takes minutes, and the sign-off of release 1.3
       runs beside the ECO stage.
     - open: no ``make signoff`` run has reached the ECO's sign-off. In
       run make-signoff-13 release 1.3 took 4 h 04 min to its final
       database and its sign-off 27 min beside the ECO. Routing in the ECO
       database takes the router over the whole die, 10 min of pin access
       and 33 min for the first iteration at 28 GB, so the ECO stage would
       take about 2.5 hours and the run about 7.5 hours from an empty build
       directory (runs/make-signoff-13.rst)
   * - E3
     - Adding cells as the patched netlist needs them cannot find the change.
       Flat synthesis names gates by a counter, so only registers match, and
       the fan-in cone of the read-data flops is the whole read multiplexer
       (about 250 cells), which breaks a cell target of twice the planned 51
       to 71 cells, and sweeping the old cone removes start cells.
     - serious
     - ``eco/saturation.tcl`` makes the change from an explicit list of 69
       cells and sweeps nothing. The equivalence check proves the list
       against the synthesized patched RTL, and the cell target (138) comes
       from the list.
     - sign-off equivalence and ``[frozen]`` of the ECO configuration on the
       first attempt's database (``--only``, runs/eco-saturation-probes.rst):
       equivalence pass, 70 cells added, none removed or moved. Not yet in a
       release run
