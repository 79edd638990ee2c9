# turtledove_exc

turtledove_exc is the baseband of a single-channel DTMB exciter, from the
mapper's output to the DAC. It transforms each 3780-symbol frame body with a
prime-factor IFFT, puts a PN420 or PN945 header in front of it, shapes the
stream with a root-raised-cosine and a half-band interpolator to 30.24 MS/s,
and drives the DAC through a two-tap memory-polynomial predistorter whose gain
tables adapt by sign-error LMS from captured feedback. It is one flat IHP
SG13G2 block at 103 MHz with eight SRAM macros. The specification is in
`doc/` (`specification.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`).

![Routed layout](runs/layout.jpg)

## Status

The RTL is frozen at commit `cd42f75`. At 53% starting utilization the die
is 2535.84 x 1958.04 um (4,965,276 um2). The design is routed and has GDS, and
a full sign-off run with `--record` on that commit, in both modes and at every
corner, ended **SIGNOFF PASS** (29 checks passed, `runs/signoff.rst`), and the
project's own checks pass on the same layout (`runs/own_checks.rst`). An
earlier full run on that commit had failed only `record`, for lack of the
figures file `runs/signoff.csv`, which the `--record` run wrote. The ECO
revision (clip guard) is not built yet, so the hand-off of both revisions is
still open.

## Targets and results

The figures below come from the runs named in the last column, on the commit
given there. Records of each run are in `runs/`.

| target | specification | measured | run, record | commit |
|---|---|---|---|---|
| setup at slow_1p08V_125C, 5% OCV, 0.29 ns uncertainty (func) | slack >= 0 at 9.708 ns | +0.513 ns | full sign-off, `runs/signoff.rst` | `cd42f75` |
| setup in shift mode at 40 ns | slack >= 0 | +0.420 ns | full sign-off | `cd42f75` |
| hold at slow and fast, both modes | slack >= 0 | +0.094 ns (fast) | full sign-off | `cd42f75` |
| placed timing, func, slow (trial netlist) | WNS no worse than -0.49 ns | +0.894 ns | `runs/first_placement.rst` | `b49289c` |
| core_clk insertion delay, slow | at most 2.7 ns | 2.114 ns | `make clock-check`, `runs/own_checks.rst` | `cd42f75` |
| core_clk skew, slow, registers and SRAM clock pins | at most 0.6 ns | 0.413 ns | `make clock-check` | `cd42f75` |
| outline | 1.3:1 | 1.300 | `make utilization` | `cd42f75` |
| starting utilization | 53% | 52.98% | `make utilization` | `cd42f75` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | full sign-off (routing) | `cd42f75` |
| static IR drop per rail | at most 3% | 0.074% (0.89 mV) at the feed points of the integration notes | full sign-off (ir) | `cd42f75` |
| DRC, LVS | clean | DRC 0 violations (density not checked), LVS pass | full sign-off (drc, lvs) | `cd42f75` |
| FIGURE underruns, nominal clocks | 0 | 0 | test=workload | `cd42f75` |
| FIGURE cycles_per_sample, conv_clk 27.8 ns | at most 3.4 | 3.000 | test=capacity | `cd42f75` |
| coverage, lines and branches | at least 90% | 98.9% and 97.9% | full sign-off (coverage) | `cd42f75` |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | full sign-off (mutants) | `cd42f75` |
| cells | about 35,000 planned (limit 70,000) | 45,607 after synthesis at 49 taps, 56,357 placed and routed | `runs/first_synthesis.rst`, `runs/route.rst` | `cd42f75` |
| SRRC length | 49 to 81 taps, nearest 35,000 cells | 49 taps | `runs/first_synthesis.rst` | `cd42f75` |

## Open items

- The cell count is 45,607 after synthesis, against about 35,000 planned. The
  SRRC length is set to its shortest (49 taps), and the corrected planned size
  of about 46,000 cells is derived in the specification, section 12. No
  function was cut.
- Two mutants survive the mutant check, which passes its bars (29 of 30 and
  19 of 20): a synchronizer first stage of the feedback FIFO and an IFFT
  pipeline flag, each left without reset. A reset held for several clocks
  reloads the first and the second is only read together with a flag that is
  reset, so no stimulus that the interface allows can show either.
- Hold at the fast corner has 0.094 ns of slack, which leaves little room for
  the ECO revision.
- The global route after repair left one gcell edge one track over its derated
  capacity; the detailed router finished with no violation
  (`runs/route.rst`).
- The Metal5 straps of the grid run over the SRAMs only, and the Metal1 rails
  reach the TopMetal1 straps directly elsewhere (specification, section 8).
- The commit race across the end of a block in test=registers catches one
  mutant only at its present alignment; a retimed design needs a new idle
  count in the vector generator, and the run fails if the race stops
  straddling the block end.
- Review finding R7 is complete only with the trial ECO of the ECO revision.
- `make signoff` has been run as a dry run only. A clean clone's `make`
  (synthesis to GDS and views, 4 threads) rebuilt a routed DEF identical to
  the one that the sign-off run judged.
- LVS treats the SRAMs as the kit's black boxes, and the DRC run does not
  check density.

## Tools

The project needs the `signoff` command (version 1.6d was used), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Open tools do the rest:
Verilator for the sign-off testbench runs, KLayout for the GDS merge, OpenROAD
for the layout picture, Python 3 with NumPy for the model, and ImageMagick for
the small picture above.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, unit testbenches, synthesis through placement, floorplan check, equivalence of the placed netlist, early sign-off on the placed DEF, and the function checks (lock, design, bench, coverage, mutants) |
| `make` | synthesis through GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/flow/` |
| `make signoff` | rebuilds every stage, runs one full `signoff run signoff/turtledove_exc.toml` and the own checks (`make own-checks`) |
| `python3 model/gen_vectors.py` | rewrites the test vectors under `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches (`tb/unit/`), own check harnesses (`tb/checks/`) |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and their shared parts |
| `flow/` | layout scripts by stage, settings (`config.mk`), own checks (`flow/checks/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and the layout picture |
