# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Routed layout](doc/images/routed.png)

Routed layout (run make-signoff-1; wires and filler not drawn): logic west
of centre, the eight ring macros in two rows at the east end, the weight
engine between them.

**Status: not signed off.** The last complete `make signoff` from a clean
checkout (run make-signoff-1, commit 85461d4) gave SIGNOFF FAIL with 21
checks passed. Its misses stand in signoff/pending with their figures, and
each has a fix committed since. The second run (make-signoff-2) reached
+30.1 ps of SS setup at global routing and stopped in detailed routing,
because the mirrored south ring row had its pins between M4 tracks. The
fix for that is committed, and no run has yet taken the fixes through
sign-off.

## RTL freeze

The RTL was frozen at commit 6adcc7d. One change followed, for the worst
setup path of make-signoff-1: the weight engine keeps its own copies of the
per-subband settings (commit f1eb160), with writes still taking effect in
the frame after they are served. The outline is 202.608 x 157.680 um (die
area 31,947.2 um2), with a core of 198.288 x 153.360 um (30,409.4 um2), and
the limits hold it as a goal on the die area. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | -23.2 ps in func (2 endpoints, TNS -31.3 ps): missed | make-signoff-1 |
| hold at FF | no violation | +4.2 ps in func and in shift | make-signoff-1 |
| throughput | 2 cycles per input and per output sample | 2 and 2 (bench figures of `signoff`) | make-signoff-1 |
| size | planned 79,296 cells at TAPS 3 (ceiling 100,000) | 79,296 synthesized, 86,991 routed (filler not counted) | trial-taps3, make-signoff-1 |
| starting utilization | 54% | 54.0% at the floorplan, 60.9% routed | place-taps3, make-signoff-1 |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | place-taps3 |
| SLVT share | at most 28% of cells | 5.69% routed | make-signoff-1 |
| insertion delay | at most 350 ps, offsets included | 337.2 ps worst sink, routed tree | make-signoff-1 |
| skew beyond the offsets | at most 80 ps | 57.0 ps, routed tree | make-signoff-1 |
| offset realization | within 20 ps | macros -62.3 ps (table -60, worst member 7.6 ps off), loop operands -45.7 ps (table -40, worst member 21.6 ps off): missed by one group | make-signoff-1 |
| hold buffers | under 8% of std-cell area | 3.94% routed | make-signoff-1 |
| static IR drop | at most 3% per rail | VDD 1.87%, VSS 4.57%: missed on VSS | make-signoff-1 |

Figures come from the runs recorded in [runs/runs.rst](runs/runs.rst). The
SRAM macro has one typical timing view, so every figure on a path through a
macro is an estimate.

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (doc/).
- Bit-accurate model, RTL of every unit at full size, unit tests, and a
  top-level testbench of 12 runs that passes bit for bit against the model.
- `signoff --only lock,design,bench,mutants,coverage`: all pass on the RTL
  with the settings copies. Mutants: 30 of 30 over all modules and 20 of 20
  in control logic caught. The former survivor (ring 5's address gate
  enabled in every cycle) is proved equivalent in functional operation by
  `make ring-address-gate`, which runs in CI. Coverage: 849 of 849 lines and
  255 of 256 branches.
- In run make-signoff-1: lock, size, structure, placement, bench, design,
  equiv, coverage, crossings, grid, macros, parasitics, corners, power,
  gatesim, rtl, exceptions, constrained, sdc, mutants and goals pass, and so
  do hold in both modes, slew and capacitance, port skew and VDD drop. The
  scan shift simulation and the four-state check pass.
- Committed since, each checked on the databases of make-signoff-1 or a
  trial: the south ring row as R180 and MX with its pins on the M4 tracks
  and the pair clock drivers beside the clock pins (macro clock slew at TT
  from 156.7 to 30.6 ps on the tree estimate, run floorplan-probe); M8 and
  M9 straps from the bump grid (VSS 2.51% estimated, run grid-probe); the
  GDS keeps the 12 wire ends it had cut (run gds-shapes); repair that adds
  cells before detailed routing and a routed ECO of threshold swaps only
  (run eco-reroute-probe); the scan order written by the stitching; the
  hand-off views with TT, the shift SDC and the scan order, and their own
  check (`make views-check`).

Open:
- Every miss in signoff/pending, until a `make signoff` runs the fixes
  through sign-off.
- The operand-line read of the weight engine (tap selects, 32:1 tap
  multiplexers, subband select and loop-phase rotation in one stage) is the
  worst setup path before repair (-47.1 ps at global routing in
  make-signoff-2). The repair met its 30 ps margin there, but the stage
  itself has not been split.
- The two register-file paths from the pending coarse delay into ring 0's
  half-word select cross the block (+3.9 ps in run floorplan-probe without a
  margin); no RTL change was made for them.
- The views check compares two cfg_clk output arcs within 4.2 ps of its
  5 ps limit, and has not run on a database of the current floorplan.

The block is one flat level, so there is no timing across a hierarchy to run.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not contain), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys
with Yices, Verilator, Icarus Verilog, KLayout's Python module and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, case-file check, the proof of the ring 5 address-gate mutant, `signoff` lock, design, bench, mutants and coverage, the flow through placement, flow and floorplan checks, and `signoff --early` on the placed database |
| `make signoff` | the layout from synthesis to GDS, the hand-off views, the own checks and the complete `signoff` run, which records runs/signoff.csv |
| `make bench` | the top-level testbench on the RTL |
| `make unit` | the unit tests |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make flow-check`, `make floorplan-check` | the checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | scan stitching and the clock tree with the skew schedule, global routing with every repair that adds or moves cells, detailed routing, the routed ECO of same-footprint threshold swaps, filler and the final database |
| `make final-report`, `make routed-clock-report` | timing per mode on extracted parasitics, and the clock targets on the routed tree |
| `make gds`, `make views`, `make views-check` | the GDS, the hand-off views (LEF, Liberty and SPEF for SS, TT and FF, netlists, SDC for func and shift, scan order, pin order) in build/views/, and the check that they agree with each other and the database |
| `make ring-address-gate` | the formal proof that the surviving mutant is equivalent |
| `make scan-shift`, `make fourstate` | the own gate-level checks (each with a `-selftest` target that must fail on bad inputs) |

`build/` holds every result and can be a link to a cache folder. Each flow stage
reruns only when the content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the skew
  schedule.
- doc/interface.rst: ports, registers and what happens when requests meet.
- doc/integration.rst: outline, pins, hand-off views, clocks, scan and power
  for chip integration.
- doc/design_review.rst: the review table.
- doc/verification.rst: the testbench runs, coverage, mutants and the own
  gate-level checks.
- runs/: the table of runs and a record of each.
