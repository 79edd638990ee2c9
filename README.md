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

Release 1.7 is commit `738b0e7`, the last signed-off release. Its release
run (run 63, `make signoff THREADS=8` in a clean clone) ended **SIGNOFF
PASS** for all six levels with the release bars, and every own check passed.
The table below holds its figures.

The head is not released. It changes the RTL of the root-raised-cosine
filter, the IFFT and the half-band filter to cut glitch power
(specification, section 18.4; record `runs/glitch_recovery.rst`). On the
base (run 68) the glitch power falls from 5.020 to 3.705 mW, sign-off's
power from 27.935 to 27.699 mW and the cell area from 913,968 to
910,290 um2, with setup at +0.709 ns. The targets of half the glitch power
(2.510 mW) and 30.0 mW with glitches are missed (best 3.705 and 31.335 mW)
and stand in `tb/pending`. The clip-guard ECO does not rebuild on the new base
(64 table-gate enables left wrong, 318 cells against 250), so `make signoff`
stops at the ECO revision. Sign-off of the base and speed grade at the head
(runs 70, 71) failed its RTL check on the filter's pair registers, which
passes after a change (run 72), and the speed grade misses setup by
0.051 ns on the symbol inputs.

## Targets and results

Figures of release 1.7's run 63; limits are the base's unless a cell names
its own. Insertion, skew and spare figures come from the own checks, the
others from sign-off.

| target | limit | `turtledove_exc` | `turtledove_exc_eco` | `turtledove_exc_eco2` | `turtledove_exc_compact` | `turtledove_exc_fast` | `turtledove_exc_mem` |
|---|---|---|---|---|---|---|---|
| power, typical, workload | at most 28.0 mW | 27.935 mW | 27.962 mW | 27.963 mW | 27.063 mW | 29.658 mW (limit 33.0) | 24.779 mW |
| standard-cell area | at most 916,200 um2 | 913,968 um2 | 915,347 um2 | 915,347 um2 | 909,270 um2 | 941,793 um2 (limit 1,000,000) | 926,449 um2 (limit 940,000) |
| die area | at most 4,965,300 um2 | 4,965,276 um2 | same (frozen) | same (frozen) | 4,192,178 um2 (limit 4,200,000) | 4,965,276 um2 | 4,755,887 um2 (limit 4,800,000) |
| setup, func, slow_1p08V_125C | slack >= 0 at 9.708 ns | +0.573 ns | +0.572 ns | +0.505 ns | +0.174 ns | +0.086 ns at 8.267 ns | +0.365 ns |
| reset bound in shift mode | slack >= 0 at 9.7 ns | +0.841 ns | +0.834 ns | +0.834 ns | +2.300 ns | +0.242 ns at 8.26 ns | +1.846 ns |
| hold, fast corner | slack >= 0 | +0.084 ns | +0.084 ns | +0.084 ns | +0.068 ns | +0.046 ns (shift) | +0.090 ns |
| core_clk insertion, slow | at most 2.7 ns | 2.112 ns | 2.113 ns | 2.113 ns | 2.015 ns | 2.203 ns | 1.894 ns |
| core_clk skew, slow | at most 0.6 ns | 0.453 ns | 0.453 ns | 0.453 ns | 0.486 ns | 0.588 ns | 0.300 ns |
| static IR drop, VDD and VSS | at most 3% | 0.056%, 0.111% | 0.056%, 0.111% | 0.056%, 0.111% | 0.060%, 0.059% | 0.066%, 0.061% | 0.050%, 0.040% |
| power with glitches, typical (run 63, not a sign-off figure) | goal 28.0 mW on sign-off's figure | 32.955 mW | 32.982 mW | 32.983 mW | 32.135 mW | 34.618 mW (goal 33.0) | 29.835 mW |
| current density, smallest margin (run 63) | > 0 at half the kit's DC limits | 61.8% | 61.8% | 61.8% | 60.2% | 62.9% | 67.1% |
| DRC, LVS | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| underruns, cycles per sample | 0, at most 3.4 at conv_clk 27.8 ns | 0, 3.000 | 0, 3.000 | 0, 3.000 | 0, 3.000 | 0, 3.000 (conv_clk 23.674 ns) | 0, 3.000 |
| coverage, lines and branches | at least 90% | 99.3%, 98.5% | 99.4%, 98.5% | 99.4%, 98.5% | 99.35%, 98.47% | 99.36%, 98.50% | 99.36%, 98.52% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| ECO cells added plus moved | at most 250 | - | 175 | 0 | - | - | - |
| spare clusters, dense and sparse | specification 11.5 | 17, 37 | untouched | 11 cells used | 14, 30 | 16, 38 | 15, 34 |
| model against routed block, worst pessimism | no optimism, at most 10 ps | 2.4 ps | 2.4 ps | 2.4 ps | 3.9 ps | 5.7 ps | 4.7 ps |
| abstract against GDS, trial outline | pass | pass | pass | pass | pass | pass | pass |

## Closed and open

Every level is closed at sign-off. Each ended SIGNOFF PASS in run 63 with
the release bars, which judge the power, area and die-area goals, and each
passed its own checks, the view checks among them. The open items are listed in full in the release
notes, sections 9 and 10. The main ones are listed below by level.

- `turtledove_exc`: the power goal holds by 0.065 mW. The spare set's own
  cells cost 0.083 mW, and the rest of its 0.656 mW is the clock tree's
  changed solution (specification, section 11.5).
- `turtledove_exc_eco` and `turtledove_exc_eco2`: the power goal holds by
  0.038 and 0.037 mW, and a change the size of the clip guard no longer fits
  on the spare cells. At the head the ECO stage fails on the new base.
- `turtledove_exc_compact`: placement starts at 62.35% utilization instead of
  53%, which its die limit cannot hold.
- `turtledove_exc_fast`: the locked bench's registers and capacity runs keep
  the base's clock ratio, and the registers_4to1 case, which places the
  commit race at the nominal clocks, runs as an extra bench. The skew is
  0.588 ns of 0.6 ns.
- `turtledove_exc_mem`: static timing cannot check that the 2048x64 SRAM
  holds its output through the edge between a read and its capture, and an
  assertion holds only the access pattern.
- All levels: with glitches counted every level's power exceeds its goal
  (row above). The head's RTL removes the late multiplier operands; the
  rest lies in the sums' carry networks. LVS treats the SRAMs as black boxes and
  DRC does not check density. The timing models
  match the block only for the hand-off driving cells, and the views'
  parasitics are the flow's, read at sign-off's corners.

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
| `make spares`, `make spare-check` | the spare stage of the base, and the spare check on a routed DEF |
| `make reports REPORT_RUN=DIR` | loop, port, hold, IR, power and worst-path reports on a sign-off output folder |
| `make path-classes CLASS_STAGE=grt`, `make congestion-map` | the worst path of each class at a layout stage, and the congestion map of a global route (add `LEVEL=compact`, `LEVEL=fast` or `LEVEL=mem` for those levels) |
