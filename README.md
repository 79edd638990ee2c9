# turtledove_exc

turtledove_exc is the baseband of a single-channel DTMB exciter, from the
mapper's output to the DAC. It transforms each 3780-symbol frame body with a
prime-factor IFFT, puts a PN420 or PN945 header in front of it, shapes the
stream with a root-raised-cosine and a half-band interpolator to 30.24 MS/s,
and drives the DAC through a two-tap memory-polynomial predistorter whose gain
tables adapt by sign-error LMS from captured feedback. It is one flat IHP
SG13G2 block at 103 MHz with eight SRAM macros, delivered in three
revisions, two derivatives and one speed grade: the base, with spare cells;
the ECO revision, which adds the clip guard (CLIP_GUARD, interface section
13.6) by a functional ECO on the routed base; the second ECO revision, which
adds the guard's successor hold by a metal-only change on the spare cells;
the compact derivative, turtledove_exc_compact, the base in a die of
4.19 mm2 instead of 4.97 mm2; the speed grade, turtledove_exc_fast, the
second revision's function at 120.96 MHz in the base's slot; and the
derivative with 2048x64 buffers, turtledove_exc_mem, the second revision's
function with one 2048x64 SRAM for each IFFT buffer, five SRAMs in all, in a
die of 4.76 mm2. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`).

![Routed layout](runs/layout.jpg)

## Status

Release 1.5 adds the derivative with 2048x64 buffers, `turtledove_exc_mem`:
each IFFT buffer is one RM_IHPSG13_1P_2048x64_c2_bm_bist instead of two
1024x64 macros, so the block has five SRAMs, with the second ECO revision's
function, the base's spare plan and every target of the base at 103 MHz, in
its own outline at 53% of its own first synthesis (2481.60 x 1916.46 um,
4,755,887 um2, limit 4,800,000 um2); power at most 28.0 mW and cell area at
most 940,000 um2. A word holds the points n and n + 1890, the transform
reads and writes whole words on alternate cycles, and a buffer read is
captured at the second edge after it, under a two-cycle multicycle from the
three buffer SRAMs to their read registers that an assertion in the frame
buffer holds in every simulation. The paired units are new files of the
same module names in `rtl/paired/`, so the base's sources and netlist are
untouched. The plan is in the specification (section 16) and its review in
the design review (section 8), the settings in `flow/mem.mk` and its build
folder is `build/mem/`. The record run (run 56, on commit `c7d2958` with the
record files) ended **SIGNOFF PASS** (29 checks) with setup +0.365 ns, hold
+0.090 ns, 24.779 mW and 926,449 um2, and its own checks passed. The runs
and fixes are in `runs/release_1.5.rst`, its layout picture is
`runs/mem_layout.jpg` and the congestion maps of its global routes are
`runs/mem_congestion_*.jpg`. The five released levels rebuild to the routed
DEFs of release 1.4. The speed grade's commit race at its nominal clocks has
a case of its own (open items).

Release 1.5 is commit `bc42585`. One `make signoff THREADS=8` in a clean
clone of that commit (under the locked limits, with an empty HOME) rebuilt
the six levels from the sources to GDS, pictures and views, judged them with
the sign-off command's release bars three at a time, and ran the own checks
of all six, in 55 minutes (run 58): **SIGNOFF PASS** for `turtledove_exc`
(30 checks), `turtledove_exc_eco` (32), `turtledove_exc_eco2` (31),
`turtledove_exc_compact` (30), `turtledove_exc_fast` (30) and
`turtledove_exc_mem` (30), with the power, area and die-area goals judged,
and every own check passed (`runs/release_1.5.rst`, section 7). Its figures
equal those of the record runs in `runs/signoff.csv`, and its routed DEFs
equal the working tree's: the five released levels' those of release 1.4,
and the derivative's `baa9d9cfa7d67d5ae4975b04949da320`. A first attempt
that judged the six levels at once ran the machine out of memory, so
`make signoff` now judges three at a time. CI (`make ci`, 23 steps) passed in 15 min 25 s on a clean clone at THREADS=4 with no results of earlier runs at hand. Later commits add
records and documents only.

Release 1.4 adds the speed grade, `turtledove_exc_fast`: core_clk at
120.96 MHz (8.267 ns, four times the converter clock, so that one PLL can
feed both), with the second ECO revision's function and the base's spare
plan, outline, pins, grid and scan ports, and every other target of the
base; the reset and crossing bounds are 8.26 ns, power at most 33.0 mW and
cell area at most 1,000,000 um2. No RTL was changed: it is built from the
second revision's sources at the shorter period, with the speed grade's
settings in `flow/fast.mk` and its build folder `build/fast/`. Its plan is in
the specification (section 15) and its review in the design review
(section 7). The record run (run 49, on commit `054d279`) ended
**SIGNOFF PASS** (29 checks) with setup +0.086 ns, hold +0.047 ns, 29.658 mW
and 941,793 um2, and its own checks passed; the routed speed grade would just
close at 8.181 ns. The runs, the attempts at global route with their
congestion maps, and the fixes are in `runs/release_1.4.rst`, and its layout
picture is `runs/fast_layout.jpg`. Two bench runs of the speed grade keep the
base's ratio of the clocks, because at 8.267 ns the registers run's commit
race no longer straddles its block and the capacity run's converter no longer
outpaces the core (open items). The four released levels rebuild to the
routed DEFs of release 1.3.

Release 1.4 is commit `cfac5dc`. One `make signoff THREADS=8` in a clean
clone of that commit (under the locked limits, with an empty HOME) rebuilt
the five levels from the sources to GDS, pictures and views, judged them with
the sign-off command's release bars side by side, and ran the own checks of
all five, in 45 minutes (run 50): **SIGNOFF PASS** for `turtledove_exc` (30
checks), `turtledove_exc_eco` (32), `turtledove_exc_eco2` (31),
`turtledove_exc_compact` (30) and `turtledove_exc_fast` (30), with the power,
area and die-area goals judged, and every own check passed
(`runs/release_1.4.rst`, section 7). Its figures equal those of the record
runs in `runs/signoff.csv`, and its routed DEFs equal the working tree's:
the four released levels' those of release 1.3, and the speed grade's
`78755017f4d660da145dc999fef2ccc0`. CI (`make ci`, 17 steps) passed in
11 min 39 s on a clean clone at THREADS=4 with no results of earlier runs at
hand. Later commits add records and documents only.

Release 1.3 adds the compact derivative, `turtledove_exc_compact`: the
base's netlist, function and spare set laid out again in a die of
2329.92 x 1799.28 um (4,192,178 um2, limit 4,200,000 um2) at 1.3:1, for a
cost-reduced chip, with every timing, port, clock, IR-drop, power and
cell-area target of the base. Its plan is in the specification (section 14)
and was reviewed before placement (design review, section 6). The same
scripts build both outlines: the derivative's settings are in
`flow/compact.mk`, its build folder is `build/compact/`, and its pins are the
release 1.0 pins mapped onto the shorter edges in the same order, layers and
shapes. The three released revisions rebuild to the DEFs of release 1.2.
Its runs, the floorplan ideas judged at global route, and the cause of the
spare set's clock-tree cost in release 1.2 are in `runs/release_1.3.rst`,
and its layout picture is `runs/compact_layout.jpg`.

Release 1.3 is commit `924aa57`. One `make signoff THREADS=8` in a clean
clone of that commit (under the locked limits, with an empty HOME) rebuilt
the three revisions and the derivative from the sources to GDS, pictures and
views, judged the four with the sign-off command's release bars side by side,
and ran the own checks of all four, in 48 minutes: **SIGNOFF PASS** for
`turtledove_exc` (30 checks), `turtledove_exc_eco` (32 checks),
`turtledove_exc_eco2` (31 checks) and `turtledove_exc_compact` (30 checks),
with the power, area and die-area goals judged, and every own check passed
(`runs/release_1.3.rst`, section 6). Its figures equal those of the record
runs in `runs/signoff.csv`, and its routed DEFs equal the working tree's:
the three revisions' those of release 1.2 (base
`e3070b3640c2981023c3f84cad3566c4`, ECO revision
`1e9279653145b6da307dd97714267b4f`, second ECO revision
`16dd053e5cbed61f09c161300c76916d`) and the derivative's
`71375c20ee8ac1f79bc0e00ece681bbc`. Later commits add records and
documents only.

Release 1.2 adds spare cells to the base and a third revision,
`turtledove_exc_eco2`, which makes the clip guard's successor hold a run-time
option (CLIP_GUARD bit 5) by a metal-only change on those spares. The base
carries 17 dense spare clusters around the loop, the gain tables and the
control registers, each with a scan register, and 37 sparse ones over the
other rows, planned in the specification (section 11.5) and reviewed
(design review, section 5) before the set was judged. It stays a drop-in for release
1.1: the outline, the pins (equal to release 1.0's, shape for shape), the
grid and feed points, the SRAMs and the port budgets are unchanged, and every
timing target holds. The second ECO revision connects 11 spare cells (two
registers, two NAND2, two AOI21, two inverters, two MUX2 and a NOR2) and
reroutes 28 nets on Metal1 to Metal3 only, so the masks that change are
Metal1, Via1, Metal2, Via2 and Metal3. Every cell and place, the clock tree
and Metal4, Via3, Via4, Metal5, TopVia1 and TopMetal1 are held by sign-off's
frozen check against the ECO revision.

Release 1.2 is commit `46d24d2`. One `make signoff THREADS=8` in a clean
clone of that commit (under the locked limits, with an empty HOME) rebuilt
the three revisions from the sources to GDS, pictures and views, judged them
with the sign-off command's release bars side by side, and ran the own checks
of all three, in 40 minutes: **SIGNOFF PASS** for `turtledove_exc` (30
checks), `turtledove_exc_eco` (32 checks) and `turtledove_exc_eco2` (31
checks), with the power and area goals judged, and every own check passed
(`runs/release_1.2.rst`, section 5). Its figures equal those of the record
runs (runs 25 and 26), whose figures the release commit carries in
`runs/signoff.csv`, and its routed DEFs equal theirs (base
`e3070b3640c2981023c3f84cad3566c4`, ECO revision
`1e9279653145b6da307dd97714267b4f`, second ECO revision
`16dd053e5cbed61f09c161300c76916d`). Later commits add records, documents
and the spare handling of the own equivalence targets, which `make signoff`
does not run.

Release 1.4 (commit `cfac5dc`), release 1.3 (commit `924aa57`), release 1.2
(commit `46d24d2`), release 1.1 (commit `459bf4b`) and release 1.0 (commit
`e772bf2`) stay buildable at their commits, and their records are as they
were. The records of release 1.3 are `runs/release_1.3.rst` and rows 29 to
38 of `runs/runs.rst`, those of release 1.4 `runs/release_1.4.rst` and rows
39 to 50, and those of release 1.5 `runs/release_1.5.rst` and rows 51
onward.

## Targets and results

The figures below come from the runs named in the last column. The 2048x64
derivative's come from its record run (run 56) and its own checks on that
layout; its limits differ from the base's in the die area (at most
4,800,000 um2) and cell area (at most 940,000 um2). The speed
grade's come from its record run (run 49) and its own checks on that layout;
its limits differ from the base's in the period (8.267 ns), the bounds
(8.26 ns), power (at most 33.0 mW) and cell area (at most 1,000,000 um2). The
release run of release 1.4 (run 50) gave the same figures for all five
levels. "Record run"
is run 25, `make signoff` with `--record` on the release 1.2 layout (the
second ECO revision's figures from its own record run, run 26, after its last
change). The release run (run 28, the clean-clone `make signoff` of commit
`46d24d2`) gave the same figures. The compact derivative's figures come from
its own record run, run 37, and its own checks on that layout, and the
release run of release 1.3 (run 38) gave the same figures for all four
levels. The release run of release 1.5 (run 58) gave the record runs'
figures for all six levels. Release 1.1's figures are those of its release
run (commit `459bf4b`). The limits of the derivative equal the base's but for the die
area, at most 4,200,000 um2.

| target | specification | base 1.2 | ECO revision 1.2 | second ECO revision 1.2 | compact 1.3 | speed grade 1.4 | 2048x64 derivative 1.5 | release 1.1 (base / ECO) | run |
|---|---|---|---|---|---|---|---|---|---|
| power, typical, workload activity | at most 28.0 mW | 27.935 mW | 27.962 mW | 27.963 mW | 27.063 mW | 29.658 mW (limit 33.0) | 24.779 mW | 27.28 / 27.31 mW | record run (power, goals) |
| standard-cell area | at most 916,200 um2 | 913,968 um2 | 915,347 um2 | 915,347 um2 | 909,270 um2 | 941,793 um2 (limit 1,000,000) | 926,449 um2 (limit 940,000) | 907,492 / 908,844 um2 | record run (placement, goals) |
| setup, func, slow_1p08V_125C, 5% OCV, 0.29 ns uncertainty | slack >= 0 at 9.708 ns | +0.573 ns | +0.572 ns | +0.505 ns | +0.174 ns | +0.086 ns at 8.267 ns | +0.365 ns | +0.461 / +0.463 ns | record run (slack) |
| reset bound in shift mode (9.7 ns) | slack >= 0 | +0.841 ns | +0.834 ns | +0.834 ns | +2.300 ns | +0.242 ns (8.26 ns) | +1.846 ns | +1.034 / +1.038 ns | record run (slack) |
| hold, slow and fast, both modes | slack >= 0 | +0.084 ns (fast) | +0.084 ns (fast) | +0.084 ns (fast) | +0.068 ns (fast) | +0.046 ns (fast, shift) | +0.090 ns (fast) | +0.094 / +0.088 ns | record run (slack) |
| loop paths closed with no multicycle or false-path exception | slack >= 0 | +1.454 ns setup, +0.221 ns hold (fast) | write enable +0.841 ns | write enable +0.504 ns, successor paths +4.789 setup, +0.770 hold (fast); previous-skip register +2.380 setup, +0.373 hold (fast) ns | +1.472 ns setup, +0.220 ns hold (fast) | +0.455 ns setup (read select), +0.836 ns hold (fast); successor paths +3.983 ns setup | +0.874 ns setup (read select), +0.380 ns hold (fast); successor paths +4.654 ns setup | guard's write enable +1.129 ns | `make loop-timing` on the record folders |
| loop trace cycle-exact with the reference model | every pair at its cycle | 4,096 pairs (`make unit`) | 7,168 pairs (`make eco-unit`) | 10,240 pairs (`make eco2-unit`) | same netlist as the base | the second revision's sources (`make eco2-unit`) | the second revision's loop unit, unchanged (`make eco2-unit`) | same | CI |
| core_clk insertion delay, slow | at most 2.7 ns | 2.112 ns | 2.113 ns | 2.113 ns | 2.015 ns | 2.203 ns | 1.894 ns | 2.123 ns | own checks (`make clock-check`) |
| core_clk skew, slow, registers and SRAM clock pins | at most 0.6 ns | 0.453 ns | 0.453 ns | 0.453 ns | 0.486 ns | 0.588 ns | 0.300 ns | 0.524 ns | same |
| outline and die area | 1.3:1, at most 4,965,300 um2 | 2535.84 x 1958.04 um, 4,965,276 um2 | same (frozen) | same (frozen) | 2329.92 x 1799.28 um, 4,192,178 um2 (limit 4,200,000) | the base's, 4,965,276 um2 | 2481.60 x 1916.46 um, 4,755,887 um2 (limit 4,800,000) | same | record run (goals, frozen) |
| pins, sides, order, shapes | those of release 1.0 | equal | equal | equal | sides, order, layers and shapes equal; places mapped onto the shorter edges | equal | sides, order, layers and shapes equal; places mapped onto the new edges | equal | own checks (`make lef-pins`) |
| spare set: kinds, counts, ties, distances | specification 11.5 | 17 dense (within 250 um of every loop, table and control register, 236 um worst), 37 sparse (every row point within 280 um, 267 um worst) | untouched | 11 used, the rest untouched | 14 dense (242 um worst), 30 sparse (266 um worst) | 16 dense (237 um worst), 38 sparse (269 um worst) | 15 dense (240 um worst), 34 sparse (265 um worst) | - | own checks (`make spare-check`) |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | same | same, change on Metal1 to Metal3 | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 | same | record run (routing, frozen) |
| static IR drop per rail | at most 3% | VDD 0.056%, VSS 0.111% | VDD 0.056%, VSS 0.111% | VDD 0.056%, VSS 0.111% | VDD 0.060%, VSS 0.059% | VDD 0.066%, VSS 0.061% | VDD 0.050%, VSS 0.040% | 0.056%, 0.048% | record run (ir) |
| DRC, LVS | clean | DRC 0 (density not checked), LVS pass | same | same | DRC 0 (density not checked), LVS pass | DRC 0 (density not checked), LVS pass | DRC 0 (density not checked), LVS pass | same | record run |
| FIGURE underruns, nominal clocks | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | test=workload |
| FIGURE cycles_per_sample, conv_clk 27.8 ns | at most 3.4 | 3.000 | 3.000 | 3.000 | 3.000 | 3.000 (conv_clk 23.674 ns) | 3.000 | 3.000 | test=capacity |
| coverage, lines and branches | at least 90% | 99.3%, 98.5% | 99.4%, 98.5% | 99.4%, 98.5% | 99.35%, 98.47% | 99.36%, 98.50% | 99.36%, 98.52% | 99.3%, 98.5% | record run |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; 12 of 12 targeted mutants of the paired units | 28 of 30, 18 of 20 | record run |
| ECO cells added plus moved | at most 250 | - | 175 added, 0 moved (57 removed) | 0 added, removed, moved or resized | - (no ECO) | - (no ECO) | - (no ECO) | 174 added | record run (frozen, goals) |
| frozen items | clock tree, macros, grid, pins, outline | - | held, with the five new clock sinks and 57 removed cells as listed exceptions | every cell and place, clock tree, pins, outline, Metal4 to TopMetal1 | - | - | - | same | record run (frozen) |
| CI (`make ci`), idle machine, THREADS=4 | about 20 minutes | 12 min 25 s at release 1.2 | (included) | (included) | 13 min 1 s for all four levels at release 1.3 | 11 min 39 s for all five levels at release 1.4, on a clean clone with no results of earlier runs | 15 min 25 s for all six levels at release 1.5, on a clean clone with no results of earlier runs | 15 min 19 s | `runs/release_1.2.rst`, `runs/release_1.3.rst`, `runs/release_1.4.rst`, `runs/release_1.5.rst` |
| cells | about 35,000 planned (limit 70,000) | 42,863 after synthesis, 426 spare cells | +175, -57 | 11 spare cells used | 42,863 after synthesis, 348 spare cells | 43,523 after synthesis, 420 spare cells | 43,962 after synthesis (sign-off's count), 384 spare cells, 5 SRAMs | 42,871 | synthesis log |

## Open items

- The 2048x64 derivative's two-cycle buffer read rests on the SRAM's output
  holding through the write or idle edge between a read and its capture,
  which the datasheet's timing diagram and the behavioural model show and
  which static timing cannot check (the Liberty arc from the clock to DOUT
  has no condition). The assertion in the paired frame buffer holds the
  access pattern in every simulation; nothing holds the macro itself to it.
- The derivative's narrowest margins: setup +0.365 ns on the symbol inputs,
  hold +0.090 ns at the fast corner on a buffer SRAM's write data, skew
  0.300 ns. Three sign-off mutants survive in its draw, within the bars: a
  synchronizer first stage without reset, the drain position counter's
  restart term, and a token stage of the IFFT engine stuck at 1, the last
  two changing nothing in any run that the design makes
  (`runs/release_1.5.rst`, section 2).
- The derivative's frame buffer leaves the unreachable drain index 3 free
  for the boost, where the second ECO revision names buffer 1 for its
  metal-only comparison.
- At the speed grade's nominal clocks the locked bench's registers run still
  fails its own stimulus check ("commit race did not straddle the start or
  end of block 2 (0 of 16 ignored)"), so that run keeps the base's clock
  ratio (conv_clk 28.160 ns), and the capacity run does too (23.674 ns),
  since 27.8 ns no longer outpaces the core. The registers_4to1 case places
  the race for the nominal clocks and passes (9 of 16 commits ignored), but
  it runs as an extra bench, which coverage and mutants run and a release
  run does not count, because the bench list already has the twelve runs
  that sign-off takes (`runs/release_1.5.rst`, section 6).
- The speed grade's narrowest margins: skew 0.588 ns of 0.6 ns, hold
  +0.046 ns on the symbol inputs in shift mode at the fast corner, setup
  +0.086 ns on fb_ram's read and about +0.10 ns on the symbol and status
  inputs, and the reset bound in shift mode +0.242 ns. Its spare distances
  are those derived at 9.708 ns.
- The compact derivative starts at 62.35% utilization, not the
  requirements' 53%, because 53% needs a die of about 4.93 mm2 against its
  limit of 4.2 mm2 (design review, finding C3). The base keeps 53%.
- The derivative's narrowest margins are 0.486 ns of skew against 0.6 ns and
  +0.068 ns of hold at the fast corner on a scan input. Its global route
  needed a placement margin of 0.15 and its stream inputs a setup repair
  after routing (`runs/release_1.3.rst`, sections 2 and 3).
- The spare registers' clock cost in release 1.2 is explained
  (`runs/release_1.3.rst`, section 4): 0.076 mW at their clock pins,
  0.096 mW for a south branch that two spares create, and 0.49 mW because
  the tree builder, given the spares as sinks, settles in its dearer
  solution. Joining the spares after the tree is the fix at the cause, but
  in the derivative it either broke the clock slew limit at the spares or
  left 0.58 to 0.61 ns of skew, so it is not used. It stays a candidate for
  the base, which does not change in release 1.3.
- The power goal of at most 28.0 mW holds by 0.065 mW in the base and
  0.037 mW in the ECO revisions. The spare set costs 0.656 mW against the
  plan's estimate of about 0.1 mW: 0.076 mW at the spare registers and about
  0.58 mW in a clock tree that the builder rebuilt over the changed placement
  (the same netlist without spares gives release 1.1's tree and 27.279 mW;
  `runs/release_1.2.rst`, section 5).
- The spare set is sized by the cell-area goal, which leaves about 1,000 um2
  after the ECO revision. A change the size of the clip guard (137 logic
  cells) no longer fits on spares; a change of a few registers and gates near
  the loop, the tables or control does. Sparse clusters have no register, and
  the entry gates, which the tree stage moves after the spares are placed,
  are held to the general 280 um distance only (196 um from a dense cluster in
  this build).
- A spare gate 280 um from its path costs up to 0.97 ns (1.21 ns for a
  NOR2), so a path with less slack than that can take a spare only with a
  spare buffer as well (specification, section 11.5).
- The second ECO revision's RTL names buffer 1 for frame_boost at the
  unreachable drain index 3, where the RTL leaves the value free, because the
  metal-only change cannot follow a fresh synthesis's other choice.
- The cell count is 42,863 after synthesis against about 35,000 planned. The
  SRRC length is at its shortest (49 taps), and the corrected planned size is
  derived in the specification, section 12.
- The ECO revision adds 137 logic cells, 5 registers and 33 repair buffers
  against the requirement's estimate of about 100 gates (the 250-cell limit
  is met with 175).
- No top-level run of the ECO revisions skips every pair of a block (the
  header feedback allows at most 1,020 of 1,024). The loop unit testbench
  runs such a block.
- Three mutants survive the top-level testbench in each revision, within the
  bars: a synchronizer first stage without reset, which no stimulus can show,
  a position-counter restart and a pin-gate enable term, which change only a
  restart that the design never makes or power, and which unit testbenches
  catch. The sign-off mutation run, on the locked top-level testbench alone,
  does not count those.
- A consumed-value gated register can differ from a free-running copy in
  cycles in which nothing reads it. The unit testbenches compare each such
  group with a free copy in every cycle in which it is read.
- Hold at the fast corner keeps 0.084 ns on a buffer SRAM's address input.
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
for the pictures, Python 3 with NumPy for the model and the spare plan and with
`python-sat` for the ECO patch and the spare mapping, and ImageMagick for the
small pictures. `make`, `make signoff`
and the ECO stage first run `make python-packages`, which stops with the
`pip install` command for any Python package that is missing.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, unit testbenches, synthesis through placement, floorplan check, equivalence of the placed netlist and early sign-off on the placed DEF, each for the base, the compact derivative, the speed grade and the derivative with 2048x64 buffers, the paired units' testbench and targeted mutants, both ECO revisions' loop unit runs, and the function checks (lock, design, bench, coverage, mutants) of the three revisions, the speed grade and the 2048x64 derivative side by side |
| `make` | the three revisions, the compact derivative, the speed grade and the 2048x64 derivative to GDS and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), under `build/flow/`, `build/eco/`, `build/eco2/`, `build/compact/`, `build/fast/` and `build/mem/` |
| `make signoff` | rebuilds every stage of the six levels, runs `signoff run --release` on `signoff/turtledove_exc.toml`, `signoff/turtledove_exc_eco.toml`, `signoff/turtledove_exc_eco2.toml`, `signoff/turtledove_exc_compact.toml`, `signoff/turtledove_exc_fast.toml` and `signoff/turtledove_exc_mem.toml` side by side, and the own checks of all six |
| `make compact-TARGET`, `make compact-checks` | any flow target of the compact derivative (for example `compact-place`, `compact-gds`), and its own checks with its loop report and worst paths |
| `make fast-TARGET`, `make fast-checks`, `make fast-function` | any flow target of the speed grade (for example `fast-place`, `fast-gds`), its own checks with its loop report and worst paths, and its function checks |
| `make mem-TARGET`, `make mem-checks`, `make mem-function`, `make mem-unit`, `make mem-mutants` | the same for the derivative with 2048x64 buffers, the paired units' testbench against the model, and the paired units' targeted mutants |
| `make path-classes CLASS_STAGE=grt`, `make congestion-map` | the worst path of each class at a layout stage, and the routing congestion map of a global route drawn from the router's guides (add `LEVEL=fast`, `LEVEL=compact` or `LEVEL=mem` for those levels) |
| `make spares`, `make spare-check` | the spare stage of the base, and the own spare check on a routed DEF |
| `make eco-route`, `make eco-equiv`, `make eco-checks` | the ECO revision's patch and layout, its equivalence with the patched RTL, its own checks |
| `make eco2-route`, `make eco2-equiv`, `make eco2-checks` | the second ECO revision's spare mapping and metal-only layout, its equivalence, its own checks |
| `make reports REPORT_RUN=DIR` | loop, port, hold, IR, power and worst-path reports on a sign-off run's output folder |
| `make clock-tree-compare` | the clock trees of two routed builds compared by cell, leaf, wire and region, with their power (base and derivative by default) |
| `python3 model/gen_vectors.py` | rewrites the test vectors under `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file; `rtl/paired/` the frame buffer, IFFT engine, walker, datapath and position counter of the 2048x64 derivative, which keep the base's module names and replace the base's files in that level's sources |
| `eco/` | the ECO revision's patches (RTL, model and testbench) and the endpoints that its patch must reach; `eco/successor-hold/` the second ECO revision's patches, applied after them |
| `tb/` | top-level testbench, unit testbenches (`tb/unit/`), own check harnesses (`tb/checks/`) |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and their shared parts; `constraints/fast/` the speed grade's mode files, which set its period and bound and source the shared ones; `constraints/mem/` the 2048x64 derivative's, which add the two-cycle buffer reads |
| `flow/` | layout scripts by stage, settings (`config.mk`, `compact.mk` for the compact derivative, `fast.mk` for the speed grade, `mem.mk` and `mem_units.mk` for the 2048x64 derivative), the release 1.0 pin list and its mapping onto other outlines, spare stage, both ECO stages, own checks (`flow/checks/`) and reports (`flow/reports/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the three revisions, the two derivatives and the speed grade, locked limits, feed points, frozen exceptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |
