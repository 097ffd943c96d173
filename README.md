# Sandfish-SRA subband reference aligner

`sra_aligner` is the subband reference aligner of a multi-beam satellite hub
canceller. It takes one beam's transmit reference (500 MS/s, 12-bit I/Q), splits
it into eight subbands, delays each subband by up to 512 subband samples in an
SRAM ring, weights it with an LMS-adapted complex weight that also tracks phase
drift, and synthesizes the cancellation stream that the hub subtracts. It is one
flat block on ASAP7 at 1.0 GHz, with eight `fakeram_256x64` macros.

![Routed layout](doc/images/routed.png)

Routed layout (run make-signoff-15; wires and filler not drawn): logic west
of centre, the eight ring macros in two rows at the east end, the weight
engine between them.

**Status: release 1.3 signed off on the committed constraints; release 1.4 not signed off.** Release 1.4
adds the `SATURATION` register (one sticky saturation bit per subband) as a
functional ECO on the routed database of release 1.3. Its patch, tests, ECO
script and sign-off configuration have landed, and the one ECO database
that the sign-off command has checked meets equivalence, `[frozen]`, timing
and the clock targets, but its routing, with every other net held as
special wires, left router markers (57 with 13 shorts), which
signoff/pending lists. The ECO now routes its nets in the ECO database
itself on guides from a scratch session. Run make-signoff-13 rebuilt
release 1.3 with the same figures and SIGNOFF PASS, but that routing's
router ran over the whole die (33 minutes and 28 GB for its first
iteration) and stopped in its second with DRT-1231 on a flop that the ECO
had not touched, so no `make signoff` run has reached
the ECO's sign-off yet, and release 1.3 stays the hand-off (see Release 1.4
below, runs/eco-saturation-probes.rst and runs/make-signoff-13.rst).

Release 1.3: Run make-signoff-15 (`make signoff ECO_SATURATION=0` in a
fresh clone of 5a7cb96 beside the locked files, on 8 threads, from an empty
build directory) gave SIGNOFF PASS with the lock compared and nothing in
signoff/pending for `sra_aligner`, and all four of the project's own checks
passed (runs/make-signoff-15.rst). Release 1.3 draws 60.3 mW at TT against
77.7 mW in release 1.2, because each ring macro now takes a clock edge only
when it is accessed (doc/release.rst). Release 1.2 was run make-signoff-11.

Crossing constraints: each crossing bound starts at the registers that its
reason names (FIFO write pointer and entries, request registers,
acknowledge registers) or at the reset pins, every other path between
clocks is timed in full, and `scan_en` has a bound of its own into the
`ref_clk` and `cfg_clk` scan enables in the flow mode. There is no
exception from `core_clk` to `ref_clk`, since no `ref_clk` register takes
data from `core_clk`. `scripts/exception_paths.tcl` lists every path into
each clock with its check and required time; the listings of these
constraints and of the ones that they replaced (signed off as run
make-signoff-12) are the same in `func`, `shift` and the flow mode, on the
placed and on the globally routed database (runs/make-signoff-14.rst), and
run make-signoff-15 gave every figure of make-signoff-12 but the
number of exceptions (10 against 12) and of excepted endpoints (636
against 648) that the sign-off command counts.

## Release 1.4

The change is specified in the interface document (register `SATURATION` at
0x04) and the specification (Register port, Functional ECO of release 1.4).
The committed RTL, model, testbench and case files stay those of release
1.3, so `make` still rebuilds release 1.3 exactly and `signoff lock` passes
on them. `eco/saturation.patch` holds the change of the RTL, model,
testbench, case files and unit tests, and `make eco-saturation` applies it
to a copy in build/eco_saturation/, synthesizes the copy for the
equivalence check, and runs `eco/saturation.tcl` on release 1.3's final
database. `signoff/sra_aligner_saturation.toml` signs it off with the same
locked limits, a `[frozen]` table and its own goals (at most 138 cells
added, none removed or moved, 62 mW).

| item | result | run |
|---|---|---|
| patched bench, 12 runs | pass on the patched RTL; on the RTL of release 1.3, 16 errors in `registers` and `resets_alone`, each a `SATURATION` read | `make eco-saturation-function` (lock, design, bench), and the patched bench on release 1.3's RTL |
| unit tests of the copy | pass; the new checks fail against wrong reference models | `make eco-saturation-unit` |
| coverage, mutants of the patched RTL | 870 of 870 lines, 265 of 266 branches; 30 of 30 and 19 of 20 control mutants caught (the survivor is the ring 5 address gate of release 1.3) | `signoff --only coverage,mutants` on the copy |
| ECO cells | 69 listed cells and one delay buffer; `[frozen]`: 70 added, 0 removed, 0 resized, 0 moved, 122 nets rerouted | first attempt, working build |
| equivalence, `rtl`, crossings, structure | pass | first attempt, working build |
| setup at SS, hold at FF | +32.7 ps in `func`, +564.6 ps in `shift`; +11.9 ps in both modes | first attempt, working build |
| clock targets, power, IR drop | insertion 330.6 ps, skew 56.9 ps, offsets within 8.5 ps; 60.32 mW; 2.05% | first attempt, working build |
| own checks | routed clock report, scan shift (chain 0 at 2,316 flops), four-state (stitched mode), views check: pass | first attempt, working build |
| routing, LVS, DRC | 57 router markers, 13 shorts, 3 markers of M3.S.6: open | first attempt, working build; second attempt left 49 corner-spacing markers in its router check; fourth attempt stopped with DRT-1231 in its first round (make-signoff-13) |

The first attempt's figures come from `signoff run --only` on a working
build and are not a release run. The held-nets routing has had three
attempts with the held nets as special wires in a scratch session
(runs/eco-saturation-probes.rst): the held wires alone, then the held
patches with the wires across the new flops and a router check against the
start, then a rule of double spacing on the routed nets. The router did not
judge corner spacing against the held special wires, and each attempt left
markers. The fourth routes the listed nets in the ECO database itself, where
the held nets keep their wires because they have no guides. Run
make-signoff-13 stopped in its first round with DRT-1231 on an untouched
flop, before the router check (runs/make-signoff-13.rst). The plan's fallback, a full detailed routing of
the ECO database followed by the routed ECO's passes, has not been run.

![ECO layout](doc/images/eco_saturation.png)

ECO database of the first attempt (wires and filler not drawn): the added
gates and the delay buffer in one colour and the 11 new flops in another, at
the west end beside the register file.

## RTL freeze

The RTL was frozen at commit 6adcc7d. Three changes followed. For the worst
setup path of make-signoff-1 the weight engine keeps its own copies of the
per-subband settings (commit f1eb160), with writes still taking effect in
the frame after they are served. For the four-state miss of make-signoff-3
and make-signoff-4 the core reset clears the inverse FFT's butterfly lines
(commit d47523b), which changes no output. For the macro clock power that
run power-1.2 found, each ring macro is clocked through a clock gate
enabled by its chip-enable register (commit ab72adf), which changes no
output either. The outline is 202.608 x 157.680 um (die
area 31,947.2 um2), with a core of 198.288 x 153.360 um (30,409.4 um2), and
the limits hold it as a goal on the die area. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets

| target | limit | make-signoff-15 (release 1.3) | reported by |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.000 ns | +32.7 ps in func, +564.4 ps in shift (10 ns) | sign-off |
| hold at FF | no violation, +10 ps kept in the block | +12.1 ps in func and in shift | sign-off |
| power at TT, mode func, workload run | at most 62 mW (goal of release 1.3) | 60.29 mW, 17.28 mW of it in the macros (estimate) | sign-off |
| throughput | 2 cycles per input and per output sample | 2 and 2 | sign-off (bench figures) |
| size | planned 79,296 cells at TAPS 3, 100,000 in the sign-off limits (ceiling 150,000) | 74,407 logic cells (buffers and ties aside), 79,436 synthesized, 91,480 routed (taps and filler not counted) | sign-off |
| starting utilization | 54% | 54.0% at the floorplan, and routed 62.4% with the tap cells or 62.0% without | floorplan stage of the flow, sign-off (with taps), routed clock report (without) |
| outline aspect | at most 1.3:1 | 198.3 x 153.4 um core, 1.29 | sign-off |
| SLVT share | at most 28% of cells | 5.64% routed | routed clock report |
| insertion delay | at most 350 ps, offsets included | 330.6 ps worst sink | routed clock report |
| skew beyond the offsets | at most 80 ps | 56.9 ps | routed clock report |
| offset realization | within 20 ps (15 ps kept) | macros -63.5 ps (table -60, worst member 5.8 ps off), loop operands -40.1 ps (table -40, worst member 8.6 ps off) | routed clock report |
| clock slew at TT | at most 60 ps | 47.5 ps at the register clock pins, 22.5 ps at the macro clock pins | sign-off (registers), routed clock report (macros) |
| hold buffers | under 8% of std-cell area | 6.15% routed | routed clock report |
| static IR drop | at most 3% per rail | VDD 1.39%, VSS 2.05% | sign-off |
| routing, DRC, LVS | no marker that a stock block lacks | 0 router markers, 0 DRC markers, LVS pass (metal and vias traced to the cell pins; the PDK has no LVS deck) | sign-off |
| four-state check | no unknown output after the resets | 0 unknown samples in 1,391 valid cycles | the project's four-state check |
| hand-off views | Liberty within 5 ps of the netlist on its SPEF | 1.0 ps at worst over 11 port arcs (0.9 ps at each output arc as printed) | the project's views check |

Every figure is from run make-signoff-15, recorded with the other runs in
[runs/runs.rst](runs/runs.rst). "Sign-off" is the report of the `signoff`
command, and the table gives its figure wherever it reports one. The routed
clock report, the four-state check and the views check are the project's
own. The flow's final report reads some figures differently (+556.1 ps for
SS setup in mode shift, +10.3 ps of FF hold in mode func) and is not used
here. The SRAM macro has one typical timing view, so every figure on a path
through a macro, and the macros' power, is an estimate.

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (doc/).
- Bit-accurate model, RTL of every unit at full size, unit tests, and a
  top-level testbench of 12 runs that passes bit for bit against the model.
  The testbench, its models and its case files are those of the locked
  release, and the lock check passes.
- Mutants (sign-off of make-signoff-15): 30 of 30 over all modules and 20
  of 20 in control logic caught, with one more in each proved equivalent by
  the command and one control mutant set aside by its rule. The earlier
  survivor (ring 5's address gate enabled in every cycle) is proved
  equivalent in functional operation by `make ring-address-gate`, which
  runs in CI. Coverage: 854 of 854 lines and 258 of 259 branches.
- Run make-signoff-15: every check of `signoff` in both modes at SS, TT
  and FF (setup, hold, port skew, clocks, electrical, routing,
  DRC, LVS, grid, IR drop, power, crossings, equivalence, gate-level runs,
  size, goals, lock and the rest), the routed clock report, the scan shift
  simulation through all eight chains, the four-state check and the views
  check.
- Power recovery of release 1.3: 60.29 mW at TT against the goal of 62 mW,
  with the release 1.2 margins kept (FF hold +12.1 ps in both modes, SS
  setup +32.7 ps in mode func, every offset member within 15 ps, views
  within 0.9 ps). The unit test of the ring bank checks every macro clock
  edge against the accesses.
- The ring macro gates, by `make macro-gates`: gate clock pins 98 to 102 ps
  before the mean at SS, enable setup at least 255 ps.

Open:
- Release 1.4 is not signed off. The routing of the ECO's changed nets with
  every other net held leaves router markers against the held wires, so the
  ECO configuration's routing, LVS and DRC stand in signoff/pending with
  the figures of the first attempt. The next steps are a held-nets routing
  that the router can judge against the held wires, or the full detailed
  routing of the ECO database as a recorded run of its own.
- `make signoff` now runs both configurations (release 1.3 and the ECO) and
  the own checks of both, but no run of it has reached the end since the
  ECO was added; `make signoff ECO_SATURATION=0` (run make-signoff-15)
  signs off release 1.3 alone.
- Detailed routing takes 1.3 to 3.5 hours, and the trial routing that plans
  the hold buffers adds about 52 min (runs make-signoff-9 to
  make-signoff-12). A trial of one router iteration plans a different set of
  hold buffers (116 of about 450 endpoints differ), so the trial keeps two
  (runs/trial-iterations.rst). The first pass's 21,125 markers follow the
  local cell density and sit mostly on M2 (runs/margin-probes.rst). Cell
  padding or a lower target density has not been tried.
- A second detailed routing over a routed block starts with about 1,700
  spacing markers of its own, so no cell can be added after routing. The
  routed ECO swaps same-footprint twins only.
- The operand-line read of the weight engine (tap selects, 32:1 tap
  multiplexers, subband select and loop-phase rotation in one stage) is the
  worst setup path at sign-off (+32.7 ps). The repair meets its 30 ps
  margin there, but the stage itself has not been split.
- Every path through a ring macro, and the macros' power, rests on the
  macro's single typical view, so those figures are estimates.

The block is one flat level, so there is no timing across a hierarchy to run.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not contain), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys
with Yices, Verilator, Icarus Verilog, KLayout's Python module and Python 3
with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, case-file check, the proof of the ring 5 address-gate mutant, `signoff` lock, design, bench, mutants and coverage, the unit tests of the patched copy and the ECO configuration's lock, design and bench, the flow through placement, flow and floorplan checks, and `signoff --early` on the placed database |
| `make signoff` | release 1.3 from synthesis to GDS and its views, its `signoff` run beside the ECO of release 1.4, the own checks on both databases, and the `signoff` run of the ECO configuration; both runs record runs/signoff.csv |
| `make signoff ECO_SATURATION=0` | release 1.3 alone: the same stages, and its `signoff` run beside its own checks |
| `openroad -no_init -exit scripts/exception_paths.tcl` | every path into each clock with its check and required time, for one mode and one copy of the constraints (`PATHS_ODB`, `PATHS_SDC`, `PATHS_MODE` of func, shift or flow, `PATHS_OUT`, and `PATHS_TREE_BUILT=1` after the tree stage), so that two copies can be compared |
| `make bench` | the top-level testbench on the RTL |
| `make unit` | the unit tests |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make flow-check`, `make floorplan-check` | the checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make global-route`, `make trial-route`, `make hold-buffers`, `make route`, `make eco`, `make final` | scan stitching and the clock tree with the skew schedule, global routing with every repair that adds or moves cells, one trial pass of the detailed router with its parasitics, hold and clock delay buffers planned on them per sign-off mode, detailed routing, the routed ECO of same-footprint threshold swaps, filler and the final database |
| `make final-report`, `make routed-clock-report`, `make macro-gates` | timing per mode on extracted parasitics, the clock targets on the routed tree, and the arrivals, enable slack and slew of the ring macro gates |
| `make gds`, `make views`, `make views-check` | the GDS, the hand-off views (LEF, Liberty and SPEF for SS, TT and FF, netlists, SDC for func and shift, scan order, pin order) in build/views/, and the check that they agree with each other and the database |
| `python3 scripts/power_table.py build/signoff/sra_aligner` | power of a complete sign-off run by group, by module and by register bank, with each bank's clock edges and output transitions per cycle |
| `make ring-address-gate` | the formal proof that the surviving mutant is equivalent |
| `make scan-shift`, `make fourstate` | the own gate-level checks (each with a `-selftest` target that must fail on bad inputs) |
| `make eco-saturation` | release 1.4: applies `eco/saturation.patch` to a copy in build/eco_saturation/, synthesizes the copy for equivalence, runs the ECO on release 1.3's final database, and writes the final database, GDS and views of release 1.4 there |
| `make eco-saturation-unit`, `make eco-saturation-function` | the unit tests of the patched copy, and `signoff run` of the ECO configuration with `--only lock,design,bench` |
| `make eco-saturation-routed-clock-report`, `make eco-saturation-scan-shift`, `make eco-saturation-fourstate`, `make eco-saturation-views-check` | the own checks on the ECO database and its views |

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
- doc/release.rst: release 1.3, its verdict, hand-off files, changes since release 1.2 and known limits.
- runs/: the table of runs and a record of each.
