# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Placed layout at TAPS 3](doc/images/placed.png)

Placed layout (run place-taps3): logic west of centre, the eight ring macros in
two rows at the east end, the weight engine between them.

**Status: not signed off.** The design is placed, and a first pass has built the
scan chains and the clock tree with the skew schedule and routed it globally.
Detailed routing, GDS and the full sign-off have not been run yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | +9 ps after placement (ideal clocks); +1.1 ps after the tree; -91 ps at global route, not yet repaired | place-taps3, cts-groute |
| hold at FF | no violation | +3.5 ps at global route, after hold repair | cts-groute |
| throughput | 2 cycles per input and per output sample | 2.000 and 2.000 (`FIGURE` lines of the workload run) | bench, commit 6adcc7d |
| size | about 50,000 placed cells (ceiling 100,000) | 76,775 placed cells at TAPS 3, over the plan | place-taps3 |
| starting utilization | 54% | 54.0% at the floorplan, 57.4% after placement | place-taps3 |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | place-taps3 |
| SLVT share | at most 28% of cells | 5.68% after the tree | cts-groute |
| insertion delay | at most 350 ps, offsets included | 346.1 ps worst sink, placement parasitics (estimate, not the routed tree) | cts-groute |
| skew beyond the offsets | at most 80 ps | 53.6 ps, same basis | cts-groute |
| offset realization | within 20 ps | macros -63.4 ps (table -60, worst member 13.4 ps off), loop operands -44.2 ps (table -40, worst 11.3 ps off), same basis | cts-groute |
| hold buffers | under 8% of std-cell area | 3.45% | cts-groute |
| static IR drop | at most 3% per rail | not measured yet | |

Figures come from the runs recorded in [runs/runs.rst](runs/runs.rst). The
sign-off command `signoff` has been run on the function group (lock, design,
bench, mutants: all pass) and in its early form on the placed database (lock,
placement taps, sdc, constrained, exceptions: all pass). Everything else in
the sign-off is still to run.

## What is closed and what is open

Closed:
- Specification, interface and design review (doc/).
- Bit-accurate model, RTL of every unit at full size, unit tests, and a
  top-level testbench of 12 runs that passes bit for bit against the model.
- Mutation testing: 30 of 30 mutants over all modules and 19 of 20 in control
  logic caught. The survivor (the address register of ring 5 reloaded in every
  cycle) showed no effect at the ports in any probe and is most likely
  equivalent (doc/verification.rst).
- Constraints for modes `func` and `shift`, the skew schedule as one table,
  and the flow through detailed placement on the designed floorplan.

Open:
- The design is about 50% larger than the planned 50,000 cells, mostly in the
  weight engine and its operand delay lines.
- Setup at global route misses by 91 ps (loop configuration to the weight
  engine's correlation operands); detailed routing, GDS, hand-off views and the
  full sign-off in both modes.
- Coverage, gate-level runs, equivalence, crossings, the scan shift simulation
  and the IR analysis. The four-state check after reset (`make fourstate`)
  passes on the synthesized netlist; the clock report (`make clock-report`)
  passes on the tree with placement parasitics.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not contain), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, case-file check, `signoff` lock, design, bench and mutants, the flow through placement, flow and floorplan checks, and `signoff --early` on the placed database |
| `make bench` | the top-level testbench on the RTL |
| `make unit` | the unit tests |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make flow-check`, `make floorplan-check` | the checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make global-route`, `make clock-report` | scan stitching, clock tree with the skew schedule, global routing, and the clock targets |
| `make fourstate` | four-state gate-level run of the synthesized netlist after reset |

`build/` holds every result and can be a link to a cache folder. Each flow stage
reruns only when the content of its inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the skew
  schedule.
- doc/interface.rst: ports, registers and what happens when requests meet.
- doc/design_review.rst: the review table.
- doc/verification.rst: the testbench runs and what each covers.
- runs/: the table of runs and a record of each.
