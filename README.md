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

**Status: not signed off.** The first full pass has built the scan chains,
the clock tree with the skew schedule and global routing with repair, but
detailed routing has not finished (about 50 minutes per router iteration,
79,833 violations after the first), so there is no routed database, GDS or
complete `signoff` run yet. Every target below without a routed figure is
still open.

## RTL freeze

The RTL is frozen at commit 6adcc7d (the RTL files are unchanged since).
The outline is 202.608 x 157.680 um (die area 31,947.2 um2), with a core of
198.288 x 153.360 um (30,409.4 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | -5.1 ps at global route after repair (TNS -6.9 ps), not routed | route-signoff |
| hold at FF | no violation | +7.2 ps at global route after repair | route-signoff |
| throughput | 2 cycles per input and per output sample | 2.000 and 2.000 (`FIGURE` lines of the workload run) | bench, commit 6adcc7d |
| size | about 50,000 placed cells (ceiling 100,000) | 76,775 placed cells at TAPS 3, over the plan | place-taps3 |
| starting utilization | 54% | 54.0% at the floorplan, 57.4% after placement | place-taps3 |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | place-taps3 |
| SLVT share | at most 28% of cells | 5.68% after the tree | cts-groute |
| insertion delay | at most 350 ps, offsets included | 346.1 ps worst sink, placement parasitics (estimate, not the routed tree) | cts-groute |
| skew beyond the offsets | at most 80 ps | 53.6 ps, same basis | cts-groute |
| offset realization | within 20 ps | macros -63.4 ps (table -60, worst member 13.4 ps off), loop operands -44.2 ps (table -40, worst 11.3 ps off), same basis | cts-groute |
| hold buffers | under 8% of std-cell area | 3.45% after the tree | cts-groute |
| static IR drop | at most 3% per rail | not measured yet | |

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
- On the globally routed database (partial `signoff` runs, run
  route-signoff): gatesim (24 runs on the synthesized and the layout
  netlist), equiv, rtl, structure, size, crossings, placement, macros and
  grid all pass.
- Own checks: the scan shift simulation passes on every chain of the
  clock-tree netlist, and the four-state check passes on the synthesized
  netlist.

Open:
- The design is about 50% larger than the planned 50,000 cells, mostly in the
  weight engine and its operand delay lines.
- Detailed routing does not finish in a working session: each router
  iteration takes about 50 minutes on 8 threads, and most violations are
  `Rect Only` shapes on M2 and M5 (runs/route-signoff.rst).
- Hence the timing ECO, GDS, hand-off views, the own checks on the final
  netlist and the complete `signoff` run in both modes with the IR analysis.
  The stages after detailed routing have been tried only on unrouted
  databases.
- The clock targets on the routed tree.
- The clock tree names its pair and operand drivers like the nets they
  drive; the final stage renames those nets, and the tree script should
  name them apart when the tree is next built. The scan stitching does not
  write out the chain order that it made, so the scan shift simulation
  repeats its regrouping of the loop operand flops.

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | scan stitching and the clock tree with the skew schedule, global routing with repair, detailed routing, the timing ECO on the routed database, filler and the final database |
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
