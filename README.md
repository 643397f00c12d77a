# kenilworth-vfpu

kenilworth-vfpu is the vector floating-point unit of the radar DSP. It executes
decoded IEEE 754 binary32 vector ops (FMA, add, multiply, compare, convert) on
16 lanes, two in each of eight identical slice partitions (`vfpu_slice`, three
64x64 register-file macros each) under a top (`vfpu`), in ASAP7 at 850 MHz, and
at 1 GHz as a speed grade of the base revision.

![Routed unit: eight slices in two mirrored rows about the spine, wires of M4 to M7](runs/top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers
and arithmetic rules in [doc/interface.rst](doc/interface.rst), the review of
the plan in [doc/design_review.rst](doc/design_review.rst) and the notes for the
team that places the unit in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3 is commit `b480742`** (tag `v1.3`, release note in
[doc/release.rst](doc/release.rst)). It is a 1 GHz speed grade of the base
revision: release 1.2's function (`CTRL` resets to `0x08`) laid out anew at
`clk_core` 1.000 ns on new base layers, so `REVISION` reads `0x20`, with the
outline, pins and pin order of the 1.0 record. Its release run, `make signoff`
from a clean checkout with an empty build folder at 8 threads
([runs/make_signoff.rst](runs/make_signoff.rst)), gave:

- `SIGNOFF PASS vfpu_slice_1ghz` (+50.0 ps setup at SS, +6.3 ps hold at FF,
  estimates through the register files; 0.38% drop, 26.83 mW) and `SIGNOFF PASS vfpu_1ghz` (+45.6 ps, +8.6 ps,
  1.82%, 223.5 mW), with `lock` passing on the locked testbench, `frozen`
  holding outline, pins and pin order to the rebuilt 1.2 top, and `equiv`
  against the 1.3 sources.
- Every own check passing on the 1 GHz levels: flat timing in both modes
  (worst +6.6 ps, flag loops +305.5 and +291.5 ps), port-register skew 26.8 ps
  SS and 15.7 ps FF, scan shift, four-state (as it was then, reaching the
  reset path alone; mended since), targets (SLVT 3.6% of the unit),
  rail vias, pins against the 1.0 record, and the base-layer record of both
  levels.
- The 1 GHz hand-off views, every SDC at 1,000 ps (functional) as the
  sign-off configurations give it; the check fails on the 850 MHz views.
- Synthesis at the new period closed both levels; no logic change was needed
  ([runs/speed_grade.rst](runs/speed_grade.rst) compares the two grades).
- `make signoff-r12` on a clean checkout of the same commit: every step of release 1.2 as at `7252ffa`: the four 1.1 levels rebuilt and matched to their record, the metal change, masks (base top 4 layers, final top 6, slices none), `SIGNOFF PASS` at all four 1.2 levels with 1.2's figures (`lock` passing), both changed-window DRCs, and every own check; its last step failed, as at `7252ffa`, on the listed final slice utilization (51.7%).

After the release, two checks were mended, on commits after `b480742` that
change no RTL, constraint or layout:

- The four-state run now writes `CTRL` with `ftz` clear before its burst and
  fails unless a slice replays. The release runs of 1.2 and 1.3 ran it with the
  ring idle, so on their sources it reached the reset path alone. Run again at
  `7506d77` on the 1.1, 1.2 base, 1.2 final and 1 GHz sources, it passes on
  each with the replay flags high in 32 cycles, and fails without the write on
  the 1.2 and 1 GHz sources. It runs in CI on every release's sources.
- The slices' figures through the register files are estimates, since the
  macro has a typical view only. With the macro's delays scaled by the kit's
  spread between corners, on the release layouts and sign-off's parasitics
  ([runs/macro_paths.rst](runs/macro_paths.rst), `make macro-paths-all` at
  `7506d77`), the read path keeps +3.6 ps of setup at SS in the 850 MHz base
  slice and misses by 0.1 ps in the final slice and by 48.6 ps at 1 GHz
  (24.0 ps at the spread's point of 5 ps and 1.44 fF); hold holds. The misses
  are listed in [signoff/pending](signoff/pending).
- `make signoff` on a clean clone of `1b5d17b`, with both new steps, passed
  every step, and both 1 GHz levels gave `SIGNOFF PASS` with the figures above
  ([runs/make_signoff.rst](runs/make_signoff.rst)). `make signoff-r12` on
  another clone gave `SIGNOFF PASS` at all four 1.2 levels, passed every own
  check with the new steps, and failed only its last step on the listed final
  slice utilization, as before.

Still open: the register-file read path with scaled delays in the final slice
(-0.1 ps) and at 1 GHz (-48.6 ps), both estimates; the DRC coverage goal at
1 GHz (slice 84 of 100 windows, top 177 of 882); the 1.2 items below; and the
weaknesses listed in the release note.

**Release 1.2 is commit `7252ffa`** (release note in
[doc/release.rst](doc/release.rst)). It is the first change made by metal
alone on the base layers of release 1.1, in both revisions: `CTRL` now resets
to `0x08`, so flush-to-zero is on from a core reset, and `REVISION` reads
`0x11` (base) and `0x91` (final). Only the two tops change, in routing metal
and vias; the slices are the 1.1 layouts. Its release run, `make signoff`
from a clean checkout with an empty build folder at 8 threads
([runs/make_signoff.rst](runs/make_signoff.rst)), rebuilt all four 1.1
levels, matched them to the committed base-layer record, made the change on
both tops ([runs/metal_change.rst](runs/metal_change.rst)) and gave:

- `SIGNOFF PASS` at all four levels: `vfpu_slice` and `vfpu_slice_final` on
  their 1.1 layouts, and the changed tops `vfpu_r12` and `vfpu_final_r12`,
  whose `frozen` check holds every cell of the base layers and the clock tree
  to the rebuilt 1.1 top (0 cells added, removed, resized or moved; 4 nets
  rerouted) and whose `equiv` proves them equal to the 1.2 RTL.
- The bench reads `CTRL` `0x08` after a core reset and `REVISION` `0x11` and
  `0x91`; mutants and coverage pass on the 1.2 sources.
- The mask report: the base top differs from 1.1 in M2, M3, V1 and V2 only,
  the final top in M2 to M4 and V1 to V3, and each slice in no layer.
- Every DRC window that holds a changed wire was checked, none failing.
- Every own check passed on the changed tops, and every figure equals 1.1's
  (flat worst +6.9 ps base, +6.3 ps final). The run's last step, the final's
  targets, failed on the one listed miss: the final slice places at 51.7% of
  its core against about 54%.
- The **base revision is signed off**, and the **final revision is signed off
  but for that utilization target**, as in 1.1.
- The spare-flop trial (not released) joined a spare flop to a scan chain by
  metal alone, with its own chain list, and the chain shifts.
- Still open: the final slice's utilization (51.7% against about 54%,
  [signoff/pending](signoff/pending)), the DRC coverage goal of 1.1 (every
  slice window, three quarters of each top's;
  [runs/drc_coverage.rst](runs/drc_coverage.rst)), the slice size estimate,
  and the weaknesses listed in the release note.

Release 1.1 (`6692692`) added the spare cells and `REVISION` to every level
and recorded the base layers. The repository still builds it: the 1.2 changes
are patches and stages of their own, the 1.2 release run rebuilt all four 1.1
levels and matched their record, and `make signoff-r11` keeps 1.1's sequence
of sign-off steps. Run whole on the 1.2 release build after the 1.2 run (at
`7252ffa`), it gave `SIGNOFF PASS` at all four 1.1 levels with 1.1's figures
and wrote base-layer records equal to the committed ones; its last step failed
on the same listed utilization miss.

The unit comes in two revisions: `base`, with opcodes 14 and 15 reserved, and
`final`, which adds the `FRECPE` and `FRSQRTE` estimates as a patch in
[eco/](eco/README.rst) on the frozen base (RTL freeze at `48fe76b`,
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)) and sets the revision bit of
`REVISION`. The final is laid out on the base's floorplan and keeps its
outline, pins, slice places and register-file places.

Figures below come from the release 1.2 run at `7252ffa` (rows in
[runs/runs.csv](runs/runs.csv) and [runs/signoff.csv](runs/signoff.csv)),
except where a row names release 1.1 (`6692692`): the slices and the size
figures are the 1.1 layouts', which 1.2 rebuilds unchanged. The 1 GHz column
comes from the release 1.3 run at `b480742`.

| Target | Required | Base | Final | 1 GHz base (1.3) | Source |
| --- | --- | --- | --- | --- | --- |
| FMA throughput, normal operands | 1 per cycle | 1.000 | 1.000 | 1.000 | bench `test=workload` |
| FMA latency, acceptance to completion | at most 12 cycles | 10 | 10 | 10 | bench `test=workload` |
| Bench, mutants, coverage | all pass | pass on both levels | pass on both levels | pass on both levels (testbench locked, one patched line) | whole sign-off runs |
| Estimate accuracy | stated bound | opcodes reserved (default NaN, NV) | FRECPE 2^-7.48, FRSQRTE 2^-7.31 over every input | opcodes reserved (base revision) | `make -C model check-estimates` |
| Slice size | about 23,100 cells (25,000 final) | 18,228 at OQ_DEPTH 12: **missed**, planned size corrected | 19,233 | 18,507 at 1.000 ns (sign-off `synth_cells`) | synthesis at SS |
| Top size | about 13,000 cells | 13,414 (the 1.2 RTL as synthesized for `equiv`; the layout is the 1.1 top of 13,430) | 13,453 (1.1: 13,427) | 13,407 | sign-off `synth_cells` |
| Unit, placed cells | about 213,000 | 222,073 (top 29,889 and 8 x 24,023), spares included | 235,114 (top 29,410 and 8 x 25,713) | 227,493 (top 29,325 and 8 x 24,771), spares included | `make check-targets` |
| Slice outline | square, 50% (base), near 54% (final) | 90.72 um square, 50.1% (50.5% with spares) | the base's, 51.7% (52.1% with spares): **missed** | the base's, 50.5% (50.8% with spares) of the scan-inserted netlist; 54.6% routed | `make check-targets` |
| Top outline | about 2:1 | 416.88 x 207.36 um, 2.01:1 | the base's (`[frozen]`) | the base's (`[frozen]` against the rebuilt 1.2 top) | `make check-targets`, sign-off `frozen` |
| Channels between slice columns | at most 12 um | 10.8 um | 10.8 um | 10.8 um | `make check-targets` |
| Slice setup at SS / hold at FF | met, 5% OCV | +102.3 ps / +7.0 ps, estimate (a) | +102.0 ps / +6.7 ps, estimate (a) | +50.0 ps / +6.3 ps at 1.000 ns, estimate (a) | slice sign-off |
| Register-file paths with the macro's delays scaled by the kit's corner spread (a) | met | from the macros +3.6 ps setup SS (+28.2 at the point), +98.8 ps hold FF; to them +227.2 / +27.0 ps | from the macros -0.1 ps setup SS: **missed** (+24.5 at the point); hold and paths to them met | from the macros -48.6 ps setup SS (-24.0 at the point): **missed**; hold and paths to them met | `make macro-paths-all` at `7506d77` on the release layouts ([runs/macro_paths.rst](runs/macro_paths.rst)) |
| Top setup at SS / hold at FF | met, 5% OCV | +150.9 ps / +12.7 ps | +162.3 ps / +5.2 ps | +45.6 ps / +8.6 ps at 1.000 ns | top sign-off |
| Flag loops, flat across levels | one cycle | replay +455.1 ps, full +490.0 ps at SS | replay +367.7 ps, full +427.7 ps | replay +305.5 ps, full +291.5 ps at SS (worst of each loop's three groups) | `make flat-timing` (worst endpoint of each loop, the issue clock gate's enable) |
| Flat timing, both modes | met | worst +6.9 ps (hold), estimate (a) | worst +6.3 ps (hold), estimate (a) | worst +6.6 ps (hold), estimate (a) | `make flat-timing flat-timing-shift`, `make check-targets` |
| Port-register skew across levels | at most 30 ps | 19.7 ps SS, 17.6 ps FF | 24.6 ps SS, 19.1 ps FF | 26.8 ps SS, 15.7 ps FF | `make flat-timing`, `make check-targets` |
| SLVT share | at most 32% | 0.5% of the unit's cells | 0.3% | 3.8% slice, 1.9% top, 3.6% unit | `make check-targets` |
| Layers | slice M1-M5, top M1-M7, M8-M9 supply | as set | as set | as set | `make check-floorplan`, sign-off routing |
| Static IR drop | slice 0.5%, top 2.5%, unit 3% | 0.333%, 1.60%, 1.93% | 0.332%, 1.61%, 1.94% | 0.38%, 1.82%, 2.20% | sign-off, `make check-targets` |
| Power at TT |  | slice 23.59 mW, top 195.7 mW | slice 23.71 mW, top 196.4 mW | slice 26.83 mW, top 223.5 mW | sign-off |
| Scan | full scan | 17 chains at the top (41,490 flops), 8 a slice (4,543), all shift; spare flops stay out of the chains | 41,970 and 4,603 flops, all shift | 17 chains at the top, 8 a slice, all shift | `make scan-shift SCAN_STAGE=6_final` |
| Four-state run after reset | no unknown control output | pass on the 1.2 base sources, replay flags high in 32 cycles (b) | pass on the 1.2 final sources, 32 cycles (b) | pass on the 1.3 sources, 32 cycles (b) | `make four-state` with `FOUR_STATE_DESIGN`, `make four-state-replay-fault` (runs at `7506d77`) |
| Protocol models | no error, under 5 minutes | no error | the base's | the base's | `make model` |
| DRC windows checked (1.1 layouts) | every slice window, three quarters of each top's | none failing; slice 91 of 100 (whole run and 26 seeds), top 532 of 882 (whole run and 6 seeds): **not reached** ([runs/drc_coverage.rst](runs/drc_coverage.rst)) | none failing; slice 89 of 100 (17 seeds), top 481 of 882 (5 seeds): **not reached** | see below the table | `signoff run`, `--seed N` |
| DRC of the windows with a 1.2 wire | every one | 2 of 2 (whole run and seed 4), none failing | 2 of 2 (whole run and seed 4), none failing | not applicable (new base layers) | `make r12-drc-windows` |
| Spare cells | about 1% of placed cells | slice 240 (1.00%), top 360 in 24 clusters (1.20%); none used by 1.2 | slice 240 (0.93%), top 360 in 24 clusters (1.22%); none used by 1.2 | slice 240 (0.97%), top 345 (1.18%) | spare reports, `make check-targets` |
| Pins and outline against release 1.0 | unchanged | as recorded | as recorded | as recorded; hand-off LEF pins equal 1.2's | `make check-pins final-check-pins` |
| Base-layer record | reproduced by a clean build | all four levels match in the 1.2 release run |  | both levels match `signoff/base_layers_1ghz` in the 1.3 release run | `make r12-base-layers` |
| `CTRL` after a core reset, `REVISION` | `0x08`; `0x11` base, `0x91` final | `0x08`, `0x11` | `0x08`, `0x91` | `0x08`, `0x20` | bench on the 1.2 sources (`test=ring`, `test=timing`, `test=reset_core`) |
| Metal-only change | no cell added, removed, resized or moved; clock tree kept | 0 cells changed, 4 nets rerouted | 0 cells changed, 4 nets rerouted | not applicable | sign-off `frozen` |
| Masks of 1.2 against 1.1 | tops: routing metal and vias only; slices: none | top M2 M3 V1 V2; slice none | top M2 M3 M4 V1 V2 V3; slice none | not applicable (full mask set) | `make r12-mask-reports` |
| `pt_in` stage (west pass-through) | setup at SS, hold at SS and FF | 2 or 3 delay cells a bit (1,545), +169.6 ps setup at 1.176 ns | the base's | 2 cells a bit (1,152), +89.3 ps setup SS, +20.9 ps hold FF | `make pt-window` ([runs/speed_grade.rst](runs/speed_grade.rst)) |
| Hand-off SDC clocks | the sign-off configuration's period | | | 12 of 12 SDCs: 1,000 ps func, 10 ns shift | `make ghz-handoff-clock-check` |
| DRC windows checked (1 GHz layouts) | every slice window, three quarters of the top's | | | none failing; slice 84 of 100 (whole run and 8 seeds), top 177 of 882 (whole run): **not reached** ([runs/drc_coverage.rst](runs/drc_coverage.rst)) | `signoff run`, `--seed N`, `scripts/drc_coverage.sh` |
| Sign-off | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS at 1.000 ns | `signoff run` in `make signoff` |

(a) The register file has a typical view only, so every slack of a path that
starts or ends at it is an estimate, and so is each figure above that includes
such paths. Scaled by the spread of the kit's own flop between TT and SS or FF
(widest over its tables, x1.515 and x0.703; "at the point" x1.407 and x0.754,
at 5 ps and 1.44 fF), the read path misses setup at SS in the final slice and
at 1 GHz. Both misses are listed in [signoff/pending](signoff/pending); no
constraint was changed.

(b) The run writes `CTRL` with `ftz` clear over the ring before its burst, so
that the burst's subnormal product takes the assist on every release's
sources, and fails unless a slice's replay flag was high; without the write it
fails on the 1.2 and 1 GHz sources, whose `CTRL` resets with `ftz` set. It
passes on the 1.1 sources too. The full flags stay low in the run. The release
runs of 1.2 and 1.3 ran the earlier run, which held the ring idle and reached
the assist only on the 1.1 sources.

The drop's growth per slice against the base, placed cells of the unit and the
final revision's own checks are in [runs/final_revision.rst](runs/final_revision.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of both levels, one module per file |
| `eco/` | the final revision (patches to the slice's RTL and the testbench, the seed-table generator) and release 1.2 (patches to the top's RTL, the testbench and the case generator), with their make files |
| `tb/` | self-checking testbench of the top, and simulation models of the kit's clock gate and of the register-file macro |
| `model/` | reference model of the lane ops (C), its host check, the testbench's case generator, and the Murphi models of the issue protocol (`model/murphi`) |
| `tests/cases/` | generated testbench programs and expected results; `tests/faults/` holds the deliberate faults that each own check must catch; `tests/unit/lane` the lane's unit test |
| `constraints/` | SDC of each level in the functional and the scan-shift mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts of each level; `flow/metal` the metal-only change of release 1.2 and its trials |
| `scripts/` | scan swap and stitching, and the own checks: floorplan targets, flat timing, scan shift, four-state run, targets that sign-off does not measure |
| `signoff/` | sign-off configuration of each level, the specification's limits, the list of open items (`signoff/pending`), and the release records of pins (`signoff/pins`) and of placed cells and wires (`signoff/base_layers`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in [tools/README.rst](tools/README.rst). The test command, which
CI runs on every landing, is

    make ci

It runs the testbench, mutants and coverage of both levels of both revisions,
and of both tops on the 1.2 sources, through `signoff`, the four-state run on the sources of every release and its faults, takes the slice through
synthesis and global placement, proves the placed netlist equal to the RTL,
runs `signoff run --early` on both levels and holds the placed slice to its
floorplan and scan targets. It also shows the flow's reader of the ports that
the constraints hold by case analysis refusing files it cannot take
(`make held-ports-fault`).

`make signoff` is release 1.3: it builds the 1.1 and 1.2 levels it starts
from, lays out both 1 GHz levels, runs `signoff run` on them and then the own
checks on the 1 GHz levels (among them the four-state run and its replay fault
and the register-file paths), and the hand-off views. `make signoff-r12` is
release 1.2. It builds every level of both revisions from
the sources to GDS, checks the four levels against the base-layer record of
1.1, makes the metal-only change on both tops (`make r12-layout`, into
`build/pnr/r12`), compares the masks (`make r12-mask-reports`), runs
`signoff run` on each slice and on each changed top, DRC seeds until every
window with a changed wire is checked (`make r12-drc-windows`), and then the
own checks on the changed tops: the scan shift of every chain, the four-state
run, flat timing in both modes, the register-file paths
(`make macro-paths`), `make check-targets` and `make drc-macro-rails`. It stops at the first failing step and logs each step's
wall time in `build/signoff_steps.txt`. `make signoff-r11` runs release 1.1's
sequence on the same sources, since every 1.2 change is a patch or a stage of
its own, and `make r12-handoff` builds the hand-off views of both changed tops. `make handoff` builds the hand-off views
of the base (GDS, scan netlists, SPEF and SDC of both levels at SS, TT and FF,
and the unit's LEF and Liberty) into `build/handoff/base`, and
`make handoff PNR_DIR=build/pnr/final` those of the final into
`build/handoff/final`. Other targets: `make model` (the reference model's
checks and the Murphi models, outside CI), `make final-src` (the patched copy
of the final revision), `make final-layout-slice final-layout-top`,
`make final-check-floorplan` and its fault, `make flat-timing`,
`make scan-shift`, `make four-state` and `make check-targets`, each with a
fault target that shows it failing.

The outline and pins of both levels at release 1.0 are recorded in
`signoff/pins`, and `make check-pins` holds the routed levels to them
(`make final-check-pins` the final's, `make check-pins-placed` the placed
slice). From release 1.1 on, `make base-layers-record` writes digests of every
level's placed cells and of its wires and vias per layer into
`signoff/base_layers`, and `make check-base-layers` compares a rebuild with
them, naming the cells or wires that differ when only a few do. Both checks
have a fault target (`make check-pins-fault`, `make check-base-layers-fault`).
`make metal-trial` makes the trial metal-only change of
[runs/metal_trial.rst](runs/metal_trial.rst) on copies of the routed base
levels and runs sign-off's `frozen`, `equiv` and timing on them, and
`make metal-spare-trial` joins a spare flop to a scan chain of the changed top
by metal ([runs/metal_change.rst](runs/metal_change.rst)). The 1.2 stage has
its own faults: `make r12-splice-fault`, `make mask-report-fault` and
`make r12-bench-fault`.
