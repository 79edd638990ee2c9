# turtledove_exc

turtledove_exc is the baseband of a single-channel DTMB exciter, from the
mapper's output to the DAC. It transforms each 3780-symbol frame body with a
prime-factor IFFT, puts a PN420 or PN945 header in front of it, shapes the
stream with a root-raised-cosine and a half-band interpolator to 30.24 MS/s,
and drives the DAC through a two-tap memory-polynomial predistorter whose gain
tables adapt by sign-error LMS from captured feedback. It is one flat IHP
SG13G2 block at 103 MHz with eight SRAM macros, delivered as six levels:

- `turtledove_exc`, the base, with spare cells
- `turtledove_exc_eco`, the ECO revision, which adds the clip guard
  (CLIP_GUARD, interface section 13.6) by a functional ECO on the routed base
- `turtledove_exc_eco2`, the second ECO revision, which adds the guard's
  successor hold by a metal-only change on the spare cells
- `turtledove_exc_compact`, the compact derivative, which is the base in a
  die of 4.19 mm2 instead of 4.97 mm2
- `turtledove_exc_fast`, the speed grade, which runs the second revision's
  function at 120.96 MHz in the base's slot
- `turtledove_exc_mem`, the second revision's function with one 2048x64 SRAM
  for each IFFT buffer (five SRAMs) in a die of 4.76 mm2

The specification, interface, integration notes, design review and release
notes are in `doc/`, run records and pictures in `runs/`.

<img src="runs/layout.jpg" alt="Routed layout of turtledove_exc" width="480">

## Status

The head is not a release; release 1.7 (`738b0e7`) is the last signed-off
one. The head repairs the PN headers to GB 20600-2006 and the converter
reset's assertion into the core side, and lays all six levels out again
(record `runs/header_reset_repair.rst`). The speed grade's layout then mends
its symbol inputs' timing window (record `runs/speed_grade_hold.rst`). In
the closure run (run 88, `make signoff THREADS=8` in a clean clone of
`9cb1407` with an empty HOME) all six levels ended **SIGNOFF PASS** with
the release bars. The figures below come from run 88.

## Targets and results

Limits are the base's unless a cell names its own.

| target | limit | `turtledove_exc` | `turtledove_exc_eco` | `turtledove_exc_eco2` | `turtledove_exc_compact` | `turtledove_exc_fast` | `turtledove_exc_mem` |
|---|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| power, typical, workload | at most 28.0 mW | 27.698 mW | 27.729 mW | 27.730 mW | 27.409 mW | 29.388 mW (limit 33.0) | 25.268 mW |
| standard-cell area | at most 916,200 um2 | 914,708 um2 | 916,190 um2 | 916,190 um2 | 900,790 um2 | 935,053 um2 (limit 1,000,000) | 935,026 um2 (limit 940,000) |
| setup, func, slow_1p08V_125C | slack >= 0 | +0.122 ns | +0.108 ns | +0.108 ns | +0.324 ns | +0.002 ns at 8.267 ns | +0.576 ns |
| hold, all modes and corners | slack >= 0 | +0.092 ns | +0.086 ns | +0.087 ns | +0.096 ns | +0.009 ns (shift) | +0.091 ns |
| ECO cells added plus moved | at most 250 | - | 184 | 0 | - | - | - |
| glitch power (run 88, not a sign-off figure) | half of release 1.7's | 4.394 mW (2.510) | 4.394 mW | 4.394 mW | 4.208 mW (2.536) | 4.097 mW (2.480) | 4.191 mW (2.528) |
| underruns, cycles per sample | 0, at most 3.4 | 0, 3 | 0, 3 | 0, 3 | 0, 3 | 0, 3 | 0, 3 |

## Closed and open

Every miss below stands in `tb/pending` with its figure and cause.

- All six levels: signed off by sign-off in run 88, and the own checks of
  all six levels passed in it (scan shift, four-state reset, reset assertion
  and reset race, clock tree, feed points, pins, spares, views and models,
  current density), with the glitch targets open as listed.
- `turtledove_exc_fast`: the symbol inputs keep +0.002 ns of setup and
  +0.009 ns of hold at sign-off, inside the flow's trade margins, so a
  change of its netlist or placement can break either
  (`runs/speed_grade_hold.rst`, section 6).
- All levels: the glitch targets are missed.
- The PN phase rule rests on the standard's phase-zero headers, its first
  PN420 frames and an open-source receiver's values, since the standard's
  table was not available here. PN945 frames after the middle frame are
  unconfirmed (interface section 9).
- A sign-off mutant, the feedback FIFO's pointer synchronizer stage1
  without reset, survives the top-level testbench, because no port can show
  it. The FIFO's unit testbench catches it.
- Both resets asserted together, and converter pulses shorter than a
  core_clk period, are not run at the top level (design review, section 10).

## Tools

The machine's `signoff` command is the project's sign-off and is needed
(version 1.6d was used). The flow also needs synthesis, the layout tool, the
simulator and the equivalence checker, which `tools/README.rst` names with
their versions and the step that each runs. Open tools do the rest:
Verilator for sign-off's testbench runs, Yosys for the reset-assertion check,
KLayout for the GDS merge, OpenROAD for the pictures and grid solves,
ImageMagick, and Python 3 with NumPy, `python-sat` and `klayout`.
`make python-packages` stops with the `pip install` command for any missing
Python package.

## Building and testing

The test command is `.ci/run`, which installs make, Python 3 and NumPy where
they are missing and then calls `make --no-print-directory ci`. The make
targets are listed below. Every generated file goes under `build/`, which is
never committed.

| command | what it does |
|---|---|
| `make ci` | model self-checks, unit testbenches and targeted mutants, loop unit runs, synthesis through placement with the floorplan check, equivalence and early sign-off of each placed level, and the reset-assertion and function checks of every level's sources side by side |
| `make` | the six levels to GDS and hand-off views under `build/flow/`, `build/eco/`, `build/eco2/`, `build/compact/`, `build/fast/` and `build/mem/` |
| `make signoff` | rebuilds every stage of the six levels, runs `signoff run --release` on each level's configuration in `signoff/` three at a time, then the own checks of all six, the view checks among them |
| `make view-checks` | models against the routed block, stand-alone SDC, abstract against the GDS and the trial outline of one level (`model-faults`, `sdc-faults`, `abstract-faults` show each failing) |
| `make compact-TARGET`, `make compact-checks` | a flow target of the compact derivative (for example `compact-gds`), and its own checks |
| `make fast-TARGET`, `make fast-checks`, `make fast-function` | the same for the speed grade, and its function checks |
| `make mem-TARGET`, `make mem-checks`, `make mem-function`, `make mem-unit`, `make mem-mutants` | the same for the 2048x64 derivative, the paired units' testbench and their targeted mutants |
| `make eco-route`, `make eco-equiv`, `make eco-checks` | the ECO revision's patch and layout, its equivalence and its own checks |
| `make eco2-route`, `make eco2-equiv`, `make eco2-checks` | the second ECO revision's spare mapping and metal-only layout, its equivalence and its own checks |
| `make reset-assertion`, `make reset-assertion-faults` | the registers and clock gates that a reset's asynchronous assertion reaches without clearing them, on a level's RTL, and two faulty copies of the base RTL failing the check |
| `make reset-race`, `make reset-race-faults` | conv_rst_n's arrival at the core side's reset synchronizer against the cleared pointers' arrival at theirs, at slow and fast on a routed level, and a loaded copy failing the check |
| `make spares`, `make spare-check` | the spare stage of the base, and the spare check on a routed DEF |
| `make reports REPORT_RUN=DIR` | loop, port, hold, IR, power and worst-path reports on a sign-off output folder |
| `make path-classes CLASS_STAGE=grt`, `make congestion-map` | the worst path of each class at a layout stage, and the congestion map of a global route (add `LEVEL=compact`, `LEVEL=fast` or `LEVEL=mem` for those levels) |
