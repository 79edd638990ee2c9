# turtledove_exc

turtledove_exc is the baseband of a single-channel DTMB exciter, from the
mapper's output to the DAC. It transforms each 3780-symbol frame body with a
prime-factor IFFT, puts a PN420 or PN945 header in front of it, shapes the
stream with a root-raised-cosine and a half-band interpolator to 30.24 MS/s,
and drives the DAC through a two-tap memory-polynomial predistorter whose gain
tables adapt by sign-error LMS from captured feedback. It is one flat IHP
SG13G2 block at 103 MHz with eight SRAM macros, delivered in two revisions:
the base, and the ECO revision, which adds the clip guard (CLIP_GUARD,
interface section 13.6) by a functional ECO on the routed base. The
specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`).

![Routed layout](runs/layout.jpg)

## Status

Release 1.1 is commit `459bf4b`. It recovers power at the outline, pins and
grid of release 1.0 and is a drop-in replacement for it, with the same
function and timing targets. 216 clock gates, planned in the specification
(section 10) and reviewed before the RTL was written, took the power from
37.16 to 27.28 mW at the typical corner with the workload's activity, 4.3 mW
under the goal of 31.6 mW, and the standard-cell area fell by 7,454 um2.
Every signal pin sits at its release 1.0 place, and both abstracts equal
release 1.0's pin list shape for shape.

One `make signoff THREADS=8` in a clean clone of that commit (under the
locked limits, with an empty HOME) rebuilt both revisions from the sources to
GDS, pictures and views, judged both with the sign-off command's release bars
side by side, and ran the own checks of both, in 44 minutes: **SIGNOFF PASS**
for `turtledove_exc` (30 checks) and for `turtledove_exc_eco` (32 checks),
with the power and area goals judged, and every own check passed
(`runs/release_1.1.rst`, section 3). Its figures equal those of the record
run before it (run 18), whose moved figures the release commit carries in
`runs/signoff.csv`. Commits after `459bf4b` add only records and documents.

Release 1.0 (commit `e772bf2`) stays buildable at its commit, and its records
(`runs/signoff.rst`, `runs/eco.rst`, `runs/loop_closure.rst`,
`runs/port_hold_ir.rst`) are as they were. The records of release 1.1 are
`runs/power.rst`, `runs/release_1.1.rst` and rows 12 onward of
`runs/runs.rst`. The routed DEFs of release 1.1 were rebuilt identically in
runs 17 and 18 and in the release run (base
`114557b12dbc291aa3200ec2d269b036`, ECO revision
`66932a0ce00be0684406ab243fbc8e66`).

## Targets and results

The figures below come from the runs named in the last column. "Release run"
is the clean-clone `make signoff` of the release 1.1 commit; its sign-off
reports and the own reports are summarized in `runs/release_1.1.rst` and
`runs/power.rst`. Release 1.0's figures are those
of its own release run (commit `e772bf2`).

| target | specification | base 1.1 | ECO revision 1.1 | release 1.0 (base / ECO) | run |
|---|---|---|---|---|---|
| power, typical, workload activity | at most 31.6 mW | 27.28 mW | 27.31 mW | 37.16 / 37.19 mW | release run (power, goals) |
| standard-cell area | at most 916,200 um2 | 907,490 um2 | 908,840 um2 | 914,946 / 916,152 um2 | release run (placement, goals) |
| setup, func, slow_1p08V_125C, 5% OCV, 0.29 ns uncertainty | slack >= 0 at 9.708 ns | +0.461 ns | +0.463 ns | +0.513 / +0.342 ns | release run (slack) |
| setup, shift mode at 40 ns | slack >= 0 | +1.364 ns | +1.345 ns | +2.021 ns (base) | release run (slack) |
| recovery, shift mode (reset bound 9.7 ns) | slack >= 0 | +1.034 ns | +1.038 ns | +0.420 / +0.177 ns | release run (slack) |
| hold, slow and fast, both modes | slack >= 0 | +0.094 ns (fast) | +0.088 ns (fast) | +0.094 / +0.094 ns | release run (slack) |
| loop paths closed with no multicycle or false-path exception | slack >= 0 | +1.566 ns setup, +0.298 ns hold (fast) | +1.556 ns setup, guard's write enable +1.129 ns | +1.184 ns; ECO write enable +0.341 ns | `make reports` on the release run's sign-off folders |
| loop trace cycle-exact with the reference model | every pair at its cycle | 4,096 pairs (`make unit`) | 7,168 pairs, 1,586 skipped by the guard (`make eco-unit`) | same | CI |
| core_clk insertion delay, slow | at most 2.7 ns | 2.123 ns | 2.123 ns | 2.114 / 2.117 ns | own checks of the release run (`make clock-check`, `make eco-checks`) |
| core_clk skew, slow, registers and SRAM clock pins | at most 0.6 ns | 0.524 ns | 0.525 ns | 0.413 / 0.415 ns | same |
| outline and die area | 1.3:1, at most 4,965,300 um2 | 2535.84 x 1958.04 um, 4,965,276 um2 | same (frozen) | same | release run (goals, frozen) |
| pins, sides, order, shapes | those of release 1.0 | equal | equal | - | own checks (`make lef-pins`) |
| starting utilization | 53% | 52.98% | unchanged | 52.98% | `make utilization` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | same | same | release run (routing) |
| static IR drop per rail | at most 3% | VDD 0.056%, VSS 0.048% | VDD 0.056%, VSS 0.048% | 0.064%, 0.074% | release run (ir), `make reports` |
| DRC, LVS | clean | DRC 0 (density not checked), LVS pass | DRC 0 (density not checked), LVS pass | DRC 0, LVS pass | release run |
| FIGURE underruns, nominal clocks | 0 | 0 | 0 | 0 | test=workload |
| FIGURE cycles_per_sample, conv_clk 27.8 ns | at most 3.4 | 3.000 | 3.000 | 3.000 | test=capacity |
| coverage, lines and branches | at least 90% | 99.3%, 98.5% | 99.4%, 98.5% | 98.9%, 97.9% | release run |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 29 of 30, 19 and 20 of 20 | release run |
| ECO cells added plus moved | at most 250 | - | 174 added, 0 moved (57 removed) | 190 added, 0 moved | release run (frozen, goals) |
| ECO frozen items | clock tree, macros, grid, pins, outline | - | held, with the five new clock sinks and the 57 removed cells as listed exceptions | same | release run (frozen) |
| CI (`make ci`), idle machine, THREADS=4 | about 20 minutes | 15 min 19 s | (included) | not timed idle | `runs/release_1.1.rst`, section 5 |
| cells | about 35,000 planned (limit 70,000) | 42,871 after synthesis | +174, -57 | 45,607 after synthesis | synthesis log, `runs/release_1.1.rst` |

## Open items

- The cell count is 42,871 after synthesis against about 35,000 planned. The
  SRRC length is at its shortest (49 taps), and the corrected planned size is
  derived in the specification, section 12.
- The ECO adds 137 logic cells, 5 registers and 32 repair buffers against the
  requirement's estimate of about 100 gates, because the cones behind the
  spare status slot and the TABLE_WRITES_IGNORED counter are copied and the
  guard's compare had to be sized and buffered for the gated loop's later
  launch (`runs/release_1.1.rst`, section 2). The 250-cell limit is met.
- The guard judges each pair by its own sample only. A clipped y(n) still
  drives the next pair's G1 update, because holding that pair too needs a
  sixth register (review finding E1, kept for the PA maker to decide).
- No top-level run of the ECO revision skips every pair of a block (the
  header feedback allowed at most 1,020 of 1,024). The loop unit testbench
  runs such a block, and test=conv_reset a block whose last pair is skipped.
- Four mutants survive the top-level testbench in the base and three in the
  ECO revision, within the bars. Two of them (a synchronizer first stage
  without reset, and the IFFT's bank-write token stuck at 1, whose extra
  writes rewrite the values that the bank holds) no stimulus can show. The
  other two change only power or a restart that the design never makes, and
  unit testbenches now catch them, which the sign-off command's mutation run,
  on the locked top-level testbench alone, does not count.
- A consumed-value gated register (section 10.2 of the specification) can
  differ from a free-running copy in cycles in which nothing reads it. The
  unit testbenches compare each such group with a free copy in every cycle
  in which it is read.
- Hold at the fast corner keeps 0.094 ns (0.088 ns in the ECO revision) on
  the buffer SRAMs' data inputs.
- LVS treats the SRAMs as the kit's black boxes, and DRC does not check
  density. The power figure leaves out glitch power (a run without cell
  delays).
- The commit race across the end of a block in test=registers catches one
  mutant only at its present alignment; a retimed design needs a new idle
  count in the vector generator, and the run fails if the race stops
  straddling the block end.

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Open tools do the rest:
Verilator for the sign-off testbench runs, KLayout for the GDS merge, OpenROAD
for the pictures, Python 3 with NumPy for the model and with `python-sat` for
the ECO patch, and ImageMagick for the small pictures. `make`, `make signoff`
and the ECO stage first run `make python-packages`, which stops with the
`pip install` command for any Python package that is missing.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, unit testbenches, synthesis through placement, floorplan check, equivalence of the placed netlist, early sign-off on the placed DEF, the function checks (lock, design, bench, coverage, mutants) of the base, and the ECO revision's loop unit run and function checks |
| `make` | both revisions to GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), under `build/flow/` and `build/eco/` |
| `make signoff` | rebuilds every stage of both revisions, runs `signoff run --release` on `signoff/turtledove_exc.toml` and `signoff/turtledove_exc_eco.toml` side by side, and the own checks of both |
| `make eco-route`, `make eco-equiv`, `make eco-checks` | the ECO revision's patch and layout, its equivalence with the patched RTL, its own checks |
| `make reports REPORT_RUN=DIR` | loop, port, hold, IR and power reports on a sign-off run's output folder |
| `python3 model/gen_vectors.py` | rewrites the test vectors under `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file |
| `eco/` | the ECO revision's patches (RTL, model and testbench) and the endpoints that its patch must reach |
| `tb/` | top-level testbench, unit testbenches (`tb/unit/`), own check harnesses (`tb/checks/`) |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and their shared parts |
| `flow/` | layout scripts by stage, settings (`config.mk`), the release 1.0 pin list, ECO stage, own checks (`flow/checks/`) and reports (`flow/reports/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points, frozen exceptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |
