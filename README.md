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

The design is **not signed off**. The RTL of the base revision is frozen at
commit `48fe76b` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The slice passes
its whole sign-off run on that RTL (`SIGNOFF PASS vfpu_slice`, layout of commit
`d05477f`). The top's whole run on the layout of commit `92987b8` passes every
check but one DRC rule (M4.W.3), which the run sees only at the top, on the
slice's vias to its register files' rails, and which is listed as a fault of
the tool in [signoff/pending](signoff/pending); `make drc-macro-rails` stands
in for it. See [runs/top_signoff.rst](runs/top_signoff.rst). Synthesis figures come from the
CI run of commit `9dd0c25` (top resynthesized at `48fe76b`), routed and sign-off
figures from the runs in [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv).

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| FMA throughput, normal operands | 1 per cycle | 1.000 | bench `test=workload` |
| FMA latency, acceptance to completion | at most 12 cycles | 10 | bench `test=workload` |
| Bench | all runs pass | 12 of 12, both levels, RTL and final netlists | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 | passed, both levels | whole sign-off runs |
| Coverage (lines, branches) | 90% | slice 100% and 100%, top passed | whole sign-off runs, CI since the freeze |
| Slice size | about 23,100 cells (base) | 18,228 at OQ_DEPTH 12, the nearest depth: **missed** | synthesis at SS |
| Top size | about 13,000 cells | 13,423 | synthesis at SS, `48fe76b` |
| Slice outline | square, 50% utilization | 90.72 um square, 50.2% | `make check-targets` |
| Top outline | about 2:1 | 416.88 x 207.36 um, 2.01:1 | `make check-targets` |
| Channels between slice columns | at most 12 um | 10.8 um | `make check-targets` |
| Slice setup at SS / hold at FF | met, 5% OCV | +95.7 ps / +7.7 ps | slice sign-off |
| Top setup at SS / hold at FF | met, 5% OCV | +140.0 ps / +8.9 ps | top sign-off, `92987b8` |
| Flag loops, flat across levels | one cycle | replay +575.2 ps, full +531.9 ps to the issue register at SS | `make flat-timing` ([runs/flat_timing.txt](runs/flat_timing.txt)) |
| Hold across and inside the levels, flat | met | +25.9 ps SS, +7.9 ps FF | `make flat-timing` |
| Clock skew at port registers across levels | at most 30 ps (slice input budget) | 25.0 ps SS, 20.2 ps FF over 3,340 registers | `make flat-timing`, `make check-targets` |
| SLVT share | at most 32% | 0.4% of the unit's routed cells | `make check-targets` |
| Layers | slice M1-M5, top M1-M7, M8-M9 supply | as set | `make check-floorplan`, sign-off routing |
| Static IR drop, slice | 0.5% | 0.333% VDD, 0.27% VSS | slice sign-off |
| Static IR drop, top | 2.5% | 1.60% VDD, 1.54% VSS | top sign-off, `92987b8` |
| Static IR drop, unit | 3% | 1.93% (slice 0.33% plus top 1.60%) | `make check-targets`, `92987b8` |
| Scan | 8 chains a slice, 17 at the top | every chain shifts on the routed netlists, 41,490 flops at the top | `make scan-shift SCAN_STAGE=6_final` |
| Four-state run after reset | no unknown control output | passed | `make four-state` |
| Protocol models | no error, under 5 minutes | pipeline at depth 4 and 8, messages: no error | `make model` |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top: **open** (drc M4.W.3, a fault of the tool) | `signoff run` |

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

It runs the testbench, mutants and coverage of both levels through `signoff`,
the four-state run and its fault, takes the slice through synthesis and global
placement, proves the placed netlist equal
to the RTL, runs `signoff run --early` on both levels and holds the placed
slice to its floorplan and scan targets. Other targets: `make model` (the
reference model's host check and the Murphi models, outside CI),
`make place-slice place-top`, `make flat-timing`, `make scan-shift`,
`make four-state`, `make check-targets`, `make drc-macro-rails` (the stand-in
for the DRC rule that the top's run cannot judge).
