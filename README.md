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

**Status: not signed off.** `make signoff` has run from a clean checkout to
GDS, with `signoff run` in both modes and at every corner (run
make-signoff-1): SIGNOFF FAIL, 21 checks passed. The ECO's database had lost
the router's patches (routing, drc and lvs), setup at SS missed by 23.2 ps
on two endpoints, 17 clock pins had 61.2 ps of slew at TT, and VSS drop was
4.57%. The first three have fixes committed that have not yet run through
`make signoff`. Every miss stands in signoff/pending with its figure.

## RTL freeze

The RTL is frozen at commit 6adcc7d (the RTL files are unchanged since).
The outline is 202.608 x 157.680 um (die area 31,947.2 um2), with a core of
198.288 x 153.360 um (30,409.4 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | -23.2 ps in func (2 endpoints, TNS -31.3 ps): missed | make-signoff-1 |
| hold at FF | no violation | +4.2 ps in func and in shift | make-signoff-1 |
| throughput | 2 cycles per input and per output sample | 2 and 2 (bench figures of `signoff`) | make-signoff-1 |
| size | about 50,000 placed cells (ceiling 100,000) | 86,991 routed cells, filler not counted, over the plan | make-signoff-1 |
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
- `signoff --only lock,design,bench,mutants,coverage`: all pass. Mutants: 30 of
  30 over all modules and 19 of 20 in control logic caught. The survivor (the
  address register of ring 5 reloaded in every cycle) showed no effect at the
  ports in any probe and is most likely equivalent (doc/verification.rst).
  Coverage: 848 of 848 lines and 257 of 258 branches.
- Detailed routing and the ECO's reroute: clean after five iterations each,
  no antenna violation.
- In run make-signoff-1: lock, size, structure, placement, bench, design,
  equiv, coverage, crossings, grid, macros, parasitics, corners, power,
  gatesim, rtl, exceptions, constrained, sdc, mutants and goals pass, and so
  do hold in both modes, slew and capacitance, port skew and VDD drop.
- Own checks in that run: the scan shift simulation passes on every chain of
  the final netlist, and the four-state check on the synthesized netlist.
  The routed clock report passes every target but one operand group.

Open:
- The design is about 50% larger than the planned 50,000 cells, mostly in the
  weight engine and its operand delay lines.
- The misses of run make-signoff-1 in signoff/pending. The ECO now writes its
  database before extraction (routing, drc and lvs), a threshold-swap stage
  follows it for the last setup misses (+11.4 ps when tried on that run's
  ECO database), and the operand trim no longer makes BUFx2 drivers (clock
  slew at TT). None of these has run through `make signoff` yet.
- The 12 M2 shapes of the database that are missing from the GDS have not
  been traced.
- VSS drop: the east column of VSS bumps lands on no VSS strap and is left
  out of the analysis. A strap under those bumps is the next grid change.
- One loop operand group is 21.6 ps from its offset (limit 20 ps).
- The clock pins of the four north ring macros see 100 to 110 ps of slew at
  TT, over the 60 ps of the plan. Sign-off's clock slew check leaves macros
  out, and the figure was read from its timing tables.
- The scan stitching does not write out the chain order that it made, so the
  scan shift simulation repeats its regrouping of the loop operand flops.
- The threshold-swap stage repeats the ECO's procedure for late clock
  arrivals. The two should share one file once the ECO stage changes again.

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | scan stitching and the clock tree with the skew schedule, global routing with every repair that adds or moves cells, detailed routing, the routed ECO of same-footprint threshold swaps, filler and the final database |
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
