# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Routed layout](doc/images/routed.png)

Routed layout (run make-signoff-4; wires and filler not drawn): logic west
of centre, the eight ring macros in two rows at the east end, the weight
engine between them.

**Status: not signed off.** The figures below come from run make-signoff-4,
`make signoff` at commit e072bf7 (its pending list at fbfbef9), which
reused the floorplan to detailed-routing databases that run make-signoff-3
had built from an empty build directory at bb2334a. The sign-off command
gave SIGNOFF PASS with 27 checks passed. Three of the four checks of the
project's own pass. The four-state check fails: `canc_data` is unknown in 456
of 1,391 valid cycles, because eight `ifft8` flops without a reset form a
loop in the gate mapping. Forced start values show that the output does not
depend on them, so the miss is four-state pessimism. It stays listed in
signoff/pending until a reset there and a full run clear it. The release note
(Subband reference aligner: release 1.0) hands off this database.

## RTL freeze

The RTL was frozen at commit 6adcc7d. One change followed, for the worst
setup path of make-signoff-1: the weight engine keeps its own copies of the
per-subband settings (commit f1eb160), with writes still taking effect in
the frame after they are served. The outline is 202.608 x 157.680 um (die
area 31,947.2 um2), with a core of 198.288 x 153.360 um (30,409.4 um2), and
the limits hold it as a goal on the die area. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | +56.7 ps in func, +562.7 ps in shift (10 ns) | make-signoff-4, e072bf7 |
| hold at FF | no violation | +3.7 ps in func and in shift | make-signoff-4, e072bf7 |
| throughput | 2 cycles per input and per output sample | 2 and 2 (bench figures of `signoff`) | make-signoff-4, e072bf7 |
| size | planned 79,296 cells at TAPS 3 (ceiling 100,000) | 79,251 synthesized, 86,478 routed (taps and filler not counted) | make-signoff-4, e072bf7 |
| starting utilization | 54% | 54.0% at the floorplan, 60.9% routed | place-taps3; make-signoff-4, e072bf7 |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | place-taps3 |
| SLVT share | at most 28% of cells | 6.83% routed | make-signoff-4, e072bf7 |
| insertion delay | at most 350 ps, offsets included | 334.4 ps worst sink, routed tree | make-signoff-4, e072bf7 |
| skew beyond the offsets | at most 80 ps | 58.9 ps, routed tree | make-signoff-4, e072bf7 |
| offset realization | within 20 ps | macros -63.3 ps (table -60, worst member 8.8 ps off), loop operands -41.3 ps (table -40, worst member 9.9 ps off) | make-signoff-4, e072bf7 |
| clock slew at TT | at most 60 ps | 50.6 ps at registers, 35.1 ps at macro clock pins | make-signoff-4, e072bf7 |
| hold buffers | under 8% of std-cell area | 3.60% routed | make-signoff-4, e072bf7 |
| static IR drop | at most 3% per rail | VDD 1.88%, VSS 2.81% | make-signoff-4, e072bf7 |
| routing, DRC, LVS | no marker that a stock block lacks | 0 router markers, 0 DRC markers, LVS pass (metal and vias traced to the cell pins; the PDK has no LVS deck) | make-signoff-4, e072bf7 |
| four-state check | no unknown output after the resets | `canc_data` unknown in 456 of 1,391 valid cycles: missed (pessimism, see above) | make-signoff-4, e072bf7 |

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
  which runs in CI. Coverage: 849 of 849 lines and 255 of 256 branches.
- Run make-signoff-4: SIGNOFF PASS, with setup and hold in both modes at SS,
  TT and FF, clock slew and port skew, routing, DRC, LVS, IR drop, crossings,
  equivalence, gate-level runs and the rest passing. The routed clock
  report, the scan shift simulation through all eight chains and the check
  of the hand-off views pass.

Open:
- The four-state check (above), listed in signoff/pending.
- Hold at FF is +3.7 ps, under the ECO's 5 ps target, because the cells of
  the last path had no slower twin that kept the setup margin. A block can
  read a few ps worse in flat timing at the top.
- The operand-line read of the weight engine (tap selects, 32:1 tap
  multiplexers, subband select and loop-phase rotation in one stage) is the
  worst setup path before repair (-47.1 ps at global routing). The repair
  met its 30 ps margin there, but the stage itself has not been split.
- The worst routed setup path runs from the register file
  (`u_cfg_regs.preset_subband`) into ring 4's half-word select across the
  block. It meets timing with +56.7 ps, but no RTL change was made for it.
- The comment pass of the flow scripts up to detailed routing was taken
  back, since their content stamps would have sent the layout back to the
  floorplan. It waits for the next full run.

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
