Subband reference aligner: verification
=======================================

The block is verified at the top level against a bit-accurate model. The model
(``model/sra_model.py``) computes the specified arithmetic and schedule one core
frame at a time. The scenario generator (``model/scenarios.py``) drives it with
reference streams, register accesses and residuals, and writes what the
testbench needs into ``tests/cases/``. The testbench (``tb/sra_tb.sv``) then
replays the same traffic into ``sra_aligner`` under Verilator and compares every
cancellation sample and every register read with the model, bit for bit. The
numbers and rules come from the specification (Subband reference aligner:
specification) and the interface document (Subband reference aligner:
interface).


The model
---------

The model works in model frames. Model frame 0 is the first core frame in which
the FIFO delivers data, and every earlier core frame carries zero input. The
state at model frame 0 is then the state after the core reset with the setup
writes in force. Because priming always ends on an even core frame, the frame
parity of the analysis bank is the same in both numberings, so the time the
FIFO takes to prime drops out of the comparison.

In each frame the model does the following:

- It runs the analysis bank on the two FIFO words of that frame.
- It weights analysis frame ``f - 5`` with the weights and coarse delays in
  force and synthesizes block ``f - 5``.
- It makes the weight pass with the residuals that arrived two frames earlier
  and the operands of frame ``Q - 12 - L``.
- It serves at most one register access.
- It collects the residuals of the frame.

Writes served in a frame take effect from the next one, and reads return the
values in force in the serving frame. A weight write wins over the update of
the same frame. A write to ``COARSE`` or ``LOOP`` starts the delay hold of
``6 + max(L_old, L_new)`` frames after the one in which it takes effect.

The residuals come from a leakage channel emulated in the subband domain. Block
``f`` of subband ``k`` leaks as ``gain[k] * X_{f - delay[k]}[k]``, optionally
turned by a slow drift. The cancellation block is turned by the outer loop in
steps of 45 degrees and subtracted, a small pseudo-random noise is added, and
the difference is scaled down by 4 and saturated to 12 bits. The residual of
block ``f`` arrives in frame ``f + 10 + loop_delay``. Because the model
computes the residual from its own cancellation output, a correct RTL
reproduces the whole convergence, and any difference in a weight shows up in
later samples. All arithmetic is integer. The channel uses Q14 gains and drift
phasors, and the random numbers come only from ``random.random`` with fixed
seeds, so the case files are the same on every machine.


Running the bench
-----------------

``tb/run_bench.sh`` builds the bench once with Verilator (``--binary
--timing``, 3 threads) into ``build/v/bench`` and starts every run from the
repository root as ``Vsra_tb +test=NAME +period_ns=1``. Names given on the
command line select runs, and ``BENCH_BUILD`` moves the build folder.

A run passes when its last line is ``BENCH PASS`` and no line says
``BENCH FAIL``. Verilator's own report lines start with ``-`` and are ignored.
The script prints one line per run with its wall time, the figures of the
workload, and a final line ``N passed, M failed``. It exits non-zero when a
run fails.

The case files are regenerated with ``python3 model/scenarios.py`` (option
``--taps`` for the other values of ``TAPS``). ``python3 model/scenarios.py
--check`` regenerates into a temporary folder and fails if any committed file
differs. The generator also prints the residual power of every closed-loop
segment at its start and end. It refuses to write a case that breaks the rule
for STATUS and OVERRUNS reads given under Readings of the specification.


Clocks, resets and the frame grid
---------------------------------

The bench makes the three clocks with fixed phases, so every run is
deterministic. ``core_clk`` rises on every whole nanosecond, ``ref_clk`` 0.25 ns
after every fourth core edge, and ``cfg_clk`` 0.5 ns after every eighth. The fifo
run stretches and then shrinks ``ref_clk`` by the same amount to restore its
phase. The bench counts all times in core periods of ``+period_ns`` (1 ns by
default) and carries no timescale of its own, because the RTL has none and
Verilator rejects a mix.

Every run begins with all three resets, and no check is made until 20 ns after
the last one ends. The core reset is normally released 0.3 ns before a core
edge chosen so that slot 0 falls 0.5 ns before a ``cfg_clk`` edge. A request
taken at that edge is then served in slot 0 of the next frame, 7.5 cycles
later. A slot 0 that started at the second core edge after the request,
1.5 cycles later, could already serve it, which leaves 6 cycles of margin.
The reset_min run releases the core reset at every phase, and the bench
predicts the grid from the release time in that case.

The reference stream of a segment starts about 20 core cycles before an even
core frame. The read side then sees a level of 0 or 1 at the even frame before
and 4 or 5 at that frame, so the FIFO primes there whatever the exact latency
of the Gray pointer crossing is. The first ``canc_valid`` after the start marks
slot 1 of model frame 10. The bench takes the grid from it and times every
residual and register access from there. Residuals therefore start in model
frame 11, and timed register accesses start in frame 13 and lie at least 8
frames apart.

A timed access for frame ``Q`` is raised at the ``cfg_clk`` falling edge before
the rising edge ``E`` for which slot 0 of frame ``Q`` is the first slot 0 at least
3 cycles after ``E``. The bench fails the run if the previous access has not
finished by then. Accesses that follow each other at once, such as the setup
commands, are strictly back to back. The host raises the next request at the
falling edge at which it first sees ``cfg_ack`` low, so ``cfg_port`` sees it at
the rising edge right after the one at which it dropped ``cfg_ack``, while the
acknowledge of the previous access may still be high in its synchronizer.


Case files
----------

Every run has one folder in ``tests/cases/``. A segment (traffic between two
core resets) has five files named ``sN_KIND.hex``, read with ``$readmemh``. The
first line of each says that it is generated by ``model/scenarios.py``.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - bits
   * - ``info``
     - parameter
     - 0 ``TAPS``, 1 frames, 2 words, 3 residuals, 4 commands, 5 to 15 run
       parameters
   * - ``ref``
     - ``ref_clk`` cycle
     - 48 ``ref_valid``, 47:0 ``ref_data`` (random data while invalid)
   * - ``canc``
     - block
     - 97 compare, 96 ``canc_valid``, 24r+23:24r sample r
   * - ``res``
     - residual
     - 47:32 frame, 31:28 slot, 26:24 subband, 23:0 ``res_data``
   * - ``cfg``
     - command
     - 127:112 frame (``FFFF`` for setup), 111:104 operation, 103:96 address,
       95:64 data, 63:32 expected read data, 31:0 compare mask

The operations are read, write, cfg reset with a read in flight, and ref
reset. Setup commands run back to back before the stream starts, and the others
run in their frame. A block with its compare bit clear is not compared. This
happens only around the ref reset of resets_alone, where the generator runs
the model for both plausible stop frames of the read side and leaves out the
blocks and reads that differ.


Checks made in every run
------------------------

- Every cancellation sample of every compared block is checked, and so is
  ``canc_valid`` in slots 1, 3, 5 and 7.
- ``canc_valid`` is low in the even slots and equal in the four odd slots of
  a frame.
- ``canc_data`` is zero whenever ``canc_valid`` is low.
- ``canc_valid`` is low from a core reset until the first block of the next
  segment, and while the bench knows the FIFO is empty.
- ``cfg_ack`` does not rise while ``cfg_req`` is low or fall while ``cfg_req``
  is high, and ``cfg_rdata`` holds while ``cfg_ack`` is high. The last two
  checks are waived for 16 ``cfg_clk`` cycles after a reset.
- ``cfg_ack`` does not rise from the fourth ``cfg_clk`` edge of a cfg reset or
  the fifth of a core reset, and ``cfg_ack`` and ``cfg_rdata`` read zero from
  the fourth edge of a cfg reset. The first edges are allowed for an
  acknowledge already in the synchronizers.
- ``cfg_rdata`` is zero after a write, every read matches the model, and every
  access is acknowledged within 400 ``cfg_clk`` cycles.
- ``ID`` is read at the start of the run, and its ``TAPS`` field must equal
  the ``TAPS`` of the case files.
- A watchdog ends the run with ``BENCH FAIL`` if it is still busy at its
  limit.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives
     - checks and coverage
   * - ``workload``
     - 1200 frames of noise plus three tones, all eight subbands adapting in
       closed loop with coarse delays 0 to 40 and loop delays 0 to 12, the
       residuals of each frame in a random slot order
     - all samples, a WEIGHT or RATE read every 14 frames, STATUS at the end.
       Prints ``FIGURE cycles_per_input`` and ``cycles_per_output`` over blocks
       100 to 1199 (finding R1), and gives the activity for the power
       analysis
   * - ``resets_alone``
     - closed loop, then a cfg reset with a read in flight, a ref reset in
       mid-traffic with the stream restarted 12 frames later, then a core
       reset with residuals and a request during it
     - access after each reset served, STATUS after the ref reset (underflow,
       not primed), weights and configuration kept through the cfg and ref
       resets (samples compared after the restart), request during the core
       reset acknowledged only after it with the reset value, registers,
       OVERRUNS and STATUS cleared by the core reset
   * - ``reset_min``
     - resets at 40, 20 and 40 ns from power-up, a cfg reset stepped through
       72 ns of a read, a ref reset stepped over 16 positions 5 ns apart, a
       core reset stepped through 64 ns of a read, all three together at 8
       positions
     - data path untouched by the cfg reset (1900 frames compared), first
       access after it served, fifo_underflow and a clean restart after each
       ref reset, the read in flight answered with the old or the reset
       value, and after each core reset the reset values and a fresh segment
       with a coarse delay of 300 (ring counts cleared)
   * - ``registers``
     - every register written with random data and read back, unused
       addresses, writes to read-only registers, back-to-back requests, then
       timed overruns, a ref_valid gap, a saturating update, and 9400 frames
       of overruns. In every subband STEP is written first, then every other
       address of the subband with different STEP fields
     - field masks, STEP unchanged by the writes to the other addresses of
       its subband, W1C of each sticky bit, W1C in the frame in which
       res_overrun recurs, OVERRUNS count, clear and saturation at 65535
   * - ``fifo``
     - gaps of 3 words and 1 word in ``ref_valid``, then ``ref_clk`` at 4.2 ns
       and 3.8 ns for 160 cycles each
     - zero samples at unchanged latency and ref_gap, then fifo_underflow,
       priming again on an even frame, fifo_overflow without a gap in the
       output
   * - ``residuals``
     - closed loop with slot orders that put every subband in every slot,
       junk residuals before or after the real one, subband 4 frozen from
       frame 151 to 200, enable clear from frame 251 to 290
     - overrun counts and STATUS, no update while frozen or disabled while
       residuals are still counted, weight reads (finding R1)
   * - ``delays``
     - coarse delays 0, 1, 2, 255, 256, 510, 511, 511 with loop delays 0, 31,
       5, 3, 7, 2, 31, 0 for 1150 frames, then coarse 255 to 300 in subband 3
       and loop delay 5 to 9 in subband 2 in mid-traffic
     - adaptation at the longest delays, the delay hold after each change,
       every ring wrapped twice (findings R2, R8, R10)
   * - ``drift``
     - leakage phase drifting at -590 to 550 Hz in six subbands, rate_shift 7.
       After a core reset, 2600 frames of slow tracking in all eight
       subbands from weights preset 10% and about 9 degrees off, with
       step_shift 13 to 18, rate_shift 4 and drifts of -550 to 500 Hz
     - phase rates and weights through RATE and WEIGHT reads (finding R3).
       The small steps and the rotation term reach the low guard bits of
       every weight, so an error there shows in later samples
   * - ``tone``
     - tone of amplitude 1000 at the centre of subband 2, unit weights preset
       through WEIGHT, coarse delay 0
     - output equal to the input delayed by ``8 * TAPS - 4`` samples, which
       the generator checks and the bench compares bit for bit (finding R4)
   * - ``loop_phase``
     - outer loop turning subbands 1 to 7 by 180, 90, 135, 225, 270, 45 and
       315 degrees, each with the matching loop_phase, except subband 1,
       which has loop_phase 0 first and then, after a core reset,
       loop_phase 4
     - subband 1 fails to converge and saturates, then converges, both
       compared bit for bit. The generator checks that subbands 2 to 7
       converge in both segments, so every loop phase from 0 to 7 drives a
       compared update. Odd loop phases exercise the rounded turn
   * - ``read_reset``
     - a read acknowledged and then hit at once by a core reset, a request
       raised during the reset, residuals during it
     - the acknowledged data are the value before the reset, the request is
       served after the reset with the reset value, and residuals during the
       reset are not counted
   * - ``holds``
     - 4200 frames in closed loop with a noisy channel and operands of about
       -75 to 75 in I and Q. Every 129 frames the loop delay of each subband
       moves on by 13 (so each subband meets all 32 values, growing and
       shrinking) and then each coarse delay changes. Subband 5 makes every change among
       coarse delays 0, 1 and 2 in frames of both parities, then long jumps.
       At the end a second write lands inside a running hold, once ending
       before it and once after it
     - 502 writes to COARSE or LOOP with holds of 7 to 46 frames, and
       residuals in every frame around the end of each hold. The generator
       checks that the first update after every hold moves ``w16``, and the
       bench compares every sample, so an update one frame early or late
       shows


Release 1.4: the SATURATION register
------------------------------------

The committed RTL, model, testbench and case files are those of release 1.3,
and the bench above runs on them unchanged. The change of release 1.4 is the
patch ``eco/saturation.patch``, which ``make eco-saturation-copy`` applies to
a copy in ``build/eco_saturation/``. It changes ``weight_engine``,
``cfg_regs`` and the top, the model, the scenario generator, the bench, the
unit tests, and adds two case segments. The copy's ``design.json`` names the
copy's files and passes ``+cases=build/eco_saturation/tests/cases`` to every
run, since the bench runs from the repository root. Without that plusarg the
bench reads ``tests/cases``.

The model sets bit ``k`` of ``SATURATION`` at the same point as
``weight_saturated``, for updates of subband ``k``, and the generator checks
that each planned saturation lands in the planned frame and gives the planned
read. To saturate one subband at a time, a subband's weight is preset at a
limit with ``step_shift`` 0 and its residual is aimed along its own operand,
and one subband instead has its phase rate pushed until it clips. The
generator refuses a ``SATURATION`` read within two frames of an event and a
clear within two frames after an event of its bits, a window that the crossing
of the register port leaves open. The new steps go into two existing runs, so
the bench keeps twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - drives (after the steps of release 1.3)
     - checks
   * - ``registers``
     - a read of ``SATURATION`` after the saturating update of the first
       segment, then a core reset and segment ``s1``: each subband saturated
       alone (subband 6 through its phase rate), all eight in one frame, a
       partial clear with junk in bits 31:8, a ``STATUS`` clear, and a clear
       of every bit in the frame in which subbands 0, 3 and 7 saturate again
     - each bit alone (0x01 to 0x80), 0xFF with ``weight_saturated`` set,
       unused addresses 0x05, 0x06, 0x0C, 0x14 and 0x84 at zero while
       ``SATURATION`` is 0xFF, 0xB9 after the partial clear and after the
       ``STATUS`` clear, 0x89 after the clear in the event frame, and
       ``STATUS`` bit 4 against the events at every read of both
   * - ``resets_alone``
     - segment ``s2``: saturations, a cfg reset with a ``SATURATION`` read in
       flight, more saturations, then a core reset in mid-traffic with
       saturating residuals up to the release and a ``SATURATION`` request
       raised in the first core cycle after it
     - 0x26 kept through the cfg reset, 0xA7 before the core reset, zero
       after it, although the port's held read data still show 0xA7

Every read is compared bit for bit with the model under a full mask, so bits
31:8 must read zero. On the RTL of release 1.3 the patched bench failed 2 of
its 12 runs with 16 errors, every one a ``SATURATION`` read that returned
zero (13 in ``registers``, 3 in ``resets_alone``). The reads after the core
reset expect zero and pass on that RTL too. With the core reset taken out of
a scratch copy of the bench, they failed with ``SATURATION`` at 0xFF. On
the patched RTL all 12 runs pass, in about 3 s together.

The unit tests of the copy (``make eco-saturation-unit``, which CI runs)
check the two changed units. The weight engine's test compares
``saturated_subband`` with its reference model in every cycle in which
``saturated_event`` is due, in two new tests where only the weight or only
the phase rate saturates in every subband (410 and 169 checks of the
subband), and in the older tests with saturating updates. The test of the
register file drives ``saturated_event`` and ``saturated_subband`` from its
script and checks each bit alone, all bits, the other addresses, partial
clears, a clear in the cycle of a recurring event for every subband, and
five core resets in the middle of events, with events during the reset (lost),
an event in the first cycle after it (kept) and an access to 0x04 issued
during it, which must be served exactly 8 cycles after the reset. A request
cannot be served in the first cycle after the core reset, because the
request synchronizer is reset with the core. ``run_weight.sh --mutate`` and
``run_front.sh --mutate`` run the tests against wrong reference models: the
two new weight tests and 13 wrong register models each fail, each in its own
section.

The bench, gate-level runs, coverage and mutants of the patched RTL are run by
the sign-off command with the ECO's configuration
(``signoff/sra_aligner_saturation.toml``). CI runs its lock, design and bench
checks. Coverage, mutants and the gate-level runs on the ECO netlist are
part of ``make signoff``. ``signoff run --only coverage,mutants`` of that
configuration on the copy gave 870 of 870 lines and 265 of 266 branches
(the uncovered one is the same ``else`` of ``weight_engine`` as in release
1.3), 30 of 30 mutants over all modules and 19 of 20 in control logic
caught, with one more in each proved equivalent. The survivor is the ring 5
address gate of release 1.3, whose equivalence ``make ring-address-gate``
proves. No mutant of this draw falls on the new lines. The gate-level runs
of the patched bench on the ECO netlist have not been run yet, since no
``make signoff`` run has reached the ECO's sign-off.


Readings of the specification
-----------------------------

Where the documents leave a choice open, the bench and the model take the
reading below, and the scenarios avoid the cases that the reading cannot
settle.

- A FIFO word written while ``ref_valid`` was low is still taken from the FIFO,
  so its block keeps ``canc_valid`` high and carries the zero samples.
- A frame in which the read side delivers only its first word is computed with
  zeros in place of the second. The ref reset of resets_alone covers both
  reset crossings (through the ref domain, or straight from the pin) by
  leaving out what differs between them.
- Enable, freeze and rate_shift are taken from the frame of the update, and
  step_shift, loop_phase and loop_delay from the frame before it, in which the
  correlation is formed. The residuals run changes a step size while residuals
  flow, and fails if the model takes it from the frame of the update. A
  loop_phase change always comes with a delay hold, so no run can tell the two
  readings apart for it.
- Any write to ``COARSE`` or ``LOOP`` starts the delay hold. Mid-traffic writes
  always change the delay, so the reading that only a changed value starts it
  gives the same result.
- Each write holds its own ``7 + max(L_old, L_new)`` frames. A second write
  inside a running hold can only extend it, and the hold ends at the later of
  the two ends.
- The host may raise a request at the ``cfg_clk`` falling edge at which it
  first sees ``cfg_ack`` low, and the block must then wait for its own
  acknowledge to fall before it serves the request.
- ``weight_saturated`` is set when an update clips the weight or the phase
  rate.
- The model takes every sticky bit and overrun in the frame of its event, not
  at the core edge at which the register takes it (interface document, section
  When requests meet). No STATUS or OVERRUNS read therefore lies within two
  frames of its event, and OVERRUNS is never written in a frame with an
  overrun.
- A read served just before a core reset may be acknowledged with the old value
  or served again after the reset, so reset_min accepts either.


Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over all
twelve runs together::

    signoff run signoff/sra_aligner.toml --only coverage

The pass mark is 90% for both. A branch counts both arms of every ``if`` and
``?:`` and each case item. Points in constant functions and in code that constants
switch off (26 of them) are not counted. With the runs listed above, on the
RTL of d47523b and again on that of release 1.3 (ab72adf), the figures are:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
   * - lines
     - 854 of 854
     - 100%
   * - branches
     - 258 of 259
     - 99.6%

Most points are reached by several runs. A few are reached by one run only.
The saturation and the clear of ``OVERRUNS`` and the reads of unused
addresses come from registers, and the read of the FIFO at overflow comes
from fifo. The bench is at the sign-off tool's limit of twelve runs, so new
stimulus has to extend an existing run.

The missed branch is the implicit else after ``else if (slot == 3'd7)`` in
the delay-hold counter of ``weight_engine``. That bank is clocked through a
clock gate that opens only in slots 0, 1 and 7 or in reset, so the else arm can
be reached only with the gate forced open by ``scan_en``, which is 0 in
functional use.

Note that a covered line is not always a checked one. The three-quarter turn
of the correlation (loop_phase 6 and 7) used to be reached only in the
registers run, where random LOOP writes land while the update is disabled,
so no output depended on it. A copy of the RTL with the signs of that turn
swapped passed all twelve runs. Once the loop_phase run used every loop
phase, the same copy failed it at block 17 of its first segment.


Mutation testing
----------------

``make function`` draws the sign-off tool's mutants and runs every run on
each. At commit ffe218a 30 of 30 mutants over all modules and 19 of 20 in
control logic were caught. The survivor enables the clock gate of the address
and select registers of ring 5 (``address``, ``pick``) in every cycle instead
of only in its write-load and set-up cycles. Coarse delay changes among 0, 1
and 2 at both frame parities, changes while the ring is still unwritten, and
core resets at every phase were tried against it, and none shows a difference
at the ports. The same draw gives the same figures and the same survivor with
the loop_phase run that uses every loop phase.

On the RTL of release 1.3 (ab72adf, with the macro clock gates) the same
draw caught 30 of 30 mutants over all modules and 20 of 20 in control
logic, with one more in each set proved equivalent by the command. The
command now sets the ring 5 survivor aside by its rule for a RAM's idle
pins (mutant 93) and draws another in its place.

The survivor is equivalent in functional operation, and ``make
ring-address-gate`` proves it. The extra loads change the macro address only in
cycles in which the macro is not enabled. At the end of slot 4 the select is
reloaded with the value it took at the end of slot 3, because the frame count
and the coarse delay change only at the edge that ends slot 7, and ring 5 is
read in slot 5. Its ``ring_sample`` output does differ in the other slots,
where the weight engine ignores it, so only a unit test that checks those slots
could catch the mutant. Ring 4 differs here. It sets up its read in slot 7 of
the frame before, so the same mutation there would reload the select after the
frame count has moved on.

The proof (``tests/formal/ring_address_gate``) runs ``ring_bank`` against a
copy with the mutation. Both share the real slot counter, register file and
ring visits of the weight engine, and their other inputs are free. Every cycle
in which the weight engine takes a ring, its samples must agree, and so must
every macro input while the macro is enabled. The macros are empty boxes that
return the same free read data to both copies, which is sound because their
inputs are shown to agree. The core reset is held for the first two clock
edges. The scan enable is held low, because the RTL has no scan path. With it
free, PDR finds a counterexample in which a ``scan_en`` pulse opens the gate of
the coarse delay register between the set-up and the arrival slot. The proof is
a k-induction over 12 half-cycles in sby with Yices and takes about 10 s.

``tests/formal/ring_address_gate/run.sh OUT CHANGE DEPTH`` reruns the check on
other changes, and it fails on two that can be seen. With ``setup-skipped``
(the ring 5 gate open in every cycle except the set-up slot) the macro
addresses differ at step 11. With ``ring4-gate`` (the survivor's change on ring
4) the select of ring 4 differs in the slot before the ring is taken, at step
69, so this one needs a depth of 80. An undecided induction counts as a
failure.


Ring macro clocks
-----------------

The top-level bench cannot see whether a macro took a clock edge that it did
not need, because the macro keeps its read data either way. The unit test of
the ring bank (``tests/unit/ring_bank_tb.sv``, run by ``make unit``) therefore
watches the clock pin of every macro behind its gate. Outside reset the
macro clock must rise at a core edge exactly when ``ce_in`` was 1 before that
edge, once and never between edges. In reset it may rise at every edge, but
only the first edge of a reset may find ``ce_in`` at 1, since the chip
enable still holds the access set up in the cycle before. Counted in the
frame pair of the cycle that sets it up, every ring has exactly 3 accesses
in every 16 cycles. The vectors hold a 3-cycle core reset after 1,250 frames
of traffic, and an access set up in the first cycle after its release.

On the RTL of release 1.3 the test checked 124,848 macro edges, 15,599 out of
reset and 7 in reset per ring, and 974 frame-pair windows per ring, all with
3 accesses. Four altered copies of the ring bank failed it: the gate of ring
3 always enabled (12,675 edge errors, which the data checks alone do not
see), the gates held open one cycle after the reset, the gate enabled one
cycle early, and the chip enable not cleared in reset.


Gate-level checks of our own
----------------------------

The sign-off tool runs the bench on the netlists. Two short gate-level runs
cover what it does not.

``make fourstate`` runs the synthesized netlist in Icarus Verilog with every
flop starting at X and checks that no control output is unknown once the
three resets have acted (findings R5 and R7). It also checks ``canc_data``
in every cycle in which ``canc_valid`` is high. ``make fourstate-selftest``
must fail on three bad netlists.

``make eco-saturation-fourstate`` runs the same check on the final netlist
of the ECO, with ``FOURSTATE_STITCHED=1``. In a netlist with stitched chains
each ``scan_out`` is the ``QN`` of the last flop of its chain, a data flop
that no reset clears, so that mode leaves ``scan_out`` out of the judged
outputs (the synthesized netlist ties it low). On the final netlist of
release 1.3, the check without that mode failed on ``scan_out[5]`` alone, for
its first 10 cycles after 40 ns, and the ECO's netlist gave the same. In that
mode the ECO's netlist passes with no unknown sample in 1,391 valid cycles,
and without the core reset pin (``+no_core_reset``) it fails with 6,643
unknown samples.

The check failed in runs make-signoff-3 and make-signoff-4. From 219 ns
``canc_data`` was unknown in 456 of 1,391 valid cycles, because the gate
mapping closed the sign bits of the second ``ifft8`` butterfly stage, which
had no reset, into a loop. Forced start values on those flops gave the same
output, so the miss was four-state pessimism. The core reset now clears the
butterfly lines and outputs (d47523b), and in run make-signoff-5 the check
passes with no unknown sample in 1,391 valid cycles.

``make scan-shift`` shifts data through the eight scan chains of the
gate-level netlist in Icarus Verilog, with ``scan_en`` at 1 and every clock at
10 ns. It reads the hand-off netlist ``build/views/sra_aligner.v`` and the
chain order that the stitching wrote, ``build/layout/scan_order.txt``, or the
files named by ``SCAN_NETLIST`` and ``SCAN_ORDER``. A trace of the netlist
from each ``scan_out`` back to ``scan_in`` must match the order file flop by
flop, including the clock of each flop. Over four parallel runs, each chain
gets a random pattern 64 bits longer than itself once, all ones once and all
zeros twice. Every output bit after the fill must be the input delayed by the
chain length, inverted for an odd length, and never X or Z. Each clock skips one pulse at a different interval, so a chain
on the wrong clock loses step. ``make scan-shift-selftest`` must fail on a
skipped link, a tied scan input, order files one flop short, with a chain on
the wrong clock, with two flops swapped, without a chain, with an unreadable
line or missing, and a missing netlist.

The figures below are from the final netlist of run make-signoff-12, with
the order file of its stitching. The trace found the 14,709 scan flops of
the netlist in the order of the file, and all 14,833 SE pins of flops and
clock gates (the eight macro gates among them) driven by ``scan_en``. Every
chain passed in all four runs with no mismatch and no unknown bit. Three
runs ended at 47,510 ns of simulated time, and the one that gave chains 6
and 7 their random pattern at 46,860 ns.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - clock
     - core
     - core
     - core
     - core
     - core
     - core
     - ref
     - cfg
   * - flops
     - 2305
     - 2305
     - 2305
     - 2305
     - 2305
     - 2305
     - 798
     - 81
   * - bits compared
     - 9284
     - 9284
     - 9284
     - 9284
     - 9284
     - 9284
     - 3256
     - 388

The check has known weaknesses. The all-ones and all-zeros patterns cannot
measure the length of a chain, so only the random run does, and it alone
checks the clock of each chain. Two swapped flops keep the length of every
chain, and only the trace against the order file catches them. If the order
file is deleted while the stitched database is kept, the stage is not run
again and the simulation fails for the missing file.
