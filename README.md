# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Routed layout](doc/images/routed.png)

Routed layout (run make-signoff-4, release 1.0; wires and filler not drawn): logic west
of centre, the eight ring macros in two rows at the east end, the weight
engine between them.

**Status: not signed off.** Run make-signoff-4 (`make signoff` at e072bf7,
its pending list at fbfbef9) is the database of release 1.0. The latest full
run, make-signoff-7 (`make signoff` at 675168a from an empty build
directory), passes every sign-off check but one and all four of the
project's own checks. It misses FF hold by 0.5 ps on one scan hop (a
register's output wired straight to the next register's scan input), which
the routed ECO could not slow down. The ECO now slows the launching
register of such a hop (e5304e4). On that run's routed database the ECO
stage then ends at FF hold +5.1 ps with SS setup unchanged, but the stages
after it and sign-off have not run on that fix. The miss stands in
signoff/pending.

## RTL freeze

The RTL was frozen at commit 6adcc7d. Two changes followed. For the worst
setup path of make-signoff-1 the weight engine keeps its own copies of the
per-subband settings (commit f1eb160), with writes still taking effect in
the frame after they are served. For the four-state miss of make-signoff-3
and make-signoff-4 the core reset clears the inverse FFT's butterfly lines
(commit d47523b), which changes no output. The outline is 202.608 x 157.680 um (die
area 31,947.2 um2), with a core of 198.288 x 153.360 um (30,409.4 um2), and
the limits hold it as a goal on the die area. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

| target | limit | make-signoff-4, e072bf7 (release 1.0) | make-signoff-7, 675168a |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | +56.7 ps in func, +562.7 ps in shift (10 ns) | +51.0 ps in func, +552.2 ps in shift |
| hold at FF | no violation | +3.7 ps in func and in shift | -0.5 ps in func and in shift, one scan hop: missed |
| throughput | 2 cycles per input and per output sample | 2 and 2 (bench figures of `signoff`) | 2 and 2 |
| size | planned 79,296 cells at TAPS 3 (ceiling 100,000) | 79,251 synthesized, 86,478 routed (taps and filler not counted) | 79,296 synthesized, 87,496 routed |
| starting utilization | 54% | 54.0% at the floorplan (place-taps3), 60.9% routed | 61.1% routed |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 (place-taps3) | same outline |
| SLVT share | at most 28% of cells | 6.83% routed | 6.48% routed |
| insertion delay | at most 350 ps, offsets included | 334.4 ps worst sink, routed tree | 342.1 ps |
| skew beyond the offsets | at most 80 ps | 58.9 ps, routed tree | 67.6 ps |
| offset realization | within 20 ps | macros -63.3 ps (table -60, worst member 8.8 ps off), loop operands -41.3 ps (table -40, worst member 9.9 ps off) | macros -60.3 ps (worst member 2.9 ps), loop operands -39.6 ps (worst member 19.0 ps) |
| clock slew at TT | at most 60 ps | 50.6 ps at registers, 35.1 ps at macro clock pins | passes in sign-off (registers); 35.4 ps at macro clock pins |
| hold buffers | under 8% of std-cell area | 3.60% routed | 4.13% routed |
| static IR drop | at most 3% per rail | VDD 1.88%, VSS 2.81% | VDD 1.83%, VSS 2.79% |
| routing, DRC, LVS | no marker that a stock block lacks | 0 router markers, 0 DRC markers, LVS pass (metal and vias traced to the cell pins; the PDK has no LVS deck) | the same |
| four-state check | no unknown output after the resets | `canc_data` unknown in 456 of 1,391 valid cycles: missed | 0 unknown samples in 1,391 valid cycles |
| hand-off views | Liberty within 5 ps of the netlist on its SPEF | `cfg_ack` 8.9 ps low (check of 9bc8c43): missed | `canc_valid` 3.4 ps low, within the limit |

Figures come from the runs recorded in [runs/runs.rst](runs/runs.rst). The
SRAM macro has one typical timing view, so every figure on a path through a
macro is an estimate.

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (doc/).
- Bit-accurate model, RTL of every unit at full size, unit tests, and a
  top-level testbench of 12 runs that passes bit for bit against the model.
- Mutants: 30 of 30 over all modules and 20 of 20 in control logic caught.
  The former survivor (ring 5's address gate enabled in every cycle) is
  proved equivalent in functional operation by `make ring-address-gate`,
  which runs in CI. Coverage: 854 of 854 lines and 258 of 259 branches
  (RTL of d47523b).
- The four-state check passes on the netlist of d47523b (runs
  make-signoff-5 and make-signoff-7).
- Runs make-signoff-4, make-signoff-5 and make-signoff-7 (apart from the
  FF hold miss listed below): setup and hold in both modes at
  SS, TT and FF, port skew, routing, DRC, LVS, IR drop, crossings,
  equivalence, gate-level runs, the routed clock report and the scan shift
  simulation through all eight chains pass.

Open:
- Hold at FF in run make-signoff-7: -0.5 ps on one scan hop, listed in
  signoff/pending. The ECO fix (e5304e4) gives +5.1 ps on that run's routed
  database and waits for a full run.
- The views check passed in make-signoff-7 with 1.6 ps of margin on
  `canc_valid`. The model leaves out the wire and pin inside the block
  behind each output buffer (about 1.5 fF). BUFx4f output buffers brought
  the gap to 1.9 ps at most at global routing, but they have not had a full
  run and are not on main. The integration notes give the margin to add.
- The operand-line read of the weight engine (tap selects, 32:1 tap
  multiplexers, subband select and loop-phase rotation in one stage) is the
  worst setup path before repair at global routing. The repair meets its
  30 ps margin there, but the stage itself has not been split.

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
- doc/release.rst: release 1.0, its verdict, hand-off files and open items.
- runs/: the table of runs and a record of each.
