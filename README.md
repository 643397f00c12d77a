# kenilworth-vfpu

kenilworth-vfpu is the vector floating-point unit of the radar DSP. It executes
decoded IEEE 754 binary32 vector ops (FMA, add, multiply, compare, convert) on
16 lanes, two in each of eight identical slice partitions (`vfpu_slice`, three
64x64 register-file macros each) under a top (`vfpu`), in ASAP7 at 850 MHz.

![Placed top level: eight slices in two mirrored rows about the spine](runs/top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports, registers
and arithmetic rules in [doc/interface.rst](doc/interface.rst) and the review
of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Figures below come from commit `bd6f9a4`
(the CI run of that commit for synthesis, placement and the bench; OQ_DEPTH
12). Every open item stands in [signoff/pending](signoff/pending).

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| FMA throughput, normal operands | 1 per cycle | 1.000 | bench `test=workload` |
| FMA latency, acceptance to completion | at most 12 cycles | 10 | bench `test=workload` |
| Bench | all runs pass | 12 of 12 | `signoff --only bench`, both levels |
| Mutants, slice | 26 of 30, 14 of 20 | passed | `signoff --only mutants` |
| Mutants, top | 26 of 30, 14 of 20 | 24 of 30: **open** | `signoff --only mutants` |
| Coverage (lines, branches) | 90% | passed, both levels | `signoff --only coverage` |
| Slice size | about 23,100 cells (base) | 18,228 at OQ_DEPTH 12, the nearest depth | synthesis at SS |
| Top size | about 13,000 cells | 13,355 | synthesis at SS |
| Slice outline | square, 50% utilization | 90.72 um square, 50.2% | placed slice |
| Top outline | about 2:1 | 416.88 x 207.36 um, 2.01:1 | placed top |
| Channels between slice columns | at most 12 um | 10.8 um | placed top |
| Setup at SS, placed, slice | within about 5% of 1.176 ns | +83.6 ps | placed and stitched slice |
| Setup at SS, placed, top | within about 5% of 1.176 ns | +203 ps | placed and stitched top |
| Flag loops, flat | one cycle | +541 ps (replay), +614 ps (full) | `make flat-timing`, placement parasitics |
| SLVT share | at most 32% | 1.1% of the unit's cells | `make check-targets` |
| Layers | slice M1-M5, top M1-M7, M8-M9 supply | as set | `make check-floorplan` |
| Static IR drop | 3% (0.5% slice, 2.5% top) | not measured yet: **open** | |
| Hold at FF, routed sign-off | no violation | not run yet: **open** | |
| Sign-off | SIGNOFF PASS at both levels | no whole run yet: **open** | |

The protocol's pipeline model passes at OQ_DEPTH 4 and 8 (`make model`); the
model of the messages between top and slices is not written yet.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | self-checking testbench of the top, and simulation models of the kit's clock gate and of the register-file macro |
| `model/` | reference model of the lane ops (C), its host check, the testbench's case generator, and the Murphi models of the issue protocol (`model/murphi`) |
| `tests/cases/` | generated testbench programs and expected results; `tests/faults/` holds the deliberate faults that each own check must catch; `tests/unit/lane` the lane's unit test |
| `constraints/` | SDC of each level in the functional and the scan-shift mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts of each level |
| `scripts/` | scan swap and stitching, and the own checks: floorplan targets, flat timing, scan shift, four-state run, targets that sign-off does not measure |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the list of open items (`signoff/pending`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in [tools/README.rst](tools/README.rst). The test command, which
CI runs on every landing, is

    make ci

It runs the testbench and mutants of both levels through `signoff`, takes the
slice through synthesis and global placement, proves the placed netlist equal
to the RTL, runs `signoff run --early` on both levels and holds the placed
slice to its floorplan and scan targets. Other targets: `make model` (the
reference model's host check and the Murphi models, outside CI),
`make place-slice place-top`, `make flat-timing`, `make scan-shift`,
`make four-state`, `make check-targets`.
