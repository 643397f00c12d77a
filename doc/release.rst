Release 1.3 of kenilworth-vfpu
==============================

Release 1.3 is commit ``b480742`` (tag ``v1.3``). It is a 1 GHz speed grade
of the base revision: the function of the 1.2 base part, ``CTRL`` resetting
to ``0x08`` included, laid out anew with ``clk_core`` at 1.000 ns on a new set
of base layers, so ``REVISION`` reads ``0x20``. The levels are
``vfpu_slice_1ghz`` and ``vfpu_1ghz``, and the part keeps the outline, pins
and pin order of the 1.0 record. There is no final revision at 1 GHz.

Delivered
---------

* The 1.3 sources as patches on a copy of the 1.2 base sources
  (``eco/r13.patch``, ``eco/r13_tb.patch``, ``make r13-src``). The bench patch
  changes the one line that gives the expected ``REVISION`` code, which
  ``make r13-tb-patch-check`` proves against the 1.2 bench.
* Constraints of both levels in both modes, with the slice's port budgets
  taken again from the routed 1.2 top (plan, section Release 1.3).
* The 1 GHz flow in files of its own (``flow/grade.mk``, ``flow/grade/``) and
  two variables whose defaults leave every 1.1 stage as it was, with its own
  build folders and base-layer record (``signoff/base_layers_1ghz``).
* Sign-off configurations ``signoff/vfpu_slice_1ghz.toml`` and
  ``signoff/vfpu_1ghz.toml`` with the locked limits of their names.
* Hand-off views of the 1 GHz unit (``make ghz-handoff``) written from the
  grade's constraints, and a check of every hand-off SDC's clock against the
  sign-off configuration.
* Reports: the ``pt_in`` hold window (``make pt-window``), DRC coverage by
  seeds (``scripts/drc_coverage.sh``), and the comparison of the two grades
  (``runs/speed_grade.rst``).
* The plan's section Release 1.3, review findings 34 to 37, ``REVISION`` in
  the interface specification, and the integration notes of the 1 GHz part.

What was run
------------

``make signoff`` on a clean clone of ``b480742`` with an empty build folder,
8 threads (``runs/make_signoff.rst``). It rebuilt the four 1.1 levels against
their record and the 1.2 top, built both 1 GHz levels, matched them to their
base-layer record and signed them off.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice_1ghz``
     - ``SIGNOFF PASS``, 29 checks
     - +50.0 ps, +6.3 ps
     - 0.38%, 26.83 mW
   * - ``vfpu_1ghz``
     - ``SIGNOFF PASS``, 30 checks, ``frozen`` and ``lock`` among them
     - +45.6 ps, +8.6 ps
     - 1.82%, 223.5 mW

The own checks passed: flat timing in both modes (worst +6.6 ps, the flag
loops +305.5 and +291.5 ps at SS), port-register skew 26.8 ps at SS and
15.7 ps at FF, scan shift of every chain, the four-state run, the floorplan
and pins against the base and the 1.0 record, the rail vias and the targets
(SLVT 3.8% slice, 1.9% top, 3.6% unit; unit drop 2.20%). The hand-off views
were built and every SDC gives ``clk_core`` 1,000 ps.

``make signoff-r12`` ran on another clean clone of ``b480742`` at the same
time, from 15:21 to 18:56, the two runs queueing for the sign-off lock. It
rebuilt the four 1.1 levels and matched them to their record, made the metal
change (the mask reports as at ``7252ffa``: base top M2, M3, V1, V2, final top
six routing layers, slices none) and gave ``SIGNOFF PASS`` at all four 1.2
levels with the figures of ``7252ffa`` (``vfpu_slice`` +102.3/+7.0 ps,
``vfpu_slice_final`` +102.0/+6.7 ps, ``vfpu_r12`` +150.9/+12.7 ps,
``vfpu_final_r12`` +162.3/+5.2 ps), now with ``lock`` passing. The DRC of
the changed windows and every own check passed. Its last step, the final's
targets, failed on the listed final slice utilization (51.7% against about
54%), as at ``7252ffa``. Release 1.2 therefore stays buildable from this
commit.

CI (``.ci/run``) runs the bench and lock of both 1 GHz levels, the
bench-patch check and its fault, the ``REVISION`` fault and the slice's own
bench at 1.000 ns, and rebuilds the 1.1 slice against its base-layer record.

Not run or not reached
----------------------

* The DRC coverage goal of the new layouts: the slice's whole run and seeds 2
  to 9 checked 84 of its 100 windows, and the top's whole run 177 of 882,
  none failing; no top seed was run (``runs/drc_coverage.rst``,
  ``signoff/pending``).

* The slice's own bench (``make r13-slice-bench``), which sign-off runs as the
  fault command of the slice's configuration, ran at 1.176 ns at
  ``b480742``; the period became a variable after the release
  (``SLICE_BENCH_PERIOD``), and it passes at 1.000 ns.
* The ``pt_in`` windows are stated in the plan after the first 1 GHz layout,
  not before it, and the flow's padding rule was not changed for them.
* The closure steps beyond synthesis at the new period (SLVT on chosen cones,
  sizing, placement, useful skew, a logic change) were not needed and not
  tried.
* What 1.2 left open stays open: the final slice's utilization, the 1.1 DRC
  coverage goal, the slice size estimate, the equivalent ``REVISION`` bit 3
  mutant, and the weaknesses of release 1.2 below.
* Found after the release: the four-state run of this release, and of 1.2,
  held the ring idle, so with ``CTRL`` resetting with ``ftz`` set its burst
  never reached the assist and it checked the reset path alone; the run was
  mended after ``b480742`` and passes on the 1.3 sources with the replay flags
  high. The slice's timing through the register files is an estimate, since
  the macro has a typical view only; with its delays scaled by the kit's
  spread between corners, the read path misses setup at SS by 48.6 ps on this
  release's slice (*Register-file paths of the slices: estimates*,
  ``signoff/pending``).

Release 1.2 of kenilworth-vfpu
==============================

Release 1.2 is commit ``7252ffa``. It is the first metal-only change on the
base layers of release 1.1, in both revisions: ``CTRL`` resets to ``0x08``,
so flush-to-zero is on from a core reset, and ``REVISION`` reads ``0x11`` in
the base and ``0x91`` in the final. Only the two tops change, in routing
metal and vias; the slices are the 1.1 layouts.

Delivered
---------

* The 1.2 sources as an ECO: patches in ``eco/`` that make applies to copies
  of the frozen sources, the final's after its own (``eco/README.rst``). The
  1.1 RTL, bench, model, cases and scripts are unchanged, and
  ``make signoff-r11`` still builds and signs off release 1.1: run on the
  release build after the 1.2 run, it gave ``SIGNOFF PASS`` at all four 1.1
  levels (``runs/make_signoff.rst``).
* The specification of the change: ``CTRL``'s reset value and ``REVISION``'s
  code per release, and what differs between parts with metal steps 0 and 1
  (*Interface of kenilworth-vfpu*, section Registers). The plan's section
  Release 1.2 and review findings 30 to 33 (``doc/design_review.rst``).
* The bench of the change in both revisions: ``CTRL`` after a core reset,
  ops flushed before the first write of ``CTRL`` and replayed after it, a core
  reset among replayed ops, and ``REVISION``.
* The change stage ``flow/metal/change.tcl`` (``make r12-layout``), which
  starts only from rebuilds that match the base-layer record at all four
  levels, finds its pins by query, uses no cell, routes the changed nets with
  every other net held, and writes each changed top to ``build/pnr/r12``.
* Sign-off configurations of the changed tops (``signoff/vfpu_r12.toml``,
  ``signoff/vfpu_final_r12.toml``) with ``[frozen]`` base layers, clock tree,
  outline and pins against the rebuilt 1.1 tops.
* The mask report (``scripts/mask_report.py``) and the DRC of every window
  with a changed wire (``scripts/drc_changed_windows.sh``).
* Hand-off views of both revisions from the changed tops
  (``make r12-handoff``).
* A spare-flop trial, not released (``make metal-spare-trial``).

What was run
------------

The release run: ``make signoff`` on a clean clone of ``7252ffa`` with an
empty build folder, 8 threads (``runs/make_signoff.rst``). It rebuilt the four
1.1 levels, matched them to the record, made the change on both tops and
signed off all four levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice`` (1.1 layout)
     - ``SIGNOFF PASS``, 28 checks
     - +102.3 ps, +7.0 ps
     - 0.333%, 23.59 mW
   * - ``vfpu`` 1.2 (``vfpu_r12``)
     - ``SIGNOFF PASS``, 29 checks, ``frozen`` among them
     - +150.9 ps, +12.7 ps
     - 1.60%, 195.7 mW
   * - ``vfpu_slice_final`` (1.1 layout)
     - ``SIGNOFF PASS``, 29 checks
     - +102.0 ps, +6.7 ps
     - 0.332%, 23.71 mW
   * - ``vfpu_final`` 1.2 (``vfpu_final_r12``)
     - ``SIGNOFF PASS``, 29 checks, ``frozen`` among them
     - +162.3 ps, +5.2 ps
     - 1.61%, 196.4 mW

Before the sign-off runs the release run matched all four rebuilt 1.1 levels
to the base-layer record, made the change (four nets in each top, no cell),
showed the splice failing on a moved wire of an untouched net, and ran the
mask reports: the base top differs from 1.1 in M2, M3, V1 and V2 alone, the
final top in M2, M3, M4, V1, V2 and V3, and each slice that the tops carry in
no layer; the report failed on a moved cell, as it must. After them it ran
seed 4 of each top's DRC, which with the whole runs checked every window that
holds a changed wire, none failing (``runs/drc_coverage.rst``).

The own checks of both revisions passed on the changed tops: the scan shift of
every chain, the four-state run of the 1.2 RTL, flat timing in both modes
(worst +6.9 ps base, +6.3 ps final, both hold at FF), the DRC rail-via
stand-in and the pins of the 1.0 record. The targets passed on the base (10
of 10) and on the final but for its slice utilization (9 of 10). Every figure
equals release 1.1's. The setup and hold of the changed endpoints against 1.1
are in ``runs/metal_change.rst``: the moved D pin keeps about 1 ns of setup
and over 100 ps of hold at every corner.

The hand-off views of both revisions were built from the changed tops
(``make r12-handoff``), and their checks passed. Their LEF is 1.1's pin for
pin, and their netlists differ from 1.1's in the two moved pins alone.

The local CI run (``.ci/run`` on a clean clone of ``7252ffa``, empty home)
passed all 27 steps, the benches of the 1.1 and 1.2 sources of both
revisions among them.

Not run, or run only in part
----------------------------

* The change's own targets, as goals of the two 1.2 configurations (no cell
  added, removed, resized or moved, at most the four rerouted nets that the
  stage lists), were added after ``7252ffa``. They were checked on the
  release layouts (the development build, whose changed tops are the release
  run's byte for byte) by ``signoff run --only design,bench,placement,frozen,goals``:
  8 of 8 goals pass on each top. No whole run has been made with them.
* ``lock`` had nothing to judge in the release run, which ran in a clone
  outside the project's work area with no lock folder beside it. The CI steps
  run it, and they passed on a clean clone of ``7252ffa``.
* The whole-die DRC goal of 1.1 (every slice window, three quarters of each
  top's) is still not reached. The 1.2 run checked the windows of each whole
  run and of the seeds that the changed windows needed.
* The spare-flop trial ran the scan shift, shift-mode timing and sign-off's
  ``frozen``, ``equiv``, timing and electrical groups on its copy, all
  passing, but not DRC or LVS.
* No capture mode with ``test_mode`` high is timed at speed, and no ATPG was
  run.

Open
----

* The final slice places at 51.7% of its core against about 54%
  (``signoff/pending``); the final targets step of the release run fails on
  it, as in 1.1.
* The slice's size target (about 23,100 cells) is missed at every
  ``OQ_DEPTH``.
* The mutant of ``REVISION`` bit 3 (its TIELO output stuck at 0) survives
  both tops' draws. It is equivalent, since bit 3 is 0 in every code.
* The lane's clock-gate mutant is caught only by ``make slice-bench``.
* The spare-gate path of the change stage (a spare INV and NAND2 where no
  net carries the function) was evaluated as a candidate in both tops but
  never built, since a net was found.
* The hold room at FF stays small: +6.7 ps in the final slice and +5.2 ps
  at the final top, as in 1.1, since the change moved no hold figure.
* Found after release 1.3: the four-state run of this release reached the
  assist on neither revision's sources, since ``CTRL`` resets with ``ftz`` set
  and the run held the ring idle; mended after ``b480742``, it passes on both
  with the replay flags high. The slices' timing through the register files is
  an estimate; with the macro's delays scaled by the kit's spread between
  corners, the read path keeps +3.6 ps in the base slice and misses by 0.1 ps
  in the final slice (*Register-file paths of the slices: estimates*,
  ``signoff/pending``).

Release 1.1 of kenilworth-vfpu
==============================

Release 1.1 is commit ``6692692``. It adds to both levels of both revisions
what a late fix by metal alone needs, and closes what release 1.0 left open.
Release 1.2 is the first metal-only change on these base layers.

Delivered
---------

* Spare cells in every level of both revisions: 16 clusters of 15 LVT cells
  in a slice and 24 at the top, placed by a scripted stage after the scan
  stitch, with a spare report at every stage (specification, section Spare
  cells).
* The ring register ``REVISION`` at ``0x03``: ``0x10`` in the base and
  ``0x90`` in the final, each bit from a tie pair of its own that a metal
  change can step (specification, section Revision code).
* The record of the 1.0 pins and outline (``signoff/pins``) and its check,
  which every level of both revisions passes.
* The base-layer record of all four levels (``signoff/base_layers``), written
  by the release run and matched by a second clean build.
* The specification states the assist's latency for replayed ops and the
  clocking of each gated register bank of a lane, and the testbenches check
  both. The two mutants left standing in 1.0 are caught by fault entries of
  the slices' sign-off.
* Design-rule repair that sees the scan-enable and test-mode trees
  (specification, section Clocks, resets and test): the first release run, at
  ``dd3c22d``, failed the final top's electrical check on them.
* A trial metal-only change on copies of the base levels, not released
  (``runs/metal_trial.rst``).
* Hand-off views of both revisions.

What was run
------------

The release run: ``make signoff`` on a clean clone of ``6692692`` with an
empty build folder, 8 threads, 1 h 9 min (``runs/make_signoff.rst``). It ran
every step; its last, the final's targets, failed on the listed utilization
miss.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice``
     - ``SIGNOFF PASS``, 29 checks
     - +102.3 ps, +7.0 ps
     - 0.333%, 23.59 mW
   * - ``vfpu``
     - ``SIGNOFF PASS``, 29 checks
     - +150.9 ps, +12.7 ps
     - 1.60%, 195.7 mW
   * - ``vfpu_slice_final``
     - ``SIGNOFF PASS``, 30 checks
     - +102.0 ps, +6.7 ps
     - 0.332%, 23.71 mW
   * - ``vfpu_final``
     - ``SIGNOFF PASS``, 30 checks
     - +162.3 ps, +5.2 ps
     - 1.61%, 196.4 mW

The own checks of both revisions passed: the scan shift of every chain
(spare flops stay out of them), the four-state run, flat timing in both modes
(worst +6.9 ps base, +6.3 ps final, both hold at FF), the DRC rail-via
stand-in, the pin record of 1.0 and the base-layer check's fault. The targets
passed on the base (10 of 10; port-register skew 19.7 ps at SS) and on the
final but for its slice utilization (9 of 10).

A second clean clone of ``6692692`` built the layouts of all four levels at 4
threads, and every level matched the release run's record under
``scripts/base_layers.py``: every placed cell with fill, and every wire and
via per layer. The hand-off views of both revisions were then built from the
release run's layouts (``make handoff``, ``make handoff
PNR_DIR=build/pnr/final``); their pin, layout and SDC read-back checks passed,
the unit's LEF and Liberty pins agree with the netlist, and the layouts they
come from hold the 1.0 pins by ``make check-pins final-check-pins``.

The trial metal-only change ran on a build of the release commit whose layouts
match the record: revision bit 0 stepped and two spare inverters put in
series at each level passed ``frozen`` (no cell added, moved or resized; the
clock tree kept), ``equiv`` against the stepped RTL and timing, with the
level's slacks unchanged.

Not run, or run only in part
----------------------------

* DRC samples windows, favouring those with more wires: 36 of the slice's 100
  and 177 of the top's 882 at each level of the release run. Further seeds,
  each its own run, brought the base slice to 91 of 100 windows (26 seeds), the
  final slice to 89 (17), the base top to 532 of 882 (6) and the final top to
  481 (5); the goal of every slice window and three quarters of each top's was
  not reached (``runs/drc_coverage.rst``, with what the unchecked windows
  hold). No window failed.
* No capture mode with ``test_mode`` high is timed at speed; no ATPG was run.
* The trial metal-only change did not use a spare flop, so no chain was
  extended by metal.

Open
----

* DRC coverage: 9 and 11 slice windows and 350 and 401 top windows were never
  drawn (above).
* The final slice places at 51.7% of its core without spares against about
  54% (``signoff/pending``), the one target that the release run missed.
* A mutant of the revision code (bit 3's TIELO output stuck at 0) survives
  both tops' mutant draws; it is equivalent, since that tie drives 0.
* The slice's size target (about 23,100 cells) is missed at every
  ``OQ_DEPTH``; the specification states the measured size.
* The lane's clock-gate mutant is caught only by the slice bench's gated-clock
  count (``make slice-bench``, its fault entry), since sign-off's mutant runs
  simulate a flattened slice without the gated clock nets. If sign-off draws
  it, it survives there.
* The hold room at FF is small: +5.2 ps at the final top, +6.7 ps in the final
  slice (``runs/make_signoff.rst``), which a metal-only change's rerouted nets
  must keep.

First release 1.1 run
---------------------

``make signoff`` at ``dd3c22d`` signed off the base slice, the base top and the
final slice, and stopped at the final top, whose electrical check failed on 13
pins of the scan-enable tree (worst 366.7 ps against 320 ps at SS): the flow
repaired slew with ``scan_en`` held at 0, which gives its tree no slew in the
timer. Its final top held 23 spare clusters where the base held 24. The
dense clusters of the issue group go to the column midpoints within the
middle half of its registers' places after global placement, so their count
follows placement; that run's layouts were not kept, so which column was
missing was not read. In the release run both tops hold 24. Its records were
replaced by this release's.

Release 1.0 of kenilworth-vfpu
==============================

Release 1.0 is commit ``5e37b13`` (tag ``v1.0``). It holds both revisions of
the unit: ``base``, with opcodes 14 and 15 reserved, and ``final``, which adds
the ``FRECPE`` and ``FRSQRTE`` estimates as a patch on the frozen base.

Delivered
---------

* RTL of both levels (``rtl/``) and the final revision's patch (``eco/``),
  with the specification (*kenilworth-vfpu specification* and *Interface of
  kenilworth-vfpu*), the review of the specification and the integration
  notes (``doc/``).
* Reference model, testbench and cases, Murphi models of the issue protocol.
* Constraints of both modes, layout scripts of both levels, sign-off
  configurations of all four runs with the specification's limits.
* ``make signoff``, which builds both revisions from the sources and signs
  them off, and ``make handoff``, which builds the hand-off views of a
  revision: the unit's GDS, scan netlists of both levels, SPEF and standalone
  SDC of both levels at SS, TT and FF, the unit's LEF and its Liberty at SS,
  TT and FF. Nothing built is part of the repository.

What was run
------------

The release run: ``make signoff`` on a clean clone of ``5e37b13`` with an
empty build folder, 8 threads, 2 h 30 min. Every step ran
(``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice``
     - ``SIGNOFF PASS``, 28 checks
     - +94.8 ps, +7.8 ps
     - 0.333%, 23.52 mW
   * - ``vfpu``
     - ``SIGNOFF PASS``, 29 checks
     - +171.0 ps, +8.4 ps
     - 1.60%, 195.6 mW
   * - ``vfpu_slice_final``
     - ``SIGNOFF PASS``, 29 checks
     - +92.1 ps, +4.2 ps
     - 0.332%, 23.63 mW
   * - ``vfpu_final``
     - ``SIGNOFF PASS``, 30 checks
     - +214.7 ps, +10.4 ps
     - 1.61%, 196.4 mW

The own checks of both revisions passed: the scan shift of every chain, the
four-state run, flat timing in both modes and the DRC rail-via stand-in. The
target checks passed on the base (10 of 10; the port registers of both levels
within 25.9 ps at SS, against 30) and on the final but for its slice
utilization (9 of 10). The hand-off views of both revisions were built from
the release run's layouts afterwards, and their pin and SDC read-back checks
passed; the hand-off GDS of each top is the file its sign-off recorded.

Not run, or run only in part
----------------------------

* DRC samples windows: the release run checked 36 of the slice's 100 windows
  and 177 of the top's 882 at each level. Two more seeds were run on the final
  levels' release layouts (69 and 335 windows in all, none failing) and, before
  the release, on the base layouts of ``e55c3d3`` (67 and 338); the base's
  release layouts with seed 2 (57 and 274), none failing
  (``runs/drc_coverage.rst``).
* No capture mode with ``test_mode`` high is timed at speed; no ATPG was run.
* The make fix that followed the release (``b3f9e04``: no step rebuilds
  another revision's netlist or layout) was run step by step on the release
  build, not as a whole ``make signoff``.

Open
----

* The final revision is not signed off: its slice places at 51.7% of its core
  against about 54% (``signoff/pending``). The base revision is signed off.
* The slice's size target (about 23,100 cells) is missed at every
  ``OQ_DEPTH``; the specification states the measured size.
* Review finding 19: the specification gives no assist latency for replayed
  ops, so the bench checks their order, results and flags, not their cycles.
* Equivalent mutants left standing, each with its reason: the final lane's
  clock-gate enable stuck at 1 (``runs/final_revision.rst``) and the slice's
  ``sto_valid`` reset stuck inactive (``runs/make_signoff.rst``).
