# kenilworth-vfpu

kenilworth-vfpu is the vector floating-point unit of the radar DSP. It executes
decoded IEEE 754 binary32 vector ops (FMA, add, multiply, compare, convert) on
16 lanes, two in each of eight identical slice partitions (`vfpu_slice`, three
64x64 register-file macros each) under a top (`vfpu`), in ASAP7 at 850 MHz.

![Routed unit: eight slices in two mirrored rows about the spine, wires of M4 to M7](runs/top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers
and arithmetic rules in [doc/interface.rst](doc/interface.rst), the review of
the plan in [doc/design_review.rst](doc/design_review.rst) and the notes for the
team that places the unit in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1 is commit `6692692`** (release note in
[doc/release.rst](doc/release.rst)). It adds spare cells to every level of
both revisions and the ring register `REVISION` (`0x10` base, `0x90` final),
so that a later fix can be made in the metal layers alone, and it keeps the
outline and pins of release 1.0 (`5e37b13`, tag `v1.0`) by the committed
record in `signoff/pins`. Its release run, `make signoff` from a clean
checkout with an empty build folder at 8 threads (1 h 9 min), gave
([runs/make_signoff.rst](runs/make_signoff.rst)):

- `SIGNOFF PASS` at all four levels: `vfpu_slice`, `vfpu`,
  `vfpu_slice_final` and `vfpu_final`.
- Every own check of both revisions passed (scan shift, four-state, flat
  timing in both modes, DRC rail vias, pins against the 1.0 record, the
  base-layer record and its fault), and the base's ten targets. The run's last
  step, the final's targets, failed on one listed miss: the final slice places
  at 51.7% of its core against about 54% (the drop adds 3.0% of synthesized
  area where the requirements estimated 8%; no cells are added to reach a
  size; [signoff/pending](signoff/pending)).
- The **base revision is signed off**, and the **final revision is signed off
  but for that utilization target**.
- The digests of every level's placed cells and wires per layer are committed
  in `signoff/base_layers`; a second clean build of `6692692` at 4 threads
  matched all four levels.
- A trial metal-only change on copies of the base levels (revision bit 0
  stepped, two spare inverters in series) passed sign-off's `frozen`
  (base_layers, clock_tree), `equiv` against the stepped RTL and timing
  ([runs/metal_trial.rst](runs/metal_trial.rst)).
- Still open: the DRC coverage goal (every slice window, three quarters of
  each top's; [runs/drc_coverage.rst](runs/drc_coverage.rst)), the slice size
  estimate, and the weaknesses listed in the release note.

The first release 1.1 run (`dd3c22d`) failed the final top's electrical check
on 13 pins of the scan-enable tree: the flow repaired slew with `scan_en` held
at 0 by case analysis, and the timer gives a held port's tree no slew. Since
`6692692` every design-rule repair runs with the held test ports released
(specification, section Clocks, resets and test); all four layouts changed with it.

The unit comes in two revisions: `base`, with opcodes 14 and 15 reserved, and
`final`, which adds the `FRECPE` and `FRSQRTE` estimates as a patch in
[eco/](eco/README.rst) on the frozen base (RTL freeze at `48fe76b`,
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)) and sets the revision bit of
`REVISION`. The final is laid out on the base's floorplan and keeps its
outline, pins, slice places and register-file places.

Figures below come from the release 1.1 run at `6692692` (rows in
[runs/runs.csv](runs/runs.csv) and [runs/signoff.csv](runs/signoff.csv)).

| Target | Required | Base | Final | Source |
| --- | --- | --- | --- | --- |
| FMA throughput, normal operands | 1 per cycle | 1.000 | 1.000 | bench `test=workload` |
| FMA latency, acceptance to completion | at most 12 cycles | 10 | 10 | bench `test=workload` |
| Bench, mutants, coverage | all pass | pass on both levels | pass on both levels | whole sign-off runs |
| Estimate accuracy | stated bound | opcodes reserved (default NaN, NV) | FRECPE 2^-7.48, FRSQRTE 2^-7.31 over every input | `make -C model check-estimates` |
| Slice size | about 23,100 cells (25,000 final) | 18,228 at OQ_DEPTH 12: **missed**, planned size corrected | 19,233 | synthesis at SS |
| Top size | about 13,000 cells | 13,430 | 13,427 (the final's RTL on the final's views) | sign-off `synth_cells` |
| Unit, placed cells | about 213,000 | 222,073 (top 29,889 and 8 x 24,023), spares included | 235,114 (top 29,410 and 8 x 25,713) | `make check-targets` |
| Slice outline | square, 50% (base), near 54% (final) | 90.72 um square, 50.1% (50.5% with spares) | the base's, 51.7% (52.1% with spares): **missed** | `make check-targets` |
| Top outline | about 2:1 | 416.88 x 207.36 um, 2.01:1 | the base's (`[frozen]`) | `make check-targets`, sign-off `frozen` |
| Channels between slice columns | at most 12 um | 10.8 um | 10.8 um | `make check-targets` |
| Slice setup at SS / hold at FF | met, 5% OCV | +102.3 ps / +7.0 ps | +102.0 ps / +6.7 ps | slice sign-off |
| Top setup at SS / hold at FF | met, 5% OCV | +150.9 ps / +12.7 ps | +162.3 ps / +5.2 ps | top sign-off |
| Flag loops, flat across levels | one cycle | replay +455.1 ps, full +490.0 ps at SS | replay +367.7 ps, full +427.7 ps | `make flat-timing` (worst endpoint of each loop, the issue clock gate's enable) |
| Flat timing, both modes | met | worst +6.9 ps (hold) | worst +6.3 ps (hold) | `make flat-timing flat-timing-shift`, `make check-targets` |
| Port-register skew across levels | at most 30 ps | 19.7 ps SS, 17.6 ps FF | 24.6 ps SS, 19.1 ps FF | `make flat-timing`, `make check-targets` |
| SLVT share | at most 32% | 0.5% of the unit's cells | 0.3% | `make check-targets` |
| Layers | slice M1-M5, top M1-M7, M8-M9 supply | as set | as set | `make check-floorplan`, sign-off routing |
| Static IR drop | slice 0.5%, top 2.5%, unit 3% | 0.333%, 1.60%, 1.93% | 0.332%, 1.61%, 1.94% | sign-off, `make check-targets` |
| Power at TT | | slice 23.59 mW, top 195.7 mW | slice 23.71 mW, top 196.4 mW | sign-off |
| Scan | full scan | 17 chains at the top (41,490 flops), 8 a slice (4,543), all shift; spare flops stay out of the chains | 41,970 and 4,603 flops, all shift | `make scan-shift SCAN_STAGE=6_final` |
| Four-state run after reset | no unknown control output | pass | pass | `make four-state` |
| Protocol models | no error, under 5 minutes | no error | the base's | `make model` |
| DRC windows checked | every slice window, three quarters of each top's | none failing; slice 91 of 100 (whole run and 26 seeds), top 532 of 882 (whole run and 6 seeds): **not reached** ([runs/drc_coverage.rst](runs/drc_coverage.rst)) | none failing; slice 89 of 100 (17 seeds), top 481 of 882 (5 seeds): **not reached** | `signoff run`, `--seed N` |
| Spare cells | about 1% of placed cells | slice 240 (1.00%), top 360 in 24 clusters (1.20%) | slice 240 (0.93%), top 360 in 24 clusters (1.22%) | spare reports, `make check-targets` |
| Pins and outline against release 1.0 | unchanged | as recorded | as recorded | `make check-pins final-check-pins` |
| Base-layer record | reproduced by a clean build | all four levels match | | `make check-base-layers` |
| Sign-off | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | `signoff run` in `make signoff` |

The drop's growth per slice against the base, placed cells of the unit and the
final revision's own checks are in [runs/final_revision.rst](runs/final_revision.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of both levels, one module per file |
| `eco/` | the final revision: patches to the slice's RTL and the testbench, the seed-table generator and their make file |
| `tb/` | self-checking testbench of the top, and simulation models of the kit's clock gate and of the register-file macro |
| `model/` | reference model of the lane ops (C), its host check, the testbench's case generator, and the Murphi models of the issue protocol (`model/murphi`) |
| `tests/cases/` | generated testbench programs and expected results; `tests/faults/` holds the deliberate faults that each own check must catch; `tests/unit/lane` the lane's unit test |
| `constraints/` | SDC of each level in the functional and the scan-shift mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts of each level |
| `scripts/` | scan swap and stitching, and the own checks: floorplan targets, flat timing, scan shift, four-state run, targets that sign-off does not measure |
| `signoff/` | sign-off configuration of each level, the specification's limits, the list of open items (`signoff/pending`), and the release records of pins (`signoff/pins`) and of placed cells and wires (`signoff/base_layers`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in [tools/README.rst](tools/README.rst). The test command, which
CI runs on every landing, is

    make ci

It runs the testbench, mutants and coverage of both levels of both revisions
through `signoff`, the four-state run and its fault, takes the slice through
synthesis and global placement, proves the placed netlist equal to the RTL,
runs `signoff run --early` on both levels and holds the placed slice to its
floorplan and scan targets. It also shows the flow's reader of the ports that
the constraints hold by case analysis refusing files it cannot take
(`make held-ports-fault`).

`make signoff` builds every level of both revisions from the sources to GDS,
runs `signoff run` on each and then the own checks: the scan shift of every
chain, the four-state run, flat timing in both modes, `make check-targets` and
`make drc-macro-rails`. It stops at the first failing step and logs each step's
wall time in `build/signoff_steps.txt`. `make handoff` builds the hand-off views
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
levels and runs sign-off's `frozen`, `equiv` and timing on them.
