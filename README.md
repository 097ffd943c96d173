# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Routed layout](doc/images/routed.png)

Routed layout (run full-pass, before the ECO; wires and filler not drawn):
logic west of centre, the eight ring macros in two rows at the east end, the
weight engine between them.

**Status: not signed off.** Detailed routing now finishes clean (0
violations after five iterations, 1 h 15 min on 8 threads, run full-pass).
The timing ECO on the routed database has not yet produced a database, so
`make signoff` has not run to its end. A `signoff` run on the routed
database before the ECO, with the final stage run by hand, passed 24
checks and failed slack, electrical (slew), ir, sdc and record. The sdc
miss is fixed in the configuration, and the others stand in signoff/pending
with their figures.

## RTL freeze

The RTL is frozen at commit 6adcc7d (the RTL files are unchanged since).
The outline is 202.608 x 157.680 um (die area 31,947.2 um2), with a core of
198.288 x 153.360 um (30,409.4 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | -19.2 ps routed, before the ECO (4 endpoints, TNS -60.6 ps) | full-pass |
| hold at FF | no violation | -9.5 ps in func (one scan input), -32.2 ps in shift (72 functional inputs), routed, before the ECO | full-pass |
| throughput | 2 cycles per input and per output sample | 2.000 and 2.000 (`FIGURE` lines of the workload run) | bench, commit 6adcc7d |
| size | about 50,000 placed cells (ceiling 100,000) | 76,775 placed cells at TAPS 3, over the plan | place-taps3 |
| starting utilization | 54% | 54.0% at the floorplan, 57.4% after placement, 60.8% routed | place-taps3, full-pass |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | place-taps3 |
| SLVT share | at most 28% of cells | 5.68% routed | full-pass |
| insertion delay | at most 350 ps, offsets included | 337.0 ps worst sink, routed tree | full-pass |
| skew beyond the offsets | at most 80 ps | 63.7 ps, routed tree | full-pass |
| offset realization | within 20 ps | macros -81.5 ps (table -60, worst member 33.1 ps off), loop operands -46.4 ps (table -40, worst member 20.6 ps off), routed tree before the ECO: missed | full-pass |
| hold buffers | under 8% of std-cell area | 3.78% routed | full-pass |
| static IR drop | at most 3% per rail | VDD 5.97%, VSS 5.02%: missed | full-pass |

Figures come from the runs recorded in [runs/runs.rst](runs/runs.rst). The
SRAM macro has one typical timing view, so every figure on a path through a
macro is an estimate.

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (doc/).
- Bit-accurate model, RTL of every unit at full size, unit tests, and a
  top-level testbench of 12 runs that passes bit for bit against the model.
- `signoff --only lock,design,bench,mutants,coverage`: all pass. Mutants: 30 of
  30 over all modules and 19 of 20 in control logic caught. The survivor (the
  address register of ring 5 reloaded in every cycle) showed no effect at the
  ports in any probe and is most likely equivalent (doc/verification.rst).
  Coverage: 848 of 848 lines and 257 of 258 branches.
- Detailed routing: clean after five iterations, no antenna violation.
- On the routed database before the ECO (run full-pass): lock, size,
  structure, placement, design, grid, lvs, macros, equiv, corners,
  crossings, coverage, bench, constrained, clocks, exceptions, power,
  routing and rtl pass.
- Own checks on that database: the scan shift simulation passes on every
  chain of its netlist, and the four-state check on the synthesized netlist.
  The routed clock report misses the macro offset.

Open:
- The design is about 50% larger than the planned 50,000 cells, mostly in the
  weight engine and its operand delay lines.
- The timing ECO on the routed database. Its first attempt rerouted only the
  changed nets and the router went to 1.1 million violations; the second
  stopped in legalization, because the resized schedule drivers were locked
  in place. Both faults are fixed in the script, which now routes every wire
  again and repairs hold against the shift-mode input floor, but it has not
  run through.
- Hence `make signoff` from a clean checkout with the ECO, runs/signoff.csv,
  and the sign-off figures of the final database.
- The misses in signoff/pending: setup and hold before the ECO, hold of the
  functional inputs in shift mode, slew on the scan_en tree, the macro
  offset on the routed tree, and the static IR drop (VDD 5.97%, VSS 5.02%).
  The IR drop needs work on the grid or on the feed model; neither has been
  started.
- The scan stitching does not write out the chain order that it made, so the
  scan shift simulation repeats its regrouping of the loop operand flops.

The block is one flat level, so there is no timing across a hierarchy to run.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not contain), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, case-file check, `signoff` lock, design, bench, mutants and coverage, the flow through placement, flow and floorplan checks, and `signoff --early` on the placed database |
| `make signoff` | the layout from synthesis to GDS, the hand-off views, the own checks and the complete `signoff` run, which records runs/signoff.csv |
| `make bench` | the top-level testbench on the RTL |
| `make unit` | the unit tests |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make flow-check`, `make floorplan-check` | the checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make global-route`, `make route`, `make eco`, `make eco-vt`, `make final` | scan stitching and the clock tree with the skew schedule, global routing with repair, detailed routing, the timing ECO on the routed database, the threshold swap for the last setup misses, filler and the final database |
| `make final-report`, `make routed-clock-report` | timing per mode on extracted parasitics, and the clock targets on the routed tree |
| `make gds`, `make views` | the GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, pin order) in build/views/ |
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
