Release 1.1 of kenilworth-vfpu
==============================

Release 1.1 is commit ``dd3c22d``. It adds to both levels of both revisions
what a late fix by metal alone needs, and closes what release 1.0 left open.
Release 1.2 will be the first metal-only change on these base layers.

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
* A trial metal-only change on copies of the base levels, not released
  (``runs/metal_trial.rst``).

What was run
------------

The release run: ``make signoff`` on a clean clone of ``dd3c22d`` with an
empty build folder, 8 threads (``runs/make_signoff.rst``). It stopped at the
final top's sign-off, which failed on electrical; the steps after it were
then run one by one on the same build with the commands of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice``
     - ``SIGNOFF PASS``, 29 checks
     - +103.4 ps, +6.7 ps
     - 0.333%, 23.59 mW
   * - ``vfpu``
     - ``SIGNOFF PASS``, 29 checks
     - +139.1 ps, +4.2 ps
     - 1.60%, 195.8 mW
   * - ``vfpu_slice_final``
     - ``SIGNOFF PASS``, 30 checks
     - +101.8 ps, +6.6 ps
     - 0.332%, 23.71 mW
   * - ``vfpu_final``
     - ``SIGNOFF FAIL``: electrical, 13 scan-enable pins over the slew limit
     - +100.0 ps, +11.0 ps
     - 1.61%, 196.6 mW

The own checks of both revisions passed: the scan shift of every chain
(spare flops stay out of them), the four-state run, flat timing in both modes
(worst +6.6 ps base, +6.5 ps final, both hold), the DRC rail-via stand-in, the
pin record of 1.0 and the base-layer check's fault. The targets passed on the
base (10 of 10; port-register skew 22.9 ps at SS) and on the final but for
its slice utilization (9 of 10).

A second clean clone, with the make fix that its first attempt called for
(``tools/tools.mk`` and ``flow/flow.mk`` after ``dd3c22d``: a single make of
both levels had synthesized the top before the slice's views existed), built
the layouts of all four levels at 4 threads, and every level matched the
release run's under ``scripts/base_layers.py``: every placed cell with fill,
and every wire and via per layer.

Not run, or run only in part
----------------------------

* DRC samples windows, favouring those with more wires: 36 of the slice's 100
  and 177 of the top's 882 at each level of the release run. Four more seeds
  on the base slice brought it to 76 windows, one on the final slice to 58;
  the 24 base windows left hold the fewest wires, along the slice's edges and
  beside the register files. No further seed ran on the tops
  (``runs/drc_coverage.rst``). No window failed.
* No capture mode with ``test_mode`` high is timed at speed; no ATPG was run.
* The trial metal-only change did not use a spare flop, so no chain was
  extended by metal.

Open
----

* The final revision is not signed off. Its top fails sign-off's electrical
  check on 13 pins of the scan-enable tree (worst 366.7 ps against 320 ps at
  SS), because the flow repairs slew only in the functional mode, where
  ``scan_en`` is constant. Its slice places at 51.7% of its core without
  spares against about 54%. Both stand in ``signoff/pending``. The base
  revision is signed off.
* The final top holds 23 spare clusters where the base top holds 24; the cause
  was not looked into.
* A mutant of the revision code (bit 3's unused tie output stuck at 0) survives
  the final top's mutant draw; it is equivalent, since that tie drives 0.
* The slice's size target (about 23,100 cells) is missed at every
  ``OQ_DEPTH``; the specification states the measured size.
* The lane's clock-gate mutant is caught only by the slice bench's gated-clock
  count (``make slice-bench``, its fault entry), since sign-off's mutant runs
  simulate a flattened slice without the gated clock nets. If sign-off draws
  it, it survives there.
* The hold room is small at the top: +4.2 ps at FF in the base (``runs/make_signoff.rst``).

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
