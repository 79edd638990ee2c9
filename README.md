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

Release 1.0 is commit `e772bf2`. One `make signoff` in a clean clone of that
commit rebuilt both revisions from the sources to GDS and hand-off views,
judged both with the sign-off command's release bars, and ran the own checks
of both: **SIGNOFF PASS** for `turtledove_exc` (30 checks) and for
`turtledove_exc_eco` (32 checks), and every own check passed
(`runs/signoff.rst`, section 6). Commits after it add only the records of
that run. The RTL of the base was frozen at `cd42f75`, and the outline
(2535.84 x 1958.04 um) is fixed in the flow settings and in the sign-off
goals. The routed DEFs of both revisions in the release run were identical to
those of the earlier runs that the own reports read.

## Targets and results

The figures below come from the runs named in the last column. "Release run"
is the clean-clone `make signoff` of commit `e772bf2`; its sign-off report and
the own reports are in `runs/signoff.rst`, `runs/loop_closure.rst`,
`runs/port_hold_ir.rst` and `runs/eco.rst`.

| target | specification | base | ECO revision | run |
|---|---|---|---|---|
| setup, slow_1p08V_125C, 5% OCV, 0.29 ns uncertainty (func) | slack >= 0 at 9.708 ns | +0.513 ns | +0.342 ns | release run |
| setup, shift mode at 40 ns | slack >= 0 | +0.420 ns | +0.177 ns | release run |
| hold, slow and fast, both modes | slack >= 0 | +0.094 ns (fast) | +0.094 ns (fast) | release run |
| loop paths closed with no multicycle or false-path exception | slack >= 0 | +1.184 ns setup, +0.373 ns hold (fast) | same loop paths | `make reports` on the clean-clone sign-off of `03240b4` (same routed DEF), `runs/loop_closure.rst` |
| loop trace cycle-exact with the reference model | every pair at its cycle | 4,096 pairs (loop unit testbench, `make unit`) | 7,168 pairs, 1,586 skipped by the guard (`make eco-unit`) | CI |
| core_clk insertion delay, slow | at most 2.7 ns | 2.114 ns | 2.117 ns | own checks of the release run (`make clock-check`, `make eco-checks`) |
| core_clk skew, slow, registers and SRAM clock pins | at most 0.6 ns | 0.413 ns | 0.415 ns | same |
| outline and die area | 1.3:1, at most 4,965,300 um2 | 2535.84 x 1958.04 um, 4,965,276 um2 | same (frozen) | release run (goals, frozen) |
| starting utilization | 53% | 52.98% | unchanged | `make utilization` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | same | release run (routing) |
| static IR drop per rail | at most 3% | VDD 0.064%, VSS 0.074% | 0.074% (worst rail) | worst rail: release run (ir); per rail: `make reports` on the sign-off of `03240b4`, `runs/port_hold_ir.rst` |
| DRC, LVS | clean | DRC 0 (density not checked), LVS pass | same | release run |
| FIGURE underruns, nominal clocks | 0 | 0 | 0 | test=workload |
| FIGURE cycles_per_sample, conv_clk 27.8 ns | at most 3.4 | 3.000 | 3.000 | test=capacity |
| coverage, lines and branches | at least 90% | 98.9%, 97.9% | 98.9%, 97.9% | release run |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | release run |
| ECO cells added plus moved | at most 250 | - | 190 added, 0 moved (85 removed) | release run (frozen, goals) |
| ECO frozen items | clock tree, macros, grid, pins, outline | - | clock tree, placement (macros included), pins, pin order, outline and the TopMetal1 grid layers held, with the five new clock sinks and the 85 removed cells as listed exceptions | release run (frozen) |
| cells | about 35,000 planned (limit 70,000) | 45,607 after synthesis, 56,357 placed | +190, -85 | `runs/first_synthesis.rst`, `runs/eco.rst` |

## Open items

- The cell count is 45,607 after synthesis against about 35,000 planned. The
  SRRC length is at its shortest (49 taps), and the corrected planned size of
  about 46,000 cells is derived in the specification, section 12.
- The ECO has 181 logic cells and 4 hold buffers, against the requirement's
  estimate of about 100 gates, because the cones behind the spare status slot
  and the TABLE_WRITES_IGNORED counter are copied (`runs/eco.rst`, section 4).
  The 250-cell limit is met.
- The guard judges each pair by its own sample only. A clipped y(n) still
  drives the next pair's G1 update, because holding that pair too needs a
  sixth register (review finding E1, kept for the PA maker to decide).
- No top-level run of the ECO revision skips every pair of a block (the
  header feedback allowed at most 1,020 of 1,024). The loop unit testbench
  runs such a block, and test=conv_reset a block whose last pair is skipped.
- Two mutants survive in the base and one in the ECO revision, which pass
  their bars: a synchronizer first stage of the feedback FIFO and an IFFT
  pipeline flag, each without reset. No stimulus that the interface allows
  can show either.
- The hold repair of the new registers' reset put two delay cells on a reset
  branch that other registers share, so the ECO revision's shift-mode setup
  (the 9.7 ns reset bound) fell from +0.420 to +0.177 ns (`runs/eco.rst`).
- Hold at the fast corner has 0.094 ns of slack on one SRAM data input;
  the ECO region keeps 0.131 ns.
- LVS treats the SRAMs as the kit's black boxes, and DRC does not check
  density.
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
the ECO patch, and ImageMagick for the small pictures.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, unit testbenches, synthesis through placement, floorplan check, equivalence of the placed netlist, early sign-off on the placed DEF, the function checks (lock, design, bench, coverage, mutants) of the base, and the ECO revision's loop unit run and function checks |
| `make` | both revisions to GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), under `build/flow/` and `build/eco/` |
| `make signoff` | rebuilds every stage of both revisions, runs `signoff run --release` on `signoff/turtledove_exc.toml` and `signoff/turtledove_exc_eco.toml` side by side, and the own checks of both |
| `make eco-route`, `make eco-equiv`, `make eco-checks` | the ECO revision's patch and layout, its equivalence with the patched RTL, its own checks |
| `make reports REPORT_RUN=DIR` | loop, port, hold and IR reports on a sign-off run's output folder |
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
| `flow/` | layout scripts by stage, settings (`config.mk`), ECO stage, own checks (`flow/checks/`) and reports (`flow/reports/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points, frozen exceptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |
